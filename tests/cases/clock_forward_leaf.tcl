# Forwarded clock driver fed from a leaf net of the register tree, as the tree builder left it
set case_net [get_nets -of_objects [get_pins {g_lane[2].u_lane.site_tx_valid$_DFF_P_/CLK}]]
set driver_pin [get_pins u_core_clock_out.u_buf/A]
disconnect_pin [get_nets -of_objects $driver_pin] $driver_pin
connect_pin $case_net $driver_pin
