# PHY LANES
set rx_data [get_ports rx_data_*]

if {$mode eq "shift"} {
  # In shift the PHY's data keeps no phase to clk_scan, and the capture
  # flops load SI, since their next state does not depend on D while SE is
  # high (tests/proofs/shift_d.sh proves it from the Liberty function of
  # every scan master). The lanes are bounded as asynchronous inputs, to
  # one clk_rx period like the other asynchronous inputs.
  set_max_delay $::crossing_bound_ps -ignore_clock_latency -from $rx_data
  set_false_path -hold -from $rx_data
} else {
  lassign $::phy_window_ps window_min window_max
  budget input clk_rx $window_min $window_max $rx_data
  budget input clk_rx $window_min $window_max $rx_data -clock_fall -add_delay
}
