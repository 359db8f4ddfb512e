"""How far an ECO moved the cells that it kept: same name and cell in both layouts, another location."""

import argparse
import fnmatch
import math

import def_sections

parser = argparse.ArgumentParser()
parser.add_argument("--frozen", required=True, help="DEF of the frozen database")
parser.add_argument("--eco", required=True, help="DEF of the ECO database")
parser.add_argument("--skip", action="append", default=["sg13g2_fill_*"], help="cells left out")
parser.add_argument("--row-um", type=float, default=3.78)
args = parser.parse_args()

units, _ = def_sections.header(args.frozen)
frozen = def_sections.components(args.frozen)
eco = def_sections.components(args.eco)

distances = []
for name, (master, _, x, y, _) in frozen.items():
    if name not in eco or any(fnmatch.fnmatch(master, pattern) for pattern in args.skip):
        continue
    eco_master, _, eco_x, eco_y, _ = eco[name]
    if eco_master != master or (eco_x, eco_y) == (x, y):
        continue
    distances.append(((abs(eco_x - x) + abs(eco_y - y)) / units, abs(eco_y - y) / units, name))
distances.sort()


def rank(fraction):
    return distances[max(0, math.ceil(fraction * len(distances)) - 1)]


if not distances:
    print(f"no moved cells between {args.frozen} and {args.eco}")
else:
    median, p95, largest = rank(0.5), rank(0.95), distances[-1]
    rows = sum(1 for _, dy, _ in distances if dy > 2 * args.row_um + 1e-6)
    print(f"moved cells {len(distances)}, distance |dx| + |dy| in um: median {median[0]:.2f}, "
          f"95th percentile {p95[0]:.2f}, largest {largest[0]:.2f} ({largest[2]})")
    print(f"moved more than two rows: {rows}")
