# Design file list

package require json

proc design_files {json_file} {
  set channel [open $json_file r]
  set design [json::json2dict [read $channel]]
  close $channel
  if {![dict exists $design files] || [llength [dict get $design files]] == 0} {
    error "$json_file has no files"
  }
  return [dict get $design files]
}

# Print the list for make
if {[info exists argv0] && [file tail $argv0] eq "design.tcl"} {
  puts [join [design_files [lindex $argv 0]] " "]
}
