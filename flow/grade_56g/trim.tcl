source [file join [file dirname [info script]] .. setup.tcl]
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
read_db [file join $::dir(final) $::design.odb]

# The parasitics go in before the constraints, as at sign-off, since the
# PHY budgets take their reference register from the arrivals then.
foreach corner $timing_corners {
  read_spef -corner $corner [file join $::dir(final) $::design.spef]
}
set ::clock_tree_built 1
read_sdc $::sdc(func)

set block [ord::get_db_block]
set stage_dir [file join $::build trim]
file mkdir $stage_dir

# PHY WINDOW TRIM
# The last picoseconds of the PHY window are shared on the extracted layout
# by changing the flavour of a buffer on the lane bit's path, which keeps
# every cell's footprint and wire. A flop short of hold gets a buffer of its
# path one flavour slower, and a flop short of setup one faster, where every
# capture flop behind that buffer keeps its own side. Sign-off picks the
# PHY budgets' reference register one corner at a time and read hold about
# 2.4 ps below this session's figure in g56-r2, so hold aims at 5 ps here.
source [file join [file dirname [info script]] eco.tcl]
set hold_target 5.0
set setup_target 3.0
set pins [lmap pin [all_registers -data_pins] {
  if {![string match *u_capture/half_*/D [get_full_name $pin]]} continue
  set pin
}]
set swaps {}
for {set round 1} {$round <= 6} {incr round} {
  lassign [phy_window_report "trim round $round" $pins] setup hold
  set changed 0
  foreach pin $pins {
    set name [get_full_name $pin]
    set setup_slack [dict get $setup $name]
    set hold_slack [dict get $hold $name]
    if {$hold_slack >= $hold_target && $setup_slack >= $setup_target} continue
    set short [expr {$hold_slack < $hold_target ? "hold" : "setup"}]
    foreach buffer [phy_path_buffers [sta::sta_to_db_pin $pin]] {
      set master [[$buffer getMaster] getName]
      set other [expr {$short eq "hold" ? [phy_slower $master] : [phy_faster $master]}]
      if {$other eq ""} continue
      # Every capture flop behind the buffer keeps the other side.
      set spare 1e9
      foreach sink [phy_sinks $buffer] {
        set sink [string map {\\ {}} $sink]
        set sides [expr {$short eq "hold" ? $setup : $hold}]
        if {![dict exists $sides $sink]} { set spare -1e9; break }
        set target [expr {$short eq "hold" ? $setup_target : $hold_target}]
        set spare [expr {min($spare, [dict get $sides $sink] - $target)}]
      }
      if {$spare < ($short eq "hold" ? 6.0 : 3.0)} continue
      $buffer swapMaster [[ord::get_db] findMaster $other]
      lappend swaps "[$buffer getName] $master $other"
      incr changed
      break
    }
  }
  if {!$changed} break
}
lassign [phy_window_report "after trim" $pins] setup hold
puts "PHY trim: [llength $swaps] flavour changes"
foreach swap $swaps {
  puts "PHY trim: $swap"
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
