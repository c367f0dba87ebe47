# Alewife-RDC port buffers and electrical repair
source flow/common.tcl
read_stage 3_2_scan_chains
read_sdc constraints/func.sdc
restrict_cells
# The flow leaves scan_en and test_mode free, so that their trees get buffered
# and the shift paths are timed and repaired along with the functional ones.
unset_case_analysis [get_ports {scan_en test_mode}]

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

report_design_area
write_stage 3_3_resize
