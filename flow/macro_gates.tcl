# Macro clock gates, added by ECO to the routed layout

# Releases 1.2 to 1.4 ran this stage; the build no longer does, and the rule
# that ran it is in tools/tools.mk at commit dffb6a7. There the layout was
# built from the base netlist, whose macro wrappers have no clock gate, and
# this stage turned it into the netlist of the RTL: each gate that
# GATES lists (taken from the netlist synthesized from the RTL) is put
# between the macro clock pin and the tree's leaf net that reached it, beside
# the leaf buffer, so that no net of the tree above the leaf is touched. Its
# enable joins the net on the macro's enable pin, and its test enable is
# tied low by a tie cell beside it. The gate is GATE_CELL, the strongest gate
# of the library, which drives the macro pin with the least delay. Only the
# new cells are legalized, and only the nets that changed are routed again.

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "macro_gates: no cell $name"
  }
  return $master
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set records {}
set file [open $::env(GATES)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend records $line
  }
}
close $file
if {[llength $records] == 0} {
  error "macro_gates: $::env(GATES) lists no gate"
}

remove_fillers
global_route -start_incremental

set gate_master [find_master $::env(GATE_CELL)]
set tie_master [find_master TIELOx1_ASAP7_75t_L]
set new_cells {}
set touched [dict create]
foreach record $records {
  lassign $record gate cell macro clock_pin enable_pin
  if {[$block findInst [db_name $gate]] ne "NULL"} {
    error "macro_gates: $gate is in the layout already"
  }
  set macro_inst [$block findInst [db_name $macro]]
  if {$macro_inst eq "NULL"} {
    error "macro_gates: no macro $macro"
  }
  set clock_iterm [$macro_inst findITerm $clock_pin]
  set enable_net [[$macro_inst findITerm $enable_pin] getNet]
  set leaf [$clock_iterm getNet]
  if {$leaf eq "NULL" || $enable_net eq "NULL"} {
    error "macro_gates: $macro/$clock_pin or $macro/$enable_pin is not connected"
  }
  set driver [[$leaf getFirstOutput] getInst]
  set location [$driver getLocation]

  # The gate, its gated clock net and its tie cell
  set gate_inst [odb::dbInst_create $block $gate_master [db_name $gate]]
  set tie_inst [odb::dbInst_create $block $tie_master [db_name ${gate}_tie]]
  set gated [odb::dbNet_create $block [db_name ${gate}_gclk]]
  $gated setSigType CLOCK
  set tied [odb::dbNet_create $block [db_name ${gate}_se]]
  $clock_iterm disconnect
  $clock_iterm connect $gated
  [$gate_inst findITerm GCLK] connect $gated
  [$gate_inst findITerm CLK] connect $leaf
  [$gate_inst findITerm ENA] connect $enable_net
  [$gate_inst findITerm SE] connect $tied
  [$tie_inst findITerm L] connect $tied
  foreach inst [list $gate_inst $tie_inst] {
    $inst setLocation [lindex $location 0] [lindex $location 1]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
  }
  foreach net [list $leaf $enable_net] {
    dict set touched [$net getName] $net
  }
  puts [format "macro_gates: %-56s behind %-26s %s/%s" $gate [$driver getName] $macro $clock_pin]
}
puts "macro_gates: [llength $records] gates added"

# Legalize the new cells alone
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  set location [$inst getLocation]
  puts [format "macro_gates: %-62s at %8.3f %8.3f" [$inst getName] \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}
global_connect

# Route the changed nets again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
check_placement -verbose
global_connect
write_db $::env(OUT_ODB)
