source [file join [file dirname [info script]] setup.tcl]
grade_settings cts
source [file join [file dirname [info script]] clock_tools.tcl]
set_thread_count $::threads
suppress_message STA 1212

read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}

# CORNERS
set timing_corners {SS FF}
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach lib [concat $::liberty($corner) $::macro_liberty] {
    read_liberty -corner $corner $lib
  }
}
read_db [file join $::dir(place) $::design.odb]
read_sdc $::sdc(func)

# Wire model
# The platform's clock wire is 51 ohm/um. Trunks run on M5, which has 19.
source [file join $::platform setRC.tcl]
set_wire_rc -clock -layer M5
set_dont_use $::dont_use
set_routing_layers -signal M2-M7 -clock M5-M6

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_dir $::dir(cts)
file mkdir $stage_dir

# CLOCK CONTROLLERS
set clock_roots {}
foreach clock {clk_rx clk_sys clk_ring} {
  set owners {}
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    dict set owners [lindex [split [[$iterm getInst] getName] /] 0] {}
  }
  dict set clock_roots $clock [lindex [dict keys $owners] 0]
}

# Faster OCC cells
# The RTL's ICGx1 and OR2x2 in RVT take 250 ps at SS between them, most of
# the 350 ps insertion target.
foreach clock {clk_rx clk_sys} {
  set controller [dict get $clock_roots $clock]
  replace_cell [get_cells $controller/u_gate/u_icg] ICGx4_ASAP7_75t_$::primary_tag
  replace_cell [get_cells $controller/u_clock_or] OR2x6_ASAP7_75t_$::primary_tag
}

# RAM CLOCK PINS
# The tree builder gives the RAMs a tree of their own, which arrives well
# before the registers. Their pins join the register tree once it is built.
set ram_clock_pins {}
foreach macro $::macros {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $macro"] -filter "direction == input"] {
    if {![get_property $pin is_clock]} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend ram_clock_pins [[$iterm getInst] getName] [list $pin [[$iterm getNet] getName]]
  }
}
# Pins taken off
dict for {name pins} $ram_clock_pins {
  foreach pin $pins {
    [sta::sta_to_db_pin [lindex $pin 0]] disconnect
  }
}
puts "RAM clock pins taken off their nets: [llength [concat {*}[dict values $ram_clock_pins]]]"

# CLOCK TREE
set tree_buffers [list BUFx4_ASAP7_75t_$::primary_tag BUFx8_ASAP7_75t_$::primary_tag \
                    BUFx12f_ASAP7_75t_$::primary_tag]
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_$::primary_tag \
  -buf_list $tree_buffers \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none
set_propagated_clock [all_clocks]

# PORT NETS
# Pin buffers removed
# The builder also buffers each pin's own net, which feeds only the
# controller's flops and gate beside the pin, and adds 40 ps there.
set port_buffers {}
foreach clock [dict keys $clock_roots] {
  foreach inst [tree_buffers [[$block findBTerm $clock] getNet] $tree_buffers] {
    lappend port_buffers [$inst getName]
  }
}
if {[llength $port_buffers]} {
  remove_buffers {*}$port_buffers
}
puts "Buffers taken off the clock pins' nets: [llength $port_buffers]"

# Controller flops and far gates
# No pin drives registers directly. clk_scan has no tree in func, and gets a
# repeater halfway to each gate far from its pin.
set port_buffer BUFx4_ASAP7_75t_$::primary_tag
set repeater_distance [expr {50 * $dbu}]
foreach port {clk_rx clk_sys clk_ring clk_scan} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set pin_x [[$bterm getBBox] xCenter]
  set pin_y [[$bterm getBBox] yCenter]
  set registers {}
  set far_gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    if {([string match BUFx* $master] || [string match INVx* $master]) && [[$inst getFirstOutput] getNet] eq "NULL"} {
      odb::dbInst_destroy $inst
    } elseif {[string match DFF* $master]} {
      lappend registers $iterm
    } elseif {abs($x - $pin_x) + abs($y - $pin_y) > $repeater_distance} {
      lappend far_gates [list $iterm [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]]
    }
  }
  if {[llength $registers]} {
    lassign [[[lindex $registers 0] getInst] getLocation] x y
    insert_clock_buffer ${port}_registers $port_buffer $net $registers $x $y
  }
  set repeaters 0
  foreach gate $far_gates {
    lassign $gate iterm x y
    insert_clock_buffer ${port}_repeater_[incr repeaters] $port_buffer $net [list $iterm] $x $y
  }
}

# RAMS ON THE REGISTER TREE
# Each RAM gets a buffer of its own, fed from the input of the leaf buffer
# nearest its pins, so that it arrives with that leaf's registers. A gated
# branch without buffers feeds it directly.
set ram_buffer BUFx12f_ASAP7_75t_$::primary_tag
set ram_index 0
dict for {name pins} $ram_clock_pins {
  set net [$block findNet [lindex $pins 0 1]]
  set pin_box [[sta::sta_to_db_pin [lindex $pins 0 0]] getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]

  # Nearest leaf buffer
  set feed $net
  set nearest ""
  foreach leaf [tree_buffers $net $tree_buffers] {
    set sinks 0
    foreach load [[[$leaf getFirstOutput] getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ni $tree_buffers} {
        set sinks 1
      }
    }
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$sinks && ($nearest eq "" || $distance < $nearest)} {
      set nearest $distance
      set feed [[$leaf findITerm A] getNet]
    }
  }

  set loads [lmap pin $pins { sta::sta_to_db_pin [lindex $pin 0] }]
  insert_clock_buffer ram_clock_[incr ram_index] $ram_buffer $feed $loads $pin_x $pin_y
  puts "RAM $name: clock from [$feed getName]"
}
estimate_parasitics -placement

# INSERTION DELAY
# The placement estimate reads each tree slower than its extracted layout,
# by a factor of its own. Route-r8 read clk_rx at 381.5 ps estimated and
# 338.1 ps extracted, and clk_sys at 388.5 and 365.9, at SS. Each chain at
# the root aims so that the routed tree lands on 350 ps.
set extraction_ratio [dict create clk_rx [expr {338.1 / 381.5}] clk_sys [expr {365.9 / 388.5}]]
set delay_buffer BUFx4_ASAP7_75t_$::primary_tag
set delay_sizes [lmap size {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f} { set size ${size}_ASAP7_75t_$::primary_tag }]
foreach clock {clk_rx clk_sys} {
  set controller [dict get $clock_roots $clock]
  set root_gate [$block findInst $controller/u_clock_or]
  set root_net [[$root_gate getFirstOutput] getNet]
  lassign [$root_gate getLocation] x y
  set insertion_target [expr {350.0 / [dict get $extraction_ratio $clock]}]
  set arrival [mean [dict get [clock_arrivals] [list $clock SS]]]
  set last ""
  for {set step 0} {$step < 30 && $arrival < $insertion_target} {incr step} {
    set loads {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set previous $arrival
    set last [insert_clock_buffer ${clock}_delay_$step $delay_buffer $root_net $loads $x $y]
    estimate_parasitics -placement
    set arrival [mean [dict get [clock_arrivals] [list $clock SS]]]
  }

  # Last buffer sized or removed
  if {$last ne ""} {
    set best [list none $previous]
    foreach size $delay_sizes {
      replace_cell [get_cells [$last getName]] $size
      estimate_parasitics -placement
      set arrival [mean [dict get [clock_arrivals] [list $clock SS]]]
      if {abs($arrival - $insertion_target) < abs([lindex $best 1] - $insertion_target)} {
        set best [list $size $arrival]
      }
    }
    lassign $best size arrival
    if {$size eq "none"} {
      remove_buffers [$last getName]
    } else {
      replace_cell [get_cells [$last getName]] $size
    }
    estimate_parasitics -placement
  }
  puts [format "%s: %.1f ps mean arrival at SS, estimated, for a target of %.1f ps" $clock $arrival $insertion_target]
}

# TRUNK RULE
# Double spacing only: double width is an even multiple of the least width,
# which the deck's M5.W.3 and M6.W.3 refuse.
create_ndr -name clock_trunk -width {M5 0.024 M6 0.032} -spacing {M5 0.048 M6 0.064}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ni $tree_buffers} {
      set trunk 0
    }
  }
  if {$trunk} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
}
puts "Trunk nets with the double-spacing rule: $trunk_nets"

grade_hook cts_tree

# Legalisation
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Port budgets follow the mean arrival once the tree is built. The SDC loads
# every port, the supply ports too, which crashes the timer once its graph
# exists, so this reading skips those.
foreach command {set_port_ext_pin_cap set_port_ext_wire_cap} {
  rename ::sta::$command ::sta::${command}_all
  proc ::sta::$command {port args} [format {
    if {[port_direction $port] ni {power ground}} {
      %s_all $port {*}$args
    }
  } $command]
}
set ::clock_tree_built 1
read_sdc $::sdc(func)
report_worst_slack -max
report_worst_slack -min
report_tns

# Setup and hold
grade_hook cts_repair
repair_timing -setup -setup_margin $::setup_margin -repair_tns 100
repair_timing -hold -hold_margin $::hold_margin
grade_hook cts_repaired
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
# Insertion and skew
set clock_report [file join $stage_dir clocks.rpt]
set handle [open $clock_report w]
puts $handle [format "%-10s %-6s %7s %9s %9s %9s %9s" clock corner sinks mean_ps min_ps max_ps skew_ps]
dict for {key values} [clock_arrivals] {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $handle [format "%-10s %-6s %7d %9.1f %9.1f %9.1f %9.1f" {*}$key [llength $values] \
                  [mean $values] $low $high [expr {$high - $low}]]
}
close $handle
puts [exec cat $clock_report]

# Worst paths
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format full_clock_expanded -group_path_count 3 > [file join $stage_dir setup.rpt]
report_checks -path_delay min -format full_clock_expanded -group_path_count 3 > [file join $stage_dir hold.rpt]

# Database
write_db [file join $stage_dir $::design.odb]
