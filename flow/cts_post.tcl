# After the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_tree_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}]
}

# Find the leaf nets of the tree below a root net, past tree buffers only, so
# that no leaf lies behind a clock gate. A net that clocks only gates is no
# leaf, because it lies a few levels above the registers.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set clocks_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {![string match ICG* [[$inst getMaster] getName]]
                && ([$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK")} {
        set clocks_registers 1
      }
    }
    set driver [$net getFirstOutput]
    if {$clocks_registers && $driver ne "NULL" && [is_tree_buffer [$driver getInst]]} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each macro clock pin on the register tree of its clock: a new buffer
# beside the nearest leaf buffer, fed from that buffer's input, so that the
# macro sits at the same depth as the registers. The buffer is the tree's
# largest, because a macro clock pin loads as much as a whole leaf cluster.
# It stands beside the leaf buffer, not beside the pin, because a long wire
# on the leaf's parent net put the macros up to 45 ps behind the registers.
set macro_buffer [[ord::get_db] findMaster [lindex $::env(CLOCK_BUFFERS) end]]
set hung 0
foreach entry $::macro_clock_pins {
  lassign $entry iterm root_name
  set root [$block findNet $root_name]
  set leaves [leaf_nets $root]
  if {[llength $leaves] == 0} {
    error "no register tree below $root_name for [[$iterm getInst] getName]"
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 0
  foreach net $leaves {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  set leaf_buffer [[$nearest getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_$hung"]
  set net [odb::dbNet_create $block "clknet_macro_$hung"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$leaf_buffer getLocation] leaf_x leaf_y
  $buffer setLocation [expr {$leaf_x + [[$leaf_buffer getMaster] getWidth]}] $leaf_y
  $buffer setPlacementStatus PLACED
  incr hung
}
puts "Clock tree: $hung macro clock pins hung on the register tree"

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

# Read the constraints again now that the tree stands, so that the port
# budgets count from the mean arrival at the registers
set ::clock_tree_built 1
delete_clock [get_clocks scan_clk]
read_sdc $::env(MODE_SDC)
set_wire_rc -clock -layer M5
detailed_placement
estimate_parasitics -placement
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
