#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

sys.dont_write_bytecode = True
from scan_shift import Failure, kit_paths, module_outputs  # noqa: E402

UNITS = [
    ("ingress 0", r"u_core\.g_input\[0\]\.u_ingress\."),
    ("ingress 1", r"u_core\.g_input\[1\]\.u_ingress\."),
    ("ingress 2", r"u_core\.g_input\[2\]\.u_ingress\."),
    ("ingress 3", r"u_core\.g_input\[3\]\.u_ingress\."),
    ("input FIFOs", r"u_core\.g_input\[\d+\]\.u_fifo\."),
    ("assigner", r"u_core\.u_assigner\."),
    ("scheduler", r"u_core\.u_scheduler\."),
    ("output units", r"u_core\.g_output\[\d+\]\.(u_output|u_credit_sync)\."),
    ("egress FIFOs and serializers", r"u_core\.g_output\[\d+\]\.(u_fifo|u_egress)\."),
    ("MBIST", r"u_core\.u_mbist\."),
    ("SPI and status", r"u_core\.(u_spi_slave|u_status)\."),
    ("clock and reset", r"u_core\.u_clock_reset\."),
    ("pads", r"u_pad_"),
]
REST = "rest"
ORDER = {unit: index for index, (unit, _) in enumerate(UNITS + [(REST, "")])}
PATTERNS = [(unit, re.compile(pattern)) for unit, pattern in UNITS]

GENERATED = re.compile(r"_\d+_|\$.*")
FLIP_FLOP = re.compile(r"sg13g2_s?df")
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl]|s?lgcp)")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
TIE = re.compile(r"sg13g2_tie")

TOKEN = re.compile(r"\s*(\\\S+|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[A-Za-z_][\w$]*|\[|\]|:|\{|\}|,)")
PORT = "<port>"


def unit_of(name):
    for unit, pattern in PATTERNS:
        if pattern.match(name):
            return unit
    return None


def tokens(text):
    position = 0
    found = []
    text = text.rstrip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Failure(f"cannot read connection {text[:120]}")
        found.append(match.group(1))
        position = match.end()
    return found


def expand(text, widths):
    # bits of a connection, msb first, with None for a constant bit
    items = tokens(text)
    bits = []
    index = 0
    while index < len(items):
        item = items[index]
        if item in "{},":
            index += 1
            continue
        if re.match(r"\d", item):
            width = int(item.split("'")[0]) if "'" in item else 32
            bits.extend([None] * width)
            index += 1
            continue
        name = item[1:] if item.startswith("\\") else item
        if name not in widths:
            raise Failure(f"undeclared net {name}")
        msb, lsb = widths[name]
        if index + 1 < len(items) and items[index + 1] == "[":
            if index + 3 < len(items) and items[index + 3] == "]":
                high = low = int(items[index + 2])
                index += 4
            elif index + 5 < len(items) and items[index + 3] == ":" and items[index + 5] == "]":
                high, low = int(items[index + 2]), int(items[index + 4])
                index += 6
            else:
                raise Failure(f"cannot read select in {text[:120]}")
        else:
            high, low = msb, lsb
            index += 1
        if msb is None:
            if (high, low) != (None, None):
                raise Failure(f"select of scalar net {name}")
            bits.append((name, None))
            continue
        step = -1 if high >= low else 1
        bits.extend((name, bit) for bit in range(high, low + step, step))
    return bits


def read_netlist(path, outputs):
    with open(path) as source:
        text = source.read()
    headers = len(re.findall(r"^\s*(?!module\b)([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$", text, re.M))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        raise Failure("not one flat module")
    body = re.search(r"^\s*module\b(.*)^\s*endmodule\b", text, re.M | re.S)
    if not body:
        raise Failure("no endmodule, the netlist is cut short")

    widths = {}
    ports = []
    instances = {}
    statements = body.group(1).split(";")
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire", "reg"):
            found = re.match(r"(\w+)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)$", statement)
            if not found:
                raise Failure(f"cannot read declaration {statement[:120]}")
            name = found.group(4).lstrip("\\")
            msb, lsb = (int(found.group(2)), int(found.group(3))) if found.group(2) else (None, None)
            widths[name] = (msb, lsb)
            if keyword == "output":
                ports.append(name)
            continue
        if keyword == "assign":
            raise Failure("assign statements are not supported")
        found = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not found:
            raise Failure(f"cannot read statement {statement[:120]}")
        cell, name, connections = found.group(1), found.group(2).lstrip("\\"), found.group(3)
        if cell not in outputs:
            raise Failure(f"no kit model for {cell} ({name})")
        if name in instances:
            raise Failure(f"instance {name} twice")
        pins = re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections)
        if re.sub(r"\.(\w+)\s*\(([^()]*)\)|[\s,]", "", connections):
            raise Failure(f"cannot read the pins of {name}")
        instances[name] = (cell, pins)
    if len(instances) != headers:
        raise Failure(f"{headers} instance lines but {len(instances)} instances read")
    return widths, ports, instances


def group_of(name):
    return re.sub(r"\[\d+\]", "[]", name.split("$")[0])


def attribute(widths, ports, instances, outputs):
    drives = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        driven = []
        for pin, connection in pins:
            for bit in expand(connection, widths):
                if bit is None:
                    continue
                if pin in outputs[cell]:
                    driven.append(bit)
                else:
                    loads.setdefault(bit, []).append(name)
        drives[name] = driven
    for port in ports:
        for bit in expand("\\" + port + " ", widths):
            loads.setdefault(bit, []).append(PORT)

    # cells named in the rtl, and registers by their output net
    units = {}
    groups = {}
    for name, (cell, _) in instances.items():
        if not GENERATED.fullmatch(name):
            units[name] = unit_of(name) or REST
            groups[name] = group_of(name)
        elif SEQUENTIAL.match(cell):
            nets = [bit[0] for bit in drives[name] if unit_of(bit[0])]
            units[name] = unit_of(nets[0]) if nets else REST
            groups[name] = group_of(nets[0] if nets else name)
    named = dict(units)

    # every other cell by the nearest named cells in its fan-out
    unattributed = []
    for name in instances:
        if name in named:
            continue
        seen = {name}
        frontier = [name]
        while frontier and name not in units:
            votes = Counter()
            following = []
            for cell in frontier:
                for bit in drives[cell]:
                    for load in loads.get(bit, []):
                        if load == PORT:
                            votes[("pads", "ports")] += 1
                        elif load in named:
                            votes[(named[load], groups[load])] += 1
                        elif load not in seen:
                            seen.add(load)
                            following.append(load)
            if votes:
                by_unit = Counter()
                for (unit, _), count in votes.items():
                    by_unit[unit] += count
                unit = min(by_unit, key=lambda unit: (-by_unit[unit], ORDER[unit]))
                units[name] = unit
                groups[name] = min((key for key in votes if key[0] == unit), key=lambda key: (-votes[key], key))[1]
            frontier = following
        if name not in units:
            unattributed.append(name)
    return units, groups, unattributed


def print_table(header, rows, rst):
    if rst:
        print()
        print(".. list-table::")
        print("   :header-rows: 1")
        print("   :widths: " + " ".join(["30"] + ["14"] * (len(header) - 1)))
        print()
        for index, label in enumerate(header):
            print(("   * - " if index == 0 else "     - ") + label)
        for row in rows:
            for index, value in enumerate(row):
                text = value if isinstance(value, str) else f"{value:,}"
                print(("   * - " if index == 0 else "     - ") + text)
    else:
        width = max(len(row[0]) for row in rows + [header]) + 2
        print(f"{header[0]:{width}}" + "".join(f"{label:>16}" for label in header[1:]))
        for row in rows:
            print(f"{row[0]:{width}}" + "".join(f"{value:>16,}" for value in row[1:]))


def main():
    parser = argparse.ArgumentParser(description="cells and flip-flops per unit of a flat daphnite netlist")
    parser.add_argument("netlist", help="synthesized netlist, 1_2_yosys.v")
    parser.add_argument("--estimate", type=int,
                        help="logic cells of an earlier estimate, shared out by flip-flops for comparison")
    parser.add_argument("--detail", metavar="UNIT", help="cells of one unit by the register they reach")
    parser.add_argument("--rst", action="store_true", help="print the table as an RST list-table")
    args = parser.parse_args()
    try:
        if not os.path.isfile(args.netlist):
            raise Failure(f"{args.netlist} not found")
        if args.detail and args.detail not in ORDER:
            raise Failure(f"no unit {args.detail}")
        kit = kit_paths()
        pads = set(module_outputs([kit["io"]]))
        macros = set(module_outputs([kit["sram_64"], kit["sram_32"]]))
        outputs = module_outputs([kit["cells"], kit["io"], kit["sram_64"], kit["sram_32"]])
        widths, ports, instances = read_netlist(args.netlist, outputs)
        units, groups, unattributed = attribute(widths, ports, instances, outputs)
        if unattributed:
            raise Failure(f"{len(unattributed)} cells reach no named cell, first {sorted(unattributed)[0]}")
    except Failure as error:
        print(f"FAIL  unit-size: {error}")
        return 1

    def tally(row, cell):
        row["Cells"] += 1
        row["Flip-flops"] += bool(FLIP_FLOP.match(cell))
        row["Buffers"] += bool(BUFFER.match(cell))
        row["Logic cells"] += not (cell in pads or cell in macros or BUFFER.match(cell) or TIE.match(cell))
        row["pads"] += cell in pads
        row["macros"] += cell in macros
        row["ties"] += bool(TIE.match(cell))

    columns = ("Cells", "Flip-flops", "Buffers", "Logic cells")
    netlist = Counter()
    counts = {}
    for name, (cell, _) in instances.items():
        tally(netlist, cell)
        if args.detail is None:
            tally(counts.setdefault(units[name], Counter()), cell)
        elif units[name] == args.detail:
            tally(counts.setdefault(groups[name], Counter()), cell)
    total = sum(counts.values(), Counter())
    if args.detail is None and (total != netlist or len(units) != len(instances)):
        print(f"FAIL  unit-size: {total['Cells']} cells in the table, {len(instances)} in the netlist")
        return 1
    print(f"{args.netlist}: {netlist['Cells']:,} cells, {netlist['pads']} pads, {netlist['macros']} macros, "
          f"{netlist['Buffers']:,} buffers and delay cells, {netlist['ties']} tie cells, "
          f"{netlist['Logic cells']:,} logic cells, {netlist['Flip-flops']:,} flip-flops")

    if args.detail:
        order = sorted(counts, key=lambda group: (-counts[group]["Cells"], group))
        rows = [(group,) + tuple(counts[group][column] for column in columns) for group in order]
        rows.append((f"{args.detail}, total",) + tuple(total[column] for column in columns))
        print_table(("Register reached",) + columns, rows, args.rst)
        return 0

    header = ("Unit",) + columns
    rows = [(unit,) + tuple(counts.get(unit, Counter())[column] for column in columns) for unit in ORDER]
    rows.append(("total",) + tuple(total[column] for column in columns))
    if args.estimate:
        if not total["Flip-flops"]:
            print("FAIL  unit-size: no flip-flops to share the estimate over")
            return 1
        header += ("Estimate share", "Difference")
        exact = [args.estimate * row[2] / total["Flip-flops"] for row in rows[:-1]]
        shares = [int(value) for value in exact]
        # largest remainders, so that the shares add up to the estimate
        by_remainder = sorted(range(len(exact)), key=lambda index: shares[index] - exact[index])
        for index in by_remainder[:args.estimate - sum(shares)]:
            shares[index] += 1
        shares.append(args.estimate)
        rows = [row + (share, row[4] - share) for row, share in zip(rows, shares)]
    print_table(header, rows, args.rst)
    return 0


if __name__ == "__main__":
    sys.exit(main())
