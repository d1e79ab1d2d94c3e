# BUFFER CHAINS
proc tree_buffers {net buffers} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $buffers} continue
      set output [[$inst getFirstOutput] getNet]
      if {$output eq "NULL"} continue
      lappend found $inst
      lappend pending $output
    }
  }
  return $found
}

# Buffer made in the database
# insert_buffer crashes in the name uniquifier on these nets.
proc insert_clock_buffer {name master net loads x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach load $loads {
    $load connect $output
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# CLOCK ARRIVALS
# Each register's active edge, midway between early and late, as sign-off
# takes it. The controllers' own flops sit ahead of the tree.
proc clock_arrivals {{by_pin 0}} {
  set controllers {}
  dict for {clock controller} $::clock_roots {
    lappend controllers $controller
  }
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set name [get_full_name $pin]
      if {[lindex [split $name /] 0] in $controllers} continue
      dict for {corner seconds} $corners {
        if {$by_pin} {
          dict set arrivals $name $corner [expr {$seconds * 1e12}]
        } else {
          dict lappend arrivals [list $clock $corner] [expr {$seconds * 1e12}]
        }
      }
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
