set chain_count 16
set scan_out_buffer BUFx2_ASAP7_75t_$::primary_tag
set controller_domains {u_occ_rx clk_rx u_occ_sys clk_sys u_ring_mux ring}

# CLOCK DOMAINS
# A flop belongs to the controller at the root of its clock, found back
# through buffers, inverters and clock gates. An odd number of inverters
# turns its edge.
set clock_roots {}
proc clock_root {net} {
  global clock_roots controller_domains
  if {$net eq "NULL"} {
    return {}
  }
  set name [$net getName]
  if {[dict exists $clock_roots $name]} {
    return [dict get $clock_roots $name]
  }
  set root {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set owner [lindex [split [$inst getName] /] 0]
    if {[dict exists $controller_domains $owner]} {
      set root [list [dict get $controller_domains $owner] 0]
      break
    }
    switch -glob [[$inst getMaster] getName] {
      BUF* {
        set root [clock_root [[$inst findITerm A] getNet]]
      }
      INV* {
        set root [clock_root [[$inst findITerm A] getNet]]
        if {$root ne {}} {
          lset root 1 [expr {[lindex $root 1] + 1}]
        }
      }
      ICG* {
        set root [clock_root [[$inst findITerm CLK] getNet]]
      }
    }
    break
  }
  dict set clock_roots $name $root
  return $root
}

# Scan flops by domain
set flops {}
set untraced {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF(H|L)x} [[$inst getMaster] getName] -> edge]} {
    continue
  }
  set traced [clock_root [[$inst findITerm CLK] getNet]]
  if {$traced eq {}} {
    lappend untraced [$inst getName]
    continue
  }
  lassign $traced domain inversions
  set falling [expr {($edge eq "L") != ($inversions % 2 == 1)}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend flops $domain [list $inst $x $y $falling]
}
if {[llength $untraced] > 0} {
  error "[llength $untraced] scan flops have no clock controller at their root:\n[join [lrange $untraced 0 19] \n]"
}
if {[dict size $flops] > $chain_count} {
  error "[dict size $flops] clock domains for $chain_count chains"
}

# CHAINS PER DOMAIN
# One chain a domain, then each further chain to the domain whose chains
# are the longest.
set shares {}
foreach domain [dict keys $flops] {
  dict set shares $domain 1
}
for {set spare [expr {$chain_count - [dict size $shares]}]} {$spare > 0} {incr spare -1} {
  set longest {}
  set longest_length 0.0
  dict for {domain share} $shares {
    set length [expr {double([llength [dict get $flops $domain]]) / $share}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr shares $longest
}

# ORDER BY LOCATION
# Rows taken south to north or back, walked east and west in turn. A row
# holds about as many flops as fit across the group at its mean spacing.
proc serpentine {members order} {
  if {[llength $members] < 2} {
    return $members
  }
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set row_size [expr {max(1, round(sqrt([llength $members] * double($width) / $height)))}]
  set by_y [lsort -integer -index 2 $order $members]
  set ordered {}
  set eastward 1
  for {set first 0} {$first < [llength $by_y]} {incr first $row_size} {
    set row [lsort -integer -index 1 [lrange $by_y $first [expr {$first + $row_size - 1}]]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

# The scan ports are on the south edge, so a chain runs north through the
# western half of its flops and back south through the eastern half.
proc u_turn {members} {
  set by_x [lsort -integer -index 1 $members]
  set half [expr {[llength $by_x] / 2}]
  return [concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] -increasing] \
                 [serpentine [lrange $by_x $half end] -decreasing]]
}

# Stripes of equal flop count, one a chain. Falling-edge flops lead their
# chain: one behind a rising flop would take the bit launched in the same
# pulse, and the two would shift as one stage. Led the other way, a bit
# waits half a period for the next rising edge, with no lockup latch.
set chains {}
dict for {domain members} $flops {
  set share [dict get $shares $domain]
  set by_x [lsort -integer -index 1 $members]
  set count [llength $by_x]
  for {set stripe 0} {$stripe < $share} {incr stripe} {
    set first [expr {$stripe * $count / $share}]
    set last [expr {($stripe + 1) * $count / $share - 1}]
    set falling {}
    set rising {}
    foreach member [lrange $by_x $first $last] {
      if {[lindex $member 3]} {
        lappend falling $member
      } else {
        lappend rising $member
      }
    }
    set ordered [concat [u_turn $falling] [u_turn $rising]]
    lappend chains [list [lindex $ordered 0 1] $domain [llength $falling] $ordered]
  }
}

# STITCHING
# Chains take the ports west to east in the order of their first flop.
proc remove_dangling_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

unset_dont_touch [get_nets scan_tie]
set scan_tie [$block findNet scan_tie]
set report [list [format "%-5s %-8s %6s %7s  %s" chain domain length falling "first and last flop"]]
set old_outputs {}
set index 0
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain - domain falling members
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "no port scan_in\[$index\] or scan_out\[$index\]"
  }

  # Scan input to the last flop
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_term connect $net
  }
  foreach member $members {
    set inst [lindex $member 0]
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  # Last flop to the scan output
  set old_net [$out_term getNet]
  if {$old_net ne "NULL"} {
    dict set old_outputs [$old_net getName] {}
    $out_term disconnect
  }
  if {[llength [$net getBTerms]] > 0} {
    error "the last flop of chain $index, [$inst getName], already drives a port"
  }

  # Port buffer
  # Placement buffered the ports while these were still tied, so each chain
  # gets its own buffer beside its pin.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] scan_out_buffer_$index]
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block scan_out_buffer_${index}_net]
  [$buffer findITerm Y] connect $port_net
  $out_term connect $port_net
  set pin_box [[lindex [$out_term getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xCenter] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED

  lappend report [format "%-5d %-8s %6d %7d  %s %s" $index $domain [llength $members] $falling \
                   [string map {\\ {}} [[lindex $members 0 0] getName]] [string map {\\ {}} [$inst getName]]]
  incr index
}

# Ties left without a load
foreach name [dict keys $old_outputs] {
  remove_dangling_tie [$block findNet $name]
}
if {[llength [$scan_tie getITerms]] > 1} {
  error "[expr {[llength [$scan_tie getITerms]] - 1}] scan inputs are still tied"
}
remove_dangling_tie $scan_tie

# CHAIN REPORT
set handle [open [file join $stage_dir scan_chains.rpt] w]
puts $handle [join $report \n]
close $handle
puts [join $report \n]
