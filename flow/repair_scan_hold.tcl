# Hold repair in scan shift

# The flow repairs in func_high, where scan_clk has no tree. In scan shift the
# clock mux flops and the registers of the fill and ring domains take
# scan_clk through their test clock muxes, ahead of the core tree, so links
# from them into core flops need hold delay that func_high never asks for.
set corners {slow fast}
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set routed [expr {$::env(PARASITICS) eq "global_routing"}]
estimate_parasitics -$::env(PARASITICS)

# Keep to the platform's cells, as the flow does
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Repair, and after global routing route the changed nets again
report_worst_slack -min
if {$routed} {
  global_route -start_incremental
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
if {$routed} {
  global_route -end_incremental
}
estimate_parasitics -$::env(PARASITICS)
report_worst_slack -min
report_worst_slack -max
write_db $::env(OUT_ODB)
