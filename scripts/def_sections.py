"""Components and pins of a DEF file, read as text, in database units."""

import re

PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER|FIRM|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?")
LAYER = re.compile(r"\+ LAYER (\S+)(?: [^(]*)?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def statements(path, section):
    """Each statement of a section, from its '- ' to its ';', as one line."""
    inside, statement = False, []
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if not inside:
                inside = text.startswith(section + " ")
                continue
            if text.startswith("END " + section):
                return
            statement.append(text)
            if text.endswith(";"):
                yield " ".join(statement)
                statement = []
    if not inside:
        raise ValueError(f"{path}: no {section} section")
    raise ValueError(f"{path}: {section} section not ended")


def header(path):
    """Units per micron and die area."""
    units, die = None, None
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = tuple(int(value) for value in re.findall(r"-?\d+", line))
            elif line.startswith("COMPONENTS"):
                break
    if units is None or die is None:
        raise ValueError(f"{path}: no units or die area")
    return units, die


def components(path):
    """name -> (master, status, x, y, orientation)"""
    cells = {}
    for statement in statements(path, "COMPONENTS"):
        words = statement.split()
        match = PLACEMENT.search(statement)
        if match is None:
            cells[words[1]] = (words[2], "UNPLACED", None, None, None)
            continue
        status, x, y, orientation = match.groups()
        cells[words[1]] = (words[2], status, int(x) if x else None, int(y) if y else None, orientation)
    return cells


def pins(path):
    """name -> (layer, shape box relative to the pin, status, x, y, orientation), signal pins only"""
    found = {}
    for statement in statements(path, "PINS"):
        if "+ SPECIAL" in statement:
            continue
        name = statement.split()[1]
        layers = LAYER.findall(statement)
        match = PLACEMENT.search(statement)
        if len(layers) != 1 or match is None or match.group(2) is None:
            found[name] = None
            continue
        layer, *box = layers[0]
        status, x, y, orientation = match.groups()
        found[name] = (layer, tuple(int(value) for value in box), status, int(x), int(y), orientation)
    return found
