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
# and between fill shapes. Activ and the top metals take rectangular tiles
# from a list, tried from large to small, and Metal1 to Metal5 take pieces
# of the free area (no tile list). Where the fill would take a layer past
# its aim, it is thinned evenly, because the global limits are 35 to 60% on
# Metal1 to Metal5 and 35 to 55% on Activ.
FILLER = 22
DRAWN = (0, 2)
METAL_CELL = 5.0
ACTIV_TILES = [(5.0, 5.0), (2.0, 2.0), (1.0, 1.0)]
TOP_TILES = [(10.0, 10.0), (5.0, 5.0)]
LAYERS = [
    # name        layer  keep-out  spacing  tiles        aim   inside SRAMs
    ("Activ",         1,   1.2,     0.5,    ACTIV_TILES, 0.45, True),
    ("Metal1",        8,   0.45,    0.5,    None,        0.52, True),
    ("Metal2",       10,   0.45,    0.5,    None,        0.52, True),
    ("Metal3",       30,   0.45,    0.5,    None,        0.52, True),
    ("Metal4",       50,   0.45,    0.5,    None,        0.52, True),
    ("Metal5",       67,   0.45,    0.5,    None,        0.52, False),
    ("TopMetal1",   126,   3.5,     3.0,    TOP_TILES,   0.45, False),
    ("TopMetal2",   134,   3.5,     3.0,    TOP_TILES,   0.45, False),
]
SRAM_CELLS = "RM_IHPSG13_*"
WINDOW = 100.0
WINDOW_CAP = 0.60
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


# keeps a share of the shapes, spread evenly in rows from the south
def thin(shapes, share):
    ordered = sorted(shapes.each(), key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left))
    kept = pya.Region()
    owed = 0.0
    for polygon in ordered:
        owed += share
        if owed >= 1.0:
            kept.insert(polygon)
            owed -= 1.0
    return kept


def fill(name, layer, keep_out, spacing, tiles, aim, inside_srams):
    start = time.time()
    drawn = drawn_shapes(layer, inside_srams)
    blocked = drawn.sized(um(keep_out))
    if inside_srams:
        blocked += srams.sized(um(1.0))
    if name == "Activ":
        blocked += cells.sized(um(keep_out))
    area = die - blocked
    target = layout.layer(layer, FILLER)
    if tiles is None:
        shapes = pieces(area, drawn, srams if inside_srams else pya.Region(), spacing)
    else:
        shapes = tiled(area, target, name, spacing, tiles)

    # Free pieces that touched only at a corner, or across a neck that was
    # cut as too narrow, are filled apart, so a few shapes end closer than
    # the spacing or narrower than the least width. Each shape at such a
    # marker is dropped.
    smallest = 1.0 if tiles is None else min(min(width, height) for width, height in tiles)
    markers = shapes.space_check(um(spacing)).polygons()
    markers += shapes.width_check(um(smallest)).polygons()
    dropped = shapes.interacting(markers)
    shapes -= dropped

    present = density(layer)
    offered = shapes.area() / float(top.bbox().area())
    if present + offered > aim and offered > 0.0:
        shapes = thin(shapes, max(0.0, aim - present) / offered)
    added = shapes.area() / float(top.bbox().area())
    top.shapes(target).insert(shapes)
    print("density fill: %-9s drawn %5.1f%%, fill %5.1f%%, total %5.1f%%, %d shapes dropped, %4.0f s"
          % (name, 100 * present, 100 * added, 100 * (present + added), dropped.count(),
             time.time() - start), flush=True)


# Rectangular tiles from a list, for the layers whose filler has a fixed
# form. Each window is filled on its own, with the tiles aligned to each
# piece of free area, which packs far better than one grid for the die and
# runs faster. Windows give up half the spacing at their edges, so that
# tiles of neighbouring windows keep their distance too.
def tiled(area, target, name, spacing, tiles):
    tile_cells = []
    for width, height in tiles:
        tile = layout.create_cell("density_fill_%s_%gx%g" % (name, width, height))
        tile.shapes(target).insert(pya.Box(0, 0, um(width), um(height)))
        tile_cells.append((tile.cell_index(), width, height))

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
    shapes = pya.Region()
    shapes.insert(top.begin_shapes_rec(target))
    for index, width, height in tile_cells:
        layout.delete_cell(index)
    return shapes


# Metal filler may take any form between 1 um wide and 5 um across. The
# free area itself is the fill, cut by 0.5 um gaps into cells of at most
# 4.5 um, so that the fill follows the gaps between wires and pin stubs
# where tiles cannot. Dense logic leaves too little room for tiles to meet
# the 25% window minimum on Metal2. Open areas would fill to about 80%, over
# the 75% window maximum, so each window keeps its drawn metal and fill
# together under WINDOW_CAP, counted outside the SRAMs that take no fill.
def pieces(area, drawn, excluded, spacing):
    bounds = top.bbox()
    gap = um(spacing)
    cuts = pya.Region()
    for x in range(bounds.left, bounds.right + 1, um(METAL_CELL)):
        cuts.insert(pya.Box(x - gap // 2, bounds.bottom, x + gap - gap // 2, bounds.top))
    for y in range(bounds.bottom, bounds.top + 1, um(METAL_CELL)):
        cuts.insert(pya.Box(bounds.left, y - gap // 2, bounds.right, y + gap - gap // 2))
    cuts.merge()

    shapes = pya.Region()
    step = um(WINDOW)
    for x in range(bounds.left, bounds.right, step):
        for y in range(bounds.bottom, bounds.top, step):
            box = pya.Box(x, y, min(x + step, bounds.right), min(y + step, bounds.top))
            window = pya.Region(box)
            free = open_up(area & window, 1.0)
            if free.is_empty():
                continue
            found = open_up(free - (cuts & window), 1.0)
            room = WINDOW_CAP * (box.area() - (excluded & window).area()) - (drawn & window).merged().area()
            if found.area() > room:
                found = thin(found, max(0.0, room) / found.area())
            shapes += found
    return shapes.merged()


for entry in LAYERS:
    fill(*entry)

layout.write(output)
