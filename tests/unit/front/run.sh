#!/usr/bin/env bash
# Builds and runs the unit testbenches of the input, trace-back and delay units with Verilator.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/front/unit
mkdir -p "$out"
cd "$root"

status=0

# build NAME TOP [-GNPAIR=N] FILES...
build() {
  local name=$1
  local top=$2
  shift 2
  verilator --binary --timing -Wno-fatal -Wno-WIDTH -O2 -j 3 --top-module "$top" -Mdir "$out/$name" \
    rtl/sova_pkg.sv "$@" "tests/unit/front/$top.sv" > "$out/$name.build.log" 2>&1 || {
    echo "$name: build failed, see $out/$name.build.log"
    status=1
    return 1
  }
}

# run NAME TOP [PLUSARGS...]
run() {
  local name=$1
  local top=$2
  shift 2
  local log
  log=$("$out/$name/V$top" "$@" 2>&1 || true)
  if [[ "$(tail -n 1 <<< "$(grep -v '^- ' <<< "$log")")" == "BENCH PASS" ]]; then
    echo "PASS $name $*"
  else
    echo "FAIL $name $*"
    grep -v '^- ' <<< "$log" | tail -n 12
    status=1
  fi
}

# The input unit and the delay line run at both sizes that the specification accepts.
for npair in 2 4; do
  if build "sova_in_tb_n$npair" sova_in_tb -GNPAIR=$npair rtl/sova_in.sv; then
    run "sova_in_tb_n$npair" sova_in_tb
  fi

  if build "sova_dly_tb_n$npair" sova_dly_tb -GNPAIR=$npair rtl/models/fakeram7_256x32.sv rtl/sova_clock_gate.sv \
      tests/unit/csr/ICGx2_ASAP7_75t_L.sv rtl/sova_sram_256x32.sv rtl/sova_dly.sv; then
    run "sova_dly_tb_n$npair" sova_dly_tb
    run "sova_dly_tb_n$npair" sova_dly_tb +seed=2 +mode=2
    run "sova_dly_tb_n$npair" sova_dly_tb +seed=3 +mode=3
  fi
done

if build sova_tbu_tb sova_tbu_tb rtl/sova_acs_pkg.sv rtl/models/fakeram7_128x64.sv rtl/sova_clock_gate.sv tests/unit/csr/ICGx2_ASAP7_75t_L.sv \
    rtl/sova_sram_128x64.sv rtl/sova_tbu.sv; then
  run sova_tbu_tb sova_tbu_tb
  run sova_tbu_tb sova_tbu_tb +seed=2 +best_offset=21
  run sova_tbu_tb sova_tbu_tb +seed=3 +best_offset=13 +gap_percent=30 +noise_percent=6
  run sova_tbu_tb sova_tbu_tb +seed=4 +iter_cycles=20 +row_offset=10 +row_spacing=2 +best_offset=30
fi

exit $status
