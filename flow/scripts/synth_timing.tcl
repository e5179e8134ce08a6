# Synthesis timing

source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/dlt/setup.tcl
set_thread_count $threads

read_platform $setup_corner $vt_list $macros
read_verilog $build_dir/1_synth.v
link_design $top

load_constraints $sdc_files $build_dir/logs
set_derates $ocv_derate $macros $macro_derate
check_constraints $report_dir/synth_check_setup.rpt
report_stage_timing synth $report_dir
