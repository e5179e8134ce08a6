# Spare cells

source flow/dlt/spares.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest {candidates target} {
  set best ""
  set best_distance 1e18
  foreach candidate $candidates {
    set length [distance $candidate $target]
    if {$length < $best_distance} {
      set best $candidate
      set best_distance $length
    }
  }
  return $best
}

proc closer {points distances place} {
  lassign $place px py
  return [lmap point $points length $distances {
    lassign $point x y
    expr {min($length, abs($x - $px) + abs($y - $py))}
  }]
}

# Add places until every point lies within reach of one. Each new place is the candidate nearest
# the median of the points left out of reach around the farthest point.
proc cover {points places candidates reach} {
  set distances [lmap point $points {expr {1 << 40}}]
  foreach place $places {
    set distances [closer $points $distances $place]
  }
  while {1} {
    set worst 0
    set index 0
    foreach length $distances {
      if {$length > [lindex $distances $worst]} {
        set worst $index
      }
      incr index
    }
    set far [lindex $points $worst]
    if {[lindex $distances $worst] <= $reach} {
      return $places
    }
    set around {}
    foreach point $points length $distances {
      if {$length > $reach && [distance $point $far] <= $reach} {
        lappend around $point
      }
    }
    set middle [list [median [lmap point $around {lindex $point 0}]] [median [lmap point $around {lindex $point 1}]]]
    set usable {}
    foreach candidate $candidates {
      if {[distance $candidate $far] <= $reach} {
        lappend usable $candidate
      }
    }
    set place $far
    if {[llength $usable] > 0} {
      set place [nearest $usable $middle]
    }
    lappend places $place
    set distances [closer $points $distances $place]
  }
}

# Index the rows by height. The rows stop at the macro halos and the keep-out.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax]]
}

proc in_rows {x y width} {
  set bottom [expr {[$::core yMin] + ($y - [$::core yMin]) / $::row_height * $::row_height}]
  if {![dict exists $::rows_at $bottom]} {
    return 0
  }
  foreach span [dict get $::rows_at $bottom] {
    lassign $span x0 x1
    if {$x >= $x0 && $x + $width <= $x1} {
      return 1
    }
  }
  return 0
}

# Collect the logic cells. Global placement leaves some of them over a macro or the keep-out
# until legalization, and those are left out, so that no group is placed there.
set points {}
set outside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  lassign [centre $inst] x y
  if {[in_rows $x $y 0]} {
    lappend points [list $x $y]
  } else {
    incr outside
  }
}
if {[llength $points] == 0} {
  error "no placed logic cells to place spares among"
}
puts "Spares: [llength $points] logic cells in the rows, $outside outside them until legalization"

# Collect a grid of spots over the rows too. Repair, the tree and hold fixing add cells after this
# step, in spots of the rows that hold no logic yet, such as the halos' edges and the strips
# between macros. With every spot in reach, those cells are in reach as well.
set grid [expr {round($spare_grid * $dbu)}]
set grid_rows [expr {max(1, $grid / $row_height)}]
set spots {}
for {set y [expr {[$core yMin] + $row_height / 2}]} {$y < [$core yMax]} {incr y [expr {$grid_rows * $row_height}]} {
  for {set x [expr {[$core xMin] + $grid / 2}]} {$x < [$core xMax]} {incr x $grid} {
    if {[in_rows $x $y 0]} {
      lappend spots [list $x $y]
    }
  }
}
puts "Spares: [llength $spots] spots of the rows on a $spare_grid um grid"

# Give every tile with enough logic a group at the logic cell nearest its median
set tile [expr {round($spare_tile * $dbu)}]
set tiles {}
foreach point $points {
  lassign $point x y
  dict lappend tiles [list [expr {($x - [$core xMin]) / $tile}] [expr {($y - [$core yMin]) / $tile}]] $point
}
set places {}
dict for {key members} $tiles {
  if {[llength $members] >= $spare_tile_cells} {
    lappend places [nearest $members [list [median [lmap point $members {lindex $point 0}]] \
      [median [lmap point $members {lindex $point 1}]]]]
  }
}
set tiled [llength $places]
puts "Spares: $tiled of [dict size $tiles] tiles hold $spare_tile_cells logic cells or more"

# Fill the gaps, then pick the groups that also take a flop
set reach [expr {round(($spare_reach - $spare_allowance) * $dbu)}]
set places [cover $points $places $points $reach]
set covered [llength $places]
puts "Spares: [expr {$covered - $tiled}] groups added for logic out of reach"
set logic_places $places
set places [cover [concat $points $spots] $places [concat $points $spots] $reach]
puts "Spares: [expr {[llength $places] - $covered}] groups added for spots of the rows out of reach"

# Give flops only to groups among the logic. A flop is a clock sink, and one in an empty spot at
# the core's edge widened the tree's sink region, which gave the tree another level of 64 buffers.
set flop_reach [expr {round(($spare_flop_reach - $spare_allowance) * $dbu)}]
set flop_places {}
foreach place [cover $points {} $logic_places $flop_reach] {
  dict set flop_places $place 1
}

# Number the groups from west to east
set places [lsort -integer -index 0 [lsort -integer -index 1 $places]]

# Lay each group out as a block of short rows around its place, on a spot that the rows hold
# whole. The cells are left PLACED, and detailed placement legalizes them with the rest.
set db [ord::get_db]
set row_width [expr {round(2.5 * $dbu)}]
set clock_net [[$block findBTerm clk] getNet]

proc fits {x y width rows} {
  for {set row 0} {$row < $rows} {incr row} {
    if {![in_rows $x [expr {$y + $row * $::row_height}] $width]} {
      return 0
    }
  }
  return 1
}

# List the block moves nearest first, up to 5 um in x and y
set offsets {}
set steps [expr {round(5.0 * $dbu) / $site_width}]
set row_steps [expr {round(5.0 * $dbu) / $row_height}]
for {set i -$steps} {$i <= $steps} {incr i} {
  for {set j -$row_steps} {$j <= $row_steps} {incr j} {
    set dx [expr {$i * $site_width}]
    set dy [expr {$j * $row_height}]
    lappend offsets [list $dx $dy [expr {abs($dx) + abs($dy)}]]
  }
}
set offsets [lmap offset [lsort -integer -index 2 $offsets] {lrange $offset 0 1}]

set moved 0
set farthest_move 0
set created {}
set spares {}
set tie_nets {}
set group 0
foreach place $places {
  lassign $place px py

  # Create the ties
  set ties {}
  set cells {}
  foreach {kind cell pin level} $spare_ties {
    set inst [odb::dbInst_create $block [$db findMaster $cell] spare_${group}_${kind}_0]
    set net [odb::dbNet_create $block spare_${group}_$level]
    [$inst findITerm $pin] connect $net
    dict set ties $level $net
    lappend cells $inst
    dict incr created $kind
  }

  # Create the gates, and the flop where the group takes one, with every input tied and the
  # flop clocked from clk
  set contents $spare_mix
  if {[dict exists $flop_places $place]} {
    lappend contents {*}[linsert $spare_flop 2 1]
  }
  foreach {kind cell count level} $contents {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spare cell $cell is not in the library"
    }
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$n]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT"} {
          continue
        }
        set iterm [$inst findITerm [$mterm getName]]
        if {[$mterm getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect [dict get $ties $level]
        }
      }
      lappend cells $inst
      dict incr created $kind
    }
  }

  # Lay the cells out in rows, then move the block to the nearest spot that the rows hold whole
  set layout {}
  set x 0
  set rows 1
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $row_width} {
      set x 0
      incr rows
    }
    lappend layout $inst $x [expr {$rows - 1}]
    incr x $width
  }
  set x0 [expr {[$core xMin] + ($px - $row_width / 2 - [$core xMin]) / $site_width * $site_width}]
  set y0 [expr {[$core yMin] + ($py - $rows * $row_height / 2 - [$core yMin]) / $row_height * $row_height}]
  set spot ""
  foreach offset $offsets {
    lassign $offset dx dy
    if {[fits [expr {$x0 + $dx}] [expr {$y0 + $dy}] $row_width $rows]} {
      set spot [list [expr {$x0 + $dx}] [expr {$y0 + $dy}]]
      break
    }
  }
  if {$spot eq ""} {
    error "no room in the rows for spare group $group near ([expr {$px / double($dbu)}], [expr {$py / double($dbu)}]) um"
  }
  if {$offset ne {0 0}} {
    incr moved
    set farthest_move [expr {max($farthest_move, abs($dx) + abs($dy))}]
  }
  lassign $spot x0 y0
  foreach {inst x row} $layout {
    $inst setLocation [expr {$x0 + $x}] [expr {$y0 + $row * $row_height}]
    $inst setPlacementStatus PLACED
    lappend spares $inst
  }
  lappend tie_nets {*}[dict values $ties]
  incr group
}

# Connect the supplies, which global_connect skips on a dont_touch cell
global_connect

# Keep repair off the spares and their tie nets, which it would otherwise buffer for fanout.
# Leave the flops free, because the tree builder stops with ODB-0370 on a dont_touch register.
foreach inst $spares {
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Report the mix
puts "Spares: $group groups, [dict size $flop_places] of them with a flop, [tcl::mathop::+ {*}[dict values $created]] cells"
puts [format "Spares: %d groups moved to fit the rows, the farthest by %.2f um" $moved [expr {$farthest_move / double($dbu)}]]
dict for {kind count} $created {
  puts [format "Spares:   %-6s %4d" $kind $count]
}
