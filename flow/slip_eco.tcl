source [file join [file dirname [info script]] setup.tcl]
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
set stage_dir [file join $::build slip_eco]
if {[info exists ::env(SLIP_STAGE_DIR)]} {
  set stage_dir $::env(SLIP_STAGE_DIR)
}
set start_db [file join $::build notch_eco $::design.odb]
if {[info exists ::env(SLIP_START_DB)]} {
  set start_db $::env(SLIP_START_DB)
}
read_db $start_db
set ::clock_tree_built 1
read_sdc $::sdc(func)
source [file join $::platform setRC.tcl]
set_wire_rc -clock -layer M5
set_dont_use $::dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $stage_dir
source [file join $stage_dir patch.tcl]

proc pin_named {name pin} {
  get_pins $name/$pin
}

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

# The router starts from the routed database, so only the nets that the
# patch touches get new guides.
set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# NEW CELLS
set new_insts {}
foreach entry $::slip_cells {
  lassign $entry name master_name origin
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  lappend new_insts [odb::dbInst_create $block $master $name]
}

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

set touched {}
foreach entry $::slip_connections {
  lassign $entry name pin net_name
  set net [net_named $net_name]
  set iterm [[$block findInst $name] findITerm $pin]
  $iterm connect $net
  dict set touched $net_name 1
}

# CHANGED REGISTER INPUTS
set swept_from {}
foreach entry $::slip_reconnect {
  lassign $entry name pin old_name new_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {[[$iterm getNet] getName] ne $old_name} {
    error "$name/$pin is on [[$iterm getNet] getName], not on $old_name"
  }
  $iterm disconnect
  $iterm connect [$block findNet $new_name]
  dict set touched $new_name 1
  dict set touched $old_name 1
  lappend swept_from $old_name
}

# DEAD LOGIC
# A gate whose output drives nothing after the change is removed, and its
# inputs are looked at in turn. Registers, macros and the clock tree stay.
proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed_cells {}
set removed_nets {}
set queue $swept_from
while {[llength $queue] > 0} {
  set queue [lassign $queue net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [loads_of $net] > 0} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} continue
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
          && [loads_of [$iterm getNet]] > 0} {
        set busy 1
      }
    }
    if {$busy} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [[$iterm getNet] getName]
        dict set touched [[$iterm getNet] getName] 1
      }
    }
    lappend removed_cells "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend removed_nets $net_name
    dict unset touched $net_name
    odb::dbNet_destroy $net
  }
}
puts "Slip cells added [llength $new_insts], cells removed [llength $removed_cells], nets removed [llength $removed_nets]"
foreach line $removed_cells {
  puts "Slip removed $line"
}

# PLACEMENT
# Each new cell goes into the nearest run of fill or empty sites, in a row
# near the middle of the cells that it connects to. Only the fill under it is
# taken out, so no other cell moves, and the gaps are filled again.
proc pin_centre {inst targets} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[dict exists $targets [$neighbour getName]]} {
        lassign [dict get $targets [$neighbour getName]] nx ny
      } elseif {[$neighbour isPlaced]} {
        lassign [$neighbour getLocation] nx ny
      } else {
        continue
      }
      set x [expr {$x + $nx}]
      set y [expr {$y + $ny}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

# A new cell that reaches only other new cells gets its spot in a later round.
set targets {}
foreach round {1 2 3 4 5} {
  set next {}
  foreach inst $new_insts {
    set centre [pin_centre $inst $targets]
    if {$centre ne {}} {
      dict set next [$inst getName] $centre
    }
  }
  set targets $next
}
foreach inst $new_insts {
  if {![dict exists $targets [$inst getName]]} {
    error "[$inst getName] connects to no placed cell"
  }
}

# Row contents, from the bottom of each row
set fill_masters $::fill_cells
set row_of {}
set row_base {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_of [$box yMin] $row
  dict set occupants [$box yMin] {}
  set row_height [$box dy]
  if {$row_base eq {} || [$box yMin] < $row_base} {
    set row_base [$box yMin]
  }
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0} continue
  set box [$inst getBBox]
  set fill [expr {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0}]
  set first [expr {([$box yMin] - $row_base) / $row_height}]
  set last [expr {([$box yMax] - $row_base + $row_height - 1) / $row_height - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    set row_y [expr {$row_base + $index * $row_height}]
    if {[dict exists $occupants $row_y]} {
      dict lappend occupants $row_y [list [$box xMin] [$box xMax] $fill $inst]
    }
  }
}

set fill_removed {}
set search [expr {round(6.0 * $dbu)}]
foreach inst $new_insts {
  lassign [dict get $targets [$inst getName]] target_x target_y
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {row_y rows} $row_of {
    if {abs($row_y - $target_y) > $search} continue
    foreach row $rows {
      set row_box [$row getBBox]
      set row_left [$row_box xMin]
      set row_right [$row_box xMax]
      set site_width [[$row getSite] getWidth]
      set blocked {}
      foreach entry [dict get $occupants $row_y] {
        lassign $entry x1 x2 fill
        if {!$fill && $x2 > $row_left && $x1 < $row_right} {
          lappend blocked [list $x1 $x2]
        }
      }
      lappend blocked [list $row_right $row_right]
      set free_from $row_left
      foreach span [lsort -integer -index 0 $blocked] {
        lassign $span x1 x2
        set low [expr {$row_left + (($free_from - $row_left + $site_width - 1) / $site_width) * $site_width}]
        set high [expr {$x1 - $width}]
        set x [expr {$row_left + round(($target_x - $width / 2 - $row_left) / double($site_width)) * $site_width}]
        set x [expr {max($x, $low)}]
        while {$x > $high && $x >= $low} {
          set x [expr {$x - $site_width}]
        }
        if {$x >= $low && $x <= $high} {
          set cost [expr {abs($x + $width / 2 - $target_x) + abs($row_y - $target_y)}]
          if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $x $row_y [$row getOrient]]
          }
        }
        set free_from [expr {max($free_from, $x2)}]
      }
    }
  }
  if {$best eq {}} {
    error "no room for [$inst getName] within 6 um of its cone"
  }
  lassign $best cost x row_y row_orient
  set kept {}
  foreach entry [dict get $occupants $row_y] {
    lassign $entry x1 x2 fill other
    if {$fill && $x1 < $x + $width && $x2 > $x} {
      lappend fill_removed "[$other getName] [[$other getMaster] getName]"
      odb::dbInst_destroy $other
      continue
    }
    lappend kept $entry
  }
  lappend kept [list $x [expr {$x + $width}] 0 $inst]
  dict set occupants $row_y $kept
  $inst setOrient $row_orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
}

check_placement -verbose
filler_placement -prefix SLIP_FILL_ $fill_masters
check_placement -verbose
global_connect

set fill_added 0
foreach inst [$block getInsts] {
  if {[string match SLIP_FILL_* [$inst getName]]} {
    incr fill_added
  }
}
puts "Slip fill removed [llength $fill_removed], added $fill_added"
foreach line $fill_removed {
  puts "Slip fill removed $line"
}

# Every new cell must keep the 4 um from both notch edges.
set die [$block getDieArea]
set notch_x {}
set notch_y {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  if {[$point getX] != [$die xMin] && [$point getX] != [$die xMax]
      && [$point getY] != [$die yMin] && [$point getY] != [$die yMax]} {
    set notch_x [$point getX]
    set notch_y [$point getY]
  }
}
set keep_out [expr {round(4.0 * $dbu)}]
foreach inst $new_insts {
  set box [$inst getBBox]
  if {[$box xMax] > $notch_x - $keep_out && [$box yMax] > $notch_y - $keep_out} {
    error "[$inst getName] lies within 4 um of the notch"
  }
  puts "Slip placed [$inst getName] [[$inst getMaster] getName] at ([um [$box xMin]], [um [$box yMin]])"
}

# Timing before routing
estimate_parasitics -placement
foreach entry $::slip_reconnect {
  lassign $entry name pin
  report_checks -through [pin_named $name $pin] -path_delay min_max -format end -corner SS
}

# A trial can stop here, to judge the placement.
if {[info exists ::env(SLIP_STOP_AFTER)] && $::env(SLIP_STOP_AFTER) eq "place"} {
  write_db [file join $stage_dir placed.odb]
  exit
}

# ROUTING
# Only the nets whose pins changed get new wires. Every other net keeps its
# wiring.
set routed_nets {}
foreach net_name [lsort [dict keys $touched]] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend routed_nets $net_name
}
puts "Slip nets routed again [llength $routed_nets]"
foreach net_name $routed_nets {
  puts "Slip net $net_name"
}
global_route -end_incremental
detailed_route -output_drc [file join $stage_dir drc.rpt] -verbose 1
puts "Router violations: [detailed_route_num_drvs]"

# The router writes back every net of a non-default rule, and drops the TAPER
# flag of many of their segments, which widens them to the rule. The clock
# trunks are not part of the patch, so their wires are copied back from the
# start database.
set start [odb::dbDatabase_create]
odb::read_db $start $start_db
set start_block [[$start getChip] getBlock]
set restored 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [dict exists $touched [$net getName]]} continue
  set source [[$start_block findNet [$net getName]] getWire]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  [odb::dbWire_create $net] append $source
  incr restored
}
puts "Slip clock trunk wires copied back $restored"
check_placement -verbose
global_connect

# DATABASE
set def_file [file join $stage_dir $::design.def]
set gds_file [file join $stage_dir $::design.gds]
write_db [file join $stage_dir $::design.odb]
write_def $def_file
write_verilog -remove_cells [concat $::fill_cells [list $::tap_cell]] [file join $stage_dir $::design.v]

# STREAM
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
puts "Streamed $gds_file"

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::platform rcx_patterns.rules]
set spef_file [file join $stage_dir $::design.spef]
write_spef $spef_file
foreach corner $timing_corners {
  read_spef -corner $corner $spef_file
}

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
foreach entry $::slip_reconnect {
  lassign $entry name pin
  report_checks -through [pin_named $name $pin] -path_delay min_max -format end
}
report_checks -path_delay max -format full_clock_expanded -group_path_count 3 > [file join $stage_dir setup.rpt]
report_checks -path_delay min -format full_clock_expanded -group_path_count 3 > [file join $stage_dir hold.rpt]
