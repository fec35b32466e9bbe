#!/usr/bin/env bash
set -euo pipefail

database=$1
out=${2:-build/checks/vt_mix_test}
mkdir -p "$out"

# LVT CELLS SWAPPED TO SLVT UNTIL A SHARE IS REACHED

cat > "$out/swap_vt.tcl" <<'TCL'
set db [odb::dbDatabase_create]
odb::read_db $db $::env(GOOD_ODB)
set block [[$db getChip] getBlock]
set logic {}
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [[$inst getMaster] isBlock]} continue
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt } else { lappend logic $inst }
}
set cells [expr {[llength $logic] + $slvt}]
set wanted [expr {int(ceil($::env(SHARE) * $cells))}]
set swapped 0
foreach inst $logic {
  if {$slvt >= $wanted} break
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} continue
  set master [$db findMaster $twin]
  if {$master eq "NULL" || ![$inst swapMaster $master]} continue
  incr slvt
  incr swapped
}
puts "swapped $swapped LVT cells to SLVT, $slvt of $cells now SLVT"
odb::write_db $db $::env(BAD_ODB)
TCL

# Just under the limit must pass and just over it must fail.
verdict=PASS
for share in 0.27 0.29; do
  GOOD_ODB=$database BAD_ODB=$out/slvt_$share.odb SHARE=$share \
    openroad -no_init -no_splash -exit "$out/swap_vt.tcl" > "$out/swap_vt_$share.log" 2>&1
  grep swapped "$out/swap_vt_$share.log"
  set +e
  VT_ODB=$out/slvt_$share.odb openroad -no_splash -exit scripts/checks/vt_mix.tcl > "$out/check_$share.log" 2>&1
  status=$?
  set -e
  grep -E "^(FAIL|PASS)" "$out/check_$share.log" || true
  if [ $share = 0.27 ] && [ $status -ne 0 ]; then
    echo "the check failed at a share of $share"
    verdict=FAIL
  fi
  if [ $share = 0.29 ] && ! { [ $status -eq 1 ] && grep -q "^FAIL vt/slvt" "$out/check_$share.log"; }; then
    echo "the check exited $status at a share of $share"
    verdict=FAIL
  fi
done
if [ $verdict = PASS ]; then
  echo "vt mix test: PASS, 27 % SLVT passed and 29 % was caught"
else
  echo "vt mix test: FAIL"
  exit 1
fi
