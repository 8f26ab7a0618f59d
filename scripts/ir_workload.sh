#!/usr/bin/env bash
# usage: ir_workload.sh DATABASE SDC WORK_DIR [SPEF]
set -u
limit_pct=2.0
supply_v=1.20

fail() {
  echo "FAIL  ir-workload: $*"
  exit 1
}

[ $# -ge 3 ] || fail "usage: ir_workload.sh DATABASE SDC WORK_DIR [SPEF]"
[ -f "$1" ] || fail "no database $1"
[ -f "$2" ] || fail "no sdc $2"
[ $# -lt 4 ] || [ -f "$4" ] || fail "no spef $4"
command -v openroad >/dev/null || fail "no openroad"
mkdir -p "$3" || fail "cannot make $3"
log=$3/ir_workload.log

export IR_ODB=$1 IR_SDC=$2 IR_WORK=$3 IR_SPEF=${4:-}
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/ihp-sg13g2}
timeout 3600 openroad -exit -no_splash -threads 4 "$(dirname "$0")/ir_workload.tcl" >"$log" 2>&1
status=$?
[ $status -eq 124 ] && fail "timed out after an hour, see $log"
[ $status -eq 0 ] || fail "openroad stopped ($status): $(grep -m1 -E "^(Error|Signal)" "$log"), see $log"
grep -q "^ir-workload: results" "$log" || fail "no result line in $log"

# psm prints one report for each net after the marker, VDD first; the solve
# before it only tests how psm takes the instance power
analysis=$(sed -n '/^ir-workload: analysis$/,$p' "$log")
nets=$(echo "$analysis" | awk '/^Net *:/ { printf "%s ", $NF }')
[ "$nets" = "VDD VSS " ] || fail "expected reports for VDD and VSS in $log, found: $nets"
connected=$(echo "$analysis" | grep -c "PSM-0040.*are connected")
[ "$connected" -eq 2 ] || fail "psm did not find every shape connected on both nets, see $log"
drops=$(echo "$analysis" | awk '/^Worstcase IR drop/ { print $(NF-1) }')
[ "$(echo "$drops" | grep -c .)" -eq 2 ] || fail "expected two IR drop lines in $log, found: $drops"
nodes=$(echo "$analysis" | awk '/^ir-workload: (VDD|VSS) worst drop/ { print $5 }')
[ "$(echo "$nodes" | grep -c .)" -eq 2 ] || fail "expected two node voltage figures in $log, found: $nodes"
power=$(grep "^ir-workload: " "$log" | grep " mW " | sed 's/^ir-workload: //')
[ -n "$power" ] || fail "no power line in $log"

# the drop read back from the node voltages must agree with psm's report
paste <(echo "$drops") <(echo "$nodes") | awk '{
  if ($1 !~ /^[0-9.eE+-]+$/ || $2 !~ /^[0-9.eE+-]+$/ || $1 - $2 > 0.01 * $2 + 1e-6 || $2 - $1 > 0.01 * $2 + 1e-6)
    exit 1
}' || fail "report and node voltages disagree or cannot be read: $(echo $drops) against $(echo $nodes), see $log"

vdd_v=$(echo "$nodes" | sed -n 1p)
vss_v=$(echo "$nodes" | sed -n 2p)
awk -v vdd="$vdd_v" -v vss="$vss_v" -v supply="$supply_v" -v limit="$limit_pct" -v power="$power" 'BEGIN {
  vdd_pct = 100 * vdd / supply
  vss_pct = 100 * vss / supply
  figures = sprintf("VDD %.2f mV (%.2f%%), VSS %.2f mV (%.2f%%), limit %.1f%% each, %s",
                    1e3 * vdd, vdd_pct, 1e3 * vss, vss_pct, limit, power)
  if (vdd_pct > limit || vss_pct > limit) {
    print "FAIL  ir-workload: " figures
    exit 1
  }
  print "PASS  ir-workload: " figures
}'
