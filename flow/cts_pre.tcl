# Before the clock tree

# Estimate clock wires on M5, which the tree uses, in place of the platform's
# single value for every layer
set_wire_rc -clock -layer M5

# Disconnect the macro clock pins, so that the tree builder does not put the
# macros on a tree of their own, ahead of the registers
set block [ord::get_db_block]
upvar #0 macro_clock_pins held
set held {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "CLOCK"} {
      continue
    }
    lappend held [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $held] macro clock pins disconnected"

# Give scan_clk a tree as well. In scan shift it reaches the core registers
# through the scan leg of the clock mux and the fill, ring and clock mux
# registers through their test clock muxes, so the scan-only branches are
# balanced against the core tree here, which func_high alone never asks for.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
