# Setup repair after placement

# Buffer the shift enable like the other inputs. The functional constraints
# hold it at 0, so port buffering and design repair pass it by, and the
# 30,000 shift enables on its tree reached 463 ps of slew on one routed
# layout, against a limit of 320 ps. A margin of 40% leaves room for what
# routing adds.
unset_case_analysis [get_ports scan_en]
insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net scan_en -buffer_name input_scan_en
estimate_parasitics -placement
repair_design -slew_margin 40
set_case_analysis 0 [get_ports scan_en]

# Size every cell of that tree to six times the least drive, and keep it so.
# Estimated wires understate its spread leaves, where an INVx2 reached 344 ps
# once routed, and later repairs see a constant net and size its cells down.
set strong [dict create INV [[ord::get_db] findMaster INVx6_ASAP7_75t_R] BUF [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]]
set pending [list [[ord::get_db_block] findNet scan_en]]
set kept 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set kind [string range [[$inst getMaster] getName] 0 2]
    if {[$iterm isInputSignal] && [dict exists $strong $kind]} {
      $inst swapMaster [dict get $strong $kind]
      $inst setDoNotTouch 1
      incr kept
      lappend pending [[$inst getFirstOutput] getNet]
    }
  }
}
puts "Shift enable tree: $kept cells sized up and kept as built"

# Buffer ring_rst_n, which port buffering leaves on its four reset pins
insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net ring_rst_n -buffer_name input_ring_rst_n

# Repair setup, keeping the port buffers
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal
report_worst_slack -max
