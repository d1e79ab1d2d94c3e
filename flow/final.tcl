source [file join [file dirname [info script]] setup.tcl]
grade_settings final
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
read_db [file join $::build eco $::design.odb]
set ::clock_tree_built 1
read_sdc $::sdc(func)

set stage_dir $::dir(final)
file mkdir $stage_dir
set def_file [file join $stage_dir $::design.def]
set gds_file [file join $stage_dir $::design.gds]

# FINAL DATABASE
# Extraction drops the router's patches, so the database and the DEF are
# written first.
write_db [file join $stage_dir $::design.odb]
write_def $def_file

# STREAM
# Technology file
# KLayout reads the LEFs from the paths in it, which count from the DEF's
# folder, so it is made here rather than taken from the platform as it is.
set layout_tech [file join $stage_dir $::design.lyt]
exec python3 [file join $::env(FLOW_HOME) util generate_klayout_tech.py] \
  --template [file join $::platform KLayout asap7.lyt] \
  --output $layout_tech \
  --lef-files $::tech_lef {*}$::cell_lefs {*}$::macro_lefs \
  --reference-dir $stage_dir
# Cell layouts
set cell_gds {}
foreach vt $::vt_list {
  lappend cell_gds [file join $::platform gds asap7sc7p5t_28_[dict get $::vt_tag $vt]_220121a.gds]
}
# Merge
# Neither RAM has a GDS, so both stay empty cells.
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
puts "Streamed $gds_file"

# EXTRACTED TIMING
# Parasitics
# One set of extraction rules serves both corners. Each corner reads the
# SPEF itself, or the fast corner keeps the slow one's parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::platform rcx_patterns.rules]
set spef_file [file join $stage_dir $::design.spef]
write_spef $spef_file
foreach corner $timing_corners {
  read_spef -corner $corner $spef_file
}

# Insertion and skew
# Each register's active edge, midway between early and late, as sign-off
# takes it. The controllers' own flops sit ahead of the tree.
set controllers {u_occ_rx u_occ_sys u_ring_mux}
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    if {[lindex [split [get_full_name $pin] /] 0] in $controllers} continue
    dict for {corner seconds} $corners {
      dict lappend arrivals [list $clock $corner] [expr {$seconds * 1e12}]
    }
  }
}
set clock_report [file join $stage_dir clocks.rpt]
set handle [open $clock_report w]
puts $handle [format "%-10s %-6s %7s %9s %9s %9s %9s" clock corner sinks mean_ps min_ps max_ps skew_ps]
dict for {key values} $arrivals {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $handle [format "%-10s %-6s %7d %9.1f %9.1f %9.1f %9.1f" {*}$key [llength $values] \
                  $average $low $high [expr {$high - $low}]]
}
close $handle
puts [exec cat $clock_report]

# Worst paths
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format full_clock_expanded -group_path_count 3 > [file join $stage_dir setup.rpt]
report_checks -path_delay min -format full_clock_expanded -group_path_count 3 > [file join $stage_dir hold.rpt]
