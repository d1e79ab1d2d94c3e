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
read_db [file join $::build input_trim $::design.odb]
set ::clock_tree_built 1
read_sdc $::sdc(func)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_dir [file join $::build notch_eco]
file mkdir $stage_dir

# NOTCH
# The notch's inner corner is the one vertex of the L that is not a corner of
# the die's bounding box.
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set notch_corner {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  set x [$point getX]
  set y [$point getY]
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    lappend notch_corner $x $y
  }
}
if {[llength $notch_corner] != 2} {
  error "the die polygon has no single notch corner: $notch_corner"
}
lassign $notch_corner notch_x notch_y
if {$notch_x <= [$die xMin] || $notch_y <= [$die yMin]} {
  error "the notch corner ($notch_x, $notch_y) is not north-east"
}

# Every supply shape is cut back to the square band that lies 4 um outside
# both notch edges. It holds the 4 um circle round the inner corner, so each
# remaining shape keeps at least 4 um from the notch.
set keep_out [expr {round(4.0 * $dbu)}]
set limit_x [expr {$notch_x - $keep_out}]
set limit_y [expr {$notch_y - $keep_out}]
puts [format "Notch corner (%.3f, %.3f) um, supply cut back to x %.3f and y %.3f um" \
        [expr {$notch_x / double($dbu)}] [expr {$notch_y / double($dbu)}] \
        [expr {$limit_x / double($dbu)}] [expr {$limit_y / double($dbu)}]]

proc in_band {x1 y1 x2 y2} {
  expr {$x2 > $::limit_x && $y2 > $::limit_y}
}

# A wire is shortened along its length, so that a strap keeps its width and
# its end towards the rest of the grid. What is left shorter than its width
# is removed.
proc clipped {x1 y1 x2 y2} {
  if {$x2 - $x1 >= $y2 - $y1} {
    set x2 [expr {min($x2, $::limit_x)}]
    if {$x2 - $x1 < $y2 - $y1} {
      return {}
    }
  } else {
    set y2 [expr {min($y2, $::limit_y)}]
    if {$y2 - $y1 < $x2 - $x1} {
      return {}
    }
  }
  list $x1 $y1 $x2 $y2
}

proc microns {values} {
  lmap value $values {format %.3f [expr {$value / double($::dbu)}]}
}

# SUPPLY WIRES
# Vias in the band go first. A cut wire that then meets no via and no other
# wire of its net on its layer is removed too, as the M3 landing pads of the
# rail via stacks would otherwise float.
proc touches {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

proc report_line {net kind action old new} {
  lappend ::cut_lines [format "%-4s %-34s %-8s %s -> %s" $net $kind $action \
                         [microns $old] [expr {$new eq {} ? "-" : [microns $new]}]]
  dict incr ::tally "$net $kind $action"
}

set cut_lines {}
set tally {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set vias {}
  set wires {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[in_band {*}$shape]} {
          report_line $net_name [$via getName] removed $shape {}
          odb::dbSBox_destroy $box
          continue
        }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          dict lappend vias [$layer getName] $shape
        }
      } else {
        lappend wires [list $swire $box $shape]
      }
    }
  }

  set kept {}
  set band_wires {}
  foreach entry $wires {
    lassign $entry swire box shape
    if {[in_band {*}$shape]} {
      lappend band_wires $entry
    } else {
      dict lappend kept [[$box getTechLayer] getName] $shape
    }
  }

  foreach entry $band_wires {
    lassign $entry swire box old
    set layer [$box getTechLayer]
    set layer_name [$layer getName]
    set new [clipped {*}$old]
    if {$new ne {}} {
      set joined 0
      set neighbours {}
      foreach shapes [list $vias $kept] {
        if {[dict exists $shapes $layer_name]} {
          lappend neighbours {*}[dict get $shapes $layer_name]
        }
      }
      foreach shape $neighbours {
        if {[touches $new $shape]} {
          set joined 1
          break
        }
      }
      if {!$joined} {
        set new {}
      }
    }
    set shape_type [$box getWireShapeType]
    set direction [$box getDirection]
    odb::dbSBox_destroy $box
    if {$new eq {}} {
      report_line $net_name $layer_name removed $old {}
    } else {
      odb::dbSBox_create $swire $layer {*}$new $shape_type $direction
      dict lappend kept $layer_name $new
      report_line $net_name $layer_name cut $old $new
    }
  }
}

# SUPPLY PINS
# Each supply terminal has one pin with a box on every M8 and M9 strap. The
# pin is written again with the cut boxes.
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    set boxes {}
    set touched 0
    foreach box [$bpin getBoxes] {
      set old [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set layer [$box getTechLayer]
      if {![in_band {*}$old]} {
        lappend boxes [list $layer $old]
        continue
      }
      set touched 1
      set new [clipped {*}$old]
      report_line $net_name "pin [$layer getName]" [expr {$new eq {} ? "removed" : "cut"}] $old $new
      if {$new ne {}} {
        lappend boxes [list $layer $new]
      }
    }
    if {!$touched} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus $status
    foreach entry $boxes {
      lassign $entry layer box
      odb::dbBox_create $bpin $layer {*}$box
    }
  }
}

# SUPPLY VIAS
# Where a strap ends within a crossing, the grid can leave a via array in a
# sliver of the overlap whose cuts reach past one of the two metals. Such an
# array is taken out, and the strap keeps its other vias.
proc via_cuts {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  set extent [$via getBBox]
  set x [expr {[$box xMin] - [$extent xMin]}]
  set y [expr {[$box yMin] - [$extent yMin]}]
  set cuts {}
  foreach shape [$via getBoxes] {
    set layer [$shape getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} continue
    lappend cuts [list $layer [expr {[$shape xMin] + $x}] [expr {[$shape yMin] + $y}] \
                    [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}]]
  }
  return $cuts
}

proc covered {metal_boxes x0 y0 x1 y1} {
  foreach metal $metal_boxes {
    lassign $metal mx0 my0 mx1 my1
    if {$x0 >= $mx0 && $y0 >= $my0 && $x1 <= $mx1 && $y1 <= $my1} {
      return 1
    }
  }
  return 0
}

set loose_vias 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set metal [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      dict lappend metal [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set loose 0
      foreach cut [via_cuts $box] {
        lassign $cut layer x0 y0 x1 y1
        if {[lsearch {V5 V6 V7 V8} [$layer getName]] < 0} continue
        foreach side [list [$layer getLowerLayer] [$layer getUpperLayer]] {
          set boxes [expr {[dict exists $metal [$side getName]] ? [dict get $metal [$side getName]] : {}}]
          if {![covered $boxes $x0 $y0 $x1 $y1]} {
            set loose 1
          }
        }
      }
      if {!$loose} continue
      set old [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      report_line $net_name "via [[lindex [lindex [via_cuts $box] 0] 0] getName]" removed $old {}
      odb::dbSBox_destroy $box
      incr loose_vias
    }
  }
}
puts "Notch loose supply vias removed $loose_vias"

set handle [open [file join $stage_dir notch_cuts.rpt] w]
puts $handle [format "%-4s %-34s %-8s %s" net "layer or via" action "box before -> after (um)"]
puts $handle [join $cut_lines \n]
close $handle
dict for {key count} $tally {
  puts "Notch $key $count"
}
puts "Notch shapes changed [llength $cut_lines]"

# CHECKS
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

# DATABASE
set def_file [file join $stage_dir $::design.def]
set gds_file [file join $stage_dir $::design.gds]
write_db [file join $stage_dir $::design.odb]
write_def $def_file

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
report_checks -path_delay max -format full_clock_expanded -group_path_count 3 > [file join $stage_dir setup.rpt]
report_checks -path_delay min -format full_clock_expanded -group_path_count 3 > [file join $stage_dir hold.rpt]
