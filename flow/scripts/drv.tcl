source flow/scripts/load.tcl
source flow/scripts/eco_procs.tcl
source flow/scripts/drv_procs.tcl
# ELECTRICAL REPAIR OF THE ROUTED DATABASE, ONE ROUND
# The routed repair (eco.tcl) resizes drivers on extracted parasitics but never buffers a routed
# wire, since the resizer plans buffers on straight Steiner trees that the macros' detours do not
# follow. In R17 it left 130 slew misses at ss and 2 capacitance misses at bank read-data pins:
# 75 of the slew misses at antenna diodes on four port nets that the global route had sent round
# the bank macros (1.5 to 1.65 mm routed for 0.40 to 0.51 mm between the pins), the rest within
# 0.07 ns on nets whose driver was already at its limit. A round here reads the previous database's
# extracted parasitics at ss and ff, takes each net with a pin over DRV_SLEW_NS (under the 0.5 ns
# limit, so that the new routes' spread stays under it) or over its capacitance limit, and:
#   - a macro output over its capacitance limit gets a buffer on its route 15 um from the pin, with
#     an antenna diode at the buffer, since the macro's pin has no diffusion for the rule to count;
#   - a net whose slew grows by more than 0.1 ns along its wire, with one load and a setup slack of
#     DRV_SLACK_NS or more at the driver, gets a buffer every 550 um of its detailed route
#     (drv_split.py), and its antenna diodes go with the load's part; with less slack, one buf_16 at
#     the middle of the route, which halves the wire's delay for about a buffer's;
#   - any other net gets its driver one drive strength up, or, at the family's largest and with a
#     setup slack of DRV_BUFFER_SLACK_NS or more at the driver, a buffer beside the driver that
#     takes every load; where that buffer is already there, the driver of the driver's slowest
#     input goes one size up. A net that was to be split but whose route has no place for a buffer
#     (shorter than the 550 um step) is treated so too.
# The buffer beside a driver takes the wire off the driver's output, so it costs less than a
# buffer's delay: in R29's routed repair a nor4_4 gave 0.503 ns at ss into a buf_4 50 um away
# (0.0146 pF, 0.266 ns of slack), a rise that its four-high stack makes slow at any size, and a net
# from an o21ai_4 to a bank's addr1 pin read 0.395 ns at the driver and 0.526 ns at the pin, whose
# Liberty measures slews between other thresholds (the factor is 4/3), on a route of 127 um with no
# place for a split. Both had been left over the 0.5 ns limit.
# Before any of these, a net whose driver is at its family's largest and whose extracted wire is
# longer than a detour allows (more capacitance than 0.2 fF a micron over twice its pins'
# half-perimeter and ten gcells, the routed repair's rule for detoured guides) loses its wire and
# is routed again in a box over its pins; a box that reaches across a macro is not used. A driver
# that can grow is sized up as before, which keeps its route: with every detoured net boxed (13 in
# R29, 12 of them with a driver that could grow), the round's detailed route still had 172
# violations after iteration 16, and with one boxed none after iteration 13. In R29 a clkbuf_16
# drove four loads 346 um away over a 2 mm route in the painter channel (0.54 ns at the driver), and
# the buffer that this stage put beside it took the route's guides with the loads: 0.33 pF and
# 0.89 ns at the loads after the round.
# A macro output counts as over its limit from DRV_MACRO_CAP_PF (under the read-data pins' 0.02756 pF,
# since rerouting a neighbour's nets took one from under it to 0.02861 pF in R18).
# A larger cell loads the drivers of its own inputs: in R18 three o21ai_0 and a2111oi_4 outputs went
# from 0.36 to 0.41 ns to 0.51 to 0.63 ns when their loads were sized up. So the selection is made
# again after the edits, up to DRV_PASSES times, on the same parasitics (a sized cell keeps its
# wires), leaving out the nets that this round split or buffered, whose parasitics no longer hold;
# a later pass only sizes cells or puts a buffer at a driver.
# Then new and resized cells are legalized, the changed nets are routed again in their old guides,
# antenna misses get diodes at the gates that miss (repair_antennas stopped with signal 11 in
# setDiodeLoc on split nets in trial mb), and the nets that a diode changes keep their guides too
# (in R18 two such nets took the incremental global route's new guides and doubled their wire, to
# 0.51 and 0.61 ns). The database is written as drvROUND.odb. A round that finds nothing to
# repair, or that comes after DRV_ROUNDS, writes drv.odb unchanged. reports/drv.txt lists each
# round's nets and actions. On R18's routed repair (trial s14 t1) one round so left no slew or
# capacitance miss at ss or ff on its own extraction, at +0.088 ns of setup.
set ::clock_tree_built 1
set round $::env(DRV_ROUND)
set rounds $::env(DRV_ROUNDS)
set select_slew $::env(DRV_SLEW_NS)
set min_slack $::env(DRV_SLACK_NS)
set buffer_slack $::env(DRV_BUFFER_SLACK_NS)
set macro_cap $::env(DRV_MACRO_CAP_PF)
set passes $::env(DRV_PASSES)
set iterations $::env(ECO_ROUTE_ITERATIONS)
if {$round == 1} {
  set input eco
  set parasitics eco_after
} else {
  set input drv[expr {$round - 1}]
  set parasitics $input
}
load_stage $flow_build/$input.odb {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
foreach corner {slow fast} {
  read_spef -corner $corner $flow_build/${parasitics}_$corner.spef
}
set block [ord::get_db_block]
set db [ord::get_db]

set report_file $flow_build/reports/drv.txt
if {$round == 1} {
  file delete $report_file
}
proc note {text} {
  global report_file
  set stream [open $report_file a]
  puts $stream $text
  close $stream
}
proc note_state {title} {
  note "\n$title"
  note [format "setup: worst %.3f ns, %d endpoints failing; hold: worst %.3f ns; slew misses %d, capacitance misses %d" \
    [sta::worst_slack -max] [sta::endpoint_violation_count max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
note "\nROUND $round on $input.odb, extracted ($parasitics)"
note_state "BEFORE"

# SELECTION
# Nets with a pin over the selection slew (set for the report only) or over its capacitance limit,
# and macro outputs over DRV_MACRO_CAP_PF, less the nets named in SKIP
proc select_nets {skip} {
  global select_slew macro_cap
  set nets [dict create]
  set_max_transition $select_slew [current_design]
  foreach {pin value} [violators -max_slew] {
    set name [[pin_net $pin] getName]
    if {![dict exists $skip $name]} {
      dict set nets $name slew 1
    }
  }
  set_max_transition 0.5 [current_design]
  foreach {pin value} [violators -max_capacitance] {
    set name [[pin_net $pin] getName]
    if {![dict exists $skip $name]} {
      dict set nets $name cap 1
    }
  }
  # The design limit is the smaller of this and a pin's own; 100 pF gives every pin its own again.
  set_max_capacitance $macro_cap [current_design]
  foreach {pin value} [violators -max_capacitance] {
    if {[string first / $pin] < 0} {
      continue
    }
    set iterm [odb_iterm $pin]
    set name [[$iterm getNet] getName]
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isOutputSignal] && ![dict exists $skip $name]} {
      dict set nets $name cap 1
    }
  }
  set_max_capacitance 100 [current_design]
  return $nets
}

# Whether NET's extracted wire is longer than a detour allows and a box over its pins does not
# reach across a macro (box_crosses_macro, eco_procs.tcl)
proc routed_detour {net} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  if {[llength $boxes] < 2} {
    return 0
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set xs [[$block getGCellGrid] getGridX]
  set pitch [expr {double([lindex $xs 1] - [lindex $xs 0]) / $dbu}]
  set half_perimeter [expr {double(($x1 - $x0) + ($y1 - $y0)) / $dbu}]
  tee -quiet -variable text [list report_net -digits 5 [$net getName]]
  if {![regexp {Wire capacitance: ([0-9.]+(?:[eE][+-]?[0-9]+)?)} $text -> wire_cap]} {
    error "report_net of [$net getName] gave no wire capacitance:\n$text"
  }
  if {$wire_cap <= 0.0002 * (2 * $half_perimeter + 10 * $pitch)} {
    return 0
  }
  return [expr {![box_crosses_macro $x0 $y0 $x1 $y1]}]
}

# Each selected net's action, into the lists ACTIONS (net, action, summary), LEFT (net, reason) and
# SPLIT_REQUESTS (net, kind), and INPUT_DRIVERS (net to the cell to size). A pass after the first
# does not split routes: a net that would need it is sized or left to the next round.
proc classify {nets pass} {
  global actions left split_requests input_drivers min_slack buffer_slack
  set block [ord::get_db_block]
  dict for {name kinds} $nets {
    set net [$block findNet $name]
    set driver ""
    set loads 0
    set load_cells {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
        incr loads
        lappend load_cells [[$iterm getInst] getName]
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0} {
      lappend left $name "driven by or driving a port"
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      lappend left $name "clock net, left to the tree"
      continue
    }
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set driver_pin [sta::find_pin $driver_name]
    set driver_slew [get_property $driver_pin slew_max]
    set slack [get_property $driver_pin slack_max]
    set worst_slew 0
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }
    set master [[$driver getInst] getMaster]
    set summary [format "%s: driver %s (%s), %d loads, slew %.3f at the driver and %.3f worst, slack %.3f" \
      $name $driver_name [$master getName] $loads $driver_slew $worst_slew $slack]
    if {$pass == 1 && ![$master isBlock] && [bigger_master $master] eq "" && [routed_detour $net]} {
      lappend actions $name reroute $summary
      continue
    }
    set split ""
    if {[$master isBlock]} {
      if {$loads == 1} {
        set split cap
      } else {
        lappend left $name "macro output with $loads loads ($summary)"
        continue
      }
    } elseif {$worst_slew - $driver_slew > 0.1 && $loads == 1} {
      set split [expr {$slack >= $min_slack ? "path" : "mid"}]
    }
    if {$split ne "" && $pass == 1} {
      lappend split_requests $name $split
      lappend actions $name $split $summary
    } elseif {$split eq "cap"} {
      lappend left $name "macro output, left to the next round's split ($summary)"
    } elseif {[bigger_master $master] ne ""} {
      lappend actions $name upsize $summary
    } elseif {$split ne ""} {
      lappend left $name "wire over 0.1 ns and no larger driver, left to the next round's split ($summary)"
    } elseif {[llength $load_cells] > 0 && [llength [lsearch -all -inline -not -glob $load_cells drv_r*]] == 0} {
      # A driver at its largest whose loads are already this stage's buffers: its own output is slow
      # (a2111oi_4 gave 0.51 ns at ss into one buf_8), so the driver of its slowest input goes up a size.
      set slowest ""
      set slowest_slew 0
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          if {[get_property $pin slew_max] > $slowest_slew} {
            set slowest_slew [get_property $pin slew_max]
            set slowest $iterm
          }
        }
      }
      set input_driver ""
      if {$slowest ne ""} {
        set input_driver [net_driver [$slowest getNet]]
      }
      if {$input_driver ne "" && ![[[$input_driver getInst] getMaster] isBlock]
          && [bigger_master [[$input_driver getInst] getMaster]] ne ""} {
        dict set input_drivers $name [$input_driver getInst]
        lappend actions $name input $summary
      } else {
        lappend left $name "no larger driver, already buffered, and no larger driver of its slowest input ($summary)"
      }
    } elseif {$slack >= $buffer_slack} {
      lappend actions $name buffer $summary
    } else {
      lappend left $name "no larger driver and slack under $buffer_slack ns ($summary)"
    }
  }
}

set actions {}
set input_drivers [dict create]
set left {}
set split_requests {}
classify [select_nets {}] 1
note "pass 1: [expr {[llength $actions] / 3}] nets to repair, [expr {[llength $left] / 2}] left, from the nets with a pin over $select_slew ns or over its capacitance limit"
foreach {name reason} $left {
  note "  left: $name, $reason"
}

if {[llength $actions] == 0 || $round > $rounds} {
  note "no repair in this round: [expr {[llength $actions] == 0 ? {nothing to repair} : {round limit reached}}]"
  write_stage drv
  exit
}

# SPLIT POINTS ON THE ROUTES
set split_points [dict create]
if {[llength $split_requests] > 0} {
  write_def $flow_build/drv_routed.def
  set stream [open $flow_build/drv_split_nets.txt w]
  foreach {name kind} $split_requests {
    puts $stream "$name $kind"
  }
  close $stream
  set output [exec env DRV_DB=$flow_build/$input.odb DRV_DEF=$flow_build/drv_routed.def \
    DRV_NETS=$flow_build/drv_split_nets.txt DRV_OUT=$flow_build/drv_split_points.txt \
    openroad -python -no_splash flow/scripts/drv_split.py 2>@1]
  note $output
  set stream [open $flow_build/drv_split_points.txt r]
  # split, not list parsing, so that the escaped brackets of a name stay
  while {[gets $stream line] >= 0} {
    set fields [split [string trim $line] " "]
    dict set split_points [lindex $fields 0] [lrange $fields 1 end]
  }
  close $stream
}

# EDITS
set before [cell_snapshot]
remove_fillers
global_route -start_incremental

set buffer_master [$db findMaster sky130_fd_sc_hd__buf_8]
set split_masters [dict create cap [$db findMaster sky130_fd_sc_hd__buf_4] path $buffer_master \
  mid [$db findMaster sky130_fd_sc_hd__buf_16]]
set diode_master [$db findMaster sky130_fd_sc_hd__diode_2]
set added 0
proc new_cell {master x y} {
  global added
  incr added
  set inst [odb::dbInst_create [ord::get_db_block] $master drv_r$::round\_$added]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
proc new_net {} {
  global added
  set net [odb::dbNet_create [ord::get_db_block] drv_net_r$::round\_$added]
  $net setSigType SIGNAL
  return $net
}
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? [[$guide getLayer] getName] : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $guides
}

# Nets whose parts take the old net's guides, and the guides; nets whose parasitics the edits made
# stale; counts of the actions
set corridors [dict create]
set stale [dict create]
set counts [dict create reroute 0 cap 0 path 0 mid 0 upsize 0 input 0 buffer 0 none 0]
set reroutes {}
proc apply_actions {actions} {
  global split_points split_masters diode_master buffer_master corridors stale counts input_drivers \
    buffer_slack reroutes
  set block [ord::get_db_block]
  foreach {name action summary} $actions {
    set net [$block findNet $name]
    set driver ""
    set load ""
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match *diode* [[[$iterm getInst] getMaster] getName]]} {
        lappend diodes $iterm
      } else {
        lappend load $iterm
      }
    }
    if {$action in {cap path mid}} {
      set points [dict get $split_points $name]
      if {[llength $points] == 0} {
        # no place on the route: a larger driver if there is one, else a buffer beside the driver
        # as for any other net (a macro output has neither)
        set driver_inst [$driver getInst]
        set driver_pin [sta::find_pin "[$driver_inst getName]/[[$driver getMTerm] getName]"]
        if {[bigger_master [$driver_inst getMaster]] ne ""} {
          set action upsize
        } elseif {![[$driver_inst getMaster] isBlock] && [get_property $driver_pin slack_max] >= $buffer_slack} {
          set action buffer
        } else {
          set action none
        }
      }
    }
    switch $action {
      cap - path - mid {
        set guides [net_guides $net]
        set load [lindex $load 0]
        $load disconnect
        set parts [list $net]
        set driven $net
        foreach {x y} $points {
          set inst [new_cell [dict get $split_masters $action] $x $y]
          [$inst findITerm A] connect $driven
          if {$action eq "cap"} {
            [[new_cell $diode_master $x $y] findITerm DIODE] connect $driven
          }
          set driven [new_net]
          [$inst findITerm X] connect $driven
          lappend parts $driven
        }
        $load connect $driven
        foreach diode $diodes {
          $diode disconnect
          $diode connect $driven
        }
        foreach part $parts {
          dict set corridors [$part getName] $guides
          dict set stale [$part getName] 1
        }
        note "  $action, [expr {[llength $points] / 2}] buffers: $summary"
      }
      input {
        set inst [dict get $input_drivers $name]
        set bigger [bigger_master [$inst getMaster]]
        note "  driver of the slowest input, [$inst getName], up to [$bigger getName]: $summary"
        $inst swapMaster $bigger
      }
      upsize {
        set inst [$driver getInst]
        set bigger [bigger_master [$inst getMaster]]
        note "  upsize to [$bigger getName]: $summary"
        $inst swapMaster $bigger
      }
      buffer {
        set location [[$driver getInst] getLocation]
        set inst [new_cell $buffer_master {*}$location]
        set driven [new_net]
        dict set corridors [$driven getName] [net_guides $net]
        foreach iterm [concat $load $diodes] {
          $iterm disconnect
          $iterm connect $driven
        }
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $driven
        dict set stale [$net getName] 1
        dict set stale [$driven getName] 1
        note "  buffer at the driver: $summary"
      }
      none {
        note "  left, no place on the route, no larger driver and no buffer: $summary"
      }
      reroute {
        note "  reroute in a box over its pins: $summary"
        lappend reroutes $name
        dict set stale $name 1
      }
    }
    dict incr counts $action
  }
}

apply_actions $actions
# Later passes on the same parasitics, after the edits of the ones before
for {set pass 2} {$pass <= $passes} {incr pass} {
  set actions {}
  set input_drivers [dict create]
  set left {}
  set split_requests {}
  note_state "AFTER PASS [expr {$pass - 1}], SPLIT AND BUFFERED NETS WITHOUT PARASITICS"
  classify [select_nets $stale] $pass
  note "pass $pass: [expr {[llength $actions] / 3}] nets to repair, [expr {[llength $left] / 2}] left"
  foreach {name reason} $left {
    note "  left: $name, $reason"
  }
  if {[llength $actions] == 0} {
    break
  }
  apply_actions $actions
}
global_connect
note "actions: $counts"

# LEGALIZATION AND INCREMENTAL GLOBAL ROUTE
legalize_changed $before
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
lassign [unroute_changed $before] changed_cells changed_nets
foreach name $reroutes {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set first_guides [unwired_net_guides]
global_route -end_incremental -allow_congestion
# Every rerouted net gets back the guides that it had, and a new net those of the net that it was
# split from, each with boxes of five gcells round its cells. In the first trial of this stage on
# R17's database the incremental global route sent nets beside resized cells round the macros (up
# to 2.3 mm and 1.7 ns of slew), and in the second, boxes over the pins of the 37 nets that detoured
# left the detailed route at 5 violations after 54 iterations.
set corridors [dict merge $first_guides $corridors]
# Guides of each named net from the saved list, with the boxes round its cells
proc apply_corridors {corridors} {
  global signal_bottom_layer signal_top_layer
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set pitch [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set tech [ord::get_db_tech]
  dict for {name guides} $corridors {
    set net [$block findNet $name]
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via x0 y0 x1 y1
      set rect [odb::Rect]
      $rect init $x0 $y0 $x1 $y1
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $rect 0
    }
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set rect [odb::Rect]
      $rect init [expr {[$box xMin] - 5 * $pitch}] [expr {[$box yMin] - 5 * $pitch}] \
        [expr {[$box xMax] + 5 * $pitch}] [expr {[$box yMax] + 5 * $pitch}]
      foreach layer [list $signal_bottom_layer met2 met3 $signal_top_layer] {
        odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] $rect 0
      }
    }
  }
}
apply_corridors $corridors
box_guide_nets $reroutes
note "repair: $changed_cells cells new, resized, moved or rewired, $changed_nets nets rerouted, [dict size $corridors] in their old guides, [llength $reroutes] in a box over their pins"

# DETAILED ROUTE AND ANTENNAS
# Antenna misses get a diode beside the gate that misses, up to three rounds, each with a route.
proc add_antenna_diodes {report} {
  global diode_master
  set block [ord::get_db_block]
  set stream [open $report r]
  set net ""
  set pin ""
  set missing {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} {
        error "antenna report: a violation outside a net and pin: $line"
      }
      dict set missing $pin $net
    }
  }
  close $stream
  set before [cell_snapshot]
  global_route -start_incremental
  dict for {pin name} $missing {
    set iterm [odb_iterm $pin 1]
    set location [[$iterm getInst] getLocation]
    [[new_cell $diode_master {*}$location] findITerm DIODE] connect [$block findNet $name]
  }
  legalize_changed $before
  set_placement_padding -global -left 0 -right 0
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  unroute_changed $before
  set saved [unwired_net_guides]
  global_route -end_incremental -allow_congestion
  apply_corridors $saved
  note "  [dict size $saved] nets rerouted for the diodes, in their guides before"
  return [dict size $missing]
}

set drc_report $flow_build/reports/drv${round}_drc.rpt
set antenna_report $flow_build/reports/drv${round}_antenna.rpt
set clock_wires [clock_wire_counts]
detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
for {set pass 1} {$pass <= 3 && [route_violations $drc_report] == 0
    && [check_antennas -report_file $antenna_report] > 0} {incr pass} {
  note "antenna pass $pass: diodes at [add_antenna_diodes $antenna_report] gates"
  detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
}
reroute_ripped_clock_nets $clock_wires $drc_report $iterations
note "antenna misses left: [check_antennas -report_file $antenna_report]"
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement
note "detailed route: [route_violations $drc_report] violations left"
write_stage drv$round
