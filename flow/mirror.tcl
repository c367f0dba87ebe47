# Alewife-RDC cell mirroring after legalization

# Mirror about the y axis each movable core cell whose flip does not lengthen
# the half-perimeter of its nets. This is the greedy pass of the placer's
# optimize_mirroring, with one difference: the cells are taken in an order
# that the database alone fixes (nets by falling half-perimeter, then by net
# id). optimize_mirroring orders nets through a hash table keyed by memory
# address, so two runs of one database can flip different cells (run route_6,
# nine cells in the repair after the tree).
proc mirror_y {orient} {
    return [dict get {R0 MY MY R0 MX R180 R180 MX R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270} $orient]
}

proc mirror_cells {} {
    set block [ord::get_db_block]
    # Signal nets of at most 100 pins; larger ones, such as clocks, are left out
    # as optimize_mirroring leaves them out.
    set order {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        set pins [llength [$net getITerms]]
        if {$pins == 0 || $pins > 100} {
            continue
        }
        set id [$net getId]
        check {$id < 10000000} "net id $id exceeds the sort key"
        set nets($id) $net
        set box [$net getTermBBox]
        set hpwl($id) [expr {[$box dx] + [$box dy]}]
        set edges($id) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend order [list [expr {-$hpwl($id) * 10000000 + $id}] $net]
    }
    set order [lsort -integer -index 0 $order]

    # Candidates: cells with a pin on the edge of one of its nets' boxes, in
    # the order of those nets.
    set candidates {}
    foreach item $order {
        set net [lindex $item 1]
        lassign $edges([$net getId]) x0 y0 x1 y1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$inst isCore] || [$inst isFixed]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found || !($x == $x0 || $x == $x1 || $y == $y0 || $y == $y1)} {
                continue
            }
            set name [$inst getName]
            if {![info exists seen($name)]} {
                set seen($name) 1
                lappend candidates $inst
            }
        }
    }

    set total_before 0
    foreach id [array names hpwl] {
        incr total_before $hpwl($id)
    }
    set mirrored 0
    foreach inst $candidates {
        # A net is counted once for each of the cell's pins on it, as
        # optimize_mirroring counts it.
        set ids {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [info exists hpwl([$net getId])]} {
                lappend ids [$net getId]
            }
        }
        set unique [lsort -integer -unique $ids]
        set before 0
        foreach id $ids {
            incr before $hpwl($id)
        }
        foreach id $unique {
            set saved($id) $hpwl($id)
        }
        set orient [$inst getOrient]
        $inst setLocationOrient [mirror_y $orient]
        foreach id $unique {
            set box [$nets($id) getTermBBox]
            set hpwl($id) [expr {[$box dx] + [$box dy]}]
        }
        set after 0
        foreach id $ids {
            incr after $hpwl($id)
        }
        if {$after > $before} {
            $inst setLocationOrient $orient
            foreach id $unique {
                set hpwl($id) $saved($id)
            }
        } else {
            incr mirrored
        }
    }
    set total_after 0
    foreach id [array names hpwl] {
        incr total_after $hpwl($id)
    }
    puts [format "mirror_cells: %d candidates, %d mirrored, half-perimeter %.1f um to %.1f um (%+.2f%%)" \
              [llength $candidates] $mirrored [ord::dbu_to_microns $total_before] \
              [ord::dbu_to_microns $total_after] [expr {100.0 * ($total_after - $total_before) / $total_before}]]
}
