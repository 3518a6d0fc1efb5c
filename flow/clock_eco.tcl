# Clock tree cell sizes, changed by ECO on the routed layout

# Each line of SWAPS names a cell of the clock tree, the cell type that the
# tree builder gave it and the type that it gets here. The stage stops if a
# named cell is missing or has another type, since the list then belongs to
# another tree. Only the resized cells are legalized, and only their nets
# are routed again.

read_db $::env(ODB)
set block [ord::get_db_block]

set swaps {}
set file [open $::env(SWAPS)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 3} {
    error "clock_eco: unreadable line in $::env(SWAPS): $line"
  }
  lappend swaps $line
}
close $file
if {[llength $swaps] == 0} {
  error "clock_eco: $::env(SWAPS) lists no cell"
}

remove_fillers
global_route -start_incremental

set resized {}
set touched [dict create]
foreach swap $swaps {
  lassign $swap name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock_eco: no cell $name in the layout"
  }
  set master [[$inst getMaster] getName]
  if {$master ne $old} {
    error "clock_eco: $name is $master, not $old"
  }
  set new_master [[ord::get_db] findMaster $new]
  if {$new_master eq "NULL"} {
    error "clock_eco: no cell type $new"
  }
  if {![$inst swapMaster $new_master]} {
    error "clock_eco: $name could not take $new"
  }
  lappend resized $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
  puts "clock_eco: $name from $old to $new"
}

# Legalize the resized cells alone
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect

# Route the nets of the resized cells again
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
puts "clock_eco: [llength $resized] cells resized, [dict size $touched] nets routed again"
write_db $::env(OUT_ODB)
