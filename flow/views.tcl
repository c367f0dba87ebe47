# Alewife-RDC hand-off views for one corner and mode
proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set corner [setting VIEWS_CORNER ""]
set mode [setting VIEWS_MODE func]
if {$corner ni {ss tt ff} || $mode ni {func shift}} {
    error "views: VIEWS_CORNER must be ss, tt or ff and VIEWS_MODE func or shift"
}
set database [setting VIEWS_ODB build/flow/6_final.odb]
set parasitics [setting VIEWS_SPEF build/flow/6_final.spef]
set out [setting VIEWS_OUT build/flow/views]
file mkdir $out

# Liberty of this corner only
# With a second corner loaded, every model takes the slow clock-to-output,
# which would hide hold misses at the top.
set platform build/platform/asap7_7m
source $platform/liberty_suppressions.tcl
define_corners $corner
set tag [string toupper $corner]
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# Database and parasitics
read_db $database
read_spef $parasitics

# Constraints without port drivers
# write_timing_model adds an input's driving cell to every arc from that
# input, the clock ports included, so the model is made from a copy of the
# SDC without set_driving_cell. The lines are put back afterwards for the
# hand-off SDC, whose reference registers are then the ones picked without
# the drivers.
set drivers {}
set model_lines {}
set sdc_file [open constraints/$mode.sdc]
foreach line [split [read $sdc_file] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        lappend drivers $line
    } else {
        lappend model_lines $line
    }
}
close $sdc_file
if {[llength $drivers] == 0} {
    error "views: constraints/$mode.sdc has no set_driving_cell, so the SDC has changed under this script"
}
set model_file [file tempfile model_sdc alewife_rdc_model.sdc]
puts $model_file [join $model_lines \n]
close $model_file

set ::clock_tree_built 1
read_sdc $model_sdc
file delete $model_sdc

# Timing model
set library $out/alewife_rdc_${mode}_${corner}.lib
write_timing_model -scene $corner -library_name alewife_rdc_${mode}_${corner} -cell_name alewife_rdc $library
set library_file [open $library]
set arcs [regexp -all {\mtiming\s*\(} [read $library_file]]
close $library_file
if {$arcs == 0} {
    error "views: $library has no timing arcs"
}
puts "views: $library, $arcs timing groups"

# Clock latency the top must allow for
if {$mode eq "func"} {
    report_clock_latency -digits 1 > $out/alewife_rdc_clock_latency_${corner}.txt
}

# Hand-off SDC
# The SDC and the abstract do not depend on the corner. They are written from
# the SS session, whose latencies pick the reference registers of the port
# budgets.
if {$corner eq "ss"} {
    foreach line $drivers {
        uplevel #0 $line
    }
    write_sdc -no_timestamp $out/alewife_rdc_${mode}.sdc
}

# Abstract
# Every layer that holds a shape is blocked over the whole outline. The SoC
# has no layer above M7, so nothing of the top routes across the block.
if {$corner eq "ss" && $mode eq "func"} {
    set abstract $out/alewife_rdc.lef
    write_abstract_lef -bloat_occupied_layers $abstract
    set abstract_file [open $abstract]
    set layers [lsort -unique [regexp -all -inline {\mLAYER\s+[^\s;]+} [read $abstract_file]]]
    close $abstract_file
    set layers [lmap layer $layers {lindex $layer 1}]

    # Implant layers may stay. Metal and cut layers must lie within M1 to M7.
    foreach layer $layers {
        set found [[ord::get_db_tech] findLayer $layer]
        if {$found eq "NULL" || ([$found getType] in {ROUTING CUT} && $layer ni {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6})} {
            error "views: $abstract has shapes on $layer, outside M1 to M7"
        }
    }
    puts "views: $abstract, layers $layers"
}
