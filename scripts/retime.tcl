source [file join [file dirname [info script]] .. flow setup.tcl]

proc fail {message} {
  puts "RETIME FAIL: $message"
  exit 1
}

# INPUTS
foreach name {DB SPEF MODE CORNER OUT PATHS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database [file join [pwd] $::env(DB)]
set spef [file join [pwd] $::env(SPEF)]
set timing_mode $::env(MODE)
set corner $::env(CORNER)
set endpoint_file [file join [pwd] $::env(OUT)]
set path_file [file join [pwd] $::env(PATHS)]
set classifier [list python3 [file join $::root scripts retime_classes.py]]
if {[info exists ::env(RTL)] && $::env(RTL) ne ""} {
  lappend classifier --rtl [file join [pwd] $::env(RTL)]
}

# A failed session must not leave an older list behind for the classifier.
file delete -force $endpoint_file $endpoint_file.new $path_file $path_file.new
if {$timing_mode ni $::modes} {
  fail "MODE is $timing_mode, not one of $::modes"
}
if {$corner ni {SS FF}} {
  fail "CORNER is $corner, not SS or FF"
}
foreach file [list $database $spef $::sdc($timing_mode)] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
cd $::root
file mkdir [file dirname $endpoint_file] [file dirname $path_file]

# LIBRARIES
# One corner per session, since a clock's latency mixes the corners once
# several are loaded.
set_thread_count $::threads
suppress_message STA 1212
suppress_message STA 1010
read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}

# The kit's clock gates put a condition on their falling GCLK arc that also
# disables the default arc, so a gate held open by case analysis (SE in shift)
# passes no rising edge and the flops behind it lose their clock. Such files
# are read from a copy without the condition, the mend that sign-off makes.
set liberty_dir [file join [file dirname $endpoint_file] liberty_$corner]
set gate_condition {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
foreach lib [concat $::liberty($corner) $::macro_liberty] {
  if {[file extension $lib] eq ".lib"} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {[regsub -all $gate_condition $text {\1} text]} {
      file mkdir $liberty_dir
      set copy [file join $liberty_dir [file tail $lib]]
      set handle [open $copy.[pid] w]
      puts -nonewline $handle $text
      close $handle
      file rename -force $copy.[pid] $copy
      set lib $copy
    }
  }
  read_liberty $lib
}

# DESIGN
read_db $database
set ::clock_tree_built 1

# The port budgets sit at the mean clock arrival, which the constraints
# measure while they are read, so the parasitics go in first, as at sign-off.
# Read the other way round, the budgets follow an unloaded tree.
read_spef $spef
read_sdc $::sdc($timing_mode)
set grade "RX_PERIOD_PS=$::rx_period_ps PHY_WINDOW_PS=[join $::phy_window_ps ,] CROSSING_BOUND_PS=$::crossing_bound_ps"
puts "Grade $grade, mode $timing_mode, corner $corner"

# REGISTERS WITHOUT A CLOCK
# The idle clocks of a mode leave the clock controllers' own flops without a
# clock (2 in func and capture, 16 in shift). Any other count means a tree
# that the timer lost, and endpoints that no list below would show.
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    incr unclocked
  }
}
puts "Register clock pins without a clock: $unclocked"

# FAILING ENDPOINTS
proc clock_edge {clock edge} {
  if {$clock in {"" NULL}} {
    return none
  }
  return "[get_name $clock] [expr {[sta::ClockEdge_transition $edge] eq "^" ? "rise" : "fall"}]"
}

# The launch edge is the clock and edge that follow the transition in the
# start path's tag ("3915 default vmax clk_rx v clk_src ..."). An unclocked
# input such as a reset pin has none.
proc launch_edge {path_end} {
  set tag [[[$path_end path] start_path] tag]
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } $tag -> clock mark] || [sta::find_clock $clock] in {"" NULL}} {
    return none
  }
  return "$clock [expr {$mark eq "^" ? "rise" : "fall"}]"
}

# Paths are found per path group, so an endpoint in two groups comes back
# twice, and only its worst path is kept.
set path_limit 1000000
set rows {}
foreach {check min_max} {setup max hold min} {
  set worst {}
  foreach group [sta::path_group_names] {
    set path_ends [find_timing_paths -path_group [list $group] -path_delay $min_max \
                     -group_path_count $path_limit -endpoint_path_count 1 -slack_max 0]
    if {[llength $path_ends] >= $path_limit} {
      fail "$group has $path_limit or more $check paths, more than the search keeps"
    }
    foreach path_end $path_ends {
      set slack [expr {[$path_end slack] * 1e12}]
      if {$slack >= 0} continue
      set endpoint [get_full_name [get_property $path_end endpoint]]
      if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 1] <= $slack} continue
      dict set worst $endpoint [list $check $slack $endpoint \
        [get_full_name [get_property $path_end startpoint]] \
        [launch_edge $path_end] \
        [clock_edge [$path_end target_clk] [$path_end target_clk_edge]] \
        $group \
        [expr {[$path_end data_arrival_time] * 1e12}]]
    }
  }
  set check_rows [lsort -real -index 1 [dict values $worst]]
  dict set counts $check [llength $check_rows]
  dict set worst_slack $check [format %.2f [expr {[sta::worst_slack_cmd $min_max] * 1e12}]]
  lappend rows {*}$check_rows
  puts "[string totitle $check]: [llength $check_rows] failing endpoints, worst slack [dict get $worst_slack $check] ps"
}

# ENDPOINT LIST
set handle [open $endpoint_file.new w]
puts $handle "# Generated by scripts/retime.tcl"
puts $handle "# database $database"
puts $handle "# spef $spef"
puts $handle "# mode $timing_mode"
puts $handle "# corner $corner"
puts $handle "# grade $grade"
puts $handle "# unclocked $unclocked"
puts $handle "# worst setup [dict get $worst_slack setup] hold [dict get $worst_slack hold]"
puts $handle [join {check slack_ps endpoint startpoint launch capture group arrival_ps} \t]
foreach row $rows {
  lassign $row check slack endpoint startpoint launch capture group arrival
  puts $handle [join [list $check [format %.2f $slack] $endpoint $startpoint $launch $capture $group \
                        [format %.2f $arrival]] \t]
}
puts $handle "# end setup [dict get $counts setup] hold [dict get $counts hold]"
close $handle

# WORST PATHS
# The classifier picks the 5 worst endpoints of each class and check, so that
# the classes are defined in one place. Each path is found again by its start
# and end, and its slack must match the list.
if {[catch {exec {*}$classifier --pick 5 $endpoint_file.new} picked]} {
  fail "the classifier refused $endpoint_file.new: $picked"
}

proc pin_or_port {name} {
  set pins [get_pins -quiet $name]
  if {$pins ne ""} {
    return $pins
  }
  return [get_ports $name]
}

set slacks {}
foreach row $rows {
  dict set slacks [lindex $row 0] [lindex $row 2] [lindex $row 1]
}
set reports [list "# Generated by scripts/retime.tcl" "# database $database" \
               "# mode $timing_mode, corner $corner, grade $grade"]
foreach line [split $picked \n] {
  if {$line eq ""} continue
  lassign [split $line \t] class check startpoint endpoint
  sta::redirect_string_begin
  set status [catch {
    report_checks -from [pin_or_port $startpoint] -to [pin_or_port $endpoint] \
      -path_delay [dict get {setup max hold min} $check] -format full_clock_expanded \
      -fields {slew cap fanout input_pins} -digits 2
  } message]
  set report [sta::redirect_string_end]
  if {$status} {
    fail "no report of the $check path from $startpoint to $endpoint: $message"
  }
  if {![regexp {(-?[0-9.]+)\s+slack \((VIOLATED|MET)\)} $report -> reported]
      || abs($reported - [dict get $slacks $check $endpoint]) > 0.01} {
    fail "the $check path from $startpoint to $endpoint reports no slack of [format %.2f [dict get $slacks $check $endpoint]] ps"
  }
  lappend reports "" "=== $class, $check, $startpoint to $endpoint" [string trimright $report]
}
set handle [open $path_file.new w]
puts $handle [join $reports \n]
close $handle

file rename -force $endpoint_file.new $endpoint_file
file rename -force $path_file.new $path_file
puts "RETIME PASS ($timing_mode $corner, [dict get $counts setup] setup and [dict get $counts hold] hold endpoints\
      failing, [expr {([llength $reports] - 3) / 3}] paths in $path_file)"
