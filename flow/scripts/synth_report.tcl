source flow/scripts/load.tcl

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $flow_build/views/*.lef]] {
  read_lef $lef
}
read_libraries
read_verilog $flow_build/synth.v
link_design bintulu_hae

# CELL COUNT
# Logic cells leave out buffers, ties and macros, as sign-off counts them.
set counts [dict create logic 0 buffer 0 tie 0 flop 0 clock_gate 0 macro 0]
set logic_area 0.0
set dbu [[ord::get_db_block] getDefUnits]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macro
    continue
  }
  if {[regexp {__(buf|clkbuf)_} $name]} {
    dict incr counts buffer
  } elseif {[regexp {__conb_} $name]} {
    dict incr counts tie
  } else {
    dict incr counts logic
    if {[regexp {__s?df} $name]} {
      dict incr counts flop
    } elseif {[regexp {__sdlclkp_} $name]} {
      dict incr counts clock_gate
    }
  }
  set logic_area [expr {$logic_area + $area}]
}
set report [open $flow_build/reports/synth_cells.txt w]
dict for {kind count} $counts {
  puts $report "$kind $count"
}
puts $report [format "standard_cell_area_um2 %.0f" $logic_area]
close $report
puts "Cells: $counts, standard cell area [format %.0f $logic_area] um2"
