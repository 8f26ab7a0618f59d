import sys

import pya

source = globals().get("input")
target = globals().get("output")
if not source or not target:
    print("usage: klayout -zz -r fill_removed.py -rd input=<gds> -rd output=<gds> [-rd layers=126,134]",
          file=sys.stderr)
    sys.exit(1)

# metal layer numbers whose fill datatype is cleared, every metal by default
layers = [int(number) for number in globals().get("layers", "8,10,30,50,67,126,134").split(",")]

layout = pya.Layout()
layout.read(source)
top = layout.top_cells()[0]
removed = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 22 and info.layer in layers:
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            removed += 1
            shapes.next()
        layout.clear_layer(index)
layout.write(target)
print(f"fill_removed: {removed} fill shapes taken off layers {','.join(map(str, layers))}, wrote {target}")
