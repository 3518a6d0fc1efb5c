# Pectolite-SDE, the specification's limits
kind = "block"
kit = "asap7"

# Planned size is about 85,000 synthesized cells; this ceiling is twice that
cells = 170000

# Static IR drop within 3% on each rail
[limits]
ir_drop_pct = 3

# Signal routing on M1 to M7
[routing]
top_layer = "M7"

# Power assumed for each SRAM macro
[power.macro_mw]
fakeregfile_64x64 = 2.5
fakeram_256x64 = 2.5
fakeram7_64x256 = 2.5
fakeram_256x128 = 2.5

# Core clock in F-high, 1.41 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func_high"]
period_ns = 0.7092
uncertainty_ns = [0.008, 0.0213]

# Core clock in F-low, 940 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func_low"]
period_ns = 1.0638
uncertainty_ns = [0.008, 0.0320]

# Channel PLL outputs at the clock mux
[[timing.clock]]
name = ["pll_a"]
modes = ["func_high", "func_low"]
period_ns = 0.7092
uncertainty_ns = [0.008, 0.0213]

[[timing.clock]]
name = ["pll_b"]
modes = ["func_high", "func_low"]
period_ns = 1.0638
uncertainty_ns = [0.008, 0.0320]

# Fill stream, 1.2 GHz
[[timing.clock]]
name = ["fill_clk"]
modes = ["func_high", "func_low"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.0250]

# Configuration ring, 100 MHz
[[timing.clock]]
name = ["ring_clk"]
modes = ["func_high", "func_low"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift, 100 MHz
[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Site ports to the serializers, F-high
[[timing.port]]
name = ["site_*"]
modes = ["func_high"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.284]

# Site ports to the serializers, F-low
[[timing.port]]
name = ["site_*"]
modes = ["func_low"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.425]

# Fill stream data and ready
[[timing.port]]
name = ["fill_t*"]
modes = ["func_high", "func_low"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]

# Configuration ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func_high", "func_low"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Sustained payload share of 15 words in 16 on every site, 84.6 Gb/s at 1.41 GHz
[[goal]]
figure = "bench_site_payload_per_kcycle"
min = 937.5

# Outline fixed at RTL freeze: 60% starting utilization at 1.2:1, die 266.436 x 222.750 um
[[goal]]
figure = "die_area_um2"
max = 59350
