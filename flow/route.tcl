source [file join [file dirname [info script]] setup.tcl]
grade_settings route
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
read_db [file join $::dir(cts) $::design.odb]
set ::clock_tree_built 1
read_sdc $::sdc(func)

# Wire model
source [file join $::platform setRC.tcl]
set_wire_rc -clock -layer M5
set_dont_use $::dont_use

set stage_dir $::dir(route)
file mkdir $stage_dir

proc report_timing_summary {title} {
  puts "== $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# GLOBAL ROUTE
# Trunks keep to M5 and M6, where their rule was made. Leaf nets route with
# the signals.
set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 30 \
  -congestion_report_file [file join $stage_dir congestion.rpt] -verbose

# Timing before repair
estimate_parasitics -global_routing
report_timing_summary "global route"

# REPAIR AT GLOBAL ROUTE
# Legalise and reroute
proc legalize_and_reroute {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}

# Design rules
# The func constraints hold scan_en at 0, and repair skips a constant net,
# so the enable is left free, as in placement, to keep its tree in the
# slew limit once routed. Slews read up to 6% over the limit once
# extracted, so repair keeps 10% in hand.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
legalize_and_reroute

# Setup and hold
estimate_parasitics -global_routing
grade_hook route_repair
repair_timing -setup -setup_margin $::setup_margin -repair_tns 100
repair_timing -hold -hold_margin $::hold_margin
grade_hook route_repaired
legalize_and_reroute
check_placement -verbose

# Timing after repair
estimate_parasitics -global_routing
report_timing_summary "global route, repaired"
report_checks -path_delay max -format full_clock_expanded -group_path_count 3 > [file join $stage_dir setup_grt.rpt]
report_checks -path_delay min -format full_clock_expanded -group_path_count 3 > [file join $stage_dir hold_grt.rpt]

grade_hook route_global

# DETAILED ROUTE
detailed_route -output_drc [file join $stage_dir drc.rpt] -verbose 1
puts "Router violations: [detailed_route_num_drvs]"

# FILL
# Only the plain fillers go in after routing: their sole metal is the rails,
# while the decap cells hold M1 that the router never saw.
set fillers [lsearch -all -inline $::fill_cells FILLER*]
filler_placement $fillers
check_placement -verbose

# Supply pins
global_connect

# DATABASE AND DEF
report_design_area
write_db [file join $stage_dir $::design.odb]
write_def [file join $stage_dir $::design.def]
