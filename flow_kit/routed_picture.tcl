# Routed design picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# Show macros, cells and signal wires without fill
proc draw_routed {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Blockages/*" visible false

  # Save about 1500 pixels across
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  save_image -resolution [expr {$width / 1500.0}] $::env(RESULTS_DIR)/6_final.png

  # Save a small copy for the documents
  gui::set_display_controls "Misc/Scale bar" visible false
  save_image -resolution [expr {$width / 800.0}] $::env(RESULTS_DIR)/6_final_small.png
}

# Draw in the offscreen window
gui::show draw_routed false
puts "routed_picture: wrote $::env(RESULTS_DIR)/6_final.png"
