# openroad -python -exit -no_splash pad_map.py [--check] ODB DOC
import argparse
import difflib
import sys

USES = {
    "sg13g2_IOPadIn": "input",
    "sg13g2_IOPadOut30mA": "output",
    "sg13g2_IOPadVdd": "core supply",
    "sg13g2_IOPadVss": "core ground",
    "sg13g2_IOPadIOVdd": "I/O supply",
    "sg13g2_IOPadIOVss": "I/O ground",
}
SIDES = ["west", "south", "east", "north"]


class Failure(Exception):
    pass


def block_lines(name, body):
    target = name.replace("_", "-")
    return ([f".. {name} begin: written by scripts/{name}.py (make {target}), not by hand", ""]
            + body + ["", f".. {name} end"])


def rewrite(doc, name, body, check):
    """Put body between the name's marker lines in doc, or with check compare it."""
    with open(doc) as source:
        lines = source.read().split("\n")
    starts = [index for index, line in enumerate(lines) if line.startswith(f".. {name} begin")]
    ends = [index for index, line in enumerate(lines) if line == f".. {name} end"]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise Failure(f"{doc} needs exactly one '.. {name} begin' line and one '.. {name} end' after it")
    new = block_lines(name, body)
    old = lines[starts[0]:ends[0] + 1]
    if check:
        if old != new:
            sys.stdout.writelines(line + "\n" for line in difflib.unified_diff(
                old, new, f"{doc} as written", f"{name} of the database", lineterm="", n=1))
            raise Failure(f"the {name} table of {doc} differs from the database; run make {name.replace('_', '-')}")
        return
    with open(doc, "w") as out:
        out.write("\n".join(lines[:starts[0]] + new + lines[ends[0] + 1:]))


def pads(path):
    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise Failure(f"cannot read {path}")
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    rows = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not inst.getMaster().isPad() or inst.getMaster().getType() not in ("PAD_INPUT", "PAD_OUTPUT", "PAD_POWER"):
            continue
        if master not in USES:
            raise Failure(f"pad {inst.getName()} is a {master}, which the map does not know")
        bond = block.findInst("IO_BOND_" + inst.getName())
        if bond is None:
            raise Failure(f"pad {inst.getName()} has no bond pad IO_BOND_{inst.getName()}")
        pins = [iterm for iterm in bond.getITerms() if iterm.getNet() is not None]
        if len(pins) != 1:
            raise Failure(f"bond pad of {inst.getName()} is on {len(pins)} nets")
        box = bond.getBBox()
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        gaps = {"west": x - die.xMin(), "south": y - die.yMin(), "east": die.xMax() - x, "north": die.yMax() - y}
        side = min(gaps, key=gaps.get)
        along = y if side in ("west", "east") else x
        rows.append([side, along, pins[0].getNet().getName(), USES[master], master, inst.getName(),
                     x / unit, y / unit])
    if not rows:
        raise Failure(f"no pads in {path}")
    rows.sort(key=lambda row: (SIDES.index(row[0]), row[1]))
    position = {}
    for row in rows:
        position[row[0]] = position.get(row[0], 0) + 1
        row[1] = position[row[0]]
    return rows, position


def main():
    parser = argparse.ArgumentParser(description="pad map of the final database into a document")
    parser.add_argument("--check", action="store_true", help="compare the document's table, change nothing")
    parser.add_argument("odb")
    parser.add_argument("doc")
    args = parser.parse_args()
    try:
        rows, per_side = pads(args.odb)
        body = [".. csv-table::",
                "   :header: Side, Position, Pin, Use, Cell, Instance, x (um), y (um)",
                "   :widths: 8, 8, 14, 12, 20, 20, 9, 9",
                ""]
        body += ["   " + ", ".join([side, str(position), pin, use, master, name, f"{x:.1f}", f"{y:.1f}"])
                 for side, position, pin, use, master, name, x, y in rows]
        rewrite(args.doc, "pad_map", body, args.check)
    except (Failure, OSError) as error:
        print(f"pad_map: FAIL {error}")
        return 1
    sides = ", ".join(f"{count} {side}" for side, count in per_side.items())
    print(f"pad_map: PASS {len(rows)} pads ({sides}) {'match' if args.check else 'written to'} {args.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
