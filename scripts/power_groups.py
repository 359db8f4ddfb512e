#!/usr/bin/env python3
"""Workload power of a signed-off configuration by group, from the sign-off
folder's report.json and power/instances.tsv, as a reStructuredText table."""

import argparse
import json
import os
import sys

MW = 1e3


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_groups(path):
    # the timer's register and clock lists, as sign-off printed them
    groups = {}
    if not os.path.exists(path):
        fail(f"{path} missing")
    with open(path) as log:
        for line in log:
            if line.startswith("GROUP "):
                parts = line.split(None, 2)
                if len(parts) != 3:
                    fail(f"{path}: unparsed line {line.strip()}")
                kind, name = parts[1], parts[2].strip()
                if groups.get(name) != "sequential":
                    groups[name] = kind
    if not groups:
        fail(f"{path} lists no group")
    return groups


def read_instances(path):
    rows = []
    if not os.path.exists(path):
        fail(f"{path} missing")
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line")
            try:
                values = [float(value) * MW for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed number")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"{path} has no instance")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off output folder of one configuration")
    parser.add_argument("--partition", action="append", default=[],
                        help="cell=folder: a hardened block's own sign-off folder")
    arguments = parser.parse_args()

    report_path = os.path.join(arguments.folder, "report.json")
    if not os.path.exists(report_path):
        fail(f"{report_path} missing")
    with open(report_path) as report:
        figures = json.load(report).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{report_path} has no power_mw")
    groups = read_groups(os.path.join(arguments.folder, "power", "clocks.log"))
    rows = read_instances(os.path.join(arguments.folder, "power", "instances.tsv"))

    partitions = {}
    for entry in arguments.partition:
        cell, folder = entry.split("=", 1)
        with open(os.path.join(folder, "report.json")) as report:
            partitions[cell] = json.load(report)["figures"]["power_mw"]

    totals = {}
    counts = {}
    leakage = 0.0
    for name, cell, internal, switching, leak, total in rows:
        leakage += leak
        if cell in partitions:
            group = f"partition {name} ({cell})"
            total = partitions[cell]
        elif cell.startswith("RM_IHPSG13"):
            group = f"SRAM {name.replace('.u_macro', '')}"
        elif groups.get(name) == "clock":
            group = f"clock tree, {cell.replace('sg13g2_', '')}"
        elif groups.get(name) == "sequential":
            group = "registers"
        else:
            group = "combinational"
        totals[group] = totals.get(group, 0.0) + total
        counts[group] = counts.get(group, 0) + 1

    summed = sum(totals.values())
    if abs(summed - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        fail(f"groups add up to {summed:.2f} mW, sign-off's power_mw is {figures['power_mw']:.2f} mW")

    width = max(len(group) for group in totals) + 2
    rule = f"{'=' * width}  {'=' * 9}  {'=' * 9}  {'=' * 6}"
    print(rule)
    print(f"{'group':<{width}}  {'instances':>9}  {'mW':>9}  {'share':>6}")
    print(rule)
    for group in sorted(totals, key=lambda key: -totals[key]):
        print(f"{group:<{width}}  {counts[group]:>9}  {totals[group]:>9.2f}  {100 * totals[group] / summed:>5.1f}%")
    print(f"{'leakage, within the above':<{width}}  {'':>9}  {leakage:>9.3f}  {'':>6}")
    print(f"{'total':<{width}}  {len(rows):>9}  {summed:>9.2f}  {'':>6}")
    print(rule)
    print(f"sign-off power_mw {figures['power_mw']:.2f}")


if __name__ == "__main__":
    main()
