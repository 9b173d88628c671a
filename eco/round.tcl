source flow/scripts/load.tcl
source flow/scripts/eco_procs.tcl
source flow/scripts/drv_procs.tcl
set started [clock seconds]
# The database has its clock tree, so the port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
set round $::env(ECO_ROUND)
set previous [expr {$round - 1}]
set report_file $flow_build/reports/round$round.txt

load_stage $flow_build/round$previous.odb {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
foreach corner {slow fast} {
  read_spef -corner $corner $flow_build/extract${previous}_$corner.spef
}
set block [ord::get_db_block]

# REPORT
proc note {file text} {
  set stream [open $file a]
  puts $stream $text
  close $stream
}

proc note_time {file step} {
  global started
  note $file [format "%s: %.1f minutes into the round" $step [expr {([clock seconds] - $started) / 60.0}]]
}

proc report_setup {file title} {
  note $file "\n$title"
  note $file [format "setup at ss_100C_1v60: worst %.3f ns, total %.3f ns, %d endpoints failing" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max]]
  note $file [format "hold: worst %.3f ns" [sta::worst_slack -min]]
  report_checks -corner slow -path_delay max -path_group core_clk -group_path_count 10 -endpoint_path_count 1 \
    -format end >> $file
}

# CHANGES SINCE THE START DATABASE
# Every cell but fill, by name, master and place. The first round writes the start database's.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation]]
    }
  }
  return $places
}

set start_file $flow_build/start_cells.txt
if {$round == 1} {
  set stream [open $start_file w]
  dict for {name place} [cell_places] {
    puts $stream [list $name {*}$place]
  }
  close $stream
}
set start [dict create]
set stream [open $start_file r]
while {[gets $stream line] >= 0} {
  dict set start [lindex $line 0] [lrange $line 1 end]
}
close $stream

# A cell that is resized and moved counts once in each figure, as in the sign-off's frozen check.
proc eco_changes {start} {
  set counts [dict create resized 0 added 0 moved 0 removed 0]
  set current [cell_places]
  dict for {name place} $current {
    if {![dict exists $start $name]} {
      dict incr counts added
      continue
    }
    lassign [dict get $start $name] master x y
    lassign $place new_master new_x new_y
    if {$master ne $new_master} {
      dict incr counts resized
    }
    if {$x != $new_x || $y != $new_y} {
      dict incr counts moved
    }
  }
  dict for {name place} $start {
    if {![dict exists $current $name]} {
      dict incr counts removed
    }
  }
  dict set counts total [expr {[dict get $counts resized] + [dict get $counts added] + [dict get $counts moved]}]
  return $counts
}

proc format_changes {counts} {
  dict with counts {
    return "$total ($resized resized, $added added, $moved moved; $removed removed)"
  }
}

# STOP OR REPAIR
# This session also judges the previous round on its extracted parasitics, and writes the final
# views when no further round is due.
set cell_budget $::env(ECO_CELL_BUDGET)
set cell_reserve $::env(ECO_CELL_RESERVE)
set so_far [eco_changes $start]
if {$round > 1} {
  report_setup $flow_build/reports/round$previous.txt "AFTER ROUND $previous, EXTRACTED"
}

set stop ""
if {[sta::worst_slack -max] >= 0} {
  set stop "setup met"
} elseif {$round > $::env(ECO_ROUNDS)} {
  set stop "round limit of $::env(ECO_ROUNDS) reached"
} elseif {$round > 1 && [route_violations $flow_build/reports/round${previous}_drc.rpt] > 0} {
  set stop "the route of round $previous left [route_violations $flow_build/reports/round${previous}_drc.rpt] violations"
} elseif {[dict get $so_far total] >= $cell_budget - $cell_reserve} {
  set stop "cell budget reached"
}

if {$stop ne ""} {
  set summary "Stopped before round $round: $stop. Final database round$previous, changed cells [format_changes $so_far] of $cell_budget."
  note $flow_build/reports/summary.txt $summary
  puts $summary
  write_def $flow_build/final.def
  write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_*} \
    $flow_build/final.v
  write_stage final
  exit
}

file delete $report_file
note $report_file [format "ROUND %d on round%d.odb, core_clk %.3f ns" $round $previous [get_property [get_clocks core_clk] period]]
note $report_file "changed cells before the round: [format_changes $so_far] of $cell_budget"
report_setup $report_file "BEFORE, EXTRACTED"
note_time $report_file "database and parasitics read"

# CELLS BEFORE THE ROUND
set before [cell_snapshot]

remove_fillers
global_route -start_incremental

# SETUP REPAIR
# Sizing first, then buffering where sizing stalls. Each call is limited to as many failing
# endpoints as the budget left can pay for at the stated cells a repair, and the count is taken
# again after it, so that the round stops short of the budget. A resized cell is counted twice
# because legalization may also move it.
set setup_margin $::env(ECO_SETUP_MARGIN)
set passes 5
# Sizing and pin swaps only. In R18's second round the buffering moves stopped with RSZ-0074 (no
# global route to one of a net's two pins, on a net that the first round had rerouted) and left a
# partial edit that read -0.384 ns on 23 endpoints; sizing alone met each round's estimate in R17
# and R18.
foreach {moves cells_per_repair} {sizeup,swap 2} {
  for {set call 1} {$call <= 40} {incr call} {
    set failing [llength [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 \
      -endpoint_path_count 1]]
    if {$failing == 0} {
      break
    }
    set left [expr {$cell_budget - $cell_reserve - [dict get [eco_changes $start] total]}]
    set endpoints [expr {min($failing, $left / ($passes * $cells_per_repair))}]
    if {$endpoints < 1} {
      note $report_file "repair stopped at the budget: $left cells left"
      break
    }
    set worst [sta::worst_slack -max]
    set total [sta::total_negative_slack -max]
    # In R18's second round the buffering moves stopped the session with RSZ-0074 (no global route
    # to one of a net's two pins, on a net that the first round had rerouted); such a stop ends this
    # kind of move for the round, and the cells it changed are legalized, routed and proved as any.
    if {[catch {repair_timing -setup -setup_margin $setup_margin -sequence $moves -max_passes $passes \
          -max_repairs_per_pass 1 -repair_tns [expr {100.0 * $endpoints / $failing}] -skip_last_gasp} error]} {
      note $report_file "$moves, call $call: repair_timing stopped: $error"
      break
    }
    note $report_file [format "%s, call %d: %d of %d failing endpoints, worst %.3f to %.3f ns, total %.3f to %.3f ns" \
      $moves $call $endpoints $failing $worst [sta::worst_slack -max] $total [sta::total_negative_slack -max]]
    if {[sta::worst_slack -max] < $worst + 0.001 && [sta::total_negative_slack -max] < $total + 0.001} {
      break
    }
  }
}

# SLEW REPAIR BY SIZING
# A cell that the setup repair sizes up loads the drivers of its inputs: R18's two rounds left 21
# slew misses at ss where the 80 MHz database had 17. Every net with a pin over 0.485 ns on these
# parasitics gets its driver a size up, three passes at most (size_up_slow_drivers in
# flow/scripts/drv_procs.tcl); the cells count against the budget like any.
lassign [size_up_slow_drivers 0.485 3] sized slew_left
note $report_file "slew repair: [llength $sized] drivers sized up ([join $sized {, }]), [dict size $slew_left] nets left"
dict for {name reason} $slew_left {
  note $report_file "  slew left: $name, $reason"
}

note_time $report_file "repair done"

# LEGALIZATION OF THE CHANGED CELLS
# The padding that legalization honours is dropped afterwards: the routed database's antenna diodes
# were placed without it, and the final placement check failed on 299 of them (R13's first round).
legalize_changed $before
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
report_setup $report_file "AFTER REPAIR, CHANGED NETS ESTIMATED"

# INCREMENTAL ROUTE
lassign [unroute_changed $before] changed_cells changed_nets
set first_guides [unwired_net_guides]
global_route -end_incremental -allow_congestion
set restored [restore_guides $first_guides]
note $report_file "[dict size $restored] rerouted nets given back their first guides (restore_guides in flow/scripts/eco_procs.tcl)"
note $report_file "[box_detoured_guides $restored] detoured nets given box guides (box_detoured_guides in flow/scripts/eco_procs.tcl)"
note_time $report_file "global route done"

set drc_report $flow_build/reports/round${round}_drc.rpt
# Clock nets with wires now, before the route, so that any it rips up is routed again from nothing
set clock_wires [clock_wire_counts]
route_repair_and_fill $drc_report $flow_build/reports/round${round}_antenna.rpt $::env(ECO_ROUTE_ITERATIONS) \
  $clock_wires

note_time $report_file "detailed route, antennas and fill done"

# ROUND SUMMARY
note $report_file "\nthis round: $changed_cells cells new, resized, moved or rewired, $changed_nets nets rerouted"
note $report_file "detailed route: [route_violations $drc_report] violations left"
note $report_file "changed cells since the start: [format_changes [eco_changes $start]] of $cell_budget"

write_stage round$round
