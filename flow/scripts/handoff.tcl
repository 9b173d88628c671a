# One corner a session: with several corners loaded, a timing model takes the slow corner's delays.
set flow_build $::env(FLOW_BUILD)
set corner $::env(HANDOFF_CORNER)

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_views [dict create ss_100C_1v60 ss_100C_1v60 tt_025C_1v80 TT_1p8V_25C ff_n40C_1v95 ff_n40C_1v95]
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $flow_build/views/${sram}_[dict get $sram_views $corner].lib
}
read_db $flow_build/final.odb
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# CONSTRAINTS AS READ
if {[info exists ::env(HANDOFF_SDC_OUT)]} {
  write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
}

# INPUT SLEWS
if {[info exists ::env(HANDOFF_SLEWS_OUT)]} {
  set stream [open $::env(HANDOFF_SLEWS_OUT) w]
  foreach port [all_inputs -no_clocks] {
    foreach edge {rise fall} {
      foreach side {min max} {
        puts $stream [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" $edge $side \
          [get_property $port slew_${side}_$edge] [get_full_name $port]]
      }
    }
  }
  close $stream
}

# TIMING MODEL
if {[info exists ::env(HANDOFF_LIB)]} {
  write_timing_model -library_name bintulu_hae_$corner $::env(HANDOFF_LIB)
}

# INPUT CHECKS UNDER DERATES
# write_timing_model sets the derates aside, and a derate in the integrator's session does not reach
# a setup or hold arc. Each input check arc takes the change in its port's worst slack that the
# derates make here. The slack is counted from the port, since the input delay hangs on a reference
# pin whose clock latency is derated too.
proc port_slack {port edge clock check} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set paths [find_timing_paths -${edge}_from [get_ports $port] -to $clock -path_delay $side \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  set start [get_property [lindex [get_property $path points] 0] arrival]
  return [expr {[get_property $path slack] + ($check eq "setup" ? $start : -$start)}]
}

if {[info exists ::env(HANDOFF_LIB)]} {
  set clocks [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clocks [get_full_name $source] $clock
    }
  }
  set stream [open $::env(HANDOFF_LIB) r]
  set lines [split [read $stream] "\n"]
  close $stream

  set checks {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
    } elseif {[regexp {(rise|fall)_constraint} $line -> edge]} {
      lappend checks [list $pin $edge $related [lindex [split $type _] 0]]
    }
  }
  set derated [dict create]
  foreach check $checks {
    lassign $check pin edge related kind
    dict set derated $check [port_slack $pin $edge [dict get $clocks $related] $kind]
  }
  unset_timing_derate
  set shift [dict create]
  foreach check $checks {
    lassign $check pin edge related kind
    set nominal [port_slack $pin $edge [dict get $clocks $related] $kind]
    set slack [dict get $derated $check]
    dict set shift $check [expr {$nominal eq "" || $slack eq "" ? 0.0 : $nominal - $slack}]
  }

  set kept {}
  set check {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
    } elseif {[regexp {(rise|fall)_constraint} $line -> edge]} {
      set check [list $pin $edge $related [lindex [split $type _] 0]]
    } elseif {$check ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head value tail]} {
      set line [format "%s%.5f%s" $head [expr {$value + [dict get $shift $check]}] $tail]
      set check {}
    }
    lappend kept $line
  }
  set stream [open $::env(HANDOFF_LIB) w]
  puts -nonewline $stream [join $kept "\n"]
  close $stream
}

# ABSTRACT
# The met5 straps are the supply pins, and an obstruction on met5 would cover them, so only met1 to
# met4 are obstructed, each over the whole outline: the bloated obstructions stop short of the top
# edge.
if {[info exists ::env(HANDOFF_LEF)]} {
  set abstract $::env(HANDOFF_LEF)
  write_abstract_lef -bloat_occupied_layers $abstract.full
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDefUnits]
  set outline [format "     RECT  %g %g %g %g ;" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set stream [open $abstract.full r]
  set lines [split [read $stream] "\n"]
  close $stream
  set kept {}
  set obstruction 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
      set obstruction 0
    } elseif {$obstruction} {
      if {[regexp {^\s*LAYER\s+(met[1-4])\s*;} $line]} {
        lappend kept $line $outline
      }
      continue
    }
    lappend kept $line
  }
  set stream [open $abstract w]
  puts -nonewline $stream [join $kept "\n"]
  close $stream
  file delete $abstract.full
}
