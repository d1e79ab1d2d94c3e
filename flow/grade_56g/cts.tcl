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
}
