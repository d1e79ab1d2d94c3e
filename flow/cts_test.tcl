source [file join [file dirname [info script]] setup.tcl]
grade_settings cts_test
source [file join [file dirname [info script]] clock_tools.tcl]
set_thread_count $::threads
suppress_message STA 1212

read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}

# CORNERS
set timing_corners {SS FF}
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach lib [concat $::liberty($corner) $::macro_liberty] {
    read_liberty -corner $corner $lib
  }
}
set test_mode $::env(TEST_MODE)
read_db [file join $::dir(cts) $::design.odb]
set ::clock_tree_built 1
read_sdc $::sdc($test_mode)

# Wire model
source [file join $::platform setRC.tcl]
set_wire_rc -clock -layer M5
set_dont_use $::dont_use
set_routing_layers -signal M2-M7 -clock M5-M6
estimate_parasitics -placement

set block [ord::get_db_block]
set stage_dir $::dir(cts)
set clock_roots {clk_rx u_occ_rx clk_sys u_occ_sys clk_ring u_ring_mux}

if {$test_mode eq "shift"} {
  # TREES IN SHIFT
  # In shift every register runs on clk_scan, and the paths between domains
  # become paths within one clock. The rx and sys trees reach their flops
  # through the OCCs and the 350 ps root chains, while the ring tree has no
  # such chain, so it arrives about 280 ps early at SS and the crossings
  # from it miss hold by as much.
  proc ring_sinks {} {
    set block [ord::get_db_block]
    set sinks {}
    set pending [list [[[$block findInst u_ring_mux/u_clock_or] getFirstOutput] getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} {
          set output [[$inst getFirstOutput] getNet]
          if {$output ne "NULL"} {
            lappend pending $output
          }
        } else {
          dict set sinks [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"] {}
        }
      }
    }
    return $sinks
  }

  proc tree_means {corner} {
    set ring [ring_sinks]
    set ring_values {}
    set other_values {}
    dict for {pin corners} [clock_arrivals 1] {
      set pin [string map {\\ {}} $pin]
      if {![dict exists $corners $corner]} continue
      if {[dict exists $ring $pin]} {
        lappend ring_values [dict get $corners $corner]
      } else {
        lappend other_values [dict get $corners $corner]
      }
    }
    return [list [mean $ring_values] [mean $other_values] [llength $ring_values] [llength $other_values]]
  }

  lassign [tree_means SS] ring_mean other_mean ring_count other_count
  puts [format "Before: ring %.1f ps over %d sinks, rx and sys %.1f ps over %d sinks, at SS" \
          $ring_mean $ring_count $other_mean $other_count]

  # RING DELAY CHAIN
  # The chain sits on clk_scan ahead of the ring clock mux, so it delays the
  # mux's whole clk_scan side, its handshake flops too, and leaves func alone.
  proc feeds_ring_mux {inst} {
    if {[string match u_ring_mux/* [$inst getName]]} {
      return 1
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      return 0
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && ![feeds_ring_mux [$load getInst]]} {
        return 0
      }
    }
    return 1
  }

  proc ring_mux_loads {} {
    set loads {}
    foreach iterm [[[ord::get_db_block] findNet clk_scan] getITerms] {
      if {[$iterm isInputSignal] && [feeds_ring_mux [$iterm getInst]]} {
        lappend loads $iterm
      }
    }
    return $loads
  }

  # The estimate reads the long trees about 12% slower than extraction does,
  # while the chain's short wires read nearly true, so the chain aims at 90%
  # of the rx and sys mean.
  set target [expr {0.9 * $other_mean}]
  set delay_buffer BUFx4_ASAP7_75t_$::primary_tag
  set delay_sizes [lmap size {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8} { set size ${size}_ASAP7_75t_$::primary_tag }]
  lassign [[$block findInst u_ring_mux/u_b_gate/u_icg] getLocation] x y
  set net [$block findNet clk_scan]
  set step 0
  set last ""
  set previous $ring_mean
  set per_buffer 0
  while {$step < 40 && $ring_mean < $target} {
    # Once the first buffer has shown its delay, the chain grows in one go to
    # just short of the target, then by one buffer at a time.
    set count 1
    if {$per_buffer > 0} {
      set count [expr {max(1, int(($target - $ring_mean) / $per_buffer) - 1)}]
    }
    set before $ring_mean
    for {set i 0} {$i < $count} {incr i} {
      set last [insert_clock_buffer ring_scan_delay_$step $delay_buffer $net [ring_mux_loads] $x $y]
      incr step
    }
    estimate_parasitics -placement
    lassign [tree_means SS] ring_mean
    set per_buffer [expr {($ring_mean - $before) / $count}]
    set previous [expr {$ring_mean - $per_buffer}]
  }

  # Last buffer sized or removed
  if {$last ne ""} {
    set best [list none $previous]
    foreach size $delay_sizes {
      replace_cell [get_cells [$last getName]] $size
      estimate_parasitics -placement
      lassign [tree_means SS] ring_mean
      if {abs($ring_mean - $target) < abs([lindex $best 1] - $target)} {
        set best [list $size $ring_mean]
      }
    }
    lassign $best size ring_mean
    if {$size eq "none"} {
      remove_buffers [$last getName]
    } else {
      replace_cell [get_cells [$last getName]] $size
    }
    estimate_parasitics -placement
  }
  lassign [tree_means SS] ring_mean other_mean
  puts [format "After: ring %.1f ps, rx and sys %.1f ps, at SS, with %d chain buffers" \
          $ring_mean $other_mean [llength [get_cells -quiet ring_scan_delay_*]]]
  detailed_placement
  estimate_parasitics -placement
}

# HOLD IN TEST
# What skew is left between the trees in shift, and the ring's inputs on
# clk_scan in capture, are repaired here. In shift only the scan ports and
# ring_in, which has most of a clk_ring period to spare in func, take part.
# The other ports are taken out of this session only: their paths are closed
# in func, where a buffer would cost setup that this mode cannot see.
report_worst_slack -min
if {$test_mode eq "shift"} {
  set repaired_ports [get_ports {scan_in* scan_out* ring_in_*}]
  set_false_path -hold -from [lmap port [all_inputs] { if {$port in $repaired_ports} continue; set port }]
  set_false_path -hold -to [lmap port [all_outputs] { if {$port in $repaired_ports} continue; set port }]
}
repair_timing -hold -hold_margin $::hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_checks -path_delay min -format full_clock_expanded -group_path_count 3 > [file join $stage_dir hold_$test_mode.rpt]

# Database
write_db [file join $stage_dir $::design.odb]
