# Layout picture from a stage's DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Macros, blockages and the cells' density; supply wires and fill would hide the placement
proc draw_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
    select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0
  }
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}

gui::show draw_picture false
