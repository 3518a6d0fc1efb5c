# After global placement

# Release the clock root cells for legalization
foreach inst $::clock_root_cells {
  $inst setPlacementStatus PLACED
}

source $::env(FLOW_DIR)scan_stitch.tcl
