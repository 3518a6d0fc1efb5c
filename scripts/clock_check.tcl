# Core clock skew, insertion delay and pulse widths, judged against the
# specification's targets and against the bar of release 1.3's figures (BAR)

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set mode $::env(MODE)
set skew_limit $::env(SKEW_PS)
set insertion_limit $::env(INSERTION_PS)
set pulse_limit $::env(PULSE_PS)

# Read one corner's libraries and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeregfile_64x64 fakeram_256x64 fakeram7_64x256 fakeram_256x128} {
  read_lef $platform/lef/$lef.lef
}
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                  OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                  SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_64x256 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
puts "clock_check: $mode at $corner, reading $::env(DEF)"
read_def $::env(DEF)

# Read the mode's constraints with the tree built, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# Parasitics: extracted for the figures that count, estimated only while
# the layout has no tree
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  puts "clock_check: reading $::env(SPEF)"
  read_spef $::env(SPEF)
  set source "extracted"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "placement estimate, development only"
}

# The judged figures carry the mode's derates, so the latest arrival is the
# late one, 5% above the tree's own delay. DERATE=none takes the derates off
# for figures that are information only.
set basis "with the mode's derates"
if {[info exists ::env(DERATE)] && $::env(DERATE) eq "none"} {
  unset_timing_derate
  set basis "without derates, information only"
}
puts "clock_check: arrivals $basis"

# Apply a test case's change to the layout
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "clock_check: applying $::env(CASE)"
  source $::env(CASE)
}

# Every register and macro clock pin of the core clock
set sinks [all_registers -clock core_clk -clock_pins]

# Add the macro clock pins that the timer does not count as register clock
# pins, such as a register file's read clock, which no check refers to
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && [lsearch -exact $macro_masters $master] < 0} {
    lappend macro_masters $master
  }
}
set sink_names [dict create]
foreach pin $sinks {
  dict set sink_names [get_full_name $pin] 1
}
set macro_pins 0
set added 0
foreach master $macro_masters {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master"] -filter "direction == input"] {
    if {![get_property $pin is_clock]
        || [lsearch -exact [lmap clock [get_property $pin clocks] {get_full_name $clock}] core_clk] < 0} {
      continue
    }
    incr macro_pins
    if {![dict exists $sink_names [get_full_name $pin]]} {
      lappend sinks $pin
      incr added
    }
  }
}
puts "clock_check: $macro_pins macro clock pins of core_clk, $added of them added to the register clock pins"
if {[llength $sinks] == 0} {
  error "clock_check: no clock pin of core_clk found"
}
set period [get_property [get_clocks core_clk] period]
puts "clock_check: [llength $sinks] clock pins of core_clk, period $period ps"

# Rise and fall arrivals at each pin, measured from the PLL port edge
set latest ""
set earliest ""
set narrowest_high ""
set narrowest_low ""
set unknown 0
foreach pin $sinks {
  set name [get_full_name $pin]
  set values {}
  foreach property {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      incr unknown
      set values {}
      break
    }
    lappend values $value
  }
  if {$values eq {}} {
    continue
  }
  lassign $values rise_late rise_early fall_late fall_early

  if {$latest eq "" || $rise_late > [lindex $latest 0]} {
    set latest [list $rise_late $name]
  }
  if {$earliest eq "" || $rise_late < [lindex $earliest 0]} {
    set earliest [list $rise_late $name]
  }

  # Each edge pair follows one path to the pin, so the widths take both
  # edges from the same analysis, late with late and early with early
  set high [expr {min($fall_late - $rise_late, $fall_early - $rise_early)}]
  set low [expr {min($period + $rise_late - $fall_late, $period + $rise_early - $fall_early)}]
  if {$narrowest_high eq "" || $high < [lindex $narrowest_high 0]} {
    set narrowest_high [list $high $name]
  }
  if {$narrowest_low eq "" || $low < [lindex $narrowest_low 0]} {
    set narrowest_low [list $low $name]
  }
}
if {$unknown > 0} {
  error "clock_check: $unknown clock pins have no arrival"
}

# A test case names the net that it made late
if {[info exists case_net]} {
  set latest_net [get_full_name [get_nets -of_objects [get_pins [lindex $latest 1]]]]
  if {$latest_net eq [get_full_name $case_net]} {
    puts "clock_check: the latest clock pin is on the case's net $latest_net"
  }
}

# Lead of the forwarded clock over the mean arrival at the clock pins, both
# taken as the midpoint of the early and late rising arrivals
set sum 0.0
foreach pin $sinks {
  set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}
set mean [expr {$sum / [llength $sinks]}]
set driver [get_pins u_core_clock_out.u_buf/Y]
set driver_early [get_property $driver arrival_min_rise]
set driver_late [get_property $driver arrival_max_rise]
foreach value [list $driver_early $driver_late] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "clock_check: the core_clk_out driver has no rising arrival"
  }
}
set lead [expr {$mean - ($driver_early + $driver_late) / 2.0}]
set lead_limit [expr {$mean * $::env(FORWARD_LEAD_PCT) / 100.0}]
puts [format "clock_check: mean arrival %.1f ps, core_clk_out driver %.1f ps" $mean [expr {$mean - $lead}]]

# Judge against the specification's targets
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set insertion [lindex $latest 0]
set report [open $::env(REPORT) a]
set missed 0
foreach {figure value limit kind pin} [list \
    skew $skew $skew_limit max "[lindex $earliest 1] to [lindex $latest 1]" \
    insertion $insertion $insertion_limit max [lindex $latest 1] \
    high_pulse [lindex $narrowest_high 0] $pulse_limit min [lindex $narrowest_high 1] \
    low_pulse [lindex $narrowest_low 0] $pulse_limit min [lindex $narrowest_low 1] \
    forward_lead $lead $lead_limit min "u_core_clock_out.u_buf/Y, $::env(FORWARD_LEAD_PCT)% of the mean arrival"] {
  set met [expr {$kind eq "max" ? $value <= $limit : $value >= $limit}]
  if {!$met} {
    incr missed
  }
  set line [format "%-10s %-7s %-10s %8.1f ps  %s %5.1f  %-4s  %s" $mode $corner $figure $value \
    [expr {$kind eq "max" ? "max" : "min"}] $limit [expr {$met ? "met" : "MISS"}] $pin]
  puts "clock_check: $line"
  puts $report $line
}

# Judge against the bar of release 1.3's figures, which no layout may make
# worse: each row names the bar and the pin that sets the figure
set bar_rows 0
set file [open $::env(BAR)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
    error "clock_check: unreadable line in $::env(BAR): $line"
  }
  lassign $line bar_mode bar_corner figure limit
  if {$bar_mode ne $mode || $bar_corner ne $corner} {
    continue
  }
  switch $figure {
    insertion { set value $insertion; set kind max; set pin [lindex $latest 1] }
    high_pulse { set value [lindex $narrowest_high 0]; set kind min; set pin [lindex $narrowest_high 1] }
    low_pulse { set value [lindex $narrowest_low 0]; set kind min; set pin [lindex $narrowest_low 1] }
    default { error "clock_check: unknown figure $figure in $::env(BAR)" }
  }
  set met [expr {$kind eq "max" ? $value <= $limit : $value >= $limit}]
  if {!$met} {
    incr missed
  }
  set line [format "%-10s %-7s %-10s %8.1f ps  %s %5.1f  %-4s  %s, release 1.3's bar" $mode $corner bar_$figure $value \
    $kind $limit [expr {$met ? "met" : "MISS"}] $pin]
  puts "clock_check: $line"
  puts $report $line
  incr bar_rows
}
close $file
if {$bar_rows != 3} {
  error "clock_check: $::env(BAR) gives $bar_rows bars for $mode at $corner, not 3"
}
puts $report [format "%-10s %-7s parasitics: %s, %d clock pins, arrivals %s" $mode $corner $source [llength $sinks] $basis]
close $report

if {$missed > 0} {
  puts "clock_check: $mode at $corner misses $missed targets"
}
