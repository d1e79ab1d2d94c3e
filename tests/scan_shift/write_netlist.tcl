source [file join [file dirname [info script]] .. .. flow setup.tcl]

# The placed database serves CI, and the final one sign-off.
set stage place
if {[info exists ::env(STAGE)] && $::env(STAGE) ne ""} {
  set stage $::env(STAGE)
}
# An ECO stage has no entry in the flow's stage folders but a folder of the same name.
if {[info exists ::dir($stage)]} {
  set placed_db [file join $::dir($stage) $::design.odb]
} else {
  set placed_db [file join $::build $stage $::design.odb]
}
set out_dir [file join $::build scan_shift]
if {[info exists ::env(SCAN_SHIFT_DIR)] && $::env(SCAN_SHIFT_DIR) ne ""} {
  set out_dir $::env(SCAN_SHIFT_DIR)
}
set netlist [file join $out_dir [expr {$stage eq "place" ? "$::design.v" : "${::design}_$stage.v"}]]

read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}
read_db $placed_db

file mkdir [file dirname $netlist]
write_verilog $netlist
puts "Netlist of $placed_db written to $netlist"
