# Hold and setup repair on the routed layout

# Estimated and extracted wires differ enough to leave a few misses on the
# routed layout. Repair them on extracted parasitics, one mode a session, and
# route the changed nets again.
set corners {slow fast}
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ODB)
set mode [file rootname [file tail $::env(MODE_SDC)]]
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Extract and read the wires back, since extraction alone leaves the timer
# without them
remove_fillers
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $::env(OUT_ODB).spef
write_spef $spef
read_spef $spef
file delete $spef
report_worst_slack -max
report_worst_slack -min

# Repair setup in the functional modes with a margin for the reading of new
# wires, then hold, keeping every cell where it stands
global_route -start_incremental
if {$mode ne "scan_shift"} {
  repair_timing -setup -setup_margin 10 -skip_cell_moves -verbose
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental
detailed_route
report_worst_slack -max
report_worst_slack -min

# Fill the rows again
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
check_placement -verbose
global_connect
write_db $::env(OUT_ODB)
