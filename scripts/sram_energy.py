#!/usr/bin/env python3
"""SRAM energy of a testbench run, from each macro's access states per clock edge and the typical Liberty energies."""

import argparse
import itertools
import os
import re
import sys

PINS = ("A_MEN", "A_WEN", "A_REN")
COUNT = re.compile(r"^SRAM_ACCESS (\S+)\.u_access_count (\S+) (\d+) (\d+) ((?:\d+ ){7}\d+)\s*$")
OPERATORS = {"!": " not ", "&": " and ", "|": " or "}
LANE = re.compile(r"\bg_lane\[(\d+)\]")


class Refused(Exception):
    pass


# liberty

def strip_comments(text):
    return re.sub(r"/\*.*?\*/", " ", text, flags=re.S)


def group_body(text, start):
    """Text between the brace that follows start and its partner."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise Refused("unbalanced braces")


def groups(text, name):
    """(argument, body) of each group NAME (argument) { } at any depth of text."""
    return [(match.group(1).strip(), group_body(text, match.start(2)))
            for match in re.finditer(rf"\b{name}\s*\(([^)]*)\)\s*(\{{)", text)]


def condition(expression):
    """A Liberty when expression on the three control pins, as a function of their values."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!&|()]|\S", expression)
    python = []
    for token in tokens:
        if token in PINS:
            python.append(f"values['{token}']")
        elif token in OPERATORS:
            python.append(OPERATORS[token])
        elif token in "()":
            python.append(token)
        else:
            raise Refused(f"when '{expression}': '{token}' is not one of {', '.join(PINS)}")
    code = compile("".join(python).strip(), "<when>", "eval")
    return lambda values: bool(eval(code, {}, {"values": values}))


def energy_unit_pj(text, path):
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([0-9.eE+-]+)\s*,\s*(ff|pf)\s*\)", text, re.I)
    voltage = re.search(r"voltage_unit\s*:\s*\"?([0-9.eE+-]+)\s*(mV|V)\"?", text)
    if not capacitance or not voltage:
        raise Refused(f"{path}: capacitive_load_unit or voltage_unit missing")
    farad = float(capacitance.group(1)) * {"ff": 1e-15, "pf": 1e-12}[capacitance.group(2).lower()]
    volt = float(voltage.group(1)) * {"mV": 1e-3, "V": 1.0}[voltage.group(2)]
    return farad * volt * volt / 1e-12


def clock_energies(path):
    """Energy in pJ of a rising A_CLK for each (A_MEN, A_WEN, A_REN) state."""
    if not os.path.isfile(path):
        raise Refused(f"{path} missing")
    text = strip_comments(open(path).read())
    unit = energy_unit_pj(text, path)
    clock = [body for name, body in groups(text, "pin") if name == "A_CLK"]
    if len(clock) != 1 or not re.search(r"\bclock\s*:\s*\"?true", clock[0]):
        raise Refused(f"{path}: no single clock pin A_CLK")
    energies = {}
    for _, body in groups(clock[0], "internal_power"):
        when = re.search(r"\bwhen\s*:\s*\"([^\"]*)\"", body)
        rise = [power for _, power in groups(body, "rise_power")]
        if not when or len(rise) != 1:
            raise Refused(f"{path}: A_CLK internal_power without a when or a single rise_power")
        values = re.search(r"\bvalues\s*\(\s*\"?\s*([0-9.eE+-]+)\s*\"?\s*\)", rise[0])
        if not values:
            raise Refused(f"{path}: A_CLK rise_power without a scalar value")
        test = condition(when.group(1))
        for state in itertools.product((0, 1), repeat=3):
            if test(dict(zip(PINS, state))):
                if state in energies:
                    raise Refused(f"{path}: state {state_name(state)} has two A_CLK energies")
                energies[state] = float(values.group(1)) * unit
    missing = [state_name(state) for state in itertools.product((0, 1), repeat=3) if state not in energies]
    if missing:
        raise Refused(f"{path}: no A_CLK energy for {', '.join(missing)}")
    return energies


def state_name(state):
    return " & ".join(("" if bit else "!") + pin for pin, bit in zip(PINS, state))


# counts

def read_counts(log):
    if not os.path.isfile(log):
        raise Refused(f"{log} missing")
    lines = open(log, errors="replace").read().splitlines()
    if "BENCH PASS" not in [line.strip() for line in lines]:
        raise Refused(f"{log}: no BENCH PASS")
    counts = {}
    for line in lines:
        if line.startswith("SRAM_ACCESS"):
            match = COUNT.match(line)
            if not match:
                raise Refused(f"{log}: line not understood: {line}")
            states = [int(value) for value in match.group(5).split()]
            counts[match.group(1)] = {
                "macro": match.group(2), "cycles": int(match.group(3)), "unknown": int(match.group(4)),
                "states": {state: states[4 * state[0] + 2 * state[1] + state[2]]
                           for state in itertools.product((0, 1), repeat=3)}}
    if not counts:
        raise Refused(f"{log}: no SRAM counted")
    return counts


def shorter(name, top):
    """An SRAM's name below the top, without the wrapper's macro instance."""
    if name.startswith(top + "."):
        name = name[len(top) + 1:]
    return re.sub(r"\.u_macro$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the run with the access counters")
    parser.add_argument("--status", required=True, help="file with the simulator's exit status")
    parser.add_argument("--liberty", required=True, help="Liberty file of a macro, with {macro} for its name")
    parser.add_argument("--group", action="append", required=True,
                        help="NAME=INSTANCE:COUNT, SRAMs under INSTANCE reported as NAME, COUNT of them expected")
    parser.add_argument("--instance", required=True, help="hierarchical name of the top in the bench")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.status):
            raise Refused(f"{args.status} missing, the simulator did not run")
        status = open(args.status).read().strip()
        if status != "0":
            raise Refused(f"the simulator exited with {status}, see {args.log}")
        counts = {shorter(name, args.instance): count for name, count in read_counts(args.log).items()}
        energies = {}
        for count in counts.values():
            if count["macro"] not in energies:
                energies[count["macro"]] = clock_energies(args.liberty.format(macro=count["macro"]))

        megahertz = 1000.0 / args.period_ns
        width = max(len(name) for name in counts)
        print(args.title)
        print(f"energy per clock edge at the typical corner, power at {megahertz:.1f} MHz")
        print()
        print(f"{'SRAM':<{width}} {'cycles':>8} {'reads':>7} {'writes':>7} {'both':>6} {'pJ/cycle':>9} {'mW':>7}")

        failures = []
        block = 0.0
        for name, count in counts.items():
            if count["cycles"] == 0:
                failures.append(f"{name}: no clock edge counted")
                continue
            if count["unknown"]:
                failures.append(f"{name}: {count['unknown']} edges with an unknown A_MEN, A_WEN or A_REN")
            count["energy"] = sum(number * energies[count["macro"]][state]
                                  for state, number in count["states"].items()) / count["cycles"]
            block += count["energy"]

        for group in args.group:
            match = re.match(r"^(\w+)=([\w.\[\]]+):(\d+)$", group)
            if not match:
                raise Refused(f"--group {group} not understood")
            title, instance, expected = match.group(1), match.group(2), int(match.group(3))
            instance = shorter(instance, args.instance)
            members = [name for name in counts if name.startswith(instance + ".")]
            if len(members) != expected:
                failures.append(f"{title}: {len(members)} SRAMs under {instance}, {expected} expected")
            lanes = {}
            for name in members:
                count = counts[name]
                states = count["states"]
                reads, writes, both = states[(1, 0, 1)], states[(1, 1, 0)], states[(1, 1, 1)]
                if reads + writes + both == 0:
                    failures.append(f"{name}: no access counted")
                energy = count.get("energy", 0.0)
                print(f"{name:<{width}} {count['cycles']:>8} {reads:>7} {writes:>7} {both:>6} "
                      f"{energy:>9.2f} {energy * megahertz * 1e-3:>7.3f}")
                lane = LANE.search(name[len(instance):])
                if lane:
                    lanes[lane.group(1)] = lanes.get(lane.group(1), 0.0) + energy
            for lane, energy in sorted(lanes.items()):
                print(f"{title + ' lane ' + lane:<{width}} {'':>8} {'':>7} {'':>7} {'':>6} "
                      f"{energy:>9.2f} {energy * megahertz * 1e-3:>7.3f}")
            total = sum(counts[name].get("energy", 0.0) for name in members)
            print(f"{title + ' total':<{width}} {'':>8} {'':>7} {'':>7} {'':>6} "
                  f"{total:>9.2f} {total * megahertz * 1e-3:>7.3f}")
            print()
        print(f"{'all ' + str(len(counts)) + ' SRAMs of the run':<{width}} {'':>8} {'':>7} {'':>7} {'':>6} "
              f"{block:>9.2f} {block * megahertz * 1e-3:>7.3f}")

        for failure in failures:
            print(f"FAIL {failure}")
        return 1 if failures else 0
    except Refused as reason:
        print(f"FAIL {reason}")
        return 1
    except (OSError, ValueError, SyntaxError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
