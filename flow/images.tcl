# Alewife-RDC layout and congestion pictures, sourced by gui::show
set prefix [file normalize $build/reports/3_place]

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

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY rebuild
gui::set_heatmap RUDY ShowLegend 1
save_image -width 1000 ${prefix}_rudy.png
