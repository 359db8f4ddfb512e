"""Supply pins of a grade's layout against its level's frozen layout, read from the PINS sections of both DEFs."""

import argparse
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--frozen", required=True, help="DEF of the level's frozen database")
parser.add_argument("--grade", required=True, help="DEF of the grade's database")
args = parser.parse_args()

NAME = re.compile(r"- (\S+)")
NET = re.compile(r"NET (\S+)")
DIRECTION = re.compile(r"DIRECTION (INPUT|OUTPUT|INOUT|FEEDTHRU)")
USE = re.compile(r"USE (\S+)")
LAYER = re.compile(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"(PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)")
SUPPLY = re.compile(r"\+ USE (POWER|GROUND)\b")


class Unreadable(Exception):
    pass


def read_header_and_pins(path):
    """Units, die area, and each statement of the PINS section as (line number, text) pairs."""
    units, die, declared, statements = None, None, None, []
    inside, statement = False, []
    try:
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                text = line.strip()
                if text.startswith("UNITS "):
                    match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", text)
                    if match is None:
                        raise Unreadable(f"{path}:{number}: unparsed line, {text}")
                    units = int(match.group(1))
                elif text.startswith("DIEAREA"):
                    die = tuple(int(value) for value in re.findall(r"-?\d+", text))
                elif not inside and re.fullmatch(r"PINS \d+ ;", text):
                    inside, declared = True, int(text.split()[1])
                elif inside and text == "END PINS":
                    break
                elif inside and text:
                    statement.append((number, text))
                    if text.endswith(";"):
                        statements.append(statement)
                        statement = []
            else:
                if inside:
                    raise Unreadable(f"{path}: PINS section not ended")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if units is None or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    if declared is None:
        raise Unreadable(f"{path}: no PINS section")
    if len(statements) != declared:
        raise Unreadable(f"{path}: PINS declares {declared} pins, the section holds {len(statements)}")
    return units, die, statements


def clauses(statement):
    """Each clause of a pin statement with its line number, the pin's name first."""
    for number, text in statement:
        if text.endswith(";"):
            text = text[:-1].strip()
        for clause in text.split("+"):
            clause = clause.strip()
            if clause:
                yield number, clause


def supply_pin(path, statement):
    """(name, (net, special, direction, use, ports)), each port its sorted shapes and its place"""
    name, net, special, direction, use, ports = None, None, False, None, None, []

    def port():
        if not ports:
            ports.append({"shapes": [], "place": None})
        return ports[-1]

    for number, clause in clauses(statement):
        word = clause.split()[0]
        if name is None:
            match = NAME.fullmatch(clause)
            if match is None:
                raise Unreadable(f"{path}:{number}: unparsed supply pin line, {clause}")
            name = match.group(1)
            continue
        matcher = {"NET": NET, "DIRECTION": DIRECTION, "USE": USE, "LAYER": LAYER,
                   "PLACED": PLACE, "FIXED": PLACE, "COVER": PLACE}.get(word)
        match = matcher.fullmatch(clause) if matcher else None
        if word == "SPECIAL" and clause == word:
            special = True
        elif word == "PORT" and clause == word:
            ports.append({"shapes": [], "place": None})
        elif match is None:
            raise Unreadable(f"{path}:{number}: unparsed supply pin line, {clause}")
        elif word == "NET":
            net = match.group(1)
        elif word == "DIRECTION":
            direction = match.group(1)
        elif word == "USE":
            use = match.group(1)
        elif word == "LAYER":
            layer, *box = match.groups()
            port()["shapes"].append((layer, *(int(value) for value in box)))
        else:
            if port()["place"] is not None:
                raise Unreadable(f"{path}:{number}: {name} has a second place in one port")
            status, x, y, orientation = match.groups()
            port()["place"] = (status, int(x), int(y), orientation)

    if net is None or use is None:
        raise Unreadable(f"{path}:{statement[0][0]}: {name} has no NET or USE")
    for index, each in enumerate(ports, 1):
        if not each["shapes"] or each["place"] is None:
            raise Unreadable(f"{path}:{statement[0][0]}: {name} port {index} has no LAYER shape or no place")
        each["shapes"].sort()
    if not ports:
        raise Unreadable(f"{path}:{statement[0][0]}: {name} has no port")
    return name, (net, special, direction, use, ports)


def supply_pins(path):
    units, die, statements = read_header_and_pins(path)
    pins = {}
    for statement in statements:
        if not SUPPLY.search(" ".join(text for _, text in statement)):
            continue
        name, pin = supply_pin(path, statement)
        if name in pins:
            raise Unreadable(f"{path}:{statement[0][0]}: supply pin {name} given twice")
        pins[name] = pin
    if not pins:
        raise Unreadable(f"{path}: no supply pin")
    return units, die, pins


try:
    frozen_units, frozen_die, frozen = supply_pins(args.frozen)
    units, die, grade = supply_pins(args.grade)
except Unreadable as error:
    print(f"FAIL {error}")
    sys.exit(1)

if (units, die) != (frozen_units, frozen_die):
    print(f"FAIL UNITS {units} and DIEAREA {die} of {args.grade}, frozen UNITS {frozen_units} and DIEAREA {frozen_die}")
    sys.exit(1)

# micrometres with every digit that a database unit needs
digits = math.ceil(math.log10(units))


def um(value):
    return f"{value / units:.{digits}f}"


def shape_text(shape):
    layer, x1, y1, x2, y2 = shape
    return f"{layer} ({um(x1)}, {um(y1)}) ({um(x2)}, {um(y2)})"


def place_text(place):
    status, x, y, orientation = place
    return f"{status} ({um(x)}, {um(y)}) {orientation}"


faults = []
for name in sorted(set(frozen) | set(grade)):
    if name not in grade:
        faults.append(f"{name}: missing from the grade's layout")
        continue
    if name not in frozen:
        faults.append(f"{name}: not in the frozen layout")
        continue
    net, special, direction, use, ports = grade[name]
    frozen_net, frozen_special, frozen_direction, frozen_use, frozen_ports = frozen[name]
    for field, value, frozen_value in (("net", net, frozen_net), ("special", special, frozen_special),
                                       ("direction", direction, frozen_direction), ("use", use, frozen_use)):
        if value != frozen_value:
            faults.append(f"{name}: {field} {value}, frozen {frozen_value}")
    for index in range(1, max(len(ports), len(frozen_ports)) + 1):
        if index > len(ports):
            faults.append(f"{name} port {index}: missing from the grade's layout")
            continue
        if index > len(frozen_ports):
            faults.append(f"{name} port {index}: not in the frozen layout")
            continue
        port, frozen_port = ports[index - 1], frozen_ports[index - 1]
        if port["place"] != frozen_port["place"]:
            faults.append(f"{name} port {index}: place {place_text(port['place'])}, "
                          f"frozen {place_text(frozen_port['place'])}")
        remaining = list(frozen_port["shapes"])
        extra = []
        for shape in port["shapes"]:
            if shape in remaining:
                remaining.remove(shape)
            else:
                extra.append(shape)
        faults += [f"{name} port {index}: shape {shape_text(shape)} not in the frozen layout" for shape in extra]
        faults += [f"{name} port {index}: shape {shape_text(shape)} missing from the grade's layout"
                   for shape in remaining]


def counts(pins):
    ports = [port for pin in pins.values() for port in pin[4]]
    return len(pins), len(ports), sum(len(port["shapes"]) for port in ports)


for name in sorted(frozen):
    net, special, direction, use, ports = frozen[name]
    for index, port in enumerate(ports, 1):
        layers = sorted({shape[0] for shape in port["shapes"]})
        print(f"  {name:6s} net {net:6s} {direction or '-':6s} {use:7s} port {index}: "
              f"{len(port['shapes'])} shapes on {', '.join(layers)}, drawn from {place_text(port['place'])}")
for fault in faults:
    print(f"FAIL {fault}")
pins, ports, shapes = counts(grade)
frozen_pins, frozen_ports, frozen_shapes = counts(frozen)
print(f"{'FAIL' if faults else 'pass'} {pins} supply pins, {ports} ports, {shapes} shapes of {args.grade} "
      f"against {frozen_pins}, {frozen_ports}, {frozen_shapes} of {args.frozen}, {len(faults)} differences")
sys.exit(1 if faults else 0)
