# Alewife-RDC filler cells
source flow/common.tcl
read_stage 5_2_route

# Plain fillers only. Decap cells placed after routing can break spacing to wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

write_stage 6_1_fill
