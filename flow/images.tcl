# Alewife-RDC layout and congestion pictures, sourced by gui::show
# The caller sets image_prefix, and heat_map to RUDY or Routing.
set prefix [file normalize $image_prefix]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/*" visible true
# The M6 and M7 straps would hide the cells.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
save_image -width 1000 ${prefix}_layout.png

if {$heat_map eq "RUDY"} {
    set heat_map_control "Heat Maps/Estimated Congestion (RUDY)"
    set image ${prefix}_rudy.png
} else {
    set heat_map_control "Heat Maps/Routing Congestion"
    set image ${prefix}_congestion.png
}
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls $heat_map_control visible true
gui::set_heatmap $heat_map rebuild
gui::set_heatmap $heat_map ShowLegend 1
save_image -width 1000 $image
