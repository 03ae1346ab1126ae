# ---------------------------------------------------------------------------
# views_readback.py    Hand-off GDS read back in KLayout
# ---------------------------------------------------------------------------

import re
import sys

import pya

DESIGN = "barbel_rfc"
FILL_DATATYPE = 22


def fail(message):
    print(f"readback: {message}")
    sys.exit(1)


# macro sizes of the LEF views
sizes = {}
for lef in lefs.split():
    with open(lef) as source:
        macro = None
        for line in source:
            if found := re.match(r"MACRO (\S+)", line):
                macro = found.group(1)
            elif macro and (found := re.match(r"\s*SIZE (\S+) BY (\S+) ;", line)):
                sizes[macro] = (float(found.group(1)), float(found.group(2)))

# die and SRAM placements of the final DEF
ORIENTATIONS = {"N": (False, 0), "S": (False, 180), "FS": (True, 0), "FN": (True, 180)}
units = None
die = None
srams = {}
with open(final_def) as source:
    in_components = False
    for line in source:
        if units is None and (found := re.match(r"UNITS DISTANCE MICRONS (\d+)", line)):
            units = int(found.group(1))
        elif die is None and (found := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)):
            die = [int(value) / units for value in found.groups()]
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and (found := re.match(r"\s*- \S+ (RM_\S+) \+ \w+ \( (-?\d+) (-?\d+) \) (\w+)", line)):
            master, x, y, orientation = found.groups()
            if orientation not in ORIENTATIONS:
                fail(f"{master} at ({x} {y}) has orientation {orientation}")
            srams.setdefault(master, []).append((int(x) / units, int(y) / units, ORIENTATIONS[orientation]))
if die is None or not srams:
    fail(f"{final_def} gives no die or no SRAM")
if missing := set(srams) - set(sizes):
    fail(f"no LEF size for {sorted(missing)}")

layout = pya.Layout()
layout.read(gds)
print(f"readback: {gds} read, database unit {layout.dbu} um, {layout.cells()} cells")

# top cell and its outline
tops = [cell.name for cell in layout.top_cells()]
if tops != [DESIGN]:
    fail(f"top cells {tops}, not {DESIGN} alone")
top = layout.top_cell()
box = top.dbbox()
outline = [box.left, box.bottom, box.right, box.top]
print("readback: top cell {}, bounding box ({:.3f} {:.3f}) ({:.3f} {:.3f}) um, die ({:.3f} {:.3f}) ({:.3f} {:.3f}) um"
      .format(DESIGN, *outline, *die))
if any(abs(a - b) > layout.dbu / 2 for a, b in zip(outline, die)):
    fail("the bounding box differs from the die")

# fill in the top cell
fill = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == FILL_DATATYPE:
        count = top.shapes(index).size()
        if count:
            fill[f"{info.layer}/{info.datatype}"] = count
if not fill:
    fail(f"no shape on datatype {FILL_DATATYPE} in the top cell")
print("readback: fill shapes by layer: " + ", ".join(f"{key} {count}" for key, count in fill.items()))

# SRAM instances against the DEF, by the LEF outline that the DEF places
placed = {}
for instance in top.each_inst():
    master = instance.cell.name
    if master in srams:
        trans = instance.dcplx_trans
        outline = trans * pya.DBox(0, 0, *sizes[master])
        placed.setdefault(master, []).append(
            (round(outline.left, 3), round(outline.bottom, 3), (trans.is_mirror(), round(trans.angle) % 360)))
for master in sorted(set(placed) | set(srams)):
    found = sorted(placed.get(master, []))
    wanted = sorted((round(x, 3), round(y, 3), orientation) for x, y, orientation in srams[master])
    print(f"readback: {master}: {len(found)} instances in the GDS, {len(wanted)} in the DEF")
    if found != wanted:
        fail(f"{master} instances differ from the DEF, first missing {sorted(set(wanted) - set(found))[:1]}")
count = sum(len(places) for places in srams.values())
print(f"readback: all {count} SRAMs sit where the DEF places them, in its orientation")

print("READBACK gds PASS")
