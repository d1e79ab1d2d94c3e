source [file join [file dirname [info script]] setup.tcl]
grade_settings place
set_thread_count $::threads

read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}
foreach lib [concat $::liberty(SS) $::macro_liberty] {
  read_liberty $lib
}
read_db [file join $::build pdn $::design.odb]
read_sdc $::sdc(func)

source [file join $::platform setRC.tcl]
set_wire_rc -clock -layer M5
set_dont_use $::dont_use

# Signals and the clock tree stay under the supply straps on M8 and M9.
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_dir $::dir(place)
file mkdir $stage_dir

# SCAN NETS
# The func constraints hold scan_en at 0, and repair skips a constant net, so
# the enable is left free here to get its buffer tree. The scan inputs wait on
# one tie until the chains are stitched after global placement, and the
# placer's timing repair leaves that net alone rather than buffer thousands
# of loads.
unset_case_analysis [get_ports scan_en]
set_dont_touch [get_nets scan_tie]

# REGIONS
# Coordinates are those of the 160 x 154 um first cut and scale with the die.
# Only the two regions that hold RAMs need a partial blockage. It caps their
# cells at the share that keeps cells and RAMs under the region limit.
set die [$block getDieArea]
set scale_x [expr {double([$die xMax]) / $dbu / 160.0}]
set scale_y [expr {double([$die yMax]) / $dbu / 154.0}]
set place_density 0.60
set region_limit 0.60
set capped_regions {
  deskew {6 0 31 154}
  logger {75 0 160 88}
}

proc overlap_area {box x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {min([$box xMax] / double($dbu), $x1) - max([$box xMin] / double($dbu), $x0)}]
  set height [expr {min([$box yMax] / double($dbu), $y1) - max([$box yMin] / double($dbu), $y0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {$width * $height}]
}

set region_blockages {}
foreach {name bounds} $capped_regions {
  lassign $bounds x0 y0 x1 y1
  set x0 [expr {$x0 * $scale_x}]
  set y0 [expr {$y0 * $scale_y}]
  set x1 [expr {min($x1 * $scale_x, double([$die xMax]) / $dbu)}]
  set y1 [expr {min($y1 * $scale_y, double([$die yMax]) / $dbu)}]
  set row_area 0.0
  foreach row [$block getRows] {
    set row_area [expr {$row_area + [overlap_area [$row getBBox] $x0 $y0 $x1 $y1]}]
  }
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro_area [expr {$macro_area + [overlap_area [$inst getBBox] $x0 $y0 $x1 $y1]}]
    }
  }
  set region_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set cap [expr {($region_limit * $region_area - $macro_area) / $row_area}]
  set max_density [expr {min(100.0, 100.0 * $cap / $place_density)}]
  puts [format "Region %s: %.0f um2, RAMs %.0f um2, rows %.0f um2, cells capped at %.0f%% of the rows" \
          $name $region_area $macro_area $row_area [expr {100.0 * $cap}]]
  lappend region_blockages [create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $max_density]
}

# CLOCK CONTROLLERS
# Each clock pin feeds one controller, an OCC or the ring clock mux, which
# must sit beside the pin, ahead of the first branch of its tree. Global
# placement diverges on fences this small, so the controllers are moved to
# their pins after it and legalised there.
set die_right [$die xMax]
set core [$block getCoreArea]
set controllers {}
foreach clock {clk_rx clk_sys clk_ring} {
  set bterm [$block findBTerm $clock]
  set owners {}
  foreach iterm [[$bterm getNet] getITerms] {
    dict set owners [lindex [split [[$iterm getInst] getName] /] 0] {}
  }
  if {[dict size $owners] != 1} {
    error "$clock feeds [join [dict keys $owners] {, }], not one clock controller"
  }
  set owner [lindex [dict keys $owners] 0]
  set side [expr {round(4.0 * $dbu)}]
  set pin [$bterm getBBox]
  if {[$pin xMin] == 0} {
    set corner [list [$core xMin] [expr {[$pin yCenter] - $side / 2}]]
  } elseif {[$pin xMax] == $die_right} {
    set corner [list [expr {[$core xMax] - $side}] [expr {[$pin yCenter] - $side / 2}]]
  } else {
    set corner [list [expr {[$pin xCenter] - $side / 2}] [$core yMin]]
  }
  lappend controllers [list $owner $clock $corner $side]
}

# GLOBAL PLACEMENT
buffer_ports
grade_hook place_start
global_placement -timing_driven -density $place_density
report_design_area

foreach controller $controllers {
  lassign $controller owner clock corner side
  lassign $corner x y
  set x_start $x
  set members {}
  foreach inst [$block getInsts] {
    if {[string first "$owner/" [$inst getName]] == 0} {
      lappend members $inst
    }
  }
  foreach inst $members {
    $inst setLocation $x $y
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    if {$x > $x_start + $side} {
      set x $x_start
      set y [expr {$y + [[$inst getMaster] getHeight]}]
    }
  }
  puts "Clock controller $owner: [llength $members] cells moved beside $clock"
}

# SCAN CHAINS
estimate_parasitics -placement
puts "Slack after global placement, before the scan chains"
report_worst_slack -max
report_worst_slack -min

source [file join [file dirname [info script]] scan_stitch.tcl]

# The scan ports' budgets follow the clock at each end of a chain. Reading
# all the constraints again crashes the timer on the supply ports' loads.
scan_port_budgets clk_rx
estimate_parasitics -placement
puts "Slack with the scan chains"
report_worst_slack -max
report_worst_slack -min

# REPAIR
repair_tie_fanout -separation 1.0 [lindex $::tie_lo 0]/[lindex $::tie_lo 1]
repair_tie_fanout -separation 1.0 [lindex $::tie_hi 0]/[lindex $::tie_hi 1]
estimate_parasitics -placement
repair_design
report_design_area

grade_hook place_repaired

# LEGALISATION
# The legaliser stalled for over half an hour with the partial blockages in
# place, so they go once global placement has used them.
foreach blockage $region_blockages {
  odb::dbBlockage_destroy $blockage
}
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format full_clock_expanded

write_db [file join $stage_dir $::design.odb]

# PICTURE
set boxes_file [file join $stage_dir $::design.boxes]
set handle [open $boxes_file w]
set die_points {}
set vector [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$vector size]} {incr i} {
  set point [$vector get $i]
  lappend die_points [expr {double([$point getX]) / $dbu}] [expr {double([$point getY]) / $dbu}]
}
puts $handle "die $die_points"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $handle "blockage [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  set box [$inst getBBox]
  puts $handle "$kind [string map {\\ {}} [$inst getName]] [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]"
}
close $handle
exec klayout -zz -r [file join $::root scripts placement_picture.py] \
  -rd boxes=$boxes_file -rd image=[file join $stage_dir $::design.png]
