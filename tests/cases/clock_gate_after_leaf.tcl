# A macro clock gate hung on a leaf net after the tree, as release 1.4's gate
# stage hung the gate of the first response mask buffer: the latest core
# clock macro pin reaches its leaf net's driver 27 ps later than its wire
# alone gives, which is what that gate took on release 1.4's layout. The bar
# rows must then miss at this pin.
set gate_ps 27.0
set macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_cells [get_cells [$inst getName]]
  }
}
set latest_pin ""
set latest_arrival -1e9
foreach pin [get_pins -of_objects $macro_cells -filter "direction == input"] {
  if {![get_property $pin is_clock]
      || [lsearch -exact [lmap clock [get_property $pin clocks] {get_full_name $clock}] core_clk] < 0} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6 && $arrival > $latest_arrival} {
    set latest_pin $pin
    set latest_arrival $arrival
  }
}
if {$latest_pin eq ""} {
  error "clock_gate_after_leaf: no core clock macro pin with an arrival"
}
set case_net [get_nets -of_objects $latest_pin]
set driver [get_pins -of_objects $case_net -filter "direction == output"]
foreach edge {rise fall} {
  set wire [expr {[get_property $latest_pin arrival_max_$edge] - [get_property $driver arrival_max_$edge]}]
  set_assigned_delay -net -$edge -from $driver -to $latest_pin [expr {$wire + $gate_ps}]
}
puts [format "clock_check: case gate of %.1f ps before %s, which arrived at %.1f ps" $gate_ps \
  [get_full_name $latest_pin] $latest_arrival]
