#!/usr/bin/env python3
"""Wall time of each flow stage of one build folder, for the run records.

usage: stage_times.py BUILD_FLOW_DIR

ORFS steps are read from the 'Elapsed time' line of each step's log; the
project's own sessions (cts_test.log, the ECO rounds' logs, the GDS fill)
have no such line and are timed from the modification times of the files
that each writes first and last. A step log without its elapsed line is an
error, since the run then did not end that step.
"""
import pathlib
import re
import sys

STAGES = [
    ("synthesis", "1_"),
    ("floorplan", "2_"),
    ("placement", "3_"),
    ("clock tree", "4_"),
    ("global route", "5_1_"),
    ("detailed route", "5_2_"),
    ("fill cells", "5_3_"),
    ("final", "6_"),
]


def elapsed(log):
    text = log.read_text(errors="replace")
    match = re.search(r"^Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec", text, re.M)
    if not match:
        raise SystemExit(f"stage_times: no elapsed time in {log}")
    hours, minutes, seconds = match.groups()
    return int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)


def fmt(seconds):
    seconds = int(round(seconds))
    return f"{seconds // 3600}:{seconds % 3600 // 60:02d}:{seconds % 60:02d}"


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    flow = pathlib.Path(sys.argv[1])
    logs = flow / "logs" / "ihp-sg13g2" / "daphnite" / "base"
    if not logs.is_dir():
        raise SystemExit(f"stage_times: no log folder {logs}")
    results = flow / "results" / "ihp-sg13g2" / "daphnite" / "base"
    total = 0.0
    for name, prefix in STAGES:
        step_logs = sorted(p for p in logs.glob(f"{prefix}*.log") if not p.name.endswith(".tmp.log"))
        if not step_logs:
            print(f"{name:16s} not run")
            continue
        seconds = sum(elapsed(p) for p in step_logs)
        total += seconds
        print(f"{name:16s} {fmt(seconds)}  ({len(step_logs)} steps)")
        if prefix == "4_":
            test_log = flow / "cts_test.log"
            if test_log.exists():
                start = (results / "4_cts_tree.odb").stat().st_mtime
                seconds = test_log.stat().st_mtime - start
                total += seconds
                print(f"{'test-mode session':16s} {fmt(seconds)}  (cts_test.log)")
        if prefix == "5_3_":
            eco = flow / "eco"
            previous = (results / "5_route_base.odb").stat().st_mtime
            for log in sorted(eco.glob("round*.timing.log")) if eco.is_dir() else []:
                tag = log.name.split(".")[0]
                end = max(p.stat().st_mtime for p in eco.glob(f"{tag}.*"))
                total += end - previous
                print(f"{'ECO ' + tag:16s} {fmt(end - previous)}  (eco/{tag}.*)")
                previous = end
        if prefix == "6_" and (results / "6_final.gds").exists():
            seconds = (results / "6_final.gds").stat().st_mtime - (results / "6_final.odb").stat().st_mtime
            total += seconds
            print(f"{'GDS and fill':16s} {fmt(seconds)}  (6_final.odb to 6_final.gds)")
    print(f"{'total':16s} {fmt(total)}")


if __name__ == "__main__":
    main()
