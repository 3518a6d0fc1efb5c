# Plain constraints of one mode at one corner

namespace eval resolve_sdc {
  variable queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
                    all_inputs all_outputs all_clocks all_registers}
  variable references {}
  variable corner_tag ""
}

# Timer objects as SDC queries
proc resolve_sdc::render {value} {
  set names {}
  set kind ""
  foreach item $value {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} {
      return $value
    }
    set kind [dict get {Pin get_pins Port get_ports Instance get_cells Net get_nets Clock get_clocks} $type]
    lappend names [get_full_name $item]
  }
  if {$kind eq ""} {
    return $value
  }
  return "\[$kind {[join $names]}\]"
}

# End of a bracketed or braced group
proc resolve_sdc::group_end {text start open close} {
  set depth 0
  for {set index $start} {$index < [string length $text]} {incr index} {
    set char [string index $text $index]
    if {$char eq "\\"} {
      incr index
    } elseif {$char eq $open} {
      incr depth
    } elseif {$char eq $close} {
      incr depth -1
      if {$depth == 0} {
        return $index
      }
    }
  }
  error "resolve_sdc: unbalanced $open in: $text"
}

# Values in place of variables and computed words. Object queries stay as
# written.
proc resolve_sdc::substitute {text} {
  variable queries
  variable references
  set out ""
  set used {}
  set length [string length $text]
  for {set index 0} {$index < $length} {incr index} {
    set char [string index $text $index]
    set rest [string range $text $index end]
    if {$char eq "\\"} {
      append out [string range $text $index [incr index]]
    } elseif {[regexp {^(\{\*\})?\$(\w+)} $rest match expand name]} {
      if {[dict exists $references $name]} {
        lappend used $name
        append out "-clock [dict get $references $name clock]"
      } else {
        append out [render [set ::$name]]
      }
      incr index [expr {[string length $match] - 1}]
    } elseif {$char eq "\{"} {
      set end [group_end $text $index \{ \}]
      append out [string range $text $index $end]
      set index $end
    } elseif {$char eq "\["} {
      set end [group_end $text $index \[ \]]
      set inner [string range $text $index+1 $end-1]
      if {[lindex [regexp -inline {^\s*(\S+)} $inner] 1] in $queries} {
        lassign [substitute $inner] inner_text inner_used
        lappend used {*}$inner_used
        append out "\[$inner_text\]"
      } else {
        append out [render [uplevel #0 $inner]]
      }
      set index $end
    } else {
      append out $char
    }
  }
  return [list $out $used]
}

# Port delay from the reference register's arrival, late for -max and early
# for -min, as the timer takes a reference pin
proc resolve_sdc::offset_delays {text name} {
  variable references
  set early [dict get $references $name early]
  set late [dict get $references $name late]
  set sign [expr {[string match set_output_delay* [string trimleft $text]] ? -1 : 1}]
  if {![regexp -- {-max\s} $text] && ![regexp -- {-min\s} $text]} {
    error "resolve_sdc: give the delay -max or -min: $text"
  }
  foreach {flag arrival} [list -max $late -min $early] {
    if {[regexp -- "$flag\\s+(-?\[0-9.eE+-\]+)" $text -> delay]} {
      set shifted [format %.2f [expr {$delay + $sign * $arrival}]]
      regsub -- "$flag\\s+-?\[0-9.eE+-\]+" $text "$flag $shifted" text
    }
  }
  return $text
}

# Early and late rising arrival at a pin
proc resolve_sdc::arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
    error "resolve_sdc: no rising arrival of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Port budget reference and its comment. A numeric delay counts from where
# the clock is defined, and the timer adds the insertion up to there (the
# clock mux, for core_clk) itself, so the reference register's arrival is
# taken from that point.
proc resolve_sdc::reference {name command} {
  variable references
  variable corner_tag
  uplevel #0 $command
  set words [set ::$name]
  set clock [lindex $words [expr {[lsearch $words -clock] + 1}]]
  set mean [mean_clock_arrival $clock]
  set at [lsearch $words -reference_pin]
  if {$at < 0} {
    error "resolve_sdc: $clock has no built tree, so its port budgets have no reference"
  }
  set pin [lindex $words $at+1]
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  lassign [arrival $clock $pin] pin_early pin_late
  lassign [arrival $clock $source] source_early source_late
  set early [expr {$pin_early - $source_early}]
  set late [expr {$pin_late - $source_late}]
  dict set references $name [dict create clock $clock early $early late $late]
  puts [format "resolve_sdc: %s mean %.1f ps, %s %.1f to %.1f ps after %s" \
    $clock $mean [get_full_name $pin] $early $late [get_full_name $source]]
  return [list \
    [format "# Port budgets on %s count from its mean arrival at its registers, %.1f ps" $clock $mean] \
    [format "# at %s. The register nearest that mean, %s," $corner_tag [get_full_name $pin]] \
    [format "# takes the clock %.1f ps (early) to %.1f ps (late) after %s," $early $late [get_full_name $source]] \
    "# where the clock is defined, so the delays below add those times to each" \
    "# budget, late to -max and early to -min, and subtract them on outputs."]
}

# Commands of a block of SDC text, each applied to this session
proc resolve_sdc::block {text} {
  set lines {}
  set command ""
  foreach line [split $text \n] {
    if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
      lappend lines [string trim $line]
      continue
    }
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    set command [string trim $command]
    set verb [lindex [regexp -inline {^(\S+)} $command] 1]
    if {$verb eq "source"} {
      uplevel #0 $command
    } elseif {$verb eq "set" && [string match {*\[at_mean_arrival *} $command]} {
      lappend lines {*}[reference [lindex $command 1] $command]
    } elseif {$verb eq "set"} {
      uplevel #0 $command
    } elseif {$verb eq "if"} {
      if {[llength $command] != 3} {
        error "resolve_sdc: only a plain if is taken: $command"
      }
      if {[uplevel #0 [list expr [lindex $command 1]]]} {
        lappend lines {*}[block [string trim [lindex $command 2]]]
      }
    } else {
      lassign [substitute $command] resolved used
      uplevel #0 $command
      foreach name [lsort -unique $used] {
        set resolved [offset_delays $resolved $name]
      }
      lappend lines $resolved
    }
    set command ""
  }
  return $lines
}

# Plain SDC of one mode, with its comments
proc resolve_sdc::write {source target mode corner_tag layout} {
  variable references {}
  set resolve_sdc::corner_tag $corner_tag
  set stream [open $source]
  set text [read $stream]
  close $stream
  set lines [block $text]

  # Drop the source's title, the comments of dropped lookups (a comment
  # with no command under it) and repeated blank lines
  if {[string match "#*" [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set kept {}
  set comments {}
  foreach line [concat $lines {""}] {
    if {[string match "#*" $line]} {
      lappend comments $line
      continue
    }
    if {$line ne ""} {
      lappend kept {*}$comments
    }
    set comments {}
    if {$line ne "" || ([llength $kept] && [lindex $kept end] ne "")} {
      lappend kept $line
    }
  }

  set stream [open $target w]
  puts $stream "# $mode constraints of [current_design] at $corner_tag, plain SDC"
  puts $stream "#"
  puts $stream "# Generated by flow/resolve_sdc.tcl from $source"
  puts $stream "# on the routed layout $layout and its parasitics."
  puts $stream "# Do not edit: make views writes it again."
  puts $stream ""
  puts $stream [string trimright [join $kept \n]]
  close $stream
}

# Read the layout at one corner. This runs in OpenROAD on the final DEF, as
# sign-off does, because in the layout tool the mean arrival of scan_clk
# came out about 30 ps later, which would move every scan port budget.
# The Liberty is the kit's with the held-open clock gates mended, as
# sign-off reads it: with the kit's own, scan_clk reaches no register
# behind a clock gate in scan_shift, so the scan port budgets counted from
# the 326 registers behind the test clock muxes alone (at SS a mean of
# 341.4 ps in place of 359.5 ps on release 1.2's layout) and not from the
# core registers that sign-off times (scripts/timer_liberty.tcl).
set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] .. scripts timer_liberty.tcl]
timer_liberty_read $::env(CORNER)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeregfile_64x64 fakeram_256x64 fakeram7_64x256 fakeram_256x128} {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(DEF)

# Read the parasitics ahead of the constraints, so that the port budgets count
# from the mean clock arrival of the routed tree
read_spef $::env(SPEF)
set ::clock_tree_built 1

set tag [dict get {slow SS typical TT fast FF} $::env(CORNER)]
resolve_sdc::write $::env(MODE_SDC) $::env(OUT) $::env(MODE) $tag $::env(DEF)
puts "resolve_sdc: $::env(MODE) constraints at $tag written to $::env(OUT)"

