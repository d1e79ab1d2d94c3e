source [file join [file dirname [info script]] setup.tcl]
suppress_message STA 1212

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set reports [file join $::dir(synth) reports]
file mkdir $reports

# DESIGN
read_lef $::tech_lef
foreach file [concat $::cell_lefs $::macro_lefs] {
  read_lef $file
}
foreach file [concat $::liberty($corner) $::macro_liberty] {
  read_liberty $file
}
read_verilog $::netlist
link_design $::design

# Ideal clocks and no wire load, so that only cells and logic depth count.
set ::clock_tree_built 0
read_sdc $::sdc($mode)

# REPORTS
set out [file join $reports timing_${mode}_$corner.txt]
utl::redirectFileBegin $out

check_setup -verbose
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts "\n=== $name setup"
  report_checks -path_delay max -to [get_clocks $name] -group_path_count 5 -format end
  report_checks -path_delay max -to [get_clocks $name] -fields {fanout cap slew} -digits 1
  puts "\n=== $name hold"
  report_checks -path_delay min -to [get_clocks $name] -group_path_count 5 -format end
}
# The reset nets are not buffered yet, so their fanout hides the data
# paths. Those are listed again with the resets set aside.
set_false_path -from [get_cells u_rst_*/synchronized_reg]
set_false_path -from [get_ports rst_*]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts "\n=== $name setup without resets"
  report_checks -path_delay max -to [get_clocks $name] -group_path_count 5 -format end
  report_checks -path_delay max -to [get_clocks $name] -fields {fanout cap slew} -digits 1
}

puts "\n=== unclocked paths"
report_checks -unconstrained -path_delay max -group_path_count 3 -format end
report_worst_slack -max
report_worst_slack -min

utl::redirectFileEnd
