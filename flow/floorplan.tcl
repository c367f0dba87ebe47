# Alewife-RDC floorplan: outline, rows and tracks
source flow/common.tcl
read_netlist $build/1_synth.v
source $platform/setRC.tcl
read_sdc constraints/func.sdc

# Areas, with each flop counted at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [instance_area $inst]}]
        continue
    }
    set cell_area [expr {$cell_area + [instance_area $inst]}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set scan_growth [expr {$scan_growth + [ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]] - [instance_area $inst]}]
        incr flops
    }
}
check {[llength [macros]] == 16} "16 table macros expected, found [llength [macros]]"

# The outline is 1.6:1 with the long side east-west and keeps the die area
# that run signoff_3 set at 50% starting utilization. The 2.16 um margin is a
# whole number of rows, M2 and M4 tracks, so the core is sized to the rows and
# sites and the die follows it.
set row_height 0.27
set site_width 0.054
set core_width 201.312
set core_height 124.200
check {abs($core_width / $site_width - round($core_width / $site_width)) < 1e-6} "core width off the site grid"
check {abs($core_height / $row_height - round($core_height / $row_height)) < 1e-6} "core height off the row grid"

set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
check {abs($die_width / $die_height - 1.6) < 1e-3} "die aspect [expr {$die_width / $die_height}] is not 1.6"
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Summary
set report [open $build/reports/2_1_floorplan.txt w]
puts $report [format "cells %d, flops %d" [llength [[ord::get_db_block] getInsts]] $flops]
puts $report [format "cell area %.1f um2, scan growth %.1f um2, macro area %.1f um2" $cell_area $scan_growth $macro_area]
puts $report [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts $report [format "starting utilization %.1f%%" [expr {100 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]
close $report
puts [exec cat $build/reports/2_1_floorplan.txt]

write_stage 2_1_floorplan
