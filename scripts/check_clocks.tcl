set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow setup.tcl]
cd $root

if {[info exists ::env(CLOCK_DB)]} {
  set database [file normalize $::env(CLOCK_DB)]
} else {
  set database [file join $::build notch_eco $::design.odb]
}
if {![file exists $database]} {
  puts "CLOCK CHECK FAIL: $database is missing"
  exit 1
}

# LIMITS
set insertion_target 350.0
set insertion_tolerance 0.05
set insertion_clocks {clk_rx clk_sys}
set skew_limit 80.0
if {[info exists ::env(CLOCK_SKEW_LIMIT_PS)]} {
  set skew_limit $::env(CLOCK_SKEW_LIMIT_PS)
}

# SESSIONS
# The timer holds one set of constraints, so each corner and mode gets a
# session of its own. Without CLOCK_CORNER and CLOCK_MODE the script runs
# itself for every pair and gathers the rows they print.
set row_format "  %-6s %-8s %-9s %-5s %6s %8s %8s %8s %8s %-22s %s"
if {![info exists ::env(CLOCK_CORNER)] || ![info exists ::env(CLOCK_MODE)]} {
  set failures 0
  set rows {}
  set notes {}
  foreach corner $::corners {
    foreach timing_mode $::modes {
      set ::env(CLOCK_CORNER) $corner
      set ::env(CLOCK_MODE) $timing_mode
      set status [catch {exec openroad -no_init -threads $::threads -exit [file join $root scripts check_clocks.tcl] 2>@1} output]
      set session_rows 0
      foreach line [split $output "\n"] {
        if {[regexp {^  (SS|TT|FF) } $line]} {
          lappend rows $line
          incr session_rows
        } elseif {[regexp {^  (parasitics|left out|no clock|the \S+ tree)} $line] && $line ni $notes} {
          lappend notes $line
        }
      }
      if {$status} {
        incr failures
      }
      if {$status && !$session_rows} {
        puts "$corner $timing_mode: the session failed, its last lines:"
        puts [join [lrange [split $output "\n"] end-15 end] "\n"]
      }
    }
  }
  puts "Clock check of $database"
  puts [join $notes "\n"]
  puts [format $row_format corner mode clock tree sinks mean_ps min_ps max_ps skew_ps insertion skew]
  puts [join $rows "\n"]
  if {$failures} {
    puts "CLOCK CHECK FAIL ($failures of [expr {[llength $::corners] * [llength $::modes]}] sessions)"
    exit 1
  }
  puts "CLOCK CHECK PASS"
  exit 0
}

set corner $::env(CLOCK_CORNER)
set timing_mode $::env(CLOCK_MODE)
if {$corner ni $::corners || $timing_mode ni $::modes} {
  puts "CLOCK CHECK FAIL: no corner $corner or mode $timing_mode"
  exit 1
}
if {[info exists ::env(CLOCK_SPEF)]} {
  set spef $::env(CLOCK_SPEF)
} else {
  set spef [file join [file dirname $database] $::design.spef]
  if {![file exists $spef]} {
    set spef ""
  }
}
foreach file [list $::sdc($timing_mode) {*}$spef] {
  if {![file exists $file]} {
    puts "CLOCK CHECK FAIL: $file is missing"
    exit 1
  }
}

# DESIGN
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

# CONSTRAINTS
# The SDC comes before the parasitics: its loads on the supply ports crash
# the timer once the timing graph exists.
set ::clock_tree_built 1
read_sdc $::sdc($timing_mode)

# PARASITICS
if {$spef ne ""} {
  read_spef $spef
  puts "  parasitics: extracted, from $spef"
} else {
  source [file join $::platform setRC.tcl]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "  parasitics: placement estimates, no SPEF beside the database"
}

# SINKS
# Register clock pins and the RAMs' clock pins.
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach macro $::macros {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $macro"] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}

# TREES
# A sink belongs to the tree of the controller that its clock net is traced
# back to, through buffers, inverters and clock gates.
set controllers {u_occ_rx rx u_occ_sys sys u_ring_mux ring}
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
      set tree port
      break
    }
    set owner [lindex [split [$driver getName] /] 0]
    if {[dict exists $::controllers $owner]} {
      set tree [dict get $::controllers $owner]
      break
    }
    switch -glob [[$driver getMaster] getName] {
      BUF* - INV* { set net [[$driver findITerm A] getNet] }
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
# Each sink's active edge, midway between its early and late arrival. The
# derates are the same 5% either way, so this is the underated arrival.
proc arrivals {pin edge} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} continue
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      dict lappend times $clock [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
    }
    $paths finish
  }
  set found {}
  dict for {clock values} $times {
    dict set found $clock [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 * 1e12}]
  }
  return $found
}

# Arrivals at every pin
sta::find_timing_cmd 1

set groups {}
set controller_sinks 0
set unclocked {}
dict for {name pin} $sinks {
  if {[dict exists $controllers [lindex [split $name /] 0]]} {
    incr controller_sinks
    continue
  }
  set tree [tree_of [[sta::sta_to_db_pin $pin] getNet]]
  # DFFL and SDFL flops take the falling edge.
  set edge [expr {[string match *FFL* [get_property [get_cells -of_objects $pin] ref_name]] ? "fall" : "rise"}]
  set found [arrivals $pin $edge]
  if {![dict size $found]} {
    dict incr unclocked $tree
  }
  dict for {clock arrival} $found {
    dict lappend groups [list $clock $tree] $arrival
  }
}
puts "  left out: $controller_sinks flops inside the clock controllers, which sit ahead of the trees"
dict for {tree count} $unclocked {
  puts "  no clock in $timing_mode: $count sinks on the $tree tree"
}

# TABLE
set failures 0
puts [format $row_format corner mode clock tree sinks mean_ps min_ps max_ps skew_ps insertion skew]
foreach key [lsort [dict keys $groups]] {
  lassign $key clock tree
  set values [dict get $groups $key]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set skew [expr {$high - $low}]

  set insertion -
  if {$corner eq "SS" && $timing_mode in {func capture} && $clock in $insertion_clocks} {
    set ok [expr {abs($mean - $insertion_target) <= $insertion_tolerance * $insertion_target}]
    set insertion [format "%g+-%g%% %s %+.1f" $insertion_target [expr {100 * $insertion_tolerance}] \
                     [expr {$ok ? "pass" : "FAIL"}] [expr {$mean - $insertion_target}]]
    incr failures [expr {!$ok}]
  }
  set skew_verdict -
  if {$tree in [dict values $controllers]} {
    set ok [expr {$skew <= $skew_limit}]
    set skew_verdict [format "<=%g %s" $skew_limit [expr {$ok ? "pass" : "FAIL"}]]
    incr failures [expr {!$ok}]
  } elseif {$tree eq "untraced"} {
    set skew_verdict "untraced FAIL"
    incr failures
  }
  puts [format $row_format $corner $timing_mode $clock $tree [llength $values] [format %.1f $mean] \
          [format %.1f $low] [format %.1f $high] [format %.1f $skew] $insertion $skew_verdict]
}

# Every tree timed
foreach tree [dict values $controllers] {
  if {![llength [lsearch -all -index 1 [dict keys $groups] $tree]]} {
    puts "  the $tree tree has no clocked sink in $timing_mode"
    incr failures
  }
}

if {$failures} {
  puts "CLOCK CHECK FAIL ($corner $timing_mode, $failures)"
  exit 1
}
puts "CLOCK CHECK PASS ($corner $timing_mode)"
