# Routed timing under one set of constraints

# Read the layout from the DEF in OpenROAD, as sign-off does, or from the
# netlist in a plain timer, each with the held-open clock gates mended as
# sign-off reads them (scripts/timer_liberty.tcl)
set platform $::env(FLOW_HOME)/platforms/asap7
source scripts/timer_liberty.tcl
timer_liberty_read $::env(CORNER)
if {[info exists ::env(DEF)]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
               fakeregfile_64x64 fakeram_256x64 fakeram7_64x256 fakeram_256x128} {
    read_lef $platform/lef/$lef.lef
  }
  read_def $::env(DEF)
} else {
  read_verilog $::env(NETLIST)
  link_design pectolite_sde
}
read_spef $::env(SPEF)

# Read the constraints with the tree built, then the parasitics again,
# because the constraints set the port loads
set ::clock_tree_built 1
puts "sdc_timing: reading $::env(SDC)"
read_sdc $::env(SDC)
puts "sdc_timing: constraints read"
read_spef $::env(SPEF)
puts "sdc_timing: sign-off procedures loaded: [expr {[llength [info procs ::at_mean_arrival]] ? "yes" : "no"}]"

# Report the worst paths, over all and at the ports
set report [open $::env(REPORT) w]
foreach {check side} {setup max hold min} {
  set lines [list [format "%s worst %.2f" $check [worst_slack -$side]]]
  foreach {name points} [list inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
    set paths [find_timing_paths {*}$points -path_delay $side -sort_by_slack -group_path_count 1]
    set slack [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "none"}]
    lappend lines "$check $name $slack"
  }
  foreach line $lines {
    puts $report $line
    puts "sdc_timing: $line"
  }
}
close $report
