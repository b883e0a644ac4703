# Placed design picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def

# Show cells, macros and pins without the grid
proc draw_placed {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  # Leave blockages out, which the offscreen view draws in the wrong places
  gui::set_display_controls "Blockages/*" visible false

  # Save about 1000 pixels across
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  save_image -resolution [expr {$width / 1000.0}] $::env(RESULTS_DIR)/3_place.png
}

# Draw in the offscreen window
gui::show draw_placed false
puts "picture: wrote $::env(RESULTS_DIR)/3_place.png"
