# Alewife-RDC scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# The tester holds test_mode high, which forces the clock gates open and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# The tester holds scan_en high, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The tester keeps the core reset released while it shifts.
set_case_analysis 1 [get_ports rst_n]
# The tester keeps the fabric reset released while it shifts.
set_case_analysis 1 [get_ports hresetn]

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

# Scan, south edge
# Chains 0 to 14 shift on clk and chain 15 on hclk. The tester gives each
# scan port a fifth of the shift period.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 2000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 2000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# Functional ports
# The tester holds the AFE and AHB inputs still and ignores the functional
# outputs during shift. They keep their functional budgets so that every
# port stays constrained and keeps its hold check.
set afe_inputs [get_ports {afe_valid afe_sample[*]}]
set_input_delay {*}$core -max 650 $afe_inputs
set_input_delay {*}$core -min 0 $afe_inputs
set afe_outputs [get_ports {afe_vga_code[*] afe_offset_code[*]}]
set_output_delay {*}$core -max 650 $afe_outputs
set_output_delay {*}$core -min 0 $afe_outputs
set detector_outputs [get_ports {det_valid det_sample[*] det_bit[*]}]
set_output_delay {*}$core -max 450 $detector_outputs
set_output_delay {*}$core -min 0 $detector_outputs
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set_input_delay {*}$fabric -max 1600 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$fabric -max 1600 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Clock domain crossing
# The request and the holding registers pass from hclk into clk through the request synchronizer, bounded to one core period.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks hclk] -to [get_clocks clk]
# The acknowledge and the read data pass from clk into hclk through the acknowledge synchronizer, under the same bound.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks hclk]
# The clocks are asynchronous and the handshake holds the data stable, so the crossing has no hold check.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Same for the direction from clk into hclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
