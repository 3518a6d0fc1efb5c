# Hand-off views of the final layout

set view $::env(VIEW)
set out $::env(OUT)

# Abstract, with the PLL keep-out left free on every layer
if {$view eq "lef"} {
  read_db $::env(ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set free_x [expr {[$core xMin] + round($::env(KEEPOUT_SIZE) * $dbu)}]
  set free_y [expr {[$core yMin] + round($::env(KEEPOUT_SIZE) * $dbu)}]

  # Drop the keep-out's own routing obstructions, which only keep the
  # block's router out, so that the abstract does not count their layers
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] <= $free_x && [$box yMax] <= $free_y} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef -bloat_occupied_layers $out.full

  # Cut the corner from the die origin to the keep-out's northeast corner
  # out of every obstruction. The pin margin west and south of the
  # keep-out holds nothing, so the chip can reach its PLL from outside.
  set corner_x [expr {double($free_x) / $dbu}]
  set corner_y [expr {double($free_y) / $dbu}]
  set input [open $out.full]
  set output [open $out w]
  set in_obstruction 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    }
    if {!$in_obstruction || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]
        || $x1 >= $corner_x || $y1 >= $corner_y} {
      puts $output $line
      continue
    }
    if {$y2 > $corner_y} {
      puts $output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $x1 $corner_y $x2 $y2]
    }
    if {$x2 > $corner_x} {
      puts $output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $corner_x $y1 $x2 [expr {min($y2, $corner_y)}]]
    }
  }
  close $input
  close $output
  file delete $out.full
  puts "write_views: abstract written, free from (0, 0) to ($corner_x, $corner_y)"
  exit
}

# Timing model of one mode at one corner, from plain constraints without
# the input driving cells, which would otherwise count into every arc
set corners [list $::env(CORNER)]
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ODB)
read_sdc $::env(MODE_SDC)
read_spef $::env(SPEF)

# Write the model without source latency
set design [current_design]
set tag [string tolower [dict get {slow SS typical TT fast FF} $::env(CORNER)]]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$::env(MODE)_$tag -cell_name $design $out
puts "write_views: $::env(MODE) timing model at $::env(CORNER) written to $out"
