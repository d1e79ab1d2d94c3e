# PHY WINDOW SLACKS AT ONE CORNER
# One session per corner and mode, as sign-off times the layout: with one
# corner loaded, the port budgets' reference register is the one that
# sign-off picks at that corner. Writes WINDOW_OUT, a tab-separated table:
#   reference CLOCK PIN
#   slack SIDE ENDPOINT PICOSECONDS    (SIDE setup or hold, worst path)
# Environment: WINDOW_DB, WINDOW_SPEF, WINDOW_CORNER, WINDOW_MODE,
# WINDOW_OUT.
source [file join [file dirname [info script]] .. setup.tcl]
set_thread_count $::threads
suppress_message STA 1212

foreach name {WINDOW_DB WINDOW_SPEF WINDOW_CORNER WINDOW_MODE WINDOW_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "window_slacks: $name is not set"
  }
}
set corner $::env(WINDOW_CORNER)
set mode $::env(WINDOW_MODE)

read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}
define_corners $corner
foreach lib [concat $::liberty($corner) $::macro_liberty] {
  read_liberty -corner $corner $lib
}
read_db $::env(WINDOW_DB)
# The parasitics go in before the constraints, as at sign-off, since the
# port budgets take their reference register from the arrivals then.
read_spef -corner $corner $::env(WINDOW_SPEF)
set ::clock_tree_built 1
read_sdc $::sdc($mode)

set pins [lmap pin [all_registers -data_pins] {
  if {![regexp {u_capture/half_[ab]\[[0-9]+\]_reg/D$} [get_full_name $pin]]} continue
  set pin
}]
if {[llength $pins] == 0} {
  error "window_slacks: no PHY capture flop found"
}

set out [open $::env(WINDOW_OUT).new w]
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock label
  puts $out "reference\t$clock\t$label"
}
foreach {side delay} {setup max hold min} {
  set found 0
  foreach end [find_timing_paths -to $pins -path_delay $delay \
                 -group_path_count [expr {4 * [llength $pins]}] -endpoint_path_count 1] {
    puts $out [format "slack\t%s\t%s\t%.4f" $side [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
    incr found
  }
  if {$found != [llength $pins]} {
    error "window_slacks: $found $side paths for [llength $pins] PHY capture flops"
  }
}
close $out
file rename -force $::env(WINDOW_OUT).new $::env(WINDOW_OUT)
puts "window_slacks: [llength $pins] flops, $mode at $corner, written to $::env(WINDOW_OUT)"
