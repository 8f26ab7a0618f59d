import sys
import time

import pya


def fail(message):
    print(f"fill_shapes: {message}", file=sys.stderr)
    sys.exit(1)


source = globals().get("input")
target = globals().get("output")
if not source or not target:
    fail("usage: klayout -zz -r fill_shapes.py -rd input=<gds> -rd output=<boxes>")

start = time.time()
layout = pya.Layout()
try:
    layout.read(source)
except RuntimeError as error:
    fail(f"cannot read {source}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{source} has {len(tops)} top cells, expected one")
top = tops[0]

# fill datatype of each metal, as the kit's filler.py and gds_fill.py draw it
fill_datatype = 22
metals = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
          126: "TopMetal1", 134: "TopMetal2"}

# Cells, pads and macros carry fill of their own, which their abstracts in the
# database stand for, so only the top cell and the cells in it that hold
# nothing but fill are read.
other_layers = [index for index in layout.layer_indexes()
                if layout.get_info(index).datatype != fill_datatype]


def fill_only(cell):
    return all(cell.begin_shapes_rec(index).at_end() for index in other_layers)


design_cells = [index for index in top.each_child_cell() if not fill_only(layout.cell(index))]

counts = {}
with open(target, "w") as out:
    out.write(f"dbu {layout.dbu:.6g}\n")
    for number, name in metals.items():
        counts[name] = 0
        index = layout.find_layer(number, fill_datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(design_cells)
        region = pya.Region(shapes)
        for polygon in region.each():
            if polygon.is_box():
                boxes = [polygon.bbox()]
            elif polygon.is_rectilinear():
                boxes = [part.bbox() for part in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids)]
            else:
                fail(f"{name} fill shape at {polygon.bbox()} is not rectilinear")
            for box in boxes:
                out.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
            counts[name] += len(boxes)

listed = ", ".join(f"{name} {count}" for name, count in counts.items())
print(f"fill_shapes: {len(design_cells)} design cells left out; fill boxes {listed} "
      f"({time.time() - start:.0f} s)")
