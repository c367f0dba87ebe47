# Alewife-RDC pins by edge
source flow/common.tcl
read_stage 2_3_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Nearest track of the layer, so that every pin is on the routing grid
proc on_track {layer along} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
        set start [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 0]]
        set step [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 2]]
    } else {
        set start [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 0]]
        set step [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]
    }
    expr {$start + round(($along - $start) / $step) * $step}
}

# Pins evenly spread from first to last (um along the edge), in list order
proc spread_pins {names edge layer first last} {
    global die_x1 die_y1
    set step [expr {($last - $first) / max(1, [llength $names] - 1)}]
    set index 0
    foreach name $names {
        set along [on_track $layer [expr {$first + $index * $step}]]
        switch $edge {
            west { set location [list 0 $along] ; set size {0.192 0.024} }
            east { set location [list $die_x1 $along] ; set size {0.192 0.024} }
            south { set location [list $along 0] ; set size {0.024 0.192} }
            north { set location [list $along $die_y1] ; set size {0.024 0.192} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# West edge, M4: the AFE, with the core clock near the middle
set west [concat [bus afe_vga_code 8] [bus afe_offset_code 6] rst_n clk afe_valid [bus afe_sample 24]]
set middle [expr {($core_y0 + $core_y1) / 2}]
set half_span [expr {0.35 * ($core_y1 - $core_y0)}]
spread_pins $west west M4 [expr {$middle - $half_span}] [expr {$middle + $half_span}]

# East edge, M4: the detector, lanes 0 and 1 facing the south row
set east {}
for {set lane 0} {$lane < 4} {incr lane} {
    if {$lane == 2} {
        lappend east det_valid
    }
    lappend east {*}[lrange [bus det_sample 40] [expr {10 * $lane}] [expr {10 * $lane + 9}]] "det_bit\[$lane\]"
}
set half_span [expr {0.40 * ($core_y1 - $core_y0)}]
spread_pins $east east M4 [expr {$middle - $half_span}] [expr {$middle + $half_span}]

# North and south edges, M5: the AHB slave and scan, west of the macro rows
set north_row_x0 $die_x1
set south_row_x0 $die_x1
foreach inst [macros] {
    set x [ord::dbu_to_microns [[$inst getBBox] xMin]]
    if {[ord::dbu_to_microns [[$inst getBBox] yMin]] > $middle} {
        set north_row_x0 [expr {min($north_row_x0, $x)}]
    } else {
        set south_row_x0 [expr {min($south_row_x0, $x)}]
    }
}

set north [concat hclk hresetn hsel hready [bus htrans 2] hwrite [bus hsize 3] [bus hburst 3] [bus hprot 4] \
    [bus haddr 16] [bus hwdata 32] [bus hrdata 32] hreadyout hresp]
spread_pins $north north M5 [expr {$core_x0 + 1.0}] [expr {$north_row_x0 - 2.0}]

set south [list test_mode scan_en]
for {set chain 0} {$chain < 16} {incr chain} {
    lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $south south M5 [expr {$core_x0 + 1.0}] [expr {$south_row_x0 - 2.0}]

# Every port must have been placed by the lists above.
set loose {}
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE" || [llength [$term getBPins]] == 0} {
        lappend loose [$term getName]
    }
}
check {[llength $loose] == 0} "ports left unplaced: $loose"

write_stage 2_4_pins
