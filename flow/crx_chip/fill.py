import fnmatch
import time

import pya

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
FEOL_LAYERS = [(1, 0), (1, 23), (5, 0), (5, 23), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)]
METALS = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
PASSED_CELLS = ["VIA*", "via*", "*_FILL_CELL", "crx_fill_*"]

input_path = globals().get("input")
output_path = globals().get("output")
if not input_path or not output_path:
    raise RuntimeError("fill.py: give -rd input=GDS -rd output=GDS")
block_name = globals().get("block", "crx_core")
keepout_cells = globals().get("keepout", "RM_IHPSG13_*").split(",")
metal_names = globals().get("metals", ",".join(METALS)).split(",")

layout = pya.Layout()
layout.read(input_path)
top = layout.top_cell()
dbu = layout.dbu
started = time.time()


def um(value):
    return int(round(value / dbu))


def log(text):
    print("fill: %6.1f s  %s" % (time.time() - started, text), flush=True)


# A region filled by insert() was seen to skip its merge, so the layers are
# added as regions of their own.
def flat_region(layers, box=None):
    region = pya.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        if box is None:
            region += pya.Region(top.begin_shapes_rec(index))
        else:
            region += pya.Region(top.begin_shapes_rec_overlapping(index, box))
    return region


def tile_cell(name, shapes):
    cell = layout.create_cell(name)
    for (layer, datatype), box in shapes:
        cell.shapes(layout.layer(layer, datatype)).insert(pya.DBox(*box))
    return cell


# Fill goes into the top cell as instances of small cells, as the kit's
# generator places its own. Each polygon of the region gets a pattern origin
# of its own, so tiles of two polygons could come closer than the pitch. A
# tile is therefore placed with a halo of half the spacing, in the region
# grown by as much, where halos may touch but never overlap.
def fill(region, cell, space):
    halo = um(space / 2)
    box = cell.bbox().enlarged(halo, halo)
    remaining = pya.Region()
    top.fill_region(region.sized(halo), cell.cell_index(), box, pya.Vector(box.width(), 0), pya.Vector(0, box.height()),
                    None, remaining, pya.Vector(0, 0), None)
    count = sum(parent.inst().size() for parent in cell.each_parent_inst())
    return count, remaining.sized(-halo)


# inside of the seal ring
seal = flat_region([(39, 0)]).merged()
if seal.is_empty():
    raise RuntimeError("fill.py: no seal ring (39/0) in %s" % input_path)
inside = seal.holes().sized(-um(5.0))
log("inside the seal ring %.0f um2" % (inside.area() * dbu * dbu))

# free area of the top cell
# No device layer may lie over a cell, and 1.5 um covers every spacing of
# Activ and GatPoly fill to the cells' own layers. Vias and metal fill are
# not cells of the design, so fill may lie under them.
outlines = pya.Region()
block_box = None
keepouts = pya.Region()
for instance in top.each_inst():
    box = instance.bbox()
    if inside.bbox().inside(box):
        continue
    if not any(fnmatch.fnmatch(instance.cell.name, pattern) for pattern in PASSED_CELLS):
        outlines.insert(box)
    if instance.cell.name == block_name:
        block_box = box
        for child in instance.cell.each_inst():
            if any(fnmatch.fnmatch(child.cell.name, pattern) for pattern in keepout_cells):
                keepouts.insert(child.bbox().transformed(instance.cplx_trans))
if block_box is None:
    raise RuntimeError("fill.py: no instance of %s in %s" % (block_name, top.name))
free = inside - outlines.merged().sized(um(1.5))
for layer, datatype in FEOL_LAYERS:
    index = layout.find_layer(layer, datatype)
    if index is not None:
        free -= pya.Region(top.shapes(index)).sized(um(1.5))
log("free of cells %.0f um2" % (free.area() * dbu * dbu))

# Activ and GatPoly fill
# The tile is a 3.4 um Activ square on a 5 um pitch, as the kit's generator
# draws it, under a 4.1 um GatPoly square. That overlaps the Activ by 0.35 um
# (GFil.j asks 0.18) and keeps 0.9 um to the next one (GFil.c asks 0.8).
feol_tile = tile_cell("crx_fill_feol", [(ACTIV_FILL, (0.35, 0.35, 3.75, 3.75)), (GATPOLY_FILL, (0.0, 0.0, 4.1, 4.1))])
count, _ = fill(free, feol_tile, 0.9)
log("Activ and GatPoly: %d tiles, %.0f um2 of Activ" % (count, count * 3.4 * 3.4))

# metal over the block
# Fill keeps 0.45 um to every metal shape of the flattened layout, the top
# cell's wires along the block's edge included (MFil.c and MFil.b ask 0.42),
# and 1 um to TRANS. The memories are left out, because sign-off treats the
# kit's memories as black boxes.
area = (pya.Region(block_box) & inside) - keepouts.sized(um(2.0))
near = block_box.enlarged(um(2.0), um(2.0))
space = 0.45
sizes = [(3.0, 3.0), (1.0, 3.0), (3.0, 1.0), (1.0, 1.0)]
for name in metal_names:
    layer = METALS[name]
    obstacles = flat_region([(layer, 0), (layer, 2), (layer, 22), (layer, 23), (layer, 24)], box=near)
    region = area - obstacles.sized(um(space))
    region -= flat_region([TRANS], box=near).sized(um(1.0)) + flat_region([NO_METAL_FILL], box=near)
    total = 0
    for width, height in sizes:
        tile = tile_cell("crx_fill_%s_%gx%g" % (name, width, height), [((layer, 22), (0, 0, width, height))])
        count, region = fill(region, tile, space)
        total += count * width * height
    log("%s: %.0f um2 of fill over %s" % (name, total, block_name))

layout.write(output_path)
log("wrote %s" % output_path)
