# Deneb-DLT metal revision

source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/lib/checks.tcl
source flow/lib/reroute.tcl
source flow/dlt/setup.tcl
source eco/metal_eco_lib.tcl
set_thread_count $threads

set base_dir build/dlt
if {[info exists ::env(DLT_BASE)] && $::env(DLT_BASE) ne ""} {
  set base_dir $::env(DLT_BASE)
}
file mkdir $build_dir/logs $report_dir

# Read the base's final block with its parasitics
read_corners $setup_corner $hold_corner $vt_list $macros
read_db $base_dir/6_final.odb
set_platform_rc
set block [ord::get_db_block]
foreach scene {slow fast} {
  read_spef -corner $scene $base_dir/6_final.spef
}
set ::clock_tree_built 1
load_constraints $sdc_files $build_dir/logs
set_derates $ocv_derate $macros $macro_derate
report_corner_slack base

# Find the hot flag of every way and the functional loads of its output. The scan input of the
# next flop in the chain stays on the flop's own net. Each net that carries the flag to
# functional loads, the flop's own or a buffer's, gets a gate of its own.
set entries {}
set flops 0
foreach inst [$block getInsts] {
  if {![regexp {^g_bank\\?\[(\d+)\\?\]\.u_bank\.rd_q_hot\\?\[(\d+)\\?\]} [$inst getName] -> bank way]} {
    continue
  }
  incr flops
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    error "metal ECO: [$inst getName] has no connected QN"
  }
  set pins [metal_cut_pins [$output getNet]]
  if {[llength $pins] == 0} {
    error "metal ECO: [$inst getName] drives no functional load"
  }
  set sources {}
  foreach pin $pins {
    dict lappend sources [[$pin getNet] getName] $pin
  }
  set index 0
  dict for {name loads} $sources {
    set source [$block findNet $name]
    dict set entries $bank.$way.$index [dict create bank $bank way $way index $index flop $inst source $source \
      pins $loads driver [metal_pin_center [metal_driver $source]] \
      target [metal_centroid [lmap pin $loads {metal_pin_center $pin}]]]
    incr index
  }
  puts "metal ECO: [$inst getName] QN [[$output getNet] getName], [llength $pins] loads cut on [dict keys $sources]"
}
if {$flops != $num_banks * 4} {
  error "metal ECO: $flops rd_q_hot flops found, [expr {$num_banks * 4}] expected"
}

# Find the nets of the hot threshold. The core copy holds {enable, decay, scan, cold, hot}, so
# the threshold is its low six bits, inverted on each register's QN.
set threshold_bits 6
set threshold_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^u_cfg_cross\.copy\\?\[(\d+)\\?\]} [$inst getName] -> bit] && $bit < $threshold_bits} {
    dict set threshold_nets $bit [[$inst findITerm QN] getNet]
    puts "metal ECO: hot threshold bit $bit on [[dict get $threshold_nets $bit] getName] from [$inst getName]"
  }
}
if {[dict size $threshold_nets] != $threshold_bits} {
  error "metal ECO: [dict size $threshold_nets] copy registers of the hot threshold found, $threshold_bits expected"
}

# Give each bank the free spare flop nearest its flag loads, judged by the farthest load, over
# every assignment of flops to banks so that two banks never contend for one flop. The flop
# holds the nonzero threshold of the compare cycle, and its QN gates the flags.
set dbu [$block getDbUnitsPerMicron]
set flop_reach [expr {60 * $dbu}]
set spares [metal_free_spares]
set free_flops [metal_free_flops]
puts "metal ECO: [llength $spares] free spare gates, [llength $free_flops] free spare flops"
set reach {}
for {set bank 0} {$bank < $num_banks} {incr bank} {
  set row {}
  foreach flop $free_flops {
    set farthest 0
    dict for {key entry} $entries {
      if {[dict get $entry bank] == $bank} {
        set farthest [expr {max($farthest, [metal_distance [dict get $flop place] [dict get $entry target]])}]
      }
    }
    lappend row $farthest
  }
  lappend reach $row
}
set assignment [metal_assign_flops $reach]
if {$assignment eq ""} {
  error "metal ECO: [llength $free_flops] free spare flops for $num_banks banks"
}
set metal_used {}
set bank_flops {}
foreach bank [lsort -integer [dict keys $assignment]] {
  set flop [lindex $free_flops [dict get $assignment $bank]]
  set distance [lindex $reach $bank [dict get $assignment $bank]]
  set inst [dict get $flop inst]
  dict set metal_used [$inst getName] 1
  dict set bank_flops $bank $flop
  puts "metal ECO: bank $bank takes [$inst getName] on [[[$inst findITerm CLK] getNet] getName],\
    [metal_um $distance] um from its farthest flag load"
  if {$distance > $flop_reach} {
    puts "metal ECO: warning, the farthest flag load of bank $bank lies beyond the 60 um reach of a spare flop"
  }
}

# Give each flop the free spare buffer nearest it. The DFFHQNx1 alone drove the gates of a bank
# with a slew of 190 to 260 ps at SS, and a trial on placement parasitics lost 25 to 65 ps of
# slack on three banks against a BUFx4 beside it.
set bank_buffers {}
dict for {bank flop} $bank_flops {
  set best ""
  foreach spare $spares {
    if {[dict get $spare kind] ne "BUF" || [dict exists $metal_used [[dict get $spare inst] getName]]} {
      continue
    }
    set distance [metal_distance [dict get $flop place] [dict get $spare place]]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $spare]
    }
  }
  if {$best eq ""} {
    error "metal ECO: no free spare buffer left for the flop of bank $bank"
  }
  dict set bank_buffers $bank [lindex $best 1]
  dict set metal_used [[dict get [lindex $best 1] inst] getName] 1
}

# Order the entries by the base's worst setup slack at SS through their loads, least first, so
# that the flags with the least slack take the spare gates nearest their loads. Spare gates are
# scarce where the hint FIFO logic of three banks meets.
set order {}
dict for {key entry} $entries {
  set slack 1e9
  foreach pin [dict get $entry pins] {
    set path [lindex [find_timing_paths -through [get_pins [metal_pin_name $pin]] -path_delay max -scenes slow] 0]
    if {$path ne ""} {
      set slack [expr {min($slack, [$path slack] * 1e12)}]
    }
  }
  dict set entries $key slack $slack
  lappend order [list $key $slack]
}
set order [lmap item [lsort -real -index 1 $order] {lindex $item 0}]

# Pick a gate for each entry by the wire that it adds from the flag's driver and from the bank's
# flop buffer to the loads, with the wire to the loads counted three times because a gate of
# drive 1 drives it. An entry takes one AO22 with both pins of each pair joined
# (Y = QN | hints off), or a NOR with an INV after it from one group, which costs a stage and
# counts as 20 um more. The NOR is a NOR2, a NOR3 with C left on its low tie, or an AOI21 with A1
# and A2 joined.
set two_cell_penalty [expr {20 * $dbu}]
set chosen {}
foreach key $order {
  set entry [dict get $entries $key]
  set driver [dict get $entry driver]
  set target [dict get $entry target]
  set off_place [dict get $bank_buffers [dict get $entry bank] place]
  set direct [expr {[metal_distance $driver $target] + [metal_distance $off_place $target]}]
  set best ""
  foreach spare $spares {
    if {[dict exists $metal_used [[dict get $spare inst] getName]]} {
      continue
    }
    set place [dict get $spare place]
    set kind [dict get $spare kind]
    set cost [expr {[metal_distance $driver $place] + [metal_distance $off_place $place] \
      + 3 * [metal_distance $place $target] - $direct}]
    if {$kind eq "AO22"} {
      set cells [list $spare]
    } elseif {$kind in {NOR2 NOR3 AOI21}} {
      set inverter [metal_take $spares INV [dict get $spare group]]
      if {$inverter eq ""} {
        continue
      }
      set cells [list $spare $inverter]
      incr cost [expr {[metal_distance $place [dict get $inverter place]] + $two_cell_penalty}]
    } else {
      continue
    }
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $cells]
    }
  }
  if {$best eq ""} {
    error "metal ECO: no free spare gate left for entry $key and [expr {[dict size $entries] - [dict size $chosen] - 1}] more"
  }
  set cells [lindex $best 1]
  dict set chosen $key $cells
  foreach spare $cells {
    dict set metal_used [[dict get $spare inst] getName] 1
  }
  puts [format "metal ECO: entry %s, base slack %.1f ps, gate %s, %s um from its loads" $key [dict get $entry slack] \
    [join [lmap spare $cells {[dict get $spare inst] getName}] " and "] [metal_um [metal_distance [dict get [lindex $cells 0] place] $target]]]
}

# Pick the group for the detector, which needs two NAND2, an AOI21, a NOR3 and an INV, by the
# longest wire from a copy register's QN to its NOR3. Each QN takes one more load alone, since
# the SDFHx1 drives it weakly.
set best ""
foreach group [lsort -unique -integer [lmap spare $spares {dict get $spare group}]] {
  set cells {}
  foreach kind {NAND2 NAND2 AOI21 NOR3 INV} {
    set cell [metal_take $spares $kind $group]
    if {$cell eq ""} {
      break
    }
    lappend cells $cell
    dict set metal_used [[dict get $cell inst] getName] 1
  }
  foreach cell $cells {
    dict unset metal_used [[dict get $cell inst] getName]
  }
  if {[llength $cells] < 5} {
    continue
  }
  set reach 0
  dict for {bit net} $threshold_nets {
    set reach [expr {max($reach, [lindex [metal_nearest_net [list $net] [dict get [lindex $cells 3] place]] 1])}]
  }
  if {$best eq "" || $reach < [lindex $best 0]} {
    set best [list $reach $cells]
  }
}
if {$best eq ""} {
  error "metal ECO: no spare group left with two NAND2, an AOI21, a NOR3 and an INV"
}
set detector [lindex $best 1]
foreach cell $detector {
  dict set metal_used [[dict get $cell inst] getName] 1
}

# Carry the nonzero threshold from the detector's inverter to each bank's flop through a tree of
# spare buffers, the farthest flop first. A branch leaves the node of the tree nearest its flop
# that drives fewer than three branches. Each stage lies nearer the flop and at most 60 um on
# from the one before. The path has a whole cycle, so the stages only keep the slew in bounds.
set hop [expr {60 * $dbu}]
set root [lindex $detector 4]
set tree [dict create [[dict get $root inst] getName] [dict create spare $root parent "" branches 0]]
set order [lsort -integer -decreasing -index 1 [lmap {bank flop} $bank_flops {
  list $bank [metal_distance [dict get $root place] [dict get $flop place]]
}]]
set bank_ends {}
foreach item $order {
  set bank [lindex $item 0]
  set target [dict get $bank_flops $bank place]
  set start ""
  dict for {name node} $tree {
    if {[dict get $node branches] >= 3} {
      continue
    }
    set distance [metal_distance [dict get $node spare place] $target]
    if {$start eq "" || $distance < [lindex $start 1]} {
      set start [list $name $distance]
    }
  }
  set current [lindex $start 0]
  dict with tree $current {incr branches}
  set place [dict get $tree $current spare place]
  while {[metal_distance $place $target] > $hop} {
    set next ""
    foreach spare $spares {
      if {[dict get $spare kind] ne "BUF" || [dict exists $metal_used [[dict get $spare inst] getName]]} {
        continue
      }
      set step [metal_distance $place [dict get $spare place]]
      set left [metal_distance [dict get $spare place] $target]
      if {$left >= [metal_distance $place $target] || $step > $hop} {
        continue
      }
      if {$next eq "" || $left < [lindex $next 0]} {
        set next [list $left $spare]
      }
    }
    if {$next eq ""} {
      break
    }
    set spare [lindex $next 1]
    set name [[dict get $spare inst] getName]
    dict set metal_used $name 1
    dict set tree $name [dict create spare $spare parent $current branches 1]
    set current $name
    set place [dict get $spare place]
  }
  dict set bank_ends $bank $current
}

# Note the block before the edits
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
set snapshot [reroute_snapshot]
global_route -start_incremental

# Connect the detector: nonzero = INV(NOR3(NAND2(t0, t1), NAND2(t2, t3), AOI21(t4, t5, low))),
# where tN is threshold bit N inverted, then the buffer tree. The AOI21 keeps B on its low tie.
set edits {}
lassign $detector first second aoi nor inverter
foreach {cell pin bit} [list $first A 0 $first B 1 $second A 2 $second B 3 $aoi A1 4 $aoi A2 5] {
  metal_connect [[dict get $cell inst] findITerm $pin] [dict get $threshold_nets $bit]
}
foreach {cell name pin} [list $first metal_low_pair A $second metal_middle_pair B $aoi metal_high_pair C] {
  set net [metal_new_net $name]
  metal_connect [[dict get $cell inst] findITerm Y] $net
  metal_connect [[dict get $nor inst] findITerm $pin] $net
}
set net [metal_new_net metal_hot_zero]
metal_connect [[dict get $nor inst] findITerm Y] $net
metal_connect [[dict get $inverter inst] findITerm A] $net
foreach cell [list $first $second $aoi $nor] {
  lappend edits [list [dict get $cell inst] "zero detector"]
}
set index 0
dict for {name node} $tree {
  dict set tree $name net [metal_new_net metal_hot_nonzero_[incr index]]
}
dict for {name node} $tree {
  set inst [dict get $node spare inst]
  if {[dict get $node parent] ne ""} {
    metal_connect [$inst findITerm A] [dict get $tree [dict get $node parent] net]
  }
  metal_connect [$inst findITerm Y] [dict get $node net]
  lappend edits [list $inst [expr {[dict get $node parent] eq "" ? "nonzero inverter" : "nonzero buffer"}]]
}

# Load each bank's flop from the tree, and buffer its output. Its clock stays on the tree leaf
# that it came with.
dict for {bank flop} $bank_flops {
  set inst [dict get $flop inst]
  set buffer [dict get $bank_buffers $bank inst]
  set net [metal_new_net metal_hints_off_q_$bank]
  metal_connect [$inst findITerm D] [dict get $tree [dict get $bank_ends $bank] net]
  metal_connect [$inst findITerm QN] $net
  metal_connect [$buffer findITerm A] $net
  metal_connect [$buffer findITerm Y] [metal_new_net metal_hints_off_$bank]
  lappend edits [list $inst "bank $bank hints off flop"]
  lappend edits [list $buffer "bank $bank hints off buffer"]
}

# Gate each entry: the loads that read the flag's net read flag | hints off instead
dict for {key cells} $chosen {
  dict with entries $key {}
  set off [$block findNet metal_hints_off_$bank]
  set suffix [expr {$index == 0 ? "" : "_$index"}]
  set gated [metal_new_net metal_hot_n_${bank}_$way$suffix]
  if {[llength $cells] == 1} {
    set inst [dict get [lindex $cells 0] inst]
    foreach pin {A1 A2 B1 B2} net [list $source $source $off $off] {
      metal_connect [$inst findITerm $pin] $net
    }
    metal_connect [$inst findITerm Y] $gated
  } else {
    lassign [lmap cell $cells {dict get $cell inst}] nor inverter
    set either [metal_new_net metal_hot_or_${bank}_$way$suffix]
    set inputs [expr {[dict get [lindex $cells 0] kind] eq "AOI21" ? {A1 A2 B} : {A A B}}]
    foreach pin $inputs net [list $source $source $off] {
      metal_connect [$nor findITerm $pin] $net
    }
    metal_connect [$nor findITerm Y] $either
    metal_connect [$inverter findITerm A] $either
    metal_connect [$inverter findITerm Y] $gated
  }
  foreach pin $pins {
    metal_connect $pin $gated
  }
  foreach cell $cells {
    lappend edits [list [dict get $cell inst] "bank $bank way $way gate"]
  }
}

# Report the edit
set report $report_dir/metal_edit.rpt
set channel [open $report w]
puts $channel "# Spare cells used by eco/metal_eco.tcl on $base_dir/6_final.odb"
puts $channel [format "%-22s %-22s %-24s %16s  %s" cell master role place pins]
foreach edit $edits {
  lassign $edit inst role
  lassign [metal_center $inst] x y
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  set line [format "%-22s %-22s %-24s %16s  %s" [$inst getName] [[$inst getMaster] getName] $role \
    "([metal_um $x], [metal_um $y])" [join $pins " "]]
  puts $channel $line
  puts "metal ECO: $line"
}
puts $channel ""
puts $channel [format "%-44s %-26s %-20s %10s  %s" flop "gated net" "source" "base slack" "loads moved"]
dict for {key entry} $entries {
  set suffix [expr {[dict get $entry index] == 0 ? "" : "_[dict get $entry index]"}]
  puts $channel [format "%-44s %-26s %-20s %10.1f  %s" [[dict get $entry flop] getName] \
    metal_hot_n_[dict get $entry bank]_[dict get $entry way]$suffix [[dict get $entry source] getName] \
    [dict get $entry slack] [join [lmap pin [dict get $entry pins] {metal_pin_name $pin}] " "]]
}
close $channel
puts "metal ECO: [llength $edits] spare cells used, listed in $report"

# A metal-only change keeps every cell, fill included, where it was
set cells [dict get $snapshot cells]
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0 || [llength [$block getInsts]] != [dict size $cells]} {
  error "metal ECO: [llength $moved] cells added, moved or resized, first [lindex $moved 0]"
}

# Route every net whose pins changed
set nets [lsort [reroute_changed_nets $snapshot]]
puts "metal ECO: [llength $nets] nets to route again: $nets"
set route_log $build_dir/logs/6_metal_droute.log
lassign [metal_route $nets $build_dir/metal_access_nets.txt $report_dir/metal_drc.rpt $route_log] nets violations
puts "metal ECO: $violations violations left by the detailed router, log $route_log"
if {$violations > 0} {
  error "metal ECO: the detailed router left $violations violations"
}
set channel [open $report_dir/metal_nets.txt w]
puts $channel "# Nets whose pins eco/metal_eco.tcl changed, routed again"
puts $channel [join $nets \n]
close $channel

# Check the layout
check_placement -verbose
set keepout [find_keepout]
check_macros $keepout $macro_halo
check_supplies
report_area

# Write the views, the netlist without physical-only cells
write_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build_dir/6_final.v
puts "Writing $build_dir/6_final.v"

# Stream the GDS
puts "Writing $build_dir/6_final.gds, log $build_dir/logs/6_final_gds.log"
exec $::env(PYTHON_EXE) flow/scripts/stream_gds.py $build_dir/6_final.def $build_dir/6_final.gds \
  $platform_dir/KLayout/asap7.lyt $top {*}[lef_files $vt_list $macros] -- {*}[gds_files $vt_list] \
  >& $build_dir/logs/6_final_gds.log
