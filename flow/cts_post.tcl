# After the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_tree_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}]
}

# Feed each PLL leg's clock gate straight from its port. The gates sit under
# the clock pins, and the tree builder's root buffer on each port only
# serves the few control flops behind the test clock muxes, so on the core
# clock path it costs about 18 ps of insertion and 2 ps of pulse width.
foreach {gate port} {u_clock_mux.u_leg_a_icg pll_a_clk u_clock_mux.u_leg_b_icg pll_b_clk} {
  set inst [$block findInst $gate]
  set clock_pin [$inst findITerm CLK]
  set port_net [[$block findBTerm $port] getNet]
  if {[$clock_pin getNet] ne $port_net} {
    $inst setDoNotTouch 0
    $clock_pin disconnect
    $clock_pin connect $port_net
    $inst setDoNotTouch 1
    puts "Clock tree: $gate fed from port $port"
  }
}

# Feed the forwarded clock driver from the mux output, ahead of the tree.
# The tree builder balanced it as a sink, so core_clk_out left at the
# registers' own insertion, later than the mean arrival that the site port
# budgets count from, and no chip tree behind it could reach that mean.
set driver [$block findInst u_core_clock_out.u_buf]
set mux_net [[[$block findInst u_clock_mux.u_clock_inv] findITerm Y] getNet]
set driver_pin [$driver findITerm A]
if {[$driver_pin getNet] ne $mux_net} {
  $driver setDoNotTouch 0
  $driver_pin disconnect
  $driver_pin connect $mux_net
  $driver setDoNotTouch 1
  puts "Clock tree: u_core_clock_out.u_buf fed from the mux output [$mux_net getName]"
}

# Read the constraints again now that the tree stands, so that the port
# budgets count from the mean arrival at the registers
set ::clock_tree_built 1
delete_clock [get_clocks scan_clk]
read_sdc $::env(MODE_SDC)
set_wire_rc -clock -layer M5
detailed_placement
estimate_parasitics -placement

# Repeat the tree's longest wires. A tree buffer whose input wire takes over
# REPEAT_WIRE_PS at SS gets its edges so slowly that it delays the fall of
# the clock 6 ps more than the rise at TT and FF, against 0 to 4 ps at the
# other stages, and narrows the low pulse of every register below it. Such a
# load gets a repeater of the driver's cell halfway along the wire, which
# takes about as long as the half wire that it replaces.
set repeat_wire_ps 20.0
set repeated {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
    continue
  }
  set driver_arrival [get_property [get_pins [$driver getName]] arrival_max_rise]
  if {![string is double -strict $driver_arrival] || abs($driver_arrival) > 1e6} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_tree_buffer [$iterm getInst]]} {
      continue
    }
    set load_arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
    if {![string is double -strict $load_arrival] || abs($load_arrival) > 1e6} {
      continue
    }
    set wire [expr {$load_arrival - $driver_arrival}]
    if {$wire > $repeat_wire_ps} {
      lassign [$iterm getAvgXY] found load_x load_y
      lappend repeated [list $iterm [$driver getInst] $wire \
        [expr {($driver_x + $load_x) / 2.0 / $dbu}] [expr {($driver_y + $load_y) / 2.0 / $dbu}]]
    }
  }
}
foreach entry $repeated {
  lassign $entry iterm driver_inst wire x y
  set cell [[$driver_inst getMaster] getName]
  set repeater [insert_buffer -buffer_cell $cell -load_pins [get_pins [$iterm getName]] -location [list $x $y] \
    -buffer_name clkrep -net_name clkrep_net]
  if {[catch {get_full_name $repeater} repeater_name]} {
    set repeater_name [$repeater getName]
  }
  set repeater_inst [$block findInst $repeater_name]
  [[$repeater_inst getFirstOutput] getNet] setSigType CLOCK
  puts [format "Clock tree: repeater %s (%s) at %.1f %.1f before %s, whose input wire took %.1f ps" \
    [$repeater_inst getName] $cell $x $y [$iterm getName] $wire]
}
if {[llength $repeated] > 0} {
  detailed_placement
  estimate_parasitics -placement
}
puts "Clock tree: [llength $repeated] repeaters on long tree wires"
report_clock_skew -setup
report_clock_skew -hold

# Setup and hold are repaired after this step, in all three modes at once
# Give the trunk, every tree net that feeds only tree buffers, double
# spacing. Double width is left out, because the router writes wide clock
# wires as tapers of the least width, the cuts under them being no wider.
create_ndr -name clock_trunk -spacing *2
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[is_tree_buffer [$iterm getInst]]} {
        incr buffers
      }
    }
  }
  if {$loads > 0 && $loads == $buffers} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "Clock tree: $trunks trunk nets at double spacing"
