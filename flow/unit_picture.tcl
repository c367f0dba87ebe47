# Alewife-RDC floorplan picture, standard cells coloured by unit
# Needs the GUI, so it runs as
#   QT_QPA_PLATFORM=offscreen timeout 300 openroad -gui -no_init -no_splash -threads 2 flow/unit_picture.tcl
# with UNIT_ODB, UNIT_CELLS (from scripts/unit_cells.py), UNIT_RUN and UNIT_IMAGE in the environment.
# A failing command leaves the GUI waiting at its prompt instead of exiting, hence the timeout.
# openroad -gui returns 0 even after exit 1, so the caller must check that the picture exists.

read_db $::env(UNIT_ODB)
set block [ord::get_db_block]

# Cells by unit
set cells [open $::env(UNIT_CELLS)]
set highlighted 0
while {[gets $cells line] >= 0} {
    lassign [split $line \t] kind first second
    if {$kind eq "group"} {
        set unit($first) $second
    } else {
        gui::highlight_inst $first $second
        incr highlighted
    }
}
close $cells
puts "unit_picture: $highlighted cells highlighted"
if {$highlighted == 0 || [array size unit] != 8} {
    puts stderr "unit_picture: no cells or groups in $::env(UNIT_CELLS)"
    exit 1
}

# Macros, M6 and M7 straps and the highlighted cells only
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Layers/M6" color #d0d0d0
gui::set_display_controls "Layers/M7" color #ffffff
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Labels" visible true

# Legend east of the die
# The label colours repeat the GUI's fixed colours of highlight groups 0 to 7.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set legend_x [expr {[$die xMax] / double($dbu) + 0.04 * $die_width}]
set colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}
for {set group 0} {$group < 8} {incr group} {
    set y [expr {[$die yMax] / double($dbu) - (0.08 + 0.07 * $group) * $die_height}]
    add_label -position [list $legend_x $y] -anchor "left center" \
        -color [lindex $colours $group] -size 14 $unit($group)
}
set y [expr {[$die yMax] / double($dbu) - (0.08 + 0.07 * 8.5) * $die_height}]
add_label -position [list $legend_x $y] -anchor "left center" -color white -size 14 "macros, M6 and M7 straps"
set y [expr {[$die yMin] / double($dbu) + 0.04 * $die_height}]
add_label -position [list $legend_x $y] -anchor "left center" -color white -size 14 "run $::env(UNIT_RUN)"

set area [list [expr {[$die xMin] / double($dbu) - 0.02 * $die_width}] \
              [expr {[$die yMin] / double($dbu) - 0.04 * $die_height}] \
              [expr {[$die xMax] / double($dbu) + 0.48 * $die_width}] \
              [expr {[$die yMax] / double($dbu) + 0.04 * $die_height}]]
save_image -area $area -width 1000 $::env(UNIT_IMAGE)
exit
