# klayout -b -r views_gds.py -rd gds=FILE -rd die_um=SIDE
import sys

import klayout.db as db

TOP = "daphnite"
SEAL_RING = (39, 0)
FILL_DATATYPE = 22
FILLED = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
          "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}


def main():
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        return f"cannot read {gds}: {error}"
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        return f"top cells {tops}, expected {TOP} alone"
    top = layout.top_cell()
    side = float(die_um)
    if top.dbbox() != db.DBox(0, 0, side, side):
        return f"outline {top.dbbox()}, expected 0,0 to {side:g},{side:g} um"

    def extent(layer, datatype):
        index = layout.find_layer(layer, datatype)
        return db.Box() if index is None else top.bbox(index)

    seal = extent(*SEAL_RING).to_dtype(layout.dbu)
    if seal.empty() or seal.width() < 0.95 * side or seal.height() < 0.95 * side:
        return f"no seal ring on {SEAL_RING[0]}/{SEAL_RING[1]} around the die ({seal})"
    unfilled = [name for name, layer in FILLED.items() if extent(layer, FILL_DATATYPE).empty()]
    if unfilled:
        return "no fill on " + ", ".join(unfilled)
    print(f"views: read {gds}, top cell {TOP} of {layout.cells()} cells, {layout.layers()} layers, "
          f"{side:g} um square, seal ring and fill on {len(FILLED)} layers")
    return None


failure = main()
if failure:
    print(f"Error: views: {failure}")
    sys.exit(1)
