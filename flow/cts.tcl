# Alewife-RDC clock trees, with the table macros hung early on the clk tree
source flow/common.tcl
read_stage 3_4_detail_place
read_sdc constraints/func.sdc
restrict_cells

# The tree builder would give the macros a tree of their own and balance it
# against the flops. We take their clock pins off before the tree is built
# and hang them early on the register tree afterwards.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
check {$clock_net ne "NULL"} "no clk net"
set macro_clock_pins {}
foreach inst [macros] {
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        check {[$iterm getNet] eq $clock_net} "[$inst getName]/$pin is not on clk"
        $iterm disconnect
        dict lappend macro_clock_pins [$inst getName] $iterm
    }
}

# Clock gates at their groups
# Each gate is moved to the centre of the registers that it clocks, so that
# the tree below it starts where its load is. Only the enable wire grows, and
# the gating check has most of a cycle.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
detailed_placement
check_placement

# Trees for clk and hclk, through the clock gates, LVT only
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets

# Root buffer at the clk pin
# The builder puts each root buffer in the middle of its sinks, so the port's
# driver (BUFx2 in the SDC) had to drive the wire across half the block. A
# strong buffer beside the pin takes that wire over.
set port_box [[$block findBTerm clk] getBBox]
set root_x [expr {max([$port_box xMin], [[$block getCoreArea] xMin])}]
set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set root_loads {}
foreach iterm [$clock_net getITerms] {
    lappend root_loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $root_loads \
    -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]] \
    -buffer_name clock_root -net_name clock_root_net
foreach iterm [$clock_net getITerms] {
    [[[$iterm getInst] findITerm Y] getNet] setSigType CLOCK
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

# Arrival of a rising clk edge at a pin in one corner, in ps
proc clock_arrival {pin scene side} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[lindex $tag 1] eq $scene && [lindex $tag 3] eq "clk" && [string match "*(clock prop)*" $tag]} {
            set found [expr {1e12 * [$path arrival]}]
        }
    }
    $paths finish
    return $found
}

proc mean_register_arrival {scene side} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "is_clock==1"] {
        set arrival [clock_arrival $pin $scene $side]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    expr {$total / $count}
}

# A buffer output on the clk tree whose input reaches the clk port through
# buffers only. Nets behind a clock gate are never taken.
proc ungated_tree_nets {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
            continue
        }
        set net [[$inst findITerm A] getNet]
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                set net "NULL"
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        if {$net ne "NULL" && [[lindex [$net getBTerms] 0] getName] eq "clk"} {
            lappend found [list $inst $output]
        }
    }
    return $found
}

# Mean SS arrival at the registers of each leaf driver (a tree buffer or a
# clock gate)
proc leaf_latencies {} {
    set groups [dict create]
    foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "is_clock==1"] {
        set arrival [clock_arrival $pin ss max]
        set net [[sta::sta_to_db_pin $pin] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict lappend groups [[$iterm getInst] getName] $arrival
            }
        }
    }
    set means [dict create]
    dict for {name values} $groups {
        dict set means $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

# The builder balances the clock gates' inputs, not what lies below them, so
# the gated groups spread by about 80 ps. Each early group gets BUFx2 delay
# stages in front of its leaf driver until it is within 12 ps of the median
# group. Balancing to the 80th percentile cost about 25 ps more of mean
# latency and three times the stages.
set inserted 0
for {set round 0} {$round < 4} {incr round} {
    set means [leaf_latencies]
    set sorted [lsort -real [dict values $means]]
    set target [lindex $sorted [expr {int(0.5 * [llength $sorted])}]]
    puts [format "balance round %d: %d groups from %.1f to %.1f ps, target %.1f ps" \
        $round [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $target]
    set late 0
    dict for {name mean} $means {
        set deficit [expr {$target - $mean}]
        if {$deficit < 12.0} {
            continue
        }
        set driver [$block findInst $name]
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        lassign [$driver getLocation] x y
        for {set stage 0} {$stage < max(1, int($deficit / 22.0))} {incr stage} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list [sta::find_pin $name/$input]] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name clock_delay -net_name clock_delay_net
            [[$driver findITerm $input] getNet] setSigType CLOCK
            incr inserted
        }
        incr late
    }
    estimate_parasitics -placement
    report_worst_slack -max
    if {$late == 0} {
        break
    }
}
puts "balance: $inserted delay stages"

set flop_ss [mean_register_arrival ss max]
set flop_ff [mean_register_arrival ff min]
puts [format "clk registers, mean arrival: SS %.1f ps, FF %.1f ps" $flop_ss $flop_ff]

# Each macro gets a BUFx12 beside its clock pins, fed from a nearby ungated
# tree net that comes nearest to leading the registers by 130 ps at SS. The
# pick rests on a rough wire estimate, so we measure and pick again for the
# macros that lead by less than 50 ps at FF. A long input wire would also slow
# the other loads of its tree net, hence the weight on distance. Picking for
# 90 ps directly swung between nets from round to round, since each new pick
# loads a net that other macros hang on.
set tree_nets {}
foreach candidate [ungated_tree_nets] {
    lassign $candidate inst net
    set arrival [clock_arrival [sta::find_pin [$inst getName]/Y] ss max]
    set box [list 1e12 1e12 -1e12 -1e12]
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
    lappend tree_nets [list $net $arrival $box]
}
set target [dict create]
foreach name [dict keys $macro_clock_pins] {
    dict set target $name [expr {$flop_ss - 130.0}]
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set pending [dict keys $macro_clock_pins]
for {set round 0} {$round < 10 && [llength $pending] > 0} {incr round} {
    foreach name $pending {
        set pins [dict get $macro_clock_pins $name]
        lassign [[lindex $pins 0] getAvgXY] - pin_x pin_y
        set best ""
        set best_cost 1e9
        foreach item $tree_nets {
            lassign $item net arrival box
            lassign $box x0 y0 x1 y1
            set distance [ord::dbu_to_microns [expr {max(0, $x0 - $pin_x, $pin_x - $x1) + max(0, $y0 - $pin_y, $pin_y - $y1)}]]
            # 30 ps for the macro buffer and 0.5 ps/um for its input wire
            set predicted [expr {$arrival + 30.0 + 0.5 * $distance}]
            set cost [expr {abs($predicted - [dict get $target $name]) + 0.3 * $distance}]
            if {$cost < $best_cost} {
                set best $net
                set best_cost $cost
            }
        }
        set buffer_name "macro_clock_buffer_[string map {\\ {} . _ [ _ ] _} $name]"
        set buffer [$block findInst $buffer_name]
        if {$buffer eq "NULL"} {
            set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
            set leaf [odb::dbNet_create $block "${buffer_name}_net"]
            $leaf setSigType CLOCK
            [$buffer findITerm Y] connect $leaf
            foreach iterm $pins {
                $iterm connect $leaf
            }
            $buffer setLocation $pin_x $pin_y
            $buffer setPlacementStatus PLACED
        }
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $best
    }
    estimate_parasitics -placement
    report_worst_slack -max

    set pending {}
    foreach name [dict keys $macro_clock_pins] {
        set pin [sta::find_pin $name/rclk]
        set lead_ss [expr {$flop_ss - [clock_arrival $pin ss max]}]
        set lead_ff [expr {$flop_ff - [clock_arrival $pin ff min]}]
        puts [format "round %d, %s: leads by %.1f ps at SS, %.1f ps at FF" $round $name $lead_ss $lead_ff]
        if {$lead_ff < 50.0} {
            dict set target $name [expr {[dict get $target $name] + $lead_ss - 140.0}]
            lappend pending $name
        }
    }
}

# BUFx2 stages in front of each macro buffer then take the lead down towards
# 95 ps at SS, about 22 ps a stage. They load the tree net no more than the
# macro buffer did, so the other macros keep their leads.
set macro_delays 0
foreach name [dict keys $macro_clock_pins] {
    set pin [sta::find_pin $name/rclk]
    set lead_ss [expr {$flop_ss - [clock_arrival $pin ss max]}]
    set buffer_name "macro_clock_buffer_[string map {\\ {} . _ [ _ ] _} $name]"
    set buffer [$block findInst $buffer_name]
    lassign [$buffer getLocation] x y
    for {set stage 0} {$stage < int(($lead_ss - 95.0) / 22.0)} {incr stage} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list [sta::find_pin $buffer_name/A]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name macro_clock_delay -net_name macro_clock_delay_net
        [[$buffer findITerm A] getNet] setSigType CLOCK
        incr macro_delays
    }
}
puts "macro clock delay stages: $macro_delays"

# Legalize the macro buffers and measure again
global_connect
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
set late {}
foreach name [dict keys $macro_clock_pins] {
    set pin [sta::find_pin $name/rclk]
    set lead_ss [expr {$flop_ss - [clock_arrival $pin ss max]}]
    set lead_ff [expr {$flop_ff - [clock_arrival $pin ff min]}]
    puts [format "%s: leads by %.1f ps at SS, %.1f ps at FF" $name $lead_ss $lead_ff]
    if {$lead_ff < 40.0} {
        lappend late $name
    }
}
check {[llength $late] == 0} "macros not 40 ps early at FF: $late"

write_stage 4_1_cts
