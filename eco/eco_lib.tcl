# I/O ECO procedures

# Port groups of the ECO, each as name, direction and patterns
set port_groups {
  "event inputs"  from {evt*_valid evt*_addr* evt*_write}
  "flush outputs" to   {flush_valid flush_page* flush_mask*}
  "hint outputs"  to   {hint_valid hint_page*}
  "hint ready"    from {hint_ready}
}

# Worst setup and hold slack of each port group at each corner
proc report_port_slack {stage} {
  foreach {label direction patterns} $::port_groups {
    set ports [get_ports $patterns]
    set figures {}
    foreach scene {slow fast} {
      foreach {delay check} {max setup min hold} {
        set path [lindex [find_timing_paths -$direction $ports -path_delay $delay -scenes $scene -sort_by_slack] 0]
        lappend figures "$check [expr {$path eq "" ? "none" : [sta::format_time [$path slack] 1]}]"
      }
    }
    puts "Ports at $stage, $label: [join $figures {, }] ps (slow setup and hold, fast setup and hold)"
  }
}

# The register that drives an output port's net through buffers and inverters
proc port_register {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [expr {[regexp {^(SDF|DFF)} $master] ? $driver : "NULL"}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# Route the given nets again with a single detailed_route, and return its violation count.
# global_route -start_incremental must have run before the edits. The router reads the design
# once a session and keeps it, markers included, for the next detailed_route, where violations
# of the first were never cleared. So each round is a session of its own, and the nets that the
# next round must route again are appended to carry_file: the net of a pin without access point
# (DRT-1231), which stops the session at once, or else the nets that the violation report names
# and the nets of every cell within margin um of a violation.
proc reroute_nets_once {net_names carry_file drc_report log_file {margin 1.0}} {
  set block [ord::get_db_block]
  if {[file exists $carry_file]} {
    set channel [open $carry_file r]
    set carried [lsort -unique [split [string trim [read $channel]] \n]]
    close $channel
    puts "Reroute: [llength $carried] nets from $carry_file routed again too"
    set net_names [lsort -unique [concat $net_names $carried]]
  }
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
  puts "Reroute: [llength $net_names] nets without wires to route in detail"

  file delete -force $drc_report
  if {[catch {tee -file $log_file [list detailed_route -output_drc $drc_report -verbose 1]} message options]} {
    set channel [open $log_file r]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {[llength $pins] == 0} {
      return -options $options $message
    }
    set channel [open $carry_file a]
    foreach {line pin} $pins {
      set net [reroute_pin_net $pin]
      if {$net eq "NULL"} {
        close $channel
        error "DRT-1231 on pin $pin, which has no net"
      }
      puts "Reroute: pin $pin has no access point, [$net getName] goes to $carry_file"
      puts $channel [$net getName]
    }
    close $channel
    error "Reroute: pins without access point, run again to route their nets too"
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
  if {$violations > 0} {
    set again [lsort -unique [concat [reroute_report_nets $drc_report] [reroute_window_nets $drc_report $margin]]]
    set channel [open $carry_file a]
    foreach name $again {
      puts $channel $name
    }
    close $channel
    puts "Reroute: $violations violations left, [llength $again] nets go to $carry_file: $again"
  }
  return $violations
}

# Signal nets of the cells that lie within margin um of a violation in a detailed router's report
proc reroute_window_nets {drc_report margin} {
  if {![file exists $drc_report]} {
    return {}
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $drc_report r]
  set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $channel]]
  close $channel
  set windows {}
  foreach {match x0 y0 x1 y1} $boxes {
    lappend windows [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
      expr {round($value * $dbu)}
    }]
  }
  set found {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set found [$net getName] 1
          }
        }
        break
      }
    }
  }
  return [dict keys $found]
}
