# Chain list with one flop named twice

set channel [open $::env(DLT_CHAINS) r]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

# Name the flop before chain 3's flop 200 in its place
set header [lsearch -glob $lines "chain 3 *"]
if {$header < 0} {
  error "no chain 3 in $::env(DLT_CHAINS)"
}
set position [expr {$header + 1 + 200}]
set replaced [lindex $lines $position]
lset lines $position [lindex $lines [expr {$position - 1}]]

set channel [open $::env(DLT_BROKEN_CHAINS) w]
puts $channel [join $lines \n]
close $channel
puts "broken: chain 3 flop 200 ($replaced) replaced by [lindex $lines $position]"
