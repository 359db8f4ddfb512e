#!/usr/bin/env python3
"""Cell area of the synthesized partition by unit.

Registers and clock gates belong to a unit by instance name. A
combinational cell belongs to the registers, clock gates, macros and output
ports that its output reaches first through other combinational cells, and
its area is split evenly among the units of those endpoints.
"""

import argparse
import re
import sys
from collections import defaultdict

LANE = r"g_lane\[(\d)\]\.g_active\.u_lane\."

# first match wins: pattern on the instance name, unit, part
RULES = [
    (LANE + r"u_projector\.u_product_", "projector multiplies", None),
    (LANE + r"u_projector\.", "projector", None),
    (LANE + r"u_queue\.absent", "sent record", None),
    (LANE + r"u_queue\.", "queue", None),
    (LANE + r"u_(sums|grad|hist)_ram\.", "SRAM wrappers", "macros"),
    (LANE + r"(sums|grad|hist)_read", "SRAM wrappers", "read registers"),
    (LANE + r"(sweeping|sweep_address)", "SRAM wrappers", "reset sweep"),
    (LANE + r"sums\[", "demodulator", "sums"),
    (LANE + r"(mean|d)_[iq]\[", "demodulator", "mean and difference"),
    (LANE + r"mean_\d+", "demodulator", "mean carried"),
    (LANE + r"db_3\[", "gradient estimator", "average"),
    (LANE + r"db_\d+", "gradient estimator", "new gradient carried"),
    (LANE + r"acc_(4|6|8|10)\[", "tracker", "accumulator carried"),
    (LANE + r"control_(5|7|9|11)\[", "tracker", "control carried"),
    (LANE + r"control_3\[", "tracker", "rules, issue, stream"),
    (LANE + r"tone_(3|5|7|9|11|13)\[", "slot control", "tone carried"),
    (LANE + r"(slot_phase|slot_tone|aligned|resync_hold|slot_valid|end_valid|u_gate_)",
     "slot control", "tone count, valids, gates"),
    (LANE + r"(df_hit|df_read|df_write_done)", "tracker", "ring access"),
    (LANE, "tracker", "rules, issue, stream"),
    (r"u_demodulator\.d_[iq]\[", "demodulator", "mean and difference"),
    (r"u_demodulator\.", "demodulator", "sums"),
    (r"u_tracker_datapath\.shift\[", "projector", None),
    (r"u_tracker_datapath\.tone_13\[", "slot control", "tone carried"),
    (r"u_tracker_datapath\.(grad_update|grad_unseed|minus|credit|project)_11", "tracker", "control carried"),
    (r"u_tracker_datapath\.", "tracker", "rules, issue, stream"),
    (r"u_normalizer\.(u_square_|g_square)", "normalizer squares", None),
    (r"u_normalizer\.", "normalizer", None),
    (r"u_link\.", "link", None),
    (r"u_ring_node\.", "ring node", None),
    (r"", "port registers", None),
]
RULES = [(re.compile(pattern), unit, part) for pattern, unit, part in RULES]

OUTPUT_PORT_UNIT = "port registers"


def read_liberty(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    name = found.group(1)
                    cells[name] = {"area": 0.0, "outputs": set(), "sequential": False}
                    continue
                if name is None:
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cells[name]["area"] == 0.0:
                    cells[name]["area"] = float(found.group(1))
                found = re.match(r"\s*(ff|latch|ff_bank|latch_bank|clock_gating_integrated_cell|statetable)\b", line)
                if found:
                    cells[name]["sequential"] = True
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(2)
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and pin is not None and found.group(1) == "output":
                    cells[name]["outputs"].add(pin)
    return cells


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    nets = []
    for item in re.findall(r"\\\S+\s|[^\s,]+", text):
        nets.append(item.strip())
    return nets


def read_netlist(path):
    instances = []
    outputs = set()
    with open(path) as handle:
        body = handle.read()
    for found in re.finditer(r"^\s*output\s+(\[\d+:\d+\]\s*)?([\w$\\\[\].]+)\s*;", body, re.M):
        width, port = found.groups()
        if width:
            high, low = (int(value) for value in re.findall(r"\d+", width))
            for index in range(min(high, low), max(high, low) + 1):
                outputs.add(f"{port}[{index}]")
        else:
            outputs.add(port)
    instance = re.compile(r"^ {2}(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\n\s*\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\((.*?)\)\s*(,|$)", re.S)
    for found in instance.finditer(body):
        cell, name, pins = found.group(1), found.group(2).strip(), found.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin in connection.finditer(pins):
            connections[pin.group(1)] = split_nets(pin.group(2))
        instances.append((cell, name.lstrip("\\"), connections))
    return instances, outputs


def unit_of(name):
    for pattern, unit, part in RULES:
        found = pattern.match(name)
        if found:
            lane = None
            if pattern.pattern.startswith(LANE):
                lane = int(found.group(1))
            return lane, unit, part
    raise ValueError(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--parts", action="store_true", help="list the parts of the lane units")
    parser.add_argument("--macros", default="", help="cells without a Liberty area, by name")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    instances, outputs = read_netlist(arguments.netlist)
    macro_cells = set(arguments.macros.split())
    unknown = {cell for cell, name, connections in instances if cell not in library and cell not in macro_cells}
    if not instances or unknown:
        sys.exit(f"area_by_unit: no cells read, or cells without an area: {sorted(unknown)}")

    # macro outputs are not loads; their inputs are endpoints
    loads = defaultdict(list)
    for index, (cell, name, connections) in enumerate(instances):
        outputs_of_cell = library.get(cell, {}).get("outputs", set())
        for pin, nets in connections.items():
            if pin in outputs_of_cell or (cell not in library and pin.endswith("DOUT")):
                continue
            for net in nets:
                loads[net].append(index)

    def is_endpoint(index):
        cell = instances[index][0]
        return cell not in library or library[cell]["sequential"]

    keys = {}
    key_list = []

    def key_of(index):
        lane, unit, part = unit_of(instances[index][1])
        if instances[index][0] not in library:
            part = "macros"
        key = (lane, unit, part)
        if key not in keys:
            keys[key] = len(key_list)
            key_list.append(key)
        return keys[key]

    port_key = (None, OUTPUT_PORT_UNIT, None)
    keys[port_key] = 0
    key_list.append(port_key)

    # endpoint sets of the combinational cells, by a depth-first walk over loads
    reach = {}
    sys.setrecursionlimit(100000)

    def walk(index):
        if index in reach:
            return reach[index]
        reach[index] = frozenset()
        found = set()
        cell, name, connections = instances[index]
        for pin in library[cell]["outputs"]:
            for net in connections.get(pin, []):
                if net in outputs:
                    found.add(keys[port_key])
                for load in loads.get(net, []):
                    if is_endpoint(load):
                        found.add(key_of(load))
                    else:
                        found |= walk(load)
        reach[index] = frozenset(found)
        return reach[index]

    sequential = defaultdict(float)
    combinational = defaultdict(float)
    flops = defaultdict(int)
    unreached = 0.0
    for index, (cell, name, connections) in enumerate(instances):
        if cell not in library:
            continue
        area = library[cell]["area"]
        if is_endpoint(index):
            key = key_of(index)
            sequential[key] += area
            if "ff" in cell or "df" in cell:
                flops[key] += 1
            continue
        endpoints = walk(index)
        if not endpoints:
            unreached += area
            continue
        for key in endpoints:
            combinational[key] += area / len(endpoints)

    rows = defaultdict(lambda: [0, 0.0, 0.0])
    for key in set(sequential) | set(combinational) | set(flops):
        lane, unit, part = key_list[key]
        label = unit if not arguments.parts or part is None else f"{unit}: {part}"
        name = label if lane is None else f"lane {lane} {label}"
        rows[name][0] += flops[key]
        rows[name][1] += sequential[key]
        rows[name][2] += combinational[key]

    total = [0, 0.0, 0.0]
    print(f"{'unit':48s} {'flops':>6s} {'registers':>10s} {'logic':>10s} {'total':>10s}")
    for name in sorted(rows, key=lambda row: (not row.startswith("lane"), row)):
        count, registers, logic = rows[name]
        total = [total[0] + count, total[1] + registers, total[2] + logic]
        print(f"{name:48s} {count:6d} {registers:10.0f} {logic:10.0f} {registers + logic:10.0f}")
    print(f"{'unreached logic':48s} {'':6s} {'':10s} {unreached:10.0f} {unreached:10.0f}")
    print(f"{'partition':48s} {total[0]:6d} {total[1]:10.0f} {total[2] + unreached:10.0f} "
          f"{total[1] + total[2] + unreached:10.0f}")


if __name__ == "__main__":
    main()
