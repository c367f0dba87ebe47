# Alewife-RDC detailed routing
source flow/common.tcl
source flow/violations.tcl
read_stage 5_1_global_route
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# The layers come from set_routing_layers in read_stage.
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -output_maze $build/reports/5_2_maze.log -verbose 1

# Violations the router leaves
# The router can end its iterations on a violation that it keeps recreating.
# In run route_15 it was one M2 spacing between a clock net and the VDD rail
# at the end of a row beside a macro's halo, which stayed in place after the
# net was routed again and after its cells were moved by four sites. Each
# marker against a supply net is therefore covered by a routing obstruction,
# one track pitch longer at each end, before the signal nets of every marker
# are routed again. Supply nets are never touched.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
for {set round 1} {$round <= 2 && [detailed_route_num_drvs] > 0} {incr round} {
    set nets {}
    set obstructions 0
    foreach violation [violations $build/reports/5_2_route_drc.rpt] {
        lassign $violation sources x0 y0 x1 y1 layer
        set signals {}
        foreach name $sources {
            if {$name ni {VDD VSS}} {
                lappend signals $name
            }
        }
        if {[llength $signals] < [llength $sources]} {
            set box [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
            lassign $box x0 y0 x1 y1
            set pitch [[$tech findLayer $layer] getPitch]
            if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
                set x0 [expr {$x0 - $pitch}]
                set x1 [expr {$x1 + $pitch}]
            } else {
                set y0 [expr {$y0 - $pitch}]
                set y1 [expr {$y1 + $pitch}]
            }
            odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
            incr obstructions
        }
        foreach name $signals {
            if {$name ni $nets} {
                lappend nets $name
            }
        }
    }
    check {[llength $nets] > 0} "routing violations on supply nets alone, see $build/reports/5_2_route_drc.rpt"
    foreach name $nets {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "detail_route: round $round, [detailed_route_num_drvs] violations, $obstructions obstructions, nets routed again: $nets"
    detailed_route -output_drc $build/reports/5_2_route_drc.rpt -verbose 1
}

# The kit's technology LEF has no antenna rules, so this finds nothing today.
# It stays so that a kit with rules stops here.
check_antennas -report_file $build/reports/5_2_antennas.txt

check {[detailed_route_num_drvs] == 0} "[detailed_route_num_drvs] routing violations left, see $build/reports/5_2_route_drc.rpt"
report_design_area
write_stage 5_2_route
