#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

FACTOR = 1.12
SCALED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
BANNED_CELLS = ["sg13g2_mux4_1", "sg13g2_a21oi_1", "sg13g2_a22oi_1", "sg13g2_a221oi_1", "sg13g2_o21ai_1",
                "sg13g2_buf_16", "sg13g2_inv_16"]
TECH_LEF = "lef/sg13g2_tech.lef"
RCX_RULES = "IHP_rcx_patterns.rules"
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


def scale(text):
    value = float(text) * FACTOR
    return f"{value:.6G}" if "E" in text else f"{value:.6g}"


def routing_layers(lef_text):
    return [match.group(1) for match in re.finditer(r"^LAYER (\S+)\s*\n\s*TYPE\s+ROUTING", lef_text, re.M)]


def layer_widths(lef_text):
    widths = {}
    for match in re.finditer(r"^LAYER (\S+)(.*?)^END \1", lef_text, re.M | re.S):
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(2), re.M)
        if width:
            widths[match.group(1)] = float(width.group(1))
    return widths


# technology LEF: both capacitance statements of each scaled layer
def lef_lines(lef_text):
    layer = None
    for line in lef_text.splitlines(keepends=True):
        start = re.match(r"^LAYER (\S+)", line)
        if start:
            layer = start.group(1)
        elif re.match(r"^END ", line):
            layer = None
        scaled = layer in SCALED_LAYERS and re.match(r"^\s*(CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s", line)
        yield line, bool(scaled)


# Extraction rules number the routing layers from one and give each table row
# as distance, coupling, fringe and resistance. Resistance tables and columns stay.
def rule_lines(rules_text, scaled_numbers):
    table = None
    for line in rules_text.splitlines(keepends=True):
        header = re.match(r"^Metal (\d+) (\w+)", line)
        if header:
            table = (int(header.group(1)), header.group(2))
            yield line, []
            continue
        if line.startswith("END DIST") or not line.strip():
            yield line, []
            continue
        fields = line.split()
        is_row = table and len(fields) == 4 and all(NUMBER.fullmatch(field) for field in fields)
        if is_row and table[0] in scaled_numbers and table[1] != "RESOVER":
            yield line, [1, 2]
        else:
            yield line, []


# the rules' layers follow the LEF's routing layers in order, and their widths must agree
def rule_layer_numbers(lef_text, rules_text):
    layers = routing_layers(lef_text)
    widths = layer_widths(lef_text)
    numbers = []
    for match in re.finditer(r"^Metal (\d+) RESOVER\nWIDTH Table \d+ entries:\s+([\d.]+)", rules_text, re.M):
        number, width = int(match.group(1)), float(match.group(2))
        name = layers[number - 1]
        if abs(widths[name] - width) > 1e-6:
            sys.exit(f"rules layer {number} is {width} um wide, {name} of the LEF {widths[name]} um")
        if name in SCALED_LAYERS:
            numbers.append(number)
    return sorted(set(numbers))


def replace_columns(line, columns):
    fields = line.split()
    for column in columns:
        fields[column] = scale(fields[column]) if float(fields[column]) != 0.0 else fields[column]
    return " ".join(fields) + "\n"


def updated_lef(lef_text):
    out = []
    for line, scaled in lef_lines(lef_text):
        if scaled:
            line = re.sub(r"(\S+)(\s+;)", lambda match: scale(match.group(1)) + match.group(2), line, count=1)
        out.append(line)
    return "".join(out)


def updated_rules(rules_text, numbers):
    return "".join(replace_columns(line, columns) if columns else line for line, columns in rule_lines(rules_text, numbers))


def write(platform, out):
    target = out / platform.name
    target.mkdir(parents=True, exist_ok=True)
    (target / "lef").mkdir(exist_ok=True)

    # every other file of the platform is linked, so the copy stays small
    for entry in platform.iterdir():
        if entry.name in ("lef", RCX_RULES):
            continue
        link = target / entry.name
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(entry)
    for entry in (platform / "lef").iterdir():
        link = target / "lef" / entry.name
        if link.is_symlink() or link.exists():
            link.unlink()
        if entry.name != Path(TECH_LEF).name:
            link.symlink_to(entry)

    lef_text = (platform / TECH_LEF).read_text()
    rules_text = (platform / RCX_RULES).read_text()
    numbers = rule_layer_numbers(lef_text, rules_text)
    (target / TECH_LEF).write_text(updated_lef(lef_text))
    (target / RCX_RULES).write_text(updated_rules(rules_text, numbers))
    (out / "banned_cells.txt").write_text("\n".join(BANNED_CELLS) + "\n")
    print(f"wrote {target / TECH_LEF}, {target / RCX_RULES} and {out / 'banned_cells.txt'}")
    print(f"rules layers scaled: {', '.join(map(str, numbers))}")


# check: every number that the update names is 1.12 times the original, all else is unchanged
def compare(name, original_lines, updated_text, failures):
    updated_lines = updated_text.splitlines(keepends=True)
    if len(updated_lines) != len(original_lines):
        failures.append(f"{name}: {len(updated_lines)} lines, the original has {len(original_lines)}")
        return 0
    scaled_count = 0
    for number, ((line, columns), new) in enumerate(zip(original_lines, updated_lines), 1):
        old_fields, new_fields = line.split(), new.split()
        if len(old_fields) != len(new_fields):
            failures.append(f"{name}:{number}: fields differ: {new.strip()}")
            continue
        for index, (old, fresh) in enumerate(zip(old_fields, new_fields)):
            if index in columns and float(old) != 0.0:
                ratio = float(fresh) / float(old) if NUMBER.fullmatch(fresh) else 0.0
                if abs(ratio - FACTOR) > 1e-5:
                    failures.append(f"{name}:{number}: {fresh} is {ratio:.5f} times {old}, wanted {FACTOR}")
                scaled_count += 1
            elif old != fresh:
                failures.append(f"{name}:{number}: {old} changed to {fresh}")
    return scaled_count


def check(platform, out):
    failures = []
    target = out / platform.name
    lef_text = (platform / TECH_LEF).read_text()
    rules_text = (platform / RCX_RULES).read_text()
    numbers = rule_layer_numbers(lef_text, rules_text)

    lef_original = []
    for line, scaled in lef_lines(lef_text):
        columns = [len(line.split()) - 2] if scaled else []
        lef_original.append((line, columns))
    lef_scaled = compare(TECH_LEF, lef_original, (target / TECH_LEF).read_text(), failures)
    print(f"{TECH_LEF}: {lef_scaled} capacitances scaled, of {2 * len(SCALED_LAYERS)} wanted")
    if lef_scaled != 2 * len(SCALED_LAYERS):
        failures.append(f"{TECH_LEF}: {lef_scaled} capacitances scaled, {2 * len(SCALED_LAYERS)} wanted")

    rules_original = list(rule_lines(rules_text, numbers))
    rules_scaled = compare(RCX_RULES, rules_original, (target / RCX_RULES).read_text(), failures)
    print(f"{RCX_RULES}: {rules_scaled} capacitances scaled in layers {', '.join(map(str, numbers))}")
    if numbers != [1, 2, 3, 4, 5] or rules_scaled == 0:
        failures.append(f"{RCX_RULES}: layers {numbers} scaled, wanted 1 to 5")

    for entry in target.rglob("*"):
        if entry.is_symlink() and not entry.resolve().is_relative_to(platform.resolve()):
            failures.append(f"{entry} links outside the platform")

    banned = (out / "banned_cells.txt").read_text().split()
    if sorted(banned) != sorted(BANNED_CELLS):
        failures.append(f"banned cells {' '.join(banned)}, wanted {' '.join(BANNED_CELLS)}")

    for failure in failures[:40]:
        print("FAIL " + failure)
    print(f"{len(failures)} differences from the update")
    return 1 if failures else 0


parser = argparse.ArgumentParser()
parser.add_argument("action", choices=["write", "check"])
parser.add_argument("--platform", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2")
parser.add_argument("--out", type=Path, default=Path("build/kit_eco"))
args = parser.parse_args()

if args.action == "write":
    write(args.platform, args.out)
else:
    sys.exit(check(args.platform, args.out))
