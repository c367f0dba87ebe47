# Alewife-RDC global routing, with repair on its parasitics
source flow/common.tcl
source flow/hold.tcl
read_stage 4_3_cts_repair
set ::clock_tree_built 1
read_sdc constraints/func.sdc
tighten_input_hold

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# Repair on global-route parasitics, then route the changed nets again
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
restrict_cells
# repair_design skips a net under case analysis, so the scan_en and test_mode
# trees are freed for it alone.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
restrict_cells open
repair_timing -setup -max_passes 50 -repair_tns 100 -verbose
restrict_cells
# The margin covers the worst loss of a near-critical endpoint between this
# estimate and sign-off (6.5 ps in run route_3), and the loss in the
# incremental routing after the repair (1.6 ps in run hold_1).
repair_hold 10

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_after_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_hold_endpoints 5_1_global_route

write_stage 5_1_global_route

set image_prefix $build/reports/5_1
set heat_map Routing
gui::show "source flow/images.tcl" false
