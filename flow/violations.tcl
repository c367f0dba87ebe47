# Markers of a detailed-routing report: a list of {nets x0 y0 x1 y1 layer},
# in microns. A marker that does not parse stops the flow.
proc violations {report} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set found {}
    set blocks [regexp -all -inline -indices {violation type:} $text]
    set starts [lmap range $blocks {lindex $range 0}]
    lappend starts [string length $text]
    for {set index 0} {$index < [llength $blocks]} {incr index} {
        set marker [string range $text [lindex $starts $index] [expr {[lindex $starts [expr {$index + 1}]] - 1}]]
        set number {([-0-9.]+)}
        if {![regexp "bbox = \\(\\s*$number,\\s*$number\\s*\\) - \\(\\s*$number,\\s*$number\\s*\\) on Layer (\\S+)" \
                  $marker -> x0 y0 x1 y1 layer]} {
            error "marker [expr {$index + 1}] of $report has no box: [string trim $marker]"
        }
        if {![regexp {srcs:([^\n]*)} $marker -> sources]} {
            error "marker [expr {$index + 1}] of $report has no sources: [string trim $marker]"
        }
        set nets [lmap {-> name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
        lappend found [list $nets $x0 $y0 $x1 $y1 $layer]
    }
    return $found
}
