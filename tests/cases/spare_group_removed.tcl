# Placed block with one spare group removed

read_db $::env(DLT_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# Find the group nearest the south-west corner of the core, where no other group reaches
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
if {[dict size $groups] == 0} {
  error "no spare groups in $::env(DLT_ODB)"
}
set chosen ""
set best 1e18
dict for {group insts} $groups {
  lassign [[lindex $insts 0] getLocation] x y
  set distance [expr {$x - [$core xMin] + $y - [$core yMin]}]
  if {$distance < $best} {
    set best $distance
    set chosen $group
  }
}

# Remove its cells and tie nets, which dont_touch would refuse
set nets [lmap level {low high} {$block findNet spare_${chosen}_$level}]
foreach net $nets {
  $net setDoNotTouch 0
}
set count 0
foreach inst [dict get $groups $chosen] {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr count
}
foreach net $nets {
  odb::dbNet_destroy $net
}
puts "broken: spare group $chosen removed, $count cells"

write_db $::env(DLT_BROKEN_ODB)
