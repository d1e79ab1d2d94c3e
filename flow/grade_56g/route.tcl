# REPAIR MARGINS
set ::setup_margin 20

# PHY HOLD MARGIN
# The lanes' hold at FF is the thinnest in func and capture, and sign-off's
# reference register can move their budget by 5 ps. During repair the lanes'
# earliest arrival is taken 10 ps before the window, so that repair leaves
# them 20 ps, and the window's own value comes back for the reports. The
# lanes' setup has over 100 ps to give.
proc ::rx_window_min {offset} {
  lassign $::phy_window_ps window_min window_max
  set rx_data [get_ports rx_data_*]
  budget input clk_rx [expr {$window_min + $offset}] $window_max $rx_data
  budget input clk_rx [expr {$window_min + $offset}] $window_max $rx_data -clock_fall -add_delay
}

proc ::grade_route_repair {} {
  rx_window_min -10
}

proc ::grade_route_repaired {} {
  rx_window_min 0
}
