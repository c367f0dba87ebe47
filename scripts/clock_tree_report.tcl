# Where the clk latency accrues, from the port to each register and macro
#
# openroad -no_init -no_splash -exit -threads 4 scripts/clock_tree_report.tcl
# CLOCK_REPORT_DATABASE names the stage (default 4_1_cts) or an .odb path.
# With CLOCK_REPORT_SPEF set, that SPEF is read instead of estimating
# placement parasitics.
source flow/common.tcl

set database [expr {[info exists ::env(CLOCK_REPORT_DATABASE)] ? $::env(CLOCK_REPORT_DATABASE) : "4_1_cts"}]
if {[string match *.odb $database]} {
    read_db $database
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
} else {
    read_stage $database
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
    read_spef $::env(CLOCK_REPORT_SPEF)
    set parasitics "SPEF $::env(CLOCK_REPORT_SPEF)"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "clock tree report: $database, $parasitics"
report_worst_slack -max
set block [ord::get_db_block]

# Arrival of a rising clk edge at a pin in one scene, in ps
proc clock_arrival {pin scene side} {
    set vertex [lindex [$pin vertices] end]
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[lindex $tag 1] eq $scene && [lindex $tag 3] eq "clk" && [string match "*(clock prop)*" $tag]} {
            set found [expr {1e12 * [$path arrival]}]
        }
    }
    $paths finish
    check {$found ne ""} "no clk arrival at [get_full_name $pin] in $scene"
    return $found
}

set arrivals [dict create]
proc arrival {name scene side} {
    global arrivals
    set key "$name $scene"
    if {![dict exists $arrivals $key]} {
        dict set arrivals $key [clock_arrival [sta::find_pin $name] $scene $side]
    }
    dict get $arrivals $key
}

proc clock_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc output_name {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}

# Tree cells from a sink pin back to the clk port, nearest the port first
proc clock_path {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        check {$driver ne "NULL"} "clock net [$net getName] has no driver"
        set cells [linsert $cells 0 $driver]
        set input [clock_input $driver]
        check {$input ne "NULL"} "[$driver getName] has no clock input"
        set net [$input getNet]
    }
    check {[[lindex [$net getBTerms] 0] getName] eq "clk"} "path does not start at clk"
    check {[llength $cells] > 0} "[[$iterm getInst] getName] has no clock tree above it"
    return $cells
}

proc stage_kind {inst gated} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return gate
    }
    if {[string match clock_delay* $name]} {
        return balance
    }
    if {[string match macro_clock_* $name]} {
        return tap
    }
    if {[string match delaybuf* $name]} {
        return balance
    }
    expr {$gated ? "below gate" : "trunk"}
}

# Latency of one sink split by kind of stage, at SS. Each stage is charged
# with the wire into it and its own delay.
set kinds {port trunk gate "below gate" balance tap "leaf wire"}
proc split_latency {sink cells} {
    global kinds cell_kinds
    set parts [dict create]
    foreach kind $kinds {
        dict set parts $kind 0.0
    }
    set first [lindex $cells 0]
    set previous [arrival [$first getName]/[[[clock_input $first] getMTerm] getName] ss max]
    dict set parts port $previous
    set gated 0
    foreach inst $cells {
        set kind [stage_kind $inst $gated]
        if {$kind eq "gate"} {
            set gated 1
        }
        dict set cell_kinds [$inst getName] $kind
        set now [arrival [output_name $inst] ss max]
        dict set parts $kind [expr {[dict get $parts $kind] + $now - $previous}]
        set previous $now
    }
    dict set parts "leaf wire" [expr {[arrival $sink ss max] - $previous}]
    return $parts
}

proc mean {values} {
    expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
}

# Registers
set tree_cells [dict create]
set register_ss {}
set register_ff {}
set totals [dict create]
set depths [dict create]
set groups [dict create]
set kind_counts [dict create]
set unit_latency [dict create]
set unit_balance [dict create]
set cell_kinds [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "is_clock==1"] {
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set cells [clock_path $iterm]
    foreach inst $cells {
        dict set tree_cells [$inst getName] $inst
    }
    set ss [arrival $name ss max]
    set ff [arrival $name ff min]
    lappend register_ss $ss
    lappend register_ff $ff
    set gated [expr {[llength [lsearch -all -inline -glob [lmap inst $cells {[$inst getMaster] getName}] ICG*]] > 0}]
    dict incr kind_counts [expr {$gated ? "gated" : "ungated"}]
    dict incr depths [llength $cells]
    dict lappend groups [[lindex $cells end] getName] $ss
    set parts [split_latency $name $cells]
    dict for {kind value} $parts {
        dict lappend totals $kind $value
    }
    set gate [lsearch -inline -glob [lmap inst $cells {list [[$inst getMaster] getName] [$inst getName]}] ICG*]
    set unit [expr {$gate eq "" ? "clk" : [lindex $gate 1]}]
    dict lappend unit_latency $unit [expr {$ss - [dict get $parts balance]}]
    dict lappend unit_balance $unit [dict get $parts balance]
}
set flop_ss [mean $register_ss]
set flop_ff [mean $register_ff]

puts ""
puts [format "clk registers: %d (%d behind a clock gate, %d on clk directly)" [llength $register_ss] \
    [dict get $kind_counts gated] [dict get $kind_counts ungated]]
puts [format "mean latency: SS %.1f ps, FF %.1f ps" $flop_ss $flop_ff]
puts [format "SS latency: min %.1f, 10%% %.1f, median %.1f, 90%% %.1f, max %.1f ps, spread %.1f ps" \
    [percentile $register_ss 0] [percentile $register_ss 0.1] [percentile $register_ss 0.5] \
    [percentile $register_ss 0.9] [percentile $register_ss 1.0] \
    [expr {[percentile $register_ss 1.0] - [percentile $register_ss 0]}]]

puts ""
puts "mean SS latency by kind of stage (ps):"
foreach kind $kinds {
    puts [format "  %-12s %6.1f" $kind [mean [dict get $totals $kind]]]
}

puts ""
puts "tree cells from clk to a register (registers):"
foreach depth [lsort -integer [dict keys $depths]] {
    puts [format "  %2d  %5d" $depth [dict get $depths $depth]]
}

set group_means [lmap {name values} $groups {mean $values}]
puts ""
puts [format "leaf groups: %d, mean SS latency min %.1f, 10%% %.1f, median %.1f, 90%% %.1f, max %.1f ps" \
    [llength $group_means] [percentile $group_means 0] [percentile $group_means 0.1] \
    [percentile $group_means 0.5] [percentile $group_means 0.9] [percentile $group_means 1.0]]

# Gated groups without their balancing stages, latest and earliest
set units {}
dict for {unit values} $unit_latency {
    lappend units [list $unit [llength $values] [mean $values] [mean [dict get $unit_balance $unit]]]
}
set units [lsort -real -index 2 $units]
puts ""
puts "clock gates by mean SS latency less balancing (gate, registers, latency, balancing):"
foreach item [concat [lrange $units 0 5] [lrange $units end-9 end]] {
    puts [format "  %-48s %4d %6.1f %6.1f" {*}$item]
}

# Port registers
set port_registers [dict create]
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -scenes ss \
        -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -scenes ss \
        -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}
set port_offsets {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "is_clock==1"] {
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
        lappend port_offsets [expr {[arrival [get_full_name $pin] ss max] - $flop_ss}]
    }
}
puts [format "port registers: %d, SS latency from the mean %.1f to %.1f ps" \
    [llength $port_offsets] [percentile $port_offsets 0] [percentile $port_offsets 1.0]]

# Macro taps
set macro_ss {}
set macro_ff {}
set macro_depths {}
foreach inst [macros] {
    set iterm [$inst findITerm rclk]
    set cells [clock_path $iterm]
    foreach cell $cells {
        dict set tree_cells [$cell getName] $cell
    }
    lappend macro_ss [expr {$flop_ss - [arrival [$inst getName]/rclk ss max]}]
    lappend macro_ff [expr {$flop_ff - [arrival [$inst getName]/rclk ff min]}]
    lappend macro_depths [llength $cells]
}
puts ""
puts [format "macro lead on the registers: SS min %.1f mean %.1f ps, FF min %.1f mean %.1f ps, %d to %d tree cells" \
    [percentile $macro_ss 0] [mean $macro_ss] [percentile $macro_ff 0] [mean $macro_ff] \
    [percentile $macro_depths 0] [percentile $macro_depths 1.0]]

# Tree cells by master
set masters [dict create]
set areas [dict create]
dict for {name inst} $tree_cells {
    set master [[$inst getMaster] getName]
    dict incr masters $master
    dict set areas $master [expr {([dict exists $areas $master] ? [dict get $areas $master] : 0.0) + [instance_area $inst]}]
    if {![dict exists $cell_kinds $name]} {
        dict set cell_kinds $name [stage_kind $inst 0]
    }
}
puts ""
puts "clk tree cells by master:"
foreach master [lsort [dict keys $masters]] {
    puts [format "  %-24s %5d %8.2f um2" $master [dict get $masters $master] [dict get $areas $master]]
}
puts [format "  %-24s %5d %8.2f um2" total [dict size $tree_cells] [tcl::mathop::+ {*}[dict values $areas]]]
set kind_cells [dict create]
dict for {name kind} $cell_kinds {
    dict incr kind_cells $kind
}
puts "clk tree cells by kind: $kind_cells"

# Timing
puts ""
report_tns
report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff
set worst [lindex [find_timing_paths -path_delay min -scenes ff -group_path_count 1] 0]
puts [format "worst hold slack at FF: %.2f ps" [get_property $worst slack]]
foreach margin {0 10} {
    set paths [find_timing_paths -path_delay min -scenes ff -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin]
    puts [format "hold endpoints at FF under %d ps: %d" $margin [llength $paths]]
}
report_design_area
