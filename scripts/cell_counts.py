#!/usr/bin/env python3
"""Cells of a level as synthesized and as placed, for the size tables.

Reads the synthesized netlist and a finished DEF. Placed standard cells are
all cells of the library but fill, decap, tap and the spare pool, so they
include the clock tree, the repairs, the port buffers and antenna diodes.
"""

import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("--synth", required=True, help="synthesized netlist")
parser.add_argument("--def", dest="def_file", required=True, help="finished layout")
parser.add_argument("--lef", required=True, help="standard-cell LEF, for the areas")
parser.add_argument("--spare-prefix", default="spare_")
args = parser.parse_args()

areas = {}
name = None
for line in open(args.lef):
    found = re.match(r"MACRO (\S+)", line)
    if found:
        name = found.group(1)
    found = re.match(r"\s*SIZE (\S+) BY (\S+)", line)
    if found and name:
        areas[name] = float(found.group(1)) * float(found.group(2))

synthesized = Counter(re.findall(r"^\s*(sg13g2_\w+)\s", open(args.synth).read(), re.M))

placed = Counter()
placed_area = Counter()
in_components = False
for line in open(args.def_file):
    if line.startswith("COMPONENTS"):
        in_components = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    found = re.match(r"\s+- (\S+) (\S+)", line) if in_components else None
    if not found:
        continue
    instance, master = found.groups()
    if master not in areas:
        continue
    if instance.startswith(args.spare_prefix):
        kind = "spare pool"
    elif re.match(r"sg13g2_fill_", master):
        kind = "fill"
    elif re.match(r"sg13g2_decap_", master):
        kind = "decap"
    elif re.match(r"sg13g2_tap", master):
        kind = "tap"
    else:
        kind = "standard cells"
    placed[kind] += 1
    placed_area[kind] += areas[master]

if not synthesized or not placed["standard cells"]:
    sys.exit("cell_counts: no cells read")
print(f"synthesized {sum(synthesized.values())} cells, {sum(areas[m] * n for m, n in synthesized.items() if m in areas):.0f} um2")
for kind in ("standard cells", "spare pool", "tap", "fill", "decap"):
    print(f"placed {kind} {placed[kind]} cells, {placed_area[kind]:.0f} um2")
