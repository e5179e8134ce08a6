# Shift timing with scan_en free

source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/dlt/setup.tcl

foreach name {DLT_ODB DLT_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "shift timing: FAIL, $name is not set"
    exit 1
  }
}
set odb_file $::env(DLT_ODB)
set corner $::env(DLT_CORNER)
set spef_file [expr {[info exists ::env(DLT_SPEF)] ? $::env(DLT_SPEF) : ""}]
foreach file [list $odb_file {*}$spef_file] {
  if {![file isfile $file]} {
    puts "shift timing: FAIL, $file not found"
    exit 1
  }
}

# Read one corner, the block and its parasitics
puts "shift timing: $odb_file at $corner"
read_platform $corner $vt_list $macros
read_db $odb_file
set_platform_rc
if {$spef_file ne ""} {
  puts "shift timing: reading $spef_file"
  read_spef $spef_file
} else {
  puts "shift timing: no SPEF given, wires estimated from placement, clock wires on M5"
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Read the constraints after the parasitics, as sign-off does
set ::clock_tree_built 1
load_constraints [lsort [glob constraints/shift/*.sdc]] $build_dir/logs/shift_timing_$corner
set_derates $ocv_derate $macros $macro_derate

# Every scan flop must be clocked
set clocked {}
foreach clock {clk ring_clk} {
  foreach cell [all_registers -cells -clock $clock] {
    dict set clocked [get_full_name $cell] 1
  }
}
set unclocked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $clocked [string map {\\ {}} [$inst getName]]]} {
    lappend unclocked [$inst getName]
  }
}
puts "shift timing: [dict size $clocked] clocked registers, [llength $unclocked] scan flops without a clock"

# Count setup and hold violations
set failures [llength $unclocked]
foreach {delay label} {max setup min hold} {
  # A later search frees the paths of an earlier one, so read each list before the next
  set worst [find_timing_paths -path_delay $delay -sort_by_slack]
  set slack [expr {[llength $worst] ? [sta::format_time [[lindex $worst 0] slack] 1] : "none"}]
  set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  puts "shift timing: $label worst slack $slack ps, [llength $paths] violating endpoints"
  foreach path [lrange $paths 0 9] {
    puts "  [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]] [sta::format_time [$path slack] 1] ps"
  }
  incr failures [llength $paths]
  if {$slack eq "none"} {
    puts "shift timing: no $label path found"
    incr failures
  }
}

if {$failures > 0} {
  puts "shift timing: FAIL at $corner"
  exit 1
}
puts "shift timing: PASS at $corner"
exit 0
