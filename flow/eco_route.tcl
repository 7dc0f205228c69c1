# ============================================================================
# eco_route.tcl  Reroute after the ECO repair
# ============================================================================

# Second half of the ECO round, in one of two ways (REROUTE):
#
#   full  every signal wire is destroyed and the design is routed as the
#         route stage routes it: a fresh global routing with the route
#         stage's layer capacities, antenna diodes, fillers, then detailed
#         routing of every net. On the placement of run place-14e the route
#         stage reached no marker at its 9th iteration in 55 minutes.
#   nets  only the wires of the nets that the repair changed or moved are
#         destroyed, and detailed routing routes them on the guides that
#         the repair session wrote, every other wire kept. Run eco-14 did
#         so and had 5,011 markers after its 5th iteration and 100 minutes:
#         the kept wires crossed the places of the changed cells.
#
# Run eco-13 destroyed every signal wire but kept the repair session's
# incremental guides: 3,440 markers were left after 8 iterations and 2 hours.
#
# Antennas are checked again, fillers go back, and the figures after the
# round are read on parasitics extracted in a session of their own.
#
# Environment:
#   ODB          database of flow/eco_repair.tcl
#   NETS         the nets it changed or moved, one name per line
#   REROUTE      full or nets (above)
#   SDC          functional constraints
#   OUTPUT       routed database written after the round
#   REPORTS_DIR  folder for the round's reports

foreach name {ODB NETS REROUTE SDC OUTPUT REPORTS_DIR} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
if {$::env(REROUTE) ni {full nets}} {
  puts "ERROR: REROUTE is $::env(REROUTE), not full or nets"
  exit 1
}
file mkdir $::env(REPORTS_DIR)
set flow_dir [file dirname [file normalize [info script]]]

proc stamp {step} {
  puts "ECO step: $step at [clock format [clock seconds] -format %H:%M:%S]"
}

source $flow_dir/eco_corners.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

set stream [open $::env(NETS)]
set names [split [string trim [read $stream]] "\n"]
close $stream
if {[llength $names] == 0} {
  puts "ERROR: $::env(NETS) lists no net"
  exit 1
}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1 -droute_end_iter 30]

if {$::env(REROUTE) eq "full"} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO full reroute: [llength $names] nets changed by the repair, wires of $destroyed nets destroyed"

  # The route stage's global routing: flow/fastroute.tcl and
  # flow/global_route.tcl set these capacities there; the clock nets'
  # non-default rule was taken off in that stage and stays off.
  set_global_routing_layer_adjustment Metal2 0.35
  set_global_routing_layer_adjustment Metal3 0.2
  set_global_routing_layer_adjustment Metal4 0.1
  set_global_routing_layer_adjustment Metal5 0.05
  set ndr_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      incr ndr_nets
    }
  }
  if {$ndr_nets} {
    puts "ERROR: $ndr_nets nets carry a non-default rule, which the route stage takes off"
    exit 1
  }
  stamp "global route"
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt \
    -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
  stamp "antennas after global route"
  # Diodes and layer jumpers, legalized by the repair itself, as in the
  # route stage
  repair_antennas -iterations 5
  check_placement -verbose
  # Fillers go in ahead of detailed routing, as in the route stage
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
} else {
  set destroyed 0
  set unguided 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "ERROR: net $name of $::env(NETS) not found"
      exit 1
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    # A net that connects two or more pins needs its guides from the repair
    # session's global route
    if {[llength [$net getGuides]] == 0 && [$net getITermCount] + [$net getBTermCount] > 1} {
      if {$unguided < 10} {
        puts "ECO net without guides: $name"
      }
      incr unguided
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO nets listed: [llength $names], wires destroyed: $destroyed, without guides: $unguided"
  if {$unguided} {
    puts "ERROR: $unguided listed nets have no route guides"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

stamp "detailed route"
detailed_route {*}$route_args

# Antennas after the reroute
# The diodes need the fillers' room, and fillers go back before the router
# runs again. Run eco-16 left one net after two rounds, so up to four run.
for {set round 1} {$round <= 4 && [check_antennas]} {incr round} {
  stamp "antenna round $round"
  remove_fillers
  repair_antennas
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
  detailed_route {*}$route_args
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {
  puts "ECO NOTE: antenna violations remain after four rounds"
}
if {$::env(REROUTE) eq "nets"} {
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
}
check_placement -verbose

stamp write
write_db $::env(OUTPUT)

# ----------------------------------------------------------------------------
# Figures after the round, on parasitics extracted in a session of their own
# ----------------------------------------------------------------------------

set spef $::env(REPORTS_DIR)/eco_after.spef
exec env ODB=$::env(OUTPUT) SPEF=$spef \
  openroad -no_init -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr

read_corner_spefs $spef
# The SDC takes its port budgets from the built clock tree only with this
# set, and measures the tree when it is read, so after the parasitics.
# Run eco-15 read it without, which put every input's hold budget at the
# ideal clock (-0.82 ns at the fast corner on the ports alone).
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set report $::env(REPORTS_DIR)/eco_after.rpt
report_checks -path_delay max -group_path_count 5 -scenes slow -digits 3 \
  -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 -scenes fast -digits 3 >> $report
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts [format "ECO after: %s setup WNS %s ns, hold WNS %s ns" $corner \
    [sta::format_time [sta::worst_slack_scene $scene max] 3] \
    [sta::format_time [sta::worst_slack_scene $scene min] 3]]
}
report_tns -max
report_tns -min
set electrical $::env(REPORTS_DIR)/eco_after_electrical.rpt
report_check_types -max_slew -max_capacitance -violators > $electrical
set stream [open $electrical]
set violators [regexp -all {VIOLATED} [read $stream]]
close $stream
puts "ECO after: $violators slew and capacitance violators"
file delete $spef {*}[glob -nocomplain [file rootname $spef]_*.spef]
