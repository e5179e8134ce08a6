# Deneb-DLT clock tree

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Take the SRAM clock pins off the net, so that the tree builder gives them no macro tree
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    error "[$inst getName] is not clocked by the clk port"
  }
  $pin disconnect
  lappend srams $inst
}
puts "Clock: [llength $srams] SRAM clock pins taken off clk"

# Model clock wires on M5, because the platform's clock estimate of 51 ohm/um is M1-like
set_wire_rc -clock -layer M5

# Build one tree for clk from its west pin and a small one for ring_clk
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none
repair_clock_nets

# Move each leaf buffer to the median of its sinks. The tree builder leaves the leaf buffers of
# a gate's subtree at the branch points of that subtree, and in run signoff-3 the four flush
# FIFO leaves over the clock slew limit had their buffers 39 to 54 um from their sinks, so that
# the whole distance was leaf wire: the router lays leaf nets on the signal layers (M2 and M3
# there), with every sink hanging on it. At the median, that distance is on the net above,
# which drives buffer pins only and is routed on the clock layers. The moves are legalized
# with the repair buffers at the end of the stage.
set leaf_reach [expr {10.0 * [$block getDbUnitsPerMicron]}]
set leaf_moves 0
set leaf_far 0.0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] || [[[$iterm getInst] getMaster] isBlock]} {
      set leaf 0
      break
    }
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {!$leaf || [llength $xs] < 2} {
    continue
  }
  set middle [expr {[llength $xs] / 2}]
  set x [lindex [lsort -integer $xs] $middle]
  set y [lindex [lsort -integer $ys] $middle]
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
  if {$distance > $leaf_reach} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set leaf_far [expr {max($leaf_far, $distance / double([$block getDbUnitsPerMicron]))}]
    incr leaf_moves
  }
}
puts [format "Clock: %d leaf buffers moved to the median of their sinks, the farthest by %.1f um" $leaf_moves $leaf_far]

# Find the ungated tree nets of clk, each with the buffer that drives it
set tree_nets {}
set pending [list $clock_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        dict set tree_nets $out $inst
        lappend pending $out
      }
    }
  }
}

# Time the tree to find the register arrival at the slow corner
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc register_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match SDF* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set register_mean [register_mean]

set reach [expr {100.0 * [$block getDbUnitsPerMicron]}]
set per_dbu [expr {0.5 / [$block getDbUnitsPerMicron]}]

# List the ungated tree nets with the mean arrival of their sinks, leaving out nets whose slew
# is already poor, since another load would slow every sink on them
proc tree_taps {tree_nets} {
  set taps {}
  dict for {net buffer} $tree_nets {
    set points {}
    set arrivals {}
    set slew 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lappend points {*}[[$iterm getInst] getLocation]
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lappend arrivals [get_property $pin arrival_max_rise]
      set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    if {[llength $arrivals] > 0 && $slew < 60.0} {
      lappend taps [list $net $points [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    }
  }
  return $taps
}
proc pick_tap {taps pin_x pin_y target reach per_dbu} {
  set best ""
  set best_score 1e18
  foreach tap $taps {
    lassign $tap net points arrival
    set distance 1e18
    set near {}
    foreach {x y} $points {
      set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$length < $distance} {
        set distance $length
        set near [list $x $y]
      }
    }
    set score [expr {$distance <= $reach ? abs($target - $arrival) + $per_dbu * $distance : 1e9 + $distance}]
    if {$score < $best_score} {
      set best [list $net $arrival $distance $near]
      set best_score $score
    }
  }
  return $best
}


# Give each SRAM a clock buffer of its own beside its clock pin, since a bare macro clock pin
# (25 fF) on a leaf net slows the whole leaf. Feed the buffer from the ungated tree net whose
# arrival puts the pin about 40 ps ahead of the registers at SS, which eases the macros' 50 ps
# input hold. At FF the macro's clock, whose delay is mostly wire, arrives with the registers,
# and hold repair buffers the pins that still miss.
set taps [tree_taps $tree_nets]
set sram_lead 40.0
set sram_buffer BUFx8_ASAP7_75t_L
set buffer_delay 40.0
set master [[ord::get_db] findMaster $sram_buffer]
set sram_taps {}
foreach sram $srams {
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set target [expr {$register_mean - $sram_lead - $buffer_delay}]
  lassign [pick_tap $taps $pin_x $pin_y $target $reach $per_dbu] net arrival distance near
  set name "[$sram getName]_clkbuf"
  regsub -all {[\\\[\]]} $name "" name
  regsub -all {\.} $name "_" name
  set buffer [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $pin connect $out
  # The buffer sits at the tap, so that the tap net gains only a short stub and the buffer
  # drives the wire to the macro
  $buffer setLocation {*}$near
  $buffer setPlacementStatus PLACED
  lappend sram_taps $sram $buffer $net $pin_x $pin_y
}

# Measure the macro arrivals and move each buffer by the error, three times over
foreach round {1 2 3} {
  estimate_parasitics -placement
  foreach {sram buffer net pin_x pin_y} $sram_taps {
    set pin [get_pins "[$sram getName]/clk"]
    set error [expr {[get_property $pin arrival_max_rise] - ($register_mean - $sram_lead)}]
    puts [format "Clock: round %d, %s %.1f ps off" $round [$sram getName] $error]
    if {abs($error) < 10.0} {
      continue
    }
    set input [$buffer findITerm A]
    set old [lsearch -inline -index 0 $taps [$input getNet]]
    set target [expr {[lindex $old 2] - $error}]
    lassign [pick_tap $taps $pin_x $pin_y $target $reach $per_dbu] net arrival distance near
    if {$net ne [$input getNet]} {
      $input disconnect
      $input connect $net
      $buffer setLocation {*}$near
    }
  }
}
estimate_parasitics -placement
foreach {sram buffer net pin_x pin_y} $sram_taps {
  set pin [get_pins "[$sram getName]/clk"]
  puts [format "Clock: %s from %s, arrival %.1f ps against registers at %.1f ps" \
    [$sram getName] [[[$buffer findITerm A] getNet] getName] [get_property $pin arrival_max_rise] $register_mean]
}

# Upsize the clock buffers whose sinks see more than the clock slew limit at SS, one size at a
# time, since sign-off allows 60 ps at TT on every clock pin. The limit is taken 20 ps lower on
# the estimated wires, because flush FIFO leaves kept under it read 85 ps at SS once routed in
# the second full pass.
set sizes {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
foreach round {1 2} {
  set upsized 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set index [lsearch -exact [lrange $sizes 0 end-1] $master]
    set output [$inst findITerm Y]
    if {$index < 0 || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
      continue
    }
    set slew 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
      }
    }
    if {$slew > $clock_slew_limit - 20.0} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
      incr upsized
    }
  }
  estimate_parasitics -placement
  puts "Clock: round $round, $upsized clock buffers upsized for slew"
}

# Balance every gated branch against the ungated registers' mean at SS. The tree builder
# balances gated against ungated branches coarsely, and the first full pass had gate groups
# from 372 to 498 ps with 172 ps of skew. Each gate keeps its own subtree, and only the net
# feeding its clock pin moves, to a point of a nearby ungated tree net whose arrival brings the
# group's mean to the target. A tap net takes at most two gates a round, and one in later
# rounds, since each new load delays its sinks.
proc group_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } else {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# List every sink point of the ungated tree nets with its own arrival
proc tap_points {tree_nets} {
  set points {}
  dict for {net buffer} $tree_nets {
    set net_points {}
    set slew 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lappend net_points [list $net {*}[[$iterm getInst] getLocation] [get_property $pin arrival_max_rise]]
      set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    if {$slew < 60.0} {
      lappend points {*}$net_points
    }
  }
  return $points
}

proc pick_point {points excluded pin_x pin_y target reach per_dbu} {
  set best ""
  set best_score 1e18
  foreach point $points {
    lassign $point net x y arrival
    if {[dict exists $excluded $net]} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > $reach} {
      continue
    }
    set score [expr {abs($target - $arrival) + $per_dbu * $distance}]
    if {$score < $best_score} {
      set best [list $net [expr {$arrival + $per_dbu * $distance}]]
      set best_score $score
    }
  }
  return $best
}

set ungated {}
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [dict exists $tree_nets [$clock_pin getNet]]} {
    lappend ungated $pin
  }
}
set target [mean_arrival $ungated]

# Collect the gates on the clk tree
set groups {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [dict exists $tree_nets [[$inst findITerm CLK] getNet]]} {
    lappend groups [list $inst CLK [[$inst findITerm GCLK] getNet]]
  }
}
puts [format "Clock: %d gated branches to balance against %d ungated registers at %.1f ps" \
  [llength $groups] [llength $ungated] $target]

set balance_moves 0
foreach round {1 2 3 4 5} {
  set points [tap_points $tree_nets]
  set used {}
  set low 1e9
  set high -1e9
  set moved 0
  foreach group $groups {
    lassign $group inst pin_name output
    set sinks [group_sinks $output]
    if {[llength $sinks] == 0} {
      continue
    }
    set mean [mean_arrival $sinks]
    set low [expr {min($low, $mean)}]
    set high [expr {max($high, $mean)}]
    set error [expr {$mean - $target}]
    if {abs($error) < ($round <= 2 ? 8.0 : 15.0)} {
      continue
    }
    set input [$inst findITerm $pin_name]
    set root [get_property [get_pins "[$inst getName]/$pin_name"] arrival_max_rise]
    set excluded {}
    dict for {net count} $used {
      if {$count >= ($round <= 2 ? 2 : 1)} {
        dict set excluded $net 1
      }
    }
    lassign [$inst getLocation] pin_x pin_y
    lassign [pick_point $points $excluded $pin_x $pin_y [expr {$root - $error}] $reach $per_dbu] net arrival
    if {$net ne "" && $net ne [$input getNet] && abs($arrival - ($root - $error)) < abs($error) - 4.0} {
      $input disconnect
      $input connect $net
      dict incr used $net
      incr moved
    }
  }
  incr balance_moves $moved
  estimate_parasitics -placement
  puts [format "Clock: balance round %d, gate group means %.1f to %.1f ps before it, %d gates moved, ungated mean now %.1f ps" \
    $round $low $high $moved [mean_arrival $ungated]]
}

# Remove the tree buffers that the moves left without a load
set removed 1
set unloaded 0
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ![dict exists $tree_nets $output]} {
      continue
    }
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      dict unset tree_nets $output
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      incr unloaded
    }
  }
}
puts "Clock: $balance_moves gate moves, $unloaded unloaded tree buffers removed"
estimate_parasitics -placement
set register_mean [register_mean]
set taps [tree_taps $tree_nets]

# Measure the register mean again after the changes above
set register_mean [register_mean]

# Bring the registers on port paths within 30 ps of the register mean, since sign-off holds
# them to 50 ps at every corner. An ungated register moves to the nearby tree net whose sinks
# arrive closest to the mean. For gated ones the whole gate moves, by the mean offset of its
# port registers, because its other registers share the branch.
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 12} {incr depth} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

set gate_offsets {}
set points [tap_points $tree_nets]
foreach name [port_registers] {
  # Look the register up by its database name, whose brackets are escaped
  set name [string map {[ \\[ ] \\]} $name]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]
      || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  set offset [expr {$arrival - $register_mean}]
  if {[dict exists $tree_nets [$pin getNet]]} {
    if {abs($offset) <= 30.0} {
      continue
    }
    lassign [$inst getLocation] pin_x pin_y
    lassign [pick_point $points {} $pin_x $pin_y $register_mean $reach $per_dbu] net tap_arrival
    if {$net ne "" && $net ne [$pin getNet]} {
      $pin disconnect
      $pin connect $net
      puts [format "Clock: port register %s moved to %s, was %+.1f ps from the mean" $name [$net getName] $offset]
    }
  } else {
    set gate [clock_gate_of $pin]
    if {$gate ne "NULL"} {
      dict lappend gate_offsets [$gate getName] $offset
    }
  }
}
dict for {name offsets} $gate_offsets {
  set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  if {abs($offset) <= 30.0} {
    continue
  }
  set gate [$block findInst $name]
  set pin [$gate findITerm CLK]
  if {![dict exists $tree_nets [$pin getNet]]} {
    puts "Clock: gate $name is fed from [[$pin getNet] getName], not from the ungated tree, left alone"
    continue
  }
  set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  lassign [$gate getLocation] pin_x pin_y
  lassign [pick_tap $taps $pin_x $pin_y [expr {$arrival - $offset}] $reach $per_dbu] net tap_arrival distance near
  if {$net ne "" && $net ne [$pin getNet]} {
    $pin disconnect
    $pin connect $net
    puts [format "Clock: gate %s moved to %s, its %d port registers were %+.1f ps from the mean" \
      $name [$net getName] [llength $offsets] $offset]
  }
}
estimate_parasitics -placement

# Give the port registers that no nearby tree point brings within 30 ps a clock buffer of their
# own, one for each leaf net that holds them. The hint port registers sit at the north-east
# corner for the I/O ECO, at the far end of the tree, where every point within reach arrives
# 45 ps or more after the mean. Feed each buffer from the point within 200 um whose arrival
# puts its registers on the mean, and correct the feed by the measured error twice.
set port_buffer BUFx4_ASAP7_75t_L
set port_buffer_delay 25.0
set late {}
foreach name [port_registers] {
  set name [string map {[ \\[ ] \\]} $name]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]
      || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  if {[dict exists $tree_nets [$pin getNet]]
      && [get_property [get_pins $name/CLK] arrival_max_rise] - $register_mean > 30.0} {
    dict lappend late [$pin getNet] $inst
  }
}
set points [tap_points $tree_nets]
set far_reach [expr {2.0 * $reach}]
set port_buffers {}
dict for {net insts} $late {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set x [expr {$x / [llength $insts]}]
  set y [expr {$y / [llength $insts]}]
  set name "[$net getName]_portbuf"
  regsub -all {[\\\[\]]} $name "" name
  regsub -all {\.} $name "_" name
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] $name]
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType CLOCK
  lassign [pick_point $points {} $x $y [expr {$register_mean - $port_buffer_delay}] $far_reach $per_dbu] feed arrival
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $out
  foreach inst $insts {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $out
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend port_buffers $buffer $insts $x $y
  puts [format "Clock: %d port registers of %s moved to %s, fed from %s" [llength $insts] [$net getName] $name [$feed getName]]
}
foreach round {1 2 3} {
  estimate_parasitics -placement
  foreach {buffer insts x y} $port_buffers {
    set pins [lmap inst $insts {get_pins "[$inst getName]/CLK"}]
    set error [expr {[mean_arrival $pins] - $register_mean}]
    puts [format "Clock: round %d, %s %+.1f ps from the mean" $round [$buffer getName] $error]
    if {$round == 3 || abs($error) < 8.0} {
      continue
    }
    set input [$buffer findITerm A]
    set root [get_property [get_pins "[$buffer getName]/A"] arrival_max_rise]
    lassign [pick_point $points {} $x $y [expr {$root - $error}] $far_reach $per_dbu] feed arrival
    if {$feed ne "" && $feed ne [$input getNet]} {
      $input disconnect
      $input connect $feed
    }
  }
}
estimate_parasitics -placement

