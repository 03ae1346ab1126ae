# ---------------------------------------------------------------------------
# density_fill.py    Metal and active fill of the final GDS
# ---------------------------------------------------------------------------
# klayout -b -r flow/density_fill.py -rd input=IN.gds -rd output=OUT.gds

import fnmatch
import time

import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()


def um(value):
    return int(round(value / layout.dbu))


# ---------------------------------------------------------------------------
# Layers and rules
# ---------------------------------------------------------------------------

# Fill goes to the kit's filler datatype (22), which the density rules count
# and extraction leaves out. Each layer keeps its distance to drawn shapes
# and between fill tiles, and its tiles lie between the least and the
# largest filler width. Tiles are tried from large to small. Where the tiles would
# take a layer past its aim, they are thinned evenly, because the global
# limits are 35 to 60% on Metal1 to Metal5 and 35 to 55% on Activ.
FILLER = 22
DRAWN = (0, 2)
METAL_TILES = [(5.0, 5.0), (2.0, 5.0), (5.0, 2.0), (2.0, 2.0),
               (1.0, 5.0), (5.0, 1.0), (1.0, 2.0), (2.0, 1.0), (1.0, 1.0)]
ACTIV_TILES = [(5.0, 5.0), (2.0, 2.0), (1.0, 1.0)]
TOP_TILES = [(10.0, 10.0), (5.0, 5.0)]
LAYERS = [
    # name        layer  keep-out  spacing  tiles        aim   inside SRAMs
    ("Activ",         1,   1.2,     0.5,    ACTIV_TILES, 0.45, True),
    ("Metal1",        8,   0.45,    0.5,    METAL_TILES, 0.50, True),
    ("Metal2",       10,   0.45,    0.5,    METAL_TILES, 0.50, True),
    ("Metal3",       30,   0.45,    0.5,    METAL_TILES, 0.50, True),
    ("Metal4",       50,   0.45,    0.5,    METAL_TILES, 0.50, True),
    ("Metal5",       67,   0.45,    0.5,    METAL_TILES, 0.50, False),
    ("TopMetal1",   126,   3.5,     3.0,    TOP_TILES,   0.45, False),
    ("TopMetal2",   134,   3.5,     3.0,    TOP_TILES,   0.45, False),
]
SRAM_CELLS = "RM_IHPSG13_*"
WINDOW = 100.0
EDGE_MARGIN = 1.0

# ---------------------------------------------------------------------------
# Cell and SRAM outlines
# ---------------------------------------------------------------------------

# The SRAMs draw up to Metal4, so lower layers keep clear of their outlines
# and the upper ones fill over them. Activ stays clear of every cell that
# draws a device layer, which keeps it off the cells' wells, gates and
# contacts. Vias are cells of the GDS too and are left out.
DEVICE_LAYERS = [(1, 0), (5, 0), (31, 0)]
die = pya.Region(top.bbox()).sized(-um(EDGE_MARGIN))
device_indexes = [layout.find_layer(*pair) for pair in DEVICE_LAYERS]
srams = pya.Region()
cells = pya.Region()
for instance in top.each_inst():
    cell = instance.cell
    if not any(index is not None and not cell.bbox_per_layer(index).empty() for index in device_indexes):
        continue
    cells.insert(instance.bbox())
    if fnmatch.fnmatch(cell.name, SRAM_CELLS):
        srams.insert(instance.bbox())
cells.merge()
srams.merge()


def drawn_shapes(layer, skip_srams):
    region = pya.Region()
    for datatype in DRAWN + (FILLER,):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        if skip_srams:
            shapes.unselect_cells(SRAM_CELLS)
        region.insert(shapes)
    return region


# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

def density(layer):
    index = layout.find_layer(layer, 0)
    if index is None:
        return 0.0
    region = pya.Region()
    region.insert(top.begin_shapes_rec(index))
    return region.merged().area() / float(top.bbox().area())


# Slivers narrower than the smallest tile hold no fill but cost the most
# time, so they are dropped first.
def open_up(region, width):
    half = um(width / 2)
    return region & region.sized(-half).sized(half)


# keeps a share of the tiles, spread evenly in rows from the south
def thin(tiles, share):
    boxes = sorted((polygon.bbox() for polygon in tiles.each()), key=lambda box: (box.bottom, box.left))
    kept = pya.Region()
    owed = 0.0
    for box in boxes:
        owed += share
        if owed >= 1.0:
            kept.insert(box)
            owed -= 1.0
    return kept


def fill(name, layer, keep_out, spacing, tiles, aim, inside_srams):
    start = time.time()
    blocked = drawn_shapes(layer, inside_srams).sized(um(keep_out))
    if inside_srams:
        blocked += srams.sized(um(1.0))
    if name == "Activ":
        blocked += cells.sized(um(keep_out))
    area = die - blocked
    target = layout.layer(layer, FILLER)
    tile_cells = []
    for width, height in tiles:
        tile = layout.create_cell("density_fill_%s_%gx%g" % (name, width, height))
        tile.shapes(target).insert(pya.Box(0, 0, um(width), um(height)))
        tile_cells.append((tile.cell_index(), width, height))

    # Each window is filled on its own, with the tiles aligned to each piece
    # of free area, which packs far better than one grid for the die and
    # runs faster. Windows give up half the spacing at their edges, so that
    # tiles of neighbouring windows keep their distance too.
    bounds = top.bbox()
    smallest = min(min(width, height) for width, height in tiles)
    step = um(WINDOW)
    margin = um(spacing / 2)
    for x in range(bounds.left, bounds.right, step):
        for y in range(bounds.bottom, bounds.top, step):
            window = pya.Box(x + margin, y + margin, min(x + step, bounds.right) - margin,
                             min(y + step, bounds.top) - margin)
            free = area & pya.Region(window)
            for index, width, height in tile_cells:
                free = open_up(free, smallest)
                if free.is_empty():
                    break
                left = pya.Region()
                top.fill_region(free, index, pya.Box(0, 0, um(width), um(height)),
                                pya.Vector(um(width + spacing), 0), pya.Vector(0, um(height + spacing)),
                                None, left, pya.Vector(um(spacing), um(spacing)), None)
                free = left

    # The tiles become plain shapes of the top cell. Taking them as one
    # region is far faster than flattening each instance.
    tiles_flat = pya.Region()
    tiles_flat.insert(top.begin_shapes_rec(target))
    for index, width, height in tile_cells:
        layout.delete_cell(index)

    # Free pieces that touched only at a corner, or across a neck that was
    # cut as too narrow, are filled apart, so a few tiles end closer than
    # the spacing. Both tiles of each such pair are dropped.
    close = tiles_flat.space_check(um(spacing)).polygons()
    dropped = tiles_flat.interacting(close)
    tiles_flat -= dropped

    drawn = density(layer)
    offered = tiles_flat.area() / float(top.bbox().area())
    if drawn + offered > aim and offered > 0.0:
        tiles_flat = thin(tiles_flat, max(0.0, aim - drawn) / offered)
    added = tiles_flat.area() / float(top.bbox().area())
    top.shapes(target).insert(tiles_flat)
    print("density fill: %-9s drawn %5.1f%%, fill %5.1f%%, total %5.1f%%, %d tiles dropped, %4.0f s"
          % (name, 100 * drawn, 100 * added, 100 * (drawn + added), dropped.count(),
             time.time() - start), flush=True)


for entry in LAYERS:
    fill(*entry)

layout.write(output)
