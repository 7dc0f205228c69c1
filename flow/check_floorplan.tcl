# ============================================================================
# check_floorplan.tcl  Floorplan and scan targets on the placed block
# ============================================================================

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set database    [setting ODB build/flow/place.odb]
set config_file [setting CONFIG flow/config.mk]
set size_report [setting FLOORPLAN_REPORT build/flow/reports/ihp-sg13g2/howlite/base/floorplan_size.rpt]
set pin_file    [setting PIN_ORDER flow/howlite.pins]

set failures 0

proc check {name passed detail} {
  puts [format "%-4s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc abort {message} {
  puts "FAIL $message"
  puts "CHECK FLOORPLAN FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization 53.0
set target_ratio       1.6
set ratio_tolerance    0.005
set top_signal_layer   Metal5
set supply_layers      {Metal1 Metal5 TopMetal1}
set sram_cell          RM_IHPSG13_1P_256x64_c2_bm_bist
set chain_clocks       {clk clk clk clk clk clk clk pclk}

# North to south: west pattern, east pattern, orientation
set sram_tiers {
  *u_cons0*         *u_cons1*          MX
  *u_rowbuf_left0*  *u_rowbuf_right0*  R0
  *u_rowbuf_left1*  *u_rowbuf_right1*  MX
  *u_disp0*         *u_disp1*          R0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach path [list $database $config_file $size_report $pin_file] {
  if {![file readable $path]} {
    abort "cannot read $path"
  }
}

# config.mk includes one settings file for each stage
set settings [dict create]
set config_files [list $config_file]
while {[llength $config_files]} {
  set path [lindex $config_files 0]
  set config_files [lrange $config_files 1 end]
  if {![file readable $path]} {
    abort "cannot read $path"
  }
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    } elseif {[regexp {^\s*include\s+\$\(HOWLITE_FLOW\)/(\S+)\s*$} $line -> included]} {
      lappend config_files [file join [file dirname $config_file] $included]
    }
  }
  close $stream
}

set recorded [dict create]
set stream [open $size_report]
foreach line [split [read $stream] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\w+)\s+(\S+)$} $line -> name value]} {
    abort "unparsed line in $size_report: $line"
  }
  dict set recorded $name $value
}
close $stream

# Pin order: edge, layer, band, index along the edge, port bit, direction
set pin_order {}
set stream [open $pin_file]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 6 || ![string is integer -strict [lindex $fields 3]]} {
    abort "unparsed line in $pin_file: $line"
  }
  lappend pin_order $fields
}
close $stream
if {[llength $pin_order] == 0} {
  abort "$pin_file lists no pins"
}

foreach name {START_UTILIZATION DIE_ASPECT_RATIO MACRO_PLACE_HALO MIN_ROUTING_LAYER
              MAX_ROUTING_LAYER GPL_TIMING_DRIVEN CORNERS} {
  if {![dict exists $settings $name]} {
    abort "flow settings do not set $name"
  }
}
foreach name {cell_area_um2 macro_area_um2} {
  if {![dict exists $recorded $name]} {
    abort "$size_report has no $name"
  }
}

if {[catch {read_db $database} message]} {
  abort "cannot load $database: $message"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

check settings/utilization [expr {[dict get $settings START_UTILIZATION] == $target_utilization}] \
  "START_UTILIZATION [dict get $settings START_UTILIZATION]"
check settings/aspect [expr {[dict get $settings DIE_ASPECT_RATIO] == $target_ratio}] \
  "DIE_ASPECT_RATIO [dict get $settings DIE_ASPECT_RATIO]"
check settings/top_layer [expr {[dict get $settings MAX_ROUTING_LAYER] eq $top_signal_layer}] \
  "MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER]"
check settings/bottom_layer [expr {[dict get $settings MIN_ROUTING_LAYER] in {Metal1 Metal2}}] \
  "MIN_ROUTING_LAYER [dict get $settings MIN_ROUTING_LAYER]"
check settings/corners [expr {[dict get $settings CORNERS] eq "slow fast"}] \
  "CORNERS [dict get $settings CORNERS]"
check settings/placement [expr {[dict get $settings GPL_TIMING_DRIVEN] == 0}] \
  "GPL_TIMING_DRIVEN [dict get $settings GPL_TIMING_DRIVEN]"
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
check settings/halo [expr {$halo_x > 0 && $halo_y > 0}] "MACRO_PLACE_HALO $halo_x $halo_y"

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set ratio       [expr {$die_width / $die_height}]

check outline/ratio [expr {abs($ratio - $target_ratio) <= $ratio_tolerance * $target_ratio}] \
  [format "die %.2f x %.2f um, %.4f:1, long edge south" $die_width $die_height $ratio]

set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

set start_utilization [expr {100.0 * ([dict get $recorded cell_area_um2] + [dict get $recorded macro_area_um2]) / $core_area}]
check utilization/start [expr {abs($start_utilization - $target_utilization) <= 0.5}] \
  [format "%.2f%% of %.0f um2 core from the synthesized netlist" $start_utilization $core_area]
check utilization/macros [expr {abs($macro_area - [dict get $recorded macro_area_um2]) < 1.0}] \
  [format "%.0f um2 of SRAM placed, %.0f um2 sized for" $macro_area [dict get $recorded macro_area_um2]]
puts [format "INFO placed utilization %.2f%% (cells %.0f um2, SRAMs %.0f um2)" \
        [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]

# ----------------------------------------------------------------------------
# SRAM placement
# ----------------------------------------------------------------------------

proc find_srams {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_cell && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set sram_count [llength [find_srams *]]
check sram/count [expr {$sram_count == 8}] "$sram_count instances of $sram_cell"

set previous_bottom Inf
foreach {west_pattern east_pattern orientation} $sram_tiers {
  set west [find_srams $west_pattern]
  set east [find_srams $east_pattern]
  if {[llength $west] != 1 || [llength $east] != 1} {
    check sram/$west_pattern 0 "pattern pair matches [llength $west] and [llength $east] instances"
    continue
  }
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set tier "[$west getName] [$east getName]"
  check sram/orientation [expr {[$west getOrient] eq $orientation && [$east getOrient] eq $orientation}] \
    "$tier [$west getOrient] [$east getOrient], expected $orientation"
  check sram/flush [expr {[$west_box xMin] == [$core xMin] && [$east_box xMax] == [$core xMax]}] \
    [format "$tier west edge %.3f, east edge %.3f, core %.3f to %.3f" \
       [um [$west_box xMin]] [um [$east_box xMax]] [um [$core xMin]] [um [$core xMax]]]
  check sram/tier [expr {[$west_box yMin] == [$east_box yMin] && [$west_box yMax] <= $previous_bottom
                         && [$west getPlacementStatus] in {FIRM LOCKED}}] \
    [format "$tier at %.3f um, [$west getPlacementStatus]" [um [$west_box yMin]]]
  set previous_bottom [$west_box yMin]
  foreach inst [list $west $east] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
        || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      check sram/inside 0 "[$inst getName] lies outside the core"
    }
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No row and no placed standard cell may overlap the halo around an SRAM.
# Cells are judged only once they sit on rows: global placement does not see
# the cut rows and leaves tie cells over the SRAM pins until legalization.
set halo_dx [expr {round($halo_x * $dbu)}]
set halo_dy [expr {round($halo_y * $dbu)}]
set keepouts {}
foreach sram [find_srams *] {
  set box [$sram getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_dx}] [expr {[$box yMin] - $halo_dy}] \
                         [expr {[$box xMax] + $halo_dx}] [expr {[$box yMax] + $halo_dy}]]
}

proc in_keepout {box} {
  foreach keepout $::keepouts {
    lassign $keepout x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      return 1
    }
  }
  return 0
}

set row_intruders 0
foreach row [$block getRows] {
  if {[in_keepout [$row getBBox]]} {
    incr row_intruders
  }
}
check keepout/rows [expr {$row_intruders == 0}] \
  "$row_intruders rows inside the $halo_x x $halo_y um halos"

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set intruders {}
set off_row 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {([$box yMin] - [$core yMin]) % $row_height} {
    incr off_row
  } elseif {[in_keepout $box]} {
    lappend intruders [$inst getName]
  }
}
if {$off_row} {
  puts "INFO $off_row cells are not yet on rows, so only legalized cells are held to the halos"
}
check keepout/halo [expr {[llength $intruders] == 0}] \
  "[llength $intruders] legalized cells inside the halos [lrange $intruders 0 4]"

set covered 0
foreach {upper lower} {*u_cons0* *u_rowbuf_left0* *u_rowbuf_left1* *u_disp0*} {
  set upper_box [[lindex [find_srams $upper] 0] getBBox]
  set lower_box [[lindex [find_srams $lower] 0] getBBox]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= [$core xMin] && [$box xMax] >= [$core xMax]
        && [$box yMin] <= [$lower_box yMin] && [$box yMax] >= [$upper_box yMax]} {
      incr covered
      break
    }
  }
}
check keepout/blockages [expr {$covered == 2}] "$covered of 2 back-to-back pairs under a soft blockage"


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set south_order {}
foreach record $pin_order {
  if {[lindex $record 0] eq "south"} {
    lappend south_order [lindex $record 4]
  }
}

proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set bpin [lindex [$bterm getBPins] 0]
  if {[$bpin getPlacementStatus] eq "NONE"} {
    return {}
  }
  set box [lindex [$bpin getBoxes] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}

set misplaced {}
set last_x -1
foreach name $south_order {
  set box [pin_box $name]
  if {$box eq "" || [lindex $box 1] != [$die yMin] || [lindex $box 0] <= $last_x} {
    lappend misplaced $name
    continue
  }
  set last_x [lindex $box 0]
}
check pins/south [expr {[llength $misplaced] == 0}] \
  "[llength $south_order] stream pins in bus order on the south edge, misplaced: [lrange $misplaced 0 4]"

# West pins lie between the row buffer tiers (channel M) or below the
# disparity tier (south band).
set channel_m  [list [[lindex [find_srams *u_rowbuf_left1*] 0] getBBox] [[lindex [find_srams *u_rowbuf_left0*] 0] getBBox]]
set south_top  [[[lindex [find_srams *u_disp0*] 0] getBBox] yMin]
set misplaced {}
set west_count 0
set layer_misses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $name]
  if {$box eq ""} {
    lappend misplaced $name
    continue
  }
  set layer [[$tech findLayer [lindex $box 4]] getRoutingLevel]
  if {$layer < 1 || $layer > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
    lappend layer_misses $name
  }
  if {$name in $south_order} {
    continue
  }
  incr west_count
  set y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
  set in_channel_m [expr {$y > [[lindex $channel_m 0] yMax] && $y < [[lindex $channel_m 1] yMin]}]
  set in_south     [expr {$y > [$core yMin] && $y < $south_top}]
  if {[lindex $box 0] != [$die xMin] || !($in_channel_m || $in_south)} {
    lappend misplaced $name
  }
}
check pins/west [expr {[llength $misplaced] == 0 && $west_count > 0}] \
  "$west_count clock, reset, APB and scan pins on the west edge, misplaced: [lrange $misplaced 0 4]"
check pins/layers [expr {[llength $layer_misses] == 0}] \
  "signal pins on Metal1 to $top_signal_layer, others: [lrange $layer_misses 0 4]"

# Edge, layer, band and place of every pin against the pin order file. The
# index counts west to east on the south edge and top down on the west edge.
set placed [dict create]
set along  [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name      [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  set box [pin_box $name]
  if {$box eq ""} {
    dict set placed $name [list unplaced - - - $direction]
    continue
  }
  lassign $box x1 y1 x2 y2 layer
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  if {$x1 == [$die xMin]} {
    set edge west
    set key  [expr {-$y}]
  } elseif {$y1 == [$die yMin]} {
    set edge south
    set key  $x
  } elseif {$x2 == [$die xMax]} {
    set edge east
    set key  [expr {-$y}]
  } elseif {$y2 == [$die yMax]} {
    set edge north
    set key  $x
  } else {
    set edge inside
    set key  0
  }
  if {$edge eq "south"} {
    set band stream
  } elseif {$edge eq "west" && $y > [[lindex $channel_m 0] yMax] && $y < [[lindex $channel_m 1] yMin]} {
    set band channel_m
  } elseif {$edge eq "west" && $y > [$core yMin] && $y < $south_top} {
    set band south_band
  } else {
    set band -
  }
  dict set placed $name [list $edge $layer $band - $direction]
  dict lappend along $edge [list $key $name]
}
dict for {edge pins} $along {
  set index 0
  foreach pin [lsort -real -index 0 $pins] {
    dict set placed [lindex $pin 1] [lreplace [dict get $placed [lindex $pin 1]] 3 3 $index]
    incr index
  }
}

set order_failures $failures
set listed [dict create]
foreach record $pin_order {
  lassign $record edge layer band index name direction
  set expected [list $edge $layer $band [scan $index %d] $direction]
  if {[dict exists $listed $name]} {
    check pins/order 0 "$name is listed twice in $pin_file"
  } elseif {![dict exists $placed $name]} {
    check pins/order 0 "$name is in $pin_file, the block has no such port"
  } elseif {[dict get $placed $name] ne $expected} {
    check pins/order 0 "$name placed [join [dict get $placed $name]], $pin_file [join $expected]"
  }
  dict set listed $name 1
  dict unset placed $name
}
foreach name [dict keys $placed] {
  check pins/order 0 "$name is missing from $pin_file"
}
if {$failures == $order_failures} {
  check pins/order 1 "[llength $pin_order] pins on the edge, layer, band and index of $pin_file"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
check layers/setting [expr {[$block getMaxRoutingLayer] == $top_level}] \
  "database routes signals up to level [$block getMaxRoutingLayer], $top_signal_layer is $top_level"

# Routed signal wires, where the database has any
set decoder    [odb::dbWireDecoder]
set wire_codes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT \
                     $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_POINT]
set high_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $wire_codes && [[$decoder getLayer] getRoutingLevel] > $top_level} {
      lappend high_wires [$net getName]
      break
    }
  }
}
check layers/signals [expr {[llength $high_wires] == 0}] \
  "no signal wire above $top_signal_layer, offenders: [lrange $high_wires 0 4]"

set supply_misses {}
set supply_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$layer ni $supply_layers} {
        lappend supply_misses "[$net getName]/$layer"
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr supply_pins
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          lappend supply_misses "[$net getName] pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
check layers/supply [expr {[llength $supply_misses] == 0 && $supply_pins > 0}] \
  "grid on [join $supply_layers {, }], $supply_pins supply pin shapes on TopMetal1, others: [lrange [lsort -unique $supply_misses] 0 4]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_flop {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} [[$inst getMaster] getName]]
}

# Input pins reached from a net through repeaters
proc reached_pins {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return [list $found [dict values $seen]]
}

# Clock port behind a clock pin, through repeaters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_repeater $inst]} {
      set iterm [$inst findITerm A]
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      set iterm [$inst findITerm CLK]
    } else {
      return ""
    }
  }
  return ""
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    dict set flops [$inst getName] [clock_root [$inst findITerm CLK]]
  }
}

set enable_loads [dict create]
lassign [reached_pins [[$block findBTerm scan_en] getNet]] enable_pins
foreach iterm $enable_pins {
  if {[[$iterm getMTerm] getName] eq "SCE"} {
    dict set enable_loads [[$iterm getInst] getName] 1
  }
}

set stitched [dict create]
set chain_count 0
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set out_port "scan_out\[$chain\]"
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    check scan/chain$chain 0 "scan_in\[$chain\] is missing or open"
    continue
  }
  set net [$in_port getNet]
  set members {}
  set problem ""
  while {$problem eq ""} {
    lassign [reached_pins $net] pins nets
    set reaches_out 0
    foreach reached $nets {
      foreach bterm [$reached getBTerms] {
        if {[$bterm getName] eq $out_port} {
          set reaches_out 1
        }
      }
    }
    set next {}
    foreach iterm $pins {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend next [$iterm getInst]
      }
    }
    if {$reaches_out && [llength $next] == 0} {
      break
    }
    if {[llength $next] != 1} {
      set problem "[llength $next] scan inputs follow [expr {[llength $members] ? [[lindex $members end] getName] : "the scan input"}]"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $stitched [$inst getName]]} {
      set problem "[$inst getName] appears twice"
      break
    }
    dict set stitched [$inst getName] $chain
    lappend members $inst
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set problem "[$inst getName] has an open Q"
    }
  }
  if {$problem eq ""} {
    set foreign {}
    foreach inst $members {
      if {[dict get $flops [$inst getName]] ne $clock} {
        lappend foreign [$inst getName]
      }
    }
    set tail [lindex $members end]
    set tail_name [expr {$tail eq "" ? "" : [$tail getName]}]
    set first_stage [string match *stage1* $tail_name]
    if {$tail ne "" && !$first_stage} {
      set data_net [[$tail findITerm D] getNet]
      if {$data_net ne "NULL"} {
        foreach iterm [$data_net getITerms] {
          if {[$iterm isOutputSignal] && [is_flop [$iterm getInst]]
              && [dict get $flops [[$iterm getInst] getName]] ne $clock} {
            set first_stage 1
          }
        }
      }
    }
    set passed [expr {[llength $members] > 0 && [llength $foreign] == 0 && !$first_stage}]
    check scan/chain$chain $passed \
      "[llength $members] flops on $clock, [llength $foreign] of another clock, ends on $tail_name"
    if {$passed} {
      incr chain_count
    }
  } else {
    check scan/chain$chain 0 $problem
  }
}

set missing {}
set unenabled {}
dict for {name clock} $flops {
  if {![dict exists $stitched $name]} {
    lappend missing $name
  }
  if {![dict exists $enable_loads $name]} {
    lappend unenabled $name
  }
}
check scan/chains [expr {$chain_count == [llength $chain_clocks]}] \
  "$chain_count of [llength $chain_clocks] chains stitched, 7 on clk and 1 on pclk"
check scan/coverage [expr {[llength $missing] == 0}] \
  "[dict size $stitched] of [dict size $flops] flops in a chain, left out: [lrange $missing 0 4]"
check scan/enable [expr {[llength $unenabled] == 0}] \
  "[dict size $enable_loads] scan enables reached from scan_en, open: [lrange $unenabled 0 4]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "CHECK FLOORPLAN FAIL ($failures checks)"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
exit 0
