source [file join [file dirname [info script]] .. flow setup.tcl]

proc fail {message} {
  puts "SCAN CHAIN TABLE FAIL: $message"
  exit 1
}

# INPUTS
set database [file join $::dir(final) $::design.odb]
if {[info exists ::env(SCAN_DB)] && $::env(SCAN_DB) ne ""} {
  set database $::env(SCAN_DB)
}
set report_file [file join $::dir(place) scan_chains.rpt]
if {[info exists ::env(SCAN_REPORT)] && $::env(SCAN_REPORT) ne ""} {
  set report_file $::env(SCAN_REPORT)
}
if {![info exists ::env(SCAN_TABLE)] || $::env(SCAN_TABLE) eq ""} {
  fail "SCAN_TABLE must name the table to write"
}
set table_file $::env(SCAN_TABLE)
foreach file [list $database $report_file] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# PLACEMENT REPORT
# Chains as stitched after global placement, one line each below the header.
set handle [open $report_file]
set lines [split [string trimright [read $handle]] "\n"]
close $handle
if {![regexp {^chain\s+domain\s+length\s+falling\s+first and last flop$} [lindex $lines 0]]} {
  fail "$report_file has no chain header: [lindex $lines 0]"
}
set stitched {}
foreach line [lrange $lines 1 end] {
  if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> index domain length falling first last]} {
    fail "unparsed line in $report_file: $line"
  }
  if {[dict exists $stitched $index]} {
    fail "$report_file lists chain $index twice"
  }
  dict set stitched $index [list $domain $length $falling $first $last]
}
if {[dict size $stitched] == 0} {
  fail "$report_file lists no chain"
}

# DESIGN
read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# CLOCK DOMAINS
# The domain is the controller at the root of the flop's clock net, found
# back through buffers, inverters and clock gates. An odd number of
# inverters turns the flop's edge.
set controllers {u_occ_rx clk_rx u_occ_sys clk_sys u_ring_mux ring}
set clock_roots {}

proc clock_root {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set name [$net getName]
  if {[dict exists $::clock_roots $name]} {
    return [dict get $::clock_roots $name]
  }
  set root {}
  set driver [driver_of $net]
  if {$driver ne {}} {
    set inst [$driver getInst]
    set owner [lindex [split [$inst getName] /] 0]
    if {[dict exists $::controllers $owner]} {
      set root [list [dict get $::controllers $owner] 0]
    } else {
      switch -glob -- [[$inst getMaster] getName] {
        BUF* - HB* {
          set root [clock_root [[$inst findITerm A] getNet]]
        }
        INV* - CKINV* {
          set root [clock_root [[$inst findITerm A] getNet]]
          if {$root ne {}} {
            lset root 1 [expr {[lindex $root 1] + 1}]
          }
        }
        ICG* {
          set root [clock_root [[$inst findITerm CLK] getNet]]
        }
      }
    }
  }
  dict set ::clock_roots $name $root
  return $root
}

# SCAN LOADS
# Every SI pin and scan_out port that a net reaches through buffers,
# inverters and lock-up latches, with the cells passed on the way.
proc scan_loads {start} {
  set found {}
  set pending [list [list $start 0 0 0]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net inverters buffers latches
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] {}
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverters $buffers $latches]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set next {}
      switch -glob -- [[$inst getMaster] getName] {
        SDFH* - SDFL* {
          if {$pin eq "SI"} {
            lappend found [list flop $inst $inverters $buffers $latches]
          }
        }
        BUF* - HB* {
          set next [list [[$inst findITerm Y] getNet] $inverters [expr {$buffers + 1}] $latches]
        }
        INV* - CKINV* {
          set next [list [[$inst findITerm Y] getNet] [expr {$inverters + 1}] $buffers $latches]
        }
        DHL* - DLL* {
          if {$pin eq "D"} {
            set next [list [[$inst findITerm Q] getNet] $inverters $buffers [expr {$latches + 1}]]
          }
        }
      }
      if {$next ne {} && [lindex $next 0] ne "NULL"} {
        lappend pending $next
      }
    }
  }
  return $found
}

# SCAN FLOPS
set chain_of {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    dict set chain_of [$inst getName] {}
  }
}
if {[dict size $chain_of] == 0} {
  fail "$database holds no scan flop"
}

# Chain count from the ports
set port_indices {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend port_indices $index
  }
}
set port_indices [lsort -integer $port_indices]
if {$port_indices ne [lsort -integer [dict keys $stitched]]} {
  fail "scan_in ports [join $port_indices ,] against chains [join [lsort -integer [dict keys $stitched]] ,] of $report_file"
}

# CHAIN WALKS
set faults {}
set rows {}
foreach index $port_indices {
  set in_name "scan_in\[$index\]"
  set net [[$block findBTerm $in_name] getNet]
  if {$net eq "NULL"} {
    lappend faults "$in_name is unconnected"
    continue
  }
  set members {}
  set domains {}
  set falling 0
  set falling_late 0
  set rising 0
  set inverters 0
  set buffers 0
  set latches 0
  set out_name {}
  set broken 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set after [expr {[llength $members] ? [plain_name [[lindex $members end] getName]] : $in_name}]
      set names [lmap load [lrange $loads 0 3] {
        expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [plain_name [[lindex $load 1] getName]]}
      }]
      lappend faults "chain $index: [llength $loads] scan loads after $after [join $names {, }]"
      set broken 1
      break
    }
    lassign [lindex $loads 0] kind target step_inverters step_buffers step_latches
    incr inverters $step_inverters
    incr buffers $step_buffers
    incr latches $step_latches
    if {$kind eq "port"} {
      set out_name $target
      break
    }

    set name [$target getName]
    if {[dict get $chain_of $name] ne {}} {
      lappend faults "chain $index: [plain_name $name] is on chain [dict get $chain_of $name] as well"
      set broken 1
      break
    }
    dict set chain_of $name $index
    lappend members $target

    set root [clock_root [[$target findITerm CLK] getNet]]
    if {$root eq {}} {
      lappend faults "chain $index: the clock of [plain_name $name] reaches no clock controller"
      dict set domains untraced {}
    } else {
      lassign $root domain clock_inversions
      dict set domains $domain {}
      if {[string match SDFL* [[$target getMaster] getName]] != ($clock_inversions % 2 == 1)} {
        incr falling
        incr falling_late [expr {$rising > 0}]
      } else {
        incr rising
      }
    }

    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend faults "chain $index: [plain_name $name] drives no net"
      set broken 1
      break
    }
  }
  if {$broken} {
    continue
  }
  if {$out_name ne "scan_out\[$index\]"} {
    lappend faults "chain $index runs from $in_name to $out_name"
    continue
  }
  if {[llength $members] == 0} {
    lappend faults "chain $index holds no flop"
    continue
  }
  if {[dict size $domains] != 1} {
    lappend faults "chain $index crosses domains [join [dict keys $domains] {, }]"
    continue
  }

  # Against the placement report
  set domain [lindex [dict keys $domains] 0]
  set length [llength $members]
  set first [plain_name [[lindex $members 0] getName]]
  set last [plain_name [[lindex $members end] getName]]
  set traced [list $domain $length $falling $first $last]
  set expected [dict get $stitched $index]
  foreach field {domain length falling first last} value $traced stitched_value $expected {
    if {$value ne $stitched_value} {
      lappend faults "chain $index: $field $value in the database, $stitched_value in $report_file"
    }
  }

  set inverted [expr {($length + $inverters) % 2}]
  lappend rows [join [list $index $domain $in_name $out_name $length $falling $falling_late $inverted \
                        $buffers $inverters $latches $first $last] \t]
}

# Flops left off
set unchained [lmap {name index} $chain_of { if {$index eq {}} { plain_name $name } else continue }]
if {[llength $unchained] > 0} {
  lappend faults "[llength $unchained] scan flops are on no chain, among them [join [lrange $unchained 0 4] {, }]"
}

if {[llength $faults] > 0} {
  puts [join [lrange $faults 0 19] \n]
  if {[llength $faults] > 20} {
    puts "and [expr {[llength $faults] - 20}] more"
  }
  fail "[llength $faults] faults in the chains of $database"
}

# TABLE
set header [join {chain domain scan_in scan_out length falling falling_late inverted buffers inverters latches first last} \t]
file mkdir [file dirname $table_file]
set handle [open $table_file.new w]
puts $handle "# database $database"
puts $handle "# report $report_file"
puts $handle "# scan flops [dict size $chain_of]"
puts $handle $header
puts $handle [join $rows \n]
close $handle
file rename -force $table_file.new $table_file

puts [string map {\t "  "} [join [concat [list $header] $rows] \n]]
puts "SCAN CHAIN TABLE PASS ([llength $rows] chains, [dict size $chain_of] scan flops, $table_file)"
