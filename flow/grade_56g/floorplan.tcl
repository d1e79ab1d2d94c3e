# OUTLINE
# The grade drops into release 1.x's place on the chip, so it keeps that die
# and, with it, the notch, the core, the RAM sites and the pins.
set ::fixed_die {168.750 162.540}

# NOTCH STRIP
# Every layer is blocked in the 4 um strip along both notch edges, so that
# neither the grid nor the router puts a wire there.
proc ::grade_floorplan {block} {
  set notch_x $::notch_x
  set notch_y $::notch_y
  set strips [list \
    [list [expr {$notch_x - $::keep_out}] [expr {$notch_y - $::keep_out}] $notch_x $::die_height] \
    [list [expr {$notch_x - $::keep_out}] [expr {$notch_y - $::keep_out}] $::die_width $notch_y]]
  set count 0
  foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    foreach strip $strips {
      lassign $strip x0 y0 x1 y1
      odb::dbObstruction_create $block $layer [um $x0] [um $y0] [um $x1] [um $y1]
      incr count
    }
  }
  puts "Notch strip obstructions: $count"
}
