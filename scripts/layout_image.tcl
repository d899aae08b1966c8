# ------------------------------------------------------------------
# layout_image.tcl  Picture of a database for the README
# ------------------------------------------------------------------

set db_file $::env(LAYOUT_DB)
set image   $::env(LAYOUT_IMAGE)
set view    [expr {[info exists ::env(LAYOUT_VIEW)] ? $::env(LAYOUT_VIEW) : "placed"}]

read_db $db_file

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Placed: cell density. Routed: signal and clock wiring over the cells.
if {$view eq "placed"} {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement ShowLegend 1
} elseif {$view eq "routed"} {
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
} else {
  error "layout_image: unknown view '$view'"
}

set die [[ord::get_db_block] getDieArea]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]] -width 1100 $image
puts "layout_image: $image from $db_file ($view)"
