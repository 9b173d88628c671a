source flow/scripts/load.tcl
load_stage $flow_build/place.odb {slow fast}

set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow* */sky130_fd_sc_hd__sdlclkp* */sky130_fd_sc_hd__dlclkp*}]
estimate_parasitics -placement

set block [ord::get_db_block]

# PROBE CELLS FROM PLACEMENT
# Wire repair in placement can leave probe buffers, whose output pin is on met5 above the signal
# layers, so global routing stops on them (GRT-0029). They become plain buffers of the same drive.
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__probe_p_(\d+)$} [[$inst getMaster] getName] -> drive]} {
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_$drive]
    puts "[$inst getName] is now a plain buffer"
  }
}

# Ungated clock nets below a root, each with its depth in buffers. Only buffers are followed, so a
# net behind a clock gate is never returned.
proc ungated_clock_nets {root_net} {
  set found [list $root_net 0]
  set queue [list $root_net 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net depth]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {__(clkbuf|buf|clkdlybuf4s|dlygate)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      lappend found [$output getNet] [expr {$depth + 1}]
      lappend queue [$output getNet] [expr {$depth + 1}]
    }
  }
  return $found
}

proc buffer_input_net {buffer} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM CLOCK PINS OFF THE TREE
# The tree builder puts macros and clock gates on a separate macro tree and balances it coarsely
# against the registers, which left the SRAM clock pins at 4.76 ns against 3.5. The pins are taken
# off the clock net here and hung on the register tree once it is built.
set clock_roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_roots [get_full_name $source]
  }
}
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch -exact $clock_roots [$net getName]] >= 0} {
      lappend sram_clock_pins $iterm [$net getName]
      $iterm disconnect
    }
  }
}
puts "sram clock pins taken off the tree: [expr {[llength $sram_clock_pins] / 2}]"

# SMALL CLOCK GATES
# The tree builder puts two buffer levels under every gate, which cost 0.6 ns at the slow corner on
# the bin-table row gates, whose three loads are further gates. A gate with few loads close
# together is upsized and drives them directly, and its net is left out of the tree.
set gate_direct_fanout 16
set gate_direct_span 80
set strong_gate [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set direct_gated_nets {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] - 1 > $gate_direct_fanout} {
    continue
  }
  set span [$net getTermBBox]
  if {[$span dx] + [$span dy] > $gate_direct_span * [$block getDbUnitsPerMicron]} {
    continue
  }
  $inst swapMaster $strong_gate
  lappend direct_gated_nets [string map {\\ {}} [$net getName]]
}
puts "clock gates driving their loads directly: [llength $direct_gated_nets]"
set_cts_config -skip_nets $direct_gated_nets

# CLOCK TREES
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -macro_clustering_size 20 -macro_clustering_max_diameter 150 -apply_ndr none
set_propagated_clock [all_clocks]

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each pin gets its own buffer beside the macro, fed from the net that feeds the nearest ungated leaf
# buffer, so the macro is clocked close to the registers around it.
set leaf_buffers [dict create]
foreach root_name [lsort -unique [dict values $sram_clock_pins]] {
  foreach {net depth} [ungated_clock_nets [$block findNet $root_name]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
          && [regexp {__sdf} [[[$iterm getInst] getMaster] getName]]} {
        dict lappend leaf_buffers $root_name [[$net getFirstOutput] getInst]
        break
      }
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
set buffer_offset [expr {int(8 * $dbu)}]
foreach {iterm root_name} $sram_clock_pins {
  lassign [iterm_location $iterm] pin_x pin_y
  set best_buffer NULL
  set best_distance 1e18
  foreach buffer [dict get $leaf_buffers $root_name] {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_buffer $buffer
    }
  }
  set feed_net [buffer_input_net $best_buffer]
  $iterm connect $feed_net
  puts [format "%s/%s fed from %s, %.1f um from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$feed_net getName] [expr {$best_distance / double($dbu)}] [$best_buffer getName]]
}

estimate_parasitics -placement
foreach {iterm root_name} $sram_clock_pins {
  lassign [iterm_location $iterm] pin_x pin_y
  set macro [$iterm getInst]
  set macro_box [$macro getBBox]
  if {$pin_y >= [$macro_box yMax] - $buffer_offset} {
    set location [list $pin_x [expr {[$macro_box yMax] + $buffer_offset}]]
  } else {
    set location [list $pin_x [expr {[$macro_box yMin] - $buffer_offset}]]
  }
  set pin_name [[$iterm getMTerm] getName]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [list [$macro getName]/$pin_name] \
    -buffer_name "clkbuf_[string map {. _} [$macro getName]]_$pin_name" \
    -location [lmap value $location {expr {$value / double($dbu)}}]
}

# CLOCK TRUNK
# The top three levels below each clock port run at double width and spacing.
create_ndr -name clock_trunk -width {*2} -spacing {*2}
set trunk_nets 0
foreach root_name $clock_roots {
  foreach {net depth} [ungated_clock_nets [$block findNet $root_name]] {
    if {$depth < 3} {
      assign_ndr -ndr clock_trunk -net [string map {\\ {}} [$net getName]]
      incr trunk_nets
    }
  }
}
puts "clock trunk nets: $trunk_nets"

# The port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_clock_nets
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source flow/scripts/clock_report.tcl
set report_file $flow_build/reports/cts_timing.txt
close [open $report_file w]
report_clock_arrivals $report_file
report_worst_slack -max >> $report_file
report_worst_slack -min >> $report_file
report_tns >> $report_file
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report_file
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report_file

write_stage cts
