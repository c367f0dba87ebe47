# Alewife-RDC detailed routing
source flow/common.tcl
read_stage 5_1_global_route
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# The layers come from set_routing_layers in read_stage.
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -output_maze $build/reports/5_2_maze.log -verbose 1

# Violations the router leaves
# The router can end its iterations on a violation that it keeps recreating
# (one M2 spacing between a clock delay cell's net and the VDD rail in run
# route_15, also after that net alone was routed again). Supply nets are
# never touched.
proc violation_nets {report} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set nets {}
    foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni {VDD VSS} && $name ni $nets} {
            lappend nets $name
        }
    }
    return $nets
}

# Movable cells of a violating net next to the violation, in microns of their outline
proc cells_near_violations {report nets} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set block [ord::get_db_block]
    set cells {}
    foreach {-> x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        foreach name $nets {
            foreach iterm [[$block findNet $name] getITerms] {
                set inst [$iterm getInst]
                set box [$inst getBBox]
                set left [expr {[ord::dbu_to_microns [$box xMin]] - 1.0}]
                set right [expr {[ord::dbu_to_microns [$box xMax]] + 1.0}]
                set bottom [expr {[ord::dbu_to_microns [$box yMin]] - 1.0}]
                set top [expr {[ord::dbu_to_microns [$box yMax]] + 1.0}]
                if {$x1 >= $left && $x0 <= $right && $y1 >= $bottom && $y0 <= $top && $inst ni $cells
                    && [$inst getPlacementStatus] eq "PLACED"} {
                    lappend cells $inst
                }
            }
        }
    }
    return $cells
}

# The first round moves the cells of those nets that lie next to a
# violation, so that their pins meet the rails elsewhere, and routes every
# net of theirs again. Every other cell is locked while the move is
# legalized. A second round routes the nets of what is left again.
proc move_cells {cells} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $cells && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set start {}
    foreach inst $cells {
        dict set start [$inst getName] [$inst getLocation]
    }
    foreach sites {4 -4 8 -8} {
        foreach inst $cells {
            lassign [dict get $start [$inst getName]] x y
            $inst setLocation [expr {$x + $sites * $site}] $y
        }
        detailed_placement
        set stayed 0
        foreach inst $cells {
            if {[$inst getLocation] eq [dict get $start [$inst getName]]} {
                incr stayed
            }
        }
        if {$stayed == 0} {
            break
        }
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

set block [ord::get_db_block]
for {set round 1} {$round <= 2 && [detailed_route_num_drvs] > 0} {incr round} {
    set nets [violation_nets $build/reports/5_2_route_drc.rpt]
    check {[llength $nets] > 0} "routing violations on supply nets alone, see $build/reports/5_2_route_drc.rpt"
    set moved {}
    if {$round == 1} {
        set moved [cells_near_violations $build/reports/5_2_route_drc.rpt $nets]
        global_route -start_incremental
        move_cells $moved
        foreach inst $moved {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $nets} {
                    lappend nets [$net getName]
                }
            }
        }
    }
    foreach name $nets {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    if {$round == 1} {
        global_route -end_incremental
    }
    puts "detail_route: round $round, [detailed_route_num_drvs] violations, [llength $moved] cells moved ([lmap inst $moved {$inst getName}]), nets routed again: $nets"
    detailed_route -output_drc $build/reports/5_2_route_drc.rpt -verbose 1
}

# The kit's technology LEF has no antenna rules, so this finds nothing today.
# It stays so that a kit with rules stops here.
check_antennas -report_file $build/reports/5_2_antennas.txt

check {[detailed_route_num_drvs] == 0} "[detailed_route_num_drvs] routing violations left, see $build/reports/5_2_route_drc.rpt"
report_design_area
write_stage 5_2_route
