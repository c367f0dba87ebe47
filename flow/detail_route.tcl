# Alewife-RDC detailed routing
source flow/common.tcl
read_stage 5_1_global_route
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# The layers come from set_routing_layers in read_stage.
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -output_maze $build/reports/5_2_maze.log -verbose 1

# The kit's technology LEF has no antenna rules, so this finds nothing today.
# It stays so that a kit with rules stops here.
check_antennas -report_file $build/reports/5_2_antennas.txt

check {[detailed_route_num_drvs] == 0} "[detailed_route_num_drvs] routing violations left, see $build/reports/5_2_route_drc.rpt"
report_design_area
write_stage 5_2_route
