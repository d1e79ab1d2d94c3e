# PHY WINDOW STAGE
# The grade's last stage, on the input trim's database: the tree and every
# other path stand as they will be signed off. Each PHY capture flop is to
# keep at least 5 ps of setup and of hold at SS and FF, in func and capture.
#
# Judging: the database is timed as sign-off times it, one session per
# corner and mode (window_judge.sh), since sign-off picks the port budgets'
# reference register at each corner alone. This session has both corners
# loaded and so picks another register, which moves every rx_data input by
# a few picoseconds; each flop's four slacks here are therefore corrected by
# the difference to the judge's, measured before the changes. A change of a
# data cell moves no clock arrival, so the correction holds while the cells
# change, and the judge times the result again. On g56-r8's database the
# judge gave sign-off's slack of every PHY capture flop to within 0.001 ps.
#
# Editing: each lane bit's buffers (port, hold buffers, input buffer) serve
# both flops of the bit, so a change costs the other flop too. A short flop
# gets one change a round on a buffer of its path: another flavour of the
# same cell, which keeps every footprint and wire, or, for a BUFx2, the
# HB2xp67 of the same size, whose delay grows more at FF than at SS and so
# lets hold at FF grow at less cost in setup at SS than a flavour step.
# Every change is tried in this session and timed, and the one that leaves
# the least side of every flop behind the buffer highest is kept.
#
# A BUFx2 and an HB2xp67 place their pins differently, so the nets of every
# buffer that ends up changed between them are routed again. The window is
# then judged once more on the new extraction, where further rounds change
# flavours only.
source [file join [file dirname [info script]] .. setup.tcl]
set_thread_count $::threads
suppress_message STA 1212

read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}
set timing_corners {SS FF}
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach lib [concat $::liberty($corner) $::macro_liberty] {
    read_liberty -corner $corner $lib
  }
}
set from_dir [file join $::build input_trim]
read_db [file join $from_dir $::design.odb]
set spef [file join $from_dir $::design.spef]
foreach corner $timing_corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::sdc(func)

set block [ord::get_db_block]
set stage_dir [file join $::build phy_window]
file mkdir $stage_dir

set aim 6.0
set judge_threads [expr {max(1, $::threads / 4)}]
set ::pair {BUFx2 HB2xp67}

proc master_parts {name} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> family flavour]} {
    return {}
  }
  return [list $family $flavour]
}

# {master family_change} for every other cell a buffer may become
proc candidates {master allow_family} {
  set parts [master_parts $master]
  if {![llength $parts]} { return {} }
  lassign $parts family flavour
  set families [list $family]
  if {$allow_family && $family in $::pair} {
    set families $::pair
  }
  set found {}
  foreach other_family $families {
    foreach other_flavour {R L SL} {
      if {$other_family eq $family && $other_flavour eq $flavour} continue
      set name ${other_family}_ASAP7_75t_$other_flavour
      if {[[ord::get_db] findMaster $name] eq "NULL"} continue
      lappend found [list $name [expr {$other_family ne $family}]]
    }
  }
  return $found
}

# Buffers from the D pin back towards the port
proc path_buffers {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {![string match BUFx* $master] && ![string match HB* $master]} break
    lappend found $driver
    set net [[$driver findITerm A] getNet]
  }
  return $found
}

# D pins behind a buffer, through further buffers
proc sinks_of {inst} {
  set sinks {}
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach other [$net getITerms] {
      if {![$other isInputSignal]} continue
      set load [$other getInst]
      set master [[$load getMaster] getName]
      if {[string match BUFx* $master] || [string match HB* $master]} {
        lappend pending [[$load findITerm Y] getNet]
      } else {
        lappend sinks [string map {\\ {}} "[$load getName]/[[$other getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

# Capture flops' D pins: database terminals and timing pins by name
set flops {}
set ::pins {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {![regexp {u_capture/half_[ab]\[[0-9]+\]_reg/D$} $name]} continue
  dict set flops $name [sta::sta_to_db_pin $pin]
  dict set ::pins $name $pin
}
puts "PHY window: [dict size $flops] capture flops"
if {![dict size $flops]} {
  error "PHY window: no PHY capture flop found"
}

# {pin {setup_SS hold_SS hold_FF setup_FF}} from the judge: the least over
# func and capture
proc judge {title db spef} {
  set out [file join $::stage_dir judge]
  if {[catch {exec [file join $::root flow grade_56g window_judge.sh] $db $spef $out $::judge_threads} message]} {
    error "PHY window: the judge failed: $message"
  }
  set table {}
  foreach mode {func capture} {
    foreach corner {SS FF} {
      set handle [open [file join $out ${mode}_$corner.tsv]]
      foreach line [split [read $handle] "\n"] {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "reference" && [lindex $fields 1] eq "clk_rx"} {
          puts "PHY window $title: $mode at $corner, budgets from [lindex $fields 2]"
          continue
        }
        if {[lindex $fields 0] ne "slack"} continue
        lassign $fields - side pin value
        set key [expr {$side eq "setup" ? "setup_$corner" : "hold_$corner"}]
        if {![dict exists $table $pin $key] || $value < [dict get $table $pin $key]} {
          dict set table $pin $key $value
        }
      }
      close $handle
    }
  }
  set result {}
  foreach pin [dict keys $::flops] {
    set values {}
    foreach key {setup_SS hold_SS hold_FF setup_FF} {
      if {![dict exists $table $pin $key]} {
        error "PHY window: the judge gave no $key slack for $pin"
      }
      lappend values [dict get $table $pin $key]
    }
    dict set result $pin $values
  }
  report_least "$title, judged" $result
  return $result
}

proc report_least {title table} {
  set least {1e9 1e9 1e9}
  dict for {pin values} $table {
    set least [lmap a $least b [lrange $values 0 2] { expr {min($a, $b)} }]
  }
  puts [format "PHY window %s: setup at SS %.2f ps, hold at SS %.2f ps, hold at FF %.2f ps" $title {*}$least]
}

proc least_side {values} {
  return [tcl::mathfunc::min {*}$values]
}

# This session's four slacks of the named flops, ps
proc session_slacks {names} {
  set pins [lmap name $names { dict get $::pins $name }]
  set found {}
  foreach {key delay scene} {setup_SS max SS hold_SS min SS hold_FF min FF setup_FF max FF} {
    foreach end [find_timing_paths -to $pins -path_delay $delay -scenes $scene \
                   -group_path_count [expr {4 * [llength $pins]}] -endpoint_path_count 1] {
      dict set found [get_full_name [$end pin]] $key [expr {[$end slack] * 1e12}]
    }
  }
  set result {}
  foreach name $names {
    set values {}
    foreach key {setup_SS hold_SS hold_FF setup_FF} {
      if {![dict exists $found $name $key]} {
        error "PHY window: no $key path to $name"
      }
      lappend values [dict get $found $name $key]
    }
    dict set result $name $values
  }
  return $result
}

# The judge's slacks of the named flops, from this session's and the
# corrections
proc corrected {names} {
  set result {}
  dict for {name values} [session_slacks $names] {
    dict set result $name [lmap v $values c [dict get $::correction $name] { expr {$v + $c}}]
  }
  return $result
}

proc measure_corrections {judged} {
  set ::correction {}
  set spread {}
  dict for {name values} [session_slacks [dict keys $judged]] {
    set difference [lmap j [dict get $judged $name] s $values { expr {$j - $s} }]
    dict set ::correction $name $difference
    foreach d $difference k {0 1 2 3} { dict lappend spread $k $d }
  }
  foreach k {0 1 2 3} key {setup_SS hold_SS hold_FF setup_FF} {
    set values [dict get $spread $k]
    puts [format "PHY window: correction of %s from %.2f to %.2f ps" $key \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

proc score_above {a b} {
  foreach x $a y $b {
    if {$x > $y + 1e-9} { return 1 }
    if {$x < $y - 1e-9} { return 0 }
  }
  return 0
}

set changes {}
set original {}

# Rounds in this session on corrected slacks; returns the number of changes.
proc trim_rounds {label rounds allow_family} {
  set made_total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set slacks [corrected [dict keys $::flops]]
    report_least "$label round $round, corrected" $slacks
    set short {}
    dict for {pin values} $slacks {
      if {[least_side $values] < $::aim} {
        lappend short [list [least_side $values] $pin]
      }
    }
    puts "PHY window $label round $round: [llength $short] flops under $::aim ps"
    if {![llength $short]} break
    set touched {}
    set made 0
    foreach entry [lsort -real -index 0 $short] {
      set pin [lindex $entry 1]
      set now [corrected [list $pin]]
      if {[least_side [dict get $now $pin]] >= $::aim} continue
      set best {}
      foreach buffer [path_buffers [dict get $::flops $pin]] {
        if {$buffer in $touched} continue
        set sinks [sinks_of $buffer]
        if {[llength [lmap s $sinks { if {[dict exists $::flops $s]} continue; set s }]]} continue
        set before [tcl::mathfunc::min {*}[lmap v [dict values [corrected $sinks]] { least_side $v }]]
        set master [[$buffer getMaster] getName]
        foreach candidate [candidates $master $allow_family] {
          lassign $candidate name family_change
          $buffer swapMaster [[ord::get_db] findMaster $name]
          set after [tcl::mathfunc::min {*}[lmap v [dict values [corrected $sinks]] { least_side $v }]]
          $buffer swapMaster [[ord::get_db] findMaster $master]
          if {$after < $before + 0.05} continue
          # Capped at the aim, then a flavour before a new cell
          set score [list [expr {min($after, $::aim)}] [expr {-$family_change}] $after]
          if {![llength $best] || [score_above $score [lindex $best 0]]} {
            set best [list $score $buffer $name $after $before]
          }
        }
      }
      # Where no one change helps, two on different buffers of the path,
      # such as a slower cell with a faster flavour before or after it
      if {![llength $best]} {
        set best [best_pair $pin $touched $allow_family]
      }
      if {![llength $best]} {
        puts [format "PHY window %s round %d: no change helps %s (least side %.2f ps)" $label $round $pin \
                [least_side [dict get $now $pin]]]
        continue
      }
      set after [lindex $best 3]
      set before [lindex $best 4]
      foreach {buffer name} [concat [lrange $best 1 2] [lrange $best 5 end]] {
        set old [[$buffer getMaster] getName]
        if {![dict exists $::original [$buffer getName]]} {
          dict set ::original [$buffer getName] $old
        }
        $buffer swapMaster [[ord::get_db] findMaster $name]
        lappend ::changes "[$buffer getName] $old $name"
        puts [format "PHY window %s round %d: %s %s to %s for %s, least side of its flops %.2f to %.2f ps" \
                $label $round [$buffer getName] $old $name $pin $before $after]
        lappend touched $buffer
        incr made
      }
    }
    incr made_total $made
    if {!$made} break
  }
  return $made_total
}

# {score buffer master after before buffer master} for the best two changes
# that help the flop, or {}
proc best_pair {pin touched allow_family} {
  set buffers [lmap b [path_buffers [dict get $::flops $pin]] { if {$b in $touched} continue; set b }]
  set sinks {}
  foreach buffer $buffers {
    foreach sink [sinks_of $buffer] {
      if {![dict exists $::flops $sink]} { return {} }
      if {$sink ni $sinks} { lappend sinks $sink }
    }
  }
  if {[llength $buffers] < 2} { return {} }
  set before [tcl::mathfunc::min {*}[lmap v [dict values [corrected $sinks]] { least_side $v }]]
  set best {}
  foreach first $buffers {
    set first_master [[$first getMaster] getName]
    foreach second $buffers {
      if {$second eq $first} continue
      set second_master [[$second getMaster] getName]
      foreach one [candidates $first_master $allow_family] {
        lassign $one first_name first_change
        $first swapMaster [[ord::get_db] findMaster $first_name]
        foreach two [candidates $second_master $allow_family] {
          lassign $two second_name second_change
          $second swapMaster [[ord::get_db] findMaster $second_name]
          set after [tcl::mathfunc::min {*}[lmap v [dict values [corrected $sinks]] { least_side $v }]]
          $second swapMaster [[ord::get_db] findMaster $second_master]
          if {$after < $before + 0.05} continue
          set score [list [expr {min($after, $::aim)}] [expr {-$first_change - $second_change}] $after]
          if {![llength $best] || [score_above $score [lindex $best 0]]} {
            set best [list $score $first $first_name $after $before $second $second_name]
          }
        }
        $first swapMaster [[ord::get_db] findMaster $first_master]
      }
    }
  }
  return $best
}

# Rounds until the judge agrees; returns the judged table
proc trim_and_judge {label allow_family spef} {
  set db [file join $::stage_dir judge.odb]
  write_db $db
  set judged [judge "$label before" $db $spef]
  for {set pass 1} {$pass <= 3} {incr pass} {
    measure_corrections $judged
    set made [trim_rounds "$label$pass" 6 $allow_family]
    if {!$made} break
    write_db $db
    set judged [judge "$label$pass after" $db $spef]
    set least [tcl::mathfunc::min {*}[lmap v [dict values $judged] { least_side $v }]]
    if {$least >= $::aim} break
  }
  return $judged
}

set slacks [trim_and_judge A 1 $spef]

# ROUTING OF THE CHANGED CELLS' NETS
# The global router's callbacks crash on swapMaster, so the cells changed
# before the incremental route began; their nets are reconnected inside it,
# which marks them, and their wires are dropped.
set family_changed {}
dict for {name old} $original {
  set inst [$block findInst $name]
  set new [[$inst getMaster] getName]
  if {[lindex [master_parts $old] 0] ne [lindex [master_parts $new] 0]} {
    lappend family_changed $inst
  }
}
if {[llength $family_changed]} {
  set_routing_layers -signal M2-M7 -clock M5-M6
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -start_incremental
  set touched {}
  foreach buffer $family_changed {
    foreach pin {A Y} {
      set iterm [$buffer findITerm $pin]
      set net [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      if {$net ni $touched} {
        lappend touched $net
      }
    }
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc [file join $stage_dir drc.rpt] -verbose 1
  puts "PHY window: [llength $family_changed] cells changed between BUFx2 and HB2xp67, [llength $touched] nets routed again"
  puts "Router violations: [detailed_route_num_drvs]"

  # The router writes back every net of a non-default rule without the
  # TAPER flag of many segments, which widens them to the rule. Those clock
  # trunks are not part of the change, so their wires are copied back.
  set start [odb::dbDatabase_create]
  odb::read_db $start [file join $from_dir $::design.odb]
  set start_block [[$start getChip] getBlock]
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || $net in $touched} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    [odb::dbWire_create $net] append [[$start_block findNet [$net getName]] getWire]
  }

  # Extracted in a session of its own, which keeps this session's wires as
  # the router wrote them (window_extract.tcl)
  set routed_db [file join $stage_dir routed.odb]
  write_db $routed_db
  set spef [file join $stage_dir routed.spef]
  if {[catch {exec env WINDOW_DB=$routed_db WINDOW_SPEF=$spef openroad -no_init -threads $::threads -exit \
                [file join $::root flow grade_56g window_extract.tcl] > [file join $stage_dir extract.log] 2>@1} message]} {
    error "PHY window: the extraction failed: $message"
  }
  foreach corner $timing_corners {
    read_spef -corner $corner $spef
  }
  set slacks [trim_and_judge B 0 $spef]
}

# DATABASE, DEF AND STREAM
write_db [file join $stage_dir $::design.odb]
set def_file [file join $stage_dir $::design.def]
set gds_file [file join $stage_dir $::design.gds]
write_def $def_file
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

# PARASITICS
# Flavour changes keep every wire, so the extraction stands unless nets were
# routed again, when it was made above. The extraction here comes after the
# database, DEF and stream are written, since it orders the wires again.
if {[llength $family_changed]} {
  file copy -force $spef [file join $stage_dir $::design.spef]
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $::platform rcx_patterns.rules]
  write_spef [file join $stage_dir $::design.spef]
}

# SUMMARY
set handle [open [file join $stage_dir phy_window.tsv] w]
puts $handle "# Generated by flow/grade_56g/phy_window.tcl: the least slack of each PHY capture flop over func and capture, ps"
puts $handle "pin\tsetup_SS\thold_SS\thold_FF\tsetup_FF"
dict for {pin values} $slacks {
  puts $handle [join [concat [list $pin] [lmap v $values { format %.2f $v }]] "\t"]
}
close $handle
puts "PHY window: [llength $changes] changes"
foreach change $changes {
  puts "PHY window change: $change"
}
set rows [lmap pin [dict keys $slacks] { list [least_side [dict get $slacks $pin]] $pin {*}[dict get $slacks $pin] }]
foreach row [lrange [lsort -real -index 0 $rows] 0 7] {
  puts [format "PHY window, least side %.2f ps: %s, setup SS %.2f, hold SS %.2f, hold FF %.2f, setup FF %.2f" {*}$row]
}
set least [lindex [lsort -real -index 0 $rows] 0 0]
if {$least < 5.0} {
  puts [format "PHY window: below 5 ps (%.2f ps)" $least]
}
