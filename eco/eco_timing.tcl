# I/O ECO extraction and timing

source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/dlt/setup.tcl
source eco/eco_lib.tcl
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
check_constraints $report_dir/eco_check_setup.rpt

# Report timing
report_stage_timing eco $report_dir
report_corner_slack eco
report_port_slack eco
foreach {scene delay} {slow max slow min fast min fast max} {
  set report $report_dir/eco_${scene}_$delay.rpt
  puts "Writing $report"
  report_checks -path_delay $delay -scenes $scene -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $report
}
