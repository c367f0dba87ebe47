# Alewife-RDC functional mode (ps, fF)

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# The SoC ties test_mode low outside test, which leaves the clock gates and reset synchronizers in use.
set_case_analysis 0 [get_ports test_mode]
# The SoC ties scan_en low outside test, so every flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The table macro has a typical Liberty view only, so it carries a 10% derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# AFE, west edge
set afe_inputs [get_ports {afe_valid afe_sample[*]}]
set_input_delay {*}$core -max 650 $afe_inputs
set_input_delay {*}$core -min 0 $afe_inputs
set afe_outputs [get_ports {afe_vga_code[*] afe_offset_code[*]}]
set_output_delay {*}$core -max 650 $afe_outputs
set_output_delay {*}$core -min 0 $afe_outputs

# Detector, east edge
set detector_outputs [get_ports {det_valid det_sample[*] det_bit[*]}]
set_output_delay {*}$core -max 450 $detector_outputs
set_output_delay {*}$core -min 0 $detector_outputs

# AHB-Lite, north edge
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set_input_delay {*}$fabric -max 1600 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$fabric -max 1600 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan, south edge
# Chains 0 to 14 shift on clk and chain 15 on hclk. Their ports toggle in
# functional operation too, so they keep a fifth of their clock's period.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 200 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 200 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 800 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 800 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# Asynchronous reset
# The input delay only gives the timer a start for the bound below. rst_n
# reaches only the reset synchronizers of clk and hclk.
set_input_delay {*}$core 0 [get_ports rst_n]
# rst_n is asynchronous to both clocks, so its wire is bounded to one core period instead.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
# The reset synchronizers take rst_n at any time, so it has no removal check.
set_false_path -hold -from [get_ports rst_n]

# Clock domain crossing
# The request and the holding registers pass from hclk into clk through the request synchronizer, bounded to one core period.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks hclk] -to [get_clocks clk]
# The acknowledge and the read data pass from clk into hclk through the acknowledge synchronizer, under the same bound.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks hclk]
# The clocks are asynchronous and the handshake holds the data stable, so the crossing has no hold check.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Same for the direction from clk into hclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
