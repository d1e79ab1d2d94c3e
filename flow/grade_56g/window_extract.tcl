# EXTRACTION IN A SESSION OF ITS OWN
# OpenRCX orders every net's wire again in the session that extracts, which
# rewrites the shapes that the router wrote, and a database written after it
# fails sign-off's routing, DRC and LVS checks. The PHY window stage
# therefore extracts its routed database here and keeps its own wires as
# routed.
# Environment: WINDOW_DB, WINDOW_SPEF.
source [file join [file dirname [info script]] .. setup.tcl]
set_thread_count $::threads
foreach name {WINDOW_DB WINDOW_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "window_extract: $name is not set"
  }
}
read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}
read_db $::env(WINDOW_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::platform rcx_patterns.rules]
write_spef $::env(WINDOW_SPEF)
puts "window_extract: $::env(WINDOW_SPEF) written"
