source [file join [file dirname [info script]] setup.tcl]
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

# One session repairs one mode, and the sessions run in turn on the
# database of the one before.
set eco_mode $::env(ECO_MODE)
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
read_db $eco_input
set ::clock_tree_built 1
read_sdc $::sdc($eco_mode)
set_dont_use $::dont_use
source [file join $::platform setRC.tcl]
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M6

set stage_dir [file dirname $eco_output]
file mkdir $stage_dir
set block [ord::get_db_block]

# EXTRACTED TIMING
# Extraction rewrites the routed wires in memory, into segments that the
# router later reads as broken, so it runs in a session of its own first.
set spef_file [file join $stage_dir ${eco_mode}.spef]
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $::platform rcx_patterns.rules]
  write_spef $spef_file
  exit
}
foreach corner $timing_corners {
  read_spef -corner $corner $spef_file
}
puts "== $eco_mode, routed"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# In shift only the scan ports and ring_in take part in repair, as at the
# tree, since the other ports' paths are closed in func.
if {$eco_mode eq "shift"} {
  set repaired_ports [get_ports {scan_in* scan_out* ring_in_*}]
  set_false_path -hold -from [lmap port [all_inputs] { if {$port in $repaired_ports} continue; set port }]
  set_false_path -hold -to [lmap port [all_outputs] { if {$port in $repaired_ports} continue; set port }]
}

# REPAIR
# Every cell in place stays LOCKED through legalisation, so only new and
# resized cells move, and only nets whose pins changed lose their wires.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set fillers [lsearch -all -inline $::fill_cells FILLER*]
remove_fillers
set pins_before [net_pins $block]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set insts_before [llength [$block getInsts]]

global_route -start_incremental

# Repair skips a net under case analysis, so test_mode and scan_en are
# freed for it and held again, as the mode's SDC holds them, for hold.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis [dict get {func 0 shift 1 capture 1} $eco_mode] [get_ports test_mode]
set_case_analysis [dict get {func 0 shift 1 capture 0} $eco_mode] [get_ports scan_en]
repair_timing -hold -hold_margin 10
puts "ECO $eco_mode: [expr {[llength [$block getInsts]] - $insts_before}] new cells"

# Legalisation
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Touched nets
set pins_after [net_pins $block]
set touched 0
dict for {name terms} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "ECO $eco_mode: $touched nets changed or new, [llength $locked] cells held"
global_route -end_incremental

# The routed database keeps every net's guides, and the router takes each
# net with guides as one to route, over its own old wires. Only the nets
# that changed keep theirs.
set guided 0
dict for {name terms} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
    [$block findNet $name] clearGuides
  } else {
    incr guided
  }
}
puts "ECO $eco_mode: guides kept on $guided nets"

# ROUTING
# The router can stop with DRT-1231 on a pin whose access the new cells
# took, on a net that kept its wires. That net loses its wires and gets a
# new global route, and the router runs again. The log names the pin, so
# the session reads its own log. After three such stops every signal net
# is routed again from new guides.
proc route_again {block net_names} {
  global_route -start_incremental
  foreach name $net_names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    # A reconnected pin marks the net for the incremental global route.
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
}

set drc_report [file join $stage_dir drc.rpt]
set rerouted {}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} break
  puts "Router stopped: $message"
  set pins {}
  if {[string match *DRT-1231* $message] && [info exists ::env(ECO_LOG)] && $attempt <= 3} {
    set handle [open $::env(ECO_LOG)]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
    close $handle
  }
  set nets {}
  foreach {line pin} $pins {
    set pin [string map {\\ ""} $pin]
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 $slash-1]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string range $line 4 [expr {[string last / $line] - 1}]]]
    }
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm [string range $pin $slash+1 end]] getNet]
    if {$net ne "NULL" && [$net getName] ni $rerouted} {
      lappend nets [$net getName]
    }
  }
  if {![llength $nets]} {
    puts "ECO $eco_mode: every signal net routed again"
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
    }
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -congestion_iterations 30 -verbose
    detailed_route -output_drc $drc_report -verbose 1
    break
  }
  puts "ECO $eco_mode: routed again after DRT-1231: $nets"
  lappend rerouted {*}$nets
  route_again $block $nets
}
puts "Router violations: [detailed_route_num_drvs]"
filler_placement $fillers
check_placement -verbose
global_connect

# Extraction drops the router's patches, so the database is written first.
write_db $eco_output

# Timing after
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::platform rcx_patterns.rules]
write_spef $spef_file
foreach corner $timing_corners {
  read_spef -corner $corner $spef_file
}
puts "== $eco_mode, after the ECO"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -format full_clock_expanded -group_path_count 3 > [file join $stage_dir hold_$eco_mode.rpt]
