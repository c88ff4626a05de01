# ----------------------------------------------------------------------------
# picture.tcl : image of the placed or routed top
# ----------------------------------------------------------------------------

read_db $::env(TOP_BUILD)/$::env(PICTURE_STAGE).odb

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false

# The routed top shows its signal wires, the placed one its cells alone
if {$::env(PICTURE_STAGE) eq "6_final"} {
  gui::set_display_controls "Shape Types/Routing/*" visible true
} else {
  gui::set_display_controls "Layers/M5" visible false
  gui::set_display_controls "Layers/M6" visible false
  gui::set_display_controls "Layers/M7" visible false
}

# Without an explicit area the offscreen view has no width and no image is written.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -resolution 0.25 $::env(PICTURE_FILE)
