# Synthesis

yosys -import
source flow/lib/platform.tcl
source flow/lib/design.tcl
source flow/dlt/setup.tcl
file mkdir $build_dir/lib $report_dir

# Unpack the libraries for ABC
set libs {}
foreach file [liberty_files $synth_corner $vt_list] {
  set name [file rootname [file tail $file]]
  if {[file extension $file] eq ".gz"} {
    exec gzip -dc $file > $build_dir/lib/$name
    lappend libs $build_dir/lib/$name
  } else {
    lappend libs $file
  }
}
set lib_args [concat {*}[lmap lib $libs {list -liberty $lib}]]
set dont_use_args [concat {*}[lmap cell $dont_use {list -dont_use $cell}]]

# Read cells and macros as black boxes
foreach lib [concat $libs [macro_liberty_files $macros]] {
  read_liberty -lib -overwrite $lib
}

# Elaborate
set files [design_files $design_json]
puts "Reading [llength $files] files from $design_json, NUM_BANKS=$num_banks"
read_slang -D SYNTHESIS --top $top -G NUM_BANKS=$num_banks {*}$files
hierarchy -check -top $top

# Generic synthesis, no clock gate inference
synth -top $top -flatten -noabc
yosys rename -wire
opt -purge

# Map flops to the one scan-swappable cell
set seq_lib [lsearch -inline -glob $libs *SEQ_LVT_*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# Map logic for the clock period
set period_ps 1000
set constraint $build_dir/abc.constr
set channel [open $constraint w]
puts $channel "set_driving_cell [lindex $buffer_cell 0]"
puts $channel "set_load 3.898"
close $channel
abc -D $period_ps -script $::env(FLOW_HOME)/scripts/abc_speed.script \
  -constr $constraint {*}$lib_args {*}$dont_use_args

# Clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell

# Check and report
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $build_dir/synth_stat.txt stat {*}$lib_args -liberty [macro_liberty_files $macros]

# Reject flops that the scan swap cannot replace
select -assert-none t:*DFF* t:*DH* t:*DL* t:SDF* %u %u %u t:$flop_cell %d

# Report the Vt mix
proc count_cells {pattern} {
  set result [tee -q -s result.string select -count t:$pattern]
  return [lindex [regexp -inline {[0-9]+} $result] 0]
}
set total [count_cells *_ASAP7_75t_*]
set channel [open $build_dir/synth_stat.txt a]
foreach vt $vt_list {
  set count [count_cells *_ASAP7_75t_[vt_tag $vt]]
  set line [format "%s cells: %d of %d (%.1f%%)" $vt $count $total [expr {100.0 * $count / $total}]]
  puts $line
  puts $channel $line
}
close $channel

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
