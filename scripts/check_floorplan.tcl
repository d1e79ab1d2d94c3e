set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow setup.tcl]

if {[info exists ::env(PLACED_DB)]} {
  set placed_db $::env(PLACED_DB)
} else {
  set placed_db [file join $::dir(place) $::design.odb]
}

# LIMITS
set start_utilization 0.53
set utilization_tolerance 0.005
set region_limit 0.65
set keep_out 4.0
set top_signal_layer M7
set first_width 160.0
set first_height 154.0
set regions {
  {west strip}     {{0 0 6 154}}
  {deskew columns} {{6 0 31 154}}
  {centre column}  {{31 12 75 154} {75 88 100 154}}
  {logger}         {{75 0 160 88}}
  {ring}           {{31 0 75 12}}
}

set failures 0
proc judge {name value limit ok} {
  if {$ok} {
    puts [format "  %-44s %-14s %-14s pass" $name $value $limit]
  } else {
    puts [format "  %-44s %-14s %-14s FAIL" $name $value $limit]
    incr ::failures
  }
}

foreach file [list $placed_db $::netlist] {
  if {![file exists $file]} {
    puts "FLOORPLAN CHECK FAIL: $file is missing"
    exit 1
  }
}

read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}
foreach lib [concat $::liberty(SS) $::macro_liberty] {
  read_liberty $lib
}
read_db $placed_db

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# OUTLINE
proc points_of {polygon} {
  set points {}
  set vector [$polygon getPoints]
  for {set i 0} {$i < [$vector size]} {incr i} {
    set point [$vector get $i]
    lappend points [um [$point getX]] [um [$point getY]]
  }
  if {[lrange $points 0 1] eq [lrange $points end-1 end]} {
    set points [lrange $points 0 end-2]
  }
  return $points
}

proc polygon_area {points} {
  set area 0.0
  set count [expr {[llength $points] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    set area [expr {$area + [lindex $points [expr {2 * $i}]] * [lindex $points [expr {2 * $j + 1}]]
                    - [lindex $points [expr {2 * $j}]] * [lindex $points [expr {2 * $i + 1}]]}]
  }
  return [expr {abs($area) / 2}]
}

# The notch is the one corner of the L that lies inside its bounding box.
proc inner_corner {points} {
  set xs {}
  set ys {}
  foreach {x y} $points {
    lappend xs $x
    lappend ys $y
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  foreach {x y} $points {
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
      return [list $x_min $y_min $x_max $y_max $x $y]
    }
  }
  return {}
}

set die_points [points_of [$block getDieAreaPolygon]]
set core_points [points_of [$block getCoreAreaPolygon]]
set die_shape [inner_corner $die_points]
set core_shape [inner_corner $core_points]
puts "Floorplan check of $placed_db"
if {[llength $die_points] != 12 || $die_shape eq "" || $core_shape eq ""} {
  judge "outline is an L" "[expr {[llength $die_points] / 2}] corners" "6 corners" 0
  puts "FLOORPLAN CHECK FAIL"
  exit 1
}
lassign $die_shape - - die_width die_height notch_x notch_y
lassign $core_shape core_x0 core_y0 core_x1 core_y1 core_notch_x core_notch_y
set scale_x [expr {$die_width / $first_width}]
set scale_y [expr {$die_height / $first_height}]
set core_area [polygon_area $core_points]
puts [format "  die %.3f x %.3f um, notch from x %.3f y %.3f, core %.1f um2" \
        $die_width $die_height $notch_x $notch_y $core_area]

judge "notch width / die width" [format %.3f [expr {($die_width - $notch_x) / $die_width}]] \
  "0.35" [expr {abs(($die_width - $notch_x) / $die_width - 0.35) < 0.01}]
judge "notch height / die height" [format %.3f [expr {($die_height - $notch_y) / $die_height}]] \
  "0.40" [expr {abs(($die_height - $notch_y) / $die_height - 0.40) < 0.01}]

# Area of a rectangle inside the L-shaped core
proc core_overlap {x0 y0 x1 y1} {
  lassign [list $::core_x0 $::core_y0 $::core_x1 $::core_y1] cx0 cy0 cx1 cy1
  set full [expr {max(0.0, min($x1, $cx1) - max($x0, $cx0)) * max(0.0, min($y1, $cy1) - max($y0, $cy0))}]
  set notch [expr {max(0.0, min($x1, $cx1) - max($x0, $::core_notch_x))
                   * max(0.0, min($y1, $cy1) - max($y0, $::core_notch_y))}]
  return [expr {$full - $notch}]
}

proc box_overlap {box x0 y0 x1 y1} {
  set width [expr {min([um [$box xMax]], $x1) - max([um [$box xMin]], $x0)}]
  set height [expr {min([um [$box yMax]], $y1) - max([um [$box yMin]], $y0)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

# NETLIST HIERARCHY
# Each module's instances, read from the synthesized netlist, give the
# synchronizer paths and the synthesized cell area.
set handle [open $::netlist]
set netlist_lines [split [read $handle] "\n"]
close $handle
set defined {}
foreach line $netlist_lines {
  if {[regexp {^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)} $line -> name]} {
    dict set defined $name {}
  }
}
set children {}
set leaves {}
foreach line $netlist_lines {
  if {[regexp {^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)} $line -> name]} {
    set current $name
  } elseif {[regexp {^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$} $line -> type inst]} {
    if {[dict exists $defined $type]} {
      dict lappend children $current [list $type [string trimleft $inst \\]]
    } elseif {[$db findMaster $type] ne "NULL"} {
      dict lappend leaves $current $type
    }
  }
}

proc module_base {name} {
  regsub {^\\} $name {} name
  regsub {^\$paramod(\$[0-9a-f]+)?\\} $name {} name
  regexp {^[A-Za-z_][A-Za-z0-9_]*} $name base
  return $base
}

set unchained_modules {sync_cell reset_sync occ clock_mux}
set unchained {}
set cell_area 0.0
set macro_area 0.0
set pending [list [list $::design {}]]
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry module prefix
  if {[dict exists $leaves $module]} {
    foreach type [dict get $leaves $module] {
      set master [$db findMaster $type]
      set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
      if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
      } else {
        set cell_area [expr {$cell_area + $area}]
      }
    }
  }
  if {[dict exists $children $module]} {
    foreach child [dict get $children $module] {
      lassign $child type inst
      if {[lsearch -exact $unchained_modules [module_base $type]] >= 0} {
        lappend unchained "$prefix$inst"
      }
      lappend pending [list $type "$prefix$inst/"]
    }
  }
}

# UTILIZATION
puts "Utilization over the L"
set utilization [expr {($cell_area + $macro_area) / $core_area}]
judge "synthesized cells and RAMs over the core" [format %.2f%% [expr {100 * $utilization}]] \
  [format "%.1f%% +- %.1f" [expr {100 * $start_utilization}] [expr {100 * $utilization_tolerance}]] \
  [expr {abs($utilization - $start_utilization) <= $utilization_tolerance}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "  %-44s %.2f%%" "placed cells, taps and RAMs over the core" \
        [expr {100 * $placed_area / $core_area}]]

# KEEP-OUTS
puts "Notch keep-outs"
set keep_out_boxes [list \
  [list [expr {$notch_x - $keep_out}] [expr {$notch_y - $keep_out}] $notch_x $die_height] \
  [list [expr {$notch_x - $keep_out}] [expr {$notch_y - $keep_out}] $die_width $notch_y] \
  [list $notch_x $notch_y $die_width $die_height]]
set intruders {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  foreach box $keep_out_boxes {
    if {[box_overlap [$inst getBBox] {*}$box] > 0} {
      lappend intruders [$inst getName]
      break
    }
  }
}
judge "instances within 4 um of the notch or in it" [llength $intruders] 0 [expr {[llength $intruders] == 0}]
foreach name [lrange $intruders 0 9] {
  puts "    $name"
}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
judge "unplaced instances" $unplaced 0 [expr {$unplaced == 0}]

# PINS
puts "Pins"
set handle [open [file join $root flow pin_order.cfg]]
set pin_lines [split [read $handle] "\n"]
close $handle
set expected {}
foreach line $pin_lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line side from to layer_list
  foreach word [lrange $line 4 end] {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        dict set expected "$base\[$bit\]" [list $side $from $to [split $layer_list ,]]
      }
    } else {
      dict set expected $word [list $side $from $to [split $layer_list ,]]
    }
  }
}

set tolerance 0.1
set misplaced {}
set forbidden {}
set high {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL" && [[$bterm getNet] isSpecial]} {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] != 1} {
    lappend misplaced "$name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
  set layer [[$box getTechLayer] getName]
  if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
    lappend high "$name on $layer"
  }
  if {$y1 >= $die_height
      || ($x1 > $notch_x && $y1 >= $notch_y)
      || ($x0 <= $notch_x && $x1 >= $notch_x && $y1 > $notch_y)} {
    lappend forbidden "$name at ($x0, $y0)"
    continue
  }
  if {$x0 <= 0} {
    set side west
    set position [expr {($y0 + $y1) / 2 / $scale_y}]
  } elseif {$x1 >= $die_width} {
    set side east
    set position [expr {($y0 + $y1) / 2 / $scale_y}]
  } elseif {$y0 <= 0} {
    set side south
    set position [expr {($x0 + $x1) / 2 / $scale_x}]
  } else {
    lappend misplaced "$name is on no edge"
    continue
  }
  if {![dict exists $expected $name]} {
    lappend misplaced "$name is not in the pin order"
    continue
  }
  lassign [dict get $expected $name] want_side from to layers
  if {$side ne $want_side || [lsearch -exact $layers $layer] < 0
      || $position < $from - $tolerance || $position > $to + $tolerance} {
    lappend misplaced [format "%s on the %s edge at %.2f on %s, wanted %s %.2f to %.2f on %s" \
                         $name $side $position $layer $want_side $from $to [join $layers /]]
  }
  dict unset expected $name
}
foreach name [dict keys $expected] {
  lappend misplaced "$name is in the pin order but not in the layout"
}
puts "  $pin_count signal pins"
judge "pins off their side, layer or span" [llength $misplaced] 0 [expr {[llength $misplaced] == 0}]
foreach line [lrange $misplaced 0 9] {
  puts "    $line"
}
judge "pins on the north or notch edges" [llength $forbidden] 0 [expr {[llength $forbidden] == 0}]
foreach line [lrange $forbidden 0 9] {
  puts "    $line"
}
judge "pins above $top_signal_layer" [llength $high] 0 [expr {[llength $high] == 0}]

# MACROS
puts "Macros"
set deskew_west [expr {6 * $scale_x}]
set deskew_east [expr {31 * $scale_x}]
set lane_band [expr {$first_height / 8 * $scale_y}]
set log_x0 [expr {75 * $scale_x}]
set log_y1 [expr {88 * $scale_y}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults {}
set log_rams {}
set deskew_rams {}
set grid [expr {round([$tech getManufacturingGrid])}]
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
  if {[core_overlap $x0 $y0 $x1 $y1] < ($x1 - $x0) * ($y1 - $y0) - 1e-6} {
    lappend macro_faults "$name leaves the core"
  }
  if {![$inst isFixed]} {
    lappend macro_faults "$name is not fixed"
  }
  if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
    lappend macro_faults "$name is off the manufacturing grid"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($centre - $m4_origin) % $m4_pitch != 0} {
      lappend macro_faults "$name pin [[$iterm getMTerm] getName] is off the M4 tracks"
      break
    }
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_faults "$name overlaps [$other getName]"
    }
  }
  set clean_name [string map {\\ {}} $name]
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 {
      if {![regexp {u_lane\[([0-9]+)\]} $clean_name -> lane]} {
        lappend macro_faults "$name has no lane index"
        continue
      }
      lappend deskew_rams [list $lane $inst $x0 $y0 $x1 $y1]
      if {[$inst getOrient] ne "MY"} {
        lappend macro_faults "$name is [$inst getOrient], wanted MY"
      }
      if {$x0 < $deskew_west || $x1 > $deskew_east} {
        lappend macro_faults "$name lies outside the deskew columns"
      }
      set centre [expr {($y0 + $y1) / 2}]
      set band_centre [expr {($lane + 0.5) * $lane_band}]
      set clamped [expr {abs($y0 - $core_y0) < 0.1 || abs($y1 - $core_y1) < 0.1}]
      if {abs($centre - $band_centre) > 0.1 && !$clamped} {
        lappend macro_faults [format "%s is centred at %.2f, its band at %.2f" $name $centre $band_centre]
      }
    }
    fakeram_256x64 {
      lappend log_rams [list $inst $x0 $y0 $x1 $y1]
      if {$x0 < $log_x0 || $y1 > $log_y1} {
        lappend macro_faults "$name lies outside the logger"
      }
    }
    default {
      lappend macro_faults "$name is an unknown macro"
    }
  }
}

if {[llength $deskew_rams] != 8} {
  lappend macro_faults "[llength $deskew_rams] deskew RAMs, wanted 8"
} else {
  set west_edges {}
  set east_edges {}
  foreach ram $deskew_rams {
    lassign $ram lane - x0
    if {$lane % 2 == 0} {
      lappend west_edges $x0
    } else {
      lappend east_edges $x0
    }
  }
  if {[tcl::mathfunc::max {*}$west_edges] >= [tcl::mathfunc::min {*}$east_edges]} {
    lappend macro_faults "even lanes' RAMs are not west of odd lanes' RAMs"
  }
}

# The log block is two columns of two. The western column faces east (MY)
# and the eastern one faces west (R0), across a 12 um channel.
if {[llength $log_rams] != 4} {
  lappend macro_faults "[llength $log_rams] log RAMs, wanted 4"
} else {
  set by_x [lsort -real -index 1 $log_rams]
  set west_column [lrange $by_x 0 1]
  set east_column [lrange $by_x 2 3]
  foreach ram $west_column {
    if {[[lindex $ram 0] getOrient] ne "MY"} {
      lappend macro_faults "[[lindex $ram 0] getName] is [[lindex $ram 0] getOrient], wanted MY"
    }
  }
  foreach ram $east_column {
    if {[[lindex $ram 0] getOrient] ne "R0"} {
      lappend macro_faults "[[lindex $ram 0] getName] is [[lindex $ram 0] getOrient], wanted R0"
    }
  }
  set west_edge [tcl::mathfunc::max [lindex $west_column 0 3] [lindex $west_column 1 3]]
  set east_edge [tcl::mathfunc::min [lindex $east_column 0 1] [lindex $east_column 1 1]]
  set channel [expr {$east_edge - $west_edge}]
  if {abs([lindex $west_column 0 1] - [lindex $west_column 1 1]) > 0.01
      || abs([lindex $east_column 0 1] - [lindex $east_column 1 1]) > 0.01
      || abs($channel - 12.0) > 0.1} {
    lappend macro_faults [format "log RAMs are not two columns across a 12 um channel (%.2f um)" $channel]
  }
}
puts "  [llength $macros] macros"
judge "macro faults" [llength $macro_faults] 0 [expr {[llength $macro_faults] == 0}]
foreach line $macro_faults {
  puts "    $line"
}

# REGION DENSITIES
# The density limit holds at placement. On a routed database (FLOORPLAN_ROUTED
# set) the tree and the repair buffers have been added, so the figures are
# printed without a verdict, fill and decap cells left out.
set routed [expr {[info exists ::env(FLOORPLAN_ROUTED)] && $::env(FLOORPLAN_ROUTED) ne ""}]
puts "Region densities (cells and RAMs over the region's core)"
foreach {name boxes} $regions {
  set area 0.0
  set used 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 * $scale_x}]
    set y0 [expr {$y0 * $scale_y}]
    set x1 [expr {$x1 == $first_width ? $die_width : $x1 * $scale_x}]
    set y1 [expr {$y1 == $first_height ? $die_height : $y1 * $scale_y}]
    set area [expr {$area + [core_overlap $x0 $y0 $x1 $y1]}]
    foreach inst [$block getInsts] {
      if {[lsearch -exact $::fill_cells [[$inst getMaster] getName]] >= 0} continue
      set used [expr {$used + [box_overlap [$inst getBBox] $x0 $y0 $x1 $y1]}]
    }
  }
  set density [expr {$used / $area}]
  if {$routed} {
    puts [format "  %-44s %-14s %-14s %s" $name [format %.1f%% [expr {100 * $density}]] \
            [format "<= %.0f%%" [expr {100 * $region_limit}]] "not judged, routed"]
    continue
  }
  judge $name [format %.1f%% [expr {100 * $density}]] [format "<= %.0f%%" [expr {100 * $region_limit}]] \
    [expr {$density <= $region_limit}]
}

# ROUTING LAYERS
puts "Routing layers"
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
if {$max_level > 0} {
  set max_name [[$tech findRoutingLayer $max_level] getName]
} else {
  set max_name unset
}
judge "database's top routing layer" $max_name "<= $top_signal_layer" \
  [expr {$max_level > 0 && $max_level <= $top_level}]
set layer_settings {}
foreach script [glob -nocomplain [file join $root flow *.tcl] [file join $root flow *.mk]] {
  set handle [open $script]
  set number 0
  foreach line [split [read $handle] "\n"] {
    incr number
    if {[regexp {^\s*#} $line] || ![regexp -nocase {routing_layer|set_routing_layers|top_layer} $line]} {
      continue
    }
    foreach {- level} [regexp -all -inline {\mM([0-9]+)\M} $line] {
      if {$level > $top_level} {
        lappend layer_settings "[file tail $script]:$number: [string trim $line]"
      }
    }
  }
  close $handle
}
judge "routing settings above $top_signal_layer" [llength $layer_settings] 0 [expr {[llength $layer_settings] == 0}]
foreach line $layer_settings {
  puts "    $line"
}

# SCAN
puts "Scan flops"
set plain {}
set chained_synchronizers {}
set scan_count 0
proc is_unchained {inst_name paths} {
  set name [string map {\\ {}} $inst_name]
  foreach path $paths {
    if {[string first "$path/" $name] == 0} {
      return 1
    }
  }
  return 0
}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  set scan [string match SDF* $master_name]
  if {[is_unchained [$inst getName] $unchained]} {
    if {$scan} {
      lappend chained_synchronizers "[$inst getName] ($master_name)"
    }
  } elseif {$scan} {
    incr scan_count
  } else {
    lappend plain "[$inst getName] ($master_name)"
  }
}
puts "  $scan_count scan flops, [llength $unchained] synchronizer, OCC and clock mux instances"
judge "flops outside synchronizers without scan" [llength $plain] 0 [expr {[llength $plain] == 0}]
foreach line [lrange $plain 0 9] {
  puts "    $line"
}
judge "scan flops inside synchronizers" [llength $chained_synchronizers] 0 \
  [expr {[llength $chained_synchronizers] == 0}]
foreach line [lrange $chained_synchronizers 0 9] {
  puts "    $line"
}
judge "synchronizer instances found" [llength $unchained] "> 0" [expr {[llength $unchained] > 0}]

# SCAN CHAINS
# Each chain is walked from its scan_in through buffers and inverters, flop
# by flop, to the scan_out it reaches.
puts "Scan chains"
set chain_count 16
set length_tolerance 0.10
set controller_domains {u_occ_rx clk_rx u_occ_sys clk_sys u_ring_mux ring}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq {}} {
      return {}
    }
    set source [$driver getInst]
    set owner [lindex [split [$source getName] /] 0]
    if {[dict exists $::controller_domains $owner]} {
      return [list [dict get $::controller_domains $owner] $inversions]
    }
    switch -glob [[$source getMaster] getName] {
      BUF* { set net [[$source findITerm A] getNet] }
      INV* { set net [[$source findITerm A] getNet]; incr inversions }
      ICG* { set net [[$source findITerm CLK] getNet] }
      default { return {} }
    }
  }
  return {}
}

proc chain_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

# Scan flops and the chains that reach them
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

# Chain walks
set complete 0
set chain_faults {}
set crossing {}
set misordered {}
set chain_rows {}
for {set index 0} {$index < $chain_count} {incr index} {
  set in_term [$block findBTerm "scan_in\[$index\]"]
  if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$index\] is missing or unconnected"
    continue
  }
  set net [$in_term getNet]
  set domains {}
  set length 0
  set end {}
  set last_edge {}
  set ends_on {}
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads after [expr {$length ? [$inst getName] : "scan_in\[$index\]"}]"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      set ends_on $target
      break
    }
    set inst $target
    set name [$inst getName]
    if {[dict get $scan_flops $name] > 0} {
      set end "$name is reached a second time"
      break
    }
    dict incr scan_flops $name
    incr length
    lassign [clock_domain $inst] domain inversions
    if {$domain eq {}} {
      set domain untraced
    }
    dict set domains $domain {}
    set edge [expr {[string match SDFL* [[$inst getMaster] getName]] != ($inversions % 2 == 1) ? "fall" : "rise"}]
    if {$last_edge eq "rise" && $edge eq "fall"} {
      lappend misordered "chain $index at $name"
    }
    set last_edge $edge
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set end "$name has no output net"
      break
    }
  }
  if {$end ne {}} {
    lappend chain_faults "chain $index: $end"
  } elseif {$ends_on ne "scan_out\[$index\]"} {
    lappend chain_faults "chain $index ends on $ends_on"
  } else {
    incr complete
  }
  if {[dict size $domains] > 1} {
    lappend crossing "chain $index: [join [dict keys $domains] {, }]"
  }
  lappend chain_rows [list $index [join [dict keys $domains] +] $length]
}

set unchained_flops [llength [lmap {name count} $scan_flops { if {$count == 0} { set name } else continue }]]

# Lengths against the mean of the chains of their domain
set domain_lengths {}
foreach row $chain_rows {
  lassign $row index domain length
  dict lappend domain_lengths $domain $length
}
set unbalanced {}
foreach row $chain_rows {
  lassign $row index domain length
  set lengths [dict get $domain_lengths $domain]
  set mean [expr {double([::tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
  puts [format "  chain %2d  %-8s %6d flops" $index $domain $length]
  if {abs($length - $mean) > $length_tolerance * $mean} {
    lappend unbalanced [format "chain %d: %d flops, its domain's mean %.0f" $index $length $mean]
  }
}

# A scan output is tied when a tie cell drives it through buffers.
set tied_outputs {}
for {set index 0} {$index < $chain_count} {incr index} {
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set net [expr {$out_term eq "NULL" ? "NULL" : [$out_term getNet]}]
  set source {}
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq {}} {
      break
    }
    set source [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $source] && ![string match INV* $source]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$source eq {} || [string match TIE* $source]} {
    lappend tied_outputs "scan_out\[$index\] is driven by [expr {$source eq {} ? "nothing" : $source}]"
  }
}

judge "chains from scan_in to its own scan_out" $complete $chain_count [expr {$complete == $chain_count}]
foreach line [lrange $chain_faults 0 9] {
  puts "    $line"
}
judge "chains crossing a clock domain" [llength $crossing] 0 [expr {[llength $crossing] == 0}]
foreach line [lrange $crossing 0 9] {
  puts "    $line"
}
judge "scan flops on no chain" $unchained_flops 0 [expr {$unchained_flops == 0}]
judge "chains off their domain's mean length" [llength $unbalanced] "within 10%" [expr {[llength $unbalanced] == 0}]
foreach line [lrange $unbalanced 0 9] {
  puts "    $line"
}
judge "falling-edge flops behind rising ones" [llength $misordered] 0 [expr {[llength $misordered] == 0}]
foreach line [lrange $misordered 0 9] {
  puts "    $line"
}
judge "scan outputs tied or undriven" [llength $tied_outputs] 0 [expr {[llength $tied_outputs] == 0}]
foreach line [lrange $tied_outputs 0 9] {
  puts "    $line"
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
