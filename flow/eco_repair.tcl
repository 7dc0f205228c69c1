# ============================================================================
# eco_repair.tcl  Repair on the routed database
# ============================================================================

# First half of an ECO round, on extracted parasitics: fillers out, clock
# fanout split, far clock leaf buffers moved, buffers after slow clock gate
# outputs, early clock branches delayed, antenna diodes, slew, buffers
# after weak drivers on failing setup paths, hold and setup repair, and the
# new and resized cells legalized around locked cells. Ahead of a full
# reroute, the first round then routes every net globally, reads its slack
# on that estimate and repairs hold there, and every wire goes. Otherwise
# the global router updates the guides of the changed nets, and the edits
# drop the wires of the nets that they touch and keep every other wire;
# flow/eco_route.tcl
# reroutes the nets listed in NETS in a session of its own, so that a
# change to routing restarts there.
#
# Environment:
#   ODB          routed database
#   SDC          functional constraints
#   OUTPUT       database written after the repair, untouched wires kept
#   NETS         list of the nets to reroute, one name per line
#   REPORTS_DIR  folder for the round's reports
#   SPEF         parasitics of the routed database (flow/extract.tcl)
#   DRC_REPORT   optional: the router's marker report; the nets it names are
#                rerouted as well
#   ROUND        optional: first (default) or trim
#   REROUTE      optional: the reroute that follows, full (default) or nets
#   GLOBAL_PASS  optional: 1 to read the first round's slack and repair its
#                hold on a fresh global routing of every net ahead of a full
#                reroute (the global-route pass); 0 (default) to repair hold
#                on the extracted view

foreach name {ODB SDC SPEF OUTPUT NETS REPORTS_DIR} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
file mkdir $::env(REPORTS_DIR)
set flow_dir [file dirname [file normalize [info script]]]

# The first round follows the route stage and a full reroute follows it;
# the trim round follows that reroute, and only the nets it touches are
# routed again, so it moves no clock leaf buffer.
set round first
if {[info exists ::env(ROUND)]} {
  set round $::env(ROUND)
}
if {$round ni {first trim}} {
  puts "ERROR: ROUND is $round, not first or trim"
  exit 1
}
# The hold loop below counts its own rounds
set eco_round $round

# The reroute that follows: full (default) or nets, as flow/eco_route.tcl
set reroute full
if {[info exists ::env(REROUTE)]} {
  set reroute $::env(REROUTE)
}
if {$reroute ni {full nets}} {
  puts "ERROR: REROUTE is $reroute, not full or nets"
  exit 1
}
# The global-route pass below reads the first round's slack on a fresh
# global routing of every net and repairs hold there. Its clock delays are
# its own error: on run 46's routed database, before any repair, that
# estimate put the registers' clock arrivals at the slow corner 0.12 to
# 0.74 ns later than the extraction of the same wires (mean 0.32 ns; the
# depth control's meta clock gates 0.64 ns, the consistency checks 0.21
# ns), and after run 46's repair its hold repair answered 1,221 endpoints
# at up to -0.636 ns, whose 1,190 cells to legalize took setup on the
# estimate from -1.006 to -1.799 ns. The reroute follows a global routing
# with the route stage's capacities, so its clock wires are like the
# extracted ones. The pass is therefore left out unless GLOBAL_PASS is 1,
# and hold is repaired on the extracted view, where the clock nets that
# the round leaves alone keep their extraction.
set global_pass 0
if {[info exists ::env(GLOBAL_PASS)] && $::env(GLOBAL_PASS) ne ""} {
  if {$::env(GLOBAL_PASS) ni {0 1}} {
    puts "ERROR: GLOBAL_PASS is $::env(GLOBAL_PASS), not 0 or 1"
    exit 1
  }
  set global_pass [expr {$::env(GLOBAL_PASS) && $eco_round eq "first" && $reroute eq "full"}]
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $flow_dir/eco_corners.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

# Nets that the repair creates or changes have no extracted parasitics. Run
# eco-15 read only the SPEF, so they had none at all (EST-0027: wire load
# models, which the kit lacks), and fanout repair hung 0.41 pF of new wire
# on sg13g2_buf_1 buffers. The repairs below therefore estimate the nets
# they change from placement, with the wire values fitted to extraction;
# the SPEF stays on every other net.
source $flow_dir/set_rc.tcl

read_corner_spefs $::env(SPEF)

# The SDC measures the registers' mean clock arrival for its port budgets
# when it is read, so it comes after the parasitics, as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# scan_en stays free, so the shift paths get hold repair as well
unset_case_analysis [get_ports scan_en]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc report_round {tag} {
  set report $::env(REPORTS_DIR)/eco_$tag.rpt
  report_checks -path_delay max -group_path_count 5 -scenes slow -digits 3 \
    -fields {slew cap fanout} > $report
  report_checks -path_delay min -group_path_count 5 -scenes fast -digits 3 >> $report
  foreach corner $::corners {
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

proc stamp {step} {
  puts "ECO step: $step at [clock format [clock seconds] -format %H:%M:%S]"
}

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

# The tree builder roots each gated tree where its gate sits and places the
# upper buffers on a geometric tree, so some last buffers of a tree sat 100
# to 460 um from the compact group of registers they drive, across an SRAM
# stack in the worst cases (run signoff-12: clock slew up to 499 ps at the
# typical corner on those registers). Such a buffer moves to its registers'
# centroid; the longer wire is then its input, which a larger buffer drives
# and which holds no register clock pin.
set leaf_moved 0
set leaf_cells [$block getInsts]
if {$round eq "trim"} {
  set leaf_cells {}
}
foreach inst $leaf_cells {
  if {[$inst getPlacementStatus] ne "PLACED" || [string match delaybuf* [$inst getName]]} {
    continue
  }
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set xs {}
  set ys {}
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] getType] ne "CORE" || [[$iterm getMTerm] getName] ne "CLK"} {
      set registers_only 0
      break
    }
    lassign [$load getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {!$registers_only || [llength $xs] < 2} {
    continue
  }
  set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [$inst getLocation] bx by
  set distance [expr {(abs($bx - $cx) + abs($by - $cy)) / 1000.0}]
  if {$spread > 150 || $distance < 100} {
    continue
  }
  puts [format "ECO clock leaf %s: %d registers within %.0f um, %.0f um away" \
    [$inst getName] [llength $xs] $spread $distance]
  $inst setLocation $cx $cy
  incr leaf_moved
}
puts "ECO clock leaf buffers moved: $leaf_moved"

# Each gated tree starts at a buffer near the centre of its registers, and
# the gate (sg13g2_slgcp_1, the only size) drives the wire to it. In run 40
# the depth meta 0 gate drove 665 um to its first buffer at 1.05 ns of slew
# at the slow corner, over the 1.0 ns limit, and its registers were the
# latest of clk. A gate whose output slew exceeds 0.3 ns gets a buffer at
# its output pin, which then drives the long wire.
stamp "clock gate drivers"
set gate_buffer sg13g2_buf_8
set gate_slew 0.3
set gate_buffers 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set pin [get_pins "[$inst getName]/GCLK"]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $gate_slew} {
    continue
  }
  lassign [$output getAvgXY] ok x y
  set buffer [insert_buffer -buffer_cell $gate_buffer -net [get_nets -of_objects $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_gate_$gate_buffers -net_name eco_gate_net_$gate_buffers]
  # The gate now drives the new short net, and the buffer the old one
  set gate_net [[$inst findITerm GCLK] getNet]
  $gate_net setSigType CLOCK
  puts [format "ECO clock gate %s: slew %.3f ns, buffer %s" [$inst getName] $slew \
    [get_full_name $buffer]]
  incr gate_buffers
}
puts "ECO clock gate buffers: $gate_buffers"

# Early gated branches get a buffer chain at their top, so that the register
# skew of clk keeps inside 0.24 ns at the slow corner, 0.06 ns inside the
# 0.3 ns target for the reroute and extraction that follow. On run 36's
# routed database (slow corner, its own extraction) this put 14 sg13g2_buf_2
# in front of 8 clock gates and took the register arrivals from 2.924 to
# 3.432 ns to 3.207 to 3.430 ns, with hold at the fast corner from -0.057 to
# +0.004 ns and setup unchanged (-0.185 ns).
stamp "clock skew"
set skew_window 0.24
set skew_buffer sg13g2_buf_2
source $flow_dir/eco_clock_skew.tcl

# Registers that end failing setup paths and sit early in the window get
# their clock later, up to the latest arrival
stamp "capture skew"
set capture_buffer sg13g2_buf_2
set capture_margin 0.1
set capture_count 2
source $flow_dir/eco_capture_skew.tcl

# Run eco-14 let repair upsize buffers to sg13g2_buf_16, 12 um wide; with
# every other cell locked, legalization found no room for 158 of them near
# their nets and moved them 100 to 374 um. The repair now keeps to smaller
# buffers. The clock fanout buffers above are placed by this script and
# keep sg13g2_buf_16.
set_dont_use {sg13g2_buf_16}

# Flops keep their size for the same reason: run 42's legalization moved
# flops upsized to sg13g2_sdfrbpq_2 by up to 326 um, and its worst path
# after the reroute (-1.045 ns) ended at one of them, moved 276 um from
# its driver.
set_dont_use {sg13g2_sdfrbpq_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_2}

# The router leaves antenna violations that only diodes mend, so they go in
# with the fillers out.
stamp antennas
repair_antennas
# From here the repairs estimate the nets they change from placement. Set
# after the edits above: with the source set before them, the edits left
# the estimator with pending nets and repair_design stopped (EST-0104). The
# clock fanout nets made above stay without parasitics.
est::set_parasitics_src placement
stamp "slew and load"
unset_case_analysis [get_ports test_mode]
# The full reroute that follows can lengthen a net a great deal: in run 40
# a sg13g2_nand2b_2 output at 0.645 ns before the round read 1.57 ns after
# it, and a new sg13g2_buf_2 on test_mode 1.35 ns. The repair therefore
# aims 40% inside the slew limit and 20% inside the capacitance limits.
# The trim round routes only the nets that it touches, along their new
# guides, and aims 20% inside the slew limit: at 40% it resized 546 cells
# and put 315 buffers into 250 nets on run 40's rerouted database.
set slew_margin [expr {$round eq "first" ? 40 : 20}]
repair_design -slew_margin $slew_margin -cap_margin 20 -verbose
set_case_analysis 0 [get_ports test_mode]

# Weak drivers of long lane nets on failing paths get a buffer at their pin.
# On run 36's routed database (after the clock skew step) 50 buffers took
# setup at the slow corner from -0.185 to +0.027 ns on the estimate, TNS from
# -0.68 ns to 0; 17 buffers with a margin of 0.2 ns and a slew of 0.3 ns
# gave +0.018 ns.
stamp "setup buffers"
set setup_buffer_margin 0.3
set setup_buffer_slew 0.25
set setup_buffer_cell sg13g2_buf_4
source $flow_dir/eco_setup_buffers.tcl

set hold_cell  sg13g2_dlygate4sd3_1
# Hold is repaired here on the extracted view unless the global-route pass
# follows (GLOBAL_PASS=1), which repairs it on its own estimate instead.
# Trials on run 41's routed database that repaired hold here and then read
# that estimate found -0.277 ns of hold (run 45, trials R9 and R11); those
# figures carry the estimate's clock delay error (see GLOBAL_PASS above).
if {!$global_pass} {
stamp hold
# Run signoff-16 found -0.086 ns at the fast corner after a round that met
# a 0.05 ns margin on its own parasitics, then scaled to 0.88 at that
# corner. The round now reads its extraction scaled as sign-off scales it
# at every corner and keeps 0.08 ns.
set hold_margin 0.08
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0 -repair_tns 100 -verbose

# The hold repair leaves some endpoints within its margin (RSZ-0064): in run
# 32, u_matcher/disp_fb[13]/SCD stayed at -0.104 ns fast with 6.35 ns of
# setup slack, and 21 pins in all were under 0.08 ns. Each such pin gets a
# delay cell of its own while its setup slack is at least 1.5 ns; the rest
# are listed. One round served in run 37 (21 pins, none left).
stamp "hold delay cells"
set hold_fixes 0
set dbu [$block getDbUnitsPerMicron]
foreach round {1 2 3} {
  # Endpoint names and slacks first: reading a pin's properties while the
  # path ends are held crashes the timer.
  set found {}
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 400 \
                    -endpoint_path_count 1 -slack_max $hold_margin] {
      set name [get_full_name [get_property $path endpoint]]
      if {![dict exists $found $name]} {
        dict set found $name [list $corner [get_property $path slack]]
      }
    }
  }
  set pins {}
  dict for {name entry} $found {
    lassign $entry corner slack
    set setup [get_property [get_pins $name] slack_max]
    if {$setup < 1.5} {
      puts [format "ECO hold left: %s at %s, hold %.3f ns, setup %.3f ns" \
              $name $corner $slack $setup]
      continue
    }
    dict set pins $name $slack
  }
  puts "ECO hold delay round $round: [dict size $pins] pins"
  if {[dict size $pins] == 0} {
    break
  }
  dict for {name slack} $pins {
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    insert_buffer -buffer_cell $hold_cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_hold_$hold_fixes -net_name eco_hold_net_$hold_fixes
    incr hold_fixes
  }
}
puts "ECO hold delay cells: $hold_fixes"
}
# Setup by sizing and pin swaps only. On the routed database every rebuffer
# try failed (RSZ-0075 with the guides of the route stage; after a fresh
# global route RSZ-0075 and then a stop with RSZ-0074; a crash without
# global routes), and a round that allowed buffering ended with the same
# 1,960 resized cells, 552 pin swaps and -0.766 ns as one that skips it.
stamp setup
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffer_removal \
  -skip_buffering -skip_gate_cloning -verbose

# Only new and resized cells move: every other cell is locked while the
# placer legalizes, and restored after. The tries move no cell more than
# 20 um at first. A resized cell that finds no room gets its old size back
# and is locked at its old place, and a new data buffer or diode that finds
# none is taken out. A hold buffer, a buffer on a clock path or a cell that
# the round moved on purpose is placed alone: every other cell keeps the
# place that the last try gave it, locked, and the placer tries these within
# 100, 150 and 300 um. Only where that fails too are the neighbours of the
# changed cells freed, and then every cell.
#
# The trim round frees the locked cells within 20 um of such a cell in its
# own and the next three rows in the 20 um tries instead. The first round
# frees none: with neighbours freed, the estimate on a fresh global routing
# of run 41's repaired database read -1.356 ns of setup against -0.749 ns
# without (run 45, trial R8), since freed cells in the full window control
# band moved 100 to 190 um (trial R4), and with the 20 um tries and the old
# sizes locked in place it read -0.465 ns (trial R11). Run 41's first round,
# which freed every cell after its 50 um tries, moved 3,133 cells that kept
# their size, 543 of them over 50 um, and sign-off read -1.406 ns after its
# reroute. Trials of the trim passes on run 42's database that took hold
# buffers out, or clock path buffers, left hold at -0.332 and -0.210 ns
# (estimates): a later capture clock is also a later launch.

proc unlock_all {cells} {
  foreach inst $cells {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# One legalization try within the limit; returns the cells that the placer
# could not place (none when it succeeded). A failure that names no cell,
# or a cell that the database lacks, stops the round.
proc legalize_try {limit} {
  set block [ord::get_db_block]
  utl::teeStringBegin
  set failed [catch {detailed_placement -max_displacement $limit} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return {}
  }
  set count 0
  regexp {DPL-0034\] Detailed placement failed on the following (\d+) instances} $log -> count
  set cells {}
  foreach line [split $log "\n"] {
    if {[regexp {DPL-0035\] message limit} $line]} {
      set ::placer_names_spent 1
      continue
    }
    if {[regexp {DPL-0035\]\s+(\S+)} $line -> name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        puts "ERROR: legalization names cell $name, which the database lacks"
        exit 1
      }
      lappend cells $inst
    }
  }
  if {[info exists ::placer_names_spent] && [llength $cells] < $count} {
    # The logger prints a message 1,000 times a session at most; the cells
    # that the placer left are then found on the layout
    set cells [unplaced_cells]
    puts "ECO legalization: $count cells without room, [llength $cells] found off their rows or overlapping"
    if {[llength $cells] == 0} {
      puts "ERROR: legalization failed ($message) and no cell without room was found"
      exit 1
    }
    return $cells
  }
  if {[llength $cells] == 0 || [llength $cells] != $count} {
    puts "ERROR: legalization failed ($message) and named [llength $cells] of $count cells"
    exit 1
  }
  return $cells
}

# The movable cells that sit off a row or site, or overlap another cell
proc unplaced_cells {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y [list $x [[$row getSite] getWidth]]
  }
  set cells {}
  set by_row [dict create]
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status ni {PLACED LOCKED FIRM}} {
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set y [$box yMin]
    if {$status eq "PLACED"} {
      if {![dict exists $rows $y]} {
        lappend cells $inst
        continue
      }
      lassign [dict get $rows $y] row_x site
      if {([$box xMin] - $row_x) % $site != 0} {
        lappend cells $inst
        continue
      }
    }
    dict lappend by_row $y [list [$box xMin] [$box xMax] $inst $status]
  }
  set overlapping [dict create]
  dict for {y entries} $by_row {
    set previous {}
    foreach entry [lsort -integer -index 0 $entries] {
      lassign $entry x0 x1 inst status
      if {[llength $previous] && $x0 < [lindex $previous 1]} {
        foreach cell [list $inst [lindex $previous 2]] {
          if {[$cell getPlacementStatus] eq "PLACED"} {
            dict set overlapping [$cell getName] $cell
          }
        }
      }
      if {![llength $previous] || $x1 > [lindex $previous 1]} {
        set previous $entry
      }
    }
  }
  foreach cell [dict values $overlapping] {
    lappend cells $cell
  }
  return [lsort -unique $cells]
}

# Frees the locked cells within reach of the given cells; returns how many
proc free_near {cells locked reach_x reach_y} {
  set bucket 40000
  set index [dict create]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    dict lappend index "[expr {$x / $bucket}],[expr {$y / $bucket}]" $inst
  }
  set freed 0
  foreach inst $locked {
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      continue
    }
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set bx [expr {$x / $bucket}]
    set by [expr {$y / $bucket}]
    set near 0
    for {set i -1} {$i <= 1 && !$near} {incr i} {
      for {set j -1} {$j <= 1 && !$near} {incr j} {
        set key "[expr {$bx + $i}],[expr {$by + $j}]"
        if {![dict exists $index $key]} {
          continue
        }
        foreach other [dict get $index $key] {
          set obox [$other getBBox]
          if {[$box xMax] >= [$obox xMin] - $reach_x && [$box xMin] <= [$obox xMax] + $reach_x
              && [$box yMax] >= [$obox yMin] - $reach_y && [$box yMin] <= [$obox yMax] + $reach_y} {
            set near 1
            break
          }
        }
      }
    }
    if {$near} {
      $inst setPlacementStatus PLACED
      incr freed
    }
  }
  return $freed
}

# Master, origin and status of every cell
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getPlacementStatus]]
  }
  return $cells
}

# A failed try leaves the moves of the cells that it did place (trial L2 of
# run 44: 1,603 freed neighbours off their places). Every cell that has its
# size of the snapshot goes back to its place of the snapshot before the
# next try, so that no cell moves further than the limit of the try that
# succeeds; without this, a first round on run 41's routed database moved
# 422 such cells more than 50 um, and one 243 um, in tries limited to
# 150 um (run 45, trial R1).
proc restore_places {before changed} {
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict exists $changed $name]} {
      continue
    }
    lassign [dict get $before $name] master origin
    if {$master eq [[$inst getMaster] getName] && $origin ne [$inst getOrigin]} {
      $inst setOrigin {*}$origin
      incr restored
    }
  }
  return $restored
}

# Legalizes the cells that are new or resized since the snapshot
proc legalize_changes {before tag free} {
  global eco_round hold_cell
  set block [ord::get_db_block]
  set changed_cells {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master origin status
      if {$master eq [[$inst getMaster] getName] && $origin eq [$inst getOrigin]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        continue
      }
    }
    lappend changed_cells $inst
  }
  puts "ECO $tag cells to legalize: [llength $changed_cells], locked: [llength $locked]"
  set changed_names [dict create]
  foreach inst $changed_cells {
    dict set changed_names [$inst getName] 1
  }
  set pinned {}

  stamp "legalization $tag"
  set near_limit 20
  set failing [legalize_try $near_limit]
  set undone 0
  set taken_out 0
  set freed 0
  set limits [list $near_limit $near_limit 100 150 300]
  set alone {}
  for {set pass 1} {$pass <= [llength $limits] && [llength $failing]} {incr pass} {
    set buffers {}
    set stay {}
    set remaining {}
    foreach inst $failing {
      set name [$inst getName]
      set master [$inst getMaster]
      if {![dict exists $changed_names $name]} {
        # A freed neighbour that found no place goes back to its own and
        # stays locked there: placed alone instead, 27 flops and clock
        # buffers freed this way went up to 288 um away (run 45, trial R5).
        lassign [dict get $before $name] old_master origin
        $inst setOrigin {*}$origin
        $inst setPlacementStatus LOCKED
        lappend pinned $inst
        continue
      }
      if {[dict exists $before $name]} {
        lassign [dict get $before $name] old_master origin
        if {$old_master ne [$master getName]} {
          # Its old size fits its old place, once the new cells that the
          # failed try put there move; it is locked there
          $inst swapMaster [[ord::get_db] findMaster $old_master]
          $inst setOrigin {*}$origin
          $inst setPlacementStatus LOCKED
          lappend pinned $inst
          incr undone
        } else {
          lappend stay $inst
          lappend remaining $inst
        }
      } elseif {[string match sg13g2_antenna* [$master getName]]} {
        odb::dbInst_destroy $inst
        incr taken_out
      } elseif {[regexp {(^|/)(hold|eco_hold_|eco_capture_|eco_skew_|eco_gate_|eco_clock_split_)[0-9]+$} $name]
                || [$master getName] eq $hold_cell} {
        lappend stay $inst
        lappend remaining $inst
      } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dly* [$master getName]]} {
        lappend buffers $inst
      } else {
        puts "ERROR: new cell $name ([$master getName]) found no room and is not a buffer or diode"
        exit 1
      }
    }
    # In the database, so that nothing else is touched: the buffer's loads
    # go to its input net. remove_buffers takes patterns, which these
    # escaped names do not match, and it strips every buffer that it may
    # when no argument matches.
    foreach inst $buffers {
      set in_net NULL
      set out_net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm isInputSignal]} {
          set in_net [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
          set out_net [$iterm getNet]
        }
      }
      if {$in_net eq "NULL" || $out_net eq "NULL" || [$out_net getBTermCount] > 0} {
        puts "ERROR: buffer [$inst getName] cannot be taken out (input $in_net, output $out_net)"
        exit 1
      }
      foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $in_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      incr taken_out
    }
    set limit [lindex $limits [expr {$pass - 1}]]
    if {[llength $pinned]} {
      set pinned_names [dict create]
      foreach inst $pinned {
        dict set pinned_names [$inst getName] 1
      }
      set kept {}
      foreach inst $locked {
        if {![dict exists $pinned_names [$inst getName]]} {
          lappend kept $inst
        }
      }
      set locked $kept
    }
    if {$limit <= 50} {
      if {$free && [llength $stay]} {
        incr freed [free_near $stay $locked 20000 [expr {3 * 3780}]]
      }
      set restored [restore_places $before $changed_names]
      puts "ECO $tag legalization pass $pass: [llength $failing] cells without room; sizes undone $undone, cells taken out $taken_out, neighbours freed $freed, pinned [llength $pinned], cells put back $restored; next try within $limit um"
    } else {
      # The cells still without room are placed alone: every other cell
      # keeps the place that the last try within 50 um gave it and is
      # locked there, so that only these few move further.
      set left [dict create]
      foreach inst $remaining {
        dict set left [$inst getName] 1
      }
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $left [$inst getName]]} {
          $inst setPlacementStatus LOCKED
          lappend alone $inst
        }
      }
      # A cell that the last try put where a pinned neighbour sits moves too
      set overlapping [free_near $pinned $alone 0 0]
      puts "ECO $tag legalization pass $pass: [llength $failing] cells without room; sizes undone $undone, cells taken out $taken_out, pinned [llength $pinned]; placed alone, with $overlapping cells over pinned ones, within $limit um"
    }
    set failing [legalize_try $limit]
  }
  unlock_all $alone
  unlock_all $pinned
  set legal [expr {[llength $failing] == 0}]
  if {!$legal} {
    puts "ECO $tag: legalization with locked cells failed ([llength $failing] cells without room)"
    set freed [free_near $changed_cells $locked 20000 [expr {3 * 3780}]]
    set restored [restore_places $before $changed_names]
    puts "ECO $tag: $freed neighbours of the changed cells freed, $restored cells put back"
    set failing [legalize_try 50]
    set legal [expr {[llength $failing] == 0}]
  }
  unlock_all $locked

  # A cell pinned back in a pass where the cells around it are placed
  # alone can leave overlaps (9 cells in run 45, trial R6); then every cell
  # is legalized within 20 um
  if {$legal && [catch {check_placement} message]} {
    puts "ECO $tag: overlaps after the passes ($message), every cell legalized within 20 um"
    set failing [legalize_try 20]
    set legal [expr {[llength $failing] == 0}]
  }

  # Where a changed cell still finds no room, every cell may move
  if {!$legal} {
    puts "ECO $tag: legalization with neighbours freed failed ([llength $failing] cells without room), retried with every cell free"
    restore_places $before $changed_names
    detailed_placement
  }
  check_placement -verbose

  # Cells that kept their size and moved, by distance
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set over20 0
  set over50 0
  set farthest 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    lassign [dict get $before $name] master origin
    if {$master ne [[$inst getMaster] getName] || $origin eq [$inst getOrigin]} {
      continue
    }
    lassign $origin x0 y0
    lassign [$inst getOrigin] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    incr moved
    if {$distance > 20} {
      incr over20
    }
    if {$distance > 50} {
      incr over50
    }
    set farthest [expr {max($farthest, $distance)}]
  }
  puts [format "ECO %s legalization: %d cells kept their size and moved, %d over 20 um, %d over 50 um, farthest %.1f um" \
    $tag $moved $over20 $over50 $farthest]
}

legalize_changes $cell_before repair [expr {$eco_round eq "trim"}]

# The repair's estimate once every new and resized cell sits where the
# reroute will find it. It keeps the extracted parasitics of the nets whose
# cells the legalizer moved: run 41's first round read -0.286 ns here and
# sign-off -1.406 ns after the full reroute.
report_round legalized

# ----------------------------------------------------------------------------
# Global-route pass
# ----------------------------------------------------------------------------

# A full reroute follows the first round, from a fresh global routing of
# every net. A fresh global routing of every net on the repaired database,
# with the fitted wire values, read -0.929, -1.312 and -0.635 ns of setup at
# the slow corner on the repaired databases of runs 40, 41 and 42, where
# sign-off read -0.868, -1.406 and -1.045 ns after their reroutes (run 42's
# worst endpoints were two flops moved 276 and 284 um, its next one -0.320
# ns). So the first round routes every net globally here and reads that
# estimate, which sees every cell where the reroute will find it, before
# the reroute of about three hours. The wires go, as in the full reroute.
if {$global_pass} {
  stamp "global route pass"
  global_route -end_incremental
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
  puts "ECO global route pass: wires of $destroyed nets destroyed"
  # The capacities of flow/eco_route.tcl's full reroute
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.35
  set_global_routing_layer_adjustment Metal3 0.2
  set_global_routing_layer_adjustment Metal4 0.1
  set_global_routing_layer_adjustment Metal5 0.05
  global_route -congestion_iterations 30 \
    -congestion_report_file $::env(REPORTS_DIR)/eco_pass_congestion.rpt
  # The fitted wire values stand for sign-off's slow corner, which scales
  # the extraction by 1.12; the typical and fast corners get the
  # capacitance scaled as sign-off scales it there. On the repaired
  # databases of runs 40 and 41 this estimate read hold at -0.033, +0.002
  # and -0.016 ns (slow, typical, fast) and -0.298, -0.212 and -0.177 ns,
  # where sign-off read hold met at slow and typical and -0.006 ns fast,
  # and -0.219, -0.156 and -0.132 ns: it errs on the safe side.
  set tech [ord::get_db_tech]
  set slow_scene [sta::find_scene slow]
  foreach name {Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $name]
    # From SI units to the command's kohm/um and pF/um
    set r [expr {[est::layer_resistance $layer $slow_scene] * 1e-9}]
    set c [expr {[est::layer_capacitance $layer $slow_scene] * 1e6}]
    foreach corner {typ fast} {
      set factor [expr {[dict get $::corner_cap_factor $corner] / [dict get $::corner_cap_factor slow]}]
      set_layer_rc -corner $corner -layer $name -resistance $r -capacitance [expr {$c * $factor}]
    }
  }
  estimate_parasitics -global_routing
  report_round routed

  # One more repair on that estimate, for hold only, its cells legalized
  # as above. A setup repair there read -0.090 ns before its legalization
  # and -2.432 ns after it (run 45, trial R2), and -0.064 and -1.600 ns
  # (trial R8): its resized cells moved 30 to 63 um and its buffers sat
  # far from their nets. Hold needs it: the fresh routing of the clock
  # nets moves their arrivals, and this estimate read hold at -0.277 ns
  # slow and -0.174 ns fast in trial R11, where the extracted view read
  # +0.153 and +0.080 ns. Run 45 repaired to a margin of 0.02 ns, which
  # the estimate met (+0.020 ns fast), and sign-off read -0.049 ns fast
  # after the reroute, on the right stream input ports: the estimate was
  # 0.07 ns optimistic there (on runs 40 and 41 it had erred the other
  # way by up to 0.08 ns). The margin is now 0.08 ns, the extracted
  # view's; not yet run.
  set cell_routed [cell_snapshot]
  global_route -start_incremental
  stamp "hold on the global routes"
  repair_timing -hold -hold_margin 0.08 -setup_margin 0.0 -repair_tns 100 -verbose
  legalize_changes $cell_routed routed_hold 0
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_round routed_hold
}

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
puts "ECO nets changed or moved: $changed, named by router markers: $marked"


# The global router ends its incremental round on the changed nets, which
# writes their new guides into the database. Every wire stays; the route
# session destroys the listed nets' wires only.
if {!$global_pass} {
  stamp "global route"
  global_route -end_incremental
}

# A net whose pins share one routing cell gets no guide from the incremental
# round, and the router needs one: in a trim round of run 40's database, 7
# new nets from clock gates and chains to buffers beside them had none.
# Such a net gets the cells under its pins on Metal1 to Metal3.
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set cell_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set cell_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set guided 0
dict for {name net} $touched {
  if {[llength [$net getGuides]] > 0 || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set box [odb::Rect]
  $box init [expr {[tcl::mathfunc::min {*}$xs] / $cell_x * $cell_x}] \
            [expr {[tcl::mathfunc::min {*}$ys] / $cell_y * $cell_y}] \
            [expr {([tcl::mathfunc::max {*}$xs] / $cell_x + 1) * $cell_x}] \
            [expr {([tcl::mathfunc::max {*}$ys] / $cell_y + 1) * $cell_y}]
  foreach layer {Metal1 Metal2 Metal3} {
    set layer [$tech findLayer $layer]
    odb::dbGuide_create $net $layer $layer $box 0
  }
  incr guided
}
puts "ECO nets given guides of their own: $guided"

set stream [open $::env(NETS) w]
foreach name [lsort [dict keys $touched]] {
  puts $stream $name
}
close $stream

stamp write
write_db $::env(OUTPUT)
