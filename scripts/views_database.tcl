read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set handle [open $::env(FACTS) w]
puts $handle "database $::env(VIEWS_DB)"
puts $handle "units $units"

# OUTLINE
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline [$point getX] [$point getY]
}
puts $handle "die $outline"

# NOTCH
# The notch runs from the outline's one inner corner to the die's north-east
# corner. Every shape is measured to it by the Euclidean distance between the
# two rectangles, squared, in database units.
set die [$block getDieArea]
set inner {}
foreach {x y} $outline {
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    lappend inner [list $x $y]
  }
}
set inner [lsort -unique $inner]
if {[llength $inner] != 1} {
  puts "views_database: the outline has [llength $inner] inner corners, not one: $outline"
  exit 1
}
lassign [lindex $inner 0] notch_x0 notch_y0
set notch_x1 [$die xMax]
set notch_y1 [$die yMax]
set near [expr {(10 * $units) ** 2}]

proc notch_gap {x0 y0 x1 y1} {
  set dx [expr {max($::notch_x0 - $x1, $x0 - $::notch_x1, 0)}]
  set dy [expr {max($::notch_y0 - $y1, $y0 - $::notch_y1, 0)}]
  return [expr {$dx * $dx + $dy * $dy}]
}

# The nearest shape of each class is kept whatever its distance.
set nearest [dict create]
proc keep_nearest {class gap line} {
  if {![dict exists $::nearest $class] || $gap < [lindex [dict get $::nearest $class] 0]} {
    dict set ::nearest $class [list $gap $line]
  }
}

# PINS
foreach bterm [$block getBTerms] {
  set class "pin signal"
  if {[$bterm getSigType] in {POWER GROUND}} {
    set class "pin [[$bterm getNet] getName]"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set line [format "pin %s %s %s %s %d %d %d %d" [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
                  [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      puts $handle $line
      keep_nearest $class [notch_gap [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $line
    }
  }
}

# INSTANCES
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set line [format "inst %s %s %d %d %d %d" [$inst getName] [[$inst getMaster] getName] \
              [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts $handle $line
  keep_nearest cell [notch_gap [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $line
}

# SUPPLY SHAPES
# Special wires and vias of the supply nets within 10 um of the notch. A via
# is named with its cut and metal layers and boxed as a whole.
set via_layers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set gap [notch_gap [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      set corners [format "%d %d %d %d" [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        set name [$via getName]
        if {![dict exists $via_layers $name]} {
          set cut ""
          foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getType] eq "CUT"} {
              set cut [[$box getTechLayer] getName]
            }
          }
          dict set via_layers $name [list [[$via getBottomLayer] getName] $cut [[$via getTopLayer] getName]]
        }
        lassign [dict get $via_layers $name] bottom cut top
        set line "via [$net getName] [$sbox getWireShapeType] $name $bottom $cut $top $corners"
        set class "via $cut"
      } else {
        set layer [[$sbox getTechLayer] getName]
        set line "supply [$net getName] [$sbox getWireShapeType] $layer $corners"
        set class "supply $layer [$sbox getWireShapeType]"
      }
      if {$gap < $near} {
        puts $handle $line
      }
      keep_nearest $class $gap $line
    }
  }
}

# SIGNAL WIRES
# Segments and patches of the routed signal nets within 10 um of the notch.
# The decoder's getRect has no Tcl binding, so a patch is read from the wire's
# data instead: four offsets from the last point, at the patch's own index.
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  set start 1
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                      $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set start 1
      continue
    }
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      set extension_only [expr {$opcode == $odb::dbWireDecoder_POINT_EXT && $point eq $last}]
      set last $point
      if {$start || $extension_only} {
        set start 0
        continue
      }
      set shape [$wire getShape [$decoder getJunctionId]]
      set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      set kind segment
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      lassign $last x y
      set corners [list [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
                     [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]]
      set kind patch
    } else {
      continue
    }
    set gap [notch_gap {*}$corners]
    set layer [[$decoder getLayer] getName]
    set line "wire [$net getName] $kind $layer $corners"
    if {$gap < $near} {
      puts $handle $line
    }
    keep_nearest "wire $layer" $gap $line
  }
}

# NEAREST OF EACH CLASS
foreach class [lsort [dict keys $nearest]] {
  puts $handle "nearest [lindex [dict get $nearest $class] 1]"
}
puts $handle end
close $handle
