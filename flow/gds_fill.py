import os
import sys
import time

import pya


def fail(message):
    print(f"gds_fill: {message}", file=sys.stderr)
    sys.exit(1)


def note(message):
    print(f"gds_fill: {message}", flush=True)


source = globals().get("input")
target = globals().get("output")
threads = int(globals().get("threads", "4"))
if not source or not target:
    fail("usage: klayout -zz -r gds_fill.py -rd input=<gds> -rd output=<gds> [-rd threads=4]")
if not os.path.isfile(source):
    fail(f"input layout {source} does not exist")

start = time.time()
layout = pya.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{source} has {len(tops)} top cells, expected one")
top = tops[0]
dbu = layout.dbu


def units(microns):
    return int(round(microns / dbu))


def find(layer, datatype):
    return layout.find_layer(layer, datatype)


def placed(cell):
    return sum(parent.inst().size() for parent in cell.each_parent_inst())


fill_name = f"{top.name}_fill"
if layout.has_cell(fill_name):
    fail(f"{source} already contains {fill_name}; give the layout before this fill")
note(f"read {source} ({time.time() - start:.0f} s)")

# rule values (um)
seal_margin = 4.9
feol_keepout = 1.5
metal_space = 0.42
metal_trans_space = 1.0
block_size = 20.0

# fill area inside the seal ring
edge_seal = find(39, 0)
if edge_seal is None:
    fail("no EdgeSeal (39/0) in the layout; the fill area is the inside of the seal ring")
seal = pya.Region(top.begin_shapes_rec(edge_seal))
seal.merge()
inside = seal.holes().sized(-units(seal_margin))
if inside.is_empty():
    fail("EdgeSeal (39/0) encloses no area")

# cell outlines
feol_layers = [(1, 0), (1, 20), (1, 22), (5, 0), (5, 22), (6, 0), (7, 0), (7, 21), (14, 0),
               (26, 0), (28, 0), (31, 0), (32, 0), (44, 0), (46, 21)]
pad_layers = [(9, 0), (41, 0)]


def touches(cell, layers):
    for layer, datatype in layers:
        index = find(layer, datatype)
        if index is not None and not cell.begin_shapes_rec(index).at_end():
            return True
    return False


feol_cells = set()
block_cells = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if touches(cell, [(39, 0)]):
        continue
    box = cell.dbbox()
    if touches(cell, pad_layers) or (box.width() > block_size and box.height() > block_size):
        block_cells.add(index)
    if touches(cell, feol_layers):
        feol_cells.add(index)

feol_outlines = pya.Region()
blocks = pya.Region()
for instance in top.each_inst():
    index = instance.cell_index
    if index not in feol_cells and index not in block_cells:
        continue
    outline = layout.cell(index).bbox()
    for trans in instance.cell_inst.each_cplx_trans():
        box = outline.transformed(trans)
        feol_outlines.insert(box)
        if index in block_cells:
            blocks.insert(box)
feol_outlines.merge()
blocks.merge()
note(f"{len(feol_cells)} cells with FEOL shapes, {len(block_cells)} macro, pad or I/O cells")

# activ and gatpoly fill
# Activ 3.4 um square crossed by a 2.0 um GatPoly bar with 0.2 um end caps (GFil.j), on a
# 4.6 x 4.2 um footprint that holds every fill-to-fill space of AFil.b and GFil.c.
feol_keep = feol_outlines.sized(units(feol_keepout))
for layer, datatype in feol_layers + [(1, 23), (5, 23)]:
    index = find(layer, datatype)
    if index is not None:
        feol_keep += pya.Region(top.shapes(index)).sized(units(feol_keepout))
feol_area = inside - feol_keep

fill_cell = layout.create_cell(fill_name)
top.insert(pya.CellInstArray(fill_cell.cell_index(), pya.Trans()))

activ_fill = layout.create_cell(f"{fill_name}_activ_gatpoly")
activ_fill.shapes(layout.layer(1, 22)).insert(pya.DBox(0.6, 0.4, 4.0, 3.8))
activ_fill.shapes(layout.layer(5, 22)).insert(pya.DBox(0.4, 1.1, 4.2, 3.1))
footprint = pya.DBox(0, 0, 4.6, 4.2).to_itype(dbu)
fill_cell.fill_region(feol_area, activ_fill.cell_index(), footprint,
                      pya.Vector(footprint.width(), 0), pya.Vector(0, footprint.height()), None)
activ_count = placed(activ_fill)
if activ_count == 0:
    fail(f"no room for Activ/GatPoly fill in {feol_area.area() * dbu * dbu:.0f} um2 of free area")
die = top.dbbox()
die_area = die.width() * die.height()
note(f"Activ/GatPoly fill: {activ_count} tiles, Activ +{activ_count * 11.56 / die_area * 100:.2f} %, "
     f"GatPoly +{activ_count * 7.6 / die_area * 100:.2f} % of the die ({time.time() - start:.0f} s)")

# metal top-up
# The kit's fill places its squares on one grid, so it misses the narrow gaps between
# routes in the core. Each 100 um tile under the target density gets rectangles from
# 2 x 2 down to 1 x 1 um, with the grid origin moved until nothing more fits. Metal1
# is left out because the standard cells hold it far above its limits.
metal_layers = [(10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5")]
metal_target = 0.35
tile = 100.0
shapes = [(2.0, 2.0), (1.0, 4.0), (4.0, 1.0), (1.0, 2.0), (2.0, 1.0), (1.0, 1.0)]
halo = metal_space / 2

excluded = blocks.sized(units(halo))
no_metal_fill = find(160, 0)
if no_metal_fill is not None:
    excluded += pya.Region(top.begin_shapes_rec(no_metal_fill))


def layer_input(processor, name, layer, datatype):
    index = find(layer, datatype)
    if index is None:
        processor.input(name, pya.Region())
    else:
        processor.input(name, layout, top.cell_index(), index)


def metal_fill(layer, name, part):
    processor = pya.TilingProcessor()
    processor.threads = 1
    processor.dbu = dbu
    processor.frame = inside.bbox().to_dtype(dbu)
    processor.tile_size(tile, tile)
    processor.tile_border(2.0, 2.0)
    layer_input(processor, "drawn", layer, 0)
    layer_input(processor, "pin", layer, 2)
    layer_input(processor, "filler", layer, 22)
    layer_input(processor, "nofill", layer, 23)
    layer_input(processor, "slit", layer, 24)
    layer_input(processor, "trans", 26, 0)
    processor.input("inside", inside)
    processor.input("excluded", excluded)
    processor.var("target", metal_target)
    processor.var("space", units(metal_space - halo))
    processor.var("trans_space", units(metal_trans_space - halo))
    free = pya.Region()
    processor.output("free", free)
    processor.queue("""
        var area = _tile & _frame;
        var metal = drawn + pin + filler;
        (metal & area).area < target * area.area ?
          _output(free, (area & inside) - metal.sized(space) - trans.sized(trans_space) - nofill - slit - excluded) : nil
    """)
    processor.execute(f"free {name}")
    free.merge()

    # Each pass fills only where its footprint fits and hands every other part on.
    # The footprint carries half of MFil.b on each side, so cells of any pass or
    # origin never come closer than MFil.b.
    output = pya.Layout()
    output.dbu = dbu
    holder = output.create_cell(f"{fill_name}_m{layer}")
    added = 0.0
    for width, height in shapes:
        cell = output.create_cell(f"{fill_name}_m{layer}_{width:g}x{height:g}")
        cell.shapes(output.layer(layer, 22)).insert(pya.DBox(halo, halo, halo + width, halo + height))
        footprint = pya.DBox(0, 0, width + 2 * halo, height + 2 * halo).to_itype(dbu)
        half_x = footprint.width() // 2
        half_y = footprint.height() // 2
        room = free.sized(-half_x, -half_y, 2).sized(half_x, half_y, 2) & free
        remaining = pya.Region()
        holder.fill_region_multi(room, cell.cell_index(), footprint, pya.Vector(footprint.width(), 0),
                                 pya.Vector(0, footprint.height()), pya.Vector(0, 0), remaining, pya.Box())
        count = placed(cell)
        if count == 0:
            output.delete_cell(cell.cell_index())
        added += count * width * height
        free = (free - room) + remaining
        free.merge()
    output.write(part)
    return added


holders = []
workers = {}
root, extension = os.path.splitext(target)
jobs = list(metal_layers)
while jobs or workers:
    while jobs and len(workers) < threads:
        layer, name = jobs.pop(0)
        part = f"{root}.m{layer}{extension}"
        process = os.fork()
        if process == 0:
            try:
                added = metal_fill(layer, name, part)
                note(f"{name} fill: +{added / die_area * 100:.2f} % of the die ({time.time() - start:.0f} s)")
                os._exit(0)
            except BaseException as error:
                print(f"gds_fill: {name} fill failed: {error}", file=sys.stderr, flush=True)
                os._exit(1)
        workers[process] = (name, part, f"{fill_name}_m{layer}")
    process, status = os.wait()
    name, part, holder = workers.pop(process)
    holders.append((part, holder))
    if not os.WIFEXITED(status) or os.WEXITSTATUS(status) != 0 or not os.path.isfile(part):
        for other in workers:
            os.kill(other, 9)
            os.waitpid(other, 0)
        for stale, _ in holders + [(part, holder) for _, part, holder in workers.values()]:
            if os.path.isfile(stale):
                os.remove(stale)
        fail(f"{name} fill did not finish")

# output
for part, holder in sorted(holders):
    layout.read(part)
    os.remove(part)
    if not layout.has_cell(holder):
        fail(f"{part} holds no {holder}")
    fill_cell.insert(pya.CellInstArray(layout.cell(holder).cell_index(), pya.Trans()))

partial = f"{root}.part{extension}"
layout.write(partial)
os.replace(partial, target)
note(f"wrote {target} ({time.time() - start:.0f} s)")
