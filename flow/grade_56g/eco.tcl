# HOLD MARGIN
# Shift hold at FF read 2 ps at sign-off in release 1.x after repair to
# 10 ps, on the scan inputs and the register bridges' read data, so the
# grade's shift repair aims 5 ps higher. The capture session keeps 10 ps,
# since its hold buffers on the PHY lanes would cost their setup at SS.
proc ::grade_eco_repair {mode} {
  set ::hold_margin [expr {$mode eq "shift" ? 15 : 10}]
  if {$mode eq "shift"} {
    free_gate_enables
    fast_corner_budgets
  }
}

# SHIFT HOLD AT THE SCAN AND RING INPUTS
# The budgets count from the register nearest the mean clock arrival, which
# this session picks over both corners and sign-off at each corner alone. In
# g56-r5 that put sign-off's FF launch 1.8 ps earlier than repair's, at
# scan_in[5] and ring_in_valid. The inputs that shift repairs therefore get
# their minimum delay a second time from sign-off's FF register, and hold
# takes the earlier arrival. Shift setup has over 25 ps to spare.
proc ::fast_reference {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name FF]} continue
    lappend ranked [list [expr {abs([dict get $rising $name FF] - [dict get $means FF])}] [sta::get_full_name $pin] $pin]
  }
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

proc ::fast_corner_budgets {} {
  set reference [fast_reference clk_scan]
  set count 0
  foreach port [get_ports {scan_in* ring_in_*}] {
    if {[get_property $port direction] ne "input"} continue
    set edge_flag {}
    if {[string match scan_in* [get_full_name $port]]} {
      lassign [chain_clock $port clk_scan] clock edge
      if {$edge eq "fall"} { set edge_flag -clock_fall }
    }
    set_input_delay -clock clk_scan -reference_pin $reference {*}$edge_flag -min 0 -add_delay $port
    incr count
  }
  puts "Shift repair: $count inputs also timed from [get_full_name $reference], nearest the FF mean of clk_scan"
}

# SHIFT HOLD BEHIND CLOCK GATES
# With SE held at 1 the kit's ICGs pass no rising edge in OpenSTA, so in
# shift the registers and RAMs behind the functional clock gates drop out of
# hold repair, while sign-off times them (g56-r4: -4.1 ps at FF into a log
# RAM's write data). For repair scan_en is held at every load of its buffer
# tree but the gates, whose SE is left unknown.
proc ::enable_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]] || [string match HB* [get_property $cell ref_name]]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend loads {*}[enable_loads [get_nets -of_objects $output]]
      }
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

proc ::free_gate_enables {} {
  set gates {}
  set others {}
  foreach pin [enable_loads [get_nets scan_en]] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend gates $pin
    } else {
      lappend others $pin
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $others
  puts "Shift repair: scan_en held at [llength $others] loads, [llength $gates] clock gates left free"
}

proc ::grade_eco_repaired {mode} {
  if {$mode eq "capture"} {
    phy_window_balance
  }
}

# PHY WINDOW
# Each capture flop's window is shared by the delay cells on its own lane
# bit: hold at FF against setup at SS, on the extracted layout. A buffer
# costs SS setup about twice what it gives FF hold. Repair adds hold buffers
# but never takes one out for setup, and those before the input buffer serve
# both flops of the bit. So a flop short of hold gets a buffer at its D pin
# where its setup can pay, and on a flop short of setup the nearest hold
# buffer of its path is made faster (RVT to LVT to SLVT) or taken out, where
# every flop behind it keeps its hold, or, where it drives the D pins of
# both flops of the bit, bypassed for this one. A flop short of hold first has a
# buffer of its path made slower, where every flop behind it keeps its
# setup, else it gets a new one at its D pin, as slow as its setup can pay.
set ::phy_hold_target 7.0
set ::phy_setup_target 7.0

proc ::phy_slacks {pins delay scene} {
  set slacks {}
  foreach end [find_timing_paths -to $pins -path_delay $delay -scenes $scene \
                 -group_path_count [llength $pins] -endpoint_path_count 1] {
    dict set slacks [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]
  }
  return $slacks
}

proc ::phy_window_report {title pins} {
  set setup [phy_slacks $pins max SS]
  set hold [phy_slacks $pins min FF]
  puts [format "PHY window %s: %d flops, setup at SS %.2f ps, hold at FF %.2f ps" $title [llength $pins] \
          [tcl::mathfunc::min {*}[dict values $setup]] [tcl::mathfunc::min {*}[dict values $hold]]]
  return [list $setup $hold]
}

# Buffers from the D pin back towards the port
proc ::phy_path_buffers {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![string match BUFx* [[$driver getMaster] getName]]} break
    lappend found $driver
    set net [[$driver findITerm A] getNet]
  }
  return $found
}

# Capture flop D pins behind a buffer
proc ::phy_sinks {inst} {
  set sinks {}
  set pending [list [[$inst getFirstOutput] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach other [$net getITerms] {
      if {![$other isInputSignal]} continue
      set load [$other getInst]
      if {[string match BUFx* [[$load getMaster] getName]]} {
        lappend pending [[$load getFirstOutput] getNet]
      } else {
        lappend sinks "[$load getName]/[[$other getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Resizing on the routed database crashes in the global router's callbacks
# (swapMaster), and insert_buffer refuses the parasitics once the netlist has
# changed, so every edit is a plain database edit.
# A net's routed wire names the instance terminals it reaches, so the wire
# of every net that an edit touches is dropped first. A wire left on a
# removed buffer's input net crashed the next session's SPEF writer. The
# last session of the round routes every signal net again in any case.
proc ::phy_drop_wire {net} {
  if {$net eq "NULL"} return
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

proc ::phy_insert_buffer {iterm master_name name} {
  set block [ord::get_db_block]
  set input [$iterm getNet]
  phy_drop_wire $input
  set output [odb::dbNet_create $block ${name}_net]
  lassign [[$iterm getInst] getLocation] x y
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$cell findITerm A] connect $input
  [$cell findITerm Y] connect $output
  $iterm disconnect
  $iterm connect $output
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

proc ::phy_swap_master {inst master_name} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set input [[$inst findITerm A] getNet]
  set output [[$inst getFirstOutput] getNet]
  phy_drop_wire $input
  phy_drop_wire $output
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$cell findITerm A] connect $input
  [$cell findITerm Y] connect $output
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

proc ::phy_remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst getFirstOutput] getNet]
  set loads [lmap iterm [$output getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  phy_drop_wire $input
  phy_drop_wire $output
  odb::dbInst_destroy $inst
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
  odb::dbNet_destroy $output
}

proc ::phy_slower {master} {
  foreach {fast slow} {_SL _L _L _R} {
    if {[string match *75t$fast $master]} {
      return [string range $master 0 end-[string length $fast]]$slow
    }
  }
  return ""
}

proc ::phy_faster {master} {
  foreach {slow fast} {_R _L _L _SL} {
    if {[string match *75t$slow $master]} {
      return [string range $master 0 end-[string length $slow]]$fast
    }
  }
  return ""
}

proc ::phy_window_balance {} {
  set pins [lmap pin [all_registers -data_pins] {
    if {![string match *u_capture/half_*/D [get_full_name $pin]]} continue
    set pin
  }]
  set added 0
  set faster 0
  set slower 0
  set removed 0
  set bypassed 0
  for {set round 1} {$round <= 5} {incr round} {
    lassign [phy_window_report "round $round" $pins] setup hold
    set changes 0
    set touched {}
    foreach pin $pins {
      set name [get_full_name $pin]
      if {![dict exists $setup $name] || ![dict exists $hold $name]} {
        error "PHY window: $name has no setup or hold path"
      }
      set setup_slack [dict get $setup $name]
      set hold_slack [dict get $hold $name]
      set iterm [sta::sta_to_db_pin $pin]

      if {$hold_slack < $::phy_hold_target} {
        # A buffer of the flop's own path one flavour slower, else a new one
        # at the D pin as slow as the setup can pay for
        set slowed 0
        foreach buffer [phy_path_buffers $iterm] {
          set buffer_name [$buffer getName]
          set slow [phy_slower [[$buffer getMaster] getName]]
          if {$slow eq "" || $buffer_name in $touched} continue
          set spare 1e9
          foreach sink [phy_sinks $buffer] {
            set sink [string map {\\ {}} $sink]
            if {![dict exists $setup $sink]} { set spare -1e9; break }
            set spare [expr {min($spare, [dict get $setup $sink] - $::phy_setup_target)}]
          }
          if {$spare >= 8.0} {
            phy_swap_master $buffer $slow
            lappend touched $buffer_name
            incr slower
            incr changes
            set slowed 1
            break
          }
        }
        if {!$slowed} {
          foreach {flavour cost} {R 25.0 L 18.0 SL 13.0} {
            if {$setup_slack - $cost < $::phy_setup_target} continue
            phy_insert_buffer $iterm BUFx2_ASAP7_75t_$flavour phy_hold_[incr added]
            incr changes
            break
          }
        }
      } elseif {$setup_slack < $::phy_setup_target} {
        foreach buffer [phy_path_buffers $iterm] {
          set buffer_name [$buffer getName]
          if {![regexp {^(hold|phy_hold_)\d+$} $buffer_name] || $buffer_name in $touched} continue
          set spare 1e9
          foreach sink [phy_sinks $buffer] {
            set sink [string map {\\ {}} $sink]
            if {![dict exists $hold $sink]} { set spare -1e9; break }
            set spare [expr {min($spare, [dict get $hold $sink] - $::phy_hold_target)}]
          }
          set master [[$buffer getMaster] getName]
          set fast [phy_faster $master]
          if {$fast ne "" && $spare >= 3.0} {
            phy_swap_master $buffer $fast
            lappend touched $buffer_name
            incr faster
            incr changes
            break
          } elseif {$fast eq "" && $spare >= 12.0} {
            phy_remove_buffer $buffer
            lappend touched $buffer_name
            incr removed
            incr changes
            break
          } elseif {[$iterm getNet] eq [[$buffer getFirstOutput] getNet] && $hold_slack - 12.0 >= $::phy_hold_target} {
            # A shared buffer at the D pin is bypassed for this flop alone.
            set input [[$buffer findITerm A] getNet]
            $iterm disconnect
            $iterm connect $input
            lappend touched $buffer_name
            incr bypassed
            incr changes
            break
          }
        }
      }
    }
    if {!$changes} break
  }
  detailed_placement
  puts "PHY window: $added buffers added, $slower made slower, $faster made faster, $removed taken out, $bypassed bypassed"
  lassign [phy_window_report "after balance, new nets unextracted" $pins] setup hold
  set rows [lmap name [dict keys $hold] { list [dict get $hold $name] [dict get $setup $name] $name }]
  foreach row [lrange [lsort -real -index 0 $rows] 0 4] {
    puts [format "PHY window, least hold: %.2f ps at FF, setup %.2f ps at SS, %s" {*}$row]
  }
  set rows [lmap name [dict keys $setup] { list [dict get $setup $name] [dict get $hold $name] $name }]
  foreach row [lrange [lsort -real -index 0 $rows] 0 4] {
    puts [format "PHY window, least setup: %.2f ps at SS, hold %.2f ps at FF, %s" {*}$row]
  }
}
