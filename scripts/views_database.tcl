read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set handle [open $::env(FACTS) w]
puts $handle "units [$block getDbUnitsPerMicron]"

# OUTLINE
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline [$point getX] [$point getY]
}
puts $handle "die $outline"

# PINS
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $handle [format "pin %s %s %s %s %d %d %d %d" [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
                      [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# INSTANCES
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $handle [format "inst %s %s %d %d %d %d" [$inst getName] [[$inst getMaster] getName] \
                  [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $handle
