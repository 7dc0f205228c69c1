# ============================================================================
# eco.tcl  Repair on the routed database
# ============================================================================

# One round on extracted parasitics: fillers out, antenna diodes, slew, hold
# and setup repair, the new and resized cells legalized with every other
# cell locked, the touched nets and the nets of the router's last markers
# rerouted, antennas checked again, fillers back.
#
# Environment:
#   ODB          routed database
#   SDC          functional constraints
#   OUTPUT       database written after the round
#   REPORTS_DIR  folder for the round's reports
#   SPEF_SLOW, SPEF_FAST
#                parasitics of the routed database per corner
#                (flow/extract.tcl)
#   DRC_REPORT   optional: the router's marker report; the nets it names are
#                rerouted as well

foreach name {ODB SDC SPEF_SLOW SPEF_FAST OUTPUT REPORTS_DIR} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
file mkdir $::env(REPORTS_DIR)
set flow_dir [file dirname [file normalize [info script]]]

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
define_corners slow fast
foreach library [list $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                      $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty -corner slow $library
}
foreach library [list $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                      $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib] {
  read_liberty -corner fast $library
}
read_db $::env(ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC)

# scan_en stays free, so the shift paths get hold repair as well
unset_case_analysis [get_ports scan_en]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc report_round {tag} {
  set report $::env(REPORTS_DIR)/eco_$tag.rpt
  report_checks -path_delay max -group_path_count 5 -scenes slow -digits 3 \
    -fields {slew cap fanout} > $report
  report_checks -path_delay min -group_path_count 5 -scenes fast -digits 3 >> $report
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "ECO %s: %s setup WNS %s ns, hold WNS %s ns" $tag $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 3] \
      [sta::format_time [sta::worst_slack_scene $scene min] 3]]
  }
  report_tns -max
  report_tns -min
  set electrical $::env(REPORTS_DIR)/eco_${tag}_electrical.rpt
  report_check_types -max_slew -max_capacitance -violators > $electrical
  set stream [open $electrical]
  set violators [regexp -all {VIOLATED} [read $stream]]
  close $stream
  puts "ECO $tag: $violators slew and capacitance violators"
}

read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
report_round before

# ----------------------------------------------------------------------------
# Nets and cells before the round
# ----------------------------------------------------------------------------

# A net's pins and a cell's master and origin, to find what the round changed
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set net_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set net_before [$net getName] [net_signature $net]
}

remove_fillers

set cell_before [dict create]
foreach inst [$block getInsts] {
  dict set cell_before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getPlacementStatus]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental

# The tree builder left a few clock nets over the fanout limit of 8, which
# repair_design does not touch. Their loads are split by position behind new
# buffers.
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 1 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set buffer [odb::dbInst_create $block $clock_buffer eco_clock_split_$split]
    set output [odb::dbNet_create $block eco_clock_split_net_$split]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $output
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr split
  }
}
puts "ECO clock fanout buffers: $split"

# The router leaves antenna violations that only diodes mend, so they go in
# with the fillers out.
repair_antennas
repair_design -verbose
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -repair_tns 100 -verbose
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffer_removal -verbose

# Only new and resized cells move: every other cell is locked while the
# placer legalizes, and restored after.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cell_before $name]} {
    continue
  }
  lassign [dict get $cell_before $name] master origin status
  if {$master eq [[$inst getMaster] getName] && $status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set legal [expr {![catch {detailed_placement} message]}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Where a new cell finds no room among locked neighbours, every cell may move
if {!$legal} {
  puts "ECO: legalization with locked cells failed ($message), retried with every cell free"
  detailed_placement
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Nets to reroute
# ----------------------------------------------------------------------------

set touched [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_signature $net]} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cell_before $name]} {
    continue
  }
  lassign [dict get $cell_before $name] master origin
  if {$master ne [[$inst getMaster] getName] || $origin ne [$inst getOrigin]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
set changed [dict size $touched]

# The router's last markers name their nets as "net:NAME", escaped as the
# database holds them
set marked 0
if {[info exists ::env(DRC_REPORT)]} {
  if {![file exists $::env(DRC_REPORT)]} {
    puts "ERROR: marker report $::env(DRC_REPORT) does not exist"
    exit 1
  }
  set stream [open $::env(DRC_REPORT)]
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach word [regexp -all -inline {net:\S+} $line] {
      set name [string range $word 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        puts "ERROR: marker net $name not found"
        exit 1
      }
      if {[$net getSigType] ni {POWER GROUND} && ![dict exists $touched $name]} {
        dict set touched $name $net
        incr marked
      }
    }
  }
  close $stream
}
puts "ECO nets to reroute: $changed changed or moved, $marked from router markers"

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Antennas after the reroute
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose

write_db $::env(OUTPUT)

# Figures after the round, extracted in a session of its own
set spef_slow $::env(REPORTS_DIR)/eco_after_slow.spef
set spef_fast $::env(REPORTS_DIR)/eco_after_fast.spef
exec env ODB=$::env(OUTPUT) SPEF_SLOW=$spef_slow SPEF_FAST=$spef_fast \
  openroad -no_init -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast
report_round after
file delete $spef_slow $spef_fast
