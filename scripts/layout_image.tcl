# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
foreach lef [split [string trim [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]]] {
  read_lef $lef
}
read_db $::env(ODB)

# Show cells and macros, with the signal wiring when it is routed
set ::image_file $::env(IMAGE)
set ::image_width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1400}]
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set ::image_resolution [expr {$die_width / $::image_width}]

gui::show {
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -resolution $::image_resolution $::image_file
  gui::hide
} false
