# Port paths at the I/O ECO's budgets

source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/dlt/setup.tcl

foreach name {DLT_ODB DLT_SPEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "eco budget: FAIL, $name is not set or names no file"
    exit 1
  }
}
set event_budget [expr {[info exists ::env(DLT_EVENT_PS)] ? $::env(DLT_EVENT_PS) : 500}]
set flush_budget [expr {[info exists ::env(DLT_FLUSH_PS)] ? $::env(DLT_FLUSH_PS) : 500}]

# Read the routed block at SS
puts "eco budget: $::env(DLT_ODB) at $setup_corner, event inputs $event_budget ps, flush outputs $flush_budget ps"
read_platform $setup_corner $vt_list $macros
read_db $::env(DLT_ODB)
set_platform_rc
read_spef $::env(DLT_SPEF)
set ::clock_tree_built 1
load_constraints $sdc_files $build_dir/logs/eco_budget
set_derates $ocv_derate $macros $macro_derate

# Raise the two budgets as the ECO will
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max $event_budget [get_ports {evt*_valid evt*_addr* evt*_write}]
set_output_delay {*}$core_edge -max $flush_budget [get_ports {flush_valid flush_page* flush_mask*}]

# Judge the worst path of each interface
set failures 0
foreach {label args} [list \
    "event inputs" [list -from [get_ports {evt*_valid evt*_addr* evt*_write}]] \
    "flush outputs" [list -to [get_ports {flush_valid flush_page* flush_mask*}]]] {
  set path [lindex [find_timing_paths -path_delay max {*}$args -sort_by_slack] 0]
  if {$path eq ""} {
    puts "eco budget: FAIL, no $label path found"
    incr failures
    continue
  }
  set slack [sta::format_time [$path slack] 1]
  puts "eco budget: $label worst slack $slack ps, [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  if {[$path slack] < 0} {
    incr failures
  }
}

if {$failures > 0} {
  puts "eco budget: FAIL"
  exit 1
}
puts "eco budget: PASS"
exit 0
