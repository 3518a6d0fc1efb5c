# Core outline from the synthesized area

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_64x256 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design pectolite_sde

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area, each flop at the area of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [regsub {^DFFHQN(x[123])} [$master getName] {SDFH\1}]
  if {$twin ne [$master getName]} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for the target utilization outside the keep-out, at 1.2 to 1
set utilization $::env(CORE_TARGET_UTILIZATION)
set keepout $::env(KEEPOUT_SIZE)
set core_area [expr {($cell_area + $macro_area) / $utilization + $keepout * $keepout}]
set row_height 0.27
set site_width 0.054
set height [expr {ceil(sqrt($core_area / 1.2) / $row_height) * $row_height}]
set width [expr {ceil(1.2 * $height / $site_width) * $site_width}]

# Leave a margin for the pins outside the core
set margin 2.16
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

puts [format "cell area %.1f um2, macro area %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $width $height]
set out [open $::env(OUTLINE) w]
puts $out [format "# cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" \
  $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
close $out
