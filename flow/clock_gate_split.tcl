# ============================================================================
# clock_gate_split.tcl  One clock gate for each group of eight registers
# ============================================================================

# Sourced by flow/cts_prepare.tcl ahead of the tree builder.
#
# Synthesis gives each enable one clock gate (sg13g2_slgcp_1), and the
# registers behind it spread over the band that their logic sits in: the
# window slot gates drive 136 registers over up to 1,630 um, the window
# entry gates 144 over 1,660 um (run 46's placement). The tree builder then
# puts the gate at the root of its branch, a whole gated tree below it, so
# the gate's clock arrives about 1.9 ns before its registers' (run 47 record,
# section 4) and the path into its enable has that much less than a period.
#
# Here each gate with more than eight registers is split: its registers are
# divided by position into groups of at most eight (halved across the
# longer side, each half a multiple of eight where it can be), the gate
# keeps the first group and moves to its centre, and each further group
# gets a copy of the gate at its centre, on the same clock, enable and test
# enable nets. Each gate then drives one leaf of at most eight clock pins,
# the fanout limit, and the tree builder treats it as a leaf of the main
# tree. Every copy has the function of the gate that it copies.
#
# Copies are named <gate>_split_<n> and their outputs <gate net>_split_<n>.
# The cells are legalized with every other cell in place.

set split_block  [ord::get_db_block]
set split_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set split_limit  8
if {$split_master eq "NULL"} {
  error "clock gate split: no sg13g2_slgcp_1"
}

# Loads are {iterm x y}; returns a list of groups of at most $limit loads
proc split_groups {loads limit} {
  set count [llength $loads]
  if {$count <= $limit} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set groups [expr {($count + $limit - 1) / $limit}]
  set first [expr {$limit * ($groups / 2)}]
  return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $limit] \
                 [split_groups [lrange $sorted $first end] $limit]]
}

proc split_centre {group} {
  set sum_x 0
  set sum_y 0
  foreach load $group {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

set split_gates  0
set split_copies 0
set split_cells  {}
foreach inst [$split_block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= $split_limit} {
    continue
  }
  if {[llength [$output getBTerms]] > 0} {
    error "clock gate split: [$inst getName] drives a port"
  }
  set inputs {}
  foreach pin {CLK GATE SCE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "clock gate split: [$inst getName]/$pin is not connected"
    }
    dict set inputs $pin $net
  }
  set groups [split_groups $loads $split_limit]
  set number 0
  foreach group $groups {
    lassign [split_centre $group] cx cy
    if {$number == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $split_block $split_master "[$inst getName]_split_$number"]
      set net [odb::dbNet_create $split_block "[$output getName]_split_$number"]
      $net setSigType CLOCK
      dict for {pin input} $inputs {
        [$gate findITerm $pin] connect $input
      }
      [$gate findITerm GCLK] connect $net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr split_copies
    }
    $gate setLocation $cx $cy
    $gate setPlacementStatus PLACED
    lappend split_cells $gate
    incr number
  }
  puts [format "Clock gate split: %s, %d registers in %d groups" [$inst getName] \
          [llength $loads] [llength $groups]]
  incr split_gates
}
puts "Clock gate split: $split_gates gates, $split_copies copies"

# Legalize the gates alone: every other cell stays where placement put it
set split_locked {}
foreach inst [$split_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $split_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend split_locked $inst
  }
}
set split_failed [catch {detailed_placement -max_displacement {200 40}} split_message]
foreach inst $split_locked {
  $inst setPlacementStatus PLACED
}
if {$split_failed} {
  error "clock gate split: legalization of the gates failed: $split_message"
}
set split_far 0
foreach gate $split_cells {
  set net [[$gate findITerm GCLK] getNet]
  set group {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend group [list $iterm $x $y]
    }
  }
  lassign [split_centre $group] cx cy
  lassign [$gate getLocation] gx gy
  set distance [expr {(abs($gx - $cx) + abs($gy - $cy)) / double([$split_block getDbUnitsPerMicron])}]
  set split_far [expr {max($split_far, $distance)}]
}
puts [format "Clock gate split: gates legalized, farthest %.1f um from its group's centre" $split_far]
