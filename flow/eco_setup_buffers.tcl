# ============================================================================
# eco_setup_buffers.tcl  Buffers after weak drivers on failing setup paths
# ============================================================================

# Sourced by flow/eco_repair.tcl once the repairs estimate changed nets from
# placement. The ECO's setup repair only sizes and swaps pins, and some lane
# nets are driven by cells that have no larger size (sg13g2_o21ai_1,
# sg13g2_a21oi_2): in run 36 two of them took 0.67 and 0.77 ns with output
# slews above 0.8 ns on the worst path. Each driver on a path under the
# margin whose output slew is above the limit gets a buffer at its own pin,
# which then drives the long wire. A buffer that does not raise the slack at
# the driver is taken out again. Rounds repeat while buffers go in, since
# each round finds the paths that the last one left worst.
#
# Run 40 put each buffer at its driver's pin, and the legalizer, with every
# other cell locked, moved 43 of 63 of them more than 20 um away (up to
# 167 um), so the weak drivers drove a long wire again: -0.462 ns after
# the reroute against +0.027 ns on the repair's estimate. Each buffer now
# goes into the free row space nearest its driver, within 20 um, and a
# driver with no such space gets no buffer.
#
# Input:  setup_buffer_margin  path slack below which drivers are looked at (ns)
#         setup_buffer_slew    driver output slew above which a buffer goes in (ns)
#         setup_buffer_cell    buffer master

proc setup_driver_pins {margin} {
  set names {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 500 \
                  -endpoint_path_count 3 -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend names [get_full_name $pin]
      }
    }
  }
  return [lsort -unique $names]
}

# Free row space: the occupied spans of each row, from the placed cells
set setup_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend setup_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] \
    [[$row getSite] getWidth]]
}
set setup_rows [lsort -integer -index 0 $setup_rows]
set setup_row_height [expr {[lindex $setup_rows 0 1] - [lindex $setup_rows 0 0]}]
set setup_row_base [lindex $setup_rows 0 0]
set setup_spans [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set first [expr {max(0, ([$box yMin] - $setup_row_base) / $setup_row_height)}]
  set last [expr {([$box yMax] - 1 - $setup_row_base) / $setup_row_height}]
  for {set index $first} {$index <= $last && $index < [llength $setup_rows]} {incr index} {
    dict lappend setup_spans $index [list [$box xMin] [$box xMax]]
  }
}

# Origin of the free space nearest a point, or an empty list
proc setup_free_spot {x y width reach} {
  global setup_rows setup_spans setup_row_height setup_row_base
  set best {}
  set best_distance $reach
  set center [expr {($y - $setup_row_base) / $setup_row_height}]
  set rows [expr {$reach / $setup_row_height + 1}]
  for {set index [expr {$center - $rows}]} {$index <= $center + $rows} {incr index} {
    if {$index < 0 || $index >= [llength $setup_rows]} {
      continue
    }
    lassign [lindex $setup_rows $index] row_y row_top row_left row_right site
    set dy [expr {abs($row_y - $y)}]
    if {$dy >= $best_distance} {
      continue
    }
    set spans {}
    if {[dict exists $setup_spans $index]} {
      set spans [lsort -integer -index 0 [dict get $setup_spans $index]]
    }
    lappend spans [list $row_right $row_right]
    set free $row_left
    foreach span $spans {
      lassign $span start end
      if {$start - $free >= $width} {
        # Nearest site-aligned origin inside the gap
        set origin [expr {min(max($x - $width / 2, $free), $start - $width)}]
        set origin [expr {$row_left + (($origin - $row_left + $site - 1) / $site) * $site}]
        if {$origin + $width <= $start} {
          set distance [expr {abs($origin + $width / 2 - $x) + $dy}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $origin $row_y $index]
          }
        }
      }
      set free [expr {max($free, $end)}]
    }
  }
  return $best
}

set setup_buffers 0
set setup_unplaced 0
set setup_buffer_dbu [$block getDbUnitsPerMicron]
set setup_buffer_width [[[ord::get_db] findMaster $setup_buffer_cell] getWidth]
set setup_buffer_reach [expr {20 * $setup_buffer_dbu}]
foreach round {1 2 3 4} {
  set placed 0
  set candidates [setup_driver_pins $setup_buffer_margin]
  puts "ECO setup buffer round $round: [llength $candidates] driver pins on paths under $setup_buffer_margin ns"
  foreach name $candidates {
    set pin [get_pins $name]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {dfrbp|dllr|lgcp|buf|dlygate|^RM_} $master]} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew < $setup_buffer_slew} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set slack_before [get_property $pin slack_max]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    set spot [setup_free_spot $x $y $setup_buffer_width $setup_buffer_reach]
    if {$spot eq ""} {
      puts [format "ECO setup buffer at %s: slew %.3f ns, no free space within 20 um" $name $slew]
      incr setup_unplaced
      continue
    }
    lassign $spot spot_x spot_y spot_row
    set buffer [insert_buffer -buffer_cell $setup_buffer_cell -net $net \
      -location [list [expr {$spot_x / double($setup_buffer_dbu)}] [expr {$spot_y / double($setup_buffer_dbu)}]] \
      -buffer_name eco_setup_$setup_buffers -net_name eco_setup_net_$setup_buffers]
    set buffer_name [get_full_name $buffer]
    set buffer_inst [sta::sta_to_db_inst $buffer]
    $buffer_inst setLocation $spot_x $spot_y
    $buffer_inst setPlacementStatus PLACED
    set slack_after [get_property [get_pins $name] slack_max]
    if {$slack_after <= $slack_before} {
      # An empty list would make remove_buffers strip every buffer
      set cells [get_cells $buffer_name]
      if {[llength $cells] != 1} {
        puts "ERROR: inserted buffer $buffer_name not found"
        exit 1
      }
      remove_buffers $cells
      puts [format "ECO setup buffer at %s: slew %.3f ns, slack %.3f -> %.3f ns, taken out" \
        $name $slew $slack_before $slack_after]
      continue
    }
    puts [format "ECO setup buffer at %s: slew %.3f ns, slack %.3f -> %.3f ns" \
      $name $slew $slack_before $slack_after]
    dict lappend setup_spans $spot_row [list $spot_x [expr {$spot_x + $setup_buffer_width}]]
    incr setup_buffers
    incr placed
  }
  if {$placed == 0} {
    break
  }
}
puts "ECO setup buffers placed: $setup_buffers, without free space near the driver: $setup_unplaced"
