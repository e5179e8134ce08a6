# Timing repair on the routed block

source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/lib/checks.tcl
source flow/lib/reroute.tcl
source flow/dlt/setup.tcl
source flow/dlt/skew_trim.tcl
set_thread_count $threads
set start_time [clock seconds]

# Sign-off allows 320 ps of data slew, the Liberty limit, and sees up to 366 ps where the flow's
# estimate stayed under it, so repair aims 10% below the limit.
set fix_slew_margin 10

# Repair setup to the release's 30 ps with room for the few picoseconds that routing the
# changed nets again moves it. Run fix-9 reached +36.2 ps from +8.5 ps with this margin on the
# routed block of release 1.2, by resizing 13 cells.
set fix_setup_margin 35

# Register skew trim: the early leaves are delayed until the spread at SS reads no more than
# 46 ps on the extracted wires. Release 1.2 reached 51.4 ps, and routing every wire again in this
# stage moved register arrivals by up to 4.5 ps in run signoff-10 (standard deviation 0.6 ps,
# the routed block against the repaired one). The core configuration copy keeps its clock, since
# the metal revision's hint gate starts there with the least setup slack of that revision.
set skew_trim_target 46.0
set skew_trim_guard 3.0
set skew_trim_cell BUFx2_ASAP7_75t_L
set skew_trim_keep {u_cfg_cross.copy*}

read_corners $setup_corner $hold_corner $vt_list $macros
read_db $build_dir/5_route.odb
set_platform_rc
set_dont_use $dont_use

file mkdir $report_dir

# Extract the routed wires and read them into both corners, then the constraints, so that the
# port reference register is picked on the extracted wires as in sign-off
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
foreach scene {slow fast} {
  read_spef -corner $scene $build_dir/5_route.spef
}
set ::clock_tree_built 1
load_constraints $sdc_files $build_dir/logs
set_derates $ocv_derate $macros $macro_derate
report_corner_slack route
report_check_types -max_slew -digits 1
puts "Slew: [sta::max_slew_violation_count] pins over their limit before the repair"

# Note the cells and nets, and let the global router follow the edits
remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
set before [reroute_snapshot]
global_route -start_incremental

# Delay the early leaves, then read the extracted wires again, so that every net that kept its
# pins has its wires back in the timing. The moved leaf pins are named in STA-1651 warnings.
skew_trim $skew_trim_target $skew_trim_guard $skew_trim_cell $fix_setup_margin $skew_trim_keep
foreach scene {slow fast} {
  read_spef -corner $scene $build_dir/5_route.spef
}
report_corner_slack trim

# Repair slew, setup at SS and hold at both corners on the extracted wires
repair_design -slew_margin $fix_slew_margin
# Repair setup by sizing alone. Buffering builds trees from the global routes, which stopped run
# fix-10 with RSZ-0074 on a net whose route reached one of its six pins.
repair_timing -setup -setup_margin $fix_setup_margin -skip_buffering -skip_gate_cloning
unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
set_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]

# Legalize only the new and resized cells, then route every net they changed
set moved [reroute_legalize $before]
set changed [reroute_changed_nets $before]
set block [ord::get_db_block]
set added 0
foreach name $moved {
  if {![dict exists [dict get $before cells] $name]} {
    incr added
  }
}
puts "Fix: $added cells added, [expr {[llength $moved] - $added}] resized, [llength $changed] nets to route again"
# Every signal wire is routed again, since detailed_route here also routes the nets whose wires
# it keeps (run fix-2 stopped in its first pass with 1.5 million violations and a crash).
set violations [reroute_nets $changed $report_dir/fix_drc.rpt $build_dir/logs/5_3_fix_droute.log 1]
puts "Fix: $violations violations left by the detailed router, listed in $report_dir/fix_drc.rpt"
if {$violations > 0} {
  write_stage 5_3_fix_drc
  error "detailed routing left $violations violations, listed in $report_dir/fix_drc.rpt"
}

# Fill every row again
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

write_stage 5_3_fix

# Report on the new wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_fix.spef
foreach scene {slow fast} {
  read_spef -corner $scene $build_dir/5_3_fix.spef
}
report_corner_slack fix
report_check_types -max_slew -digits 1
puts "Slew: [sta::max_slew_violation_count] pins over their limit after the repair"
puts [format "Fix: stage took %.1f minutes" [expr {([clock seconds] - $start_time) / 60.0}]]
