# ============================================================================
# macro_orientation.tcl  Disparity SRAM turned to R180 in place
# ============================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set turned [$block findInst u_disp1/u_macro]
if {$turned eq "NULL"} {
  puts "FAULT no disparity SRAM in $::env(GOOD_ODB)"
  exit 1
}
set location [$turned getLocation]
$turned setPlacementStatus PLACED
$turned setOrient R180
$turned setLocation {*}$location
$turned setPlacementStatus FIRM
puts "FAULT [$turned getName] turned to [$turned getOrient] at [$turned getLocation]"

write_db $::env(BAD_ODB)
