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

# Trees for clk and hclk, through the clock gates
# The tree buffers are SLVT, which takes about 15% off every stage at SS for
# about 0.07 mW of leakage at TT. Delay stages and clock gates stay LVT.
unset_dont_use [get_lib_cells {*/BUFx4_ASAP7_75t_SL */BUFx8_ASAP7_75t_SL */BUFx12_ASAP7_75t_SL}]
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -root_buf BUFx12_ASAP7_75t_SL -sink_clustering_enable -repair_clock_nets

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
insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins $root_loads \
    -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]] \
    -buffer_name clock_root -net_name clock_root_net
foreach iterm [$clock_net getITerms] {
    [[[$iterm getInst] findITerm Y] getNet] setSigType CLOCK
}
restrict_cells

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

# mean SS arrival
proc leaf_groups {} {
    set pins [dict create]
    set arrivals [dict create]
    foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "is_clock==1"] {
        set iterm [sta::sta_to_db_pin $pin]
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} {
                set name [[$load getInst] getName]
                dict lappend pins $name $pin
                dict lappend arrivals $name [clock_arrival $pin ss max]
            }
        }
    }
    set groups [dict create]
    dict for {name values} $arrivals {
        dict set groups $name [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [dict get $pins $name]]
    }
    return $groups
}

# Clock input of a tree cell
proc clock_input {inst} {
    expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}
}

# The tree cell right below the root buffer on the way to a leaf driver,
# and whether a clock gate lies between
proc branch_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    set gated 0
    while {1} {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gated 1
        }
        set above [[[clock_input $inst] getNet] getFirstOutput]
        if {$above eq "NULL" || [llength [[[clock_input [$above getInst]] getNet] getBTerms]] > 0} {
            return [list $inst $gated]
        }
        set inst [$above getInst]
    }
}

proc delay_stages {inst count} {
    set input [clock_input $inst]
    lassign [$inst getLocation] x y
    for {set stage 0} {$stage < $count} {incr stage} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L \
            -load_pins [list [sta::find_pin [$inst getName]/[[$input getMTerm] getName]]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clock_delay -net_name clock_delay_net
        [$input getNet] setSigType CLOCK
    }
}

# Delay buffers of the tree builder
# The builder balances the clock gates against the register tree with its own
# estimate of the trees below the gates. Its delay buffers sat ahead of every
# gated group, so that the latest group came out 50 to 70 ps later than it
# needed to. They are taken out, and the groups are balanced below on
# measured arrivals.
set builder_delays {}
foreach inst [$block getInsts] {
    if {[string match delaybuf_*_clk [$inst getName]]} {
        lappend builder_delays $inst
    }
}
foreach inst $builder_delays {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
puts "builder delay buffers removed: [llength $builder_delays]"
estimate_parasitics -placement
report_worst_slack -max

# The target is the 70th percentile of the gated groups' mean arrivals before
# any stage is added. With the median, the north row of macros led the
# registers by only 34.5 ps at FF, and the 70th percentile gives them about
# 6 ps more for about 10 ps of mean latency.
set balance_fraction 0.7
proc balance_target {groups} {
    global balance_fraction
    set means {}
    dict for {name group} $groups {
        if {[lindex [branch_of $name] 1]} {
            lappend means [lindex $group 0]
        }
    }
    set sorted [lsort -real $means]
    lindex $sorted [expr {int($balance_fraction * [llength $sorted])}]
}

# Register tree
# The ungated registers hang on a shallow tree of their own and came out about
# 100 ps ahead of the gated groups. One chain of delay stages at its root
# takes them up together, in place of a chain at every leaf.
set groups [leaf_groups]
set target [balance_target $groups]
set totals [dict create]
set counts [dict create]
dict for {name group} $groups {
    lassign [branch_of $name] root gated
    if {!$gated} {
        lassign $group mean pins
        dict set totals $root [expr {([dict exists $totals $root] ? [dict get $totals $root] : 0.0) + $mean * [llength $pins]}]
        dict incr counts $root [llength $pins]
    }
}
set inserted 0
dict for {root total} $totals {
    set count [dict get $counts $root]
    set stages [expr {max(0, int(round(($target - $total / $count) / 22.0)))}]
    puts [format "register tree at %s: %d registers, mean %.1f ps, target %.1f ps, %d delay stages" \
        [$root getName] $count [expr {$total / $count}] $target $stages]
    delay_stages $root $stages
    incr inserted $stages
}
estimate_parasitics -placement
report_worst_slack -max

# Leaf groups
# Each group more than 12 ps ahead of the target gets BUFx2 stages. A driver
# that also feeds other tree cells first gets a BUFx8 of its own for its
# registers, so that the stages delay no other group.
for {set round 0} {$round < 4} {incr round} {
    set groups [leaf_groups]
    set means [lsort -real [lmap {name group} $groups {lindex $group 0}]]
    puts [format "balance round %d: %d groups from %.1f to %.1f ps, target %.1f ps" \
        $round [llength $means] [lindex $means 0] [lindex $means end] $target]
    set late 0
    dict for {name group} $groups {
        lassign $group mean pins
        set deficit [expr {$target - $mean}]
        if {$deficit < 12.0} {
            continue
        }
        set stages [expr {max(1, int($deficit / 22.0))}]
        set driver [$block findInst $name]
        set output [[$driver getFirstOutput] getNet]
        if {[llength [$output getITerms]] - 1 > [llength $pins]} {
            lassign [$driver getLocation] x y
            insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pins \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name clock_leaf -net_name clock_leaf_net
            set driver [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
            [[$driver findITerm Y] getNet] setSigType CLOCK
            incr stages -1
            incr inserted
        }
        delay_stages $driver $stages
        incr inserted $stages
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

# Macro clock branch
# The macros lead the registers, so that their 50 ps of input hold is met with
# few cells and the read path gets the time back. Hung on the register tree,
# each macro buffer slowed the tree net that it loaded, and the registers on
# it, by 31 to 43 ps in all. The macros therefore get a branch of their own:
# for each macro row, a buffer beside the clk pin drives a buffer at the middle
# of the row, which drives a BUFx12 beside each macro's clock pins. A wire
# costs about 0.45 ps/um at SS on a BUFx12, and a repeater gains nothing on
# these lengths (under 200 um), so each leg is one wire. The buffers are SLVT
# like the register tree. With a spine buffer between the rows and LVT cells
# the macros led by only 42 to 55 ps at SS.
proc clock_buffer {name x y input {master BUFx12_ASAP7_75t_SL}} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
}

proc macro_buffer_name {name} {
    return "macro_clock_buffer_[string map {\\ {} . _ [ _ ] _} $name]"
}

set core_area [$block getCoreArea]
set middle_y [expr {([$core_area yMin] + [$core_area yMax]) / 2}]
set rows {north {} south {}}
dict for {name pins} $macro_clock_pins {
    lassign [[lindex $pins 0] getAvgXY] - pin_x pin_y
    dict lappend rows [expr {$pin_y > $middle_y ? "north" : "south"}] [list $name $pin_x $pin_y]
}

dict for {row macros_in_row} $rows {
    check {[llength $macros_in_row] > 0} "no macro in the $row row"
    set sum_x 0
    foreach macro $macros_in_row {
        incr sum_x [lindex $macro 1]
    }
    # The row buffer goes beside the macro pin nearest the middle of the row,
    # in a channel, since the middle itself lies on a macro. A tie goes west,
    # towards the clk pin.
    set middle_x [expr {$sum_x / [llength $macros_in_row]}]
    set row_x ""
    foreach macro [lsort -integer -index 1 $macros_in_row] {
        if {$row_x eq "" || abs([lindex $macro 1] - $middle_x) < abs($row_x - $middle_x)} {
            lassign $macro - row_x row_y
        }
    }
    set row_root [clock_buffer macro_clock_buffer_root_$row $root_x $root_y $clock_net]
    set row_net [clock_buffer macro_clock_buffer_row_$row $row_x $row_y $row_root]
    foreach macro $macros_in_row {
        lassign $macro name pin_x pin_y
        set leaf [clock_buffer [macro_buffer_name $name] $pin_x $pin_y $row_net]
        foreach iterm [dict get $macro_clock_pins $name] {
            $iterm connect $leaf
        }
    }
}
estimate_parasitics -placement
report_worst_slack -max

proc macro_lead {name scene side flop_mean} {
    expr {$flop_mean - [clock_arrival [sta::find_pin $name/rclk] $scene $side]}
}

# BUFx2 stages then take the lead down towards 95 ps at SS, about 22 ps a
# stage: first at each row buffer for the least lead in its row, then at each
# macro buffer for the rest.
proc macro_stages {inst count} {
    set input [$inst findITerm A]
    lassign [$inst getLocation] x y
    for {set stage 0} {$stage < $count} {incr stage} {
        set net [$input getNet]
        $input disconnect
        $input connect [clock_buffer "macro_clock_delay_[$inst getName]_$stage" $x $y $net BUFx2_ASAP7_75t_L]
    }
    return $count
}

set macro_delays 0
dict for {row macros_in_row} $rows {
    set least 1e9
    foreach macro $macros_in_row {
        set least [expr {min($least, [macro_lead [lindex $macro 0] ss max $flop_ss])}]
    }
    incr macro_delays [macro_stages [$block findInst macro_clock_buffer_row_$row] [expr {max(0, int(($least - 95.0) / 22.0))}]]
}
estimate_parasitics -placement
report_worst_slack -max
foreach name [dict keys $macro_clock_pins] {
    set buffer [$block findInst [macro_buffer_name $name]]
    incr macro_delays [macro_stages $buffer [expr {max(0, int(([macro_lead $name ss max $flop_ss] - 95.0) / 22.0))}]]
}
puts "macro clock delay stages: $macro_delays"

# Legalize the macro buffers and measure again
global_connect
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
set late {}
foreach name [dict keys $macro_clock_pins] {
    set lead_ss [macro_lead $name ss max $flop_ss]
    set lead_ff [macro_lead $name ff min $flop_ff]
    puts [format "%s: leads by %.1f ps at SS, %.1f ps at FF" $name $lead_ss $lead_ff]
    if {$lead_ff < 40.0} {
        lappend late $name
    }
}
check {[llength $late] == 0} "macros not 40 ps early at FF: $late"

write_stage 4_1_cts
