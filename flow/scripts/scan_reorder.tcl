# Scan chain reorder on the clock tree

set block [ord::get_db_block]

# Walk the clock trees from their ports
set tree_parent {}
set tree_domain {}
set flop_leaf {}
foreach port {clk ring_clk} {
  set root [[$block findBTerm $port] getNet]
  dict set tree_domain [$root getName] $port
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set name [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "CLK"} {
        dict set flop_leaf [$inst getName] $name
        continue
      }
      if {[regexp {^(BUF|INV)} $master] && $pin eq "A"} {
        set output_net [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        set output_net [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      if {$output_net eq "NULL"} {
        continue
      }
      set child [$output_net getName]
      if {[dict exists $tree_domain $child]} {
        error "clock net $child is reached twice from the ports"
      }
      dict set tree_parent $child $name
      dict set tree_domain $child $port
      lappend pending $output_net
    }
  }
}
puts "Scan reorder: [dict size $tree_domain] clock nets, [dict size $flop_leaf] scan flops on the trees"

# Note where every scan flop sits
set flop_point {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $flop_leaf [$inst getName]]} {
    error "scan flop [$inst getName] is not clocked from clk or ring_clk"
  }
  set box [$inst getBBox]
  dict set flop_point [$inst getName] \
    [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the scan inputs and scan_out ports behind a net, through buffers and inverters
proc scan_targets {net {inversions 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop [$inst getName] $inversions]
    } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net ne "NULL"} {
        lappend found {*}[scan_targets $output_net [expr {$inversions + [string match INV* $master]}]]
      }
    }
  }
  return $found
}

# Trace every chain from scan_in to scan_out, one scan target a stage
proc trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  set seen {}
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {1} {
      set targets [scan_targets $net]
      if {[llength $targets] != 1} {
        error "chain $index: [llength $targets] scan targets behind [$net getName], expected one"
      }
      lassign [lindex $targets 0] kind name inversions
      if {$inversions % 2 != 0} {
        error "chain $index: an odd number of inverters in front of $name"
      }
      if {$kind eq "port"} {
        if {$name ne "scan_out\[$index\]" || [llength $flops] == 0} {
          error "chain $index: reaches $name after [llength $flops] flops"
        }
        break
      }
      if {[dict exists $seen $name]} {
        error "chain $index: $name is already on chain [dict get $seen $name]"
      }
      dict set seen $name $index
      lappend flops $name
      set net [[[$block findInst $name] findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "chain $index: $name drives no scan input"
      }
    }
    set domains [lsort -unique [lmap flop $flops {dict get $::tree_domain [dict get $::flop_leaf $flop]}]]
    if {[llength $domains] != 1} {
      error "chain $index mixes the domains $domains"
    }
    lappend chains [list $index [lindex $domains 0] $flops]
  }
  if {[dict size $seen] != [dict size $::flop_point]} {
    error "[dict size $seen] of [dict size $::flop_point] scan flops are on a chain"
  }
  return $chains
}

# Read the chains back from the database and compare them with the stitched list
set chains [trace_chains]
puts "Scan reorder: [llength $chains] chains traced, [dict size $flop_point] scan flops"
set chain_file $build_dir/scan_chains.txt
if {[file exists $chain_file]} {
  set channel [open $chain_file r]
  set listed {}
  set listed_names {}
  set line_number 0
  foreach line [split [string trimright [read $channel] \n] \n] {
    incr line_number
    if {[regexp {^chain ([0-9]+) ([a-z_]+) ([0-9]+)$} $line -> index domain count]} {
      lappend listed [list $index $domain $count {}]
    } elseif {[regexp {^\S+$} $line] && [llength $listed] > 0} {
      if {[dict exists $listed_names $line]} {
        close $channel
        error "$chain_file line $line_number: $line is listed twice, first on line [dict get $listed_names $line]"
      }
      dict set listed_names $line $line_number
      lset listed end 3 [concat [lindex $listed end 3] [list $line]]
    } else {
      close $channel
      error "$chain_file line $line_number: cannot read \"$line\""
    }
  }
  close $channel
  if {[llength $listed] != [llength $chains]} {
    error "$chain_file lists [llength $listed] chains, the database holds [llength $chains]"
  }
  foreach entry $listed chain $chains {
    lassign $entry index domain count names
    lassign $chain traced_index traced_domain flops
    if {$index != $traced_index || $domain ne $traced_domain} {
      error "$chain_file: chain $index on $domain, where the database has chain $traced_index on $traced_domain"
    }
    if {$count != [llength $names]} {
      error "$chain_file: chain $index counts $count flops and names [llength $names]"
    }
    if {[llength $names] != [llength $flops]} {
      error "$chain_file: chain $index lists [llength $names] flops, the database holds [llength $flops]"
    }
    set position 0
    foreach name $names flop $flops {
      if {$name ne $flop} {
        error "$chain_file: chain $index position $position lists $name, the database has $flop"
      }
      incr position
    }
  }
  puts "Scan reorder: $chain_file agrees with the database"
} else {
  puts "Scan reorder: no $chain_file, the traced chains stand alone"
}

# List the nets from a clock net up to its port
proc tree_path {net} {
  set path [list $net]
  while {[dict exists $::tree_parent $net]} {
    set net [dict get $::tree_parent $net]
    lappend path $net
  }
  return $path
}

# Count the levels from two flops' leaf nets up to the net where their clocks part, on the
# longer side
proc part_level {from to} {
  set from_path [tree_path [dict get $::flop_leaf $from]]
  set to_path [tree_path [dict get $::flop_leaf $to]]
  set from_level 0
  foreach net $from_path {
    set to_level [lsearch -exact $to_path $net]
    if {$to_level >= 0} {
      return [expr {max($from_level, $to_level)}]
    }
    incr from_level
  }
  error "$from and $to have no clock net in common"
}

# Count hops on one leaf, parting one, two, and three or more levels up
proc hop_counts {flops} {
  set counts {0 0 0 0}
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    set level [expr {min([part_level $from $to], 3)}]
    lset counts $level [expr {[lindex $counts $level] + 1}]
  }
  return $counts
}

proc distance {flop point} {
  lassign [dict get $::flop_point $flop] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

# Append the flops of one leaf, each time the one nearest the last
proc append_nearest {flops} {
  set left [lsort $flops]
  while {[llength $left] > 0} {
    set best 0
    set best_distance [distance [lindex $left 0] $::position]
    for {set index 1} {$index < [llength $left]} {incr index} {
      set length [distance [lindex $left $index] $::position]
      if {$length < $best_distance} {
        set best $index
        set best_distance $length
      }
    }
    set flop [lindex $left $best]
    lappend ::order $flop
    set ::position [dict get $::flop_point $flop]
    set left [lreplace $left $best $best]
  }
}

# Visit the flops on a clock net and the subtrees below it, the nearest group first
proc visit {net skip} {
  set groups {}
  if {[dict exists $::on_net $net]} {
    lappend groups [list leaf $net [dict get $::on_net $net]]
  }
  if {[dict exists $::children $net]} {
    foreach child [lsort [dict keys [dict get $::children $net]]] {
      if {$child ni $skip} {
        lappend groups [list tree $child [dict get $::under $child]]
      }
    }
  }
  while {[llength $groups] > 0} {
    set best 0
    set best_distance Inf
    for {set index 0} {$index < [llength $groups]} {incr index} {
      foreach flop [lindex $groups $index 2] {
        set length [distance $flop $::position]
        if {$length < $best_distance} {
          set best $index
          set best_distance $length
        }
      }
    }
    lassign [lindex $groups $best] kind group_net flops
    set groups [lreplace $groups $best $best]
    if {$kind eq "leaf"} {
      append_nearest $flops
    } else {
      visit $group_net {}
    }
  }
}

# Order each chain's members along the tree. The walk climbs from the head's leaf to the net
# where the head's and tail's clocks part, takes the other branches there and above it, and
# descends to the tail's leaf, so that every subtree is entered once. The ends stay, because
# they are the port registers that the stitcher put on the ungated tree.
set new_chains {}
set totals {before {0 0 0 0} after {0 0 0 0}}
puts "Scan reorder: hops on one leaf net, and parting 1, 2, and 3 or more levels above it"
puts [format "Scan reorder: %-5s %-8s %5s  %-23s  %-23s" chain domain hops before after]
foreach chain $chains {
  lassign $chain index domain flops
  set head [lindex $flops 0]
  set tail [lindex $flops end]
  if {[regexp {(^|\.)u_[A-Za-z0-9_]*sync\.meta} $tail]} {
    error "chain $index ends on the synchronizer first stage $tail"
  }
  set on_net {}
  set under {}
  set children {}
  foreach flop [lrange $flops 1 end-1] {
    set net [dict get $flop_leaf $flop]
    dict lappend on_net $net $flop
    while {1} {
      dict lappend under $net $flop
      if {![dict exists $tree_parent $net]} {
        break
      }
      set parent [dict get $tree_parent $net]
      dict set children $parent $net 1
      set net $parent
    }
  }
  set head_path [tree_path [dict get $flop_leaf $head]]
  set tail_path [tree_path [dict get $flop_leaf $tail]]
  for {set head_level 0} {[lsearch -exact $tail_path [lindex $head_path $head_level]] < 0} {incr head_level} {}
  set tail_level [lsearch -exact $tail_path [lindex $head_path $head_level]]

  # Walk up from the head, across the parting net and the branches above it, down to the tail
  set order [list $head]
  set position [dict get $flop_point $head]
  set below {}
  for {set level 0} {$level < $head_level} {incr level} {
    visit [lindex $head_path $level] $below
    set below [list [lindex $head_path $level]]
  }
  if {$tail_level > 0} {
    lappend below [lindex $tail_path [expr {$tail_level - 1}]]
  }
  visit [lindex $head_path $head_level] $below
  for {set level [expr {$head_level + 1}]} {$level < [llength $head_path]} {incr level} {
    visit [lindex $head_path $level] [list [lindex $head_path [expr {$level - 1}]]]
  }
  for {set level [expr {$tail_level - 1}]} {$level >= 0} {incr level -1} {
    set below {}
    if {$level > 0} {
      set below [list [lindex $tail_path [expr {$level - 1}]]]
    }
    visit [lindex $tail_path $level] $below
  }
  lappend order $tail
  if {[lsort $order] ne [lsort $flops]} {
    error "chain $index: the new order holds [llength $order] flops, not the [llength $flops] stitched"
  }
  lappend new_chains [list $index $domain $order]

  # Compare the hops
  set counts_before [hop_counts $flops]
  set counts_after [hop_counts $order]
  dict set totals before [lmap total [dict get $totals before] count $counts_before {expr {$total + $count}}]
  dict set totals after [lmap total [dict get $totals after] count $counts_after {expr {$total + $count}}]
  puts [format "Scan reorder: %-5d %-8s %5d  %-23s  %-23s" $index $domain [expr {[llength $flops] - 1}] \
    [join $counts_before /] [join $counts_after /]]
}
puts [format "Scan reorder: %-5s %-8s %5d  %-23s  %-23s" all "" [expr {[dict size $flop_point] - [llength $chains]}] \
  [join [dict get $totals before] /] [join [dict get $totals after] /]]

# Unhook every scan input whose predecessor changes
set previous_of {}
foreach chain $chains {
  set flops [lindex $chain 2]
  foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
    dict set previous_of $flop $previous
  }
}
set moves {}
set old_nets {}
foreach chain $new_chains {
  set flops [lindex $chain 2]
  foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
    if {[dict get $previous_of $flop] ne $previous} {
      set si [[$block findInst $flop] findITerm SI]
      dict set old_nets [[$si getNet] getName] 1
      $si disconnect
      lappend moves $flop $previous
    }
  }
}

# Hang each on its new predecessor's output
set created 0
foreach {flop previous} $moves {
  set qn [[$block findInst $previous] findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${previous}_scan"]
    if {$net eq "NULL"} {
      error "cannot create the net ${previous}_scan"
    }
    $qn connect $net
    incr created
  }
  [[$block findInst $flop] findITerm SI] connect $net
}

# Remove the buffers left without a load on the old scan nets
set removed 0
foreach name [lsort [dict keys $old_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "old scan net $name is gone before its buffers were checked"
  }
  while {1} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstDriverInst]
    if {$loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input eq "NULL"} {
      break
    }
    set net $input
  }
}
puts "Scan reorder: [expr {[llength $moves] / 2}] scan inputs moved, $removed buffers removed, $created output nets created"

# Check the stitched database against the new order and write it
if {[trace_chains] ne $new_chains} {
  error "the restitched chains differ from the new order"
}
set tree_chain_file $build_dir/scan_chains_tree.txt
set channel [open $tree_chain_file w]
foreach chain $new_chains {
  lassign $chain index domain flops
  puts $channel "chain $index $domain [llength $flops]"
  foreach flop $flops {
    puts $channel $flop
  }
}
close $channel
puts "Scan reorder: [llength $new_chains] chains written to $tree_chain_file"
