# Picture of a layout

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_64x256 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Show cells, macros, pins and blockages, without the power grid and taps
gui::show {
  gui::fit
  gui::set_display_controls "*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Heat Maps/*" visible false
  save_image -width 800 $::env(IMAGE)
} false
