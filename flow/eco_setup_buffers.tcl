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

set setup_buffers 0
set setup_buffer_dbu [$block getDbUnitsPerMicron]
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
    set buffer [insert_buffer -buffer_cell $setup_buffer_cell -net $net \
      -location [list [expr {$x / double($setup_buffer_dbu)}] [expr {$y / double($setup_buffer_dbu)}]] \
      -buffer_name eco_setup_$setup_buffers -net_name eco_setup_net_$setup_buffers]
    set buffer_name [get_full_name $buffer]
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
    incr setup_buffers
    incr placed
  }
  if {$placed == 0} {
    break
  }
}
puts "ECO setup buffers placed: $setup_buffers"
