# Hand-off views

source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/dlt/setup.tcl
set_thread_count $threads

set view_dir $build_dir/views
file mkdir $view_dir $build_dir/logs

# Take the final database with its SPEF, or another database in DLT_ODB with an optional
# SPEF in DLT_SPEF
set odb_file $build_dir/6_final.odb
set spef_file $build_dir/6_final.spef
if {[info exists ::env(DLT_ODB)] && $::env(DLT_ODB) ne ""} {
  set odb_file $::env(DLT_ODB)
  set spef_file [expr {[info exists ::env(DLT_SPEF)] ? $::env(DLT_SPEF) : ""}]
}
foreach file [list $odb_file {*}$spef_file] {
  if {![file isfile $file]} {
    error "views: $file not found"
  }
}

# Pick the session from DLT_CORNER or DLT_MODE, or write the abstract and run them all
set corner [expr {[info exists ::env(DLT_CORNER)] ? $::env(DLT_CORNER) : ""}]
set mode [expr {[info exists ::env(DLT_MODE)] ? $::env(DLT_MODE) : ""}]

# Read the extracted parasitics into each scene, or estimate them without a SPEF
proc read_parasitics {spef_file scenes} {
  if {$spef_file eq ""} {
    puts "views: no SPEF, wires estimated from placement"
    estimate_parasitics -placement
  } elseif {[llength $scenes] == 0} {
    puts "views: reading $spef_file"
    read_spef $spef_file
  } else {
    foreach scene $scenes {
      puts "views: reading $spef_file into $scene"
      read_spef -corner $scene $spef_file
    }
  }
}

if {$corner ne ""} {
  # Load one corner alone, since write_timing_model with a second corner loaded gives the
  # fast model the slow clock-to-output
  puts "views: timing model at $corner from $odb_file"
  read_platform $corner $vt_list $macros
  read_db $odb_file
  set_platform_rc
  read_parasitics $spef_file {}

  # Drop the port drivers and loads. write_timing_model adds the clock port's driver delay
  # into every arc, and with a SPEF read it adds the output load on top of its own load index.
  foreach command {set_driving_cell set_load} {
    rename $command {}
    proc $command {args} {}
  }

  set ::clock_tree_built 1
  load_constraints $sdc_files $build_dir/logs/views_$corner 0

  # Write the model and count its pins and arcs. Note that write_timing_model leaves out
  # the derates of clocks.sdc, so every arc is nominal.
  set lib_file $view_dir/${top}_$corner.lib
  puts "Writing $lib_file"
  write_timing_model -library_name ${top}_$corner -cell_name $top $lib_file
  set channel [open $lib_file r]
  set text [read $channel]
  close $channel
  set pins [regexp -all {\n\s*pin\s*\(} $text]
  set arcs [regexp -all {\n\s*timing\s*\(} $text]
  puts "views: $lib_file has $pins pins and $arcs timing arcs"
  exit 0
}

if {$mode ne ""} {
  # Read both corners, as the final stage does, so that each port budget refers to the
  # register nearest the mean clock arrival at both
  puts "views: $mode constraints from $odb_file"
  read_corners $setup_corner $hold_corner $vt_list $macros
  read_db $odb_file
  set_platform_rc
  read_parasitics $spef_file {slow fast}

  set ::clock_tree_built 1
  load_constraints [lsort [glob constraints/$mode/*.sdc]] $build_dir/logs/views_$mode 0

  set sdc_file $view_dir/${top}_$mode.sdc
  puts "Writing $sdc_file"
  write_sdc -no_timestamp $sdc_file
  exit 0
}

# Write the abstract. The signal routing fills M1 to M7 and the grid covers M8 and M9, so
# every occupied layer is blocked whole. A bloat factor would list the VT implant shapes one
# by one instead.
read_db $odb_file
set lef_file $view_dir/$top.lef
puts "Writing $lef_file"
write_abstract_lef -bloat_occupied_layers $lef_file

# Run each mode and each corner in a session of its own
foreach {name value} {DLT_MODE func DLT_MODE shift DLT_CORNER SS DLT_CORNER FF} {
  set log $build_dir/logs/views_$value.log
  puts "Running $name=$value, log $log"
  set ::env($name) $value
  if {[catch {exec openroad -no_splash -exit flow/scripts/views.tcl >& $log}]} {
    error "views: the $value session failed, see $log"
  }
  unset ::env($name)
  puts [exec grep {^views:} $log]
}
puts "views: every view written to $view_dir"
