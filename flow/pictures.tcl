# Layout pictures

set platform $::env(PLATFORM_DIR)

# Read the technology, the cells of every Vt and the macros' abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(BANK_MACRO).lef
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(PICTURE_DEF)

# Route the placement again for the congestion map, on the flow's layers and adjustment
if {$::env(PICTURE_KIND) eq "congestion"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion
}

# Draw in the viewer, which alone sets the display controls; the supply grid would cover the rest
proc draw_picture {} {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  if {$::env(PICTURE_KIND) eq "congestion"} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
  }
  save_image -width 800 $::env(PICTURE_FILE)
}
gui::show draw_picture false
