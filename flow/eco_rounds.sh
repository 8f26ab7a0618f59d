#!/bin/bash
# usage: eco_rounds.sh ROUTED.odb OUT.odb
# environment: ECO_ROUNDS, ECO_SDC, ECO_WORK, ECO_THREADS, FLOW_DIR, PLATFORM_DIR,
# ECO_HOLD_RECOVERY (0, the default, or 1), ECO_FROM_ROUND (1, the default, or
# the round at which a run that stopped during the ECO resumes)
set -euo pipefail
input=$1
output=$2
work=$ECO_WORK
mkdir -p "$work"

run() {
  local script=$1 log=$2
  shift 2
  if ! env "$@" openroad -no_init -exit "$FLOW_DIR/$script" > "$log" 2>&1; then
    tail -20 "$log"
    echo "eco: $script failed, see $log" >&2
    exit 1
  fi
  grep "^eco:\|^worst slack\|^tns" "$log" || true
}

# hold recovery ahead of round 1: the extraction of the route, each hold
# cell's slack and delay in the functional and test modes at each corner
# (hold_slack.tcl, one mode and corner a session), and the cells that can go
# (hold_recovery.py); only with ECO_HOLD_RECOVERY=1 (flow.mk)
hold_recovery() {
  local odb=$1 prefix=$2
  run hold_slack.tcl "$prefix.extract.log" ECO_IN="$odb" HOLD_EXTRACT=1 HOLD_SPEF_PREFIX="$prefix"
  local threads=$(( ECO_THREADS > 4 ? ECO_THREADS / 4 : 1 )) pids=() mode corner
  for mode in func test; do
    for corner in slow fast; do
      env ECO_IN="$odb" HOLD_MODE=$mode HOLD_CORNER=$corner HOLD_SPEF_PREFIX="$prefix" \
        HOLD_OUT="$prefix.$mode.$corner.tsv" ECO_THREADS=$threads \
        openroad -no_init -exit "$FLOW_DIR/hold_slack.tcl" > "$prefix.$mode.$corner.log" 2>&1 &
      pids+=($!)
    done
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || { echo "eco: a hold-slack session failed, see $prefix.*.log" >&2; exit 1; }
  done
  grep -h "^hold-slack:" "$prefix".*.log
  python3 "$FLOW_DIR/hold_recovery.py" "$prefix.remove" "$prefix.func.slow.tsv" \
    "$prefix.func.fast.tsv" "$prefix.test.slow.tsv" "$prefix.test.fast.tsv"
}

# A run that stopped during round N resumes there with ECO_FROM_ROUND=N, from
# round N-1's database in ECO_WORK: rounds 1 to N-1 are not redone, and their
# database, timing reports and egress reports must be there, complete and newer
# than the routed input. The rounds are repeatable at a fixed thread count, so
# the result is the one an unbroken run gives.
first=${ECO_FROM_ROUND:-1}
if ! [[ "$first" =~ ^[1-9][0-9]*$ ]] || [ "$first" -gt "$ECO_ROUNDS" ]; then
  echo "eco: ECO_FROM_ROUND=$first is not a round from 1 to $ECO_ROUNDS" >&2
  exit 1
fi
if [ "$first" -gt 1 ]; then
  prev=$work/round$((first - 1))
  for file in "$prev.odb" "$prev".{func,capture,shift}.log "$prev".egress.{slow,fast}.log; do
    if [ ! -s "$file" ] || [ ! "$file" -nt "$input" ]; then
      echo "eco: cannot resume at round $first: $file is missing, empty or older than $input" >&2
      exit 1
    fi
  done
  if [ "$(grep -h "^eco-check" "$prev".{func,capture,shift}.log | wc -l)" -ne 3 ] \
     || [ "$(grep -h "^egress-check" "$prev".egress.{slow,fast}.log | wc -l)" -ne 2 ]; then
    echo "eco: cannot resume at round $first: a report of round $((first - 1)) has no check line" >&2
    exit 1
  fi
  echo "eco: resumed at round $first from $prev.odb; the rounds before it are kept from the run that stopped"
  input=$prev.odb
fi

for round in $(seq "$first" "$ECO_ROUNDS"); do
  tag=round$round
  echo "eco: round $round from $input at $(date +%T)"
  recovery=()
  if [ "$round" -eq 1 ] && [ "${ECO_HOLD_RECOVERY:-0}" = 1 ]; then
    hold_recovery "$input" "$work/${tag}_hold"
    recovery=(ECO_HOLD_REMOVE="$work/${tag}_hold.remove")
  fi
  run eco_timing.tcl "$work/$tag.timing.log" ECO_IN="$input" ECO_OUT="$work/$tag.place.odb" \
    ECO_CHANGED="$work/$tag.changed" ECO_TAG=$tag "${recovery[@]}"
  run eco_test.tcl "$work/$tag.test.log" ECO_IN="$work/$tag.place.odb" ECO_OUT="$work/$tag.odb" \
    ECO_CHANGED="$work/$tag.changed" ECO_TAG=$tag

  # every mode on the extraction of this round's route, side by side
  threads=$(( ECO_THREADS > 3 ? ECO_THREADS / 3 : 1 ))
  pids=()
  for mode in func capture shift; do
    env ECO_IN="$work/$tag.odb" ECO_MODE=$mode ECO_TAG=$tag ECO_THREADS=$threads \
      openroad -no_init -exit "$FLOW_DIR/eco_report.tcl" > "$work/$tag.$mode.log" 2>&1 &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || { echo "eco: timing report failed in round $round" >&2; exit 1; }
  done
  checks=$(grep -h "^eco-check" "$work/$tag".{func,capture,shift}.log)
  echo "$checks"
  if [ "$(echo "$checks" | wc -l)" -ne 3 ]; then
    echo "eco: a timing report of round $round has no eco-check line" >&2
    exit 1
  fi
  input=$work/$tag.odb

  # egress outputs one corner a session on the same extraction
  egress=0
  "$FLOW_DIR/egress_checks.sh" "$input" "$work/${tag}_after_func.slow.spef" \
    "$work/${tag}_after_func.fast.spef" "$work/$tag.egress" || egress=$?
  if [ "$egress" -gt 1 ]; then
    echo "eco: the egress check of round $round gave no result" >&2
    exit 1
  fi

  # met with the plan's margins ends the rounds
  if [ "$egress" -eq 0 ] && echo "$checks" | awk '$4 < 0.1 || $6 < 0.05 || $8 > 0 { short = 1 } END { exit short }'; then
    echo "eco: met with margin after round $round at $(date +%T)"
    cp "$input" "$output"
    exit 0
  fi
done
if [ "$egress" -ne 0 ]; then
  echo "eco: an egress output is under the plan's margin after $ECO_ROUNDS rounds" >&2
  exit 1
fi
if echo "$checks" | awk '$4 < 0 || $6 < 0 || $8 > 0 { missed = 1 } END { exit missed }'; then
  echo "eco: timing met after $ECO_ROUNDS rounds but short of the 0.1 ns setup or 0.05 ns hold margin that fill and antenna repair may take" >&2
  exit 1
fi
echo "eco: timing or design rules still missed after $ECO_ROUNDS rounds" >&2
exit 1
