"""Every macro of an ECO layout where the frozen layout has it: same location, orientation and placement status."""

import argparse
import re
import sys

import def_sections

parser = argparse.ArgumentParser()
parser.add_argument("--frozen", required=True, help="DEF of the frozen database")
parser.add_argument("--eco", required=True, help="DEF of the ECO database")
parser.add_argument("--lef", action="append", required=True, help="LEF of a macro, or of several")
parser.add_argument("--count", type=int, required=True, help="macros that the level holds")
args = parser.parse_args()

# masters of class BLOCK
blocks = set()
for lef in args.lef:
    with open(lef) as text:
        blocks.update(re.findall(r"^MACRO\s+(\S+)\s.*?^\s*CLASS\s+BLOCK\b", text.read(), re.M | re.S))
if not blocks:
    print("FAIL no macro of class BLOCK in " + " ".join(args.lef))
    sys.exit(1)

frozen = {name: cell for name, cell in def_sections.components(args.frozen).items() if cell[0] in blocks}
eco = {name: cell for name, cell in def_sections.components(args.eco).items() if cell[0] in blocks}
units, _ = def_sections.header(args.frozen)

faults = []
for name in sorted(set(frozen) | set(eco)):
    if name not in eco:
        faults.append(f"{name}: missing from the ECO layout")
        continue
    if name not in frozen:
        faults.append(f"{name}: not in the frozen layout")
        continue
    master, status, x, y, orientation = eco[name]
    frozen_master, frozen_status, frozen_x, frozen_y, frozen_orientation = frozen[name]
    if master != frozen_master:
        faults.append(f"{name}: master {master}, frozen {frozen_master}")
    if (x, y) != (frozen_x, frozen_y):
        faults.append(f"{name}: location ({x / units:.3f}, {y / units:.3f}), frozen ({frozen_x / units:.3f}, "
                      f"{frozen_y / units:.3f})")
    if orientation != frozen_orientation:
        faults.append(f"{name}: orientation {orientation}, frozen {frozen_orientation}")
    if status != frozen_status:
        faults.append(f"{name}: status {status}, frozen {frozen_status}")
if len(frozen) != args.count:
    faults.append(f"{len(frozen)} macros in the frozen layout, {args.count} expected")

for name in sorted(frozen):
    master, status, x, y, orientation = frozen[name]
    print(f"  {name:28s} {master:32s} {status:6s} ({x / units:.3f}, {y / units:.3f}) {orientation}")
for fault in faults:
    print(f"FAIL {fault}")
print(f"{'FAIL' if faults else 'pass'} {len(eco)} macros of {args.eco} against {len(frozen)} of {args.frozen}")
sys.exit(1 if faults else 0)
