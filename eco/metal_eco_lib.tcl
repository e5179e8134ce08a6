# Metal revision procedures

proc metal_um {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc metal_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc metal_pin_center {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [metal_center [$iterm getInst]]
  }
  return [list $x $y]
}

proc metal_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc metal_centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc metal_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc metal_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc metal_is_scan_input {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]}]
}

proc metal_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc metal_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "metal ECO: net [$net getName] has no driver"
}

proc metal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Scan inputs and functional pins that a net reaches through buffers, as two counts
proc metal_reach {net} {
  set scan 0
  set functional 0
  foreach iterm [metal_loads $net] {
    set inst [$iterm getInst]
    if {[metal_is_scan_input $iterm]} {
      incr scan
    } elseif {[metal_is_buffer $inst] && [metal_output_net $inst] ne "NULL"} {
      lassign [metal_reach [metal_output_net $inst]] more_scan more_functional
      incr scan $more_scan
      incr functional $more_functional
    } else {
      incr functional
    }
  }
  return [list $scan $functional]
}

# Input pins to move onto the gated net: every functional load of the flop's output, found
# through buffers, so that the gate sits beside the logic that reads it. A buffer whose tree
# reaches scan inputs alone (a hold buffer ahead of the next SI) stays as it is.
proc metal_cut_pins {net} {
  set pins {}
  foreach iterm [metal_loads $net] {
    set inst [$iterm getInst]
    if {[metal_is_scan_input $iterm]} {
      continue
    }
    if {[metal_is_buffer $inst] && [metal_output_net $inst] ne "NULL"} {
      lassign [metal_reach [metal_output_net $inst]] scan functional
      if {$functional > 0} {
        lappend pins {*}[metal_cut_pins [metal_output_net $inst]]
      }
      continue
    }
    lappend pins $iterm
  }
  return $pins
}

proc metal_net_points {net} {
  return [lmap iterm [$net getITerms] {metal_pin_center $iterm}]
}

# The net of a tree nearest a point, with its distance
proc metal_nearest_net {nets point} {
  set best ""
  set best_distance 0
  foreach net $nets {
    foreach pin [metal_net_points $net] {
      set distance [metal_distance $pin $point]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}

# Spare gates that are still free: output open and every input on the group's tie nets
proc metal_free_spares {} {
  set block [ord::get_db_block]
  set spares {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
      continue
    }
    if {![regexp {^([A-Z]+[0-9]*)x} [[$inst getMaster] getName] -> kind] || [regexp {^(TIE|DFF)} $kind]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} {
          set free 0
        }
      } elseif {$net eq "NULL" || ![regexp "^spare_${group}_(low|high)\$" [$net getName]]} {
        set free 0
      }
    }
    if {$free} {
      lappend spares [dict create inst $inst group $group kind $kind place [metal_center $inst]]
    }
  }
  return $spares
}

# Spare flops that are still free: QN open, D on the group's low tie and CLK on a clock net
proc metal_free_flops {} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group] || ![string match DFFHQN* [[$inst getMaster] getName]]} {
      continue
    }
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    if {[[$inst findITerm QN] getNet] ne "NULL" || $clock eq "NULL" || $data eq "NULL" \
        || [$data getName] ne "spare_${group}_low"} {
      continue
    }
    lappend flops [dict create inst $inst group $group kind DFF place [metal_center $inst]]
  }
  return $flops
}

# Flop for each bank, as a dict from bank to column of reach, that gives the smallest largest
# reach and then the smallest sum. Each bank tries only its six nearest free flops, which keeps
# the search small on a base with many groups and loses nothing with up to six banks. Empty when
# no assignment gives every bank a flop.
proc metal_assign_flops {reach {bank 0} {taken {}}} {
  if {$bank == [llength $reach]} {
    return [list {} 0 0]
  }
  set row [lindex $reach $bank]
  set free {}
  for {set column 0} {$column < [llength $row]} {incr column} {
    if {$column ni $taken} {
      lappend free [list $column [lindex $row $column]]
    }
  }
  set best ""
  foreach item [lrange [lsort -integer -index 1 $free] 0 5] {
    set column [lindex $item 0]
    set rest [metal_assign_flops $reach [expr {$bank + 1}] [concat $taken $column]]
    if {$rest eq ""} {
      continue
    }
    lassign $rest assignment largest sum
    set largest [expr {max($largest, [lindex $row $column])}]
    incr sum [lindex $row $column]
    if {$best eq "" || $largest < [lindex $best 1] || ($largest == [lindex $best 1] && $sum < [lindex $best 2])} {
      set best [list [dict merge [dict create $bank $column] $assignment] $largest $sum]
    }
  }
  if {$bank == 0 && $best ne ""} {
    return [lindex $best 0]
  }
  return $best
}

proc metal_take {spares kind group} {
  foreach spare $spares {
    if {[dict get $spare kind] eq $kind && [dict get $spare group] == $group && ![dict exists $::metal_used [[dict get $spare inst] getName]]} {
      return $spare
    }
  }
  return ""
}

# Move a pin to another net. Spare cells and their tie nets are dont_touch, which stops any
# change of their pins, so the flag is lifted for the move and set again after it.
proc metal_connect {iterm net} {
  set inst [$iterm getInst]
  set held {}
  foreach object [list $inst $net [$iterm getNet]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      lappend held $object
    }
  }
  foreach object $held {
    $object setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc metal_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "metal ECO: net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

# Route the given nets again after the edits, once. global_route -start_incremental must have
# run before them. A pin that the detailed router leaves without an access point (DRT-1231) has
# its net written to access_file and the session stops: the next session destroys that net's
# wire too from the start, because a second detailed_route in the same session left shorts
# against untouched nets that it never cleared.
proc metal_route {net_names access_file drc_report log_file} {
  set block [ord::get_db_block]
  if {[file exists $access_file]} {
    set channel [open $access_file r]
    set extra [split [string trim [read $channel]] \n]
    close $channel
    puts "metal ECO: [llength $extra] nets from $access_file routed again too: $extra"
    lappend net_names {*}$extra
  }
  set net_names [lsort -unique $net_names]
  foreach name $net_names {
    reroute_destroy_wire [$block findNet $name]
  }
  global_route -end_incremental -allow_congestion

  set uncovered {}
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [reroute_uncovered_pins $net] > 0} {
      lappend uncovered $name
    }
  }
  if {[llength $uncovered] > 0} {
    error "metal ECO: global routing left [llength $uncovered] nets with pins outside their guides, first [lindex $uncovered 0]"
  }

  file delete -force $drc_report
  if {[catch {tee -file $log_file [list detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 30]} message]} {
    set channel [open $log_file r]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {[llength $pins] == 0} {
      error $message
    }
    set channel [open $access_file a]
    foreach {line pin} $pins {
      set net [reroute_pin_net $pin]
      if {$net eq "NULL"} {
        error "metal ECO: DRT-1231 on pin $pin, which has no net"
      }
      puts "metal ECO: pin $pin has no access point, [$net getName] goes to $access_file"
      puts $channel [$net getName]
    }
    close $channel
    error "metal ECO: pins without access point, run again to route their nets too"
  }

  # The router writes the report only when violations remain, so take its last count from the log
  set channel [open $log_file r]
  set counts [regexp -all -inline {DRT-0199\]\s+Number of violations = (\d+)} [read $channel]]
  close $channel
  if {[llength $counts] == 0} {
    error "metal ECO: detailed_route left no violation count in $log_file"
  }
  set violations [lindex $counts end]
  if {[file exists $drc_report]} {
    set channel [open $drc_report r]
    set violations [expr {max($violations, [regexp -all -line {^\s*violation type:} [read $channel]])}]
    close $channel
  }
  return [list $net_names $violations]
}
