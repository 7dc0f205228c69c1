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
# Pin order file
# ----------------------------------------------------------------------------

set pin_file [file join [file dirname [file normalize [info script]]] howlite.pins]
if {[catch {open $pin_file} stream]} {
  utl::error FLW 905 "cannot read the pin order: $stream"
}
set pin_lines [split [read $stream] "\n"]
close $stream

# Pins of each edge and band, in file order. The index column must count
# along each edge, so that a hand-edited line out of place is caught.
set pin_groups [dict create]
set listed     [dict create]
set edge_count [dict create south 0 west 0]
foreach line $pin_lines {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  lassign $fields edge layer band index name direction
  if {[llength $fields] != 6 || ![dict exists $edge_count $edge]
      || $index ne [dict get $edge_count $edge]} {
    utl::error FLW 906 "line not understood or out of place in $pin_file: $line"
  }
  dict incr edge_count $edge
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 907 "$pin_file names $name, which the block lacks"
  }
  if {[dict exists $listed $name]} {
    utl::error FLW 908 "$pin_file names $name twice"
  }
  dict set listed $name 1
  dict lappend pin_groups [list $edge $band] [list $name $layer]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
    utl::error FLW 909 "port [$bterm getName] is missing from $pin_file"
  }
}

# ----------------------------------------------------------------------------
# West bands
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

set band_limits [dict create \
  channel_m  [list [expr {[lindex [sram_rows *u_rowbuf_left0*] 0] - $halo}] \
                   [expr {[lindex [sram_rows *u_rowbuf_left1*] 1] + $halo}]] \
  south_band [list [expr {[lindex [sram_rows *u_disp0*] 0] - $halo}] \
                   [expr {$core_ly + $halo}]]]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The south edge is one band across the core, west to east. Each west band
# is filled top down.
dict for {group pins} $pin_groups {
  lassign $group edge band
  if {$edge eq "south" && $band eq "stream"} {
    set pitch [expr {($core_ux - $core_lx) / [llength $pins]}]
    set index 0
    foreach pin $pins {
      lassign $pin name layer
      set x [expr {round(($core_lx + ($index + 0.5) * $pitch) / $track_x) * $track_x}]
      place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size {0.26 0.80} \
        -force_to_die_boundary
      incr index
    }
  } elseif {$edge eq "west" && [dict exists $band_limits $band]} {
    lassign [dict get $band_limits $band] top bottom
    set pitch [expr {($top - $bottom) / [llength $pins]}]
    set index 0
    foreach pin $pins {
      lassign $pin name layer
      set y [expr {round(($top - ($index + 0.5) * $pitch) / $track_y) * $track_y}]
      place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size {0.80 0.26} \
        -force_to_die_boundary
      incr index
    }
  } else {
    utl::error FLW 910 "$pin_file has no rule for band $band on the $edge edge"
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
