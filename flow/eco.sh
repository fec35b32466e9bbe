#!/bin/bash
# ECO AFTER ROUTING, IN ROUNDS
# Called by mk/eco.mk with the settings in the environment: ECO_INPUT (routed and filled
# database), ECO_SDC, ECO_OUTPUT, ECO_DIR (work folder), ECO_LOGS, ECO_ROUNDS,
# ECO_HOLD_FLOOR, ECO_THREADS, and the margins, libraries and fill cells that the tcl
# scripts read.
#
# A round extracts its input (flow/eco_timing.tcl; from round 2 on, the extraction that
# ended the round before), repairs (flow/eco.tcl), routes the changed nets
# (flow/eco_route.tcl) and extracts the result. The repair estimates from placement every
# net that it changes, and in run eco_rounds also one that it left with its pins: a 13 fF
# net read 49 ps of driver delay before the repair and 65 ps after it, so an endpoint on
# it, taken for +26 ps, stayed at +8.2 ps. The next round starts from the extraction of
# the routed result and buffers the pins of the endpoints that the estimates hid. A round
# whose repair changes nothing ends the ECO.
set -u
ECO_RUN="openroad -threads $ECO_THREADS -exit -no_splash"
log() { echo "$*"; }
fail() { echo "eco: $*" >&2; exit 1; }

input=$ECO_INPUT
spef=$ECO_DIR/before.spef
ECO_LABEL=before ECO_ODB=$input ECO_SPEF=$spef \
  $ECO_RUN flow/eco_timing.tcl > $ECO_LOGS/5_4_eco_before.log 2>&1 \
  || { tail -20 $ECO_LOGS/5_4_eco_before.log; fail "extraction of the routed database failed"; }

for round in $(seq 1 $ECO_ROUNDS); do
  work=$ECO_DIR/round$round
  rm -rf $work
  mkdir -p $work
  ECO_ROUND=$round ECO_INPUT=$input ECO_SPEF=$spef ECO_OUTPUT=$work/repaired.odb ECO_WORK=$work \
    $ECO_RUN flow/eco.tcl > $ECO_LOGS/5_4_eco_repair_$round.log 2>&1 \
    || { tail -30 $ECO_LOGS/5_4_eco_repair_$round.log; fail "repair of round $round failed"; }
  if [ -e $work/unchanged ]; then
    log "eco round $round: nothing to repair"
    break
  fi

  # Touched route, with a new session for each pin that lost its access.
  restarts=0
  routelog=$ECO_LOGS/5_4_eco_route_$round.log
  while ECO_REROUTE=touched ECO_INPUT=$work/repaired.odb ECO_OUTPUT=$work/routed.odb \
          ECO_WORK=$work ECO_EXTRA_NETS=$work/extra_nets.txt \
          $ECO_RUN flow/eco_route.tcl > $routelog 2>&1
        status=$?
        [ $status -eq 3 ] && [ $restarts -lt 5 ]; do
    restarts=$((restarts + 1))
    routelog=$ECO_LOGS/5_4_eco_route_${round}_restart$restarts.log
  done
  if [ $status -ne 0 ]; then
    tail -5 $routelog
    ECO_REROUTE=all ECO_INPUT=$work/repaired.odb ECO_OUTPUT=$work/routed.odb \
      ECO_WORK=$work ECO_EXTRA_NETS=$work/extra_nets.txt \
      $ECO_RUN flow/eco_route.tcl > $ECO_LOGS/5_4_eco_route_${round}_all.log 2>&1 \
      || { tail -30 $ECO_LOGS/5_4_eco_route_${round}_all.log; fail "route of round $round failed"; }
  fi

  input=$work/routed.odb
  spef=$work/after.spef
  ECO_LABEL="after round $round" ECO_ODB=$input ECO_SPEF=$spef \
    $ECO_RUN flow/eco_timing.tcl > $ECO_LOGS/5_4_eco_after_$round.log 2>&1 \
    || { tail -20 $ECO_LOGS/5_4_eco_after_$round.log; fail "extraction after round $round failed"; }
done

# HOLD FLOOR
# The block keeps ECO_HOLD_FLOOR at both corners after the last round, since a top's flat
# timing reads hold inside a block 4 to 6 ps worse.
slack=${spef%.spef}.slack
[ -s $slack ] || fail "no slack file $slack"
awk -v floor=$ECO_HOLD_FLOOR '
  NF == 3 && $2 ~ /^-?[0-9.]+$/ && $3 ~ /^-?[0-9.]+$/ {
    seen[$1] = 1
    if ($3 < floor) { printf "eco: hold %s ps at the %s corner is under the floor of %s ps\n", $3, $1, floor; low = 1 }
    next
  }
  { printf "eco: unparsed line in %s: %s\n", FILENAME, $0; bad = 1 }
  END { if (!seen["slow"] || !seen["fast"]) { print "eco: a corner is missing from " FILENAME; bad = 1 }
        exit (bad || low) }' $slack || fail "the last extraction ($spef) misses the hold floor"
log "eco: hold floor of $ECO_HOLD_FLOOR ps met at both corners ($(tr '\n' ' ' < $slack))"

cp $input $ECO_OUTPUT
log "eco: $ECO_OUTPUT is $input"
