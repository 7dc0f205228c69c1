# ============================================================================
# pin_order.tcl  Port order on the south and west edges
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  [lindex $::env(MACRO_PLACE_HALO) 1]

set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]

# Pins sit on the 0.48 um Metal2 and 0.42 um Metal3 track grids.
set track_x 0.48
set track_y 0.42

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

# Left camera, right camera, then points, bit 0 westmost in each bus and the
# handshake bits east of their bus.
set south_pins {}
foreach bus {s_left s_right} {
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend south_pins "${bus}_tdata\[$bit\]"
  }
  lappend south_pins ${bus}_tvalid ${bus}_tready ${bus}_tlast ${bus}_tuser
}
for {set bit 0} {$bit < 96} {incr bit} {
  lappend south_pins "m_point_tdata\[$bit\]"
}
lappend south_pins m_point_tvalid m_point_tready m_point_tlast m_point_tuser

set south_pitch [expr {($core_ux - $core_lx) / [llength $south_pins]}]
set index 0
foreach name $south_pins {
  set x [expr {round(($core_lx + ($index + 0.5) * $south_pitch) / $track_x) * $track_x}]
  place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size {0.26 0.80} \
    -force_to_die_boundary
  incr index
}

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

# The bands are read from the placed SRAMs: channel M lies between the two
# row buffer tiers and the south band below the disparity tier.
proc sram_rows {pattern} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  utl::error FLW 902 "no SRAM matches $pattern"
}

set channel_m_bottom  [expr {[lindex [sram_rows *u_rowbuf_left1*] 1] + $halo}]
set channel_m_top     [expr {[lindex [sram_rows *u_rowbuf_left0*] 0] - $halo}]
set south_band_bottom [expr {$core_ly + $halo}]
set south_band_top    [expr {[lindex [sram_rows *u_disp0*] 0] - $halo}]

set channel_m_pins {clk rst_n scan_en test_mode}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend channel_m_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set south_band_pins {pclk presetn psel penable pwrite pready pslverr}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend south_band_pins "paddr\[$bit\]"
}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend south_band_pins "pstrb\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend south_band_pins "pwdata\[$bit\]" "prdata\[$bit\]"
}

# Listed top down within each band
foreach {pins top bottom} [list $channel_m_pins $channel_m_top $channel_m_bottom \
                                $south_band_pins $south_band_top $south_band_bottom] {
  set pitch [expr {($top - $bottom) / [llength $pins]}]
  set index 0
  foreach name $pins {
    set y [expr {round(($top - ($index + 0.5) * $pitch) / $track_y) * $track_y}]
    place_pin -pin_name $name -layer Metal3 -location [list 0 $y] -pin_size {0.80 0.26} \
      -force_to_die_boundary
    incr index
  }
}

# ----------------------------------------------------------------------------
# Completeness
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    utl::error FLW 904 "port [$bterm getName] has no place in the pin order"
  }
}
