# ============================================================================
# macro_overlap.tcl  Row buffer SRAM moved onto its neighbour
# ============================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Half a macro west of its own place, so it overlaps the left row buffer's SRAM
set moved [$block findInst u_rowbuf_right0/u_macro]
set fixed [$block findInst u_rowbuf_left0/u_macro]
if {$moved eq "NULL" || $fixed eq "NULL"} {
  puts "FAULT no row buffer SRAMs in $::env(GOOD_ODB)"
  exit 1
}
set box [$fixed getBBox]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set x [expr {([$box xMin] + [$box getDX] / 2) / $grid * $grid}]
$moved setPlacementStatus PLACED
$moved setLocation $x [lindex [$fixed getLocation] 1]
$moved setPlacementStatus FIRM
puts "FAULT [$moved getName] moved to [$moved getLocation], [$fixed getName] at [$fixed getLocation]"

write_db $::env(BAD_ODB)
