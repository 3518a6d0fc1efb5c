# Clock root beside the keep-out

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]

# Collect the clock muxes, the core clock legs and the forwarded clock driver
set root_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_clock_mux.u_leg_*_icg $name] || $name eq "u_clock_mux.u_nor3" || $name eq "u_clock_mux.u_clock_inv"
      || [string match *clock_mux.u_mux $name] || [string match *clock_mux.u_mode_inv $name]
      || $name eq "u_core_clock_out.u_buf"} {
    lappend root_cells $inst
  }
}
if {[llength $root_cells] < 6} {
  error "found [llength $root_cells] clock root cells"
}

# Stack them in the lowest rows just east of the keep-out, under the clock
# pins. They stay fixed through global placement only, and detailed placement
# legalizes them where they stand. Repair must not resize them, because the
# mux and driver cells are chosen for balanced rise and fall.
set x0 [expr {[$core xMin] + $keepout + round(1.0 * $dbu)}]
set x $x0
set row_height [expr {round(0.27 * $dbu)}]
set y [$core yMin]
foreach inst $root_cells {
  set width [[$inst getMaster] getWidth]
  if {$x + $width > $x0 + round(12.0 * $dbu)} {
    set x $x0
    incr y $row_height
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  incr x [expr {$width + round(0.216 * $dbu)}]
}
upvar #0 clock_root_cells held
set held $root_cells
puts "Clock root: [llength $root_cells] cells placed beside the keep-out"
