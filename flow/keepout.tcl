# ============================================================================
# keepout.tcl  SRAM halos, spine and channel N blockages
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc sram_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 911 "no SRAM matches $pattern"
}

proc report_blockage {label x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "%-18s %9.2f %9.2f %9.2f %9.2f" $label \
          [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
          [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
}

# ----------------------------------------------------------------------------
# SRAM halos
# ----------------------------------------------------------------------------

# Rows are cut a halo away from every SRAM, so no cell, buffer or filler can
# be legalized into the keep-out. A hard blockage over the same box keeps
# global placement out as well, because it does not see the cut rows.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

set halo_dx [expr {round($halo_x * $dbu)}]
set halo_dy [expr {round($halo_y * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
      [expr {max([$core xMin], [$box xMin] - $halo_dx)}] [expr {max([$core yMin], [$box yMin] - $halo_dy)}] \
      [expr {min([$core xMax], [$box xMax] + $halo_dx)}] [expr {min([$core yMax], [$box yMax] + $halo_dy)}]
  }
}

# ----------------------------------------------------------------------------
# Spine beside back-to-back tiers
# ----------------------------------------------------------------------------

# Soft blockages keep global placement out of the spine and the gaps beside
# each back-to-back pair, which are left to the vertical wiring between the
# channels. Repair buffers may still go there.
foreach {upper_pattern lower_pattern} {*u_cons0* *u_rowbuf_left0* *u_rowbuf_left1* *u_disp0*} {
  set bottom [[sram_box $lower_pattern] yMin]
  set top    [[sram_box $upper_pattern] yMax]
  set blockage [odb::dbBlockage_create $block [$core xMin] $bottom [$core xMax] $top]
  $blockage setSoft
  report_blockage "Soft blockage" [$core xMin] $bottom [$core xMax] $top
}

# ----------------------------------------------------------------------------
# Channel N
# ----------------------------------------------------------------------------

# Channel N holds only the consistency registers. A partial blockage caps its
# fill during global placement, so the matcher stays in channel M instead of
# following the shadow data up to the consistency SRAM pins.
set channel_n_density 15
set bottom [[sram_box *u_cons0*] yMax]
set partial [odb::dbBlockage_create $block [$core xMin] $bottom [$core xMax] [$core yMax]]
$partial setMaxDensity $channel_n_density
report_blockage "Partial blockage" [$core xMin] $bottom [$core xMax] [$core yMax]
