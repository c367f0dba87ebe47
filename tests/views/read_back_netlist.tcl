# Alewife-RDC netlists, SPEF and hand-off SDC read back in OpenSTA
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set built build/flow/views
set platform build/platform/asap7_7m
set tag [string toupper $corner]

source $platform/liberty_suppressions.tcl
define_corners $corner
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef

# Physical netlist
# Taps and fillers have no Liberty view, so this netlist is only linked and
# counted. The table macro's Liberty has no pg_pin groups, so its VDD and VSS
# connections draw a warning each.
if {$mode eq "physical"} {
    read_verilog $built/alewife_rdc_physical.v
    link_design alewife_rdc
    puts "read_back_netlist: physical netlist [llength [get_cells *]] instances,\
        [llength [get_cells -filter "ref_name =~ FILLER*"]] fillers,\
        [llength [get_cells -filter "ref_name =~ TAPCELL*"]] taps, [llength [get_nets {VDD VSS}]] supply nets"
    puts "read_back_netlist: PASS physical netlist"
    exit
}

# Timing netlist, SPEF and SDC
read_verilog $built/alewife_rdc.v
link_design alewife_rdc
puts "read_back_netlist: netlist [llength [get_cells *]] instances"
read_spef $built/alewife_rdc.spef
report_parasitic_annotation
read_sdc $built/alewife_rdc_${mode}.sdc
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "read_back_netlist: %s %s setup %.1f ps, hold %.1f ps" $tag $mode $setup $hold]
if {$setup < 0 || $hold < 0} {
    puts "read_back_netlist: FAIL $tag $mode"
    exit 1
}
puts "read_back_netlist: PASS $tag $mode"
