# Alewife-RDC placed timing at SS, 5% OCV, with scan flops and clock gates
source flow/common.tcl
read_stage 3_4_detail_place
read_sdc constraints/func.sdc
estimate_parasitics -placement
set prefix $build/reports/3_place

report_checks -path_delay max -scenes ss -path_group clk -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > ${prefix}_timing.txt
report_checks -path_delay max -scenes ss -group_path_count 5000 -endpoint_path_count 1 -format end > ${prefix}_endpoints.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -digits 1 > ${prefix}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
check_setup -verbose -unconstrained_endpoints > ${prefix}_unconstrained.txt

# Figures
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [instance_area $inst]}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [instance_area $inst]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set summary [open ${prefix}_summary.txt w]
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "setup_wns_ss_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $summary [format "setup_tns_ss_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "hold_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
close $summary
puts [exec cat ${prefix}_summary.txt]

# An endpoint that no constraint reaches stops the flow.
source flow/endpoints.tcl
check_unconstrained ${prefix}_unconstrained.txt

# Pictures need the GUI, which runs offscreen here.
set image_prefix $prefix
set heat_map RUDY
gui::show "source flow/images.tcl" false

