# Final database, netlist and reports

source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/lib/checks.tcl
source flow/dlt/setup.tcl
set_thread_count $threads

read_corners $setup_corner $hold_corner $vt_list $macros
read_db $build_dir/5_3_fix.odb
set_platform_rc

# Check the layout
global_connect
check_placement -verbose
set keepout [find_keepout]
check_macros $keepout $macro_halo
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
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
puts "Drawing runs/route.png, log $build_dir/logs/6_final_image.log"
exec $::env(PYTHON_EXE) flow/scripts/layout_image.py $build_dir/6_final.def runs/route.png \
  {*}[lef_files $vt_list $macros] >& $build_dir/logs/6_final_image.log

# Extract once and read the result into each corner, since a single read leaves fast-corner hold off
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach scene {slow fast} {
  read_spef -corner $scene $build_dir/6_final.spef
}

# Read the constraints on the extracted wires, as sign-off does, so that the port budgets count
# from the same reference register
set ::clock_tree_built 1
load_constraints $sdc_files $build_dir/logs
set_derates $ocv_derate $macros $macro_derate
check_constraints $report_dir/final_check_setup.rpt

# Report timing
report_stage_timing final $report_dir
report_corner_slack final
foreach {scene delay} {slow max slow min fast min fast max} {
  set report $report_dir/final_${scene}_$delay.rpt
  puts "Writing $report"
  report_checks -path_delay $delay -scenes $scene -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $report
}
source flow/scripts/clock_report.tcl
