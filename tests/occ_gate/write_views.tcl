source [file join [file dirname [info script]] .. .. flow setup.tcl]
set_thread_count $::threads
suppress_message STA 1212

set source_db $::env(OCC_GATE_DB)
set out_dir $::env(OCC_GATE_DIR)
file mkdir $out_dir

read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}

# Only one corner is loaded in a session, and the netlist needs none.
set corner ""
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  foreach lib [concat $::liberty($corner) $::macro_liberty] {
    read_liberty $lib
  }
}
read_db $source_db

if {$corner eq ""} {
  write_verilog -remove_cells [concat $::fill_cells $::tap_cell] [file join $out_dir $::design.v]
  puts "Netlist of $source_db written to $out_dir"
} else {
  # The capture constraints run every clock that the clock controllers see. The func
  # constraints give the same SDF, since the case analysis changes no delay.
  read_spef $::env(OCC_GATE_SPEF)
  set ::clock_tree_built 1
  read_sdc $::sdc(capture)
  write_sdf -no_timestamp -digits 4 [file join $out_dir ${::design}_$corner.sdf]
  puts "SDF of $source_db at $corner written to $out_dir"
}
