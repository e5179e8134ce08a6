# Clock power split

# Stop with a message
proc fail {message} {
  puts "power split: FAIL $message"
  exit 1
}

# Check the inputs
foreach name {DLT_ODB DLT_POWER DLT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set odb_file $::env(DLT_ODB)
set power_file $::env(DLT_POWER)
set out_dir $::env(DLT_OUT)
if {[info exists ::env(DLT_REPORT)] && $::env(DLT_REPORT) ne ""} {
  set report_file $::env(DLT_REPORT)
} else {
  set report_file [file join [file dirname [file dirname $power_file]] report.json]
}
foreach file [list $odb_file $power_file $report_file] {
  if {![file isfile $file]} {
    fail "$file not found"
  }
}
file mkdir $out_dir

# Read sign-off's group figures
set channel [open $report_file r]
set report [read $channel]
close $channel
set signoff {}
foreach group {clock sequential combinational macro} {
  if {![regexp "\"${group}_power_mw\": *(\[-+0-9.eE\]+)" $report -> value]} {
    fail "$report_file has no ${group}_power_mw"
  }
  dict set signoff $group $value
}
puts [format "power split: sign-off clock %.3f mW, sequential %.3f, combinational %.3f, macro %.3f" \
  {*}[dict values $signoff]]

# Read the power table
puts "power split: reading $power_file"
set channel [open $power_file r]
gets $channel header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "$power_file line 1 is not the expected header"
}
set power {}
set line_number 1
while {[gets $channel line] >= 0} {
  incr line_number
  set fields [split $line "\t"]
  if {[llength $fields] != 6} {
    fail "$power_file line $line_number has [llength $fields] fields, not 6: $line"
  }
  lassign $fields name cell internal switching leakage total
  foreach value [list $internal $switching $leakage $total] {
    if {![string is double -strict $value]} {
      fail "$power_file line $line_number has no number in '$value': $line"
    }
  }
  # Check the total against its parts, because a line cut inside its last number still parses
  set parts [expr {$internal + $switching + $leakage}]
  if {abs($total - $parts) > 1e-6 * max(abs($total), abs($parts)) + 1e-20} {
    fail "$power_file line $line_number has a total of $total W, its parts add up to $parts W"
  }
  if {[dict exists $power $name]} {
    fail "$power_file line $line_number repeats instance $name"
  }
  dict set power $name [list $cell $internal $switching $leakage $total]
}
close $channel
puts "power split: [dict size $power] instances in the table"

# Read the database
puts "power split: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb_file holds no block"
}

# Match the instances by name without the escapes
set plain_of {}
set missing {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $power $name]} {
    lappend missing $name
    continue
  }
  set cell [[$inst getMaster] getName]
  if {[lindex [dict get $power $name] 0] ne $cell} {
    fail "$name is [lindex [dict get $power $name] 0] in the table and $cell in the database"
  }
  dict set plain_of $inst $name
}
if {[llength $missing] > 0} {
  fail "[llength $missing] database instances are not in the table, such as [lrange $missing 0 2]"
}
if {[dict size $plain_of] != [dict size $power]} {
  set found {}
  foreach name [dict values $plain_of] {
    dict set found $name 1
  }
  set extra {}
  foreach name [dict keys $power] {
    if {![dict exists $found $name]} {
      lappend extra $name
    }
  }
  fail "[llength $extra] table instances are not in the database, such as [lrange $extra 0 2]"
}
puts "power split: every instance matched in [$block getName]"

# Walk both trees from their ports through buffers, inverters and clock gates
set clock_cells {}
set loads_of {}
set sinks {}
set order {}
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on port $port"
  }
  set pending [list [list [$bterm getNet] 0 0 ""]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net level gated parent
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set passes [expr {[regexp {^(BUF|INV)} $master] || ([string match ICG* $master] && $pin eq "CLK")}]
      if {!$passes} {
        dict set sinks $inst [list $port $gated]
        if {$parent ne ""} {
          dict lappend loads_of $parent $inst
        }
        continue
      }
      if {[dict exists $clock_cells $inst]} {
        fail "[$inst getName] is reached twice in the clock trees"
      }
      dict set clock_cells $inst [list $port $level]
      dict set loads_of $inst {}
      if {$parent ne ""} {
        dict lappend loads_of $parent $inst
      }
      lappend order $inst
      set output ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
          set output [$candidate getNet]
        }
      }
      if {$output ne ""} {
        lappend pending [list $output [expr {$level + 1}] [expr {$gated || [string match ICG* $master]}] $inst]
      }
    }
  }
}
puts "power split: [llength $order] clock cells and [dict size $sinks] clock sinks on clk and ring_clk"

# Mark the cells whose sinks are all SRAM clock pins, from the leaves up
set sram_only {}
foreach inst [lreverse $order] {
  set only 1
  set any 0
  foreach load [dict get $loads_of $inst] {
    if {[dict exists $clock_cells $load]} {
      set only [expr {$only && [dict get $sram_only $load]}]
      set any [expr {$any || [dict get $sram_only $load]}]
    } elseif {[[$load getMaster] isBlock]} {
      set any 1
    } else {
      set only 0
    }
  }
  dict set sram_only $inst [expr {$only && $any}]
}

# Report the sinks that are neither registers nor macros
dict for {inst sink} $sinks {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isSequential]} {
    puts "power split: WARNING clock reaches [$inst getName] ([$master getName]), which is neither a register nor a macro"
  }
}

# Add an instance's power to a class
set classes {}
proc add {class group inst} {
  global classes power plain_of
  lassign [dict get $power [dict get $plain_of $inst]] cell internal switching leakage total
  if {![dict exists $classes $class]} {
    dict set classes $class [list $group 0 0.0 0.0 0.0 0.0]
  }
  lassign [dict get $classes $class] group count sum_internal sum_switching sum_leakage sum_total
  dict set classes $class [list $group [incr count] [expr {$sum_internal + $internal}] \
    [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}] [expr {$sum_total + $total}]]
}

# Class every instance
set unclocked 0
set class_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [lindex [split [$master getName] _] 0]
  if {[dict exists $clock_cells $inst]} {
    lassign [dict get $clock_cells $inst] clock level
    set drives_registers 0
    foreach load [dict get $loads_of $inst] {
      if {![dict exists $clock_cells $load] && ![[$load getMaster] isBlock]} {
        set drives_registers 1
      }
    }
    if {$clock eq "ring_clk"} {
      set class ring_clk_tree
    } elseif {[dict get $sram_only $inst]} {
      set class clk_sram
    } elseif {$level == 0} {
      set class clk_trunk
    } elseif {$drives_registers && [string match ICG* $size]} {
      set class clk_leaf_gate_$size
    } elseif {$drives_registers} {
      set class clk_leaf_buffer
    } else {
      set class clk_tree_l${level}_$size
    }
    add $class clock $inst
    dict set class_of $inst $class
  } elseif {[$master isBlock]} {
    add macro macro $inst
  } elseif {[$master isSequential]} {
    if {![dict exists $sinks $inst]} {
      incr unclocked
    }
    if {[dict exists $sinks $inst] && [lindex [dict get $sinks $inst] 1]} {
      add register_gated sequential $inst
    } else {
      add register_ungated sequential $inst
    }
  } else {
    add other other $inst
  }
}
if {$unclocked > 0} {
  puts "power split: WARNING $unclocked registers are on neither clock tree and count as ungated"
}

# Order the classes as the tree runs
proc rank {class} {
  if {[regexp {^clk_tree_l(\d+)_\D+(\d+)} $class -> level size]} {
    return [format "1 %03d %03d %s" $level $size $class]
  }
  foreach {pattern position} {clk_trunk 0 clk_leaf_buffer 2 clk_leaf_gate_* 3 clk_sram 4 ring_clk_tree 5
      register_gated 6 register_ungated 7 macro 8 other 9} {
    if {[string match $pattern $class]} {
      return "$position $class"
    }
  }
  return "9 $class"
}
set ordered [lsort -command {apply {{a b} {string compare [rank $a] [rank $b]}}} [dict keys $classes]]

# Write the class table
set table_file [file join $out_dir power_split.tsv]
set channel [open $table_file w]
puts $channel "class\tgroup\tcount\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach class $ordered {
  lassign [dict get $classes $class] group count internal switching leakage total
  puts $channel [join [list $class $group $count {*}[lmap value [list $internal $switching $leakage $total] \
    {format %.6f [expr {$value * 1e3}]}]] "\t"]
}
close $channel
puts "power split: wrote $table_file"

# Print a table row in mW, with the mean of a cell in uW
proc row {label count internal switching leakage total} {
  puts [format "%-24s %6d %10.4f %10.4f %10.4f %10.4f %9.3f" $label $count [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] [expr {$total * 1e6 / max($count, 1)}]]
}

# Print the class table with the group sums
puts ""
puts [format "%-24s %6s %10s %10s %10s %10s %9s" class count internal switching leakage "total mW" "mean uW"]
set group_sums {}
foreach class $ordered {
  lassign [dict get $classes $class] group count internal switching leakage total
  row $class $count $internal $switching $leakage $total
  if {![dict exists $group_sums $group]} {
    dict set group_sums $group {0 0.0 0.0 0.0 0.0}
  }
  dict set group_sums $group [lmap sum [dict get $group_sums $group] value [list $count $internal $switching $leakage $total] \
    {expr {$sum + $value}}]
}
puts ""
foreach group {clock sequential macro other} {
  if {[dict exists $group_sums $group]} {
    row "all $group" {*}[dict get $group_sums $group]
  }
}

# Sum the clock cells by level and by size
set by_level {}
set by_size {}
set ranking {}
dict for {inst class} $class_of {
  lassign [dict get $power [dict get $plain_of $inst]] cell internal switching leakage total
  set size [lindex [split $cell _] 0]
  lassign [dict get $clock_cells $inst] clock level
  foreach {table key} [list by_level "$clock level [format %02d $level]" by_size "$clock $size"] {
    if {![dict exists [set $table] $key]} {
      dict set $table $key {0 0.0 0.0 0.0 0.0}
    }
    dict set $table $key [lmap sum [dict get [set $table] $key] value [list 1 $internal $switching $leakage $total] \
      {expr {$sum + $value}}]
  }
  lappend ranking [list $total $cell $class [dict get $plain_of $inst]]
}
foreach {table title} {by_level "clock cells by level (0 is the trunk)" by_size "clock cells by size"} {
  puts ""
  puts $title
  foreach key [lsort -dictionary [dict keys [set $table]]] {
    row $key {*}[dict get [set $table] $key]
  }
}

# Sum the clk tree above the leaves against the leaves
puts ""
puts "clock cells by part"
foreach {label pattern} {"clk tree above the leaves" {clk_t*} "clk leaf buffers" clk_leaf_buffer
    "clk leaf gates" {clk_leaf_gate_*} "clk SRAM cells" clk_sram "ring_clk tree" ring_clk_tree} {
  set sums {0 0.0 0.0 0.0 0.0}
  foreach class [dict keys $classes $pattern] {
    set sums [lmap sum $sums value [lrange [dict get $classes $class] 1 end] {expr {$sum + $value}}]
  }
  row $label {*}$sums
}

# List the largest clock cells
puts ""
puts "largest clock cells"
foreach entry [lrange [lsort -real -decreasing -index 0 $ranking] 0 4] {
  lassign $entry total cell class name
  puts [format "%8.4f mW  %-20s %-22s %s" [expr {$total * 1e3}] $cell $class $name]
}

# Compare candidate sets with sign-off's clock figure
set clock_sum [expr {[lindex [dict get $group_sums clock] 4] * 1e3}]
set register_internal 0.0
set register_total 0.0
foreach class {register_gated register_ungated} {
  if {[dict exists $classes $class]} {
    set register_internal [expr {$register_internal + [lindex [dict get $classes $class] 2] * 1e3}]
    set register_total [expr {$register_total + [lindex [dict get $classes $class] 5] * 1e3}]
  }
}
set target [dict get $signoff clock]
puts ""
puts [format "sign-off clock_power_mw %.6f" $target]
set matched ""
foreach {label value} [list "clock cells" $clock_sum \
    "clock cells and register internal power" [expr {$clock_sum + $register_internal}] \
    "clock cells and register power" [expr {$clock_sum + $register_total}]] {
  set difference [expr {$value - $target}]
  set verdict [expr {abs($difference) < 1e-3 ? "match" : "no match"}]
  puts [format "  %-42s %10.6f mW, %+.6f mW, %s" $label $value $difference $verdict]
  if {$verdict eq "match" && $matched eq ""} {
    set matched $label
  }
}
if {$matched eq "clock cells"} {
  puts [format "The clock classes reproduce sign-off's %.3f mW (difference %.1e mW). Sign-off's clock group is the buffers and\
clock gates of clk and ring_clk alone. Their switching power (%.3f mW) is the charge of the clock nets that they drive,\
wires and sink pins, so the nets are already in the group." $target [expr {abs($clock_sum - $target)}] \
    [expr {[lindex [dict get $group_sums clock] 2] * 1e3}]]
} elseif {$matched ne ""} {
  puts "Sign-off's clock figure matches the $matched, not the clock classes alone."
} else {
  puts [format "No candidate set reproduces sign-off's clock figure. The clock classes are %+.3f mW off." \
    [expr {$clock_sum - $target}]]
}
puts [format "The registers' clock-pin power cannot be split from their data pins with this table. It is part of\
their internal power, %.3f mW for every pin together, which sign-off counts as sequential." $register_internal]

# Check the other groups against sign-off
puts ""
foreach {group ours} [list sequential [expr {$register_total}] \
    combinational [expr {[lindex [dict get $group_sums other] 4] * 1e3}] \
    macro [expr {[lindex [dict get $group_sums macro] 4] * 1e3}]] {
  puts [format "sign-off %-13s %9.3f mW, classes %9.3f mW, difference %+.3f mW" $group [dict get $signoff $group] \
    $ours [expr {[dict get $signoff $group] - $ours}]]
}
set added [expr {[dict get $signoff macro] - [lindex [dict get $group_sums macro] 4] * 1e3}]
if {abs($added) >= 1e-3} {
  puts [format "Sign-off adds %.3f mW to the macros on top of their Liberty, %.3f mW to each of the %d." \
    $added [expr {$added / [lindex [dict get $group_sums macro] 0]}] [lindex [dict get $group_sums macro] 0]]
}
puts "power split: done"
