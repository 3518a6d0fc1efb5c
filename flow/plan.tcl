# Region plan of the core, in microns from the core origin

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set keepout $::env(KEEPOUT_SIZE)
set channel $::env(MACRO_CHANNEL)
set facing $::env(MACRO_FACING_CHANNEL)

# Find the macros by master and instance name
set fail_logs {}
set fifos {}
array unset pattern_ram
array unset schedule_ram
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -glob -- $master {
    fakeram_256x128 {
      if {![regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
        error "fail log $name has no lane index"
      }
      lappend fail_logs [list $lane $inst]
    }
    fakeregfile_64x64 {
      if {![regexp {u_fifo(\d)} $name -> index]} {
        error "FIFO macro $name has no index"
      }
      lappend fifos [list $index $inst]
    }
    fakeram_256x64 {
      if {![regexp {u_(stim|exp|mask)([01])\M} $name -> kind half]} {
        error "pattern buffer $name is not stim, exp or mask"
      }
      set pattern_ram($kind$half) $inst
    }
    fakeram7_64x256 {
      if {![regexp {u_(tsched|rsched)([01])\M} $name -> kind half]} {
        error "schedule table $name is not tsched or rsched"
      }
      set schedule_ram($kind$half) $inst
    }
  }
}
set fail_logs [lmap entry [lsort -integer -index 0 $fail_logs] {lindex $entry 1}]
set fifos [lmap entry [lsort -integer -index 0 $fifos] {lindex $entry 1}]
set sites [llength $fail_logs]
if {$sites < 2 || $sites > 5 || [llength $fifos] != 4 ||
    [array size pattern_ram] != 6 || [array size schedule_ram] != 4} {
  error "expected 2 to 5 fail logs, 4 FIFO, 6 pattern and 4 schedule macros"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [macro_size [lindex $fail_logs 0]] log_width log_height
lassign [macro_size $pattern_ram(exp0)] pattern_width pattern_height
lassign [macro_size $schedule_ram(rsched0)] schedule_width schedule_height
lassign [macro_size [lindex $fifos 0]] fifo_width fifo_height

# Sum the standard-cell area of the lanes and of the rest
set lane_cell_area 0.0
set other_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^g_lane\\?\[} [$inst getName]]} {
    set lane_cell_area [expr {$lane_cell_area + $area}]
  } else {
    set other_cell_area [expr {$other_cell_area + $area}]
  }
}

# Columns from west to east: lanes, fail logs, expected and mask,
# response schedule, pack logic, stimulus tables and buffers, east margin
set log_columns [expr {($sites + 1) / 2}]
set fixed_width [expr {$log_columns * ($channel + $log_width) \
  + ($channel + $pattern_width) + ($channel + $schedule_width) \
  + ($channel + $schedule_width) + $channel}]
set fifo_row_width [expr {2 * $channel + 4 * $fifo_width + $facing}]
set pack_min_width [expr {max($channel, $fifo_row_width - 2 * $channel - $schedule_width)}]
set region_density 0.8

# The lane region runs from the west edge to the expected and mask column. It
# holds the lane logic at no more than the region density, around the keep-out,
# the fail logs and their soft-blocked pin channels.
set log_area [expr {$sites * $log_width * $log_height}]
set lane_min_width [expr {($lane_cell_area / $region_density + $keepout * $keepout + $log_area) \
  / $core_height - $log_columns * $log_width}]
set spare [expr {$core_width - $fixed_width - $lane_min_width - $pack_min_width}]
if {$spare < 0} {
  error [format "core is %.1f um too narrow for the lanes, macro columns and pack logic" [expr {-$spare}]]
}
set lane_width [expr {$lane_min_width + $spare / 2}]
set pack_width [expr {$pack_min_width + $spare / 2}]

set x $lane_width
set log_x {}
for {set column 0} {$column < $log_columns} {incr column} {
  lappend log_x [expr {$x + $channel}]
  set x [expr {$x + $channel + $log_width}]
}
set pattern_x [expr {$x + $channel}]
set x [expr {$pattern_x + $pattern_width}]
set response_x [expr {$x + $channel}]
set x [expr {$response_x + $schedule_width}]
set stimulus_x [expr {$x + $pack_width + $channel}]
set east_margin [expr {$core_width - $stimulus_x - $schedule_width}]

# Heights of the stacks. Stacked macros keep a gap of four rows, because the
# router cannot reach a pin at the top of one macro's pin edge when the next
# macro's obstruction sits right above it.
set stack_gap 1.08
set log_stack [expr {2 * $log_height + $stack_gap}]
set pattern_stack [expr {4 * $pattern_height + 3 * $stack_gap}]
set response_stack [expr {2 * $schedule_height + $stack_gap}]
set stimulus_stack [expr {2 * $schedule_height + 2 * $pattern_height + 3 * $stack_gap}]
foreach {stack label} [list $log_stack "fail log column" $pattern_stack "expected and mask column" \
                          $stimulus_stack "stimulus column"] {
  if {$stack > $core_height} {
    error [format "%s needs %.1f um of height, the core has %.1f" $label $stack $core_height]
  }
}
set response_y [expr {($core_height - $response_stack) / 2}]
set fifo_y [expr {$core_height - $fifo_height}]
if {$response_y + $response_stack + $channel > $fifo_y} {
  error "response schedule column runs into the FIFO row"
}
set fifo_x $response_x
if {$fifo_x + $fifo_row_width - $channel > $stimulus_x} {
  error "FIFO row runs into the stimulus column"
}
if {$east_margin < $channel - 0.01} {
  error [format "east margin is %.1f um, less than %.1f" $east_margin $channel]
}

puts [format "Plan: %d lanes, lane region %.1f um wide (%.1f needed), pack region %.1f um, east margin %.1f um" \
  $sites $lane_width $lane_min_width $pack_width $east_margin]
