source [file join [file dirname [info script]] setup.tcl]
set trim_scope inputs
grade_settings input_trim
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

# The stage before this one (final, or the grade's trim) gives the database
# and its SPEF.
set from_dir [file join $::build $::env(INPUT_TRIM_FROM)]
read_db [file join $from_dir $::design.odb]
foreach corner $timing_corners {
  read_spef -corner $corner [file join $from_dir $::design.spef]
}
set ::clock_tree_built 1
read_sdc $::sdc(capture)

set block [ord::get_db_block]
set stage_dir [file join $::build input_trim]
file mkdir $stage_dir

# TEST-MODE INPUT PATHS
# In shift and capture the reset pins bypass their synchronizers, so each
# drives the logic behind its domain's reset straight from the port, under
# the bound of the asynchronous inputs. Those paths are timed in no session
# of the ECO stage. A cell on a path that is short of the margin at SS is
# made one flavour faster (RVT to LVT to SLVT), which keeps its footprint
# and every wire. Capture holds the same paths as shift. Margins are in the
# libraries' unit, ps.
set setup_margin 10.0
set hold_margin 4.0

proc faster_master {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

# The PHY capture paths are left out, because their delay cells share each
# flop's window between setup and hold, and a faster cell there costs hold.
proc short_paths {margin} {
  set from [expr {$::trim_scope eq "inputs" ? [list -from [all_inputs]] : {}}]
  set paths {}
  foreach path [find_timing_paths {*}$from -path_delay max -scenes SS -sort_by_slack \
                  -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
    if {[string match rx_data_* [get_full_name [get_property $path startpoint]]]} continue
    lappend paths $path
  }
  return $paths
}

proc make_faster {inst} {
  set master [[$inst getMaster] getName]
  set faster [faster_master $master]
  if {$faster eq "" || [[ord::get_db] findMaster $faster] eq "NULL"} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster $faster]
  lappend ::swaps "[$inst getName] $master $faster"
  return 1
}

# The data cells of a path, from the startpoint's cell to the endpoint. With
# propagated clocks the path holds the launch clock's tree as well, whose
# cells must keep their flavour. The pins can come in either order.
proc data_cells {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set names [lmap pin [[$path path] pins] { get_full_name $pin }]
  set first [lsearch -exact $names $start]
  set last [lsearch -exact $names $end]
  if {$first < 0 || $last < 0} {
    error "Input trim: $start or $end is not on its own path"
  }
  set pins [[$path path] pins]
  if {$first > $last} {
    set pins [lreverse $pins]
    set names [lreverse $names]
    set first [lsearch -exact $names $start]
    set last [lsearch -exact $names $end]
  }
  set cells {}
  foreach pin [lrange $pins [expr {$first + 1}] $last] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {$inst ni $cells} {
      lappend cells $inst
    }
  }
  return $cells
}

# Each round takes every cell on each short path one flavour faster.
set swaps {}
for {set round 1} {$round <= 8} {incr round} {
  set paths [short_paths $setup_margin]
  puts "Input trim round $round: [llength $paths] endpoints under $setup_margin ps"
  if {![llength $paths]} break
  set path [lindex $paths 0]
  puts [format "Input trim round %d: worst %.2f ps, %s to %s" $round [expr {[$path slack] * 1e12}] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  set changed 0
  foreach path $paths {
    foreach inst [data_cells $path] {
      incr changed [make_faster $inst]
    }
  }
  if {!$changed} break
}

# SLEW
# A net over the slew limit at SS gets a faster driver, again by flavour
# only. The session's limit is lowered by a tenth, because sign-off's own
# extraction can read a long net's slew a little higher. The libraries'
# pin limit is 320 ps.
proc slew_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes SS
  set report [sta::redirect_string_end]
  set nets {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set load [get_pins -quiet $name]
    if {![llength $load]} {
      set load [get_ports $name]
    }
    # Clock pins keep the tree as built, and sign-off judges them.
    if {[llength [get_property $load clocks]]} {
      puts "Input trim: clock pin $name is over the slew limit, left to the clock tree"
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $load]]
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set slew_limit 288.0
set_max_transition $slew_limit [current_design]
for {set round 1} {$round <= 3} {incr round} {
  set nets [slew_nets]
  puts "Input trim slew round $round: [llength $nets] nets over [format %.0f $slew_limit] ps"
  set changed 0
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver ne ""} {
      incr changed [make_faster $driver]
    }
  }
  if {!$changed} break
}

# A net that is still over the limit gets a buffer beside its driver, which
# takes every load. The buffer is made in the database, because
# insert_buffer crashes in its name uniquifier. Only the cells added are
# placed, and only the nets that they split are routed again.
set slew_buffers {}
set over [slew_nets]
if {[llength $over]} {
  set_routing_layers -signal M2-M7 -clock M5-M6
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -start_incremental
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
  set touched {}
  foreach net $over {
    set driver [driver_of $net]
    if {$driver eq "" || [llength [$net getBTerms]]} {
      error "Input trim: [$net getName] is over the slew limit and is not a net between cells"
    }
    set index [llength $slew_buffers]
    set buffer [odb::dbInst_create $block $buffer_master slew_buffer_$index]
    set output [odb::dbNet_create $block slew_net_$index]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $driver} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $output
      }
    }
    set box [$driver getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend slew_buffers $buffer
    lappend touched $net $output
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $::fill_cells
  check_placement -verbose
  global_connect
  foreach buffer $slew_buffers {
    set box [$buffer getBBox]
    puts [format "Input trim: %s placed at (%.3f, %.3f)" [$buffer getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }

  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc [file join $stage_dir drc.rpt] -verbose 1
  puts "Router violations: [detailed_route_num_drvs]"

  # The router writes back every net of a non-default rule without the
  # TAPER flag of many segments, which widens them to the rule. Those clock
  # trunks are not part of the change, so their wires are copied back.
  set start [odb::dbDatabase_create]
  odb::read_db $start [file join $from_dir $::design.odb]
  set start_block [[$start getChip] getBlock]
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || $net in $touched} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    [odb::dbWire_create $net] append [[$start_block findNet [$net getName]] getWire]
  }
}
puts "Input trim: [llength $slew_buffers] slew buffers"

# DATABASE, DEF AND STREAM
write_db [file join $stage_dir $::design.odb]
set def_file [file join $stage_dir $::design.def]
set gds_file [file join $stage_dir $::design.gds]
write_def $def_file
set layout_tech [file join $stage_dir $::design.lyt]
exec python3 [file join $::env(FLOW_HOME) util generate_klayout_tech.py] \
  --template [file join $::platform KLayout asap7.lyt] \
  --output $layout_tech \
  --lef-files $::tech_lef {*}$::cell_lefs {*}$::macro_lefs \
  --reference-dir $stage_dir
set cell_gds {}
foreach vt $::vt_list {
  lappend cell_gds [file join $::platform gds asap7sc7p5t_28_[dict get $::vt_tag $vt]_220121a.gds]
}
set ::env(GDS_ALLOW_EMPTY) {fake(ram|regfile)_.*}
exec klayout -zz \
  -rd design_name=$::design \
  -rd in_def=$def_file \
  -rd in_files=[join $cell_gds " "] \
  -rd seal_file= \
  -rd out_file=$gds_file \
  -rd tech_file=$layout_tech \
  -rd layer_map= \
  -r [file join $::env(FLOW_HOME) util def2stream.py] \
  > [file join $stage_dir stream.log] 2>@1

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::platform rcx_patterns.rules]
write_spef [file join $stage_dir $::design.spef]

# SUMMARY
puts "Input trim: [llength $swaps] flavour changes"
foreach swap $swaps {
  puts "Input trim: $swap"
}
foreach corner $timing_corners {
  read_spef -corner $corner [file join $stage_dir $::design.spef]
}
set paths [short_paths 1e6]
if {[llength $paths]} {
  puts [format "Input trim, least setup at SS in its scope: %.2f ps" [expr {[[lindex $paths 0] slack] * 1e12}]]
}
set worst_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "Input trim, worst setup %.2f ps and hold %.2f ps in capture" [expr {[sta::worst_slack_cmd max] * 1e12}] $worst_hold]
if {$worst_hold < $hold_margin} {
  puts "Input trim: hold below $hold_margin ps"
}
set over [slew_nets]
puts "Input trim: [llength $over] nets over [format %.0f $slew_limit] ps at SS"
