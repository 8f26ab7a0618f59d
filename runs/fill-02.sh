#!/usr/bin/env bash
# usage: runs/fill-02.sh DATABASE PLAIN_SLOW_SPEF BOXES WORK
# extraction with the fill boxes of BOXES, then func at slow and fast, the sessions of
# scripts/fill_timing.sh for one mode
set -eu
project=$(cd "$(dirname "$0")/.." && pwd)
database=$1
plain=$2
boxes=$3
work=$4
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
mkdir -p "$work"
env FILL_ODB="$database" FILL_SPEF="$work/filled.spef" FILL_BOXES="$boxes" \
  openroad -no_init -exit "$project/scripts/fill_extract.tcl" > "$work/extract.log" 2>&1
python3 - "$plain" "$work/filled.spef" <<'PY'
import re
import sys


def capacitances(path):
    names, found = {}, {}
    for line in open(path):
        if line.startswith("*D_NET"):
            _, net, total = line.split()
            found[names.get(net, net)] = float(total)
        elif re.match(r"\*\d+ \S+$", line):
            key, name = line.split()
            names[key] = name
    return found


plain, filled = (capacitances(path) for path in sys.argv[1:])
before, after = sum(plain.values()), sum(filled.values())
print(f"fill-02: {len(plain)} nets, {before:.2f} pF without fill, {after:.2f} pF with ({(after / before - 1) * 100:+.1f}%)")
PY
for corner in slow fast; do
  scale=1.12
  [ $corner = fast ] && scale=0.88
  sed "0,/^\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" "$work/filled.spef" > "$work/filled.$corner.spef"
  env FILL_ODB="$database" FILL_SPEF="$work/filled.$corner.spef" FILL_CORNER=$corner FILL_MODE=func \
    FILL_SDC="$project/flow/sdc/func.sdc $project/flow/sdc/func_scan.sdc" FILL_THREADS=1 PLATFORM_DIR="$platform" \
    openroad -no_init -exit "$project/scripts/fill_timing.tcl" > "$work/timing_$corner.log" 2>&1
  grep "^fill-timing func" "$work/timing_$corner.log"
done
