# Setup and hold repair in every mode

# One session holds func_high, func_low and scan_shift, each at the slow and
# the fast corner, so that a hold buffer for a shift path is never put where
# it breaks a functional setup path, and functional repair sees shift hold.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macros {fakeregfile_64x64 fakeram_256x64 fakeram7_64x256 fakeram_256x128}

# Read each corner's cells, and the macros' typical views once
foreach corner {slow fast} {
  set tag [dict get {slow SS fast FF} $corner]
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                    SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      lappend files $lib_dir/asap7sc7p5t_$file
    }
  }
  foreach file $files {
    read_liberty $file
  }
  set corner_libraries($corner) $files
}
set macro_libraries [lmap macro $macros {string cat $lib_dir/$macro.lib}]
foreach file $macro_libraries {
  read_liberty $file
}
read_db $::env(ODB)

# Modes and scenes
set ::clock_tree_built 1
set modes {func_high func_low scan_shift}
foreach mode $modes {
  read_sdc -mode $mode [file join $::env(SDC_DIR) $mode.sdc]
}
set scenes {}
foreach mode $modes {
  foreach corner {slow fast} {
    lappend scenes ${mode}_$corner
    define_scene ${mode}_$corner -mode $mode -liberty [concat $corner_libraries($corner) $macro_libraries]
  }
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Wires of the stage
proc read_wires {} {
  global platform
  switch $::env(PARASITICS) {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extract {
      # Extraction alone leaves the timer without wires: read them back
      set spef $::env(OUT_ODB).spef
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      write_spef $spef
      read_spef $spef
      file delete $spef
    }
  }
}

proc report_scenes {label} {
  foreach scene $::scenes {
    puts [format "repair_modes: %-8s %-17s setup %8.1f ps  hold %8.1f ps" $label $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}

if {$::env(PARASITICS) eq "extract"} {
  remove_fillers
}
read_wires
report_scenes before

# Repair setup, keeping the hold buffers that shift and functional hold
# need, then hold, with incremental routing once routes exist
set routed [expr {$::env(PARASITICS) ne "placement"}]
if {$routed} {
  global_route -start_incremental
}
if {$::env(PARASITICS) eq "global_routing"} {
  repair_design
}

# Keep the clock tree as built, since setup repair would otherwise move
# clock arrivals for useful skew and spend the skew and pulse margins
set tree_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [$inst isDoNotTouch]} {
    continue
  }
  if {[[$output getNet] getSigType] eq "CLOCK"} {
    $inst setDoNotTouch 1
    lappend tree_cells $inst
  }
}
set cell_moves [expr {$::env(PARASITICS) eq "extract" ? "-skip_cell_moves" : ""}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal {*}$cell_moves -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
foreach inst $tree_cells {
  $inst setDoNotTouch 0
}
detailed_placement
check_placement -verbose
if {$routed} {
  global_route -end_incremental
}
if {$::env(PARASITICS) eq "extract"} {
  detailed_route
  filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
  check_placement -verbose
  global_connect
}
read_wires
report_scenes after
write_db $::env(OUT_ODB)
