# Placed block with too many SLVT cells

read_db $::env(DLT_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# Count the standard cells and aim at 40% SLVT
set cells [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [continue] : $inst}}]
set slvt [llength [lsearch -all -glob [lmap inst $cells {[$inst getMaster] getName}] *_ASAP7_75t_SL]]
set wanted [expr {int(ceil(0.40 * [llength $cells]))}]

# Swap LVT and RVT logic cells to their SLVT masters, passing over the dont_touch spares,
# which odb refuses to swap
set swapped 0
foreach inst $cells {
  if {$slvt >= $wanted} {
    break
  }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
    continue
  }
  set fast [$db findMaster ${stem}SL]
  if {$fast ne "NULL" && [$inst swapMaster $fast]} {
    incr slvt
    incr swapped
  }
}
puts "broken: $swapped cells swapped to SLVT, $slvt of [llength $cells] now SLVT"

write_db $::env(DLT_BROKEN_ODB)
