# klayout -zz -r runs/fill-02-trim.py -rd input=6_final.gds -rd output=fill.boxes -rd keep=2.0 [-rd shapes=shapes.txt]
# fill of the top cell less a keep-away around every drawn shape, or around the wires
# in shapes (from fill-02-shapes.py) only, on their own layer or (adjacent=1) also on the
# layers above and below, written as scripts/fill_shapes.py writes it,
# with the density of each metal and its emptiest 800 um window (step 400 um)
import time

import pya

source = globals().get("input")
target = globals().get("output")
keep_away = float(globals().get("keep", "2.0"))
selected_file = globals().get("shapes")
adjacent = globals().get("adjacent") == "1"
window = 800.0
start = time.time()
layout = pya.Layout()
layout.read(source)
top = layout.top_cells()[0]
dbu = layout.dbu
metals = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
          126: "TopMetal1", 134: "TopMetal2"}
fill_datatype = 22
other_layers = [index for index in layout.layer_indexes()
                if layout.get_info(index).datatype != fill_datatype]


def fill_only(cell):
    return all(cell.begin_shapes_rec(index).at_end() for index in other_layers)


design_cells = [index for index in top.each_child_cell() if not fill_only(layout.cell(index))]
seal = pya.Region(top.begin_shapes_rec(layout.find_layer(39, 0)))
seal.merge()
inside = seal.holes()
area = inside.area()
frame = inside.bbox()

selected = None
if selected_file:
    selected = {}
    with open(selected_file) as listed:
        scale = float(listed.readline().split()[1]) / dbu
        for line in listed:
            name, *corners = line.split()
            selected.setdefault(name, pya.Region()).insert(
                pya.Box(*(int(round(int(value) * scale)) for value in corners)))

with open(target, "w") as out:
    out.write(f"dbu {dbu:.6g}\n")
    for number, name in metals.items():
        fill_index = layout.find_layer(number, fill_datatype)
        shapes = top.begin_shapes_rec(fill_index)
        shapes.unselect_cells(design_cells)
        fill = pya.Region(shapes)
        drawn = pya.Region()
        for datatype in (0, 2):
            index = layout.find_layer(number, datatype)
            if index is not None:
                drawn += pya.Region(top.begin_shapes_rec(index))
        drawn.merge()
        if selected is None:
            near = drawn
        else:
            names = list(metals.values())
            position = names.index(name)
            levels = names[max(position - 1, 0):position + 2] if adjacent else [name]
            near = pya.Region()
            for level in levels:
                near += selected.get(level, pya.Region())
        kept = (fill - near.sized(int(round(keep_away / dbu)))).merged()

        # macros and pads keep the fill inside their cells
        cell_fill = pya.Region(top.begin_shapes_rec(fill_index)) - fill
        total = (drawn + kept + cell_fill).merged()
        lowest = 1.0
        size = int(round(window / dbu))
        step = size // 2
        for x in range(frame.left, frame.right - size + 1, step):
            for y in range(frame.bottom, frame.top - size + 1, step):
                tile = pya.Region(pya.Box(x, y, x + size, y + size))
                lowest = min(lowest, (total & tile).area() / tile.area())

        count = 0
        for polygon in kept.each():
            parts = [polygon.bbox()] if polygon.is_box() else \
                [part.bbox() for part in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids)]
            for part in parts:
                out.write(f"{name} {part.left} {part.bottom} {part.right} {part.top}\n")
                count += 1
        print(f"fill-02: {name} keep-away {keep_away} um: fill {fill.area() * dbu * dbu / 1e6:.3f} -> "
              f"{kept.area() * dbu * dbu / 1e6:.3f} mm2, {count} boxes, density {(total & inside).area() / area * 100:.1f}%, "
              f"lowest 800 um window {lowest * 100:.1f}% ({time.time() - start:.0f} s)", flush=True)
