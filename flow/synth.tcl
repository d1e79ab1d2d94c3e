source [file join [file dirname [info script]] setup.tcl]
grade_settings synth
yosys -import

file mkdir $::dir(synth)
set reports [file join $::dir(synth) reports]
file mkdir $reports

# CELL VIEWS
set libraries [concat $::liberty($::synth_corner) $::macro_liberty]
foreach file $libraries {
  read_liberty -lib $file
}
set liberty_args {}
foreach file $::liberty($::synth_corner) {
  lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $::dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ELABORATION
read_slang -D SYNTHESIS --keep-hierarchy --threads $::threads --top $::design {*}$::rtl_files
hierarchy -check -top $::design
setattr -unset init

# GENERIC SYNTHESIS
# The adders stay generic and the first ABC pass is skipped, so the delay
# mapping below sees the whole carry logic rather than FAx1 and HAxp5 cells.
synth -top $::design -noabc -run :check
chformal -remove
delete t:\$print
opt -purge

# REGISTER NAMES
# Each flop is named after the bit that it drives, so that the layout and
# the equivalence check find the RTL's registers.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# FLOPS
set flop_liberty [lsearch -inline -glob $::liberty($::synth_corner) *_SEQ_[lindex $::vt_list 0]_*]
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt
setundef -zero

set elsewhere [list */t:$::async_flop]
foreach module $::async_flop_modules {
  lappend elsewhere $module*/t:$::async_flop %d
}
select -assert-none {*}$elsewhere

# LOGIC
set constraints [file join $::dir(synth) abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell $::driver_cell"
puts $handle "set_load $::port_load_ff"
close $handle
abc -D $::synth_period_ps {*}$liberty_args {*}$dont_use_args -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::tie_hi -locell {*}$::tie_lo

# CHECKS AND REPORTS
tee -o [file join $reports check.txt] check -mapped
tee -o [file join $reports stat.txt] stat {*}$liberty_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $::netlist

source [file join [file dirname [info script]] cell_report.tcl]
write_cell_report $::netlist $::design [file join $reports cells.txt]
