# Before the clock tree

# Estimate clock wires on M5, which the tree uses, in place of the platform's
# single value for every layer
set_wire_rc -clock -layer M5

# Leave the macro clock pins on the tree. The tree builder balances them
# against the registers, and buffers hung on leaf nets afterwards came 40 to
# 60 ps late at the far macros.

# Give scan_clk a tree as well. In scan shift it reaches the core registers
# through the scan leg of the clock mux and the fill, ring and clock mux
# registers through their test clock muxes, so the scan-only branches are
# balanced against the core tree here, which func_high alone never asks for.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
