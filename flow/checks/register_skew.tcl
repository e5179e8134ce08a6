# Register skew at SS

source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/dlt/setup.tcl

# The Clocking section of the specification derives the target from the hold budget of a scan hop
set skew_target 35.0
if {[info exists ::env(DLT_SKEW_TARGET)] && $::env(DLT_SKEW_TARGET) ne ""} {
  set skew_target $::env(DLT_SKEW_TARGET)
}

foreach name {DLT_ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "register skew: FAIL, $name is not set"
    exit 1
  }
}
set odb_file $::env(DLT_ODB)
set spef_file [expr {[info exists ::env(DLT_SPEF)] ? $::env(DLT_SPEF) : ""}]
foreach file [list $odb_file {*}$spef_file] {
  if {![file isfile $file]} {
    puts "register skew: FAIL, $file not found"
    exit 1
  }
}

# Read the slow corner, the block and its parasitics
puts "register skew: $odb_file at SS"
read_platform SS $vt_list $macros
read_db $odb_file
set_platform_rc
if {$spef_file ne ""} {
  puts "register skew: reading $spef_file"
  read_spef $spef_file
} else {
  puts "register skew: no SPEF given, wires estimated from placement, clock wires on M5"
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Read the constraints after the parasitics, as sign-off does
set ::clock_tree_built 1
load_constraints $sdc_files $build_dir/logs/register_skew
set_derates $ocv_derate $macros $macro_derate

# Collect the late arrival at every clk register, the macros left out
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property [get_lib_cells -of_objects $cell] name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    puts "register skew: FAIL, [get_full_name $pin] has no clock arrival"
    exit 1
  }
  lappend arrivals [list [get_full_name $pin] $arrival]
}
if {[llength $arrivals] < 1000} {
  puts "register skew: FAIL, only [llength $arrivals] clk registers found"
  exit 1
}

# Report the spread and the registers at both ends
set arrivals [lsort -real -index 1 $arrivals]
set count [llength $arrivals]
lassign [lindex $arrivals 0] early_pin early
lassign [lindex $arrivals end] late_pin late
set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / $count}]
set skew [expr {$late - $early}]
puts [format "register skew: %d clk registers, arrival at SS from %.1f to %.1f ps, mean %.1f ps" $count $early $late $mean]
puts [format "register skew: earliest %s, latest %s" $early_pin $late_pin]
set over 0
foreach item $arrivals {
  if {[lindex $item 1] - $early > $skew_target} {
    incr over
  }
}
if {$skew > $skew_target} {
  puts [format "register skew: FAIL, %.1f ps against the %.1f ps target, %d registers more than the target after the earliest" \
    $skew $skew_target $over]
  exit 1
}
puts [format "register skew: PASS, %.1f ps against the %.1f ps target" $skew $skew_target]
