# Alewife-RDC port buffers, electrical and setup repair
source flow/common.tcl
read_stage 3_2_scan_chains
read_sdc constraints/func.sdc
restrict_cells
# The flow leaves scan_en free, so that the shift paths are timed and repaired
# along with the functional ones. test_mode stays low: with it free, rst_n
# would reach every register through the reset bypass, a path that no mode has.
unset_case_analysis [get_ports scan_en]

# Port buffers and the test_mode tree. buffer_ports and repair_design skip a
# net under case analysis, which left 160 clock-gate pins on test_mode with
# 2.8 ns of slew, so test_mode is freed for them alone.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design
set_case_analysis 0 [get_ports test_mode]
report_design_area

# Buffered nets lose their estimates, and the timer would see them as bare
# pins. Estimate again before anything reads slack.
estimate_parasitics -placement

# Logic cells of one flavour whose output slack is negative, worst first
proc failing_cells {flavour} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_$flavour $master] || [regexp {^(SDF|ICG|DFF|TAPCELL)} $master]} {
            continue
        }
        set worst 0.0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
                set worst [expr {min($worst, [get_property $pin slack_max])}]
            }
        }
        if {$worst < 0.0} {
            lappend found [list $inst $worst]
        }
    }
    return [lsort -real -index 1 $found]
}

# The swap goes through the timer, so that its view stays exact.
proc swap_flavour {cells from to} {
    foreach item $cells {
        set inst [lindex $item 0]
        regsub "_ASAP7_75t_$from\$" [[$inst getMaster] getName] "_ASAP7_75t_$to" twin
        replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$twin] 0]
    }
    estimate_parasitics -placement
    puts "resize: [llength $cells] cells from $from to $to"
}

# RVT is meant for leakage recovery, yet synthesis leaves it on failing paths
# and repair_timing swaps only part of it. Every RVT cell with negative slack
# goes to LVT first. The LVT cells still failing then go to SLVT, worst
# first, within 18% of the cells, which leaves repair room under the 25% limit.
swap_flavour [failing_cells R] R L
set budget [expr {int(0.18 * [llength [[ord::get_db_block] getInsts]])}]
swap_flavour [lrange [failing_cells L] 0 [expr {$budget - 1}]] L SL
report_worst_slack -max

# Setup repair at SS with ideal clocks
restrict_cells open
repair_timing -setup -max_passes 100 -repair_tns 100 -verbose
report_worst_slack -max
report_tns
report_design_area

write_stage 3_3_resize
