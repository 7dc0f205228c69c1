# ============================================================================
# eco_clock_skew.tcl  Delay for early clock branches on the routed database
# ============================================================================

# Sourced by flow/eco_repair.tcl after the clock fanout and leaf edits, with
# the extracted parasitics loaded. The band trees of flow/cts_prepare.tcl
# leave the gated branches early: run 36 (routed, extracted, slow corner)
# had registers from 2.924 to 3.432 ns, the latest 0.137 ns after the mean
# and 455 registers more than 0.15 ns before it, on branches behind one
# clock gate each (bank set 1 of the row pair control at 2.924 to 2.936 ns,
# FIFO entry 0 of the window control at 2.994 to 3.043 ns).
#
# The tree is walked from the clock port. Each cell input pin in the tree
# holds the earliest and latest register arrival below it. From the top, the
# first pin whose registers start before the wanted window, that drives no
# SRAM clock pin (the SRAMs keep their planned lead) and whose latest
# register stays inside the window once the earliest is moved into it, gets
# a chain of buffers in front of it, placed at the pin. The chain grows one
# buffer at a time, and is measured after each, until the earliest register
# below it is inside the window or the next buffer would push the latest
# out of it.
#
# Input:  skew_window   register spread wanted at the slow corner (ns)
#         skew_buffer   buffer master of the chains
# Output: skew_chains   number of pins that got a chain
#         skew_buffers  number of buffers placed

proc skew_arrivals {clock} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e20} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![[$inst getMaster] isBlock]} {
      dict set arrivals [$inst getName] $arrival
    }
  }
  return $arrivals
}

# Register clock pin arrivals by cell name; SRAMs are left out

# Earliest and latest register arrival below a cell input pin, and whether
# an SRAM clock pin is below it; registers are the cells in the arrival map,
# SRAMs are blocks, and any other cell passes the clock to its outputs.
proc skew_below {iterm arrivals} {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    return [list 1e30 -1e30 1]
  }
  if {[dict exists $arrivals $name]} {
    set arrival [dict get $arrivals $name]
    return [list $arrival $arrival 0]
  }
  set early 1e30
  set late -1e30
  set sram 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      lassign [skew_below $load $arrivals] e l s
      set early [expr {min($early, $e)}]
      set late [expr {max($late, $l)}]
      set sram [expr {$sram || $s}]
    }
  }
  return [list $early $late $sram]
}

# Cell input pins to delay, from the top of the tree down
proc skew_pins {net arrivals low high} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[dict exists $arrivals [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [skew_below $load $arrivals] early late sram
    if {$early >= $low} {
      continue
    }
    if {!$sram && $late + ($low - $early) <= $high} {
      lappend found [list $load $early $late]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[skew_pins [$output getNet] $arrivals $low $high]
      }
    }
  }
  return $found
}

set skew_chains 0
set skew_buffers 0
set skew_master [[ord::get_db] findMaster $skew_buffer]
set skew_dbu [$block getDbUnitsPerMicron]
set skew_arrival [skew_arrivals clk]
set skew_values [dict values $skew_arrival]
set skew_high [tcl::mathfunc::max {*}$skew_values]
set skew_low [expr {$skew_high - $skew_window}]
puts [format "ECO clock skew before: %.3f to %.3f ns, window %.3f to %.3f ns" \
  [tcl::mathfunc::min {*}$skew_values] $skew_high $skew_low $skew_high]

set skew_root [$block findNet clk]
foreach entry [skew_pins $skew_root $skew_arrival $skew_low $skew_high] {
  lassign $entry iterm early late
  set inst [$iterm getInst]
  set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
  lassign [$iterm getAvgXY] ok x y
  set location [list [expr {$x / double($skew_dbu)}] [expr {$y / double($skew_dbu)}]]
  set start_early $early
  set count 0
  while {$early < $skew_low && $count < 8} {
    set pin [get_pins $pin_name]
    # insert_buffer appends a number to the names that it is given
    set buffer [insert_buffer -buffer_cell $skew_buffer -load_pins [list $pin] \
      -location $location -buffer_name eco_skew_$skew_buffers \
      -net_name eco_skew_net_$skew_buffers]
    set buffer_name [get_full_name $buffer]
    [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
    incr skew_buffers
    incr count
    set skew_arrival [skew_arrivals clk]
    lassign [skew_below $iterm $skew_arrival] early late
    # The chain now drives the pin: the next buffer goes in front of the
    # chain's first buffer, so the pin's own net stays the short one
    set pin_name "$buffer_name/A"
    if {$late > $skew_high} {
      # The buffer that went past the latest arrival comes out again: its
      # loads go back to its input net
      puts [format "ECO clock skew: %s passes the latest arrival (%.3f ns), taken out" \
        $buffer_name $late]
      set buffer_inst [sta::sta_to_db_inst $buffer]
      set input_net [[$buffer_inst findITerm A] getNet]
      set output_net [[$buffer_inst findITerm X] getNet]
      foreach load [$output_net getITerms] {
        if {[$load getInst] ne $buffer_inst} {
          $load disconnect
          $load connect $input_net
        }
      }
      odb::dbInst_destroy $buffer_inst
      odb::dbNet_destroy $output_net
      incr skew_buffers -1
      incr count -1
      set skew_arrival [skew_arrivals clk]
      lassign [skew_below $iterm $skew_arrival] early late
      break
    }
  }
  puts [format "ECO clock skew chain at %s: %d buffers, earliest %.3f -> %.3f ns, latest %.3f ns" \
    "[$inst getName]/[[$iterm getMTerm] getName]" $count $start_early $early $late]
  if {$count > 0} {
    incr skew_chains
  }
}
set skew_values [dict values [skew_arrivals clk]]
puts [format "ECO clock skew after: %.3f to %.3f ns in %d chains of %d buffers" \
  [tcl::mathfunc::min {*}$skew_values] [tcl::mathfunc::max {*}$skew_values] \
  $skew_chains $skew_buffers]
