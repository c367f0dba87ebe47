# Alewife-RDC scan chains, stitched by location after global placement
source flow/common.tcl
read_stage 3_1_global_place

set block [ord::get_db_block]

# Clock domain of a flop: follow its clock back through buffers and clock gates to a port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 50 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set flops {clk {} hclk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    check {[dict exists $flops $port]} "[$inst getName] is clocked from '$port', not clk or hclk"
    dict lappend flops $port $inst
}

# Order flops along a serpentine over 5 um bands, so that each cut of the
# order is a compact region and its chain wires stay short.
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int([ord::dbu_to_microns $y] / 5.0)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 1 $keyed] {
        lappend ordered $item
    }
    return [lmap item [lsort -integer -index 0 $ordered] {lindex $item 2}]
}

# A chain must not end on a synchronizer's first stage, whose output the
# tester would then sample straight from an asynchronous input.
proc safe_end {chain} {
    set last [lindex $chain end]
    if {[string match *sync_first* [$last getName]]} {
        set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
    }
    return $chain
}

# Chains 0 to 14 take the clk flops, chain 15 the hclk flops.
set chains {}
set clk_flops [serpentine [dict get $flops clk]]
set per_chain [expr {int(ceil([llength $clk_flops] / 15.0))}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend chains [safe_end [lrange $clk_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]]
}
lappend chains [safe_end [serpentine [dict get $flops hclk]]]

set longest 0
set index 0
foreach chain $chains {
    check {[llength $chain] > 0 && [llength $chain] <= 540} "chain $index has [llength $chain] flops (plan: at most 540)"
    set longest [expr {max($longest, [llength $chain])}]

    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    check {$previous ne "NULL"} "scan_in\[$index\] has no net"
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set output_pin [$flop findITerm QN]
        if {[$output_pin getNet] eq "NULL"} {
            $output_pin connect [odb::dbNet_create $block "[$flop getName]_scan"]
        }
        set previous [$output_pin getNet]
    }

    # The scan output leaves its tie-off for the last flop of the chain.
    set output [$block findBTerm "scan_out\[$index\]"]
    set tied [$output getNet]
    $output disconnect
    $output connect $previous
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
    }
    incr index
}
puts "scan: [llength $chains] chains, clk flops [llength $clk_flops], hclk flops [llength [dict get $flops hclk]], longest $longest"

write_stage 3_2_scan_chains
