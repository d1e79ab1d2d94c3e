set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow setup.tcl]

if {[info exists ::env(LAYOUT_DB)]} {
  set database [file normalize $::env(LAYOUT_DB)]
} else {
  set database [file join $::build notch_eco $::design.odb]
}
if {![file exists $database]} {
  puts "LAYOUT BOXES FAIL: $database is missing"
  exit 1
}
if {![info exists ::env(LAYOUT_BOXES)] || $::env(LAYOUT_BOXES) eq ""} {
  puts "LAYOUT BOXES FAIL: LAYOUT_BOXES names no output file"
  exit 1
}
set boxes_file [file normalize $::env(LAYOUT_BOXES)]

# DESIGN
set_thread_count $::threads
read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {args} {
  set values {}
  foreach value $args {
    lappend values [format %.3f [expr {double($value) / $::dbu}]]
  }
  return [join $values]
}

file mkdir [file dirname $boxes_file]
set handle [open $boxes_file w]

# OUTLINE AND KEEP-OUTS
# The die is the L polygon of the floorplan, and the notch carries a
# blockage of its own beside the two keep-out strips.
set die_points {}
set vector [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$vector size]} {incr i} {
  set point [$vector get $i]
  lappend die_points [microns [$point getX] [$point getY]]
}
puts $handle "die [join $die_points]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $handle "blockage [microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
}

# INSTANCES
set physical_only [concat $::fill_cells [list $::tap_cell]]
set counts [dict create cell 0 macro 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical_only} {
    continue
  }
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  set box [$inst getBBox]
  puts $handle "$kind [string map {\\ {}} [$inst getName]] [microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
  dict incr counts $kind
}

# CLOCK TREES
# A clock net belongs to the tree of the controller that it is traced back
# to, through buffers, inverters and clock gates. Nets driven by a port take
# the port's tree, and clk_scan is drawn with clk_ring.
set controllers {u_occ_rx clk_rx u_occ_sys clk_sys u_ring_mux clk_ring}
set port_trees {clk_rx clk_rx clk_sys clk_sys clk_ring clk_ring clk_scan clk_ring}
set net_trees {}

proc tree_of {net} {
  set passed {}
  set tree untraced
  while {$net ne "NULL"} {
    if {[dict exists $::net_trees [$net getName]]} {
      set tree [dict get $::net_trees [$net getName]]
      break
    }
    lappend passed [$net getName]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set tree untraced
      foreach bterm [$net getBTerms] {
        if {[dict exists $::port_trees [$bterm getName]]} {
          set tree [dict get $::port_trees [$bterm getName]]
        }
      }
      break
    }
    set owner [lindex [split [$driver getName] /] 0]
    if {[dict exists $::controllers $owner]} {
      set tree [dict get $::controllers $owner]
      break
    }
    switch -glob [[$driver getMaster] getName] {
      BUF* - INV* { set net [[$driver findITerm A] getNet] }
      ICG* { set net [[$driver findITerm CLK] getNet] }
      default { break }
    }
  }
  foreach name $passed {
    dict set ::net_trees $name $tree
  }
  return $tree
}

# A net that reaches any sink other than a clock buffer or inverter is a
# leaf, and the rest are trunks. Each routed path is walked from its start
# point through the end points of its segments, so a wire is drawn along its
# track centre. The coordinates are copied at once, since the iterator reuses
# its point objects.
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set wire_counts {}
set unrouted {}
set untraced {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set tree [tree_of $net]
  if {$tree eq "untraced"} {
    lappend untraced [$net getName]
    continue
  }
  set level trunk
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![string match {BUF*} [$master getName]] && ![string match {INV*} [$master getName]]} {
      set level leaf
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    set start [list [$point getX] [$point getY]]
    while {[$paths getNextShape $path_shape]} {
      set point [$path_shape cget -point]
      set end [list [$point getX] [$point getY]]
      if {![[$path_shape cget -shape] isVia] && $start ne $end} {
        puts $handle "wire $tree $level [microns {*}$start {*}$end]"
        dict incr wire_counts "$tree $level"
      }
      set start $end
    }
  }
}
close $handle

# SUMMARY
puts [format "Layout boxes of %s: %d cells, %d macros" $database [dict get $counts cell] [dict get $counts macro]]
foreach key [lsort [dict keys $wire_counts]] {
  puts [format "  %-8s %-5s %6d wire segments" {*}$key [dict get $wire_counts $key]]
}
if {[llength $untraced]} {
  puts "LAYOUT BOXES FAIL: [llength $untraced] clock nets reach no clock controller or port, [lindex $untraced 0] first"
  exit 1
}
if {[llength $unrouted]} {
  puts "LAYOUT BOXES FAIL: [llength $unrouted] clock nets have no routed wire, [lindex $unrouted 0] first"
  exit 1
}
foreach tree [lsort -unique [dict values $controllers]] {
  if {![llength [lsearch -all -index 0 [dict keys $wire_counts] $tree]]} {
    puts "LAYOUT BOXES FAIL: the $tree tree has no routed wire"
    exit 1
  }
}
puts "Boxes written to $boxes_file"
