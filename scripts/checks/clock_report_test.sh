#!/usr/bin/env bash
set -euo pipefail

placed=$1
out=${2:-build/checks/clock_report_test}
mkdir -p "$out"

# A PLACED DATABASE HAS NO TREE

rm -f "$out/clock_slow.rpt"
set +e
CLOCK_CORNER=slow CLOCK_ODB=$placed CLOCK_REPORT=$out/clock_slow.rpt \
  openroad -no_splash -exit scripts/checks/clock_report.tcl > "$out/clock_slow.log" 2>&1
status=$?
set -e
grep -E "^(FAIL|PASS)" "$out/clock_slow.rpt" || tail -5 "$out/clock_slow.log"
if [ $status -eq 1 ] && grep -q "^FAIL tree/clk" "$out/clock_slow.rpt"; then
  echo "clock report test: PASS, the missing tree on clk was caught"
else
  echo "clock report test: FAIL, the report exited $status on a database without a clock tree"
  exit 1
fi
