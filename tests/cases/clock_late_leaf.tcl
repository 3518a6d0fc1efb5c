# Leaf clock net of one register loaded with 400 fF, as behind a misplaced leaf buffer
set case_net [get_nets -of_objects [get_pins {g_lane[2].u_lane.site_tx_valid$_DFF_P_/CLK}]]
set_load -pin_load 400 $case_net
