# Layout checks

proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

# Fail on a macro that is unplaced, off the site grid, outside the core,
# overlapping another, or within its halo of the keep-out
proc check_macros {keepout halo} {
  set block [ord::get_db_block]
  set core [box_um [$block getCoreArea]]
  lassign $core core_x0 core_y0 core_x1 core_y1
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [expr {[$site getWidth] / double([$block getDbUnitsPerMicron])}]
  set row_height [expr {[$site getHeight] / double([$block getDbUnitsPerMicron])}]
  lassign $keepout kx0 ky0 kx1 ky1
  set guarded [list [expr {$kx0 - $halo}] [expr {$ky0 - $halo}] [expr {$kx1 + $halo}] [expr {$ky1 + $halo}]]
  set errors {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend errors "$name is not placed"
      continue
    }
    set box [box_um [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
      lappend errors "$name lies outside the core"
    }
    foreach {offset pitch what} [list [expr {$x0 - $core_x0}] $site_width site [expr {$y0 - $core_y0}] $row_height row] {
      set steps [expr {$offset / $pitch}]
      if {abs($steps - round($steps)) > 1e-6} {
        lappend errors "$name is off the $what grid"
      }
    }
    if {[boxes_overlap $box $guarded]} {
      lappend errors "$name is within $halo um of the keep-out"
    }
    dict for {other other_box} $boxes {
      if {[boxes_overlap $box $other_box]} {
        lappend errors "$name overlaps $other"
      }
    }
    dict set boxes $name $box
  }
  if {[dict size $boxes] == 0} {
    lappend errors "no macros found"
  }
  if {[llength $errors] > 0} {
    error "macro check failed:\n[join $errors \n]"
  }
  puts "Macro check: [dict size $boxes] macros legal, keep-out clear"
}

# Fail on a standard cell inside the keep-out
proc check_keepout_cells {keepout} {
  set inside {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    if {[boxes_overlap [box_um [$inst getBBox]] $keepout]} {
      lappend inside [$inst getName]
    }
  }
  if {[llength $inside] > 0} {
    error "[llength $inside] cells in the keep-out, first [lindex $inside 0]"
  }
  puts "Keep-out check: no cells inside"
}

# Fail on a supply pin without a net, or a supply net without block pins
proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] unconnected supply pins, first [lindex $open 0]"
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      error "supply $name has no block pin"
    }
    if {[llength [$net getSWires]] == 0} {
      error "supply $name has no grid"
    }
  }
  puts "Supply check: every supply pin connected"
}

# The keep-out is the block's one placement blockage
proc find_keepout {} {
  set blockages [[ord::get_db_block] getBlockages]
  if {[llength $blockages] != 1} {
    error "expected one placement blockage for the keep-out, found [llength $blockages]"
  }
  return [box_um [[lindex $blockages 0] getBBox]]
}

# Utilization as cells, taps and macros over the core
proc report_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set areas {cell 0.0 tap 0.0 macro 0.0}
  set counts {cell 0 tap 0 macro 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set kind [expr {[$master isBlock] ? "macro" : ([$master getType] in {CORE_WELLTAP ENDCAP} ? "tap" : "cell")}]
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    dict incr counts $kind
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set die [$block getDieArea]
  set used [expr {[dict get $areas cell] + [dict get $areas tap] + [dict get $areas macro]}]
  puts [format "Area: die %.3f x %.3f um, core %.0f um2" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $core_area]
  dict for {kind area} $areas {
    puts [format "Area: %d %s instances, %.0f um2" [dict get $counts $kind] $kind $area]
  }
  puts [format "Area: utilization %.1f%%" [expr {100.0 * $used / $core_area}]]
}

# Fail on a row without a tap or end cap, which short rows beside macros can miss
proc check_taps {} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
      lassign [$inst getLocation] x y
      dict lappend taps $y $x
    }
  }
  set bare {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $taps [$box yMin]]} {
      foreach x [dict get $taps [$box yMin]] {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
          set found 1
          break
        }
      }
    }
    if {!$found} {
      lappend bare [$row getName]
    }
  }
  if {[llength $bare] > 0} {
    error "[llength $bare] rows without a tap, first [lindex $bare 0]"
  }
  puts "Tap check: [llength [$block getRows]] rows, each with a tap"
}
