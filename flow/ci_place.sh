#!/usr/bin/env bash
# ============================================================================
# ci_place.sh  CI flow from synthesis to global placement
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
build=${BUILD:-build/flow/ci}
results=$build/results/ihp-sg13g2/howlite/base
reports=$build/reports/ihp-sg13g2/howlite/base

for tool in make openroad yosys sha256sum; do
  command -v "$tool" >/dev/null || { echo "CI PLACE FAIL: missing tool $tool"; exit 1; }
done

# ----------------------------------------------------------------------------
# Flow from a clean build folder
# ----------------------------------------------------------------------------

# ODB names a placed database to check instead, and skips the flow. SDC
# replaces the func constraints, and FLOORPLAN_REPORT the size report of the
# synthesized netlist, which is otherwise taken from beside the database.
database=${ODB:-$build/global_place.odb}
func_sdc=${SDC:-constraints/func.sdc}
size_report=${FLOORPLAN_REPORT:-$(dirname "$database")/reports/ihp-sg13g2/howlite/base/floorplan_size.rpt}

if [ -n "${ODB:-}" ]; then
  for file in "$ODB" "$func_sdc" "$size_report"; do
    [ -s "$file" ] || { echo "CI PLACE FAIL: missing $file"; exit 1; }
  done
  mkdir -p "$build"
  echo "CI PLACE NOTE: checks only, on $ODB with $func_sdc"
else
  rm -rf "$build"
  mkdir -p "$build"
  if ! timeout 30m make global-place BUILD="$build" > "$build/flow.log" 2>&1; then
    tail -40 "$build/flow.log"
    echo "CI PLACE FAIL: the flow stopped, see $build/flow.log"
    exit 1
  fi
fi

libraries=$(make -s --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/config.mk" \
              print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
if [ -z "$libraries" ]; then
  echo "CI PLACE FAIL: no slow-corner Liberty from flow/config.mk"
  exit 1
fi

# ----------------------------------------------------------------------------
# Constraints, macros and supplies on the placed database
# ----------------------------------------------------------------------------

cat > "$build/ci_checks.tcl" <<EOF
foreach library {$libraries} {
  read_liberty \$library
}
read_db $database
set block [ord::get_db_block]
set failures 0

# SDC of the session's mode
set mode \$::env(MODE)
read_sdc \$::env(MODE_SDC)
puts "CHECK_SETUP \$mode BEGIN"
check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
puts "CHECK_SETUP \$mode END"

# Inputs without a delay, of which only the asynchronous resets may be left
check_setup -verbose -no_input_delay > $build/no_input_delay_\$mode.txt
if {\$mode ne "func"} {
  puts "CI CHECKS FAILURES 0"
  exit 0
}

# Macros
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set die  [\$block getDieArea]
set core [\$block getCoreArea]
set macros {}
foreach inst [\$block getInsts] {
  if {![[\$inst getMaster] isBlock]} {
    continue
  }
  lappend macros \$inst
  set box [\$inst getBBox]
  if {[\$inst getPlacementStatus] ni {FIRM LOCKED}
      || [\$box xMin] < [\$core xMin] || [\$box xMax] > [\$core xMax]
      || [\$box yMin] < [\$core yMin] || [\$box yMax] > [\$core yMax]
      || [\$box xMin] % \$grid || [\$box yMin] % \$grid
      || [\$inst getOrient] ni {R0 MX}} {
    puts "MACRO ILLEGAL [\$inst getName] [\$inst getPlacementStatus] [\$inst getOrient]"
    incr failures
  }
}
foreach first \$macros {
  foreach second \$macros {
    if {[\$first getId] >= [\$second getId]} {
      continue
    }
    set a [\$first getBBox]
    set b [\$second getBBox]
    if {[\$a xMin] < [\$b xMax] && [\$b xMin] < [\$a xMax] && [\$a yMin] < [\$b yMax] && [\$b yMin] < [\$a yMax]} {
      puts "MACRO ILLEGAL [\$first getName] overlaps [\$second getName]"
      incr failures
    }
  }
}
puts "MACROS [llength \$macros] checked"

# Supply pins
set open_supplies 0
foreach inst [\$block getInsts] {
  foreach iterm [\$inst getITerms] {
    if {[\$iterm getSigType] in {POWER GROUND} && [\$iterm getNet] eq "NULL"} {
      if {\$open_supplies < 5} {
        puts "SUPPLY OPEN [\$inst getName]/[[\$iterm getMTerm] getName]"
      }
      incr open_supplies
    }
  }
}
puts "SUPPLY OPEN PINS \$open_supplies"
if {\$open_supplies} {
  incr failures
}

# Cells are not on rows yet, so the grid is checked without them, and each
# SRAM supply pin must meet a Metal4 to Metal5 via of its own net.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net \$net -floorplanning} message]} {
    puts "SUPPLY GRID \$net: \$message"
    incr failures
  }
}
foreach macro \$macros {
  foreach iterm [\$macro getITerms] {
    if {[\$iterm getSigType] ni {POWER GROUND} || [\$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [\$iterm getBBox]
    set vias 0
    foreach swire [[\$iterm getNet] getSWires] {
      foreach sbox [\$swire getWires] {
        if {![\$sbox isVia]} {
          continue
        }
        set via [expr {[\$sbox getTechVia] ne "NULL" ? [\$sbox getTechVia] : [\$sbox getBlockVia]}]
        if {[[\$via getBottomLayer] getName] eq "Metal4"
            && [\$sbox xMin] >= [\$pin xMin] && [\$sbox xMax] <= [\$pin xMax]
            && [\$sbox yMin] >= [\$pin yMin] && [\$sbox yMax] <= [\$pin yMax]} {
          incr vias
        }
      }
    }
    if {\$vias == 0} {
      puts "SUPPLY PIN OFF GRID [\$macro getName]/[[\$iterm getMTerm] getName]"
      incr failures
    }
  }
}

puts "CI CHECKS FAILURES \$failures"
exit [expr {\$failures ? 1 : 0}]
EOF

status=0
for mode in func shift; do
  mode_sdc=constraints/$mode.sdc
  if [ "$mode" = func ]; then
    mode_sdc=$func_sdc
  fi
  MODE=$mode MODE_SDC=$mode_sdc openroad -no_init -exit "$build/ci_checks.tcl" > "$build/ci_checks_$mode.log" 2>&1 || status=$?
done
cat "$build/ci_checks_func.log" "$build/ci_checks_shift.log" > "$build/ci_checks.log"
cat "$build/ci_checks.log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

verdict=0
if [ "$status" -ne 0 ] || [ "$(grep -c "^CI CHECKS FAILURES 0$" "$build/ci_checks.log")" -ne 2 ]; then
  echo "CI PLACE FAIL: macro, supply or session check"
  verdict=1
fi

# An SDC object that matches nothing is only a warning in OpenSTA.
if grep -E "STA-[0-9]+.*(not found|matches nothing)|^Warning: .*not found" "$build/ci_checks.log"; then
  echo "CI PLACE FAIL: an SDC command matches nothing"
  verdict=1
fi

for mode in func shift; do
  if [ ! -f "$build/no_input_delay_$mode.txt" ]; then
    echo "CI PLACE FAIL: no input delay report in $mode"
    verdict=1
  elif grep -v -E "^(Warning: There (are|is) [0-9]+ input ports? missing set_input_delay\.|  rst_n|  presetn)$" \
         "$build/no_input_delay_$mode.txt" | grep -q .; then
    cat "$build/no_input_delay_$mode.txt"
    echo "CI PLACE FAIL: inputs without a delay in $mode"
    verdict=1
  fi
  section=$(sed -n "/^CHECK_SETUP $mode BEGIN/,/^CHECK_SETUP $mode END/p" "$build/ci_checks.log")
  if [ -z "$section" ] || ! grep -q "^CHECK_SETUP $mode END" <<< "$section"; then
    echo "CI PLACE FAIL: check_setup did not complete in $mode"
    verdict=1
  elif grep -v "^CHECK_SETUP" <<< "$section" | grep -q .; then
    echo "CI PLACE FAIL: check_setup reports unconstrained or unclocked objects in $mode"
    verdict=1
  fi
done

# Global placement leaves cells off the rows, and a cell that happens to sit
# on a row inside an SRAM halo is not yet legal. The floorplan check reads
# the placement after legalization.
#
# On another host, a CI run's global placement once left APB and point
# output cells that the default legalization window (500 sites, 100 rows)
# could not seat (DPL-0036), though the same commit legalized here. The
# legalization then retries with a window of 2,000 sites and 300 rows, and
# says so; the global placer's closing figures go to the log for diagnosis.
cat > "$build/legalize.tcl" <<EOF
read_db $database
if {[catch {detailed_placement} message]} {
  puts "CI PLACE NOTE: default legalization window failed (\$message), retried with a wider one"
  detailed_placement -max_displacement {960 1134}
}
write_db $build/legalized.odb
EOF
if [ -f "$build/flow.log" ]; then
  grep -E "GPL-(0089|1001|1002|1003|1004|1005|1014)" "$build/flow.log" || true
fi
if ! timeout 10m openroad -no_init -exit "$build/legalize.tcl" > "$build/legalize.log" 2>&1 \
   || [ ! -s "$build/legalized.odb" ]; then
  tail -20 "$build/legalize.log"
  echo "CI PLACE FAIL: legalization of the global placement"
  verdict=1
elif ! ODB="$build/legalized.odb" FLOORPLAN_REPORT="$size_report" \
     openroad -no_init -exit flow/check_floorplan.tcl > "$build/check_floorplan.log" 2>&1; then
  verdict=1
fi
grep -E "^CI PLACE NOTE" "$build/legalize.log" || true
grep -E "^(PASS|FAIL|INFO|CHECK)" "$build/check_floorplan.log" || true
if ! grep -q "^CHECK FLOORPLAN PASS$" "$build/check_floorplan.log"; then
  echo "CI PLACE FAIL: floorplan or scan target missed"
  verdict=1
fi

if [ "$verdict" -ne 0 ]; then
  exit 1
fi
echo "CI PLACE PASS"
