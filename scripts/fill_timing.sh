#!/usr/bin/env bash
# usage: fill_timing.sh DATABASE GDS WORK_DIR [THREADS]
set -u
project=$(cd "$(dirname "$0")/.." && pwd)
scripts=$project/scripts
config=$project/signoff/daphnite.toml
extract_limit_s=3600
timing_limit_s=2400

fail() {
  echo "FAIL  fill-timing: $*"
  exit 1
}

[ $# -ge 3 ] || fail "usage: fill_timing.sh DATABASE GDS WORK_DIR [THREADS]"
database=$(readlink -f "$1")
gds=$(readlink -f "$2")
threads=${4:-4}
[ -f "$database" ] || fail "no database $1"
[ -f "$gds" ] || fail "no gds $2"
[[ $threads =~ ^[1-9][0-9]*$ ]] || fail "threads '$threads' is not a count"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
[ -d "$platform/lib" ] || fail "no platform libraries in $platform"
for tool in openroad klayout python3 timeout; do
  command -v $tool >/dev/null || fail "no $tool"
done
mkdir -p "$3" || fail "cannot make $3"
work=$(cd "$3" && pwd)
start=$(date +%s)

# modes and their constraints, as sign-off reads them
modes=$(python3 - "$config" "$project" <<'PY'
import sys
import tomllib

config, root = sys.argv[1], sys.argv[2]
with open(config, "rb") as source:
    entries = tomllib.load(source).get("mode", [])
for entry in entries:
    print(entry["name"], " ".join(f"{root}/{path}" for path in entry["sdc"]))
PY
) || fail "cannot read the modes of $config"
[ -n "$modes" ] || fail "no [[mode]] in $config"
while read -r mode files; do
  for file in $files; do
    [ -f "$file" ] || fail "mode $mode: no sdc $file"
  done
done <<<"$modes"

# fill shapes of the layout
boxes=$work/fill.boxes
rm -f "$boxes"
timeout $extract_limit_s klayout -zz -r "$scripts/fill_shapes.py" -rd input="$gds" -rd output="$boxes" \
  >"$work/fill_shapes.log" 2>&1 || fail "fill_shapes.py stopped, see $work/fill_shapes.log"
summary=$(grep "^fill_shapes: .* fill boxes " "$work/fill_shapes.log") || fail "no fill summary in $work/fill_shapes.log"
echo "$summary"
for layer in Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2; do
  count=$(sed -n "s/.* $layer \([0-9]*\)[,( ].*/\1/p" <<<"$summary")
  [ -n "$count" ] || fail "no $layer count in the fill summary"
  [ "$count" -gt 0 ] || fail "$gds holds no $layer fill"
done

# nominal extraction without and with the fill, side by side
rm -f "$work"/*.spef
env FILL_ODB="$database" FILL_SPEF="$work/plain.spef" \
  timeout $extract_limit_s openroad -no_init -exit "$scripts/fill_extract.tcl" >"$work/extract_plain.log" 2>&1 &
[ "$threads" -gt 1 ] || wait
env FILL_ODB="$database" FILL_SPEF="$work/filled.spef" FILL_BOXES="$boxes" \
  timeout $extract_limit_s openroad -no_init -exit "$scripts/fill_extract.tcl" >"$work/extract_filled.log" 2>&1 &
wait
for parasitics in plain filled; do
  grep -q "^fill-extract: wrote" "$work/extract_$parasitics.log" \
    || fail "extraction $parasitics stopped, see $work/extract_$parasitics.log"
  grep -q "^\*D_NET" "$work/$parasitics.spef" || fail "$work/$parasitics.spef holds no net"
done
grep "^fill-extract: .* boxes on " "$work/extract_filled.log"

# the fill must raise the extracted capacitance
python3 - "$work/plain.spef" "$work/filled.spef" <<'PY' || fail "the fill does not change the extraction"
import re
import sys


def capacitances(path):
    names, found = {}, {}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                _, net, total = line.split()
                found[names.get(net, net)] = float(total)
            elif re.match(r"\*\d+ \S+$", line):
                key, name = line.split()
                names[key] = name
    return found


plain, filled = (capacitances(path) for path in sys.argv[1:])
if set(plain) != set(filled):
    print(f"fill-timing: {len(plain)} nets without fill, {len(filled)} with", file=sys.stderr)
    sys.exit(1)
before, after = sum(plain.values()), sum(filled.values())
raised = sum(1 for net in plain if filled[net] > plain[net])
print(f"fill-timing: capacitance of {len(plain)} nets {before:.2f} pF without fill, {after:.2f} pF with "
      f"({(after / before - 1) * 100:+.1f}%), {raised} nets raised")
for net in sorted(plain, key=plain.get, reverse=True)[:5]:
    print(f"fill-timing: {net} {plain[net] * 1000:.1f} fF without fill, {filled[net] * 1000:.1f} fF with "
          f"({(filled[net] / plain[net] - 1) * 100:+.1f}%)")
if after <= before:
    sys.exit(1)
PY

# corner copies, wire capacitance scaled as sign-off scales it
for parasitics in plain filled; do
  for corner in slow fast; do
    scale=1.12
    [ $corner = fast ] && scale=0.88
    sed "0,/^\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" "$work/$parasitics.spef" >"$work/$parasitics.$corner.spef" \
      || fail "cannot write $work/$parasitics.$corner.spef"
    grep -q "^\*C_UNIT $scale PF" "$work/$parasitics.$corner.spef" || fail "no C_UNIT line in $work/$parasitics.spef"
  done
done
rm -f "$work/plain.spef" "$work/filled.spef"

# one session for each mode, corner and extraction, one thread each
sessions=()
while read -r mode files; do
  for corner in slow fast; do
    for parasitics in filled plain; do
      sessions+=("$mode $corner $parasitics $files")
    done
  done
done <<<"$modes"
run_session() {
  local mode=$1 corner=$2 parasitics=$3
  shift 3
  local log=$work/timing_${mode}_${corner}_$parasitics
  env FILL_ODB="$database" FILL_SPEF="$work/$parasitics.$corner.spef" FILL_CORNER=$corner FILL_MODE=$mode \
    FILL_SDC="$*" FILL_THREADS=1 PLATFORM_DIR="$platform" \
    timeout $timing_limit_s openroad -no_init -exit "$scripts/fill_timing.tcl" >"$log.log" 2>&1
  echo $? >"$log.status"
}
rm -f "$work"/timing_*
running=0
for session in "${sessions[@]}"; do
  if [ $running -ge "$threads" ]; then
    wait -n
    running=$((running - 1))
  fi
  run_session $session &
  running=$((running + 1))
done
wait

# one line per mode and corner, then the verdict
python3 - "$work" "$(( $(date +%s) - start ))" $(cut -d' ' -f1 <<<"$modes") <<'PY'
import re
import sys

work, elapsed, modes = sys.argv[1], int(sys.argv[2]), sys.argv[3:]
corners, extractions = ("slow", "fast"), ("filled", "plain")
kinds = ("setup", "hold", "egress setup", "egress hold")
number = r"(-?\d+\.\d+)"
pattern = re.compile(rf"fill-timing (\S+) (\S+) unannotated (\d+) max {number} (\S+) min {number} (\S+) "
                     rf"egress_max {number} (\S+) egress_min {number} (\S+)$")


def fail(message):
    print(f"FAIL  fill-timing: {message} ({elapsed} s)")
    sys.exit(1)


results, problems = {}, []
for mode in modes:
    for corner in corners:
        for extraction in extractions:
            name = f"{work}/timing_{mode}_{corner}_{extraction}"
            label = f"{mode} at {corner}, {extraction}"
            try:
                status = open(f"{name}.status").read().strip()
                lines = open(f"{name}.log", errors="replace").read().splitlines()
            except OSError as error:
                problems.append(f"{label}: {error}")
                continue
            errors = [line for line in lines if line.startswith(("Error", "[ERROR"))]
            found = [line for line in lines if line.startswith(f"fill-timing {mode} {corner} ")]
            if status != "0" or errors or len(found) != 1:
                reason = "timed out" if status == "124" else f"ended with {status}"
                problems.append(f"{label}: openroad {reason}, {len(found)} result lines, see {name}.log")
                problems.extend(f"  {line}" for line in errors[:3])
                continue
            match = pattern.match(found[0])
            if not match:
                problems.append(f"{label}: cannot read '{found[0]}'")
                continue
            results[mode, corner, extraction] = (int(match[3]), [float(match[index]) for index in (4, 6, 8, 10)],
                                                 [match[index] for index in (5, 7, 9, 11)])
for problem in problems:
    print(f"fill-timing: {problem}")
if problems:
    failed = sum(1 for problem in problems if not problem.startswith(" "))
    fail(f"{failed} of {len(modes) * len(corners) * len(extractions)} timing sessions gave no result")

print("fill-timing: worst slack (ns) with fill, without fill in parentheses")
print("fill-timing: %-8s %-5s" % ("mode", "corner") + "".join(f" {kind:>16}" for kind in kinds))
misses, worst = [], {}
for mode in modes:
    for corner in corners:
        filled, plain = results[mode, corner, "filled"], results[mode, corner, "plain"]
        cells = "".join(f" {f'{after:+.3f} ({before:+.3f})':>16}" for after, before in zip(filled[1], plain[1]))
        print(f"fill-timing: {mode:<8} {corner:<5}{cells}")
        if filled[0] != plain[0]:
            problems.append(f"{mode} at {corner}: {filled[0]} drivers unannotated with fill, {plain[0]} without")
        for extraction, (_, values, ends) in (("with fill", filled), ("without fill", plain)):
            for kind, value, end in zip(kinds, values, ends):
                if value < 0:
                    misses.append(f"{kind} {value:+.4f} ns at {end}, {mode}, {corner}, {extraction}")
        for kind, value in zip(kinds, filled[1]):
            side = "hold" if kind.endswith("hold") else "setup"
            if side not in worst or value < worst[side][0]:
                worst[side] = (value, f"{mode}, {corner}")
if problems:
    fail(problems[0])
for miss in misses:
    print(f"fill-timing: miss, {miss}")
if misses:
    fail(f"{len(misses)} negative slacks, first {misses[0]}")
print(f"PASS  fill-timing: worst setup {worst['setup'][0]:+.3f} ns ({worst['setup'][1]}), worst hold "
      f"{worst['hold'][0]:+.3f} ns ({worst['hold'][1]}) with fill, {len(modes)} modes at slow and fast ({elapsed} s)")
PY
