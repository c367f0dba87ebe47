# Alewife-RDC scan chains, stitched again in clock tree order
source flow/common.tcl
read_stage 4_1_cts

# The chains of 3_2_scan_chains follow the placement only, so neighbours often
# hang from different branches of the tree, and hold repair then pays for the
# variation on the branches that they don't share. We walk each tree from its
# port and visit the flops leaf by leaf, so that most links join two flops of
# one leaf net and the rest join leaves that share a near parent.
set block [ord::get_db_block]

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Loads of a clock net: scan flops by their CLK pin, and subtrees behind the
# buffers, inverters and clock gates that the net drives. Macro clock pins are
# left out.
proc clock_loads {net} {
    set flops {}
    set subtrees {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "CLK"} {
            lappend flops $inst
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            lappend subtrees [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A"} {
            lappend subtrees [[$inst findITerm Y] getNet]
        }
    }
    list $flops $subtrees
}

# Flops below a clock net
proc subtree_flops {net} {
    lassign [clock_loads $net] flops subtrees
    foreach child $subtrees {
        if {$child ne "NULL"} {
            lappend flops {*}[subtree_flops $child]
        }
    }
    return $flops
}

# Shorter run through the flops of one leaf, by 2-opt from a fixed start: a
# stretch of the run is reversed wherever that shortens the two links at its
# ends.
proc untangle {start flops} {
    set points [concat [list $start] [lmap flop $flops {location $flop}]]
    set count [llength $points]
    set improved 1
    while {$improved} {
        set improved 0
        for {set first 1} {$first < $count - 1} {incr first} {
            for {set last [expr {$first + 1}]} {$last < $count} {incr last} {
                set before [lindex $points [expr {$first - 1}]]
                set old [distance $before [lindex $points $first]]
                set new [distance $before [lindex $points $last]]
                if {$last + 1 < $count} {
                    set after [lindex $points [expr {$last + 1}]]
                    set old [expr {$old + [distance [lindex $points $last] $after]}]
                    set new [expr {$new + [distance [lindex $points $first] $after]}]
                }
                if {$new < $old} {
                    set points [concat [lrange $points 0 [expr {$first - 1}]] \
                        [lreverse [lrange $points $first $last]] [lrange $points [expr {$last + 1}] end]]
                    set flops [concat [lrange $flops 0 [expr {$first - 2}]] \
                        [lreverse [lrange $flops [expr {$first - 1}] [expr {$last - 1}]]] [lrange $flops $last end]]
                    set improved 1
                }
            }
        }
    }
    return $flops
}

# Flops of a net in tree order. At each net the flops and subtrees are taken
# nearest first from where the order stands, a subtree by its nearest flop,
# and a subtree is finished before the next one starts.
proc tree_order {net cursor_name} {
    upvar 1 $cursor_name cursor
    set start $cursor
    lassign [clock_loads $net] flops subtrees
    set items {}
    foreach flop $flops {
        lappend items [list flop $flop [list [location $flop]]]
    }
    foreach child $subtrees {
        if {$child eq "NULL"} {
            continue
        }
        set points [lmap flop [subtree_flops $child] {location $flop}]
        if {[llength $points] > 0} {
            lappend items [list tree $child $points]
        }
    }

    set ordered {}
    while {[llength $items] > 0} {
        set best -1
        set best_distance 0
        set index 0
        foreach item $items {
            foreach point [lindex $item 2] {
                set candidate [distance $cursor $point]
                if {$best < 0 || $candidate < $best_distance} {
                    set best $index
                    set best_distance $candidate
                }
            }
            incr index
        }
        lassign [lindex $items $best] kind object points
        set items [lreplace $items $best $best]
        if {$kind eq "flop"} {
            lappend ordered $object
            set cursor [lindex $points 0]
        } else {
            lappend ordered {*}[tree_order $object cursor]
        }
    }
    if {[llength $subtrees] == 0 && [llength $ordered] > 2} {
        set ordered [untangle $start $ordered]
        set cursor [location [lindex $ordered end]]
    }
    return $ordered
}

proc clock_order {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    check {$bterm ne "NULL"} "no $port port"
    set cursor [list [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]]
    tree_order [$bterm getNet] cursor
}

set clk_flops [clock_order clk]
set hclk_flops [clock_order hclk]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
check {[llength $clk_flops] + [llength $hclk_flops] == $scan_flops} \
    "the trees reach [llength $clk_flops] + [llength $hclk_flops] of $scan_flops scan flops"

# A chain must not end on a synchronizer's first stage, whose output the
# tester would then sample straight from an asynchronous input.
proc safe_end {chain} {
    set last [lindex $chain end]
    if {[string match *sync_first* [$last getName]]} {
        set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
    }
    return $chain
}

# Chains 0 to 14 take the clk flops in tree order, chain 15 the hclk flops.
set chains {}
set per_chain [expr {int(ceil([llength $clk_flops] / 15.0))}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend chains [safe_end [lrange $clk_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]]
}
lappend chains [safe_end $hclk_flops]

# Each scan input reaches its first flop through a port buffer, and each scan
# output is driven by one. Both buffers stay, and only their inner nets change.
proc port_buffer {port pin} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq $pin && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend buffers [$iterm getInst]
        }
    }
    check {[llength $buffers] == 1} "$port has [llength $buffers] port buffers"
    lindex $buffers 0
}

set longest 0
set index 0
set same_leaf 0
set links 0
set link_length 0
foreach chain $chains {
    check {[llength $chain] > 0 && [llength $chain] <= 540} "chain $index has [llength $chain] flops (plan: at most 540)"
    set longest [expr {max($longest, [llength $chain])}]

    set previous [[[port_buffer "scan_in\[$index\]" A] findITerm Y] getNet]
    set previous_clock ""
    foreach flop $chain {
        set scan_input [$flop findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $previous
        set output_pin [$flop findITerm QN]
        if {[$output_pin getNet] eq "NULL"} {
            $output_pin connect [odb::dbNet_create $block "[$flop getName]_scan"]
        }
        set previous [$output_pin getNet]
        set clock [[$flop findITerm CLK] getNet]
        if {$clock eq $previous_clock} {
            incr same_leaf
        }
        if {$previous_clock ne ""} {
            incr links
            set link_length [expr {$link_length + [distance [location $previous_flop] [location $flop]]}]
        }
        set previous_clock $clock
        set previous_flop $flop
    }

    set output_buffer [[port_buffer "scan_out\[$index\]" Y] findITerm A]
    $output_buffer disconnect
    $output_buffer connect $previous
    incr index
}

# A flop's own scan net, made by the first stitching, is left without loads
# when its flop is no longer followed by a chain.
set removed 0
foreach net [$block getNets] {
    if {[string match *_scan [$net getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr removed
    }
}

puts "scan order: [llength $chains] chains, clk flops [llength $clk_flops], hclk flops [llength $hclk_flops], longest $longest"
puts "scan order: $same_leaf of $links links within one leaf clock net, $removed unloaded scan nets removed"
puts [format "scan order: links %.2f mm between flop centres" [expr {[ord::dbu_to_microns $link_length] / 1000.0}]]

write_stage 4_2_scan_order
