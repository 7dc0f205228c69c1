# ============================================================================
# macro_placement.tcl  SRAM columns and tiers
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

set sram_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set sram_width  [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set row_height  [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

proc find_sram {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"
        && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "SRAM pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# ----------------------------------------------------------------------------
# Tier heights
# ----------------------------------------------------------------------------

# Back-to-back tiers take the next row boundary above the lower SRAM, which
# leaves a gap of less than one row between them.
set tier_pitch [expr {ceil($sram_height / $row_height) * $row_height}]

# The channels share the remaining height as channel N 170, channel M 330 and
# the south band 235.
set free_height [expr {$core_uy - $core_ly - 4.0 * $tier_pitch}]
set south_band  [expr {floor($free_height * 235.0 / 735.0 / $row_height) * $row_height}]
set channel_m   [expr {floor($free_height * 330.0 / 735.0 / $row_height) * $row_height}]

set disp_y    [expr {$core_ly + $south_band}]
set rowbuf1_y [expr {$disp_y + $tier_pitch}]
set rowbuf0_y [expr {$rowbuf1_y + $tier_pitch + $channel_m}]
set cons_y    [expr {$rowbuf0_y + $tier_pitch}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# R0 has the pins on the south edge and MX on the north edge, so every tier
# faces its channel.
set west_x [expr {$core_lx}]
set east_x [expr {$core_ux - $sram_width}]

set tiers [list \
  *u_cons0*         *u_cons1*          $cons_y    MX \
  *u_rowbuf_left0*  *u_rowbuf_right0*  $rowbuf0_y R0 \
  *u_rowbuf_left1*  *u_rowbuf_right1*  $rowbuf1_y MX \
  *u_disp0*         *u_disp1*          $disp_y    R0]

foreach {west_pattern east_pattern tier_y orientation} $tiers {
  foreach pattern [list $west_pattern $east_pattern] tier_x [list $west_x $east_x] {
    set inst [find_sram $pattern]
    place_macro -macro_name [$inst getName] -location [list $tier_x $tier_y] \
      -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "Macro %-32s %-3s %9.3f %9.3f" [$inst getName] $orientation $tier_x $tier_y]
  }
}

puts [format "Floorplan channel_n_um  %.2f" [expr {$core_uy - $cons_y - $sram_height}]]
puts [format "Floorplan channel_m_um  %.2f" [expr {$rowbuf0_y - $rowbuf1_y - $sram_height}]]
puts [format "Floorplan south_band_um %.2f" [expr {$disp_y - $core_ly}]]
puts [format "Floorplan spine_um      %.2f" [expr {$east_x - $west_x - $sram_width}]]
