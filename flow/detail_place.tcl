# Alewife-RDC detailed placement
source flow/common.tcl
source flow/mirror.tcl
read_stage 3_3_resize
read_sdc constraints/func.sdc

detailed_placement
mirror_cells
check_placement -verbose

# Every cell and macro must reach both supplies.
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 3_4_detail_place
