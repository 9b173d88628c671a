# Clock port of a register, traced back through clock gates, buffers and inverters
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      if {$inversions % 2} {
        error "register [$inst getName] takes an inverted clock"
      }
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {__(clk)?inv} $master]} {
      incr inversions
    } elseif {![regexp {__(sdlclkp|dlclkp|clkbuf|buf|clkdlybuf)} $master]} {
      break
    }
    set net ""
    foreach input [$cell getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set net [$input getNet]
      }
    }
  }
  error "register [$inst getName] has no clock port"
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order over horizontal bands, so that consecutive flops are neighbours
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A synchronizer's first stage never ends a chain, and a chain never ends on a flop that drives a port.
proc can_end_chain {inst} {
  if {[string match *stage1* [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm Q] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

proc stitch_chain {index flops} {
  set block [ord::get_db_block]
  for {set last [expr {[llength $flops] - 1}]} {![can_end_chain [lindex $flops $last]]} {incr last -1} {}
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $flops {
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm SCD] connect $previous
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_[$flop getId]"]
    }
    set previous [$output getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  return [llength $flops]
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_root $inst] {
    core_clk { lappend core_flops $inst }
    pclk { lappend apb_flops $inst }
    default { error "register [$inst getName] is on an unknown clock" }
  }
}

# Chains 0 to 6 take the core_clk flops in vertical slices of equal count, each in serpentine order.
# Chain 7 takes the pclk flops, so no chain crosses a clock.
set by_x {}
foreach inst $core_flops {
  lappend by_x [list [lindex [location $inst] 0] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set slice_size [expr {int(ceil([llength $by_x] / double($scan_core_chains)))}]
set band [expr {20 * $dbu}]
set report [open $flow_build/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  set slice {}
  foreach item [lrange $by_x [expr {$chain * $slice_size}] [expr {($chain + 1) * $slice_size - 1}]] {
    lappend slice [lindex $item 1]
  }
  set length [stitch_chain $chain [serpentine $slice $band]]
  puts $report "chain $chain core_clk $length"
}
set length [stitch_chain $scan_core_chains [serpentine $apb_flops $band]]
puts $report "chain $scan_core_chains pclk $length"
close $report
puts "Scan chains stitched: [llength $core_flops] core_clk flops in $scan_core_chains chains, [llength $apb_flops] pclk flops in one"
