# Alewife-RDC abstract and timing model read back at a one-instance top
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "views"}]
set built build/flow/views
set platform build/platform/asap7_7m
set tag [string toupper $corner]

# Kit and block
read_lef $platform/lef/asap7_tech_1x_201209.lef
# The cell library defines the row site of the top.
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/alewife_rdc.lef
define_corners $corner
read_liberty $views/alewife_rdc_${mode}_${corner}.lib

read_verilog tests/views/views_top.v
link_design views_top

# Abstract as the SoC sees it
set master [[ord::get_db] findMaster alewife_rdc]
set layers {}
set supplies {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict incr layers [[$box getTechLayer] getName]
        }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
    }
}
set obstructions {}
foreach box [$master getObstructions] {
    dict incr obstructions [[$box getTechLayer] getName]
}
puts [format "read_back: LEF size %.3f x %.3f um, %d pins (supplies %s), pin shapes %s" \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
    [llength [$master getMTerms]] [lsort $supplies] $layers]
puts "read_back: LEF blockage rectangles $obstructions"

# Pin access at the top
# The block is placed in a die with room around it, and the detailed
# router's pin access must find a way onto every pin of the instance. The
# margin is a whole number of rows and of the M1 to M7 track pitches, so that
# the block's pins stay on the tracks of the top.
if {$mode eq "func" && $corner eq "ss"} {
    set margin 17.28
    set die [list 0 0 [expr {[ord::dbu_to_microns [$master getWidth]] + 2 * $margin}] \
        [expr {[ord::dbu_to_microns [$master getHeight]] + 2 * $margin}]]
    initialize_floorplan -die_area $die -core_area $die -site asap7sc7p5t
    source $platform/openRoad/make_tracks.tcl
    place_macro -macro_name u_block -location [list $margin $margin] -orientation R0 -exact
    place_pins -hor_layers M4 -ver_layers M5
    set_routing_layers -signal M2-M7
    pin_access
    puts "read_back: pin access to every pin of u_block"
}

# Clocks of the mode
# The clocks are propagated, so the block's clock pins see the edge at time
# zero and its registers see it at their latency inside the model.
if {$mode eq "func"} {
    create_clock -name clk -period 1000 [get_ports clk]
    create_clock -name hclk -period 4000 [get_ports hclk]
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set scan_budgets {clk 200 hclk 800}
} else {
    create_clock -name clk -period 10000 [get_ports clk]
    create_clock -name hclk -period 10000 [get_ports hclk]
    set_case_analysis 1 [get_ports {test_mode scan_en rst_n hresetn}]
    set scan_budgets {clk 2000 hclk 2000}
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
set_load 5 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05

# Port budgets
# The SoC's clock tree reaches the block's clock pins earlier than its own
# registers by the block's mean register latency, which is where the block
# counts its budgets from. Here the pins are at zero, so every external delay
# is moved by that latency.
set latency_file [open $built/alewife_rdc_clock_latency_${mode}_${corner}.txt]
foreach line [split [read $latency_file] \n] {
    if {[regexp {^mean register latency (\S+) ([0-9.]+) ps} $line -> clock value]} {
        dict set latency $clock $value
        puts "read_back: $clock reaches the block's registers $value ps after its pin"
    }
}
close $latency_file

set groups [list \
    afe_inputs input clk 650 {afe_valid afe_sample[*]} \
    afe_outputs output clk 650 {afe_vga_code[*] afe_offset_code[*]} \
    detector_outputs output clk 450 {det_valid det_sample[*] det_bit[*]} \
    ahb_inputs input hclk 1600 {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready} \
    ahb_outputs output hclk 1600 {hrdata[*] hreadyout hresp} \
    scan_inputs input clk [dict get $scan_budgets clk] {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]} \
    scan_outputs output clk [dict get $scan_budgets clk] {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]} \
    scan_15_input input hclk [dict get $scan_budgets hclk] {scan_in[15]} \
    scan_15_output output hclk [dict get $scan_budgets hclk] {scan_out[15]}]
if {$mode eq "func"} {
    lappend groups hresetn input hclk 1600 {hresetn}
}
foreach {group direction clock budget patterns} $groups {
    set shift [dict get $latency $clock]
    if {$direction eq "input"} {
        set_input_delay -clock $clock -max [expr {$budget + $shift}] [get_ports $patterns]
        set_input_delay -clock $clock -min $shift [get_ports $patterns]
    } else {
        set_output_delay -clock $clock -max [expr {$budget - $shift}] [get_ports $patterns]
        set_output_delay -clock $clock -min [expr {-$shift}] [get_ports $patterns]
    }
}

# rst_n is bounded to one core period, as in the block.
if {$mode eq "func"} {
    set_input_delay -clock clk 0 [get_ports rst_n]
    set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
    lappend groups reset input clk 1000 {rst_n}
}

# The slave does not read these inputs, so the model has no arc from them.
# In shift mode no functional input reaches a flop, because scan_en selects
# the scan inputs.
set unread [get_ports {htrans[0] hburst[*] hprot[*]}]
if {$mode eq "shift"} {
    set unread [get_ports {afe_valid afe_sample[*] hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
}
set unread [lmap port $unread {get_full_name $port}]

set failures {}
foreach {group direction clock budget patterns} $groups {
    set setup 1e30
    set hold 1e30
    set open {}
    set arcless 0
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        set max_slack [get_property $port slack_max]
        set min_slack [get_property $port slack_min]
        if {$max_slack eq "INF" || $max_slack > 1e20} {
            if {$name ni $unread} {
                lappend open $name
            } else {
                incr arcless
            }
            continue
        }
        set setup [expr {min($setup, $max_slack)}]
        if {$min_slack ne "INF" && $min_slack < 1e20} {
            set hold [expr {min($hold, $min_slack)}]
        }
    }
    set shown [lmap value [list $setup $hold] {expr {$value > 1e20 ? "none" : [format %.1f $value]}}]
    puts [format "read_back: %s %-5s %-17s %3d ports  setup %8s ps  hold %8s ps" \
        $tag $mode $group [llength [get_ports $patterns]] {*}$shown]
    if {$arcless} {
        puts "read_back: $tag $mode $group: $arcless ports without an arc, as expected"
    }
    if {[llength $open]} {
        lappend failures "$group has unconstrained ports [join $open { }]"
    }
    if {$setup < 0 || $hold < 0} {
        lappend failures "$group misses its budget"
    }
}

if {[llength $failures]} {
    puts "read_back: FAIL $tag $mode: [join $failures {; }]"
    exit 1
}
puts "read_back: PASS $tag $mode"
