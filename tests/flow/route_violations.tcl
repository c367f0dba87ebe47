# The routing report's parser on a good and a broken marker, run by make flow-checks
source flow/violations.tcl
set failures 0

proc write_report {text} {
    set handle [file tempfile path route_drc.rpt]
    puts $handle $text
    close $handle
    return $path
}

# Two markers, one against the VDD rail
set good [write_report {violation type: Metal Spacing
	srcs: net:VDD net:clock_delay_net28938
	bbox = (55.5300, 30.5190) - (55.5660, 30.5460) on Layer M2
violation type: Short
	srcs: net:a_net inst:cell_1
	bbox = ( 1.0000, 2.0000 ) - ( 1.5000, 2.5000 ) on Layer M3}]
set expected {{{VDD clock_delay_net28938} 55.5300 30.5190 55.5660 30.5460 M2} {a_net 1.0000 2.0000 1.5000 2.5000 M3}}
set found [violations $good]
file delete $good
if {$found ne $expected} {
    puts "route_violations: FAIL, parsed $found"
    incr failures
} else {
    puts "route_violations: two markers parsed as expected"
}

# A marker without its box must stop the flow
set broken [write_report {violation type: Metal Spacing
	srcs: net:VDD net:clock_delay_net28938
violation type: Short
	srcs: net:a_net
	bbox = (1.0, 2.0) - (1.5, 2.5) on Layer M3}]
if {![catch {violations $broken} message]} {
    puts "route_violations: FAIL, a marker without a box passed"
    incr failures
} else {
    puts "route_violations: stopped as expected ($message)"
}
file delete $broken

exit [expr {$failures > 0}]
