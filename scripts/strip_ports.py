#!/usr/bin/env python3
"""Writes a copy of a netlist whose top module has lost the named output ports, which become plain wires."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
module = re.search(r"^\s*module\s+\\?%s\b.*?^\s*endmodule\b" % re.escape(args.top), text, re.S | re.M)
if not module:
    sys.exit(f"no module {args.top} in {args.netlist}")

body = module.group(0)
header_end = body.index(";") + 1
header, rest = body[:header_end], body[header_end:]
for port in args.port:
    name = re.escape(port)
    # ANSI header: drop the whole declaration, then declare the wire in the body
    ansi = re.search(r"(,\s*)?\boutput\b[^,;()]*?\b%s\b" % name, header)
    if ansi:
        declaration = re.sub(r"^,\s*", "", ansi.group(0)).replace("output", "wire", 1)
        header = header[:ansi.start()] + header[ansi.end():]
        header = re.sub(r"\(\s*,", "(", header)
        rest = "\n  %s;%s" % (declaration.replace("logic", "").strip(), rest)
    else:
        header = re.sub(r"(,\s*)?\\?\b%s\b(\s*,)?" % name, lambda m: "," if m.group(1) and m.group(2) else "", header)
        rest = re.sub(r"\boutput\b(\s*(\[[^\]]*\])?\s*\\?%s\s*;)" % name, r"wire\1", rest)
sys.stdout.write(text[:module.start()] + header + rest + text[module.end():])
