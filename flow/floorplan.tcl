# ============================================================================
# floorplan.tcl  Die and core sized from the netlist
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ABC buffers
# They leave the netlist before placement, so they must not size the core.
remove_buffers

# ----------------------------------------------------------------------------
# Synthesized area
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set utilization [expr {$::env(START_UTILIZATION) / 100.0}]
set ratio       $::env(DIE_ASPECT_RATIO)
set margin      $::env(CORE_MARGIN)
set core_target [expr {($cell_area + $macro_area) / $utilization}]

set site       [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The core starts on a row and site boundary of the die grid.
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / $row_height) * $row_height}]

# Die height H from (ratio H - 2 margin_x) (H - 2 margin_y) = core area
set b [expr {2.0 * ($ratio * $margin_y + $margin_x)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]

# Whole rows in height and whole sites in width
set core_height [expr {round(($die_height - 2.0 * $margin_y) / $row_height) * $row_height}]
set die_height  [expr {$core_height + 2.0 * $margin_y}]
set die_width   [expr {round($ratio * $die_height / $site_width) * $site_width}]
set core_width  [expr {$die_width - 2.0 * $margin_x}]

# Frozen outline
# The outline was fixed at RTL freeze from the frozen netlist. The derived
# outline is still computed and printed, so that a later change in size shows.
set frozen_die_width  2165.280
set frozen_die_height 1353.240
if {abs($die_width - $frozen_die_width) > $site_width || abs($die_height - $frozen_die_height) > $row_height} {
  puts [format "Floorplan WARNING the netlist gives a die of %.3f x %.3f um, the frozen die is %.3f x %.3f um" \
          $die_width $die_height $frozen_die_width $frozen_die_height]
}
set die_width   $frozen_die_width
set die_height  $frozen_die_height
set core_width  [expr {$die_width - 2.0 * $margin_x}]
set core_height [expr {$die_height - 2.0 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                        [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set record [list \
  cell_area_um2  [format %.1f $cell_area] \
  macro_area_um2 [format %.1f $macro_area] \
  macro_count    $macro_count \
  core_width_um  [format %.3f $core_width] \
  core_height_um [format %.3f $core_height] \
  die_width_um   [format %.3f $die_width] \
  die_height_um  [format %.3f $die_height] \
  utilization    [format %.4f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]] \
  die_ratio      [format %.4f [expr {$die_width / $die_height}]]]

set stream [open $::env(REPORTS_DIR)/floorplan_size.rpt w]
foreach {name value} $record {
  puts [format "Floorplan %-15s %s" $name $value]
  puts $stream [format "%-15s %s" $name $value]
}
close $stream
