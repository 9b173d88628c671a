# Procedures of the electrical repair (drv.tcl) and of the 83 MHz ECO rounds (eco/round.tcl),
# sourced after load.tcl and eco_procs.tcl. They are kept apart from eco_procs.tcl, which the
# routed repair also reads, so that a change to them redoes only the stages after it.

# The odb pin of a cell's pin name. report_check_types gives names with plain brackets, the antenna
# report escaped ones (ESCAPED 1).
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

# Pins and values of report_check_types CHECK -violators. A line that says VIOLATED and does not
# parse stops the session.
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

# Next drive strength of a master's family that timing may use, or "" at the largest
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

# The driving odb pin of a net, or "" for a net that a port drives
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Slew repair by sizing alone, for a database whose wires stay: every net with a pin over LIMIT ns
# at the loaded corners gets its driver one drive strength up, and the check is made again, up to
# PASSES times, since a larger cell loads the drivers of its own inputs. Clock nets, nets driven by
# a port or a macro, and drivers at their family's largest are left and listed. Returns the sized
# cells' names and the nets that the last pass left, with their reasons.
proc size_up_slow_drivers {limit passes} {
  set block [ord::get_db_block]
  set sized {}
  set left [dict create]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set left [dict create]
    set_max_transition $limit [current_design]
    set pins [violators -max_slew]
    set_max_transition 0.5 [current_design]
    set changed 0
    set seen [dict create]
    foreach {pin value} $pins {
      set net [pin_net $pin]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set driver [net_driver $net]
      if {$driver eq "" || [llength [$net getBTerms]] > 0} {
        dict set left [$net getName] "driven by or driving a port"
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        dict set left [$net getName] "clock net"
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock]} {
        dict set left [$net getName] "driven by a macro"
        continue
      }
      set bigger [bigger_master [$inst getMaster]]
      if {$bigger eq ""} {
        dict set left [$net getName] "driver [$inst getName] at its family's largest"
        continue
      }
      $inst swapMaster $bigger
      dict unset left [$net getName]
      lappend sized [$inst getName]
      incr changed
    }
    if {$changed == 0} {
      break
    }
  }
  return [list [lsort -unique $sized] $left]
}
