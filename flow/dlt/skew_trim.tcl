# Register skew trim on the extracted routed wires, ahead of the routed repair
#
# The tree stage balances the leaves on wires estimated at placement. Once routed, the clock wires
# move each register by a few picoseconds either way, and the register spread at SS is set by a
# few leaves at its two ends (run signoff-10: 54.4 ps, with the tree the same as in run signoff-8,
# which read 51.3 ps on other routes). This step takes the early end, where a leaf of one to
# fifteen registers behind a lightly loaded gate arrives up to 25 ps before the register mean:
# each leaf whose earliest register is more than the target before the latest register gets a
# buffer ahead of its driver, at the driver's place. A buffer is kept only where the leaf's
# registers then arrive after that bound and at least the guard before the latest register, and
# where the paths that they launch keep the setup margin after the buffer's delay. Leaves that
# clock a register matching one of the keep patterns are left as they are.
# The delay is the buffer's own, measured in place, added to the leaf's arrivals, since the
# extracted wires of the leaf's input net do not yet follow the new pin.
#
# The buffers are new cells on the clock: the routed repair legalizes them and routes their nets
# with every other changed net.

proc skew_trim_clock_output {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

proc skew_trim_clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc skew_trim_sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Late arrival at every clk register, the macros left out, as a dict of its clock pin's iterm and
# arrival, grouped by the leaf driver of its clock net
proc skew_trim_leaves {} {
  set leaves {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      error "skew trim: [get_full_name $pin] has no clock arrival"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstDriverInst]
    if {$driver eq "NULL"} {
      error "skew trim: the clock net of [get_full_name $pin] has no driver"
    }
    dict lappend leaves $driver [list $arrival [get_full_name $cell]]
  }
  return $leaves
}

proc skew_trim_arrivals {registers} {
  return [lmap item $registers {lindex $item 0}]
}

# Worst setup slack at the outputs of the given registers, over the paths that they launch
proc skew_trim_launch_slack {registers} {
  set worst inf
  foreach item $registers {
    foreach pin [get_pins -of_objects [get_cells [lindex $item 1]] -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack ne "-INF"} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

proc skew_trim_extremes {leaves} {
  set early inf
  set late -inf
  dict for {driver registers} $leaves {
    set arrivals [skew_trim_arrivals $registers]
    set early [expr {min($early, [tcl::mathfunc::min {*}$arrivals])}]
    set late [expr {max($late, [tcl::mathfunc::max {*}$arrivals])}]
  }
  return [list $early $late]
}

proc skew_trim {target guard master_name setup_margin keep} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "skew trim: no cell $master_name"
  }
  set leaves [skew_trim_leaves]
  lassign [skew_trim_extremes $leaves] early late
  puts [format "Skew trim: %d leaves, registers at SS from %.1f to %.1f ps, spread %.1f ps" \
    [dict size $leaves] $early $late [expr {$late - $early}]]
  set bound [expr {$late - $target}]
  set ceiling [expr {$late - $guard}]

  # Leaves whose earliest register lies before the bound, with a gate or buffer ahead of them
  set candidates {}
  set launch_slack {}
  dict for {driver registers} $leaves {
    set arrivals [skew_trim_arrivals $registers]
    if {[tcl::mathfunc::min {*}$arrivals] >= $bound || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
      continue
    }
    set kept_register ""
    foreach item $registers {
      foreach pattern $keep {
        if {[string match $pattern [lindex $item 1]]} {
          set kept_register [lindex $item 1]
        }
      }
    }
    if {$kept_register ne ""} {
      puts "Skew trim: [$driver getName] left as it was, since it clocks $kept_register"
      continue
    }
    set input [skew_trim_clock_input $driver]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    lappend candidates $driver
    dict set launch_slack $driver [expr {[skew_trim_launch_slack $registers] * 1.0}]
  }

  # Insert a buffer ahead of each, then measure its delay in place
  set inserted {}
  foreach driver [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $candidates] {
    set input [skew_trim_clock_input $driver]
    set parent [$input getNet]
    set name "skew_trim_[regsub -all {[^A-Za-z0-9_]} [$driver getName] _]"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    lappend inserted $driver $buffer $net $parent
  }
  set kept 0
  set removed 0
  foreach {driver buffer net parent} $inserted {
    set in_pin [skew_trim_sta_pin [$buffer findITerm A]]
    set out_pin [skew_trim_sta_pin [$buffer findITerm Y]]
    set delay [expr {[get_property $out_pin arrival_max_rise] - [get_property $in_pin arrival_max_rise]}]
    set registers [dict get $leaves $driver]
    set arrivals [skew_trim_arrivals $registers]
    set first [expr {[tcl::mathfunc::min {*}$arrivals] + $delay}]
    set last [expr {[tcl::mathfunc::max {*}$arrivals] + $delay}]
    set slack [dict get $launch_slack $driver]
    if {$first < $bound || $last > $ceiling || $slack - $delay < $setup_margin} {
      set input [skew_trim_clock_input $driver]
      $input disconnect
      $input connect $parent
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed
      puts [format "Skew trim: %s left as it was, a buffer of %.1f ps would put its registers at %.1f to %.1f ps, with %.1f ps of setup slack on the paths they launch" \
        [$driver getName] $delay $first $last [expr {$slack - $delay}]]
    } else {
      incr kept
      puts [format "Skew trim: %s delayed by %.1f ps, its registers now at %.1f to %.1f ps, launch slack %.1f ps" \
        [$driver getName] $delay $first $last [expr {$slack - $delay}]]
    }
  }
  puts [format "Skew trim: %d of %d early leaves delayed, aiming at a spread of %.1f ps" $kept [llength $candidates] $target]
  return $kept
}
