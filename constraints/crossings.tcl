# CROSSING BOUNDS
# Bounds the paths into or out of the given registers from or to every clock
# but their own. Registers are grouped by the clock at their clock pin, which
# changes with the mode, so that no path inside one clock is touched.
proc bound_crossing {side registers reason} {
  set groups {}
  foreach register $registers {
    set instance [get_full_name $register]
    set clock_pin [get_pins -quiet $instance/CLK]
    if {$clock_pin eq ""} continue
    set clocks [lsort [lmap clock [get_property $clock_pin clocks] { get_name $clock }]]
    if {$clocks eq ""} continue
    dict lappend groups $clocks $register
  }
  dict for {own members} $groups {
    set others [lmap clock [all_clocks] {
      if {[get_name $clock] in $own} continue
      set clock
    }]
    if {![llength $others]} continue

    # Each crossing keeps a bound of one clk_rx period and loses its hold
    # check, for the reason that the caller gives.
    if {$side eq "into"} {
      set pins [lmap member $members { get_pins [get_full_name $member]/D }]
      set_max_delay $::crossing_bound_ps -ignore_clock_latency -comment $reason -from $others -to $pins
      set_false_path -hold -comment $reason -from $others -to $pins
    } else {
      set_max_delay $::crossing_bound_ps -ignore_clock_latency -comment $reason -from $members -to $others
      set_false_path -hold -comment $reason -from $members -to $others
    }
  }
}

# ASYNCHRONOUS INPUTS
set resets [get_ports {rst_rx_n rst_sys_n rst_ring_n}]

# Each reset is asserted at once and released through its domain's reset
# synchronizer, and in test it drives the domain's resets directly. The bound
# keeps its tree within one clk_rx period. The pin has no clock, so it has
# no hold check.
set_max_delay $::crossing_bound_ps -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# test_capture enters each OCC through a two-flop synchronizer.
set_max_delay $::crossing_bound_ps -ignore_clock_latency -from [get_ports test_capture]
set_false_path -hold -from [get_ports test_capture]

# SYNCHRONIZERS
bound_crossing into [get_cells {*/stage1_reg u_ring_mux/b_stage1_reg}] \
  "first stage of a two-flop synchronizer, bounded to one clk_rx period so that Gray pointer bits stay in order"

# RECORD FIFOS
bound_crossing from [get_cells u_fifo*/entry*_reg] \
  "FIFO entry, read only after its write pointer has passed the synchronizers"

# REGISTER BRIDGES
bound_crossing into [get_cells {u_*_bridge/far_write_reg u_*_bridge/far_addr*_reg u_*_bridge/far_wdata*_reg}] \
  "request fields, held by the ring node until done and loaded after the request toggle has passed its synchronizer"
bound_crossing into [get_cells {u_*_bridge/rdata[*]_reg u_*_bridge/error_reg}] \
  "read data, held in the far domain and loaded after the acknowledge toggle has passed its synchronizer"

# OCC CAPTURE SELECT
bound_crossing into [get_cells {u_occ_*/window[1]_reg}] \
  "TEST_CAPTURE register, static from the scan load to the end of the capture"
