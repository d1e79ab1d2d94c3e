# REPAIR MARGINS
set ::setup_margin 20

# PHY HOLD MARGIN
# The lanes' hold at FF is the thinnest in func and capture, and sign-off's
# reference register can move their budget by 5 ps. Repair therefore sees
# their earliest arrival 6 ps before the window, which shares the window
# about evenly between setup at SS and hold at FF, since a hold buffer costs
# SS setup about 1.7 times its FF delay. A port's referenced input delay
# can't be replaced, so the tighter minimum is added beside the window's and
# stays for the stage's later reports.
proc ::grade_route_repair {} {
  lassign $::phy_window_ps window_min window_max
  set rx_data [get_ports rx_data_*]
  set early [expr {$window_min - 6}]
  set_input_delay {*}[at_mean_arrival clk_rx] -min $early $rx_data -add_delay
  set_input_delay {*}[at_mean_arrival clk_rx] -min $early $rx_data -clock_fall -add_delay
  puts "PHY hold margin: rx_data earliest arrival $early ps during repair"
}
