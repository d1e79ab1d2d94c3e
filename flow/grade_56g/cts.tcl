# REPAIR MARGINS
# The grade's 50 ps less period leaves release 1.x's flow 10 ps short of
# setup after the tree, so repair aims 20 ps above it.
set ::setup_margin 20

# RX RISE AND FALL
# Each buffer of the rx tree passes a fall later than a rise, and release
# 1.2's rx leaves saw the fall 19.9 ps after the rise at SS. That takes as
# much from the setup of the rising-edge capture flops, whose data the PHY
# launches on the fall. An inverter pair passes both edges alike, so the
# delay chain at the tree's root is built from INVx2 pairs instead of
# buffers, and pairs are added until the mean arrival is back on target.
proc ::split_clock_buffer {inst inverter} {
  set block [ord::get_db_block]
  set input [[$inst findITerm A] getNet]
  set output [[$inst getFirstOutput] getNet]
  lassign [$inst getLocation] x y
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set middle [odb::dbNet_create $block ${name}_pair]
  $middle setSigType CLOCK
  set master [[ord::get_db] findMaster $inverter]
  set first [odb::dbInst_create $block $master ${name}_inv0]
  set second [odb::dbInst_create $block $master ${name}_inv1]
  [$first findITerm A] connect $input
  [$first findITerm Y] connect $middle
  [$second findITerm A] connect $middle
  [$second findITerm Y] connect $output
  foreach cell [list $first $second] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}

proc ::rx_edge_means {} {
  sta::find_timing_cmd 1
  set rises {}
  set falls {}
  foreach pin [all_registers -clock_pins] {
    if {![string match *u_capture/* [get_full_name $pin]]} continue
    foreach transition {rise fall} {
      set times {}
      foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ clk_rx ([v^]) \(clock prop} [$path tag] -> mark]} continue
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          lappend times [expr {([$path arrival] - [[sta::find_clock clk_rx] time $edge]) * 1e12}]
        }
        $paths finish
      }
      if {[llength $times]} {
        lappend [expr {$transition eq "rise" ? "rises" : "falls"}] \
          [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
      }
    }
  }
  if {![llength $rises] || ![llength $falls]} {
    error "no rx capture flop has a clk_rx arrival"
  }
  return [list [mean $rises] [mean $falls] [llength $rises]]
}

proc ::grade_cts_tree {} {
  set block [ord::get_db_block]
  set inverter INVx2_ASAP7_75t_$::primary_tag
  lassign [rx_edge_means] rise fall count
  puts [format "rx capture flops: rise %.1f ps, fall %.1f ps at SS, estimated, %d flops" $rise $fall $count]

  set split 0
  foreach inst [$block getInsts] {
    if {[string match clk_rx_delay_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      split_clock_buffer $inst $inverter
      incr split
    }
  }
  estimate_parasitics -placement

  # Pairs at the root until the mean arrival reaches the target
  set root_gate [$block findInst [dict get $::clock_roots clk_rx]/u_clock_or]
  set root_net [[$root_gate getFirstOutput] getNet]
  lassign [$root_gate getLocation] x y
  set target [expr {350.0 / [dict get $::extraction_ratio clk_rx]}]
  set arrival [mean [dict get [clock_arrivals] [list clk_rx SS]]]
  set added 0
  while {$added < 8 && $arrival < $target} {
    set loads [lmap iterm [$root_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set buffer [insert_clock_buffer clk_rx_pair_$added BUFx2_ASAP7_75t_$::primary_tag $root_net $loads $x $y]
    split_clock_buffer $buffer $inverter
    estimate_parasitics -placement
    set previous $arrival
    set arrival [mean [dict get [clock_arrivals] [list clk_rx SS]]]
    incr added
  }
  lassign [rx_edge_means] rise fall count
  puts [format "rx delay chain: %d buffers split into inverter pairs, %d pairs added, mean arrival %.1f ps for a target of %.1f" \
          $split $added $arrival $target]
  puts [format "rx capture flops: rise %.1f ps, fall %.1f ps at SS, estimated" $rise $fall]
  balance_rx_edges $root_net $target
}

# RX EDGE BALANCE
# The pairs pass both edges alike, but the OCC's gate and mux and every
# buffer of the tree below still pass a fall later than a rise (8.2 ps at
# lane 0's capture flops at SS in run g56-r2, extracted). A weaker inverter at
# the end of the chain slows its rising output into the tree's load more than
# its falling one, so its size is chosen for the least gap at the capture
# flops. It also adds delay, which the pairs nearest the root give back.
proc ::chain_end {root_net} {
  set net $root_net
  set last ""
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match clk_rx_*_inv* [$inst getName]]} {
        set next $inst
      }
    }
    if {$next eq ""} break
    set last $next
    set net [[$next getFirstOutput] getNet]
  }
  return $last
}

proc ::remove_root_pair {root_net end} {
  set block [ord::get_db_block]
  set first ""
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [string match clk_rx_*_inv0 [[$iterm getInst] getName]]} {
      set first [$iterm getInst]
    }
  }
  if {$first eq ""} {
    return 0
  }
  set middle [[$first getFirstOutput] getNet]
  set second [[lindex [lmap iterm [$middle getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0] getInst]
  if {$second eq $end} {
    return 0
  }
  set output [[$second getFirstOutput] getNet]
  set loads [lmap iterm [$output getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  odb::dbInst_destroy $first
  odb::dbInst_destroy $second
  foreach load $loads {
    $load connect $root_net
  }
  odb::dbNet_destroy $middle
  odb::dbNet_destroy $output
  return 1
}

proc ::balance_rx_edges {root_net target} {
  set end [chain_end $root_net]
  set best ""
  foreach size {INVx2 INVx1 INVxp67} {
    $end swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$::primary_tag]
    estimate_parasitics -placement
    lassign [rx_edge_means] rise fall count
    puts [format "rx chain end %s %s: rise %.1f ps, fall %.1f ps at SS, estimated" [$end getName] $size $rise $fall]
    if {$best eq "" || abs($fall - $rise) < abs([lindex $best 1])} {
      set best [list $size [expr {$fall - $rise}]]
    }
  }
  $end swapMaster [[ord::get_db] findMaster [lindex $best 0]_ASAP7_75t_$::primary_tag]
  estimate_parasitics -placement

  set removed 0
  set arrival [mean [dict get [clock_arrivals] [list clk_rx SS]]]
  while {$arrival > $target} {
    if {![remove_root_pair $root_net $end]} break
    estimate_parasitics -placement
    set before $arrival
    set arrival [mean [dict get [clock_arrivals] [list clk_rx SS]]]
    incr removed
    puts [format "rx chain: pair removed, mean arrival %.1f ps" $arrival]

    # Put back a pair that leaves the mean further from the target
    if {abs($arrival - $target) > abs($before - $target)} {
      set root_gate [lindex [lmap iterm [$root_net getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }] 0]
      lassign [$root_gate getLocation] x y
      set loads [lmap iterm [$root_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
      set buffer [insert_clock_buffer clk_rx_pair_back BUFx2_ASAP7_75t_$::primary_tag $root_net $loads $x $y]
      split_clock_buffer $buffer INVx2_ASAP7_75t_$::primary_tag
      estimate_parasitics -placement
      set arrival [mean [dict get [clock_arrivals] [list clk_rx SS]]]
      incr removed -1
      puts [format "rx chain: pair put back, mean arrival %.1f ps" $arrival]
      break
    }
  }
  lassign [rx_edge_means] rise fall count
  puts [format "rx chain end %s, %d pairs removed, mean arrival %.1f ps for a target of %.1f" [lindex $best 0] $removed $arrival $target]
  puts [format "rx capture flops: rise %.1f ps, fall %.1f ps at SS, estimated" $rise $fall]
}
