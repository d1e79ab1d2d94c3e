source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::threads
suppress_message STA 1212

set view $::env(VIEW)
set source_db $::env(VIEWS_DB)
set source_spef $::env(VIEWS_SPEF)
set out_dir $::env(VIEWS_DIR)
file mkdir $out_dir

read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}

# Only one corner is loaded. With two, the fast corner's model takes the
# slow corner's clock-to-output.
if {$view in {liberty sdc}} {
  set corner [expr {$view eq "liberty" ? $::env(VIEW_CORNER) : "SS"}]
  foreach lib [concat $::liberty($corner) $::macro_liberty] {
    read_liberty $lib
  }
}
read_db $source_db

switch $view {
  abstract {
    write_abstract_lef [file join $out_dir $::design.lef]
  }

  netlist {
    write_verilog -remove_cells [concat $::fill_cells $::tap_cell] [file join $out_dir $::design.v]
    write_verilog -include_pwr_gnd [file join $out_dir ${::design}_pg.v]
  }

  liberty {
    # The clock port's driving cell would otherwise be added to every arc of
    # the model, so the environment leaves it out here.
    read_spef $source_spef
    set ::ideal_input_drive 1
    set ::clock_tree_built 1
    read_sdc $::sdc(func)
    set model [file join $out_dir ${::design}_$corner.lib]
    write_timing_model -library_name ${::design}_$corner -cell_name $::design $model

    # The model carries only the nominal values, so the operating conditions
    # are copied in from the corner's register library.
    set handle [open [lsearch -inline $::liberty($corner) *_SEQ_*]]
    regexp {operating_conditions \(([^)]+)\) \{[^\}]*\}} [read $handle] conditions name
    close $handle
    set handle [open $model]
    set text [read $handle]
    close $handle
    regsub {nom_voltage[^\n]*\n} $text "&\n  $conditions\n  default_operating_conditions : $name;\n" text
    set handle [open $model w]
    puts -nonewline $handle $text
    close $handle
  }

  sdc {
    # Port budgets refer to the register nearest the mean arrival, picked at
    # the slow corner with the routed parasitics.
    set mode $::env(VIEW_MODE)
    read_spef $source_spef
    set ::clock_tree_built 1
    read_sdc $::sdc($mode)
    write_sdc -no_timestamp [file join $out_dir ${::design}_$mode.sdc]
  }

  default {
    error "unknown view $view"
  }
}
