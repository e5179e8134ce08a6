# Scan flop swap

# Every DFFHQN becomes the scan flop of the same QN polarity. The shift
# enable goes to scan_en, and SI is tied low until the chains are stitched.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_cell]
set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set scan_enable [$block findNet scan_en]
if {$scan_master eq "NULL" || $tie_master eq "NULL" || $scan_enable eq "NULL"} {
  error "scan swap needs $scan_cell, [lindex $tie_low 0] and the net scan_en"
}

# Create the tie for SI
set tie [odb::dbInst_create $block $tie_master scan_si_tie]
set scan_low [odb::dbNet_create $block scan_si_low]
[$tie findITerm [lindex $tie_low 1]] connect $scan_low

# Swap the flops
set swapped 0
foreach inst [$block getInsts] {
  if {![string match DFFHQN* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $scan_low
  incr swapped
}
puts "Scan swap: $swapped flops replaced by $scan_cell"

# Give each SI its own tie cell
repair_tie_fanout -separation 0 [lindex $tie_low 0]/[lindex $tie_low 1]
