source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::threads
suppress_message STA 1212

set view $::env(VIEW)
set source_db $::env(VIEWS_DB)
set out_dir $::env(VIEWS_DIR)
file mkdir $out_dir

# Loads of a net, through the buffers that follow it
proc tree_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    switch -glob [ref_of $pin] {
      BUF* - HB* {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend loads {*}[tree_loads [get_nets -of_objects $output]]
        }
      }
      INV* {
        error "[get_full_name $cell] inverts a buffer tree"
      }
      default {
        lappend loads $pin
      }
    }
  }
  return $loads
}

proc ref_of {pin} {
  return [get_property [get_cells -of_objects $pin] ref_name]
}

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

  def {
    write_def [file join $out_dir $::design.def]
  }

  liberty {
    # The clock port's driving cell would otherwise be added to every arc of
    # the model, so the environment leaves it out here.
    set mode $::env(VIEW_MODE)
    read_spef $::env(VIEWS_SPEF)
    set ::ideal_input_drive 1
    set ::clock_tree_built 1
    read_sdc $::sdc($mode)

    # Held clock gates
    # With SE at a constant 1, the kit's ICGs keep only their conditional
    # falling arc from CLK to GCLK, because STA turns off the unconditional
    # arc whenever a condition holds. The registers behind the functional
    # gates then have no rising edge and their scan paths drop out of the
    # model. The scan enable's value is therefore set on every load of its
    # buffer tree but the gates, so that their SE stays unknown, and the port
    # gets no arcs, as under case analysis.
    set loads [tree_loads [get_nets scan_en]]
    set gates [lmap pin $loads { if {![string match ICG* [ref_of $pin]]} continue; set pin }]
    if {[llength $gates] && [sta::pin_sim_logic_value [lindex $gates 0]] eq "1"} {
      set others [lmap pin $loads { if {[string match ICG* [ref_of $pin]]} continue; set pin }]
      unset_case_analysis [get_ports scan_en]
      set_case_analysis 1 $others
      set_false_path -from [get_ports scan_en]
      puts "scan_en held at [llength $others] loads instead of the port, [llength $gates] clock gates left out"
    }

    set name ${::design}_${mode}_$corner
    set model [file join $out_dir $name.lib]
    write_timing_model -library_name $name -cell_name $::design $model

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
    read_spef $::env(VIEWS_SPEF)
    set ::clock_tree_built 1
    read_sdc $::sdc($mode)
    write_sdc -no_timestamp [file join $out_dir ${::design}_$mode.sdc]
  }

  pins {
    # BUDGETS
    # The written func SDC is sourced in an interpreter of its own, in which
    # only the commands that set or rule out a port budget do anything.
    set reader [interp create]
    $reader eval {
      array set budget {}
      array set reason {}
      proc get_ports {args} { return [lindex $args end] }
      proc get_clocks {args} { return [lindex $args end] }
      proc option {words name} {
        set index [lsearch -exact $words $name]
        return [expr {$index < 0 ? "" : [lindex $words $index+1]}]
      }
      proc port_delay {words} {
        set edge [expr {"-clock_fall" in $words ? "fall" : "rise"}]
        foreach port [lindex $words end] {
          dict set ::budget($port) [option $words -clock] $edge 1
        }
      }
      proc set_input_delay {args} { port_delay $args }
      proc set_output_delay {args} { port_delay $args }
      proc create_clock {args} {
        foreach port [lindex $args end] { set ::reason($port) "clock [option $args -name]" }
      }
      proc set_case_analysis {value ports} {
        foreach port $ports { set ::reason($port) "held at $value by case analysis" }
      }
      proc set_max_delay {args} {
        set value [format %g [lsearch -inline -regexp $args {^[0-9.]+$}]]
        foreach port [concat {*}[option $args -from]] {
          if {![info exists ::reason($port)]} {
            set ::reason($port) "asynchronous with a max delay of $value ps"
          }
        }
      }
      proc unknown {args} {}
    }
    $reader eval [list source $::env(PINS_SDC)]

    # TABLE
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set rows {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set name [$bterm getName]
      set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
      if {[llength $boxes] != 1} {
        error "pin $name has [llength $boxes] shapes"
      }
      set box [lindex $boxes 0]
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } else {
        error "pin $name is on none of the west, east and south edges"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set along [expr {$side eq "south" ? $x : $y}]

      set clock none
      set edge -
      set note ""
      if {[$reader eval [list info exists budget($name)]]} {
        set budgets [$reader eval [list set budget($name)]]
        if {[dict size $budgets] != 1} {
          error "pin $name has budgets on [dict keys $budgets]"
        }
        set clock [lindex [dict keys $budgets] 0]
        set edges [dict keys [dict get $budgets $clock]]
        set edge [expr {[llength $edges] == 2 ? "both" : [lindex $edges 0]}]
      } elseif {[$reader eval [list info exists reason($name)]]} {
        set note [$reader eval [list set reason($name)]]
      } else {
        error "pin $name has neither a budget nor a reason for none in $::env(PINS_SDC)"
      }
      lappend rows [list [lsearch {west east south} $side] $along $name [string tolower [$bterm getIoType]] \
                      $side [[$box getTechLayer] getName] $x $y $clock $edge $note]
    }

    # Edges in the order of the pin order file, each from its south or west end
    set rows [lsort -integer -index 0 [lsort -real -index 1 $rows]]

    set handle [open [file join $out_dir ${::design}_pins.csv] w]
    puts $handle "# Generated by flow/views.tcl (view pins) from [file tail $source_db] and [file tail $::env(PINS_SDC)]"
    puts $handle "port,direction,side,layer,x_um,y_um,budget_clock,budget_edge,note"
    foreach row $rows {
      lassign $row rank along name direction side layer x y clock edge note
      puts $handle [format "%s,%s,%s,%s,%.3f,%.3f,%s,%s,%s" $name $direction $side $layer $x $y $clock $edge $note]
    }
    close $handle
    puts "Wrote [llength $rows] pins"
  }

  default {
    error "unknown view $view"
  }
}
