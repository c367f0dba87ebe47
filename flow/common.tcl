# Alewife-RDC libraries and procedures common to the flow stages

set platform build/platform/asap7_7m
set build build/flow
file mkdir $build/reports

# Liberty at SS and FF, LVT first
source $platform/liberty_suppressions.tcl
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    }
    # The macro has a typical view only. The SDC derates it.
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
}

proc read_netlist {netlist} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_64x64.lef
    read_verilog $netlist
    link_design alewife_rdc
}

# Signals route on M2 to M7 and clocks on M4 to M7. Nothing exists above M7.
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M7

proc read_stage {name} {
    global build platform min_routing_layer min_clock_layer max_routing_layer
    read_db $build/$name.odb
    source $platform/setRC.tcl
    # The platform's clock wire (51 ohm/um) is an average over all layers. The
    # tree is routed on M4 to M7, and M5 comes nearest.
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
}

proc write_stage {name} {
    global build
    write_db $build/$name.odb
}

# The resizer keeps to the cells that the platform allows. SLVT is opened
# only for setup repair.
proc restrict_cells {{slvt closed}} {
    unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
    if {$slvt ne "open"} {
        set_dont_use {*_ASAP7_75t_SL}
    }
}

proc instance_area {inst} {
    set master [$inst getMaster]
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
            lappend found $inst
        }
    }
    return $found
}

proc check {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        error "check failed: $message"
    }
}

# Sign-off refers the input budgets to its own mean-arrival register, which can
# sit 15 ps or more later than the flow's (hold -2.5 ps on scan_in[1] in run
# signoff_2). Hold repair therefore sees 25 ps less input delay on every input
# port. The SDC must have been read first, since its port lists are used here.
proc tighten_input_hold {} {
    global core fabric afe_inputs core_scan_inputs ahb_inputs
    set_input_delay {*}$core -min -25 [concat $afe_inputs $core_scan_inputs]
    set_input_delay {*}$fabric -min -25 [concat $ahb_inputs [get_ports {scan_in[15]}]]
}
