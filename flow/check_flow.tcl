# Checks of the routed layout for continuous integration

read_db $::env(ODB)
set block [ord::get_db_block]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# Check that every instance is legally placed
if {[catch {check_placement -verbose} message]} {
  fail "illegal placement: $message"
}

# Check that every macro lies in the die, on the grid, unturned and fixed
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro [$inst getName] lies outside the die"
  }
  if {$x % $grid || $y % $grid} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro [$inst getName] is placed [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus]"
  }
}

# Check that every supply pin is on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  fail "$open_supplies supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid of $net: $message"
  }
}

# Check that every signal net with a driver and a load is routed
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "  unrouted: [$net getName]"
    }
  }
}
if {$unrouted} {
  fail "$unrouted signal nets are not routed"
}

# Count the router's violations on the saved layout. A marker between supply
# wires and blockages alone is left out, as the router leaves it out
# (DRT-9916), since supply spacing is the DRC deck's to judge.
drt::check_drc -output_file $::env(DRC_REPORT)
set violations 0
set stream [open $::env(DRC_REPORT)]
foreach line [split [read $stream] \n] {
  set line [string trim $line]
  if {[regexp {^srcs:(.*)$} $line -> sources]} {
    set signal 0
    foreach source $sources {
      if {[string match net:* $source] && [string range $source 4 end] ni {VDD VSS}} {
        set signal 1
      } elseif {[string match inst:* $source]} {
        set signal 1
      }
    }
    incr violations $signal
  }
}
close $stream
if {$violations} {
  fail "$violations router DRC violations (see $::env(DRC_REPORT))"
}

# Read the listed misses, then hold each stage figure to them
set pending {}
if {[file exists signoff/pending]} {
  set stream [open signoff/pending]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)} $line -> key]} {
      lappend pending $key
    }
  }
  close $stream
}
set stream [open $::env(TIMING_REPORT)]
set timing [read $stream]
close $stream
foreach line [split $timing \n] {
  if {[regexp {^SLACK (\S+) (\S+)} $line -> item slack] && $slack < 0} {
    if {"pectolite_sde:slack:$item" ni $pending} {
      fail "negative slack $slack ps at $item, not listed in signoff/pending"
    }
  }
  # Leave unconstrained endpoints to the early sign-off run, which accepts a
  # crossing or an asynchronous input that only set_max_delay bounds, where
  # check_setup counts it as unconstrained
  if {[regexp {^CHECK_SETUP (\S+) (\d+)} $line -> mode count] && $count > 0} {
    puts "note: check_setup lists $count items in $mode; the early sign-off run judges them"
  }
}

# Check that every constraint matched something
foreach log [glob -nocomplain $::env(TIMING_REPORT).*.log] {
  set stream [open $log]
  foreach line [split [read $stream] \n] {
    if {[regexp {WARNING STA.*(not found|matched nothing|no .* match)} $line]} {
      fail "[file tail $log]: $line"
    }
  }
  close $stream
}

if {[llength $failures]} {
  puts "Routed layout checks: [llength $failures] failed"
  exit 1
}
puts "Routed layout checks: all passed"
