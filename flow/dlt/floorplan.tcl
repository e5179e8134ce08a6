# Deneb-DLT floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

set site_width 0.054
set row_height 0.27
set m4_pitch 0.048
set macro_width 16.72
set macro_height 84.0

set utilization 0.52
set aspect 1.25
set core_margin 3.24
set keepout_size 25.0
set tag_channel 20.0
set east_dirty_channel 22.0
set min_strip 10.0

# Measure the netlist after the scan swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the outline, with taps estimated at two end caps and one tap per 25 um in every row
set tap_area [expr {0.108 * $row_height}]
set tap_estimate 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_target [expr {($cell_area + $macro_area + $tap_estimate) / $utilization}]
  set a $aspect
  set m $core_margin
  set b [expr {2.0 * $m * ($a + 1.0)}]
  set die_height [expr {($b + sqrt($b * $b - 4.0 * $a * (4.0 * $m * $m - $core_target))) / (2.0 * $a)}]
  set core_width [expr {$a * $die_height - 2.0 * $m}]
  set rows [expr {($die_height - 2.0 * $m) / $row_height}]
  set tap_estimate [expr {$rows * (2.0 + $core_width / 25.0) * $tap_area}]
}
set row_count [expr {round($rows)}]

# Find a macro row origin whose M4 pins land on tracks (residue 0 for N and FN, half a pitch for S and FS)
proc on_track {y residue} {
  set offset [expr {fmod($y - $residue + 100.0 * $::m4_pitch, $::m4_pitch)}]
  return [expr {$offset < 1e-6 || $::m4_pitch - $offset < 1e-6}]
}
proc macro_row {core_y0 limit residue direction} {
  set k [expr {$direction > 0 ? int(ceil(($limit - $core_y0) / $::row_height - 1e-9)) : int(floor(($limit - $core_y0) / $::row_height + 1e-9))}]
  for {set step 0} {$step < 16} {incr step} {
    set y [expr {$core_y0 + $k * $::row_height}]
    if {[on_track $y $residue]} {
      return [format %.3f $y]
    }
    incr k $direction
  }
  error "no on-track row for a macro near $limit"
}

# Pick the row count near the target that leaves the north band flush with the core edge
set core_y0 $core_margin
set best_gap 1e9
for {set count [expr {$row_count - 4}]} {$count <= $row_count + 4} {incr count} {
  set top [expr {$core_y0 + $count * $row_height}]
  set y [macro_row $core_y0 [expr {$top - $macro_height}] 0.0 -1]
  set gap [expr {$top - $macro_height - $y + 0.001 * abs($count - $row_count)}]
  if {$gap < $best_gap} {
    set best_gap $gap
    set best_count $count
  }
}
set row_count $best_count
set core_height [expr {$row_count * $row_height}]
set die_height [expr {$core_height + 2.0 * $core_margin}]
set core_width [expr {round(($aspect * $die_height - 2.0 * $core_margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $core_margin}]
set core_x0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, taps about %.0f um2" $cell_area $macro_area $tap_estimate]
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows" \
  $die_width $die_height $core_width $core_height $row_count]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Keep-out for the process and voltage monitor
set keepout_x0 [format %.3f [expr {$die_width / 3.0 - $keepout_size / 2.0}]]
set keepout_y0 [format %.3f [expr {$die_height / 2.0 - $keepout_size / 2.0}]]
set keepout_x1 [expr {$keepout_x0 + $keepout_size}]
set keepout_y1 [expr {$keepout_y0 + $keepout_size}]
set keepout [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
set blockage [odb::dbBlockage_create $block [dbu $keepout_x0] [dbu $keepout_y0] [dbu $keepout_x1] [dbu $keepout_y1]]
foreach layer {M1 M2 M3} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [dbu $keepout_x0] [dbu $keepout_y0] [dbu $keepout_x1] [dbu $keepout_y1]
}
puts "Floorplan: keep-out $keepout"

# Find the SRAMs by bank and role
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {(?:u_bank_|g_bank\\?\[)([0-9]+)\\?\]?[./](?:.*[./])?u_sram_(tag|dirty_a|dirty_b)[./]} $name -> bank role]} {
    error "SRAM $name has no bank and role in its name"
  }
  if {[dict exists $srams $bank $role]} {
    error "bank $bank has two $role SRAMs"
  }
  dict set srams $bank $role $name
}

# Columns from west to east, on the site grid
proc site_floor {x} {
  return [format %.3f [expr {$::core_x0 + floor(($x - $::core_x0) / $::site_width + 1e-9) * $::site_width}]]
}
proc site_ceil {x} {
  return [format %.3f [expr {$::core_x0 + ceil(($x - $::core_x0) / $::site_width - 1e-9) * $::site_width}]]
}
set west_dirty_a [site_floor [expr {$keepout_x0 - $macro_halo - $macro_width}]]
set west_dirty_b [site_ceil [expr {$keepout_x1 + $macro_halo}]]
set west_tag [site_ceil [expr {$west_dirty_b + $macro_width}]]
set east_tag [site_ceil [expr {$west_tag + $macro_width + $tag_channel}]]
set east_dirty_a [site_ceil [expr {$east_tag + $macro_width}]]
set east_dirty_b [site_ceil [expr {$east_dirty_a + $macro_width + $east_dirty_channel}]]
set west_strip [expr {$west_dirty_a - $core_x0}]
set east_strip_x [expr {$east_dirty_b + $macro_width}]
set east_strip [expr {$core_x1 - $east_strip_x}]
puts [format "Floorplan: west strip %.2f um, west dirty channel %.2f um, east strip %.2f um" \
  $west_strip [expr {$west_dirty_b - $west_dirty_a - $macro_width}] $east_strip]
if {$west_strip < $min_strip || $east_strip < $min_strip} {
  error "the macro bands do not fit the core width"
}

# Bands flush with the north and south core edges
set north_y [macro_row $core_y0 [expr {$core_y1 - $macro_height}] 0.0 -1]
set south_y [macro_row $core_y0 $core_y0 [expr {$m4_pitch / 2.0}] 1]
set north_bottom $north_y
set south_top [expr {$south_y + $macro_height}]
if {$north_bottom - $south_top < $macro_halo * 2.0} {
  error "the macro bands overlap: south top $south_top, north bottom $north_bottom"
}

# Pins face their channel: N or FS faces west, FN or S faces east
set columns {
  west {dirty_a west_dirty_a east dirty_b west_dirty_b west tag west_tag east}
  east {tag east_tag west dirty_a east_dirty_a east dirty_b east_dirty_b west}
}
set bank_places {0 {north west} 1 {north east} 2 {south west} 3 {south east}}
set orients {north {west R0 east MY} south {west MX east R180}}
dict for {bank roles} $srams {
  if {![dict exists $bank_places $bank]} {
    error "no place for bank $bank"
  }
  lassign [dict get $bank_places $bank] band side
  set y [expr {$band eq "north" ? $north_y : $south_y}]
  foreach {role column facing} [dict get $columns $side] {
    if {![dict exists $roles $role]} {
      error "bank $bank has no $role SRAM"
    }
    set name [dict get $roles $role]
    set orient [dict get $orients $band $facing]
    set x [set $column]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    puts "Floorplan: $name at $x $y $orient"
  }
}

# Split the rows at the keep-out, which cut_rows leaves whole
set keepout_dbu [lmap value $keepout {dbu $value}]
lassign $keepout_dbu kx0 ky0 kx1 ky1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $ky0 || [$box yMin] >= $ky1 || [$box xMax] <= $kx0 || [$box xMin] >= $kx1} {
    continue
  }
  set site [$row getSite]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orient [$row getOrient]
  set sites [$row getSiteCount]
  odb::dbRow_destroy $row
  set left [expr {($kx0 - $x) / $spacing}]
  set right_start [expr {($kx1 - $x + $spacing - 1) / $spacing}]
  if {$left > 0} {
    odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $left $spacing
  }
  if {$right_start < $sites} {
    odb::dbRow_create $block ${name}_east $site [expr {$x + $right_start * $spacing}] $y $orient \
      HORIZONTAL [expr {$sites - $right_start}] $spacing
  }
}

# Cut rows around the macros, then add taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
