# DRIVERS AND LOADS
# The block's timing views are written with ideal inputs, because
# write_timing_model adds the clock port's driver to every arc.
if {![info exists ::ideal_input_drive] || !$::ideal_input_drive} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [get_ports *]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The RAMs have a typical view only, which is used at every corner.
foreach macro {fakeregfile_64x64 fakeram_256x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl

proc budget {direction clock min max ports args} {
  set outside [at_mean_arrival $clock]
  set_${direction}_delay {*}$outside {*}$args -max $max $ports
  set_${direction}_delay {*}$outside {*}$args -min $min $ports
}
