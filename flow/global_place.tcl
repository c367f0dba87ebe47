# Alewife-RDC global placement
source flow/common.tcl
read_stage 2_5_pdn
read_sdc constraints/func.sdc
restrict_cells

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_placement -timing_driven -routability_driven -density 0.60

write_stage 3_1_global_place
