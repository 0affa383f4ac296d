read_db $::env(PLACED_DB)

# cells, srams, blockages and pins; no grid or wires
proc draw_placement {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Layers/Metal2" visible true
  gui::set_display_controls "Layers/Metal3" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  save_image -resolution 3.0 $::env(IMAGE)
}

gui::show draw_placement false
