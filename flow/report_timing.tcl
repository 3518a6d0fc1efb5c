# Timing of a stage, one mode at the slow and the fast corner

set corners {slow fast}
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ODB)

# Read the mode's constraints as sign-off does, with the tree built
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extract {
    # Extraction alone leaves the timer without wires: read them back
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(DETAILS).spef
    read_spef $::env(DETAILS).spef
    file delete $::env(DETAILS).spef
  }
}

set details $::env(DETAILS)
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $details.setup
set unchecked 0
set stream [open $details.setup]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*\S+/\S+|^\s*\S+$} $line] && ![regexp {^Warning|:} $line]} {
    incr unchecked
  }
}
close $stream

set report [open $::env(REPORT) a]
puts $report "== $::env(MODE), $::env(STAGE), $::env(PARASITICS) parasitics"
foreach {corner tag} {slow ss fast ff} {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  puts $report [format "%-5s setup WNS %7.1f ps  TNS %10.1f ps   hold WNS %7.1f ps  TNS %9.1f ps" \
    $corner $setup [total_negative_slack -max -corner $corner] \
    $hold [total_negative_slack -min -corner $corner]]
  puts $report [format "SLACK setup/%s/%s %.1f" $::env(MODE) $tag $setup]
  puts $report [format "SLACK hold/%s/%s %.1f" $::env(MODE) $tag $hold]
}
puts $report "CHECK_SETUP $::env(MODE) $unchecked"
close $report

report_clock_latency -corner slow > $details
report_clock_latency -corner fast >> $details
report_clock_skew -setup >> $details
report_clock_skew -hold >> $details
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $details
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $details
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $details
