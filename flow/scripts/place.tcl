# Placement

source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/lib/checks.tcl
source flow/dlt/setup.tcl
set_thread_count $threads

read_platform $setup_corner $vt_list $macros
read_db $build_dir/2_floorplan.odb
set_platform_rc
set_dont_use $dont_use

load_constraints $sdc_files $build_dir/logs
set_derates $ocv_derate $macros $macro_derate
check_constraints $report_dir/place_check_setup.rpt

# Place globally
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# Add the spare groups among the placed logic, ahead of scan so that no spare joins a chain
source flow/scripts/spares.tcl

# Stitch the chains by location and rebuild the scan enable as a tree
source flow/scripts/scan_stitch.tcl
source flow/scripts/scan_enable.tcl
source flow/dlt/port_flops.tcl

# Buffer the ports and repair slew, load and fanout
buffer_ports
estimate_parasitics -placement
repair_design
check_constraints $report_dir/place_stitched_check_setup.rpt

# Legalize. optimize_mirroring is left out, because its result follows the order of cells in
# memory and changed with the length of the build path (runs rep-1 to rep-8).
detailed_placement

# Connect the supplies of buffers added by timing-driven placement
global_connect

# Check
check_placement -verbose
set keepout [find_keepout]
check_macros $keepout $macro_halo
check_keepout_cells $keepout
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
report_area

write_stage 3_place
write_def $build_dir/3_place.def

# Report timing
estimate_parasitics -placement
report_stage_timing place $report_dir

# Report both halves of each bank's merge loop
set registers {}
foreach cell [all_registers -cells] {
  if {[regexp {(?:u_bank_|g_bank\\?\[)([0-9]+)\\?\]?[./](?:.*[./])?(wd_q|rd_q)} [get_full_name $cell] -> bank kind]} {
    dict lappend registers $bank,$kind $cell
  }
}
if {[dict size $registers] == 0} {
  error "no wd_q or rd_q registers found"
}
set report $report_dir/merge_loop.rpt
file delete $report
set banks [lsort -integer -unique [lmap key [dict keys $registers] {lindex [split $key ,] 0}]]
foreach bank $banks {
  set wd [dict get $registers $bank,wd_q]
  set rd [dict get $registers $bank,rd_q]
  foreach {from to label} [list $wd $rd "wd_q to rd_q" $rd $wd "rd_q to wd_q"] {
    set path [lindex [find_timing_paths -from $from -to $to -path_delay max] 0]
    set slack [expr {$path eq "" ? "none" : [sta::format_time [$path slack] 1]}]
    puts "Bank $bank merge loop, $label: slack $slack ps"
    report_checks -from $from -to $to -path_delay max -fields {fanout cap slew} -digits 1 >> $report
  }
}

# Draw the placed layout
file mkdir runs
puts "Drawing runs/place.png, log $build_dir/logs/3_place_image.log"
exec $::env(PYTHON_EXE) flow/scripts/layout_image.py $build_dir/3_place.def runs/place.png \
  {*}[lef_files $vt_list $macros] >& $build_dir/logs/3_place_image.log
