# ============================================================================
# supply_open.tcl  One standard cell's VDD pin disconnected
# ============================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set opened ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm VDD]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    $iterm disconnect
    set opened [$inst getName]
    break
  }
}
if {$opened eq ""} {
  puts "FAULT no standard cell with a connected VDD pin"
  exit 1
}
puts "FAULT VDD of $opened disconnected"

write_db $::env(BAD_ODB)
