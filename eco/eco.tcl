# Deneb-DLT I/O ECO

source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/lib/checks.tcl
source flow/lib/reroute.tcl
source flow/dlt/setup.tcl
source eco/eco_lib.tcl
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
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach scene {slow fast} {
  read_spef -corner $scene $base_dir/6_final.spef
}
set ::clock_tree_built 1
load_constraints $sdc_files $build_dir/logs
set_derates $ocv_derate $macros $macro_derate
report_corner_slack base
report_port_slack base

# Take the fill out and note the block as it stands
remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
set snapshot [reroute_snapshot]
global_route -start_incremental

# Find the hint output flops, and put hint_ready beside hint_valid, since it drives no flop of its own
set targets {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match hint* $name] || $name eq "hint_ready"} {
    continue
  }
  set flop [port_register [$bterm getNet]]
  if {$flop eq "NULL" || ![string match {u_east.u_hint.*} [$flop getName]]} {
    error "ECO: $name is not driven from a u_east.u_hint flop"
  }
  set box [$flop getBBox]
  dict set targets $name [expr {([$box xMin] + [$box xMax]) / 2}]
  puts "ECO: $name from [$flop getName] at x [format %.3f [expr {[dict get $targets $name] / double($dbu)}]] um"
}
dict set targets hint_ready [dict get $targets hint_valid]
if {[dict size $targets] != 30} {
  error "ECO: [dict size $targets] hint pins found, 30 expected"
}

# Size the new pins like the south edge pins, which place_pins put on M5
set pin_layer [[ord::get_db_tech] findLayer M5]
set pin_size ""
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[$shape getTechLayer] eq $pin_layer && [$shape yMin] == [[$block getDieArea] yMin]} {
        set pin_size [list [expr {[$shape xMax] - [$shape xMin]}] [expr {[$shape yMax] - [$shape yMin]}]]
      }
    }
  }
}
if {$pin_size eq ""} {
  error "ECO: no M5 pin on the south edge to copy"
}
lassign $pin_size pin_width pin_depth

# Keep the pins on the east half and 2 um from the corner, and skip the tracks next to the M5
# straps, so that each pin can leave straight down its own track. A wire that runs beside a
# 120 nm strap needs the spacing table's 72 nm, not the layer's 24: at 24, hint_page[10] sat one
# track from a strap, and its jog left two V4 cuts 24 nm apart.
set die [$block getDieArea]
set low [expr {([$die xMin] + [$die xMax]) / 2 + $pin_width / 2}]
set high [expr {[$die xMax] - 2 * $dbu - $pin_width / 2}]
lassign [[$block findTrackGrid $pin_layer] getGridPatternX 0] track_origin track_count track_step
set straps {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $pin_layer} {
        set width [expr {[$shape xMax] - [$shape xMin]}]
        set spacing [$pin_layer getSpacing $width [expr {[$shape yMax] - [$shape yMin]}]]
        lappend straps [list [expr {[$shape xMin] - $spacing}] [expr {[$shape xMax] + $spacing}]]
      }
    }
  }
}
set clearance [expr {$pin_width / 2}]
set free_tracks {}
for {set index 0} {$index < $track_count} {incr index} {
  set x [expr {$track_origin + $index * $track_step}]
  if {$x < $low || $x > $high} {
    continue
  }
  set clear 1
  foreach strap $straps {
    if {$x + $clearance > [lindex $strap 0] && $x - $clearance < [lindex $strap 1]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend free_tracks $index
  }
}

# Take for each pin, west to east, the free track nearest its flop that lies two tracks past the
# pin before, as place_pins spaces them
set order [lsort -integer -index 1 [lsort -index 0 [lmap {name x} $targets {list $name $x}]]]
set places {}
set last -2
foreach item $order {
  lassign $item name x
  set wanted [expr {round(($x - $track_origin) / double($track_step))}]
  set pick ""
  foreach index $free_tracks {
    if {$index < $last + 2} {
      continue
    }
    if {$pick eq "" || abs($index - $wanted) < abs($pick - $wanted)} {
      set pick $index
    } elseif {$index > $wanted} {
      break
    }
  }
  if {$pick eq ""} {
    error "ECO: no free M5 track left for $name on the north edge"
  }
  lappend places $name [expr {$track_origin + $pick * $track_step}]
  set last $pick
}

# Replace each pin's shape, and reconnect its net so that the global router sees the change
foreach {name x} $places {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $pin_layer [expr {$x - $pin_width / 2}] [expr {[$die yMax] - $pin_depth}] \
    [expr {$x + $pin_width / 2}] [$die yMax]
  $bpin setPlacementStatus PLACED
  $bterm disconnect
  $bterm connect $net
  puts "ECO: $name on M5 at x [format %.3f [expr {$x / double($dbu)}]] um, north edge"
}
set hint_nets [lmap {name x} $places {[[$block findBTerm $name] getNet] getName}]

# Find the event input and flush output endpoints that miss the new budgets by less than a
# margin. The margin covers the new wires of the changed cells, which the repair can only
# estimate.
set eco_setup_margin 10
set event_inputs [get_ports {evt*_valid evt*_addr* evt*_write}]
set flush_outputs [get_ports {flush_valid flush_page* flush_mask*}]
set event_ends {}
set flush_ends {}
foreach {direction ports list} [list -from $event_inputs event_ends -to $flush_outputs flush_ends] {
  foreach path [find_timing_paths $direction $ports -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $eco_setup_margin] {
    dict set $list [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
  }
}
puts "ECO: [dict size $event_ends] event input and [dict size $flush_ends] flush output endpoints under $eco_setup_margin ps of slack"

# Repair those alone. Every other setup path is hidden from the repair by exceptions that live
# only in this session, and the registers are held for the repair, so the tree keeps its sinks.
if {[dict size $event_ends] + [dict size $flush_ends] > 0} {
  set macro_cells [get_cells -quiet -filter "ref_name == fakeram_256x128" *]
  set macro_inputs {}
  foreach pin [get_pins -quiet -of_objects $macro_cells -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend macro_inputs $pin
    }
  }
  set repaired [concat [dict keys $event_ends] [dict keys $flush_ends]]
  set hidden {}
  foreach pin [concat [all_registers -data_pins] [all_outputs] $macro_inputs] {
    if {[get_full_name $pin] ni $repaired} {
      lappend hidden $pin
    }
  }
  set_false_path -setup -to $hidden
  if {[dict size $event_ends] > 0} {
    set event_names [lmap port $event_inputs {get_full_name $port}]
    set other_inputs {}
    foreach port [all_inputs] {
      if {[get_full_name $port] ni [concat $event_names clk ring_clk]} {
        lappend other_inputs $port
      }
    }
    set_false_path -setup -from [concat [all_registers -clock_pins] $macro_cells $other_inputs] -to [dict values $event_ends]
  }
  if {[dict size $flush_ends] > 0} {
    set_false_path -setup -from [all_inputs] -to [dict values $flush_ends]
  }
  set_dont_touch [all_registers -cells]
  report_worst_slack -max -digits 1
  repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
  unset_dont_touch [all_registers -cells]
  report_port_slack repaired
}

# Legalize the new and resized cells alone
set free [reroute_legalize $snapshot]
puts "ECO: [llength $free] new or resized cells legalized"

# Route the hint nets and every net that the edits touched, once in this session. Nets that an
# earlier session of make eco wrote to eco_reroute_nets.txt are routed again too.
set nets [lsort -unique [concat $hint_nets [reroute_changed_nets $snapshot]]]
puts "ECO: [llength $nets] nets to route again"
set route_log $build_dir/logs/6_eco_droute.log
set violations [reroute_nets_once $nets $build_dir/eco_reroute_nets.txt $report_dir/eco_drc.rpt $route_log]
puts "ECO: $violations violations left by the detailed router, log $route_log"
if {$violations > 0} {
  error "ECO: the detailed router left $violations violations, run again to route their nets too"
}

# Fill every row again and check the layout
filler_placement $fill_cells
global_connect
check_placement -verbose
set keepout [find_keepout]
check_macros $keepout $macro_halo
check_keepout_cells $keepout
check_supplies
report_area

# Write the views, the netlist without physical-only cells
write_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build_dir/6_final.v
puts "Writing $build_dir/6_final.v"

# Stream the GDS and draw the routed layout
puts "Writing $build_dir/6_final.gds, log $build_dir/logs/6_final_gds.log"
exec $::env(PYTHON_EXE) flow/scripts/stream_gds.py $build_dir/6_final.def $build_dir/6_final.gds \
  $platform_dir/KLayout/asap7.lyt $top {*}[lef_files $vt_list $macros] -- {*}[gds_files $vt_list] \
  >& $build_dir/logs/6_final_gds.log
puts "Drawing $build_dir/6_final.png, log $build_dir/logs/6_final_image.log"
exec $::env(PYTHON_EXE) flow/scripts/layout_image.py $build_dir/6_final.def $build_dir/6_final.png \
  {*}[lef_files $vt_list $macros] >& $build_dir/logs/6_final_image.log
