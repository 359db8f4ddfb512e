#!/usr/bin/env python3
"""Traces of the top's ports in the testbench runs of two RTL copies, and their comparison edge by edge."""

import argparse
import json
import os
import re
import sys


class Refused(Exception):
    pass


def read_design(path):
    design = json.load(open(path))
    bench = design.get("bench") or {}
    if not design.get("top") or not design.get("files") or not bench.get("files") or not bench.get("plusargs"):
        raise Refused(f"{path}: top, files, bench files or bench plusargs missing")
    return design


def run_name(plusargs):
    match = re.search(r"\+test=(\S+)", plusargs)
    if not match:
        raise Refused(f"no +test= in bench plusargs '{plusargs}'")
    return match.group(1)


def bench_runs(design):
    runs = {}
    for plusargs in design["bench"]["plusargs"]:
        name = run_name(plusargs)
        if name in runs:
            raise Refused(f"run {name} is listed twice")
        runs[name] = plusargs
    return runs


def moved(path, source_from, source_to):
    """A path of the design's source copy, taken to the same file in another copy."""
    prefix = source_from.rstrip("/") + "/"
    if not path.startswith(prefix):
        raise Refused(f"{path} is not in {source_from}")
    target = os.path.join(source_to, path[len(prefix):])
    if not os.path.isfile(target):
        raise Refused(f"{target} missing")
    return target


# port list of the top

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def header_of(text, module):
    """The text between the parentheses of a module's port list, parameters skipped."""
    match = re.search(rf"\bmodule\s+{re.escape(module)}\b", text)
    if not match:
        raise Refused(f"module {module} not found")
    position = match.end()
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if text.startswith("import", position):
            position = text.index(";", position) + 1
            continue
        break
    if text.startswith("#", position):
        position = text.index("(", position)
        position = closing(text, position) + 1
        while text[position].isspace():
            position += 1
    if text[position] != "(":
        raise Refused(f"module {module}: no port list after its name")
    return text[position + 1:closing(text, position)]


def closing(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    raise Refused("unbalanced parentheses in a port list")


def split_top_level(text):
    parts, depth, part = [], 0, ""
    for character in text:
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(part)
            part = ""
        else:
            part += character
    parts.append(part)
    return [part.strip() for part in parts if part.strip()]


DECLARATION = re.compile(
    r"^(?:(input|output|inout)\s+)?"
    r"(?:(?:var\s+)?(?:logic|wire|reg|bit|tri)\s+)?(?:(?:signed|unsigned)\s+)?"
    r"((?:\[[^\]]+\]\s*)*)"
    r"([A-Za-z_][A-Za-z0-9_$]*)$")


def top_ports(path, module):
    """(direction, name) of every port of an ANSI module header, in order."""
    text = strip_comments(open(path).read())
    ports, direction = [], None
    for part in split_top_level(header_of(text, module)):
        match = DECLARATION.match(" ".join(part.split()))
        if not match:
            raise Refused(f"{path}: port declaration '{part}' not understood")
        direction = match.group(1) or direction
        if direction is None:
            raise Refused(f"{path}: port {match.group(3)} without a direction")
        if direction == "inout":
            raise Refused(f"{path}: inout port {match.group(3)} cannot be traced as a level")
        ports.append((direction, match.group(3)))
    return ports


def traced_ports(ports):
    """Every output, and the inputs of the valid and ready handshakes."""
    return [name for direction, name in ports
            if direction == "output" or name.endswith("_valid") or name.endswith("_ready")]


def top_file(design, source_from, source_to):
    for path in design["files"]:
        path = moved(path, source_from, source_to)
        if re.search(rf"\bmodule\s+{re.escape(design['top'])}\b", strip_comments(open(path).read())):
            return path
    raise Refused(f"no file of the design holds module {design['top']}")


def write_run_files(args):
    design = read_design(args.design)
    os.makedirs(args.out, exist_ok=True)

    files = [moved(path, args.source_from, args.source) for path in design["files"] + design["bench"]["files"]]
    with open(os.path.join(args.out, "files.f"), "w") as out:
        out.write(f"+incdir+{args.out}\n")
        out.write("\n".join(files + args.extra) + "\n")

    top = top_file(design, args.source_from, args.source)
    ports = top_ports(top, design["top"])
    names = traced_ports(ports)
    outputs = [name for direction, name in ports if direction == "output"]
    if not outputs:
        raise Refused(f"{top}: module {design['top']} has no output port")
    with open(os.path.join(args.out, "port_trace_ports.svh"), "w") as out:
        out.write(f'`define PORT_TRACE_HEADER "time {" ".join(names)}"\n')
        out.write(f'`define PORT_TRACE_FORMAT "%0t{" %b" * len(names)}"\n')
        out.write(f"`define PORT_TRACE_VALUES {', '.join(f'{args.instance}.{name}' for name in names)}\n")
    print(f"{top}: {len(names)} ports traced, {len(outputs)} outputs")


# comparison

def read_trace(path):
    if not os.path.isfile(path):
        raise Refused(f"{path} missing")
    with open(path) as trace:
        lines = trace.read().splitlines()
    if len(lines) < 2:
        raise Refused(f"{path} holds no edge")
    names = lines[0].split()
    if names[0] != "time":
        raise Refused(f"{path}: no header line")
    return names[1:], lines[1:]


def bench_passed(log):
    if not os.path.isfile(log):
        raise Refused(f"{log} missing")
    results = [line.strip() for line in open(log, errors="replace") if line.startswith("BENCH ")]
    return results[-1] if results else "no BENCH line"


def compare_run(name, reference, candidate):
    for folder in (reference, candidate):
        status_file = os.path.join(folder, f"{name}.status")
        if not os.path.isfile(status_file):
            raise Refused(f"{status_file} missing, the simulator did not run")
        status = open(status_file).read().strip()
        if status != "0":
            raise Refused(f"the simulator exited with {status} in {folder}")
        result = bench_passed(os.path.join(folder, f"{name}.log"))
        if result != "BENCH PASS":
            raise Refused(f"{result} in {folder}")

    reference_names, reference_lines = read_trace(os.path.join(reference, f"{name}.trace"))
    candidate_names, candidate_lines = read_trace(os.path.join(candidate, f"{name}.trace"))
    if reference_names != candidate_names:
        raise Refused(f"traced ports differ: {' '.join(sorted(set(reference_names) ^ set(candidate_names)))}")

    for edge, (left, right) in enumerate(zip(reference_lines, candidate_lines)):
        if left == right:
            continue
        left_values, right_values = left.split(), right.split()
        if len(left_values) != len(reference_names) + 1 or len(right_values) != len(reference_names) + 1:
            raise Refused(f"edge {edge}: line of {len(left_values)} and {len(right_values)} fields")
        if left_values[0] != right_values[0]:
            raise Refused(f"edge {edge}: time {left_values[0]} against {right_values[0]}")
        for port, one, other in zip(reference_names, left_values[1:], right_values[1:]):
            if one != other:
                raise Refused(f"first difference at {left_values[0]} ps (edge {edge}), port {port}: "
                              f"{hex_of(one)} against {hex_of(other)}")
    if len(reference_lines) != len(candidate_lines):
        raise Refused(f"{len(reference_lines)} edges against {len(candidate_lines)}")
    return len(reference_lines)


def hex_of(bits):
    if set(bits) <= {"0", "1"} and len(bits) > 4:
        return f"'h{int(bits, 2):0{(len(bits) + 3) // 4}x}"
    return f"'b{bits}"


def compare(args):
    design = read_design(args.design)
    runs = bench_runs(design)
    chosen = args.run or list(runs)
    unknown = [name for name in chosen if name not in runs]
    if unknown:
        raise Refused(f"no bench run {', '.join(unknown)}")
    failed = 0
    for name in chosen:
        try:
            edges = compare_run(name, args.reference, args.candidate)
            print(f"run {name}: {edges} edges compared, identical")
        except Refused as reason:
            print(f"FAIL run {name}: {reason}")
            failed += 1
    if failed:
        print(f"FAIL port traces: {failed} of {len(chosen)} runs differ or did not run")
        return 1
    print(f"port traces identical in {len(chosen)} of the bench's {len(runs)} runs")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    runs = commands.add_parser("runs", help="names of the bench runs")
    runs.add_argument("--design", required=True)

    plusargs = commands.add_parser("plusargs", help="plusargs of one bench run")
    plusargs.add_argument("--design", required=True)
    plusargs.add_argument("--run", required=True)

    setup = commands.add_parser("setup", help="file list and port include of one source copy")
    setup.add_argument("--design", required=True)
    setup.add_argument("--source-from", required=True, help="source copy that the design's paths name")
    setup.add_argument("--source", required=True, help="source copy to simulate")
    setup.add_argument("--instance", required=True, help="hierarchical name of the top in the bench")
    setup.add_argument("--out", required=True)
    setup.add_argument("extra", nargs="*", help="further files to compile")

    check = commands.add_parser("compare", help="compare the runs of two source copies")
    check.add_argument("--design", required=True)
    check.add_argument("--reference", required=True, help="run folder of the reference copy")
    check.add_argument("--candidate", required=True, help="run folder of the copy under test")
    check.add_argument("--run", action="append", help="one bench run, every run if none is given")

    args = parser.parse_args()
    try:
        if args.command == "runs":
            print(" ".join(bench_runs(read_design(args.design))))
        elif args.command == "plusargs":
            runs = bench_runs(read_design(args.design))
            if args.run not in runs:
                raise Refused(f"no bench run {args.run}")
            print(runs[args.run])
        elif args.command == "setup":
            write_run_files(args)
        else:
            return compare(args)
    except Refused as reason:
        print(f"FAIL {reason}")
        return 1
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
