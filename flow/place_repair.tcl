# Setup repair after placement

# Buffer the shift enable like the other inputs. The functional constraints
# hold it at 0, so port buffering and design repair pass it by, and the
# 30,000 shift enables on its tree reached 463 ps of slew on one routed
# layout, against a limit of 320 ps. A margin of 40% leaves room for what
# routing adds.
unset_case_analysis [get_ports scan_en]
insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net scan_en -buffer_name input_scan_en
estimate_parasitics -placement
repair_design -slew_margin 40
set_case_analysis 0 [get_ports scan_en]

# Buffer ring_rst_n, which port buffering leaves on its four reset pins
insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net ring_rst_n -buffer_name input_ring_rst_n

# Repair setup, keeping the port buffers
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal
report_worst_slack -max
