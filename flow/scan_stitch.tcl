# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# Follow a clock pin back through clock gates, buffers and inverters to its root net
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    set input ""
    if {[string match ICG* [$master getName]]} {
      set input CLK
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      set input A
    }
    if {$input eq ""} {
      break
    }
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  return [expr {$net eq "NULL" ? "none" : [$net getName]}]
}

# Sort the scan flops into clock domains; the array is global because the
# flow sources this file inside a procedure
upvar #0 scan_domain domain
array unset domain
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lappend domain([clock_root [$inst findITerm CLK]]) $inst
}
set flop_count 0
foreach root [array names domain] {
  incr flop_count [llength $domain($root)]
}

# The clock mux's own synchronizers shift on scan_clk like the core flops, so
# they join the core chains
set largest [lindex [lsort -command {apply {{a b} {
  expr {[llength $::scan_domain($b)] - [llength $::scan_domain($a)]}}}} [array names domain]] 0]
foreach root [array names domain] {
  if {$root eq $largest} {
    continue
  }
  set mux_flops {}
  set others {}
  foreach inst $domain($root) {
    if {[string match u_clock_mux.* [$inst getName]]} {
      lappend mux_flops $inst
    } else {
      lappend others $inst
    }
  }
  if {[llength $mux_flops] == 0} {
    continue
  }
  set domain($root) $others
  lappend domain($largest) {*}$mux_flops
  puts "Scan: [llength $mux_flops] clock mux flops on $root join the chains of $largest"
  if {[llength $domain($root)] == 0} {
    unset domain($root)
  }
}

# Give each domain one chain, then each further chain to the domain whose
# chains are longest, so that the longest chain is as short as the domains allow
array unset chains_of
foreach root [array names domain] {
  set chains_of($root) 1
}
for {set given [array size domain]} {$given < $chain_count} {incr given} {
  set longest ""
  set longest_length 0
  foreach root [array names domain] {
    set length [expr {double([llength $domain($root)]) / $chains_of($root)}]
    if {$length > $longest_length} {
      set longest $root
      set longest_length $length
    }
  }
  incr chains_of($longest)
}

# Find the position of a grid cell along a Hilbert curve of 2^order cells a side
proc hilbert_index {x y order} {
  set size [expr {1 << $order}]
  set index 0
  for {set step [expr {$size >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Order each domain's flops by clock net, and along a Hilbert curve within
# each net, then cut the order into chains. The tree builder gives every
# gated clock net a subtree of its own and clusters each leaf by location, so
# most links then stay on one leaf. Links between subtrees carry their skew
# into the hold repair.
set core [$block getCoreArea]
set grid_order 10
set cell_size [expr {double(max([$core dx], [$core dy])) / (1 << $grid_order)}]
set chain_index 0
set chain_report {}
set chain_members {}
foreach root [lsort [array names domain]] {
  array unset on_net
  foreach inst $domain($root) {
    lassign [$inst getLocation] x y
    set column [expr {min((1 << $grid_order) - 1, int(($x - [$core xMin]) / $cell_size))}]
    set row [expr {min((1 << $grid_order) - 1, int(($y - [$core yMin]) / $cell_size))}]
    lappend on_net([[[$inst findITerm CLK] getNet] getName]) [list [hilbert_index $column $row $grid_order] $inst]
  }

  # Take the clock nets in the order of their middle flop along the curve
  set nets {}
  foreach net [array names on_net] {
    set on_net($net) [lsort -integer -index 0 $on_net($net)]
    set middle [lindex $on_net($net) [expr {[llength $on_net($net)] / 2}] 0]
    lappend nets [list $middle $net]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $nets] {
    foreach flop $on_net([lindex $entry 1]) {
      lappend ordered [lindex $flop 1]
    }
  }

  # Put the clock mux flops together at the head of the domain's first chain.
  # In scan shift they take scan_clk ahead of the core tree, so each link from
  # one of them to a core flop needs hold delay, and this leaves one such link.
  set mux_head {}
  set others {}
  foreach inst $ordered {
    if {[string match u_clock_mux.* [$inst getName]]} {
      lappend mux_head $inst
    } else {
      lappend others $inst
    }
  }
  set ordered [concat $mux_head $others]

  set chains $chains_of($root)
  set length [expr {int(ceil(double([llength $ordered]) / $chains))}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    if {[llength $members] == 0} {
      continue
    }

    # Never end a chain on the first stage of a synchronizer
    set last [lindex $members end]
    if {[regexp {stage1\M} [$last getName]]} {
      set members [linsert [lrange $members 0 end-1] end-1 $last]
      set last [lindex $members end]
    }
    lappend chain_report [list $chain_index $root [llength $members]]
    lappend chain_members $members
    incr chain_index
  }
}
if {$chain_index != $chain_count} {
  error "stitched $chain_index chains, $chain_count wanted"
}

# Net at a port, past the buffer that the flow may have put on it
proc port_net {name direction} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

foreach members $chain_members entry $chain_report {
  set index [lindex $entry 0]

  # Feed the first flop from scan_in
  set net [port_net "scan_in\[$index\]" input]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  [[lindex $members 0] findITerm SI] connect $net

  # Join each flop's QN to the next flop's SI
  for {set i 1} {$i < [llength $members]} {incr i} {
    set previous [[lindex $members [expr {$i - 1}]] findITerm QN]
    set net [$previous getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${index}_$i"]
      $previous connect $net
    }
    [[lindex $members $i] findITerm SI] connect $net
  }

  # Drive scan_out from the last flop, in place of its tie cell
  set last_qn [[lindex $members end] findITerm QN]
  set last_net [$last_qn getNet]
  if {$last_net eq "NULL"} {
    set last_net [odb::dbNet_create $block "scan_chain${index}_out"]
    $last_qn connect $last_net
  }
  set out_net [port_net "scan_out\[$index\]" output]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $last_net
  } else {
    set tie_net $out_net
    [$block findBTerm "scan_out\[$index\]"] disconnect
    [$block findBTerm "scan_out\[$index\]"] connect $last_net
  }
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]] && [llength [$tie_net getITerms]] == 1
          && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach entry $chain_report {
  puts $report [format "chain %2d  %-40s %5d flops" {*}$entry]
}
close $report
puts "Scan: $chain_count chains stitched over $flop_count flops"
foreach entry $chain_report {
  puts [format "  chain %2d  %-40s %5d flops" {*}$entry]
}
