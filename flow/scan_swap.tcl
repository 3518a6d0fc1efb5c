# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "no scan_en net"
}

# Rebuild each positive-edge flop as the scan flop of the same size and threshold,
# under the same name, and leave SI open until the chains are stitched
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[123])(_ASAP7_75t_\w+)$} $master -> size suffix]} {
    continue
  }
  set scan_master [$db findMaster "SDFH${size}${suffix}"]
  if {$scan_master eq "NULL"} {
    error "no scan flop SDFH${size}${suffix} for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}
puts "Scan: $swapped flops swapped to SDFH"
