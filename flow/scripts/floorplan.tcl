# Floorplan

source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/lib/checks.tcl
source flow/dlt/setup.tcl
set_thread_count $threads

read_platform $setup_corner $vt_list $macros
read_verilog $build_dir/1_synth.v
link_design $top
set_dont_use $dont_use

source flow/scripts/scan_swap.tcl
source flow/dlt/floorplan.tcl
source flow/dlt/pins.tcl
source flow/dlt/pdn.tcl

check_macros $keepout $macro_halo
check_keepout_cells $keepout
check_taps
check_supplies
report_area

write_stage 2_floorplan

load_constraints $sdc_files $build_dir/logs
set_derates $ocv_derate $macros $macro_derate
check_constraints $report_dir/floorplan_check_setup.rpt
report_stage_timing floorplan $report_dir
