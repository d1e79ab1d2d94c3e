source [file join [file dirname [info script]] setup.tcl]
grade_settings eco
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

# One session repairs one mode, and the sessions run in turn on the
# database of the one before.
set eco_mode $::env(ECO_MODE)
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
read_db $eco_input
set ::clock_tree_built 1
read_sdc $::sdc($eco_mode)
set_dont_use $::dont_use
source [file join $::platform setRC.tcl]
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M6

set stage_dir [file dirname $eco_output]
file mkdir $stage_dir
set block [ord::get_db_block]

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::platform rcx_patterns.rules]
set spef_file [file join $stage_dir ${eco_mode}.spef]
write_spef $spef_file
foreach corner $timing_corners {
  read_spef -corner $corner $spef_file
}
puts "== $eco_mode, routed"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# In shift only the scan ports and ring_in take part in repair, as at the
# tree, since the other ports' paths are closed in func.
if {$eco_mode eq "shift"} {
  set repaired_ports [get_ports {scan_in* scan_out* ring_in_*}]
  set_false_path -hold -from [lmap port [all_inputs] { if {$port in $repaired_ports} continue; set port }]
  set_false_path -hold -to [lmap port [all_outputs] { if {$port in $repaired_ports} continue; set port }]
}

# REPAIR
set fillers [lsearch -all -inline $::fill_cells FILLER*]
remove_fillers
set insts_before [llength [$block getInsts]]
# Repair skips a net under case analysis, so test_mode and scan_en are
# freed for it and held again, as the mode's SDC holds them, for hold.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis [dict get {func 0 shift 1 capture 1} $eco_mode] [get_ports test_mode]
set_case_analysis [dict get {func 0 shift 1 capture 0} $eco_mode] [get_ports scan_en]
grade_hook eco_repair $eco_mode
repair_timing -hold -hold_margin $::hold_margin
grade_hook eco_repaired $eco_mode
puts "ECO $eco_mode: [expr {[llength [$block getInsts]] - $insts_before}] new cells"
detailed_placement
check_placement -verbose

# ROUTING AGAIN
# The router takes the old wires as another net's, so every signal net is
# routed again from new guides. The last session of a round does it, and the
# ones before hand on a placed database.
if {$::env(ECO_ROUTE)} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  set_global_routing_layer_adjustment M2-M7 0.25
  pin_access
  global_route -congestion_iterations 30 -verbose
  detailed_route -output_drc [file join $stage_dir drc.rpt] -verbose 1
  puts "Router violations: [detailed_route_num_drvs]"
  filler_placement $fillers
  check_placement -verbose
  global_connect

  # Extraction drops the router's patches, so the database is written first.
  write_db $eco_output

  # Timing after
  extract_parasitics -ext_model_file [file join $::platform rcx_patterns.rules]
  write_spef $spef_file
  foreach corner $timing_corners {
    read_spef -corner $corner $spef_file
  }
  puts "== $eco_mode, after the ECO"
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay min -format full_clock_expanded -group_path_count 3 > [file join $stage_dir hold_$eco_mode.rpt]
} else {
  write_db $eco_output
}
