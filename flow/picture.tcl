# ===========================================================================
# picture.tcl
# Layout picture of a placed DEF
# ===========================================================================

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Highlights work only inside the viewer, so the drawing runs there.
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true
  gui::fit

  # cells of each region in a color of their own
  set color 0
  foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        gui::highlight_inst [$inst getName] [expr {$color % 8}]
      }
    }
    incr color
  }
  save_image -resolution 0.2 $::env(LAYOUT_PNG)
} false
