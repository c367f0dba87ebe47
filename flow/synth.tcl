# ORFS synthesis with our own ABC script
# The platform's area script gives map no delay target, so map takes its
# fastest mapping of the worst path as the target of every path, and any
# change to the worst path moves the area of the whole block. Our script gives
# map a fixed target, ABC_MAP_DELAY, in map's own delay unit.
proc use_own_abc_script {command code result operation} {
    if {![string match *synth_preamble.tcl [lindex $command end]]} {
        return
    }
    set script $::env(OBJECTS_DIR)/abc_map.script
    set input [open $::env(ABC_MAP_SCRIPT)]
    set output [open $script w]
    puts -nonewline $output [string map [list {{D}} $::env(ABC_MAP_DELAY)] [read $input]]
    close $input
    close $output
    set index [lsearch -exact $::abc_args -script]
    if {$index < 0} {
        error "ABC arguments have no -script"
    }
    lset ::abc_args [expr {$index + 1}] $script
    puts "ABC script $script, map delay target $::env(ABC_MAP_DELAY)"
}
trace add execution source leave use_own_abc_script
source $::env(SCRIPTS_DIR)/synth.tcl
