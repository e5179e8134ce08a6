# Global routing

source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/lib/checks.tcl
source flow/dlt/setup.tcl
set_thread_count $threads

read_corners $setup_corner $hold_corner $vt_list $macros
read_db $build_dir/4_cts.odb
set_platform_rc
set_dont_use $dont_use

# Route globally on M2 to M7, with M8 and M9 left to the supply mesh
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
# Global routing stops with an error while any edge overflows, so keep that database for the
# congestion map before stopping
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose} message]} {
  write_stage 5_1_grt_congested
  error "global routing: $message"
}

# Read the constraints once the routed wires are estimated. The port budgets count from the
# register nearest the mean clock arrival, which the SDC picks on the parasitics it finds.
estimate_parasitics -global_routing
set ::clock_tree_built 1
load_constraints $sdc_files $build_dir/logs
set_derates $ocv_derate $macros $macro_derate
check_constraints $report_dir/route_check_setup.rpt
report_corner_slack groute

# Repair what the routed wires changed, then route the changes. Two rounds, because routing the
# repaired nets again moves their wires once more.
foreach round {1 2} {
  global_route -start_incremental
  repair_design -slew_margin 20
  repair_timing -setup -setup_margin $routed_setup_margin
  unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
  repair_timing -hold -hold_margin $routed_hold_margin -max_buffer_percent 30
  set_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
  detailed_placement
  if {[catch {global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt} message]} {
    write_stage 5_1_grt_congested
    error "global routing after repair: $message"
  }
  estimate_parasitics -global_routing
  report_corner_slack "groute round $round"
}
estimate_parasitics -global_routing
report_stage_timing groute $report_dir
report_corner_slack groute

write_stage 5_1_grt
