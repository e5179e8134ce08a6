# Block with one register clocked from the trunk

read_db $::env(DLT_ODB)
set block [ord::get_db_block]
set trunk [[[$block findBTerm clk] getNet] getName]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm CLK]
    set driver [[$pin getNet] getFirstDriverInst]
    if {$driver eq "NULL"} {
      continue
    }
    $pin disconnect
    $pin connect [[$block findBTerm clk] getNet]
    puts "broken: [$inst getName] clocked from $trunk"
    break
  }
}
write_db $::env(DLT_BROKEN_ODB)
