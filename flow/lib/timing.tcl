# Timing setup and reports

# Read the constraints and stop on any message from the SDC reader, because
# a pattern that matches nothing otherwise passes with a warning only. The flow leaves scan_en
# free, so that shift paths through the clock gates stay timed. A session that times a mode as
# sign-off does passes scan_free 0, which lets the mode's SDC hold scan_en.
proc load_constraints {sdc_files log_dir {scan_free 1}} {
  if {[llength $sdc_files] == 0} {
    error "no SDC files"
  }
  file mkdir $log_dir
  set ::flow_scan_free $scan_free
  foreach sdc $sdc_files {
    if {![file isfile $sdc]} {
      error "missing SDC $sdc"
    }
    set log $log_dir/sdc_[file rootname [file tail $sdc]].log
    puts "Reading $sdc"
    tee -file $log [list read_sdc $sdc]
    set channel [open $log r]
    set messages [regexp -all -inline -line {^.*(?:STA|ORD)-[0-9]+.*$} [read $channel]]
    close $channel
    if {[llength $messages] > 0} {
      error "$sdc: [llength $messages] reader messages, first: [lindex $messages 0]"
    }
  }
}

# Apply OCV on cells and nets, and the wider derate on typical-only macros
proc set_derates {ocv macros macro_derate} {
  set_timing_derate -early [expr {1.0 - $ocv}] -cell_delay
  set_timing_derate -late [expr {1.0 + $ocv}] -cell_delay
  set_timing_derate -early [expr {1.0 - $ocv}] -net_delay
  set_timing_derate -late [expr {1.0 + $ocv}] -net_delay
  foreach macro $macros {
    set cells [get_lib_cells */$macro]
    set_timing_derate -early [expr {1.0 - $macro_derate}] -cell_delay $cells
    set_timing_derate -late [expr {1.0 + $macro_derate}] -cell_delay $cells
  }
}

# Fail on any finding of check_setup, unconstrained endpoints included
proc check_constraints {report} {
  check_setup -verbose > $report
  set channel [open $report r]
  set findings [string trim [read $channel]]
  close $channel
  if {$findings ne ""} {
    error "check_setup findings in $report:\n[join [lrange [split $findings \n] 0 9] \n]"
  }
  puts "check_setup clean"
}

proc report_stage_timing {stage report_dir} {
  file mkdir $report_dir
  set report $report_dir/${stage}_timing.rpt
  puts "Writing $report"
  set fields {slew cap input_pins fanout}
  report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
    -fields $fields -digits 1 > $report
  report_tns -digits 1 >> $report
  report_worst_slack -max -digits 1 >> $report

  # Register to register, apart from port budgets
  set launch [all_registers -clock_pins]
  set capture [all_registers -data_pins]
  report_checks -path_delay max -from $launch -to $capture -group_path_count 5 \
    -fields $fields -digits 1 >> $report
  report_checks -path_delay min -sort_by_slack -group_path_count 3 -digits 1 >> $report

  set wns [sta::format_time [sta::worst_slack_cmd max] 1]
  set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack -from $launch -to $capture] 0]
  set internal [expr {$path eq "" ? "none" : [sta::format_time [$path slack] 1]}]
  puts "Timing at $stage: WNS $wns ps, TNS $tns ps, register to register $internal ps"
}

# Worst setup and hold slack at each corner
proc report_corner_slack {stage} {
  foreach scene {slow fast} {
    set figures {}
    foreach {delay label} {max setup min hold} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0]
      lappend figures $label [expr {$path eq "" ? "none" : [sta::format_time [$path slack] 1]}]
    }
    puts "Timing at $stage, $scene corner: setup WNS [dict get $figures setup] ps, hold WNS [dict get $figures hold] ps"
  }
}

# Find the registers on port paths. The scan ports count too, because the scan flops' scan
# input checks hold even while scan_en is held at 0.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk ring_clk scan_en}} {
      lappend inputs $port
    }
  }
  set found {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$cell ne ""} {
      dict set found [get_full_name $cell] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$cell ne ""} {
      dict set found [get_full_name $cell] 1
    }
  }
  return [dict keys $found]
}
