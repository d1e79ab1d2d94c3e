# NOTCH STRIP
# The strips are the floorplan's two keep-out blockages beside the notch. The
# one along the west edge of the notch reaches the die's top, the one along
# its south edge the die's east side, and the notch itself reaches both.
proc ::notch_strips {block} {
  set die [$block getDieArea]
  set strips {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set top [expr {[$box yMax] == [$die yMax]}]
    set east [expr {[$box xMax] == [$die xMax]}]
    if {$top && !$east} {
      dict set strips west [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {$east && !$top} {
      dict set strips south [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[dict size $strips] != 2} {
    error "notch strips not found among the floorplan's blockages"
  }
  return $strips
}

proc ::block_strip {block layer box} {
  lassign $box x0 y0 x1 y1
  lappend ::grid_obstructions \
    [odb::dbObstruction_create $block [[$block getTech] findLayer $layer] $x0 $y0 $x1 $y1]
}

# Only the layers whose straps run along a strip are blocked while pdngen
# draws. pdngen keeps a wide distance from an obstruction, and a strip
# blocked on every layer cost the top row under the notch's south edge all
# its vias to the straps (static drop 15% in run g56-r2). Straps across a
# strip end at the core, which stops 4 um short of the notch. The M8 and M9
# pins would run on to the die's edge, so those two layers are blocked over
# both strips, less 1 um on each side that faces the core. pdngen keeps
# 1.0 um from an obstruction there, so the pins end on the 4 um line, as
# release 1.2's do.
proc ::grade_pdn_grid {} {
  set block [ord::get_db_block]
  set strips [notch_strips $block]
  set ::grid_obstructions {}
  set micron [$block getDbUnitsPerMicron]

  foreach layer {M5 M7} {
    block_strip $block $layer [dict get $strips west]
  }
  foreach layer {M1 M2 M6} {
    block_strip $block $layer [dict get $strips south]
  }

  dict for {side box} $strips {
    lassign $box x0 y0 x1 y1
    foreach layer {M8 M9} {
      block_strip $block $layer [list [expr {$x0 + $micron}] [expr {$y0 + $micron}] $x1 $y1]
    }
  }
}

# With the grid drawn, every routing and cut layer is blocked over both
# strips, so that the router puts no wire there.
proc ::grade_pdn_done {} {
  set block [ord::get_db_block]
  foreach obstruction $::grid_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set count 0
  foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    dict for {side box} [notch_strips $block] {
      block_strip $block [$layer getName] $box
      incr count
    }
  }
  puts "Notch strip obstructions: $count"
}
