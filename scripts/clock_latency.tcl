# Clock latency from each clock port to its registers and macro clock pins,
# at one corner in one mode, with the mode's derates and without them
#
# The latency of a pin is the arrival of the rising edge there after the
# rising edge at the clock's port, through the clock mux for core_clk, with
# the extracted parasitics of the routed layout. With the derates the early
# arrival carries the early derate and the late one the late derate. Without
# them the two still differ, because the timer computes them with different
# loads and edge rates. For each clock the report gives the earliest early
# arrival, the mean over the pins of the midpoint between early and late (the
# definition of the mean arrival that the port budgets count from) and the
# latest late arrival. Clock gates are not sinks and are left out.

set corner $::env(CORNER)
set mode $::env(MODE)
set clocks $::env(CLOCKS)

set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] timer_liberty.tcl]
timer_liberty_read $corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeregfile_64x64 fakeram_256x64 fakeram7_64x256 fakeram_256x128} {
  read_lef $platform/lef/$lef.lef
}
puts "clock_latency: $mode at $corner, reading $::env(DEF)"
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_spef $::env(SPEF)

# Macro cells of the layout
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
}

# Register clock pins and macro clock pins that a clock reaches, without
# clock gates, whose outputs are clocks
proc clock_sinks {clock} {
  set sinks {}
  set seen [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    # The registers of a clock generated from this one are listed with it
    set names [lmap c [get_property $pin clocks] {get_full_name $c}]
    if {[lsearch -exact $names $clock] < 0} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $out is_clock]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend sinks $pin
      dict set seen [get_full_name $pin] 1
    }
  }
  set macros 0
  foreach master $::macro_masters {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master"] -filter "direction == input"] {
      if {![get_property $pin is_clock]
          || [lsearch -exact [lmap c [get_property $pin clocks] {get_full_name $c}] $clock] < 0} {
        continue
      }
      incr macros
      if {![dict exists $seen [get_full_name $pin]]} {
        lappend sinks $pin
      }
    }
  }
  return [list $sinks $macros]
}

# Earliest early, mean midpoint and latest late rising arrival over the sinks
proc measure {clock sinks} {
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  set earliest ""
  set latest ""
  set sum 0.0
  foreach pin $sinks {
    set names [lmap c [get_property $pin clocks] {get_full_name $c}]
    if {$names ne [list $clock]} {
      error "clock_latency: [get_full_name $pin] has the clocks {$names}, not $clock alone"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach value [list $early $late] {
      if {![string is double -strict $value] || abs($value) > 1e6} {
        error "clock_latency: [get_full_name $pin] has no rising arrival of $clock"
      }
    }
    set early [expr {$early - $rise}]
    set late [expr {$late - $rise}]
    if {$earliest eq "" || $early < [lindex $earliest 0]} {
      set earliest [list $early [get_full_name $pin]]
    }
    if {$latest eq "" || $late > [lindex $latest 0]} {
      set latest [list $late [get_full_name $pin]]
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  return [list $earliest [expr {$sum / [llength $sinks]}] $latest]
}

# Each clock is named with its port: core_clk:pll_a_clk and so on
set report [open $::env(REPORT) a]
set sink_lists [dict create]
foreach item $clocks {
  lassign [split $item :] clock port
  lassign [clock_sinks $clock] sinks macros
  if {[llength $sinks] == 0} {
    error "clock_latency: $clock reaches no register or macro clock pin in $mode"
  }
  dict set sink_lists $item [list $sinks $macros]
}
foreach basis {derated underated} {
  if {$basis eq "underated"} {
    unset_timing_derate
  }
  foreach item $clocks {
    lassign [split $item :] clock port
    lassign [dict get $sink_lists $item] sinks macros
    lassign [measure $clock $sinks] earliest mean latest
    set line [format "%-10s %-7s %-9s %-9s %-9s %6d pins %3d macro  earliest %6.1f  mean %6.1f  latest %6.1f ps  %s  %s" \
      $mode $corner $basis $port $clock [llength $sinks] $macros [lindex $earliest 0] $mean [lindex $latest 0] \
      [lindex $earliest 1] [lindex $latest 1]]
    puts "clock_latency: $line"
    puts $report $line
  }

  # The forwarded core clock's rising edge at the output of its driver
  if {[lsearch -glob $clocks core_clk:*] >= 0} {
    set driver [get_pins u_core_clock_out.u_buf/Y]
    set early [get_property $driver arrival_min_rise]
    set late [get_property $driver arrival_max_rise]
    foreach value [list $early $late] {
      if {![string is double -strict $value] || abs($value) > 1e6} {
        error "clock_latency: the core_clk_out driver has no rising arrival"
      }
    }
    set line [format "%-10s %-7s %-9s %-9s %-9s driver u_core_clock_out.u_buf/Y  early %6.1f  mean %6.1f  late %6.1f ps" \
      $mode $corner $basis [lindex [split [lindex $clocks [lsearch -glob $clocks core_clk:*]] :] 1] core_clk_out \
      $early [expr {($early + $late) / 2.0}] $late]
    puts "clock_latency: $line"
    puts $report $line
  }
}
close $report
