#!/usr/bin/env bash
# ============================================================================
# clock_report_bad.sh  Clock report on a database without a clock tree
# ============================================================================
# The placed database has ideal clocks and its SRAM clock pins still on the
# clock port, so the SRAMs lead nothing and flow/clock_report.tcl must fail.
set -uo pipefail

database=${1:-build/flow/place.odb}
[ -s "$database" ] || { echo "missing $database"; exit 1; }

if CORNER=slow ODB="$database" SDC=constraints/func.sdc \
   openroad -no_init -exit flow/clock_report.tcl; then
  echo "clock_report.tcl passed a database without a clock tree"
  exit 1
fi
echo "clock_report.tcl failed as expected"
