include = "signoff/pectolite_sde.limits.toml"
design = "design.json"

[files]
synth = "build/pectolite_sde/synth.v"
def = "build/pectolite_sde/final.def"
gds = "build/pectolite_sde/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

# Modes, main mode first
[[mode]]
name = "func_high"
sdc = ["sdc/func_high.sdc"]

[[mode]]
name = "func_low"
sdc = ["sdc/func_low.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/scan_shift.sdc"]

# Every crossing and asynchronous input is bounded to one pll_a period
[timing]
max_delay_ns = 0.7092

# Scan ports in shift, half the scan_clk period outside the block. The
# functional data ports are held by the tester and get the same budget.
[[timing.port]]
name = ["scan_in*", "scan_out*", "site_*", "fill_t*", "ring_in_*", "ring_out_*"]
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port is driven by a mid-size buffer and loaded by a short route
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Clock mux
[[crossing]]
scheme = "synchroniser"
from = ["core_clk_sel"]
reason = "rate select from an outside pin, synchronized on the pll_a leg"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.leg_b_request*"]
reason = "pll_b leg request, synchronized on pll_b"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.u_leg_b_sync.stage2*"]
reason = "pll_b leg enable fed back into the pll_a leg, so that one leg stops before the other starts"

# Fill FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_fill_write.write_pointer_gray*", "u_ingress.u_dispatch.retire_pointer_gray*"]
reason = "Gray-coded write and retire pointers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_dispatch.flush_request*", "u_ingress.u_fill_write.flush_ack*"]
reason = "flush handshake levels that clear the pointers after a reset"

# The FIFO words cross inside the two-clock register file macros, where the
# crossing search does not look, so only the tag store is listed
[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_tags.entry*"]
reason = "FIFO tags, read only once the synchronized write pointer has passed their entry"

# Configuration ring
[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_ring_node.request*", "u_config.u_regs.acknowledge*"]
reason = "four-phase ring request and core acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_ring_node.overrun"]
reason = "sticky ring overrun flag, read by the core through a synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_ring_node.address*", "u_config.u_ring_node.command_write*", "u_config.u_ring_node.frame_data*", "u_config.u_regs.read_data*"]
reason = "command, address, write data and read data, held for the whole handshake"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fill_rst_n", "ring_rst_n"]
modes = ["func_high", "func_low"]
reason = "outside resets, asserted at once and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fill_rst_n", "ring_rst_n"]
modes = ["scan_shift"]
reason = "in shift the reset synchronizers run on scan_clk and scan mode holds the clock mux resets"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location during layout"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2*"]
reason = "the core's own synchronized reset, which releases the fill and ring copies of the core reset only after the core has left reset"

# Chip-level supply connections on the M9 straps, 43.2 um apart on each rail
# and staggered by 21.6 um between VDD and VSS; none over the keep-out
[power]
sources.VDD = [["M9", 28.96, 64.8], ["M9", 28.96, 108.0], ["M9", 28.96, 151.2], ["M9", 28.96, 194.4], ["M9", 72.16, 21.6], ["M9", 72.16, 64.8], ["M9", 72.16, 108.0], ["M9", 72.16, 151.2], ["M9", 72.16, 194.4], ["M9", 115.36, 21.6], ["M9", 115.36, 64.8], ["M9", 115.36, 108.0], ["M9", 115.36, 151.2], ["M9", 115.36, 194.4], ["M9", 158.56, 21.6], ["M9", 158.56, 64.8], ["M9", 158.56, 108.0], ["M9", 158.56, 151.2], ["M9", 158.56, 194.4], ["M9", 201.76, 21.6], ["M9", 201.76, 64.8], ["M9", 201.76, 108.0], ["M9", 201.76, 151.2], ["M9", 201.76, 194.4], ["M9", 244.96, 21.6], ["M9", 244.96, 64.8], ["M9", 244.96, 108.0], ["M9", 244.96, 151.2], ["M9", 244.96, 194.4]]
sources.VSS = [["M9", 47.36, 43.2], ["M9", 47.36, 86.4], ["M9", 47.36, 129.6], ["M9", 47.36, 172.8], ["M9", 47.36, 216.0], ["M9", 90.56, 43.2], ["M9", 90.56, 86.4], ["M9", 90.56, 129.6], ["M9", 90.56, 172.8], ["M9", 90.56, 216.0], ["M9", 133.76, 43.2], ["M9", 133.76, 86.4], ["M9", 133.76, 129.6], ["M9", 133.76, 172.8], ["M9", 133.76, 216.0], ["M9", 176.96, 43.2], ["M9", 176.96, 86.4], ["M9", 176.96, 129.6], ["M9", 176.96, 172.8], ["M9", 176.96, 216.0], ["M9", 220.16, 43.2], ["M9", 220.16, 86.4], ["M9", 220.16, 129.6], ["M9", 220.16, 172.8], ["M9", 220.16, 216.0]]
