set platform_dir $::env(PLATFORM_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_def $::env(PICTURE_DEF)

# VIEW
# Rails and straps would hide the cells, so metal is drawn only once the design is routed.
# save_image needs a drawn window, which gui::show opens and closes again.
set routed [[ord::get_db_block] designIsRouted 0]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
set view {
  if {!$routed} {
    gui::set_display_controls "Layers/*" visible false
  }
  foreach layer {M8 V8 M9 V9 Pad} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -width $width $::env(PICTURE_PNG)
}
gui::show $view false
