#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_split.py    Power of one window by unit and kind
# ---------------------------------------------------------------------------
"""Splits the power check's instance table by unit and by kind.

power_split.py INSTANCES.tsv [INSTANCES.tsv ...]

Registers, clock gates and macros keep their unit's name in the flat
netlist, so they are split by unit. Combinational cells and buffers lose
it, so they are split only by kind: clock tree (the tree's buffers and the
SRAM clock branch), hold and repair buffers, and other logic. Each table
gives mW, with one column a file.
"""
import csv
import re
import sys
from collections import defaultdict

REGISTER = re.compile(r"^sg13g2_s?df|^sg13g2_dl")
GATE = re.compile(r"^sg13g2_s?lgcp")
MACRO = re.compile(r"^RM_IHPSG13")
CLOCK = re.compile(r"^(clkbuf|clkload|sram_clock|cts)", re.I)
HOLD = re.compile(r"^(hold|rebuffer|split|fanout|input|output|wire|max_length|place|repair|eco)", re.I)
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAP|ANTENNA|PHY|spare)", re.I)


def unit_of(instance):
    parts = instance.split(".")
    if len(parts) == 1:
        return None
    head = re.sub(r"\[\d+\]", "[*]", parts[0])
    if head.startswith("g_") and len(parts) > 2:
        return head + "." + re.sub(r"\[\d+\]", "[*]", parts[1])
    return head


def split(path):
    by_unit = defaultdict(float)
    by_kind = defaultdict(float)
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            milliwatts = float(row["total_w"]) * 1e3
            cell = row["cell"]
            name = row["instance"]
            if MACRO.match(cell):
                kind = "SRAM macros"
            elif GATE.match(cell):
                kind = "clock gates"
            elif REGISTER.match(cell):
                kind = "registers"
            elif CLOCK.match(name):
                kind = "clock tree buffers"
            elif PHYSICAL.match(name):
                kind = "decap, fill, taps and spares"
            elif HOLD.match(name):
                kind = "repair and hold buffers"
            else:
                kind = "other logic"
            by_kind[kind] += milliwatts
            if kind in ("SRAM macros", "clock gates", "registers"):
                unit = unit_of(name) or "(top)"
                by_unit[f"{kind}: {unit}"] += milliwatts
    return by_unit, by_kind


def main(paths):
    if not paths:
        print(__doc__)
        return 2
    tables = [split(path) for path in paths]
    for index, title in ((1, "kind"), (0, "unit")):
        keys = sorted({key for table in tables for key in table[index]},
                      key=lambda key: -max(table[index].get(key, 0.0) for table in tables))
        print(f"by {title}")
        for key in keys:
            print(f"  {key:<48}" + "".join(f"{table[index].get(key, 0.0):>10.2f}" for table in tables))
        print(f"  {'total':<48}" + "".join(f"{sum(table[index].values()):>10.2f}" for table in tables))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
