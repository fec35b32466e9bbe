#!/usr/bin/env bash
set -euo pipefail

floorplan=$1
placed=$2
out=${3:-build/flow/floorplan_check_test}
mkdir -p "$out"

# ONE SURVIVOR BANK TURNED AWAY FROM ITS CHANNEL

cat > "$out/turn_macro.tcl" <<'TCL'
set db [odb::dbDatabase_create]
odb::read_db $db $::env(GOOD_ODB)
set block [[$db getChip] getBlock]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    puts "turned [$inst getName] from MY to R0"
    break
  }
}
odb::write_db $db $::env(BAD_ODB)
TCL
GOOD_ODB=$floorplan BAD_ODB=$out/turned.odb openroad -no_init -no_splash -exit "$out/turn_macro.tcl" > "$out/turn_macro.log" 2>&1
grep turned "$out/turn_macro.log"

set +e
FLOORPLAN_ODB=$out/turned.odb PLACED_ODB=$placed openroad -exit -no_splash scripts/checks/floorplan_check.tcl > "$out/check.log" 2>&1
status=$?
set -e
grep "^FAIL" "$out/check.log" || true
if [ $status -ne 0 ] && grep -q "^FAIL macros/orientation" "$out/check.log"; then
  echo "floorplan check test: PASS, the turned macro was caught"
else
  echo "floorplan check test: FAIL, the check exited $status on a turned macro"
  exit 1
fi
