# Hold buffer census

set corners {slow fast}
source [file join [file dirname [info script]] .. flow libraries.tcl]
set mode [file rootname [file tail $::env(MODE_SDC)]]
set report_file $::env(REPORT)

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeregfile_64x64 fakeram_256x64 fakeram7_64x256 fakeram_256x128} {
  read_lef $platform/lef/$lef.lef
}
puts "hold_census: reading $::env(DEF)"
if {[catch {read_def $::env(DEF)} message] || [ord::get_db_block] eq "NULL"} {
  puts "hold_census: cannot read $::env(DEF): $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the hold cells. The repair names its buffers holdN; delay cells (HB*)
# count wherever they stand, because only hold repair would use them.
set hold_cells {}
set delay_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set delay_cell [string match HB* $master]
  if {$delay_cell || [regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_cells $inst
    set is_hold([$inst getName]) 1
    incr cells_of_master($master)
    incr delay_cells $delay_cell
  }
}
if {[llength $hold_cells] == 0} {
  puts "hold_census: no hold buffer in $::env(DEF)"
  exit 1
}
puts "hold_census: [llength $hold_cells] hold cells, $delay_cells of them delay cells"

# Collect the pins behind a hold cell, past further hold cells and up to
# four levels of logic
proc is_endpoint {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG|fake)} [[$inst getMaster] getName]]
}

proc pins_behind {net depth} {
  global is_hold
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[info exists is_hold([$load getName])]} {
      lappend pins {*}[padded_pins $load]
    } elseif {[is_endpoint $load] || $depth >= 4} {
      lappend pins [list pin $iterm]
    } else {
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[pins_behind [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list port [$bterm getName]]
  }
  return [lsort -unique $pins]
}

proc padded_pins {inst} {
  global padded
  set name [$inst getName]
  if {![info exists padded($name)]} {
    set net [[$inst findITerm Y] getNet]
    set padded($name) [expr {$net eq "NULL" ? {} : [pins_behind $net 0]}]
  }
  return $padded($name)
}

# Follow a clock net up through buffers and inverters, and through clock
# gates too when asked, to the net where that ends
proc clock_source {net through_gates} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$through_gates && [string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master] && ![string match u_clock_mux.* [$inst getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [expr {$net eq "NULL" ? "none" : [$net getName]}]
}

# Walk back from a pin past hold cells and single-input buffers to the cell
# or port that drives it
proc launch_of {iterm} {
  global is_hold
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![info exists is_hold([$inst getName])] && ![regexp {^(BUF|HB|INV)} $master]} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none ""]
}

# Name the region of a cell, all lanes being one
proc region {name} {
  set top [lindex [split [string map {\\ ""} $name] .] 0]
  return [expr {[string match g_lane* $top] ? "lanes" : $top}]
}

proc location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Classify a scan link by the clock leaves, clock gates and regions of its
# two flops
proc link_class {si key} {
  global link_length link_leaves link_gates
  lassign [launch_of $si] source_kind source
  if {$source_kind eq "port"} {
    return "scan link from scan_in"
  }
  if {$source_kind ne "cell" || [$source findITerm CLK] eq "NULL"} {
    return "scan link from logic"
  }
  set load [$si getInst]
  set launch_net [[$source findITerm CLK] getNet]
  set capture_net [[$load findITerm CLK] getNet]
  lassign [location $source] x1 y1
  lassign [location $load] x2 y2
  set link_length($key) [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
  set link_leaves($key) [list [$launch_net getName] [$capture_net getName]]
  set link_gates($key) [expr {[clock_source $launch_net 0] eq [clock_source $capture_net 0] ? "same" : "other"}]
  if {$launch_net eq $capture_net} {
    return "scan link same leaf"
  }
  if {[clock_source $launch_net 1] ne [clock_source $capture_net 1] || [string match u_clock_mux.* [$source getName]]} {
    return "scan link other clock"
  }
  if {[region [$source getName]] ne [region [$load getName]]} {
    return "scan link other region"
  }
  if {$link_gates($key) eq "other"} {
    return "scan link other clock gate"
  }
  return "scan link other leaf"
}

# Count every scan link by kind, padded or not
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      incr links_of([link_class $si "[$inst getName]/SI"])
    }
  }
}
puts "hold_census: [array size link_length] scan links between flops"

# Sort each padded pin into its class
set macro_pin_kinds {addr_in address raddr_in address waddr_in address wd_in data wdata_in data wmask_in mask}
set classes {}
foreach inst $hold_cells {
  foreach entry [padded_pins $inst] {
    lassign $entry kind object
    if {$kind eq "port"} {
      set key "port $object"
      set class "output port"
      set sta_pin [get_ports $object]
    } else {
      set load [$object getInst]
      set master [[$load getMaster] getName]
      set pin_name [[$object getMTerm] getName]
      set key "[$load getName]/$pin_name"
      set sta_pin [sta::find_pin $key]
      set bus [regsub {\[\d+\]$} $pin_name ""]
      if {[regexp {^fake} $master]} {
        set kind_name [expr {[dict exists $macro_pin_kinds $bus] ? [dict get $macro_pin_kinds $bus] : "control"}]
        set class "macro $master $kind_name"
      } elseif {[string match SDF* $master] && $pin_name eq "SI"} {
        set class [link_class $object $key]
      } elseif {[regexp {^(SDF|DFF)} $master] && $pin_name eq "D"} {
        set class "functional D"
      } elseif {[is_endpoint $load]} {
        set class "other register pin ($pin_name)"
      } else {
        set class "logic input"
      }
    }
    if {![info exists class_of($key)]} {
      set class_of($key) $class
      set sta_pin_of($key) $sta_pin
      lappend endpoints_of($class) $key
      if {[lsearch -exact $classes $class] < 0} {
        lappend classes $class
      }
    }
    lappend keys_of([$inst getName]) $key
  }
}

# Give each hold cell the class of most of its pins
set shared 0
foreach inst $hold_cells {
  set name [$inst getName]
  array unset votes
  foreach key $keys_of($name) {
    incr votes($class_of($key))
  }
  set best ""
  foreach class [array names votes] {
    if {$best eq "" || $votes($class) > $votes($best)} {
      set best $class
    }
  }
  if {[array size votes] > 1} {
    incr shared
  }
  incr buffers_of($best)
  set class_of_cell($name) $best
}
puts "hold_census: [array size class_of] padded pins in [llength $classes] classes, $shared cells pad more than one class"

# Time the padded pins in this mode
set ::clock_tree_built 1
puts "hold_census: reading $::env(MODE_SDC)"
read_sdc $::env(MODE_SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  foreach corner $corners {
    puts "hold_census: reading $::env(SPEF) for $corner"
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
set pins {}
foreach key [array names sta_pin_of] {
  if {$sta_pin_of($key) ne ""} {
    lappend pins $sta_pin_of($key)
    set key_of_name([get_full_name $sta_pin_of($key)]) $key
  }
}
set paths_file [file rootname $report_file].paths
puts "hold_census: reporting the hold path of [llength $pins] pins in $mode"
report_checks -path_delay min -to $pins -group_path_count [llength $pins] -endpoint_path_count 1 \
  -format full_clock_expanded -digits 2 > $paths_file

# Read each path's slack, clock arrivals and the delay of its hold cells.
# A path without its hold cells is taken to be as fast as the one through
# them less their delay, which leaves out the shorter wire.
set stream [open $paths_file]
set section none
set timed 0
while {[gets $stream line] >= 0} {
  if {[regexp {^Startpoint: (\S+)} $line -> startpoint]} {
    set section arrival
    set buffer_delay 0.0
    set buffers 0
    set launch ""
    set capture ""
    set crpr 0.0
    set last_pin ""
    set corner ""
    set launch_leaf ""
    set capture_leaf ""
    set previous ""
    continue
  }
  if {[regexp {^Corner: (\S+)} $line -> corner]} {
    continue
  }
  if {[regexp {data arrival time} $line] && $section eq "arrival"} {
    set endpoint $last_pin
    set section required
    continue
  }
  if {[regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)} $line -> delay time pin]} {
    if {$section eq "arrival"} {
      if {[regexp {^hold\d+/} $pin]} {
        set buffer_delay [expr {$buffer_delay + $delay}]
        incr buffers
      }
      if {$launch eq "" && [string first "$startpoint/" $pin] == 0} {
        set launch $time
        set launch_leaf [file dirname $previous]
      }
      set last_pin $pin
    } elseif {$section eq "required"} {
      set capture $time
      set capture_leaf [file dirname $previous]
    }
    set previous $pin
    continue
  }
  if {[regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> value]} {
    set crpr $value
    continue
  }
  if {[regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+library hold time} $line -> value]} {
    set hold_time $value
    continue
  }
  if {[regexp {^\s+(-?[\d.]+)\s+slack} $line -> slack] && $section eq "required"} {
    set section none
    if {![info exists key_of_name($endpoint)]} {
      continue
    }
    set key $key_of_name($endpoint)
    set skew ""
    if {$launch ne "" && $capture ne ""} {
      set skew [expr {$capture + $crpr - $launch}]
    }
    if {$skew eq ""} {
      set launch_leaf ""
    }
    set timing($key) [list $slack [expr {$slack - $buffer_delay}] $buffer_delay $buffers $skew \
      [expr {[info exists hold_time] ? $hold_time : ""}] $corner $startpoint $launch_leaf $capture_leaf]
    unset -nocomplain hold_time
    incr timed
  }
}
close $stream
puts "hold_census: $timed padded pins timed in $mode"

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count == 0} {
    return ""
  }
  return [lindex $values [expr {$count / 2}]]
}

proc figure {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

# Sum up each class. The margin column counts the cells on pins that meet
# hold without them, which only the repair margin or earlier wires asked for.
set total 0
foreach class [array names buffers_of] {
  incr total $buffers_of($class)
}
set rows {}
foreach class $classes {
  if {![info exists buffers_of($class)]} {
    set buffers_of($class) 0
  }
  set slacks {}
  set bare {}
  set skews {}
  set holds {}
  set missing 0
  set margin_cells 0
  array unset pairs
  foreach key $endpoints_of($class) {
    if {![info exists timing($key)]} {
      continue
    }
    lassign $timing($key) slack bare_slack buffer_delay buffers skew hold_time corner startpoint launch_leaf capture_leaf
    lappend slacks $slack
    lappend bare $bare_slack
    if {$skew ne ""} {
      lappend skews $skew
      lappend pairs([list $launch_leaf $capture_leaf]) $skew
    }
    if {$hold_time ne ""} {
      lappend holds $hold_time
    }
    if {$bare_slack < 0} {
      incr missing
    } else {
      incr margin_cells $buffers
    }
  }
  lappend rows [list $class $buffers_of($class) [llength $endpoints_of($class)] [llength $slacks] \
    [figure [median $slacks]] [figure [median $bare]] $missing $margin_cells [figure [median $skews]] \
    [figure [median $holds]]]

  # Rank the leaf pairs by their padded pins
  set ranked {}
  foreach pair [array names pairs] {
    lappend ranked [list $pair [llength $pairs($pair)] [median $pairs($pair)]]
  }
  set top_pairs($class) [lrange [lsort -integer -decreasing -index 1 $ranked] 0 2]
}
set rows [lsort -integer -decreasing -index 1 $rows]

# Write the report
set report [open $report_file w]
puts $report "Hold cells of $::env(DEF), timed in $mode"
puts $report ""
puts $report [format "%-34s %6s %6s %6s %6s %6s %7s %7s %7s %6s %6s %6s" \
  class cells share links pins timed slack bare missing margin skew hold]
foreach row $rows {
  lassign $row class cells pins timed slack bare missing margin skew hold
  set links [expr {[info exists links_of($class)] ? $links_of($class) : "-"}]
  puts $report [format "%-34s %6d %5.1f%% %6s %6d %6d %7s %7s %7d %6d %6s %6s" $class $cells \
    [expr {100.0 * $cells / $total}] $links $pins $timed $slack $bare $missing $margin $skew $hold]
}
puts $report [format "%-34s %6d" total $total]
puts $report ""
puts $report "Leaf buffers of launch and capture with the most padded pins:"
foreach row $rows {
  set class [lindex $row 0]
  foreach entry $top_pairs($class) {
    lassign $entry pair count skew
    puts $report [format "  %-34s %5d pins  skew %6s ps  %s to %s" $class $count [figure $skew] {*}$pair]
  }
}
puts $report ""
puts $report "Cells by master:"
foreach master [lsort [array names cells_of_master]] {
  puts $report [format "  %-28s %6d" $master $cells_of_master($master)]
}
close $report

# Write one line for each padded pin
set table [open [file rootname $report_file].csv w]
puts $table [join {pin class slack bare_slack buffer_delay buffers skew hold_time corner startpoint launch_buffer
  capture_buffer link_length launch_leaf capture_leaf clock_gate} ,]
foreach key [lsort [array names class_of]] {
  set fields [expr {[info exists timing($key)] ? $timing($key) : [lrepeat 10 ""]}]
  set length [expr {[info exists link_length($key)] ? [format %.1f $link_length($key)] : ""}]
  set leaves [expr {[info exists link_leaves($key)] ? $link_leaves($key) : [list "" ""]}]
  set gates [expr {[info exists link_gates($key)] ? $link_gates($key) : ""}]
  puts $table [join [list $key $class_of($key) {*}$fields $length {*}$leaves $gates] ,]
}
close $table

# Write one line for each hold cell
set table [open [file rootname $report_file]_cells.csv w]
puts $table "cell,master,class,pins"
foreach inst $hold_cells {
  set name [$inst getName]
  puts $table [join [list $name [[$inst getMaster] getName] $class_of_cell($name) [llength $keys_of($name)]] ,]
}
close $table

# Print the report
set stream [open $report_file]
puts [read $stream]
close $stream
puts "hold_census: wrote $report_file"
