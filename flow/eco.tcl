# Alewife-RDC timing ECO on the routed database
source flow/common.tcl

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

# Margins in ps
# Both are judged at zero, since the extracted slack of this flow equals
# sign-off's. The repair stages before routing already keep hold margins, and
# an ECO for a margin alone would reroute a block that passes.
set setup_margin [setting ECO_SETUP_MARGIN 0]
set hold_margin [setting ECO_HOLD_MARGIN 0]

# Extracted slack of the routed database
set setup_miss 0
set hold_miss 0
set before {}
foreach mode {func shift} {
    set file $build/reports/5_2_route_${mode}_summary.txt
    check {[file exists $file]} "$file is missing, so the routed database was not timed in $mode"
    set summary [dict create {*}[exec cat $file]]
    foreach key {setup_wns_ps hold_wns_ps} {
        check {[dict exists $summary $key]} "$file has no $key"
    }
    set setup [dict get $summary setup_wns_ps]
    set hold [dict get $summary hold_wns_ps]
    lappend before "$mode setup $setup ps at SS, hold $hold ps at FF"
    puts "eco: [lindex $before end]"
    if {$setup < $setup_margin} {
        set setup_miss 1
    }
    if {$hold < $hold_margin} {
        set hold_miss 1
    }
}

set changes [open $build/reports/5_3_eco_changes.txt w]
puts $changes "before: [join $before {; }]"
if {!$setup_miss && !$hold_miss} {
    puts $changes "unchanged: setup at least $setup_margin ps at SS and hold at least $hold_margin ps at FF in func and shift"
    close $changes
    file copy -force $build/5_2_route.odb $build/5_3_eco.odb
    puts "eco: nothing below the margins, 5_2_route is passed on unchanged"
    exit
}

# Database with the extracted parasitics
# Scan paths stay timed at the functional clock, as in the earlier stages.
read_stage 5_2_route
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
read_spef -corner ss $build/5_2_route_func.spef
read_spef -corner ff $build/5_2_route_func.spef
report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]

proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        set items {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend items [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
                [$inst getOrient] [[$iterm getMTerm] getName]]
        }
        dict set pins [$net getName] [lsort $items]
    }
    return $pins
}

set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins $block]

# Repair
global_route -start_incremental
if {$setup_miss} {
    restrict_cells open
    # Sizing and Vt swaps only. Rebuffering builds its trees from global
    # routes, which a routed database read from file does not hold whole
    # (RSZ-0074 on the first run that needed an ECO).
    repair_timing -setup -setup_margin $setup_margin -max_passes 50 -repair_tns 100 -verbose \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal
}
if {$hold_miss} {
    restrict_cells
    repair_timing -hold -hold_margin $hold_margin -verbose
}

# Legalize new and resized cells only
# Every other cell is locked, so that the placer cannot move it off its wires.
set added {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        lappend added $inst
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed or moved
set pins_after [net_pins $block]
set rerouted {}
dict for {name items} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $items} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
    }
}
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $rerouted] nets to route again"
global_route -end_incremental

# Detailed route
# The router can stop on a pin without access point (DRT-1231), on a net that
# the repair did not touch. The error names only its number, so the pin is
# read from the log. That net loses its wires too, and routing starts again.
set attempts 0
while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    incr attempts
    if {$attempts > 3 || ![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $output -> inst_name pin_name]} {
        error $message
    }
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    puts "eco: no access point on $inst_name/$pin_name, net [$net getName] routed again"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
}
set violations [detailed_route_num_drvs]

puts $changes "cells added: [llength $added]"
foreach inst $added {
    puts $changes "  [$inst getName] [[$inst getMaster] getName]"
}
puts $changes "cells resized: [llength $resized]"
foreach inst $resized {
    puts $changes "  [$inst getName] [dict get $masters_before [$inst getName]] -> [[$inst getMaster] getName]"
}
puts $changes "nets routed again: [llength $rerouted]"
puts $changes "routing violations: $violations"
close $changes

check {$violations == 0} "$violations routing violations left, see $build/reports/5_3_eco_drc.rpt"
report_design_area
write_stage 5_3_eco
