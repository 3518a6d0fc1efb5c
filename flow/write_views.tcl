# Hand-off views of the final layout, one corner a session

set corners [list $::env(CORNER)]
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ODB)

# Read the parasitics ahead of the constraints, so that the port budgets count
# from the mean clock arrival of the routed tree, and again after them,
# because the constraints set the port loads
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_spef $::env(SPEF)
set design [current_design]

# Write the mode's constraints as resolved on this layout
if {[info exists ::env(MODE)]} {
  write_sdc $::env(VIEWS)/${design}_$::env(MODE).sdc
  exit
}
set_propagated_clock [all_clocks]

# Write the timing model without source latency, and the abstract once
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEWS)/${design}_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$design.lef
}
