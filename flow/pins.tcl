# Pins by edge

source $::env(FLOW_DIR)plan.tcl

proc port_range {name first last} {
  set ports {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend ports "$name\[$bit\]"
  }
  return $ports
}

proc constrain_pins {names region} {
  set ports [get_ports $names]
  set_io_pin_constraint -pin_names $ports -region $region
  set_io_pin_constraint -pin_names $ports -group -order
}

# Site ports on the west edge, one band per lane above the keep-out, lane 0 lowest
set band [expr {($core_height - $keepout) / $sites}]
for {set lane 0} {$lane < $sites} {incr lane} {
  set names [concat \
    [port_range site_tx_data [expr {64 * $lane}] [expr {64 * $lane + 63}]] \
    [list "site_tx_valid\[$lane\]" "site_tx_last\[$lane\]" "site_fail\[$lane\]" \
          "site_rx_valid\[$lane\]" "site_rx_last\[$lane\]"] \
    [port_range site_rx_data [expr {64 * $lane}] [expr {64 * $lane + 63}]]]
  set bottom [expr {$core_y + $keepout + $lane * $band + 1}]
  set top [expr {$bottom + $band - 2}]
  constrain_pins $names [format "left:%.2f-%.2f" $bottom $top]
}

# Fill stream on the north edge, over the FIFO row
set names [concat [port_range fill_tdata 0 255] [port_range fill_tuser 0 1] \
  [list fill_tlast fill_tvalid fill_tready]]
set west [expr {$core_x + $fifo_x - $channel}]
set east [expr {$west + $fifo_row_width}]
constrain_pins $names [format "top:%.2f-%.2f" $west $east]

# Ring, scan, resets and rate select on the east edge
set names [concat [port_range ring_in_data 0 7] ring_in_valid [port_range ring_out_data 0 7] ring_out_valid \
  scan_mode scan_en [port_range scan_in 0 15] [port_range scan_out 0 15] \
  core_rst_n fill_rst_n ring_rst_n core_clk_sel]
set middle [expr {$core_y + $core_height / 2}]
constrain_pins $names [format "right:%.2f-%.2f" [expr {$middle - 30}] [expr {$middle + 30}]]

# Clocks on the south edge, beside the keep-out
set names {pll_a_clk pll_b_clk scan_clk fill_clk ring_clk core_clk_out}
set west [expr {$core_x + $keepout + 2}]
constrain_pins $names [format "bottom:%.2f-%.2f" $west [expr {$west + 12}]]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude [format "left:0-%.2f" [expr {$core_y + $keepout}]] \
  -exclude [format "bottom:0-%.2f" [expr {$core_x + $keepout}]]
