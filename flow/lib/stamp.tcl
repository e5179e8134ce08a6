# Content stamp

# Usage: tclsh stamp.tcl STAMP FILE... [-- NAME=VALUE...]
# The stamp is rewritten only when the hash of the inputs changes, so make
# sees a new date exactly when some input's content changed.
set stamp [lindex $argv 0]
set files {}
set values {}
set target files
foreach arg [lrange $argv 1 end] {
  if {$arg eq "--"} {
    set target values
    continue
  }
  lappend $target $arg
}

set lines {}
foreach file $files {
  if {![file isfile $file]} {
    puts stderr "stamp: missing input $file"
    exit 1
  }
  lappend lines [exec sha256sum $file]
}
foreach value $values {
  lappend lines "value  $value"
}
set content "[join $lines \n]\n"

set old ""
if {[file exists $stamp]} {
  set channel [open $stamp r]
  set old [read $channel]
  close $channel
}
if {$content ne $old} {
  file mkdir [file dirname $stamp]
  set channel [open $stamp w]
  puts -nonewline $channel $content
  close $channel
  puts "stamp: $stamp changed"
}
