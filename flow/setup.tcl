set ::design ripple_lm
set ::root [file normalize [file join [file dirname [info script]] ..]]
set ::build [file join $::root build $::design]

# SPEED GRADE
# A grade other than the 1.107 GHz one builds in a folder of its own, and
# each stage reads its own settings from flow/grade_GRADE/STAGE.tcl.
set ::grade ""
if {[info exists ::env(RIPPLE_GRADE)]} {
  set ::grade $::env(RIPPLE_GRADE)
}
set ::source_root $::root
if {$::grade ne ""} {
  set ::build [file join $::root build ${::design}_$::grade]
}

proc grade_settings {stage} {
  if {$::grade eq ""} return
  set file [file join $::root flow grade_$::grade $stage.tcl]
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

# A grade's settings may define grade_NAME procedures, which the stages
# call at fixed points.
proc grade_hook {name args} {
  if {[llength [info procs ::grade_$name]]} {
    uplevel #0 [list ::grade_$name {*}$args]
  }
}

if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
  set ::threads $::env(THREADS)
} else {
  set ::threads 4
}

# PLATFORM
set ::platform [file join $::env(FLOW_HOME) platforms asap7]
set ::lib_dir [file join $::platform lib NLDM]
set ::lef_dir [file join $::platform lef]

# The first flavour gives the flops, ties and clock buffers. SLVT is left to
# the mapper and to repair, where it must stay under 28% of the cells.
set ::vt_list {LVT RVT SLVT}
set ::vt_tag [dict create LVT L RVT R SLVT SL]
set ::primary_tag [dict get $::vt_tag [lindex $::vt_list 0]]

# LIBERTY BY CORNER
proc corner_liberty {corner} {
  set files {}
  foreach vt $::vt_list {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set stamp [dict get {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} $group]
      set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp.lib
      if {$group ne "SEQ"} { append name .gz }
      lappend files [file join $::lib_dir $name]
    }
  }
  return $files
}

set ::corners {SS TT FF}
foreach corner $::corners {
  set ::liberty($corner) [corner_liberty $corner]
}
set ::corner_role [dict create SS slow TT typical FF fast]

# The RAMs ship a typical view only, so the same file serves every corner
# and carries the 10% derate of the constraints.
set ::macros {fakeregfile_64x64 fakeram_256x64}
set ::macro_liberty {}
set ::macro_lefs {}
foreach macro $::macros {
  lappend ::macro_liberty [file join $::lib_dir $macro.lib]
  lappend ::macro_lefs [file join $::lef_dir $macro.lef]
}

# LEF
set ::tech_lef [file join $::lef_dir asap7_tech_1x_201209.lef]
set ::cell_lefs {}
foreach vt $::vt_list {
  lappend ::cell_lefs [file join $::lef_dir asap7sc7p5t_28_[dict get $::vt_tag $vt]_1x_220121a.lef]
}
set ::site asap7sc7p5t

# CELLS
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan swap only knows the QN
# flops. SDF, ICG and latches come in by instance only.
set ::dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DHL* DLL*
  DFFHQx4_* DFFLQx4_*
}

# Asynchronous set and reset stay off the scan chains, since no scan flop has
# them. The reset synchronizers and the ring clock mux's clk_scan side, which
# the select clears while clk_scan may be stopped, are the only such flops.
set ::async_flop DFFASRHQNx1_ASAP7_75t_$::primary_tag
set ::async_flop_modules {reset_sync clock_mux}
set ::tie_hi [list TIEHIx1_ASAP7_75t_$::primary_tag H]
set ::tie_lo [list TIELOx1_ASAP7_75t_$::primary_tag L]
set ::driver_cell BUFx4_ASAP7_75t_R
set ::port_load_ff 4
set ::tap_cell TAPCELL_ASAP7_75t_$::primary_tag
set ::fill_cells {}
foreach vt $::vt_list {
  set tag [dict get $::vt_tag $vt]
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend ::fill_cells ${cell}_ASAP7_75t_$tag
  }
}

# SYNTHESIS
set ::rtl_files {}
set ::json_file [file join $::source_root design.json]
set handle [open $::json_file]
set text [read $handle]
close $handle
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> listed]} {
  error "no file list in $::json_file"
}
foreach {quoted name} [regexp -all -inline {"([^"]+)"} $listed] {
  lappend ::rtl_files [file join $::source_root $name]
}
unset handle text listed quoted name
set ::synth_period_ps 903

# REPAIR MARGINS
set ::setup_margin 10
set ::hold_margin 10
set ::synth_corner SS

# CONSTRAINTS
set ::modes {func shift capture}
foreach timing_mode $::modes {
  set ::sdc($timing_mode) [file join $::root constraints ${::design}_$timing_mode.sdc]
}

# STAGE FOLDERS
foreach stage {synth floorplan place cts route final reports} {
  set ::dir($stage) [file join $::build $stage]
}
set ::netlist [file join $::dir(synth) $::design.v]
unset corner macro vt tag cell timing_mode stage
