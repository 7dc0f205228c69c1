# ============================================================================
# eco_capture_skew.tcl  Later clock for failing capture registers
# ============================================================================

# Sourced by flow/eco_repair.tcl after flow/eco_clock_skew.tcl. The worst
# setup paths of run 40 run from the lane target registers, late in the
# clock window, to window control registers early in it: a trim round on
# its database read the lane 1 target launch at 3.629 ns and the capture of
# u_window_ctrl entry_live[9] at 3.434 ns, with -0.489 ns of slack.
#
# A register that ends a failing path gets a buffer in front of its own
# clock pin while three things hold: its arrival stays at or before the
# latest register arrival, so the register skew does not grow; the paths
# that it launches keep capture_margin; and each buffer gains setup slack
# at its data pin. A buffer that fails the last two comes out again. A
# clock gate whose enable fails is treated the same way, with the
# registers behind it: in run 40 the window slot 0 gate's clock arrived at
# 1.913 ns and its registers at about 3.0 ns, while the latest register
# of clk arrived at 3.608 ns. The hold repair that follows sees the later
# clocks.
#
# Input:  capture_buffer  buffer master
#         capture_margin  slack kept on the launched paths (ns)
#         capture_count   most buffers in front of one register
#         skew_high       latest register arrival (ns, from the skew step)
# Output: capture_registers, capture_buffers

proc capture_output_slack {inst} {
  set slack 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set value [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
    if {$value ne "" && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc capture_remove {buffer_inst} {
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
}

# Registers behind a cell input pin of the clock tree
proc capture_registers_below {iterm arrivals} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return {}
  }
  if {[dict exists $arrivals [$inst getName]]} {
    return [list $inst]
  }
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend found {*}[capture_registers_below $load $arrivals]
      }
    }
  }
  return $found
}

# Latest clock arrival and smallest launch slack of the registers at or
# behind a register or clock gate, and the setup slack at its data pin
proc capture_state {inst data_pin} {
  set arrivals [skew_arrivals clk]
  set latest -1e30
  set launch 1e30
  foreach register [capture_registers_below [$inst findITerm CLK] $arrivals] {
    set latest [expr {max($latest, [dict get $arrivals [$register getName]])}]
    set launch [expr {min($launch, [capture_output_slack $register])}]
  }
  return [list $latest $launch [get_property [get_pins $data_pin] slack_max]]
}

# Failing registers and clock gates first, names only: reading pin
# properties while the paths are held crashes the timer
set capture_names {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 400 \
                -endpoint_path_count 1 -slack_max 0.0] {
  set pin [sta::sta_to_db_pin [get_property $path endpoint]]
  if {$pin eq "NULL"} {
    continue
  }
  set inst [$pin getInst]
  set pin_name [[$pin getMTerm] getName]
  if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL" || $pin_name ni {D GATE}} {
    continue
  }
  set entry [list [$inst getName] $pin_name]
  if {$entry ni $capture_names} {
    lappend capture_names $entry
  }
}
puts "ECO capture skew: [llength $capture_names] registers and clock gates end failing paths"

set capture_registers 0
set capture_buffers 0
set capture_dbu [$block getDbUnitsPerMicron]
foreach entry $capture_names {
  lassign $entry name pin_name
  set inst [$block findInst $name]
  set data_pin "$name/$pin_name"
  set insert_pin "$name/CLK"
  set placed 0
  lassign [capture_state $inst $data_pin] latest launch setup
  set start_slack $setup
  while {$placed < $capture_count && $setup < 0.0 && $latest < $skew_high} {
    lassign [[sta::sta_to_db_pin [get_pins $insert_pin]] getAvgXY] ok x y
    set buffer [insert_buffer -buffer_cell $capture_buffer -load_pins [list [get_pins $insert_pin]] \
      -location [list [expr {$x / double($capture_dbu)}] [expr {$y / double($capture_dbu)}]] \
      -buffer_name eco_capture_$capture_buffers -net_name eco_capture_net_$capture_buffers]
    set buffer_inst [sta::sta_to_db_inst $buffer]
    [[$buffer_inst findITerm X] getNet] setSigType CLOCK
    lassign [capture_state $inst $data_pin] new_latest new_launch new_setup
    if {$new_latest > $skew_high || $new_setup <= $setup + 0.01 || $new_launch < $capture_margin} {
      puts [format "ECO capture skew: %s latest %.3f, setup %.3f, launch %.3f ns, taken out" \
        [get_full_name $buffer] $new_latest $new_setup $new_launch]
      capture_remove $buffer_inst
      break
    }
    lassign [list $new_latest $new_launch $new_setup] latest launch setup
    # The next buffer goes in front of this one
    set insert_pin "[get_full_name $buffer]/A"
    incr placed
    incr capture_buffers
  }
  if {$placed > 0} {
    puts [format "ECO capture skew at %s: %d buffers, setup %.3f -> %.3f ns" \
      $data_pin $placed $start_slack $setup]
    incr capture_registers
  }
}
puts "ECO capture skew: $capture_buffers buffers in front of $capture_registers registers and gates"
