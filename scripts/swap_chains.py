#!/usr/bin/env python3
"""Writes a copy of a stitched netlist with the ends of two scan chains exchanged."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--first", type=int, default=0)
parser.add_argument("--second", type=int, default=1)
args = parser.parse_args()

text = open(args.netlist).read()
module = re.search(r"^\s*module\s+\\?%s\b.*?^\s*endmodule\b" % re.escape(args.top), text, re.S | re.M)
if not module:
    sys.exit(f"no module {args.top} in {args.netlist}")

body = module.group(0)
first = re.compile(r"\\?scan_out\s*\[\s*%d\s*\]" % args.first)
second = re.compile(r"\\?scan_out\s*\[\s*%d\s*\]" % args.second)
if not first.search(body) or not second.search(body):
    sys.exit(f"scan_out[{args.first}] or scan_out[{args.second}] is not driven in {args.top}")

# the placeholder keeps the first substitution out of the second
swapped = first.sub("SWAP_PLACEHOLDER", body)
swapped = second.sub(f"scan_out[{args.first}]", swapped)
swapped = swapped.replace("SWAP_PLACEHOLDER", f"scan_out[{args.second}]")
sys.stdout.write(text[:module.start()] + swapped + text[module.end():])
