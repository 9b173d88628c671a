source flow/scripts/load.tcl
source flow/scripts/eco_procs.tcl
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
#   - any other net gets its driver one drive strength up, or, at the family's largest, a buffer
#     beside the driver that takes every load; where that buffer is already there, the driver of
#     the driver's slowest input goes one size up.
# Then new and resized cells are legalized, the changed nets are routed again in their old guides,
# antenna misses get diodes at the gates that miss (repair_antennas stopped with signal 11 in
# setDiodeLoc on split nets in trial mb), and the database is written as drvROUND.odb. A round that finds nothing to repair, or that
# comes after DRV_ROUNDS, writes drv.odb unchanged. reports/drv.txt lists each round's nets and
# actions.
set ::clock_tree_built 1
set round $::env(DRV_ROUND)
set rounds $::env(DRV_ROUNDS)
set select_slew $::env(DRV_SLEW_NS)
set min_slack $::env(DRV_SLACK_NS)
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
# Pins over the selection slew (set for the report only) or over their capacitance limit
# report_check_types gives names with plain brackets, the antenna report escaped ones (ESCAPED 1)
proc odb_iterm {pin {escaped 0}} {
  set slash [string last / $pin]
  set name [string range $pin 0 [expr {$slash - 1}]]
  if {!$escaped} {
    set name [string map {[ \\[ ] \\]} $name]
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance for pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin $pin"
  }
  return $iterm
}
# The net on a pin of a cell or on a port
proc pin_net {pin} {
  if {[string first / $pin] < 0} {
    set bterm [[ord::get_db_block] findBTerm $pin]
    if {$bterm eq "NULL"} {
      error "no port $pin"
    }
    return [$bterm getNet]
  }
  return [[odb_iterm $pin] getNet]
}
proc violators {check} {
  global flow_build
  set file $flow_build/reports/drv_check.txt
  report_check_types $check -violators > $file
  set stream [open $file r]
  set text [read $stream]
  close $stream
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.e+-]+\s+([0-9.e+-]+)\s+-?[0-9.e+-]+ \(VIOLATED\)} $line -> pin value]} {
      lappend found $pin $value
    } elseif {[string match *VIOLATED* $line]} {
      error "unparsed line of report_check_types $check: $line"
    }
  }
  return $found
}
set_max_transition $select_slew [current_design]
set nets [dict create]
foreach {pin value} [violators -max_slew] {
  dict set nets [[pin_net $pin] getName] slew 1
}
set_max_transition 0.5 [current_design]
foreach {pin value} [violators -max_capacitance] {
  dict set nets [[pin_net $pin] getName] cap 1
}

# Next drive strength of a master's family, or "" at the largest
proc bigger_master {master} {
  if {![regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} [$master getName] -> family size]} {
    return ""
  }
  set best ""
  set best_size 1000
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^${family}_(\\d+)\$" [$candidate getName] -> candidate_size]
          && $candidate_size > $size && $candidate_size < $best_size
          && [llength [get_lib_cells -quiet */[$candidate getName]]] > 0} {
        set best $candidate
        set best_size $candidate_size
      }
    }
  }
  return $best
}

set actions {}
set input_drivers [dict create]
set left {}
set split_requests {}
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
  if {[$master isBlock]} {
    if {$loads == 1} {
      lappend split_requests $name cap
      lappend actions $name cap $summary
    } else {
      lappend left $name "macro output with $loads loads ($summary)"
    }
  } elseif {$worst_slew - $driver_slew > 0.1 && $loads == 1 && $slack >= $min_slack} {
    lappend split_requests $name path
    lappend actions $name path $summary
  } elseif {$worst_slew - $driver_slew > 0.1 && $loads == 1} {
    lappend split_requests $name mid
    lappend actions $name mid $summary
  } elseif {[bigger_master $master] ne ""} {
    lappend actions $name upsize $summary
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
      foreach iterm [[$slowest getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set input_driver [$iterm getInst]
        }
      }
    }
    if {$input_driver ne "" && ![[$input_driver getMaster] isBlock] && [bigger_master [$input_driver getMaster]] ne ""} {
      dict set input_drivers $name $input_driver
      lappend actions $name input $summary
    } else {
      lappend left $name "no larger driver, already buffered, and no larger driver of its slowest input ($summary)"
    }
  } elseif {$slack >= $min_slack} {
    lappend actions $name buffer $summary
  } else {
    lappend left $name "no larger driver and slack under $min_slack ns ($summary)"
  }
}
note "selected: [dict size $nets] nets with a pin over $select_slew ns or over its capacitance limit"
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

# Nets whose parts take the old net's guides, and the guides
set corridors [dict create]
set counts [dict create cap 0 path 0 mid 0 upsize 0 input 0 buffer 0 none 0]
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
      # no place on the route: a larger driver if there is one
      set action [expr {[bigger_master [[$driver getInst] getMaster]] ne "" ? "upsize" : "none"}]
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
      note "  buffer at the driver: $summary"
    }
    none {
      note "  left, no place on the route and no larger driver: $summary"
    }
  }
  dict incr counts $action
}
global_connect
note "actions: $counts"

# LEGALIZATION AND INCREMENTAL GLOBAL ROUTE
legalize_changed $before
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
lassign [unroute_changed $before] changed_cells changed_nets
set first_guides [unwired_net_guides]
global_route -end_incremental -allow_congestion
# Every rerouted net gets back the guides that it had, and a new net those of the net that it was
# split from, each with boxes of five gcells round its cells. In the first trial of this stage on
# R17's database the incremental global route sent nets beside resized cells round the macros (up
# to 2.3 mm and 1.7 ns of slew), and in the second, boxes over the pins of the 37 nets that detoured
# left the detailed route at 5 violations after 54 iterations.
set corridors [dict merge $first_guides $corridors]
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
note "repair: $changed_cells cells new, resized, moved or rewired, $changed_nets nets rerouted, [dict size $corridors] in their old guides"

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
  global_route -end_incremental -allow_congestion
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
