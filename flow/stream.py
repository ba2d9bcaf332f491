# GDS of the routed chip: the DEF over the kit's cell layouts, with active, poly and more metal fill
# $PYTHON_EXE flow/stream.py CHIP.def OUT.gds
import multiprocessing
import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
refs = os.path.join(kit, "libs.ref")
macros = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]

# DEF with every LEF named by its full path
# The technology file would look for its LEFs beside the DEF, and a GDS streamed so loses its vias.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.map")
lefdef.lef_files = [os.path.join(refs, "sg13g2_stdcell/lef/sg13g2_tech.lef"),
                    os.path.join(refs, "sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
                    os.path.join(refs, "sg13g2_io/lef/sg13g2_io.lef")] + \
                   [os.path.join(refs, f"sg13g2_sram/lef/{macro}.lef") for macro in macros]
lefdef.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"STREAM top {top.name}, {top.child_instances()} instances")

# Cell layouts from the kit replace the LEF abstracts; vias and the database's metal fill stay as read.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA") \
            and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
for gds in [os.path.join(refs, "sg13g2_stdcell/gds/sg13g2_stdcell.gds"), os.path.join(refs, "sg13g2_io/gds/sg13g2_io.gds")] + \
        [os.path.join(refs, f"sg13g2_sram/gds/{macro}.gds") for macro in macros]:
    layout.read(gds)
# Library cells that the chip does not use are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
empty = [layout.cell(cell).name for cell in top.each_child_cell() if layout.cell(cell).is_empty()]
if empty:
    print(f"STREAM ERROR cells without layout: {' '.join(sorted(empty))}")
    sys.exit(1)


def layer(number, datatype=0):
    return layout.layer(number, datatype)


dbu = layout.dbu
die = top.bbox()
# Fill stays 70 um inside the die edge, clear of the seal ring that is added afterwards.
inside = db.Region(die.enlarged(-int(70 / dbu), -int(70 / dbu)))
cells = db.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith("VIA") and not instance.cell.name.endswith("_DEF_FILL"):
        cells.insert(instance.bbox())
cells.merge()

# Activ and GatPoly fill, only outside every cell, where no well, diffusion or gate needs a margin
# The metal fill is the database's own. Here a row of Activ boxes alternates with a row of GatPoly boxes,
# 1.1 um apart as GFil.d asks, and 1.1 um clear of every cell outline.
free = (db.Region(die) - cells.sized(int(1.1 / dbu))) & inside
pattern = layout.create_cell("FILL_ActivGatPoly")
pattern.shapes(layer(1, 22)).insert(db.Box(0, 0, int(4.6 / dbu), int(3.4 / dbu)))
pattern.shapes(layer(5, 22)).insert(db.Box(0, int(4.5 / dbu), int(4.6 / dbu), int(5.9 / dbu)))
top.fill_region(free, pattern.cell_index(), db.Box(0, 0, int(4.6 / dbu), int(5.9 / dbu)),
                db.Vector(int(6.2 / dbu), 0), db.Vector(0, int(7.0 / dbu)), die.p1)
filled = db.Region(top.begin_shapes_rec(layer(1, 22))).area() * dbu * dbu / 1e6
print(f"STREAM fill Activ {filled:.2f} mm2 in {free.area() * dbu * dbu / 1e6:.2f} mm2 free of cells")

# Metal2 fill inside the pad cells
# The signal pads hold 10% Metal2, which left the die's Metal2 below its global density and three 800 um windows
# at the pad ring below theirs (run flow7). Their free Metal2 area takes 2 um squares 0.6 um apart and 0.6 um
# clear of every Metal2 shape, outside the seal ring margin.
pads = db.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")):
        pads.insert(instance.bbox())
pads.merge()
metal2 = db.Region()
for datatype in (0, 2, 22, 23):
    metal2.insert(db.RecursiveShapeIterator(layout, top, layer(10, datatype), pads))
transistors = db.Region(db.RecursiveShapeIterator(layout, top, layer(26, 0), pads))
free = (pads & inside) - metal2.sized(int(0.6 / dbu)) - transistors.sized(int(1.0 / dbu))


def pad_fill():
    return db.Region(db.RecursiveShapeIterator(layout, top, layer(10, 22), pads)).area()


before = pad_fill()
pattern = layout.create_cell("FILL_Metal2Pad")
pattern.shapes(layer(10, 22)).insert(db.Box(0, 0, int(2.0 / dbu), int(2.0 / dbu)))
top.fill_region(free, pattern.cell_index(), db.Box(0, 0, int(2.0 / dbu), int(2.0 / dbu)),
                db.Vector(int(2.6 / dbu), 0), db.Vector(0, int(2.6 / dbu)), die.p1)
filled = (pad_fill() - before) * dbu * dbu / 1e6
print(f"STREAM fill Metal2 {filled:.2f} mm2 over the pads in {free.area() * dbu * dbu / 1e6:.2f} mm2 free")

# Metal1 fill in the rows of fill cells
# A row of fill cells holds only its two supply rails on Metal1, and the strips of rows that the logic leaves empty
# at 53% utilization put three 800 um windows at the die corners at 23.0 to 23.7% (release run 2, limit 25%).
# The database's Metal1 fill (2 x 5 um) fits no row. Between the rails of each run of fill cells go 2 um squares,
# 0.6 um apart and 0.6 um clear of every Metal1 shape of the cell layouts, the rails and the routes.
fillers = db.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("sg13g2_fill_"):
        fillers.insert(instance.bbox())
fillers.merge()
metal1 = db.Region()
for datatype in (0, 2, 22, 23):
    metal1.insert(db.RecursiveShapeIterator(layout, top, layer(8, datatype), fillers.sized(int(1.0 / dbu))))
free = (fillers & inside) - metal1.sized(int(0.6 / dbu))


def row_fill():
    return db.Region(top.begin_shapes_rec(layer(8, 22))).area()


before = row_fill()
pattern = layout.create_cell("FILL_Metal1Row")
pattern.shapes(layer(8, 22)).insert(db.Box(0, 0, int(2.0 / dbu), int(2.0 / dbu)))
# Without an origin each strip takes its own grid, so the squares sit between the rails of every row.
top.fill_region(free, pattern.cell_index(), db.Box(0, 0, int(2.0 / dbu), int(2.0 / dbu)),
                db.Vector(int(2.6 / dbu), 0), db.Vector(0, int(2.6 / dbu)), None)
filled = (row_fill() - before) * dbu * dbu / 1e6
print(f"STREAM fill Metal1 {filled:.2f} mm2 in rows of fill cells, {free.area() * dbu * dbu / 1e6:.2f} mm2 free")

# Narrow Metal2, Metal3 and Metal4 fill between the routes
# The database's fill needs a clear square of 3.2 um, which the routes of the logic seldom leave. On the routed
# database of release run 13, in the 800 um window from x 400 and y 1200 um (centred at 800, 1600 um, as the deck
# names it), the Metal3 routes covered 17.6% and that fill 6.0%, and two Metal3 windows of the core's west strip
# stayed at 23.6 and 24.8% against the 25% of M3Fil.h (run fill-13a). Shapes 1 and 1.5 um wide and up to 5 um long,
# along each layer's routing direction, go into what is left, 0.5 um from every other shape of the layer and from
# each other (the kit asks 1 um, 0.42 um and 0.42 um), 1.0 um from TRANS, outside the macros and pads; the same
# windows then read 27.9 and 29.0% (run fill-13b). Each size is laid on four grids, offset by a quarter of its
# pitch, each in what the ones before left. The work goes in tiles of 100 um on eight processes; the footprints of
# one tile stay inside it, so tiles keep the spacing between them too, and the result does not depend on the number
# of processes.
blocked = db.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "RM_IHPSG13")):
        blocked.insert(instance.bbox())
blocked.merge()
narrow_space = 0.5
sizes = ((5.0, 1.5), (3.0, 1.5), (5.0, 1.0), (3.0, 1.0), (2.0, 1.0), (1.0, 1.0))
offsets = 4
# A shape's footprint is the shape grown by half the spacing, so footprints that do not overlap keep the spacing.
half = int(narrow_space / 2 / dbu)
tile = int(100.0 / dbu)
reach = int(1.0 / dbu)
tiles = [db.Box(x, y, min(x + tile, die.right), min(y + tile, die.top))
         for x in range(die.left, die.right, tile) for y in range(die.bottom, die.top, tile)]
narrow = {}


def narrow_tile(box):
    """Places of the narrow fill shapes in one tile, as (size, x, y), for the layer in narrow."""
    number, vertical, patterns = narrow["number"], narrow["vertical"], narrow["patterns"]
    part = (inside & db.Region(box)) - blocked
    if part.is_empty():
        return []
    near = box.enlarged(reach, reach)
    shapes = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype != 22:
            shapes.insert(db.RecursiveShapeIterator(layout, top, index, near))
    fill = db.Region(db.RecursiveShapeIterator(layout, top, layer(number, 22), near))
    transistors = db.Region(db.RecursiveShapeIterator(layout, top, layer(26, 0), near))
    part -= shapes.sized(int(narrow_space / dbu) - half) + fill.sized(half) + transistors.sized(int(1.0 / dbu) - half)
    places = []
    for size, (pattern, footprint) in enumerate(patterns):
        along = footprint.height() if vertical else footprint.width()
        across = footprint.width() if vertical else footprint.height()
        for step in range(offsets):
            if part.is_empty():
                return places
            shift_along, shift_across = along * ((3 * step) % offsets) // offsets, across * step // offsets
            origin = db.Point(die.left + shift_across, die.bottom + shift_along) if vertical else \
                db.Point(die.left + shift_along, die.bottom + shift_across)
            scratch = layout.create_cell("NARROW_SCRATCH")
            left, untouched = db.Region(), db.Region()
            scratch.fill_region(part, pattern, footprint, origin, left, db.Vector(), untouched)
            places += [(size, instance.trans.disp.x, instance.trans.disp.y) for instance in scratch.each_inst()]
            scratch.delete()
            # The parts left by the filled polygons and the polygons that took no shape at all
            part = left + untouched
    return places


for number, name, vertical in ((10, "Metal2", True), (30, "Metal3", False), (50, "Metal4", True)):
    before = db.Region(top.begin_shapes_rec(layer(number, 22))).area()
    patterns = []
    for length, width in sizes:
        width_x, width_y = (width, length) if vertical else (length, width)
        pattern = layout.create_cell(f"FILL_{name}Narrow{length:.0f}x{width:.1f}")
        pattern.shapes(layer(number, 22)).insert(db.Box(half, half, half + int(width_x / dbu), half + int(width_y / dbu)))
        patterns.append((pattern.cell_index(), db.Box(0, 0, int(width_x / dbu) + 2 * half, int(width_y / dbu) + 2 * half)))
    narrow.update(number=number, vertical=vertical, patterns=patterns)
    with multiprocessing.get_context("fork").Pool(8) as pool:
        results = pool.map(narrow_tile, tiles, chunksize=4)
    count = 0
    for places in results:
        for size, x, y in places:
            top.insert(db.CellInstArray(patterns[size][0], db.Trans(db.Vector(x, y))))
        count += len(places)
    after = db.Region(top.begin_shapes_rec(layer(number, 22))).area()
    print(f"STREAM fill {name} narrow {count} shapes, {(after - before) * dbu * dbu / 1e6:.2f} mm2 added to "
          f"{before * dbu * dbu / 1e6:.2f} mm2")

layout.write(gds_file)
print(f"STREAM wrote {gds_file}")
