# Alewife-RDC setup and hold repair on the built clock trees
source flow/common.tcl
source flow/mirror.tcl
source flow/hold.tcl
read_stage 4_2_scan_order

# Port budgets follow the tree, so the SDC is read again with it built.
# Hold is repaired in the functional mode as sign-off reads it, and that
# covers shift too. SDFH's scan-input hold check has an arc without a
# condition, and the clock gates pass the clock. The shift SDC would leave
# every flop behind a gate untimed, because OpenSTA passes no edge through a
# forced-open ICG.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
tighten_input_hold
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup at SS, then hold at SS and FF
restrict_cells open
repair_timing -setup -max_passes 100 -repair_tns 100 -verbose
restrict_cells
# The margin covers the worst loss of a near-critical endpoint between this
# estimate and sign-off, 8.6 ps in run route_3.
repair_hold 10

detailed_placement
mirror_cells
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_hold_endpoints 4_3_cts_repair

# Every macro input must hold at FF.
set macro_inputs {}
foreach inst [macros] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
            lappend macro_inputs [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
# get_property gives the slack in the libraries' unit, ps.
set worst 1e9
foreach pin $macro_inputs {
    set worst [expr {min($worst, [get_property $pin slack_min])}]
}
puts [format "macro inputs: %d, worst hold slack %.1f ps" [llength $macro_inputs] $worst]
check {$worst >= 0.0} "hold missed on a macro input"

write_stage 4_3_cts_repair
