# The unconstrained endpoint gate on a two-buffer netlist, run by make flow-checks
source flow/endpoints.tcl

if {![info exists ::env(FLOW_HOME)]} {
    puts "unconstrained_gate: FLOW_HOME is not set"
    exit 1
}
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

set netlist [file tempfile netlist_path gate_probe.v]
puts $netlist {
module gate_probe (input a, output y, output z);
  BUFx2_ASAP7_75t_R first (.A(a), .Y(y));
  BUFx2_ASAP7_75t_R second (.A(a), .Y(z));
endmodule
}
close $netlist
read_verilog $netlist_path
file delete $netlist_path
link_design gate_probe

create_clock -name virtual -period 1000
set_input_delay 100 -clock virtual [get_ports a]
set_output_delay 100 -clock virtual [get_ports y]
set report [file tempfile report_path unconstrained.txt]
close $report
set failures 0

# One output without an output delay must stop the gate
check_setup -verbose -unconstrained_endpoints > $report_path
puts "unconstrained_gate: one free output gives: [string trim [read [set handle [open $report_path]]]]"
close $handle
if {![catch {check_unconstrained $report_path} message]} {
    puts "unconstrained_gate: FAIL, the gate passed one unconstrained endpoint"
    incr failures
} else {
    puts "unconstrained_gate: stopped as expected ($message)"
}

# With both outputs constrained it must pass
set_output_delay 100 -clock virtual [get_ports z]
check_setup -verbose -unconstrained_endpoints > $report_path
if {[catch {check_unconstrained $report_path} message]} {
    puts "unconstrained_gate: FAIL, the gate stopped a constrained netlist ($message)"
    incr failures
} else {
    puts "unconstrained_gate: passed with every endpoint constrained"
}
file delete $report_path
exit [expr {$failures ? 1 : 0}]
