# ============================================================================
# clock_report.tcl  Clock latency and skew at one corner
# ============================================================================

# Sign-off judges the registers on port paths only, so the whole tree is
# measured here, one corner to a session. The SRAM clock pins are planned to
# lead the register clock, and that lead is checked too.

set corner     $::env(CORNER)
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.30}]

# The lead is made of buffer delay, so the window scales with the corner
set lead_window [dict create slow {0.50 1.10} fast {0.25 0.60}]

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------

set timing_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [dict create \
  slow [list $timing_lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list $timing_lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib]]
if {![dict exists $libraries $corner]} {
  puts "ERROR: unknown corner $corner"
  exit 1
}
lassign [dict get $lead_window $corner] lead_min lead_max
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $::env(ODB)

set ::clock_tree_built 1
read_sdc $::env(SDC)

if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

set failures 0
set lines {}

foreach clock {clk pclk} {
  set register_arrivals {}
  set register_names {}
  set sram_arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e20} {
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $master]} {
      lappend sram_arrivals $arrival
    } else {
      lappend register_arrivals $arrival
      lappend register_names [list [get_full_name $pin] $arrival]
    }
  }

  set count [llength $register_arrivals]
  if {$count == 0} {
    puts "ERROR: no register clock pin of $clock has an arrival"
    incr failures
    continue
  }
  set earliest [tcl::mathfunc::min {*}$register_arrivals]
  set latest   [tcl::mathfunc::max {*}$register_arrivals]
  set mean     [expr {[tcl::mathop::+ {*}$register_arrivals] / $count}]
  set skew     [expr {$latest - $earliest}]
  lappend lines [format "%-5s %-8s %6d %8.3f %8.3f %8.3f %8.3f" \
                   $clock registers $count $earliest $mean $latest $skew]
  set ordered [lsort -real -index 1 $register_names]
  foreach entry [lrange $ordered 0 2] {
    lappend lines [format "      earliest %8.3f %s" [lindex $entry 1] [lindex $entry 0]]
  }
  foreach entry [lrange $ordered end-2 end] {
    lappend lines [format "      latest   %8.3f %s" [lindex $entry 1] [lindex $entry 0]]
  }
  if {$skew > $skew_limit} {
    puts [format "FAIL: %s register skew %.3f ns above %.3f ns" $clock $skew $skew_limit]
    incr failures
  }

  if {[llength $sram_arrivals]} {
    set sram_early [tcl::mathfunc::min {*}$sram_arrivals]
    set sram_late  [tcl::mathfunc::max {*}$sram_arrivals]
    set sram_mean  [expr {[tcl::mathop::+ {*}$sram_arrivals] / [llength $sram_arrivals]}]
    lappend lines [format "%-5s %-8s %6d %8.3f %8.3f %8.3f %8.3f" \
                     $clock sram [llength $sram_arrivals] $sram_early $sram_mean $sram_late \
                     [expr {$sram_late - $sram_early}]]
    foreach arrival $sram_arrivals {
      set lead [expr {$mean - $arrival}]
      if {$lead < $lead_min || $lead > $lead_max} {
        puts [format "FAIL: %s SRAM clock pin leads the register mean by %.3f ns, outside %.2f to %.2f" \
                $clock $lead $lead_min $lead_max]
        incr failures
      }
    }
    lappend lines [format "%-5s SRAM lead on the register mean %.3f ns" $clock [expr {$mean - $sram_mean}]]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "Clock arrivals at the $corner corner (ns)"
puts [format "%-5s %-8s %6s %8s %8s %8s %8s" clock sinks count earliest mean latest spread]
foreach line $lines {
  puts $line
}
if {$failures} {
  puts "clock_report: $failures failures"
  exit 1
}
puts "clock_report: pass"
