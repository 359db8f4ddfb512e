"""Pins of a layout against a pin order file, or a pin order file written from a layout.

A line of the file holds an edge, a layer, the first pin's offset from the
south-west corner along that edge (um), the pitch (um) and the pins in order,
with a bus range written as name[first:last].
"""

import argparse
import re
import sys

import def_sections

EDGES = ("south", "north", "west", "east")
RANGE = re.compile(r"^(\w+)\[(\d+):(\d+)\]$")
BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def expand(names):
    for name in names:
        match = RANGE.match(name)
        if match is None:
            yield name
            continue
        base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
        step = 1 if last >= first else -1
        for bit in range(first, last + step, step):
            yield f"{base}[{bit}]"


def read_order(path, units):
    """name -> (edge, layer, offset in database units)"""
    order = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            edge, layer, first, pitch, *names = text.split()
            if edge not in EDGES or not names:
                raise ValueError(f"{path}:{number}: no edge or no pins")
            for index, name in enumerate(expand(names)):
                if name in order:
                    raise ValueError(f"{path}:{number}: {name} given twice")
                order[name] = (edge, layer, round((float(first) + index * float(pitch)) * units))
    return order


def placed(def_file):
    """name -> (edge, layer, offset in database units) of the layout's signal pins"""
    units, (_, _, width, height) = def_sections.header(def_file)
    found = {}
    for name, pin in def_sections.pins(def_file).items():
        if pin is None:
            found[name] = None
            continue
        layer, _, _, x, y, _ = pin
        near = units
        if y <= near:
            found[name] = ("south", layer, x)
        elif y >= height - near:
            found[name] = ("north", layer, x)
        elif x <= near:
            found[name] = ("west", layer, y)
        elif x >= width - near:
            found[name] = ("east", layer, y)
        else:
            found[name] = ("inside", layer, x)
    return units, found


def check(args):
    units, found = placed(args.def_file)
    order = read_order(args.order, units)
    faults = []
    for name in sorted(set(order) | set(found)):
        if name not in found:
            faults.append(f"{name}: in the pin order, not in the layout")
        elif name not in order:
            faults.append(f"{name}: in the layout, not in the pin order")
        elif found[name] is None:
            faults.append(f"{name}: not placed with one shape")
        elif found[name] != order[name]:
            edge, layer, offset = found[name]
            want_edge, want_layer, want_offset = order[name]
            faults.append(f"{name}: {edge} {layer} {offset / units:.2f}, wanted {want_edge} {want_layer} "
                          f"{want_offset / units:.2f}")
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    print(f"{'FAIL' if faults else 'pass'} {len(order) - len(faults)} of {len(order)} pins of {args.def_file} "
          f"as in {args.order}")
    return 1 if faults or not order else 0


def microns(value, units):
    text = f"{value / units:.3f}"
    return text[:-1] if text.endswith("0") else text


def write(args):
    units, found = placed(args.def_file)
    with open(args.def_file) as lines:
        design = next((line.split()[1] for line in lines if line.startswith("DESIGN ")), "the design")
    missing = [name for name, pin in found.items() if pin is None or pin[0] == "inside"]
    if missing:
        print(f"FAIL pins off the edges: {' '.join(sorted(missing))}")
        return 1

    # runs at one pitch of the pins of one edge, layer and port prefix, with bus bits in a row joined into ranges
    rows = []
    for edge in EDGES:
        pins = sorted((name.split("_")[0], layer, offset, name)
                      for name, (pin_edge, layer, offset) in found.items() if pin_edge == edge)
        for prefix, layer, offset, name in pins:
            row = rows[-1] if rows else None
            if row and (row["edge"], row["prefix"], row["layer"]) == (edge, prefix, layer) and \
                    offset - row["offsets"][-1] == (row["offsets"][1] - row["offsets"][0] if len(row["offsets"]) > 1
                                                    else min(offset - row["offsets"][-1], 20 * units)):
                row["offsets"].append(offset)
                row["names"].append(name)
            else:
                rows.append({"edge": edge, "prefix": prefix, "layer": layer, "offsets": [offset], "names": [name]})
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["offsets"][0]))

    with open(args.order, "w") as out:
        out.write(f"# written by scripts/pin_order.py write from the layout of {design}\n")
        out.write("# edge, layer, first pin from the south-west corner (um), pitch (um), pins in order\n")
        for row in rows:
            offsets = row["offsets"]
            pitch = offsets[1] - offsets[0] if len(offsets) > 1 else 0
            words = []
            for name in row["names"]:
                bit = BIT.match(name)
                last = RANGE.match(words[-1]) or BIT.match(words[-1]) if words else None
                if bit and last and last.group(1) == bit.group(1) and int(last.groups()[-1]) + 1 == int(bit.group(2)):
                    words[-1] = f"{bit.group(1)}[{last.group(2)}:{bit.group(2)}]"
                else:
                    words.append(name)
            out.write(f"{row['edge']} {row['layer']} {microns(offsets[0], units)} {microns(pitch, units)} {' '.join(words)}\n")
    print(f"{len(found)} pins in {len(rows)} rows written to {args.order}")
    return 0


parser = argparse.ArgumentParser()
parser.add_argument("action", choices=("check", "write"))
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--order", required=True)
args = parser.parse_args()
sys.exit(check(args) if args.action == "check" else write(args))
