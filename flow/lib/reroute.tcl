# Rerouting after edits on a routed block

# Each instance's master, location and orientation, and each non-special net's pins
proc reroute_snapshot {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [reroute_net_pins $net]
    }
  }
  return [dict create cells $cells nets $nets]
}

proc reroute_net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

# Nets, by name, whose pins changed since the snapshot or that reach an instance that was
# added, moved or resized
proc reroute_changed_nets {snapshot} {
  set block [ord::get_db_block]
  set cells [dict get $snapshot cells]
  set nets [dict get $snapshot nets]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $nets $name] || [dict get $nets $name] ne [reroute_net_pins $net])} {
      dict set changed $name 1
    }
  }
  return [dict keys $changed]
}

# Legalize the cells that are new or have a new master since the snapshot, with every other
# placed cell locked where it stands. Returns the names of the cells that were free to move.
proc reroute_legalize {snapshot} {
  set block [ord::get_db_block]
  set cells [dict get $snapshot cells]
  set locked {}
  set free {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend free $name
    }
  }
  set failed [catch {detailed_placement} message options]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    return -options $options $message
  }
  return $free
}

# Destroy the wires of the given nets, route them again in global then detailed routing, and
# return the detailed router's violation count. global_route -start_incremental must have run
# before the edits. A pin left without an access point (DRT-1231) by the new neighbours gets its
# net's wire destroyed too, and the detailed router runs again.
# With all_wires 1, every signal wire goes: this OpenROAD's detailed_route routes each net with
# guides again over the wires it kept, and stopped with a crash (checkConnectivity break) so.
proc reroute_nets {net_names drc_report log_file {all_wires 0}} {
  set block [ord::get_db_block]
  foreach name $net_names {
    reroute_destroy_wire [$block findNet $name]
  }
  global_route -end_incremental -allow_congestion

  # Every pin of a net to route must touch one of the net's guides, or the detailed router stops
  set uncovered {}
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [reroute_uncovered_pins $net] > 0} {
      lappend uncovered $name
    }
  }
  if {[llength $uncovered] > 0} {
    error "global routing left [llength $uncovered] nets with pins outside their guides, first [lindex $uncovered 0]"
  }
  if {$all_wires} {
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        reroute_destroy_wire $net
      }
    }
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] > 0} {
      incr unrouted
    }
  }
  puts "Reroute: [llength $net_names] changed nets, $unrouted nets without wires to route in detail"

  # Route in detail. Where violations remain, the nets that the report names lose their wires and
  # are routed again, up to three rounds in all.
  for {set round 1} {1} {incr round} {
    for {set attempt 1} {1} {incr attempt} {
      file delete -force $drc_report
      if {![catch {tee -file $log_file [list detailed_route -output_drc $drc_report -verbose 1]} message options]} {
        break
      }
      set channel [open $log_file r]
      set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
      close $channel
      if {$attempt > 3 || [llength $pins] == 0} {
        return -options $options $message
      }
      foreach {line pin} $pins {
        set net [reroute_pin_net $pin]
        if {$net eq "NULL"} {
          error "DRT-1231 on pin $pin, which has no net"
        }
        puts "Reroute: pin $pin has no access point, destroying the wire of [$net getName]"
        reroute_destroy_wire $net
      }
    }

    # The router writes the report only when violations remain, so take its last count from the log
    set channel [open $log_file r]
    set counts [regexp -all -inline {DRT-0199\]\s+Number of violations = (\d+)} [read $channel]]
    close $channel
    if {[llength $counts] == 0} {
      error "detailed_route left no violation count in $log_file"
    }
    set violations [lindex $counts end]
    if {[file exists $drc_report]} {
      set channel [open $drc_report r]
      set violations [expr {max($violations, [regexp -all -line {^\s*violation type:} [read $channel]])}]
      close $channel
    }
    if {$violations == 0 || $round >= 3} {
      break
    }
    set again [reroute_report_nets $drc_report]
    if {[llength $again] == 0} {
      break
    }
    puts "Reroute: $violations violations left, destroying the wires of [llength $again] nets they name"
    foreach name $again {
      reroute_destroy_wire [$block findNet $name]
    }
  }
  return $violations
}

# Signal nets named in a detailed router's violation report
proc reroute_report_nets {drc_report} {
  if {![file exists $drc_report]} {
    return {}
  }
  set channel [open $drc_report r]
  set names [regexp -all -inline {net:(\S+)} [read $channel]]
  close $channel
  set found {}
  foreach {match name} $names {
    if {$name ni {VDD VSS} && $name ni $found} {
      lappend found $name
    }
  }
  return $found
}

proc reroute_destroy_wire {net} {
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Count the signal pins of a net that touch none of its guides
proc reroute_uncovered_pins {net} {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    return 0
  }
  set guides [lmap guide [$net getGuides] {$guide getBox}]
  set count 0
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set found 0
    foreach box $guides {
      if {[$box xMin] <= [$pin xMax] && [$pin xMin] <= [$box xMax] && [$box yMin] <= [$pin yMax] && [$pin yMin] <= [$box yMax]} {
        set found 1
        break
      }
    }
    if {!$found} {
      incr count
    }
  }
  return $count
}

# The net of a pin as the detailed router names it, INST/TERM or a port
proc reroute_pin_net {pin} {
  set block [ord::get_db_block]
  set slash [string last / $pin]
  if {$slash > 0} {
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm ne "NULL"} {
        return [$iterm getNet]
      }
    }
  }
  set bterm [$block findBTerm $pin]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  return NULL
}
