# Scan shift constraints

source /opt/signoff/sdc.tcl

# Scan clock, which reaches every register through the clock muxes
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Scan clock forwarded on core_clk_out through the scan leg of the clock mux
create_generated_clock -name core_clk_out -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 -combinational [get_ports core_clk_out]

# Uncertainty
set_clock_uncertainty -setup 300 [get_clocks {scan_clk core_clk_out}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk core_clk_out}]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan mode on, which gives every register scan_clk
set_case_analysis 1 [get_ports scan_mode]

# Hold the shift enable on
set_case_analysis 1 [get_ports scan_en]

# Hold both PLL clocks low. Scan mode resets the mux control, which closes
# both PLL legs, but the timer cannot see a value held in a register.
set_case_analysis 0 [get_ports {pll_a_clk pll_b_clk}]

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

# Scan ports, 4700 ps inside the block (10000 - 300 - 5000)
set scan_reference [at_mean_arrival scan_clk]
set_input_delay {*}$scan_reference -max 5000 [get_ports scan_in*]
set_input_delay {*}$scan_reference -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_reference -max 5000 [get_ports scan_out*]
set_output_delay {*}$scan_reference -min 0 [get_ports scan_out*]

# Functional data ports are held by the tester during shift and their
# outputs are not strobed. Give them the scan budget so that every path to
# and from them stays timed.
set_input_delay {*}$scan_reference -max 5000 [get_ports {site_rx_* fill_tdata* fill_tuser* fill_tlast fill_tvalid ring_in_*}]
set_input_delay {*}$scan_reference -min 0 [get_ports {site_rx_* fill_tdata* fill_tuser* fill_tlast fill_tvalid ring_in_*}]
set_output_delay {*}$scan_reference -max 5000 [get_ports {site_tx_* site_fail* fill_tready ring_out_*}]
set_output_delay {*}$scan_reference -min 0 [get_ports {site_tx_* site_fail* fill_tready ring_out_*}]

# Resets and rate select stay asynchronous in shift. Bound them as in the
# functional modes.
set_max_delay 709.2 -ignore_clock_latency -from [get_ports {core_rst_n fill_rst_n ring_rst_n core_clk_sel}]
set_false_path -hold -from [get_ports {core_rst_n fill_rst_n ring_rst_n core_clk_sel}]
