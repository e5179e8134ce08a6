# Metal revision extraction and timing

source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/dlt/setup.tcl
set_thread_count $threads

read_corners $setup_corner $hold_corner $vt_list $macros
read_db $build_dir/6_final.odb
set_platform_rc

# Extract once and read the result into each corner, then the constraints on those wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach scene {slow fast} {
  read_spef -corner $scene $build_dir/6_final.spef
}
set ::clock_tree_built 1
load_constraints $sdc_files $build_dir/logs
set_derates $ocv_derate $macros $macro_derate
check_constraints $report_dir/metal_check_setup.rpt

# Report timing
report_stage_timing metal $report_dir
report_corner_slack metal
foreach {scene delay} {slow max slow min fast min fast max} {
  set report $report_dir/metal_${scene}_$delay.rpt
  puts "Writing $report"
  report_checks -path_delay $delay -scenes $scene -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $report
}

# Worst paths through each new net, at SS and FF, setup and hold
set nets [get_nets -quiet metal_*]
if {[llength $nets] == 0} {
  error "metal timing: no metal_* net in $build_dir/6_final.odb"
}
set report $report_dir/metal_gates.rpt
set channel [open $report w]
puts $channel "# Worst slack through each net of the metal ECO, written by eco/metal_timing.tcl (ps)"
puts $channel [format "%-22s %10s %10s %10s %10s" net "SS setup" "SS hold" "FF setup" "FF hold"]
set worst {}
foreach net [lsort [lmap net $nets {get_full_name $net}]] {
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  set figures {}
  foreach {scene delay} {slow max slow min fast max fast min} {
    set path [lindex [find_timing_paths -through $driver -path_delay $delay -scenes $scene] 0]
    if {$path eq ""} {
      lappend figures none
      continue
    }
    set slack [expr {[$path slack] * 1e12}]
    lappend figures [format %.1f $slack]
    if {![dict exists $worst $scene.$delay] || $slack < [dict get $worst $scene.$delay]} {
      dict set worst $scene.$delay $slack
    }
  }
  puts $channel [format "%-22s %10s %10s %10s %10s" $net {*}$figures]
}
close $channel
foreach {scene delay label} {slow max "SS setup" slow min "SS hold" fast max "FF setup" fast min "FF hold"} {
  if {![dict exists $worst $scene.$delay]} {
    error "metal timing: no $label path through the new gates"
  }
  puts [format "metal timing: worst %s slack through the new gates %.1f ps" $label [dict get $worst $scene.$delay]]
}
puts "metal timing: every new net in $report"
