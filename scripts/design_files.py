#!/usr/bin/env python3
"""Prints the RTL files of a design description, one a line, for a simulator's -f."""

import json
import sys

design = json.load(open(sys.argv[1]))
for folder in design.get("inc") or []:
    print(f"+incdir+{folder}")
for name in design["files"]:
    print(name)
