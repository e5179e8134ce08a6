# Deneb-DLT pins

# Edges follow the data flow: events in at the west, flush and hint out at the east, ring and scan at the south
set middle_low [expr {$south_top - 10.0}]
set middle_high [expr {$north_bottom + 10.0}]
set pin_groups [list \
  events {evt* clk rst_n} "left:$middle_low-$middle_high" \
  flush {flush*} "right:$middle_low-$middle_high" \
  hint {hint*} "right:[expr {$die_height - 25.0}]-[expr {$die_height - 2.0}]" \
  ring {ring_* scan_*} "bottom:[expr {$core_x0 + 2.0}]-[expr {$west_dirty_a - 2.0}]" \
]

# Sort every port into exactly one group
set group_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set found {}
  foreach {group patterns region} $pin_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $group
        break
      }
    }
  }
  if {[llength $found] != 1} {
    error "port $name matches [llength $found] pin groups"
  }
  dict lappend group_pins [lindex $found 0] $name
}

foreach {group patterns region} $pin_groups {
  if {![dict exists $group_pins $group]} {
    error "pin group $group matches no port"
  }
  set names [dict get $group_pins $group]
  puts "Pins: [llength $names] $group pins on $region"
  set_io_pin_constraint -pin_names $names -region $region
}

# Keep the north edge above the east strip free for the hint pins of the ECO
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -corner_avoidance 2 -exclude "top:$east_strip_x-$die_width"
