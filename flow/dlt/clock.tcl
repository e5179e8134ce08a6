# Deneb-DLT clock tree

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Take the SRAM clock gates off the net, so that the tree builder gives them no macro tree
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gclk [[$inst findITerm clk] getNet]
  set gate [expr {$gclk eq "NULL" ? "NULL" : [$gclk getFirstDriverInst]}]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]
      || [[$gate findITerm CLK] getNet] ne $clock_net || [llength [$gclk getITerms]] != 2} {
    error "[$inst getName] is not clocked through a clock gate of its own on the clk port"
  }
  [$gate findITerm CLK] disconnect
  $gclk setSigType CLOCK
  lappend srams $inst $gate
}
puts "Clock: [expr {[llength $srams] / 2}] SRAM clock gates taken off clk"

# Take every clock gate of clk off the net, with its registers on clk itself. The tree builder
# then builds one register tree without gate subtrees, and the gates come back at its leaves.
set gate_of {}
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne $clock_net} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set register [$iterm getInst]
    if {[[$register getMaster] isBlock] || ![[$register getMaster] isSequential]
        || [string match ICG* [[$register getMaster] getName]]} {
      error "clock gate [$inst getName] drives [$register getName], which is not a register"
    }
    $iterm disconnect
    $iterm connect $clock_net
    dict set gate_of [$register getName] $inst
  }
  [$inst findITerm CLK] disconnect
  lappend gates $inst
}
puts "Clock: [llength $gates] clock gates taken off clk, [dict size $gate_of] registers moved onto it"

# Model clock wires on M5, because the platform's clock estimate of 51 ohm/um is M1-like
set_wire_rc -clock -layer M5

# Build one register tree for clk from its west pin and a small one for ring_clk
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none -dont_use_dummy_load
repair_clock_nets

# Drive the trunk from a buffer beside the clk pin. The tree builder puts its root buffer at the
# middle of the registers, 120 um from the pin, so the port's own driver saw the whole trunk wire
# and the root buffer's input slewed at 142 ps in run cts-16.
set trunk_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clk_trunk_buf]
set trunk_net [odb::dbNet_create $block clk_trunk]
$trunk_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $trunk_net
  }
}
[$trunk_buffer findITerm A] connect $clock_net
[$trunk_buffer findITerm Y] connect $trunk_net
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
$trunk_buffer setLocation [expr {[$core xMin] + 1000}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
$trunk_buffer setPlacementStatus PLACED

# Place a cell centred on a point
proc median_point {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

proc place_at {inst point} {
  set master [$inst getMaster]
  lassign $point x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# List the leaf drivers with their register loads
proc leaf_sinks {inst} {
  set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    return {}
  }
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|ICG)} [$master getName]] || [$master isBlock]} {
      return {}
    }
    lappend sinks $iterm
  }
  return $sinks
}

proc leaf_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]] && [llength [leaf_sinks $inst]] > 0} {
      lappend drivers $inst
    }
  }
  return $drivers
}

# Move each leaf driver more than 10 um from the median of its sinks onto it. The tree builder
# leaves some leaf buffers at branch points, up to 57 um from their sinks, and in run signoff-3
# the four leaves over the clock slew limit were such leaves, with the whole distance as leaf
# wire on M2 and M3. At the median, that distance is on the net above, which drives buffer and
# gate pins only. The moves are legalized with the repair buffers at the end of the stage.
proc center_leaves {} {
  set block [ord::get_db_block]
  set reach [expr {10.0 * [$block getDbUnitsPerMicron]}]
  set moves 0
  set far 0.0
  foreach inst [leaf_drivers] {
    set sinks [lmap iterm [leaf_sinks $inst] {$iterm getInst}]
    if {[llength $sinks] < 2} {
      continue
    }
    lassign [median_point $sinks] x y
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance > $reach} {
      place_at $inst [list $x $y]
      set far [expr {max($far, $distance / double([$block getDbUnitsPerMicron]))}]
      incr moves
    }
  }
  puts [format "Clock: %d leaf drivers moved to the median of their sinks, the farthest by %.1f um" $moves $far]
}

center_leaves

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

# Time the tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc register_mean {property} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match SDF* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} {
      lappend arrivals [get_property $pin $property]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc register_spread {label} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match SDF* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  puts [format "Clock: %s, %d registers at SS from %.1f to %.1f ps (1%% %.1f, 99%% %.1f), mean %.1f, spread %.1f ps" \
    $label $count [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {$count / 100}]] \
    [lindex $arrivals [expr {$count * 99 / 100}]] [expr {[tcl::mathop::+ {*}$arrivals] / $count}] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

set reach [expr {100.0 * [$block getDbUnitsPerMicron]}]
set per_dbu [expr {0.5 / [$block getDbUnitsPerMicron]}]

# List the ungated tree nets with the mean arrival of their sinks at SS and FF, leaving out
# nets whose slew is already poor, since another load would slow every sink on them
proc tree_taps {tree_nets} {
  set taps {}
  dict for {net buffer} $tree_nets {
    set points {}
    set slow {}
    set fast {}
    set slew 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lappend points {*}[[$iterm getInst] getLocation]
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lappend slow [get_property $pin arrival_max_rise]
      lappend fast [get_property $pin arrival_min_rise]
      set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    if {[llength $slow] > 0 && $slew < 60.0} {
      lappend taps [list $net $points [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}] \
        [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}]]
    }
  }
  return $taps
}

# Pick the tap whose arrival, at SS by default or at FF, is nearest the target, with a penalty for
# distance
proc pick_tap {taps pin_x pin_y target reach per_dbu {index 2}} {
  set best ""
  set best_score 1e18
  foreach tap $taps {
    set net [lindex $tap 0]
    set points [lindex $tap 1]
    set arrival [lindex $tap $index]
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

register_spread "register tree"


# Put the clock gates back at the leaves. The registers under each net above the leaves are
# grouped again by their gate, and each group is split at the median of its longer side into
# leaves of at most 16 registers. An ungated leaf keeps a leaf buffer, and a gated leaf gets a
# copy of its gate in the buffer's place, so that gated and ungated registers sit at the same
# depth of the tree. Grouping above the leaves rather than at them keeps the copies few, because
# the placer interleaves the registers of neighboring gates, such as the entries of a FIFO.
proc bisect {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]]
}

proc leaf_gate_cell {count} {
  if {$count <= 4} {
    return ICGx1_ASAP7_75t_L
  }
  return ICGx2_ASAP7_75t_L
}

set leaf_limit 16
set leaf_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set parents {}
foreach inst [leaf_drivers] {
  dict lappend parents [[$inst findITerm A] getNet] $inst
}

set gate_copies {}
set new_buffers 0
set removed_buffers 0
set leaf_count 0
dict for {parent leaves} $parents {
  set groups {}
  set gated 0
  foreach leaf $leaves {
    foreach iterm [leaf_sinks $leaf] {
      set register [$iterm getInst]
      set key [expr {[dict exists $gate_of [$register getName]] ? [dict get $gate_of [$register getName]] : ""}]
      if {$key ne ""} {
        set gated 1
      }
      lassign [$register getLocation] x y
      dict lappend groups $key [list $x $y $iterm]
    }
  }
  if {!$gated} {
    continue
  }
  set spare $leaves
  dict for {key items} $groups {
    foreach part [bisect $items $leaf_limit] {
      set iterms [lmap item $part {lindex $item 2}]
      if {$key eq ""} {
        if {[llength $spare] > 0} {
          set driver [lindex $spare 0]
          set spare [lrange $spare 1 end]
          set out [[$driver findITerm Y] getNet]
        } else {
          set name "[$parent getName]_leaf_$new_buffers"
          regsub -all {[\\\[\]]} $name "" name
          set driver [odb::dbInst_create $block $leaf_buffer $name]
          set out [odb::dbNet_create $block "${name}_net"]
          $out setSigType CLOCK
          [$driver findITerm A] connect $parent
          [$driver findITerm Y] connect $out
          dict set tree_nets $out $driver
          incr new_buffers
        }
      } else {
        set master [[ord::get_db] findMaster [leaf_gate_cell [llength $iterms]]]
        if {![dict exists $gate_copies $key]} {
          set driver $key
          $driver swapMaster $master
          set out [[$driver findITerm GCLK] getNet]
        } else {
          set driver [odb::dbInst_create $block $master "[$key getName]_[llength [dict get $gate_copies $key]]"]
          foreach pin {ENA SE} {
            [$driver findITerm $pin] connect [[$key findITerm $pin] getNet]
          }
          set out [odb::dbNet_create $block "[$driver getName]_gclk"]
          [$driver findITerm GCLK] connect $out
        }
        $out setSigType CLOCK
        [$driver findITerm CLK] connect $parent
        dict lappend gate_copies $key $driver
      }
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $out
      }
      place_at $driver [median_point [lmap iterm $iterms {$iterm getInst}]]
      incr leaf_count
    }
  }
  foreach driver $spare {
    set out [[$driver findITerm Y] getNet]
    dict unset tree_nets $out
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $out
    incr removed_buffers
  }
}
# Gated registers on a net that also drives tree buffers get their gate copies beside that net's
# driver in the same way
set mixed {}
dict for {name gate} $gate_of {
  set iterm [[$block findInst $name] findITerm CLK]
  set driver [[$iterm getNet] getFirstDriverInst]
  if {$driver eq "NULL" || ![string match ICG* [[$driver getMaster] getName]]} {
    set register [$iterm getInst]
    lassign [$register getLocation] x y
    dict lappend mixed [list [$iterm getNet] $gate] [list $x $y $iterm]
  }
}
dict for {key items} $mixed {
  lassign $key net gate
  set driver [$net getFirstDriverInst]
  set feed [expr {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]] ? [[$driver findITerm A] getNet] : $net}]
  foreach part [bisect $items $leaf_limit] {
    set iterms [lmap item $part {lindex $item 2}]
    set master [[ord::get_db] findMaster [leaf_gate_cell [llength $iterms]]]
    if {![dict exists $gate_copies $gate]} {
      set copy $gate
      $copy swapMaster $master
      set out [[$copy findITerm GCLK] getNet]
    } else {
      set copy [odb::dbInst_create $block $master "[$gate getName]_[llength [dict get $gate_copies $gate]]"]
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set out [odb::dbNet_create $block "[$copy getName]_gclk"]
      [$copy findITerm GCLK] connect $out
    }
    $out setSigType CLOCK
    [$copy findITerm CLK] connect $feed
    dict lappend gate_copies $gate $copy
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $out
    }
    place_at $copy [median_point [lmap iterm $iterms {$iterm getInst}]]
  }
}
puts "Clock: [dict size $mixed] groups of gated registers on nets that also drive tree buffers"

# Give the ungated registers left on such nets a leaf buffer of their own on the same net, so
# that they sit at the depth of the net's other leaves. One left on its net was 48 ps ahead of
# the register mean in run cts-20, the earliest register of the tree.
set lone_buffers 0
dict for {net driver} $tree_nets {
  set registers {}
  set drives_leaves 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|ICG)} [$master getName]]} {
      set drives_leaves 1
    } elseif {![$master isBlock] && [$master isSequential]} {
      lappend registers $iterm
    }
  }
  if {!$drives_leaves || [llength $registers] == 0} {
    continue
  }
  set name "[$net getName]_lone"
  regsub -all {[\\\[\]]} $name "" name
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $out
  }
  place_at $buffer [median_point [lmap iterm $registers {$iterm getInst}]]
  incr lone_buffers
}
puts "Clock: $lone_buffers leaf buffers for ungated registers on nets that also drive leaves"

foreach gate $gates {
  if {![dict exists $gate_copies $gate]} {
    error "clock gate [$gate getName] has no registers on the tree"
  }
}

center_leaves
estimate_parasitics -placement
register_spread "gates at the leaves"

# Feed each SRAM clock gate, placed beside the macro's clock pin, from the tree net whose
# arrival puts the pin ahead of the registers at FF, where the macros' 50 ps input hold is
# checked. A buffer at the tap drives the wire to the gate, whose input is its only load, because
# a macro's wire hung on a tree net slowed every sink of that net (runs cts-16 and cts-23). The
# gate takes about 30 ps at FF, against 12 ps for the buffer of release 1.1, so the taps are
# searched over 250 um with a light distance penalty. The lead is set and measured at FF, and it
# comes out larger at SS, where the paths into the macros can spare it. The gate stops the
# macro's clock on cycles without a chip enable.
set taps [tree_taps $tree_nets]
set sram_lead 40.0
set sram_reach [expr {250.0 * [$block getDbUnitsPerMicron]}]
set sram_per_dbu [expr {0.1 / [$block getDbUnitsPerMicron]}]
set sram_gate [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set gate_delay 60.0
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set fast_mean [register_mean arrival_min_rise]
set sram_taps {}
foreach {sram gate} $srams {
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set target [expr {$fast_mean - $sram_lead - $gate_delay}]
  lassign [pick_tap $taps $pin_x $pin_y $target $sram_reach $sram_per_dbu 3] net arrival distance near
  set name "[$sram getName]_clkbuf"
  regsub -all {[\\\[\]]} $name "" name
  regsub -all {\.} $name "_" name
  set feeder [odb::dbInst_create $block $master "${name}_feed"]
  set wire [odb::dbNet_create $block "${name}_wire"]
  $wire setSigType CLOCK
  [$feeder findITerm A] connect $net
  [$feeder findITerm Y] connect $wire
  $feeder setLocation {*}$near
  $feeder setPlacementStatus PLACED
  $gate swapMaster $sram_gate
  [$gate findITerm CLK] connect $wire
  $gate setLocation [expr {$pin_x - [$sram_gate getWidth]}] $pin_y
  $gate setPlacementStatus PLACED
  lappend sram_taps $sram $feeder $net $pin_x $pin_y
}

# Measure the macro arrivals at FF and move each buffer by the error, three times over
foreach round {1 2 3} {
  estimate_parasitics -placement
  set fast_mean [register_mean arrival_min_rise]
  foreach {sram buffer net pin_x pin_y} $sram_taps {
    set pin [get_pins "[$sram getName]/clk"]
    set error [expr {[get_property $pin arrival_min_rise] - ($fast_mean - $sram_lead)}]
    puts [format "Clock: round %d, %s %.1f ps off at FF" $round [$sram getName] $error]
    if {abs($error) < 6.0} {
      continue
    }
    set input [$buffer findITerm A]
    set old [lsearch -inline -index 0 $taps [$input getNet]]
    set target [expr {[lindex $old 3] - $error}]
    lassign [pick_tap $taps $pin_x $pin_y $target $sram_reach $sram_per_dbu 3] net arrival distance near
    if {$net ne [$input getNet]} {
      $input disconnect
      $input connect $net
      $buffer setLocation {*}$near
    }
  }
}
estimate_parasitics -placement
set slow_mean [register_mean arrival_max_rise]
set fast_mean [register_mean arrival_min_rise]
foreach {sram buffer net pin_x pin_y} $sram_taps {
  set pin [get_pins "[$sram getName]/clk"]
  puts [format "Clock: %s from %s (%.1f ps at FF, buffer in %.1f out %.1f), %.1f ps ahead of the registers at SS and %.1f ps at FF" \
    [$sram getName] [[[$buffer findITerm A] getNet] getName] \
    [lindex [lsearch -inline -index 0 $taps [[$buffer findITerm A] getNet]] 3] \
    [get_property [get_pins [$buffer getName]/A] arrival_min_rise] [get_property [get_pins [$buffer getName]/Y] arrival_min_rise] \
    [expr {$slow_mean - [get_property $pin arrival_max_rise]}] [expr {$fast_mean - [get_property $pin arrival_min_rise]}]]
}

# Upsize the clock buffers and leaf gates whose sinks see more than the clock slew limit at SS,
# one size at a time, since sign-off allows 60 ps at TT on every clock pin. The limit is taken
# 20 ps lower on the estimated wires, because flush FIFO leaves kept under it read 85 ps at SS
# once routed in the second full pass.
set buffer_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
proc next_size {inst step} {
  set master [[$inst getMaster] getName]
  foreach sizes [list $::buffer_sizes $::gate_sizes] {
    set index [lsearch -exact $sizes $master]
    if {$index >= 0} {
      set next [expr {$index + $step}]
      if {$next < 0 || $next >= [llength $sizes]} {
        return ""
      }
      return [lindex $sizes $next]
    }
  }
  return ""
}

proc sink_slew {net} {
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
  }
  return $slew
}

proc clock_output {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

proc repair_clock_slew {} {
  foreach round {1 2} {
    set upsized 0
    foreach inst [[ord::get_db_block] getInsts] {
      set next [next_size $inst 1]
      set output [clock_output $inst]
      if {$next eq "" || $output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
        continue
      }
      if {[sink_slew $net] > $::clock_slew_limit - 20.0} {
        $inst swapMaster [[ord::get_db] findMaster $next]
        incr upsized
      }
    }
    estimate_parasitics -placement
    puts "Clock: slew round $round, $upsized clock buffers and gates upsized"
  }
}
repair_clock_slew
register_spread "after the first slew repair"

# Balance the leaves against the register mean at SS. A leaf more than 8 ps off moves to the
# tree net, within 40 um of one of its loads and 30 um of its driver, whose arrival there brings
# the leaf nearest the mean. A net takes at most one moved leaf a round, since each new load
# delays its other loads. The bound on the driver's distance keeps the new wire short, because
# leaves moved 50 um from their new driver were the latest registers once routed in release 1.1,
# slower than the M5 estimate that chose them.
proc branch_points {tree_nets} {
  set points {}
  dict for {net buffer} $tree_nets {
    if {[sink_slew $net] >= 60.0} {
      continue
    }
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        set drives_registers 1
      }
    }
    if {$drives_registers} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lappend points [list $net {*}[[$iterm getInst] getLocation] [get_property $pin arrival_max_rise] \
        {*}[$buffer getLocation]]
    }
  }
  return $points
}

proc leaf_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

set balance_band 5.0
set move_band 8.0
set move_reach [expr {40.0 * [$block getDbUnitsPerMicron]}]
set driver_reach [expr {30.0 * [$block getDbUnitsPerMicron]}]
foreach round {1 2 3 4 5 6 7 8} {
  set target [register_mean arrival_max_rise]
  set points [branch_points $tree_nets]
  set used {}
  set moves 0
  foreach inst [leaf_drivers] {
    set input [leaf_input $inst]
    if {![dict exists $tree_nets [$input getNet]]} {
      continue
    }
    set pins [lmap iterm [leaf_sinks $inst] {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set mean [mean_arrival $pins]
    set error [expr {$mean - $target}]
    if {abs($error) <= $balance_band} {
      continue
    }
    if {abs($error) > $move_band} {
      set delay [expr {$mean - [get_property [get_pins "[$inst getName]/[[$input getMTerm] getName]"] arrival_max_rise]}]
      lassign [$inst getLocation] x y
      set best ""
      set best_error [expr {abs($error) - 4.0}]
      foreach point $points {
        lassign $point net point_x point_y arrival driver_x driver_y
        if {$net eq [$input getNet] || [dict exists $used $net]} {
          continue
        }
        set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
        if {$distance > $move_reach || abs($driver_x - $x) + abs($driver_y - $y) > $driver_reach} {
          continue
        }
        set predicted [expr {abs($arrival + $delay + $per_dbu * $distance - $target)}]
        if {$predicted < $best_error} {
          set best $net
          set best_error $predicted
        }
      }
      if {$best ne ""} {
        $input disconnect
        $input connect $best
        dict incr used $best
        incr moves
      }
    }
  }
  estimate_parasitics -placement
  register_spread [format "balance round %d, %d leaves moved" $round $moves]
}

repair_clock_slew
register_spread "after the second slew repair"

# Try one size up and one size down on every leaf still more than 5 ps off, all at once, and keep
# each change that brought its own leaf nearer the mean. A driver's size moves its leaf either
# way, because a larger driver has a larger intrinsic delay, so the step is measured rather than
# assumed.
proc leaf_errors {target} {
  set errors {}
  foreach inst [leaf_drivers] {
    set pins [lmap iterm [leaf_sinks $inst] {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    dict set errors $inst [expr {[mean_arrival $pins] - $target}]
  }
  return $errors
}
foreach round {1 2 3} {
  foreach step {1 -1} {
    set target [register_mean arrival_max_rise]
    set before [leaf_errors $target]
    set changes {}
    dict for {inst error} $before {
      if {abs($error) <= $balance_band || ![dict exists $tree_nets [[leaf_input $inst] getNet]]} {
        continue
      }
      set next [next_size $inst $step]
      if {$next ne ""} {
        lappend changes $inst [[$inst getMaster] getName]
        $inst swapMaster [[ord::get_db] findMaster $next]
      }
    }
    estimate_parasitics -placement
    set after [leaf_errors $target]
    set kept 0
    foreach {inst old} $changes {
      if {abs([dict get $after $inst]) >= abs([dict get $before $inst]) - 1.0
          || [sink_slew [[clock_output $inst] getNet]] > $clock_slew_limit - 20.0} {
        $inst swapMaster [[ord::get_db] findMaster $old]
      } else {
        incr kept
      }
    }
    estimate_parasitics -placement
    register_spread [format "leaf sizing round %d, %d of %d tried steps of %+d kept" $round $kept [expr {[llength $changes] / 2}] $step]
  }
}

# Size the drivers of the nets above the leaves, measured in the same way, since a late group of
# leaves often shares a heavily loaded net. A larger driver speeds such a net up.
proc parent_errors {tree_nets target} {
  set errors {}
  foreach inst [leaf_drivers] {
    set parent [[leaf_input $inst] getNet]
    if {![dict exists $tree_nets $parent]} {
      continue
    }
    set pins [lmap iterm [leaf_sinks $inst] {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    dict lappend errors $parent [expr {[mean_arrival $pins] - $target}]
  }
  dict for {net values} $errors {
    dict set errors $net [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $errors
}
foreach round {1 2} {
  foreach step {1 -1} {
    set target [register_mean arrival_max_rise]
    set before [parent_errors $tree_nets $target]
    set changes {}
    dict for {net error} $before {
      set driver [$net getFirstDriverInst]
      if {$driver eq "NULL" || $error * $step <= $balance_band} {
        continue
      }
      set next [next_size $driver $step]
      if {$next ne ""} {
        lappend changes $net $driver [[$driver getMaster] getName]
        $driver swapMaster [[ord::get_db] findMaster $next]
      }
    }
    estimate_parasitics -placement
    set after [parent_errors $tree_nets $target]
    set kept 0
    foreach {net driver old} $changes {
      if {abs([dict get $after $net]) >= abs([dict get $before $net]) - 1.0 || [sink_slew $net] > $clock_slew_limit - 20.0} {
        $driver swapMaster [[ord::get_db] findMaster $old]
      } else {
        incr kept
      }
    }
    estimate_parasitics -placement
    register_spread [format "branch sizing round %d, %d of %d tried steps of %+d kept" $round $kept [expr {[llength $changes] / 3}] $step]
  }
}

# Give each leaf still more than 12 ps early a buffer ahead of its driver, where the tree has no
# later net nearby, and keep the buffer only where it brought the leaf nearer the mean. A second
# round adds another to leaves that one buffer left early, up to 45 ps before the mean in
# run cts-19.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach round {1 2} {
  set target [register_mean arrival_max_rise]
  set before [leaf_errors $target]
  set delays {}
  dict for {inst error} $before {
    set input [leaf_input $inst]
    if {$error >= -12.0 || ![dict exists $tree_nets [$input getNet]]} {
      continue
    }
    set name "[$inst getName]_delay[expr {$round > 1 ? $round : ""}]"
    regsub -all {[\\\[\]]} $name "" name
    regsub -all {\.} $name "_" name
    set buffer [odb::dbInst_create $block $delay_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    set parent [$input getNet]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    lappend delays $inst $buffer $net $parent
  }
  estimate_parasitics -placement
  set after [leaf_errors $target]
  set kept 0
  foreach {inst buffer net parent} $delays {
    if {abs([dict get $after $inst]) >= abs([dict get $before $inst]) - 1.0} {
      set input [leaf_input $inst]
      $input disconnect
      $input connect $parent
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    } else {
      dict set tree_nets $net $buffer
      incr kept
    }
  }
  estimate_parasitics -placement
  register_spread [format "round %d, %d of %d early leaves delayed by a buffer" $round $kept [expr {[llength $delays] / 4}]]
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
puts "Clock: $unloaded unloaded tree buffers removed"
estimate_parasitics -placement
set register_mean [register_mean arrival_max_rise]
set taps [tree_taps $tree_nets]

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

register_spread "after the port registers"

# Check that every gated register sits behind a copy of its own gate
dict for {name gate} $gate_of {
  set driver [[[[$block findInst $name] findITerm CLK] getNet] getFirstDriverInst]
  if {$driver eq "NULL" || ![string match ICG* [[$driver getMaster] getName]]
      || [[$driver findITerm ENA] getNet] ne [[$gate findITerm ENA] getNet]} {
    error "register $name is not behind a copy of its clock gate [$gate getName]"
  }
}
set copies [tcl::mathop::+ {*}[lmap {gate list} $gate_copies {llength $list}]]
puts "Clock: [llength $gates] clock gates placed as $copies leaf gates, $leaf_count leaves in all, $new_buffers leaf buffers added and $removed_buffers removed"
