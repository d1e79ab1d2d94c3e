set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow setup.tcl]

if {[info exists ::env(CELL_DB)]} {
  set database [file normalize $::env(CELL_DB)]
} else {
  set database [file join $::build notch_eco $::design.odb]
}

# LIMITS
set slvt_limit 28.0
if {[info exists ::env(SLVT_SHARE_LIMIT_PCT)]} {
  set slvt_limit $::env(SLVT_SHARE_LIMIT_PCT)
}

if {![file exists $database]} {
  puts "CELL CHECK FAIL: $database is missing"
  exit 1
}

read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS
set cells 0
set slvt_cells 0
set fills 0
set taps 0
set macros 0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $::fill_cells} {
    incr fills
    continue
  }
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
  } elseif {$name eq $::tap_cell} {
    incr taps
  } else {
    incr cells
    if {[string match *_SL $name]} {
      incr slvt_cells
    }
  }
}

# CORE
set points {}
set vector [[$block getCoreAreaPolygon] getPoints]
for {set i 0} {$i < [$vector size]} {incr i} {
  set point [$vector get $i]
  lappend points [expr {double([$point getX]) / $dbu}] [expr {double([$point getY]) / $dbu}]
}
if {[lrange $points 0 1] eq [lrange $points end-1 end]} {
  set points [lrange $points 0 end-2]
}
set twice_area 0.0
set count [expr {[llength $points] / 2}]
for {set i 0} {$i < $count} {incr i} {
  lassign [lrange $points [expr {2 * $i}] [expr {2 * $i + 1}]] x0 y0
  set j [expr {($i + 1) % $count}]
  lassign [lrange $points [expr {2 * $j}] [expr {2 * $j + 1}]] x1 y1
  set twice_area [expr {$twice_area + $x0 * $y1 - $x1 * $y0}]
}
set core_area [expr {abs($twice_area) / 2}]

# REPORT
set failures 0
set share [expr {$cells ? 100.0 * $slvt_cells / $cells : 0.0}]
puts "Cell check of $database"
puts "  $cells standard cells; left out: $fills fill and decap cells, $taps taps, $macros RAMs"
if {$cells && $share <= $slvt_limit} {
  set verdict pass
} else {
  set verdict FAIL
  incr failures
}
puts [format "  %-44s %-16s %-10s %s" "SLVT share (_SL masters over the cells)" \
        [format "%.2f%% (%d)" $share $slvt_cells] [format "<= %g%%" $slvt_limit] $verdict]
puts [format "  %-44s %-16s %-10s %s" "utilization over the L" [format %.2f%% [expr {100 * $used_area / $core_area}]] \
        - "cells, taps and RAMs over the [format %.1f $core_area] um2 core"]

if {$failures} {
  puts "CELL CHECK FAIL"
  exit 1
}
puts "CELL CHECK PASS"
