# SPEED GRADE
# The clk_rx period, the PHY window after each clk_rx edge and the bound of
# the crossings and asynchronous inputs follow the speed grade. A signoff
# configuration sets them as mode variables, and the flow passes the same
# values in the environment. Without them the 53G grade of release 1.x
# stands: 903 ps, 30 to 200 ps and 900 ps.
proc grade_setting {name default} {
  if {[info exists ::$name]} { return [set ::$name] }
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}
set ::rx_period_ps      [grade_setting RX_PERIOD_PS 903]
set ::phy_window_ps     [grade_setting PHY_WINDOW_PS {30 200}]
set ::crossing_bound_ps [grade_setting CROSSING_BOUND_PS 900]

# CLOCKS
set clock_period(clk_rx)   $::rx_period_ps
set clock_period(clk_sys)  1000
set clock_period(clk_ring) 5000
set clock_period(clk_scan) 10000

set mode_clocks(func)    {clk_rx clk_sys clk_ring}
set mode_clocks(shift)   {clk_scan}
set mode_clocks(capture) {clk_rx clk_sys clk_scan}

foreach clock $mode_clocks($mode) {
  create_clock -name $clock -period $clock_period($clock) [get_ports $clock]
  set_clock_uncertainty -setup [expr {ceil(0.03 * $clock_period($clock) * 10) / 10.0}] [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE PINS
set test_mode_value [dict get {func 0 shift 1 capture 1} $mode]
set scan_en_value   [dict get {func 0 shift 1 capture 0} $mode]

# test_mode is static in each mode. It sets the ring clock mux and the
# reset bypass, and the OCC gates follow it.
set_case_analysis $test_mode_value [get_ports test_mode]

# scan_en selects clk_scan at the OCCs and SI at the scan flops. The tester
# changes it only while clk_scan is low, so each mode holds one value.
set_case_analysis $scan_en_value [get_ports scan_en]

# IDLE CLOCKS
foreach clock {clk_rx clk_sys clk_ring clk_scan} {
  if {$clock in $mode_clocks($mode)} continue
  # A clock that the mode does not use is timed as stopped low. Its only
  # registers are the OCCs' own and the ring clock mux's other side, which
  # the modes that run it time, and every tree is closed to it here.
  set_case_analysis 0 [get_ports $clock]
}

if {$mode ne "func"} {
  # In test the ring clock mux has handed over to clk_scan, and clk_ring is
  # stopped, so the request into its clk_scan side stays high. The handover
  # itself happens between modes.
  set_case_analysis 1 [get_pins u_ring_mux/b_stage1_reg/D]
}
