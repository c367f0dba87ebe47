# Alewife-RDC repair on the routed database
source flow/common.tcl
read_stage 5_2_route
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]

# What each net connects to, and where. A net whose pins change or move
# loses its wires below and is routed again.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set items {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend items [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
                [$inst getOrient] [[$iterm getMTerm] getName]]
        }
        dict set pins [$net getName] [lsort $items]
    }
    return $pins
}

# Parasitics from extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
set before [net_pins]

global_route -start_incremental

# test_mode is constant in every functional path, so buffer_ports and
# repair_design skip it while the case analysis stands, and its 160
# clock-gate pins were left with 2.8 ns of slew. A database from before that
# was mended still has the port driving every load itself.
restrict_cells
set port_net [$block findNet test_mode]
if {[llength [$port_net getITerms]] > 1} {
    set loads {}
    foreach iterm [$port_net getITerms] {
        lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
        -location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name test_mode_buffer -net_name test_mode_buffered
}
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

restrict_cells open
repair_timing -setup -max_passes 50 -repair_tns 100 -verbose
restrict_cells
repair_timing -hold -hold_margin 10 -verbose

detailed_placement
check_placement -verbose
global_route -end_incremental

# Wires of changed nets
set after [net_pins]
set changed 0
dict for {name items} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $items} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}
puts "eco: $changed nets to route again"

detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -verbose 1
check {[detailed_route_num_drvs] == 0} "[detailed_route_num_drvs] routing violations left, see $build/reports/5_3_eco_drc.rpt"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_stage 5_3_eco
