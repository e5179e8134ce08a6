# Spare spread check

proc fail {message} {
  puts "spare spread: FAIL, $message"
  exit 1
}

# Read the spare settings
set settings_file flow/dlt/spares.tcl
if {[info exists ::env(DLT_SPARES)] && $::env(DLT_SPARES) ne ""} {
  set settings_file $::env(DLT_SPARES)
}
set settings [interp create]
if {[catch {$settings eval [list source $settings_file]} message]} {
  fail "cannot read $settings_file: $message"
}
foreach name {spare_reach spare_flop_reach spare_mix spare_ties spare_flop} {
  if {![$settings eval [list info exists $name]]} {
    fail "$settings_file sets no $name"
  }
}
set reach_um [$settings eval {set spare_reach}]
set flop_reach_um [$settings eval {set spare_flop_reach}]
set mix [$settings eval {set spare_mix}]
set ties [$settings eval {set spare_ties}]
lassign [$settings eval {set spare_flop}] flop_kind flop_cell flop_level

# Open the database
if {![info exists ::env(DLT_ODB)] || $::env(DLT_ODB) eq ""} {
  fail "DLT_ODB is not set"
}
set odb_file $::env(DLT_ODB)
if {![file isfile $odb_file]} {
  fail "$odb_file not found"
}
puts "spare spread: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb_file holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($reach_um * $dbu)}]
set flop_reach [expr {round($flop_reach_um * $dbu)}]

# List what a complete group holds, each kind with its cell, count and tie
set wanted {}
foreach {kind cell count level} $mix {
  dict set wanted $kind [list $cell $count $level]
}
set tie_names {}
foreach {kind cell pin level} $ties {
  dict set wanted $kind [list $cell 1 none]
  dict set tie_names $level $kind
}
set group_size [tcl::mathop::+ {*}[lmap entry [dict values $wanted] {lindex $entry 1}]]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find what is wrong with one spare: its cell, placement, dont_touch, ties and clock. The flop
# hangs on the clk port's net until the tree is built, and on a leaf net after.
proc spare_faults {inst cell level group} {
  set name [$inst getName]
  set faults {}
  if {[[$inst getMaster] getName] ne $cell} {
    lappend faults "$name is a [[$inst getMaster] getName]"
  }
  if {![$inst isPlaced]} {
    lappend faults "$name is not placed"
  }
  if {![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
    lappend faults "$name is not dont_touch"
  }
  if {$level eq "none"} {
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || ![[$output getNet] isDoNotTouch]} {
      lappend faults "$name drives no dont_touch net"
    }
    return $faults
  }
  set tie spare_${group}_[dict get $::tie_names $level]_0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getSigType] eq "CLOCK"} {
      if {$net eq "NULL" || ([$net getSigType] ne "CLOCK" && $net ne [[$::block findBTerm clk] getNet])} {
        lappend faults "$name/[$mterm getName] is not on clk or a clock net"
      }
      continue
    }
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstDriverInst]}]
    if {$driver eq "NULL" || [$driver getName] ne $tie} {
      lappend faults "$name/[$mterm getName] is not tied to $tie"
    }
  }
  return $faults
}

# Corner sums of a set of cells. The Manhattan distance from a point to the farthest of them is
# the largest of x + y - a, x - y - b, y - x - c and -x - y - d.
proc corner_sums {insts} {
  set sums {}
  foreach {sx sy} {1 1 1 -1 -1 1 -1 -1} {
    lappend sums [tcl::mathfunc::min {*}[lmap inst $insts {
      lassign [centre $inst] x y
      expr {$sx * $x + $sy * $y}
    }]]
  }
  return $sums
}

# Sort the instances into spares and logic. Taps, fill, ties and macros are not logic, and
# neither are clock cells, since a fix never rewires the frozen tree and the registers that
# they drive are counted themselves.
set groups {}
set logic {}
set cells 0
set clock_cells 0
set stray {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[regexp {^spare_([0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> group kind index]} {
    dict lappend groups $group [list $kind $inst]
    continue
  }
  if {[string match spare_* $name]} {
    lappend stray $name
    continue
  }
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || ![$inst isPlaced]} {
    continue
  }
  incr cells
  if {[$master getType] ne "CORE"} {
    continue
  }
  set output [$inst getFirstOutput]
  set output_net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  if {[string match ICG* [$master getName]] || ($output_net ne "NULL" && [$output_net getSigType] eq "CLOCK")} {
    incr clock_cells
    continue
  }
  lappend logic [centre $inst]
}
if {[llength $logic] == 0} {
  fail "no placed logic cells in $odb_file"
}
puts "spare spread: [llength $logic] logic cells, $clock_cells clock cells left out"

# Judge each group and each flop
set mix_count {}
set widest -1
set widest_group none
set complete {}
set flops {}
set problems {}
foreach group [lsort -integer [dict keys $groups]] {
  set found {}
  set faults {}
  set gates {}
  foreach member [dict get $groups $group] {
    lassign $member kind inst
    dict incr found $kind
    dict incr mix_count $kind
    if {$kind eq $flop_kind} {
      set flop_faults [spare_faults $inst $flop_cell $flop_level $group]
      if {[llength $flop_faults] == 0} {
        dict set flops [$inst getName] [corner_sums [list $inst]]
      }
      lappend faults {*}$flop_faults
    } elseif {[dict exists $wanted $kind]} {
      lassign [dict get $wanted $kind] cell count level
      lappend faults {*}[spare_faults $inst $cell $level $group]
      lappend gates $inst
    } else {
      lappend faults "[$inst getName] is of no known kind"
    }
  }
  dict for {kind entry} $wanted {
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    if {$have != [lindex $entry 1]} {
      lappend faults "$have $kind of [lindex $entry 1]"
    }
  }
  if {[dict exists $found $flop_kind] && [dict get $found $flop_kind] > 1} {
    lappend faults "[dict get $found $flop_kind] flops"
  }
  if {[llength $faults] > 0} {
    lappend problems "group $group: [join [lrange $faults 0 2] {, }]"
  } else {
    set sums [corner_sums $gates]
    dict set complete $group $sums
    lassign $sums a b c d
    set span [expr {max(-$a - $d, -$b - $c)}]
    if {$span > $widest} {
      set widest $span
      set widest_group $group
    }
  }
}

# Report the count and the mix
set total [tcl::mathop::+ 0 {*}[dict values $mix_count]]
puts [format "spare spread: %d spare cells, %.2f%% of the %d other standard cells, in %d groups of %d cells (%d complete) and %d flops" \
  $total [expr {100.0 * $total / $cells}] $cells [dict size $groups] $group_size [dict size $complete] \
  [expr {[dict exists $mix_count $flop_kind] ? [dict get $mix_count $flop_kind] : 0}]]
dict for {kind count} $mix_count {
  puts [format "spare spread:   %-6s %5d" $kind $count]
}
puts [format "spare spread: widest complete group %s, %.1f um between its farthest cells" \
  $widest_group [expr {$widest / double($dbu)}]]
foreach problem [lrange $problems 0 9] {
  puts "spare spread: faulty $problem"
}
if {[llength $stray] > 0} {
  puts "spare spread: [llength $stray] spare_* instances outside the naming scheme, first [lindex $stray 0]"
}
if {[dict size $complete] == 0 || [dict size $flops] == 0} {
  fail "no complete spare group or no sound spare flop"
}

# Find each logic cell's distance to the farthest cell of its nearest complete group, and to
# its nearest spare flop
proc nearest_set {x y sets} {
  set best 1e18
  set best_name {}
  dict for {name sums} $sets {
    lassign $sums a b c d
    set length [expr {max($x + $y - $a, $x - $y - $b, -$x + $y - $c, -$x - $y - $d)}]
    if {$length < $best} {
      set best $length
      set best_name $name
    }
  }
  return [list $best $best_name]
}

set results {}
foreach {label sets limit limit_um} [list group $complete $reach $reach_um flop $flops $flop_reach $flop_reach_um] {
  set worst -1
  set beyond 0
  foreach point $logic {
    lassign $point x y
    lassign [nearest_set $x $y $sets] length name
    if {$length > $limit} {
      incr beyond
    }
    if {$length > $worst} {
      set worst $length
      set worst_point $point
      set worst_name $name
    }
  }
  lassign $worst_point wx wy
  puts [format "spare spread: worst distance to a %s %.1f um, from (%.1f, %.1f) um to %s, reach %.1f um, %d cells beyond" \
    $label [expr {$worst / double($dbu)}] [expr {$wx / double($dbu)}] [expr {$wy / double($dbu)}] $worst_name \
    $limit_um $beyond]
  dict set results $label $beyond
}

# Judge
set failures {}
if {[dict get $results group] > 0} {
  lappend failures "[dict get $results group] logic cells have no complete group within $reach_um um"
}
if {[dict get $results flop] > 0} {
  lappend failures "[dict get $results flop] logic cells have no spare flop within $flop_reach_um um"
}
if {[llength $problems] > 0} {
  lappend failures "[llength $problems] faulty groups"
}
if {[llength $stray] > 0} {
  lappend failures "[llength $stray] stray spare instances"
}
if {[llength $failures] > 0} {
  fail [join $failures {, }]
}
puts "spare spread: PASS, every logic cell has a complete group within $reach_um um and a spare flop within $flop_reach_um um"
