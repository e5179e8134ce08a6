# Final timing in sign-off's modes

source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/dlt/setup.tcl
set_thread_count $threads

set odb_file $build_dir/6_final.odb
set spef_file $build_dir/6_final.spef
if {[info exists ::env(DLT_ODB)] && $::env(DLT_ODB) ne ""} {
  set odb_file $::env(DLT_ODB)
  set spef_file $::env(DLT_SPEF)
}
foreach file [list $odb_file $spef_file] {
  if {![file isfile $file]} {
    error "final modes: $file not found"
  }
}
file mkdir $report_dir

# Run each mode at each corner in a session of its own, as sign-off does
if {![info exists ::env(DLT_MODE)]} {
  set summary $report_dir/final_modes.rpt
  set channel [open $summary w]
  foreach mode {func shift} {
    foreach corner {SS FF} {
      set log $build_dir/logs/final_modes_${mode}_$corner.log
      puts "Running mode $mode at $corner, log $log"
      set ::env(DLT_MODE) $mode
      set ::env(DLT_CORNER) $corner
      if {[catch {exec openroad -no_splash -exit flow/scripts/final_modes.tcl >& $log}]} {
        close $channel
        error "final modes: the $mode $corner session failed, see $log"
      }
      set lines [regexp -all -inline -line {^final modes: .*$} [exec cat $log]]
      if {[llength $lines] == 0} {
        close $channel
        error "final modes: the $mode $corner session printed no result, see $log"
      }
      foreach line $lines {
        puts $line
        puts $channel $line
      }
    }
  }
  close $channel
  unset ::env(DLT_MODE) ::env(DLT_CORNER)
  puts "Writing $summary"
  exit 0
}

# Read one corner, the block, its parasitics, then the mode's constraints with scan_en held
set mode $::env(DLT_MODE)
set corner $::env(DLT_CORNER)
read_platform $corner $vt_list $macros
read_db $odb_file
set_platform_rc
read_spef $spef_file
set ::clock_tree_built 1
load_constraints [lsort [glob constraints/$mode/*.sdc]] $build_dir/logs/final_modes_$mode 0

# Name the reference pins that the port budgets count from
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "final modes: $mode $corner reference $clock $pin"
}

# Report the worst setup and hold, each with its path
foreach {delay label} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  if {$path eq ""} {
    puts "final modes: $mode $corner $label none"
    continue
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [sta::format_time [$path slack] 2]
  puts "final modes: $mode $corner $label $slack ps from $start to $end"
  report_checks -path_delay $delay -digits 2 -fields {slew cap fanout} \
    > $report_dir/final_modes_${mode}_${corner}_$label.rpt
}
