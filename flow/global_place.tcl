# Alewife-RDC global placement
source flow/common.tcl
read_stage 2_5_pdn
read_sdc constraints/func.sdc
restrict_cells

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
# CI sets PLACE_TIMING_DRIVEN to 0. The timing-driven rebuffering takes most
# of this stage's time, and CI judges no slack. Resizing still repairs the design.
set place_options {-routability_driven -density 0.60}
if {![info exists ::env(PLACE_TIMING_DRIVEN)] || $::env(PLACE_TIMING_DRIVEN) ne "0"} {
    lappend place_options -timing_driven
}
global_placement {*}$place_options

write_stage 3_1_global_place
