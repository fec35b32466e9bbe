#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
revision=${1:?usage: rtl_equiv.sh REVISION [TREE] [OUT]}
tree=$(cd "${2:-$root}" && pwd)
out=${3:-$root/build/checks/rtl_equiv}
rm -rf "$out/old"
mkdir -p "$out/old"
out=$(cd "$out" && pwd)

export TMPDIR=/tmp
export YOSYS_MAX_THREADS=1

# RTL AT THE REVISION
git -C "$root" archive "$revision" design.json rtl | tar -x -C "$out/old"

# SYNTHESIS OF BOTH SIDES
# The kit cells and the macros are Liberty black boxes, as in the flow, so the SRAM models
# under rtl/models take no part. The read has the flow's slang options.
nldm=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libs="$nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $nldm/fakeram7_128x64.lib $nldm/fakeram7_256x32.lib"

synthesize() {
  local side=$1
  local source=$2
  local files
  files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$source/design.json")
  if ! (cd "$source" && yosys -q -l "$out/$side.log" -p "
      read_liberty -lib $libs
      read_slang --threads 1 -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top sova_dec $files
      synth -flatten -top sova_dec
      opt_clean -purge
      stat
      rename sova_dec $side
      write_rtlil $out/$side.il" > /dev/null 2>&1); then
    echo "RTL EQUIV FAIL: synthesis of the $side side failed, see $out/$side.log"
    exit 1
  fi
  echo "$side: $(grep -m1 -E '^ +[0-9]+ +cells$' "$out/$side.log" | awk '{print $1}') cells"
}

synthesize old "$out/old"
synthesize new "$tree"

# EQUIVALENCE
# Flops and black-box instances are matched by name, and each black box is kept once, so the
# induction may take its outputs as free values that both sides share. The SAT model has no
# asynchronous flop, so the reset synchronizer's first stage is made synchronous on both sides.
status=0
yosys -q -l "$out/equiv.log" -p "
    read_rtlil $out/old.il
    read_rtlil $out/new.il
    async2sync
    equiv_make old new equiv
    hierarchy -top equiv
    equiv_simple -seq 2
    equiv_induct -seq 2 -ignore-unknown-cells
    equiv_status -assert" > /dev/null 2>&1 || status=$?

summary=$(grep -E "^ +Of those cells [0-9]+ are proven and [0-9]+ are unproven" "$out/equiv.log" | tail -1 || true)
echo "${summary:-no equiv_status summary}"
if grep -q "^ERROR: Found [0-9]* unproven" "$out/equiv.log"; then
  echo "RTL EQUIV FAIL: sova_dec at $revision and in $tree differ, see $out/equiv.log"
  exit 1
fi
if [ $status -ne 0 ] || grep -q "^ERROR" "$out/equiv.log" || ! grep -qE "proven and 0 are unproven" <<< "$summary" \
    || grep -qE "Of those cells 0 are proven" <<< "$summary"; then
  echo "RTL EQUIV FAIL: the proof did not finish, see $out/equiv.log"
  exit 1
fi
echo "RTL EQUIV PASS: sova_dec at $revision and in $tree are equivalent"
