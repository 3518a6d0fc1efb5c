# Macro placement by data flow

source $::env(FLOW_DIR)plan.tcl

proc place_at {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x [expr {double([$core xMin]) / $dbu}]
  set core_y [expr {double([$core yMin]) / $dbu}]

  # Round y down onto the M4 track grid, to which the placer snaps a macro
  # for its pins, so that the snap cannot lift a macro past the core's top
  set y [expr {floor(($core_y + $y) / 0.048 + 1e-6) * 0.048 - $core_y}]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] at ([$box xMin] [$box yMin] [$box xMax] [$box yMax]) lies outside the core"
  }
}

proc soft_blockage {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
  set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($core_x + $x1) * $dbu)}] [expr {round(($core_y + $y1) * $dbu)}] \
    [expr {round(($core_x + $x2) * $dbu)}] [expr {round(($core_y + $y2) * $dbu)}]]
  $blockage setSoft
}

# Fail logs, two to a column with the lower lane below, pins west toward the lanes
for {set lane 0} {$lane < $sites} {incr lane} {
  set column [expr {$lane / 2}]
  set upper [expr {$lane % 2 || $lane == $sites - 1}]
  set y [expr {$core_height - ($upper ? $log_height : $log_stack)}]
  place_at [lindex $fail_logs $lane] [lindex $log_x $column] $y R0
}

# Expected and mask pairs, stacked, pins west toward the lanes
set y [expr {$core_height - $pattern_stack}]
foreach name {exp0 mask0 exp1 mask1} {
  place_at $pattern_ram($name) $pattern_x $y R0
  set y [expr {$y + $pattern_height + $stack_gap}]
}

# Response schedule at mid height, pins west
place_at $schedule_ram(rsched0) $response_x $response_y R0
place_at $schedule_ram(rsched1) $response_x [expr {$response_y + $schedule_height + $stack_gap}] R0

# Stimulus tables and buffers, pins west toward the pack logic
set y 0.0
foreach name {tsched0 tsched1} {
  place_at $schedule_ram($name) $stimulus_x $y R0
  set y [expr {$y + $schedule_height + $stack_gap}]
}
foreach name {stim0 stim1} {
  place_at $pattern_ram($name) $stimulus_x $y R0
  set y [expr {$y + $pattern_height + $stack_gap}]
}

# FIFO macros under the fill pins, in back-to-back pairs whose pins face outward
set x $fifo_x
foreach {west east} $fifos {
  place_at $west $x $fifo_y R0
  place_at $east [expr {$x + $fifo_width}] $fifo_y MY
  set x [expr {$x + 2 * $fifo_width + $facing}]
}

# Keep global placement out of the pin channels, so that hold and repair
# buffers find room beside the macro pins
foreach column_x [concat $log_x $pattern_x $response_x $stimulus_x] {
  soft_blockage [expr {$column_x - $channel}] 0 $column_x $core_height
}
soft_blockage [expr {$fifo_x - $channel}] [expr {$fifo_y - $channel}] \
  [expr {$fifo_x + $fifo_row_width - $channel}] $core_height

# Check that no two macros overlap and every pin edge keeps its channel
set macros [lsearch -all -inline -not -exact [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
foreach inst $macros {
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY}} {
    error "[$inst getName] is placed $orientation"
  }
  set pin_x [expr {$orientation eq "R0" ? [$box xMin] : [$box xMax]}]
  set reach [expr {round($channel * $dbu)}]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
      error "[$inst getName] overlaps [$other getName]"
    }
    set facing_reach [expr {round($facing * $dbu)}]
    if {$orientation eq "R0" && [$other getOrient] eq "MY" && [$other_box xMax] <= $pin_x
        && [$other_box xMax] > $pin_x - $facing_reach} {
      error "[$inst getName] and [$other getName] face each other across less than $facing um"
    }
    if {$orientation eq "R0" && [$other_box xMax] <= $pin_x && [$other_box xMax] > $pin_x - $reach} {
      error "[$inst getName] has less than $channel um at its pins"
    }
    if {$orientation eq "MY" && [$other_box xMin] >= $pin_x && [$other_box xMin] < $pin_x + $reach} {
      error "[$inst getName] has less than $channel um at its pins"
    }
  }
}
puts "Macros: [llength $macros] placed, channels checked"
