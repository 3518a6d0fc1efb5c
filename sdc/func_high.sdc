# F-high constraints

source /opt/signoff/sdc.tcl

# Clocks at the ports
create_clock -name pll_a -period 709.2 [get_ports pll_a_clk]
create_clock -name pll_b -period 1063.8 [get_ports pll_b_clk]
create_clock -name fill_clk -period 833.3 [get_ports fill_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Core clock at the mux output, forwarded on core_clk_out
set mux_output [get_pins -of_objects [get_cells -filter "ref_name =~ CKINVDC*" u_clock_mux*] -filter "direction == output"]
create_generated_clock -name core_clk -source [get_ports pll_a_clk] -master_clock pll_a -divide_by 1 -combinational $mux_output
create_generated_clock -name core_clk_out -source $mux_output -master_clock core_clk -divide_by 1 -combinational [get_ports core_clk_out]

# Uncertainty
set_clock_uncertainty -setup 21.3 [get_clocks {pll_a core_clk core_clk_out}]
set_clock_uncertainty -setup 32.0 [get_clocks pll_b]
set_clock_uncertainty -setup 25.0 [get_clocks fill_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Core clock pulse width
set_min_pulse_width -high 350 [get_clocks core_clk]
set_min_pulse_width -low 350 [get_clocks core_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan mode off
set_case_analysis 0 [get_ports scan_mode]

# Hold scan_clk low. It reaches only the scan leg of the clock mux and the
# test clock muxes, which scan_mode = 0 closes, and no clock is defined on it.
set_case_analysis 0 [get_ports scan_clk]

# Find the pll_b leg enable register, the last stage of its request synchronizer
set leg_b_enable [get_pins -of_objects [get_cells u_clock_mux*u_leg_b_sync*stage2*] -filter "direction == output"]

# Stop the pll_b leg. Only this enable is held, and only at 0, because the
# timer passes no rising edge through a clock gate whose enable is held at 1.
# A register with only an inverted output is held at 1 on that output.
set_case_analysis [expr {[get_name $leg_b_enable] eq "QN" ? 1 : 0}] $leg_b_enable

# Hold scan_en low in functional operation. The flow, the project's checks
# and sign-off all read this, and shift paths are repaired in scan_shift.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation, wider on the typical-only SRAM views
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# Site ports, from the mean core clock arrival. This leaves 403.9 ps for
# outputs (709.2 - 21.3 - 284) and 367.9 ps for inputs (709.2 - 21.3 - 320).
set core_reference [at_mean_arrival core_clk]
set_output_delay {*}$core_reference -max 284 [get_ports {site_tx_* site_fail*}]
set_output_delay {*}$core_reference -min 0 [get_ports {site_tx_* site_fail*}]
set_input_delay {*}$core_reference -max 320 [get_ports site_rx_*]
set_input_delay {*}$core_reference -min 0 [get_ports site_rx_*]

# Fill stream, 393.3 ps inside the block (833.3 - 25.0 - 415)
set fill_reference [at_mean_arrival fill_clk]
set_input_delay {*}$fill_reference -max 415 [get_ports {fill_tdata* fill_tuser* fill_tlast fill_tvalid}]
set_input_delay {*}$fill_reference -min 0 [get_ports {fill_tdata* fill_tuser* fill_tlast fill_tvalid}]
set_output_delay {*}$fill_reference -max 415 [get_ports fill_tready]
set_output_delay {*}$fill_reference -min 0 [get_ports fill_tready]

# Configuration ring, 5700 ps inside the block (10000 - 300 - 4000)
set ring_reference [at_mean_arrival ring_clk]
set_input_delay {*}$ring_reference -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_reference -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_reference -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_reference -min 0 [get_ports ring_out_*]

# Resets and rate select enter reset synchronizers and the mux synchronizers.
# Bound them to one pll_a period, the shortest functional period.
set_max_delay 709.2 -ignore_clock_latency -from [get_ports {core_rst_n fill_rst_n ring_rst_n core_clk_sel}]
set_false_path -hold -from [get_ports {core_rst_n fill_rst_n ring_rst_n core_clk_sel}]

# Scan ports carry no functional data, and scan_clk is not defined here.
# Bound them as asynchronous ports so that the stitched chains stay timed.
set_max_delay 709.2 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 709.2 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Fill FIFO crossings. Gray write pointer, flush request and tag store words
# into the core, retire pointer and flush acknowledge back. Every crossing is
# bounded to one pll_a period, within one period of either clock, so that a
# Gray pointer moves by at most one bit per capture and a held word settles
# before its qualifier leaves the synchronizer.
set_max_delay 709.2 -ignore_clock_latency -from [get_clocks fill_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fill_clk] -to [get_clocks core_clk]
set_max_delay 709.2 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fill_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fill_clk]

# Ring handshake. Request with held address and data into the core,
# acknowledge with held read data back, bounded as above.
set_max_delay 709.2 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 709.2 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Clock mux leg request into the pll_b synchronizer, bounded as above. The
# feedback from pll_b is constant here, because the pll_b leg is held off.
set_max_delay 709.2 -ignore_clock_latency -from [get_clocks pll_a] -to [get_clocks pll_b]
set_false_path -hold -from [get_clocks pll_a] -to [get_clocks pll_b]
