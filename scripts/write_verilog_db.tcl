source [file join [file dirname [info script]] .. flow setup.tcl]

read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}

# A database, or a synthesized netlist that is flattened here.
if {[info exists ::env(STAGE_DB)] && $::env(STAGE_DB) ne ""} {
  read_db $::env(STAGE_DB)
} else {
  read_verilog $::env(NETLIST_IN)
  link_design $::design
}

# Fill, taps and other cells without logic are left out.
write_verilog -remove_cells [concat $::fill_cells [list $::tap_cell]] $::env(VERILOG_OUT)
puts "Netlist written to $::env(VERILOG_OUT)"
