# SCAN PORTS
# No chain crosses a domain, so each scan port is timed on the clock of the
# register at its end of the chain. Falling-edge flops lead their chain, and
# a port at such a flop is timed from the falling edge.
proc chain_clock {port fallback} {
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $ends {
    if {[$pin is_top_level_port]} continue
    set instance [get_full_name [get_cells -quiet -of_objects $pin]]
    set clock_pin [get_pins -quiet $instance/CLK]
    if {$clock_pin eq ""} continue
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks]} { return [list [get_name [lindex $clocks 0]] [register_edge $clock_pin]] }
  }
  return [list $fallback rise]
}

proc register_edge {clock_pin} {
  set edge rise
  set edges [[lindex [$clock_pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set timing_edge [$edges next]
    if {[$timing_edge role] ne "Reg Clk to Q"} continue
    if {[[lindex [$timing_edge timing_arcs] 0] from_edge_name] eq "fall"} { set edge fall }
  }
  $edges finish
  return $edge
}

# Placement sets these again once it has stitched the chains.
proc scan_port_budgets {fallback} {
  set scan_ports {}
  foreach port [get_ports {scan_in* scan_out*}] {
    dict lappend scan_ports [chain_clock $port $fallback] $port
  }
  dict for {key ports} $scan_ports {
    lassign $key clock edge
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set edge_flag [expr {$edge eq "fall" ? "-clock_fall" : ""}]
    set inputs [lmap port $ports { if {[get_property $port direction] ne "input"} continue; set port }]
    set outputs [lmap port $ports { if {[get_property $port direction] eq "input"} continue; set port }]
    if {[llength $inputs]} { budget input $clock 0 $half $inputs {*}$edge_flag }
    if {[llength $outputs]} { budget output $clock 0 $half $outputs {*}$edge_flag }
  }
}

scan_port_budgets [expr {$mode eq "func" ? "clk_rx" : "clk_scan"}]

# MODE PINS
if {$mode ne "func"} {
  budget input clk_scan 0 5000 [get_ports {test_mode scan_en}]
}
