source [file join [file dirname [info script]] .. flow setup.tcl]

proc fail {message} {
  puts "CLOCK PHASES FAIL: $message"
  exit 1
}

# INPUTS
foreach name {DB SPEF CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database [file join [pwd] $::env(DB)]
set spef [file join [pwd] $::env(SPEF)]
set corner $::env(CORNER)
set table_file [file join [pwd] $::env(OUT)]

# A failed run must not leave an older table behind for the tables script.
file delete -force $table_file $table_file.new
if {$corner ni {SS FF}} {
  fail "CORNER is $corner, not SS or FF"
}
foreach file [list $database $spef $::sdc(func)] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
cd $::root

# DESIGN
# One corner per session, since a clock's latency mixes the corners once
# several are loaded.
set_thread_count $::threads
suppress_message STA 1212
read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}
foreach lib [concat $::liberty($corner) $::macro_liberty] {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $::sdc(func)
read_spef $spef
sta::find_timing_cmd 1

# TREES
set controllers {u_occ_rx rx u_occ_sys sys u_ring_mux ring}
set tree_clocks {rx clk_rx sys clk_sys ring clk_ring}
dict for {tree clock_name} $tree_clocks {
  if {[sta::find_clock $clock_name] in {"" NULL}} {
    fail "the func constraints have no clock $clock_name for the $tree tree"
  }
}

# A leaf belongs to the controller that its clock net is traced back to,
# through buffers, inverters and clock gates.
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
      break
    }
    set owner [lindex [split [$driver getName] /] 0]
    if {[dict exists $::controllers $owner]} {
      set tree [dict get $::controllers $owner]
      break
    }
    switch -glob -- [[$driver getMaster] getName] {
      BUF* - HB* - INV* { set net [[$driver findITerm A] getNet] }
      ICG* { set net [[$driver findITerm CLK] getNet] }
      default { break }
    }
  }
  foreach name $passed {
    dict set ::net_trees $name $tree
  }
  return $tree
}

# ARRIVALS
# The latency of a rise or a fall at the pin, midway between early and late,
# counted from the source edge that causes it. The 5% derates are the same
# either way, so this is the underated latency, and the high phase comes out
# the same whether or not the tree inverts.
proc latency {pin transition clock_name} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} continue
      if {$clock ne $clock_name} continue
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
}

# LEAVES
set leaves {}
foreach pin [all_registers -clock_pins] {
  dict set leaves [get_full_name $pin] $pin
}
foreach macro $::macros {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $macro"] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      dict set leaves [get_full_name $pin] $pin
    }
  }
}

set scene [sta::cmd_scene]
set controller_flops 0
set faults {}
set sums {}
dict for {name pin} $leaves {
  if {[dict exists $controllers [lindex [split $name /] 0]]} {
    incr controller_flops
    continue
  }
  set tree [tree_of [[sta::sta_to_db_pin $pin] getNet]]
  if {![dict exists $tree_clocks $tree]} {
    lappend faults "$name traces back to no clock controller"
    continue
  }
  if {![sta::parasitics_annotated $pin $scene]} {
    lappend faults "$name has no parasitics on its clock net"
    continue
  }
  foreach transition {rise fall} {
    set time [latency $pin $transition [dict get $tree_clocks $tree]]
    if {$time eq ""} {
      lappend faults "$name has no $transition arrival of [dict get $tree_clocks $tree]"
      continue
    }
    dict lappend sums [list $tree $transition] $time
  }
}
puts "Left out $controller_flops flops inside the clock controllers"

# CLOCK PATH
# The capture clock of the rx input path with the least setup slack at
# sign-off, from the port to the register, with each driving pin on the way.
set path_from {rx_data_0[7]}
set path_to {u_lane[0].u_capture/half_b[7]_reg/D}
set path_ends [find_timing_paths -from [get_ports $path_from] -to [get_pins $path_to] -path_delay max]
if {![llength $path_ends]} {
  fail "no setup path from $path_from to $path_to"
}
set clock_pins [lreverse [[[lindex $path_ends 0] target_clk_path] pins]]
set path_rows {}
foreach pin $clock_pins {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    set cell port
  } elseif {[get_property $pin direction] eq "output" || $pin eq [lindex $clock_pins end]} {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
  } else {
    continue
  }
  if {![sta::parasitics_annotated $pin $scene]} {
    lappend faults "$name on the clock path has no parasitics"
    continue
  }
  set row [list $name $cell]
  foreach transition {rise fall} {
    set time [latency $pin $transition clk_rx]
    if {$time eq ""} {
      lappend faults "$name on the clock path has no $transition arrival of clk_rx"
      continue
    }
    lappend row [format %.2f $time]
  }
  lappend path_rows [join $row \t]
}
if {[llength $path_rows] < 3} {
  lappend faults "the clock path to $path_to has [llength $path_rows] pins"
}

# TREE ROWS
set tree_rows {}
dict for {tree clock_name} $tree_clocks {
  if {![dict exists $sums [list $tree rise]] || ![dict exists $sums [list $tree fall]]} {
    lappend faults "the $tree tree has no leaves with arrivals"
    continue
  }
  set rises [dict get $sums [list $tree rise]]
  set falls [dict get $sums [list $tree fall]]
  if {[llength $rises] != [llength $falls]} {
    lappend faults "the $tree tree has [llength $rises] rise and [llength $falls] fall arrivals"
    continue
  }
  set period [expr {[[sta::find_clock $clock_name] period] * 1e12}]
  set rise [expr {[tcl::mathop::+ {*}$rises] / [llength $rises]}]
  set fall [expr {[tcl::mathop::+ {*}$falls] / [llength $falls]}]
  set high [expr {$period / 2 + $fall - $rise}]
  lappend tree_rows [join [list $tree $clock_name [format %.2f $period] [llength $rises] [format %.2f $rise] \
                             [format %.2f $fall] [format %.2f $high] [format %.2f [expr {$period - $high}]]] \t]
}

if {[llength $faults]} {
  puts [join [lrange $faults 0 19] \n]
  if {[llength $faults] > 20} {
    puts "and [expr {[llength $faults] - 20}] more"
  }
  fail "[llength $faults] faults at $corner in $database"
}

# TABLE
set tree_header [join {tree clock period_ps leaves rise_ps fall_ps high_ps low_ps} \t]
set path_header [join {pin cell rise_ps fall_ps} \t]
file mkdir [file dirname $table_file]
set handle [open $table_file.new w]
puts $handle "# database $database"
puts $handle "# spef $spef"
puts $handle "# corner $corner"
puts $handle "# mode func"
puts $handle "# controller flops $controller_flops"
puts $handle $tree_header
puts $handle [join $tree_rows \n]
puts $handle "# path $path_from $path_to"
puts $handle $path_header
puts $handle [join $path_rows \n]
close $handle
file rename -force $table_file.new $table_file

puts [string map {\t "  "} [join [concat [list $tree_header] $tree_rows [list $path_header] $path_rows] \n]]
puts "CLOCK PHASES PASS ($corner, [llength $tree_rows] trees, [llength $path_rows] clock path pins, $table_file)"
