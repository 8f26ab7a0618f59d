# FILL_ODB=6_final.odb NET_LIST=nets.txt SHAPES=shapes.txt openroad -python -exit runs/fill-02-shapes.py
# routed wire boxes of the listed nets, in database units
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["FILL_ODB"])
block = db.getChip().getBlock()
names = [line.strip() for line in open(os.environ["NET_LIST"]) if line.strip()]
count = 0
missing = 0
with open(os.environ["SHAPES"], "w") as out:
    out.write(f"dbu {1.0 / block.getDbUnitsPerMicron():.6g}\n")
    for name in names:
        # the database keeps the brackets of bus bits escaped
        net = block.findNet(name) or block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
        if net is None:
            missing += 1
            continue
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    continue
                out.write(f"{shape.getTechLayer().getName()} {shape.xMin()} {shape.yMin()} "
                          f"{shape.xMax()} {shape.yMax()}\n")
                count += 1
print(f"fill-02: {len(names)} nets, {missing} not found, {count} wire shapes")
if missing:
    raise SystemExit(1)
