# Alewife-RDC filler cells
source flow/common.tcl
read_stage 5_3_eco

# Plain fillers only. Decap cells placed after routing can break spacing to wires.
# Each flavour needs its own, so that a gap takes the implant of its neighbours.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_stage 6_1_fill
