#!/usr/bin/env python3
"""Choose repair hold cells that a routed layout no longer needs.

usage: hold_recovery.py OUT FUNC_SLOW FUNC_FAST TEST_SLOW TEST_FAST

Each input is a hold_slack.tcl table (name, master, hold slack through the
cell, its delay, its driver, its loads, its driver's fanout without it, its
output wire) of one mode and corner. A cell can go when, in every mode and
corner, the hold slack through it less its own delay stays at or above the
margin of the repair that would put it back: 0.05 ns in the functional mode
(eco_timing.tcl) and 0.1 ns in the test modes (eco_test.tcl), each with
0.02 ns more for the wire that the driver then takes over. Cells that drive
or are driven by another hold cell form a chain and share one slack budget
a mode and corner, so a chain gives up cells only while the sum of their
delays fits, and never two neighbours, whose fanout and wire were each
counted with the other in place. Cells are taken in the order of their
least surplus, largest first.

A cell also stays when its driver would take over more than the Liberty
fanout limit of 8, or an output wire of more than 40 um: in the first trial
on sign-05's route, a removed cell left an sg13g2_a22oi_1 driving four FIFO
registers at 3.30 ns of slew, and a fanout buffer with 16 loads.

Writes the chosen names to OUT, one a line, and exits 1 on a table that
cannot be read or that disagrees with the others.
"""
import collections
import math
import sys

MARGINS = {"func": 0.05 + 0.02, "test": 0.1 + 0.02}
FANOUT_LIMIT = 8
WIRE_LIMIT_UM = 40.0


def number(text, what):
    if text in ("INF", "inf", "1e+30"):
        return math.inf
    try:
        value = float(text)
    except ValueError:
        sys.exit(f"hold-recovery: {what}: '{text}' is not a number")
    return value


def read_table(path, mode, corner, cells):
    rows = 0
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                sys.exit(f"hold-recovery: {path}: line without eight fields: {line!r}")
            name, master, slack, delay, driver, loads, fanout, wire = fields
            fanout = number(fanout, f"{path} {name} fanout")
            wire = number(wire, f"{path} {name} wire")
            slack = number(slack, f"{path} {name} slack")
            if delay == "NA":
                # no timed arrival through the cell in this mode and corner
                delay = math.nan
            else:
                delay = number(delay, f"{path} {name} delay")
            cell = cells.setdefault(name, {"master": master, "driver": driver,
                                           "loads": [l for l in loads.split(",") if l],
                                           "fanout": fanout, "wire": wire,
                                           "slack": {}, "delay": {}})
            if cell["master"] != master or cell["driver"] != driver:
                sys.exit(f"hold-recovery: {path}: {name} differs from the other tables")
            cell["slack"][(mode, corner)] = slack
            cell["delay"][(mode, corner)] = delay
            rows += 1
    if rows == 0:
        sys.exit(f"hold-recovery: {path} is empty")
    return rows


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    out = sys.argv[1]
    cells = {}
    counts = set()
    for path, (mode, corner) in zip(sys.argv[2:], [("func", "slow"), ("func", "fast"),
                                                   ("test", "slow"), ("test", "fast")]):
        counts.add(read_table(path, mode, corner, cells))
    if len(counts) != 1:
        sys.exit(f"hold-recovery: the tables hold different cell counts {sorted(counts)}")
    keys = [(m, c) for m in ("func", "test") for c in ("slow", "fast")]

    def surplus(name):
        cell = cells[name]
        if cell["fanout"] > FANOUT_LIMIT or cell["wire"] > WIRE_LIMIT_UM:
            return -math.inf
        worst = math.inf
        for key in keys:
            slack, delay = cell["slack"][key], cell["delay"][key]
            if math.isinf(slack):
                continue
            if math.isnan(delay):
                return -math.inf
            worst = min(worst, slack - delay - MARGINS[key[0]])
        return worst

    links = collections.defaultdict(set)
    for name, cell in cells.items():
        for other in [cell["driver"]] + cell["loads"]:
            if other in cells:
                links[name].add(other)
                links[other].add(name)
    seen = set()
    chosen = []
    chains = 0
    for start in sorted(cells):
        if start in seen:
            continue
        chain, stack = [], [start]
        seen.add(start)
        while stack:
            name = stack.pop()
            chain.append(name)
            for other in links[name]:
                if other not in seen:
                    seen.add(other)
                    stack.append(other)
        if len(chain) > 1:
            chains += 1
        budget = {key: min(cells[n]["slack"][key] for n in chain) for key in keys}
        blocked = set()
        for name in sorted(chain, key=lambda n: (-surplus(n), n)):
            if surplus(name) < 0 or name in blocked:
                continue
            cell = cells[name]
            fits = True
            for key in keys:
                if math.isinf(budget[key]):
                    continue
                delay = cell["delay"][key]
                if math.isnan(delay) or budget[key] - delay < MARGINS[key[0]]:
                    fits = False
                    break
            if fits:
                chosen.append(name)
                # a neighbour's fanout and wire were counted with this cell in place
                blocked |= links[name]
                for key in keys:
                    if not math.isinf(budget[key]):
                        budget[key] -= cell["delay"][key]
    with open(out, "w") as listing:
        for name in sorted(chosen):
            listing.write(name + "\n")
    held = sum(1 for c in cells.values() if c["fanout"] > FANOUT_LIMIT or c["wire"] > WIRE_LIMIT_UM)
    print(f"hold-recovery: {held} hold cells stay for their driver's fanout or wire")
    print(f"hold-recovery: {len(chosen)} of {len(cells)} hold cells can go "
          f"({chains} chains of two or more), margins func {MARGINS['func']:.2f} "
          f"and test {MARGINS['test']:.2f} ns over the cell's own delay")


if __name__ == "__main__":
    main()
