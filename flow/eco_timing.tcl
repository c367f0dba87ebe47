# Alewife-RDC extracted timing of a routed database in one mode
source flow/common.tcl
set database $env(ECO_DATABASE)
set mode $env(ECO_MODE)
if {$mode ni {func shift}} {
    error "eco_timing: ECO_MODE must be func or shift"
}

# The signoff helper in each SDC refuses a second mode in one session, so
# every mode gets a session of its own.
read_stage $database
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift the gated registers would go untimed. test_mode is left free there,
# which times them as signoff does (hold 8.1 ps in both, against 11.6 ps with
# test_mode held, on the database of route_3).
if {$mode eq "shift"} {
    unset_case_analysis [get_ports test_mode]
}

# Extraction with the seven-layer rules
# The repair session reads this SPEF. Extracting there would drop the
# router's patches from the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set parasitics $build/${database}_$mode.spef
write_spef $parasitics
read_spef -corner ss $parasitics
read_spef -corner ff $parasitics

# Setup at SS, hold at FF
set prefix $build/reports/${database}_${mode}
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded -digits 1 > ${prefix}_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded -digits 1 > ${prefix}_hold.txt
report_check_types -max_slew -violators > ${prefix}_slew.txt

set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
set summary [open ${prefix}_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $ss max]}]]
puts $summary [format "setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $ss max]}]]
puts $summary [format "hold_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_scene $ff min]}]]
puts $summary [format "hold_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $ff min]}]]
puts $summary "slew_violations [sta::max_slew_violation_count]"
close $summary
puts "$database $mode: [join [split [string trim [exec cat ${prefix}_summary.txt]] \n] {, }]"
