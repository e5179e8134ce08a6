# Clock tree

source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/lib/checks.tcl
source flow/dlt/setup.tcl
set_thread_count $threads

read_corners $setup_corner $hold_corner $vt_list $macros
read_db $build_dir/3_place.odb
set_platform_rc
set_dont_use $dont_use

load_constraints $sdc_files $build_dir/logs
set_derates $ocv_derate $macros $macro_derate
check_constraints $report_dir/cts_check_setup.rpt

# Build the trees
source flow/dlt/clock.tcl

# Reorder the scan chains by leaf, so that hops share a clock net before hold repair
source flow/scripts/scan_reorder.tcl
write_stage 4_1_tree

# Read the constraints again on the tree's estimated wires, so that port budgets count from the
# register that sign-off would pick on the same parasitics
set ::clock_tree_built 1
estimate_parasitics -placement
load_constraints $sdc_files $build_dir/logs
set_derates $ocv_derate $macros $macro_derate
report_corner_slack tree

# Repair setup at the slow corner and hold at both
repair_timing -setup
unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
set_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
detailed_placement
global_connect

# Check
check_placement -verbose
set keepout [find_keepout]
check_macros $keepout $macro_halo
check_keepout_cells $keepout
check_supplies
check_constraints $report_dir/cts_check_setup.rpt
report_area

write_stage 4_cts

# Report timing and the trees
estimate_parasitics -placement
report_stage_timing cts $report_dir
report_corner_slack cts
source flow/scripts/clock_report.tcl
