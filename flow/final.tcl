# Alewife-RDC final database, netlist, DEF and parasitics
source flow/common.tcl
read_stage 6_1_fill
set ::clock_tree_built 1
read_sdc constraints/func.sdc

global_connect
write_stage 6_final
write_def $build/6_final.def
set physical_only {TAPCELL_ASAP7_75t_L}
foreach flavour {L R SL} {
    lappend physical_only FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells $physical_only $build/6_final.v

# Extraction with the seven-layer rules, then timing at SS and FF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner ss $build/6_final.spef
read_spef -corner ff $build/6_final.spef
set prefix $build/reports/6_final
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded -digits 1 > ${prefix}_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded -digits 1 > ${prefix}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
report_clock_skew > ${prefix}_skew.txt

set summary [open ${prefix}_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $summary [format "setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "hold_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
close $summary
puts [exec cat ${prefix}_summary.txt]

set image_prefix $prefix
set heat_map Routing
gui::show "source flow/images.tcl" false
