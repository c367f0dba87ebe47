# Alewife-RDC detailed routing
source flow/common.tcl
read_stage 5_1_global_route
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# The layers come from set_routing_layers in read_stage.
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -output_maze $build/reports/5_2_maze.log -verbose 1

# Violations the router leaves
# The router can end its iterations on a violation that it keeps recreating
# (one M2 spacing between a delay cell's net and the VDD rail in run route_15).
# Each signal net named in the report loses its wires and is routed again on
# its guides, at most twice. Supply nets are never touched.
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

set block [ord::get_db_block]
for {set round 1} {$round <= 2 && [detailed_route_num_drvs] > 0} {incr round} {
    set nets [violation_nets $build/reports/5_2_route_drc.rpt]
    check {[llength $nets] > 0} "routing violations on supply nets alone, see $build/reports/5_2_route_drc.rpt"
    foreach name $nets {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "detail_route: round $round, [detailed_route_num_drvs] violations, nets routed again: $nets"
    detailed_route -output_drc $build/reports/5_2_route_drc.rpt -verbose 1
}

# The kit's technology LEF has no antenna rules, so this finds nothing today.
# It stays so that a kit with rules stops here.
check_antennas -report_file $build/reports/5_2_antennas.txt

check {[detailed_route_num_drvs] == 0} "[detailed_route_num_drvs] routing violations left, see $build/reports/5_2_route_drc.rpt"
report_design_area
write_stage 5_2_route
