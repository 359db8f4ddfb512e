#!/usr/bin/env python3
"""Each SRAM's clock advance in the route stage's report lies within its tolerance."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="the route stage's SRAM clock report")
parser.add_argument("--advance", type=float, required=True)
parser.add_argument("--tolerance", type=float, required=True)
args = parser.parse_args()

rows = []
with open(args.report) as report:
    header = report.readline().split()
    if header != ["sram", "registers", "sram", "advance"]:
        sys.exit(f"FAIL {args.report}: unexpected header {header}")
    # the table ends where the route stage's path reports begin
    for line in report:
        if line.startswith("Startpoint:"):
            break
        if not line.strip():
            continue
        match = re.fullmatch(r"(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line.strip())
        if not match:
            sys.exit(f"FAIL {args.report}: unparsed line {line.strip()}")
        rows.append((match.group(1).replace("\\", ""), float(match.group(4))))

if not rows:
    sys.exit(f"FAIL {args.report}: no SRAM")
failed = 0
for name, advance in rows:
    inside = abs(advance - args.advance) <= args.tolerance + 1e-9
    failed += not inside
    print(f"{'pass' if inside else 'FAIL'} {name} advance {advance:.3f} ns, {args.advance:.2f} +- {args.tolerance:.2f} ns")
print(f"{failed} failed")
sys.exit(1 if failed else 0)
