# Alewife-RDC timing ECO on the routed database
source flow/common.tcl

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

# Faster Vt of the same footprint
# R, L and SL flavours of one ASAP7 cell share their outline and pin shapes,
# so a swap leaves every wire where it is. The footprint is compared anyway.
proc master_shapes {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        # The implant layer of the flavour is an obstruction in the LEF.
        if {[[$box getTechLayer] getType] ni {ROUTING CUT}} {
            continue
        }
        lappend shapes [list OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $shapes
}

proc faster_master {master} {
    set name [$master getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem vt]} {
        return ""
    }
    set faster [expr {$vt eq "R" ? "L" : "SL"}]
    set other [[ord::get_db] findMaster $stem$faster]
    if {$other eq "NULL"} {
        return ""
    }
    if {[master_shapes $other] ne [master_shapes $master]} {
        puts "eco: $name and $stem$faster differ in outline or pins, not swapped"
        return ""
    }
    return $other
}

# Instances on the data path of a timing path, endpoint first. The walk stops
# at the launching register's clock pin, so the clock tree is never changed.
proc path_instances {path_end} {
    set cells {}
    set launch ""
    foreach pin [[$path_end path] pins] {
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst eq ""} {
            break
        }
        set db_inst [sta::sta_to_db_inst $inst]
        if {[regexp {/CLK$} [get_full_name $pin]]} {
            set launch $db_inst
            break
        }
        if {$db_inst ni $cells} {
            lappend cells $db_inst
        }
    }
    return [list $cells $launch]
}

proc is_register {inst} {
    regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]
}

# find_timing_paths takes its slack in the user unit (ps), while
# sta::worst_slack_cmd returns seconds.
# Each round takes the failing endpoints at SS, worst first, and moves every
# combinational cell of each path one flavour faster. A path whose logic is
# all SLVT gets its registers swapped instead. Rounds end when no endpoint
# fails or nothing on the failing paths can be swapped.
proc swap_setup {margin_ps max_rounds} {
    set block [ord::get_db_block]
    set swaps {}
    for {set round 1} {$round <= $max_rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100 \
            -endpoint_path_count 1 -slack_max $margin_ps]
        if {[llength $ends] == 0} {
            break
        }
        set done {}
        foreach path_end $ends {
            lassign [path_instances $path_end] cells launch
            set logic {}
            set registers {}
            foreach inst $cells {
                if {[is_register $inst]} {
                    lappend registers $inst
                } else {
                    lappend logic $inst
                }
            }
            if {$launch ne ""} {
                lappend registers $launch
            }
            set moved 0
            foreach group [list $logic $registers] {
                foreach inst $group {
                    if {[$inst getName] in $done} {
                        continue
                    }
                    set master [$inst getMaster]
                    set faster [faster_master $master]
                    if {$faster eq ""} {
                        continue
                    }
                    replace_cell [$inst getName] [$faster getName]
                    lappend swaps [list [$inst getName] [$master getName] [$faster getName]]
                    lappend done [$inst getName]
                    incr moved
                }
                if {$moved} {
                    break
                }
            }
        }
        puts [format "eco: round %d, %d failing endpoints, %d cells swapped, worst setup now %.1f ps" \
            $round [llength $ends] [llength $done] [expr {1e12 * [sta::worst_slack_cmd max]}]]
        if {[llength $done] == 0} {
            break
        }
    }
    return $swaps
}

# Pins over their slew limit, from report_check_types
proc slew_violators {path} {
    report_check_types -max_slew -violators > $path
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    set pins {}
    foreach line $lines {
        if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            error "eco: unexpected line in $path: $line"
        }
        if {$pin ni $pins} {
            lappend pins $pin
        }
    }
    return $pins
}

# Each round moves the driver of every pin over its slew limit one flavour
# faster, which sharpens its edge without a new cell or wire. A pin driven
# by a port, or by a driver that is already SLVT, stays as it is.
proc swap_slew {report max_rounds} {
    set swaps {}
    for {set round 1} {$round <= $max_rounds} {incr round} {
        set pins [slew_violators $report]
        if {[llength $pins] == 0} {
            break
        }
        set moved 0
        set done {}
        foreach pin $pins {
            set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal] || [[$iterm getInst] getName] in $done} {
                    continue
                }
                set inst [$iterm getInst]
                lappend done [$inst getName]
                set master [$inst getMaster]
                set faster [faster_master $master]
                if {$faster eq ""} {
                    continue
                }
                replace_cell [$inst getName] [$faster getName]
                lappend swaps [list [$inst getName] [$master getName] [$faster getName]]
                incr moved
            }
        }
        puts "eco: slew round $round, [llength $pins] pins over the limit, $moved drivers swapped"
        if {$moved == 0} {
            break
        }
    }
    return $swaps
}

# Margins in ps
# Both are judged at zero, since the extracted slack of this flow equals
# sign-off's (-17.7 ps in both on run route_4). The repair stages before
# routing already keep hold margins, and an ECO for a margin alone would
# change a block that passes. Once the stage swaps cells for setup, it aims
# at ECO_SETUP_TARGET, since a swap costs no routing.
set setup_margin [setting ECO_SETUP_MARGIN 0]
set setup_target [setting ECO_SETUP_TARGET 5]
set hold_margin [setting ECO_HOLD_MARGIN 0]

# Extracted slack of the routed database
set setup_miss 0
set hold_miss 0
set slew_miss 0
set before {}
foreach mode {func shift} {
    set file $build/reports/5_2_route_${mode}_summary.txt
    check {[file exists $file]} "$file is missing, so the routed database was not timed in $mode"
    set summary [dict create {*}[exec cat $file]]
    foreach key {setup_wns_ps hold_wns_ps slew_violations} {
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
    if {[dict get $summary slew_violations] > 0} {
        set slew_miss 1
    }
}

set changes [open $build/reports/5_3_eco_changes.txt w]
puts $changes "before: [join $before {; }]"
if {!$setup_miss && !$hold_miss && !$slew_miss} {
    puts $changes "unchanged: setup at least $setup_margin ps at SS, hold at least $hold_margin ps at FF and no slew violation in func and shift"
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

# Setup by Vt swaps
# A swap keeps outline and pins, so no wire moves and no routing is needed.
# Sizing with legalization and a detailed route on the changed nets (this
# stage's first form) ended with 2,066 spacing violations on run route_4,
# after the router rerouted clock nets it had not been asked to touch.
set swaps {}
if {$setup_miss} {
    set swaps [swap_setup $setup_target 20]
    report_worst_slack -max
    report_worst_slack -min
}

# Slew by Vt swaps of the drivers
if {$slew_miss} {
    lappend swaps {*}[swap_slew $build/reports/5_3_eco_slew_rounds.txt 3]
    set left [llength [slew_violators $build/reports/5_3_eco_slew_rounds.txt]]
    puts "eco: $left pins over their slew limit after the swaps"
}

# Hold after the swaps
# A faster register or gate also shortens the hold paths through it. Every
# swap on a path that now misses hold at FF is undone.
set undone {}
if {[llength $swaps] > 0 && [sta::worst_slack_cmd min] < $hold_margin * 1e-12} {
    set swapped [dict create]
    foreach swap $swaps {
        lassign $swap name from to
        dict set swapped $name $from
    }
    foreach path_end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max $hold_margin] {
        foreach pin [[$path_end path] pins] {
            set inst [get_cells -quiet -of_objects $pin]
            if {$inst eq ""} {
                continue
            }
            set db_inst [sta::sta_to_db_inst $inst]
            set name [$db_inst getName]
            if {[dict exists $swapped $name] && $name ni $undone} {
                replace_cell $name [dict get $swapped $name]
                lappend undone $name
            }
        }
    }
    puts "eco: [llength $undone] swaps undone for hold"
    report_worst_slack -max
    report_worst_slack -min
}

if {!$hold_miss} {
    puts $changes "cells swapped to a faster Vt: [expr {[llength $swaps] - [llength $undone]}]"
    foreach swap $swaps {
        lassign $swap name from to
        if {$name ni $undone} {
            puts $changes "  $name $from -> $to"
        }
    }
    puts $changes "swaps undone for hold: [llength $undone]"
    foreach name $undone {
        puts $changes "  $name"
    }
    puts $changes "nets routed again: 0"
    puts $changes "pins over their slew limit: [llength [slew_violators $build/reports/5_3_eco_slew_rounds.txt]]"
    puts $changes [format "after: func setup %.1f ps at SS, hold %.1f ps at FF (scan_en free)" \
        [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
    close $changes
    report_design_area
    write_stage 5_3_eco
    exit
}

# Hold repair by buffers
# New cells need placement and routing. This part has not yet run on a
# routed block of this design without leaving routing violations.
global_route -start_incremental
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
