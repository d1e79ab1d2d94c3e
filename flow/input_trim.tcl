source [file join [file dirname [info script]] setup.tcl]
set trim_scope inputs
grade_settings input_trim
set_thread_count $::threads
suppress_message STA 1212

read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}

# CORNERS
set timing_corners {SS FF}
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach lib [concat $::liberty($corner) $::macro_liberty] {
    read_liberty -corner $corner $lib
  }
}

# The stage before this one (final, or the grade's trim) gives the database
# and its SPEF.
set from_dir [file join $::build $::env(INPUT_TRIM_FROM)]
read_db [file join $from_dir $::design.odb]
foreach corner $timing_corners {
  read_spef -corner $corner [file join $from_dir $::design.spef]
}
set ::clock_tree_built 1
read_sdc $::sdc(capture)

set block [ord::get_db_block]
set stage_dir [file join $::build input_trim]
file mkdir $stage_dir

# TEST-MODE INPUT PATHS
# In shift and capture the reset pins bypass their synchronizers, so each
# drives the logic behind its domain's reset straight from the port, under
# the bound of the asynchronous inputs. Those paths are timed in no session
# of the ECO stage. A cell on a path that is short of the margin at SS is
# made one flavour faster (RVT to LVT to SLVT), which keeps its footprint
# and every wire. Capture holds the same paths as shift. Margins are in the
# libraries' unit, ps.
set setup_margin 10.0
set hold_margin 4.0

proc faster_master {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

# The PHY capture paths are left out, because their delay cells share each
# flop's window between setup and hold, and a faster cell there costs hold.
proc short_paths {margin} {
  set from [expr {$::trim_scope eq "inputs" ? [list -from [all_inputs]] : {}}]
  set paths {}
  foreach path [find_timing_paths {*}$from -path_delay max -scenes SS -sort_by_slack \
                  -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
    if {[string match rx_data_* [get_full_name [get_property $path startpoint]]]} continue
    lappend paths $path
  }
  return $paths
}

# Each round takes every cell on the worst short path one flavour faster.
set swaps {}
for {set round 1} {$round <= 8} {incr round} {
  set paths [short_paths $setup_margin]
  puts "Input trim round $round: [llength $paths] endpoints under $setup_margin ps"
  if {![llength $paths]} break
  set path [lindex $paths 0]
  puts [format "Input trim round %d: worst %.2f ps, %s to %s" $round [expr {[$path slack] * 1e12}] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  # With propagated clocks the path holds the launch clock's tree as well,
  # whose cells must keep their flavour, so only the cells after the
  # startpoint's own are taken.
  set changed 0
  set data 0
  set start [get_property $path startpoint]
  set launch [expr {[$start is_top_level_port] ? "" : [[sta::sta_to_db_pin $start] getInst]}]
  foreach pin [[$path path] pins] {
    if {[get_full_name $pin] eq [get_full_name $start]} {
      set data 1
      continue
    }
    if {!$data} continue
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {$inst eq $launch} continue
    set master [[$inst getMaster] getName]
    set faster [faster_master $master]
    if {$faster eq "" || [[ord::get_db] findMaster $faster] eq "NULL"} continue
    $inst swapMaster [[ord::get_db] findMaster $faster]
    lappend swaps "[$inst getName] $master $faster"
    incr changed
  }
  if {!$changed} break
}

puts "Input trim: [llength $swaps] flavour changes"
foreach swap $swaps {
  puts "Input trim: $swap"
}
set paths [short_paths 1e6]
if {[llength $paths]} {
  puts [format "Input trim, least setup at SS in its scope: %.2f ps" [expr {[[lindex $paths 0] slack] * 1e12}]]
}
set worst_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "Input trim, worst setup %.2f ps and hold %.2f ps in capture" [expr {[sta::worst_slack_cmd max] * 1e12}] $worst_hold]
if {$worst_hold < $hold_margin} {
  puts "Input trim: hold below $hold_margin ps"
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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::platform rcx_patterns.rules]
write_spef [file join $stage_dir $::design.spef]
