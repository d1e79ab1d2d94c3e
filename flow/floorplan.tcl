source [file join [file dirname [info script]] setup.tcl]
grade_settings floorplan
set_thread_count $::threads

read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}
foreach lib [concat $::liberty(SS) $::macro_liberty] {
  read_liberty $lib
}
read_verilog $::netlist
link_design $::design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# OUTLINE
# The first cut is 160 x 154 um with the notch at x 104 to 160, y 92.4 to 154.
# At RTL freeze the die was scaled from it, in the same proportions, until the
# cells and RAMs filled 53% of the core, and that die is now fixed. The core
# ends 4 um short of both notch edges.
set first_width 160.0
set first_height 154.0
set die_width 168.750
set die_height 162.540
set notch_x_fraction [expr {104.0 / $first_width}]
set notch_y_fraction [expr {92.4 / $first_height}]
set keep_out 4.0
set margin_x 0.540
set margin_y 0.540
set site_width 0.054
set row_height 0.270

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set notch_x [snap [expr {$die_width * $notch_x_fraction}] $site_width]
set notch_y [snap [expr {$die_height * $notch_y_fraction}] $row_height]
set core_right [expr {$die_width - $margin_x}]
set core_top [expr {$die_height - $margin_y}]
set core_notch_x [expr {$margin_x + floor(($notch_x - $keep_out - $margin_x) / $site_width) * $site_width}]
set core_notch_y [expr {$margin_y + floor(($notch_y - $keep_out - $margin_y) / $row_height) * $row_height}]
set core_area [expr {($core_right - $margin_x) * ($core_top - $margin_y)
                     - ($core_right - $core_notch_x) * ($core_top - $core_notch_y)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set scale_x [expr {$die_width / $first_width}]
set scale_y [expr {$die_height / $first_height}]
puts [format "Die %.3f x %.3f um, notch at x %.3f y %.3f, scale %.4f" \
        $die_width $die_height $notch_x $notch_y $scale_x]
puts [format "Cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.2f%%" \
        $cell_area $macro_area $core_area [expr {100.0 * $utilization}]]

set die_outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y \
                   $notch_x $die_height 0 $die_height]
set core_outline [list $margin_x $margin_y $core_right $margin_y $core_right $core_notch_y \
                    $core_notch_x $core_notch_y $core_notch_x $core_top $margin_x $core_top]
initialize_floorplan -die_area $die_outline -core_area $core_outline -site $::site
source [file join $::platform openRoad make_tracks.tcl]

# NOTCH KEEP-OUTS
# The core already stops short of the notch. The blockages keep the strips
# empty for every later legalisation, and mark them for the floorplan check.
odb::dbBlockage_create $block [um [expr {$notch_x - $keep_out}]] [um [expr {$notch_y - $keep_out}]] \
  [um $notch_x] [um $die_height]
odb::dbBlockage_create $block [um [expr {$notch_x - $keep_out}]] [um [expr {$notch_y - $keep_out}]] \
  [um $die_width] [um $notch_y]

# MACROS
# Positions are those of the first cut, scaled with the die. The pins of both
# masters lie on their west edge, so MY turns them east. Even lanes' RAMs take
# the western deskew column and odd lanes' the eastern one, each centred on its
# lane's band and held inside the core.
set halo 1.0
set deskew_columns {6.5 21.5}
set lane_band [expr {$first_height / 8}]
set log_west 98.0
set log_channel 12.0
set log_rows {1.0 87.0}

# A macro's lower edge goes on the M4 track pitch, which puts its M4 pins on
# track, and its west edge on the site grid.
proc place_ram {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tracks [[$block findTrackGrid [[$block getTech] findLayer M4]] getGridY]
  set pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set y [expr {round($y / $pitch) * $pitch}]
  if {$y < $::margin_y} {
    set y [expr {$y + $pitch}]
  }
  if {$y + $height > $::core_top} {
    set y [expr {$y - $pitch}]
  }
  set x [expr {$::margin_x + round(($x - $::margin_x) / $::site_width) * $::site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc index_of {inst group} {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp "${group}\\\[(\[0-9\]+)\\\]" $name -> index]} {
    error "no $group index in macro [$inst getName]"
  }
  return $index
}

set deskew_rams [macros_of fakeregfile_64x64]
set log_rams [macros_of fakeram_256x64]
if {[llength $deskew_rams] != 8 || [llength $log_rams] != 4} {
  error "expected 8 deskew and 4 log RAMs, found [llength $deskew_rams] and [llength $log_rams]"
}

foreach inst $deskew_rams {
  set lane [index_of $inst u_lane]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set x [expr {[lindex $deskew_columns [expr {$lane % 2}]] * $scale_x}]
  set centre [expr {($lane + 0.5) * $lane_band * $scale_y}]
  set y [expr {min(max($centre - $height / 2, $margin_y), $core_top - $height)}]
  place_ram $inst $x $y MY
}

foreach inst $log_rams {
  set bank [index_of $inst u_bank]
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set west [expr {$log_west * $scale_x}]
  if {$bank % 2 == 0} {
    set x $west
    set orientation MY
  } else {
    set x [expr {$west + $width + $log_channel}]
    set orientation R0
  }
  if {$bank / 2 == 0} {
    set y [expr {[lindex $log_rows 0] * $scale_y}]
  } else {
    set y [expr {[lindex $log_rows 1] * $scale_y - $height}]
  }
  place_ram $inst $x $y $orientation
}

foreach inst [concat $deskew_rams $log_rams] {
  set box [$inst getBBox]
  if {[$box xMin] < [um $margin_x] || [$box yMin] < [um $margin_y]
      || [$box xMax] > [um $core_right] || [$box yMax] > [um $core_top]
      || ([$box xMax] > [um $core_notch_x] && [$box yMax] > [um $core_notch_y])} {
    error "macro [$inst getName] leaves the core"
  }
  foreach other [concat $deskew_rams $log_rams] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  $inst setPlacementStatus FIRM
}

# TAPS
# The endcaps are taps too, so that the short rows beside the RAMs are tied.
tapcell -distance 25 -tapcell_master $::tap_cell -endcap_master $::tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# PINS
# Each pin goes on the nearest track of its layer, its span scaled with the
# edge that it lies on.
set pin_depth 0.240
set pin_file [file join [file dirname [info script]] pin_order.cfg]
set handle [open $pin_file]
set pin_lines [split [read $handle] "\n"]
close $handle

proc expand_pins {words} {
  set pins {}
  foreach word $words {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend pins "$base\[$bit\]"
      }
    } else {
      lappend pins $word
    }
  }
  return $pins
}

proc nearest_track {layer_name direction value} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$direction eq "y"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set target [um $value]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {double($best) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set placed_pins {}
foreach line $pin_lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line side from to layer_list
  set layers [split $layer_list ,]
  set pins [expand_pins [lrange $line 4 end]]
  switch $side {
    west  { set along $scale_y }
    east  { set along $scale_y }
    south { set along $scale_x }
    default { error "pin side $side is not west, east or south" }
  }
  set start [expr {$from * $along}]
  set pitch [expr {($to - $from) * $along / [llength $pins]}]
  set index 0
  foreach pin $pins {
    if {[get_ports -quiet $pin] eq ""} {
      error "pin order names $pin, which the netlist lacks"
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set position [expr {$start + ($index + 0.5) * $pitch}]
    set width [expr {double([[[$block getTech] findLayer $layer] getWidth]) / $dbu}]
    switch $side {
      west {
        set location [list [expr {$pin_depth / 2}] [nearest_track $layer y $position]]
        set size [list $pin_depth $width]
      }
      east {
        set location [list [expr {$die_width - $pin_depth / 2}] [nearest_track $layer y $position]]
        set size [list $pin_depth $width]
      }
      south {
        set location [list [nearest_track $layer x $position] [expr {$pin_depth / 2}]]
        set size [list $width $pin_depth]
      }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    lappend placed_pins $pin
    incr index
  }
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact $placed_pins $name] < 0} {
    error "port $name has no place in the pin order"
  }
}

grade_hook floorplan $block

file mkdir $::dir(floorplan)
write_db [file join $::dir(floorplan) $::design.odb]
