"""Spare pool of a finished layout, run by openroad -python."""

import argparse
import collections
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--def", dest="def_file", required=True, help="the finished layout")
parser.add_argument("--clusters", required=True, help="the placement's list of clusters")
parser.add_argument("--frozen", help="the frozen layout, whose pool an ECO layout must keep as it stands")
parser.add_argument("--frozen-tech-lef", help="the frozen layout's technology LEF, in place of the first --lef")
parser.add_argument("--start", help="the layout that a metal-only fix started from")
parser.add_argument("--fix", help="the fix file, whose spares the layout has taken; none takes no spare")
parser.add_argument("--cells", required=True, help="the mix of a cluster, as pairs of cell and count")
parser.add_argument("--tie", required=True, help="the tie cell of the pool")
parser.add_argument("--fanout", type=int, required=True, help="inputs a tie cell may drive")
parser.add_argument("--prefix", default="spare_")
args = parser.parse_args()
if args.fix and not args.start:
    parser.error("--fix needs --start")

failures = []


def check(ok, text):
    print(("pass " if ok else "FAIL ") + text)
    if not ok:
        failures.append(text)


def read(def_file, tech_lef=None):
    db = odb.dbDatabase.create()
    for lef in ([tech_lef] + args.lef[1:] if tech_lef else args.lef):
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), def_file)
    return db.getChip().getBlock()


def pool_of(block):
    return {inst.getName(): inst for inst in block.getInsts() if inst.getName().startswith(args.prefix)}


def signal_terms(inst, direction):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getIoType() == direction]


def placed(inst):
    return inst.getMaster().getName(), inst.getLocation(), inst.getOrient()


def changed_from(reference):
    return [name for name, inst in reference.items() if name not in pool or placed(pool[name]) != placed(inst)]


def pin_of(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


scan_master = re.compile(r"sg13g2_sdf")


def ties_of(pool):
    return {name for name, inst in pool.items() if inst.getMaster().getName() == args.tie}


def tied(iterm, ties):
    net = iterm.getNet()
    name = iterm.getInst().getName()
    drivers = [other.getInst().getName() for other in net.getITerms()
               if other.getInst().getName() != name and other.getIoType() == "OUTPUT"]
    return drivers != [] and all(driver in ties for driver in drivers) and not net.getBTerms()


def input_problem(iterm, ties):
    net = iterm.getNet()
    name = iterm.getInst().getName()
    pin = pin_of(iterm)
    if net is None:
        return f"{pin}: input left open"
    chained = [other for other in net.getITerms()
               if other.getInst().getName() != name and scan_master.match(other.getInst().getMaster().getName())] \
        + [bterm for bterm in net.getBTerms() if bterm.getName().startswith("scan_")]
    if chained:
        return f"{pin}: chained, on net {net.getName()} of the scan chains"
    if not tied(iterm, ties):
        return f"{pin}: connected to net {net.getName()}, not to a tie cell of the pool"
    return None


def output_problem(iterm):
    net = iterm.getNet()
    pin = pin_of(iterm)
    if net is None:
        return None
    chained = [other for other in net.getITerms() if scan_master.match(other.getInst().getMaster().getName())]
    if chained or any(bterm.getName().startswith("scan_") for bterm in net.getBTerms()):
        return f"{pin}: chained, drives net {net.getName()} of the scan chains"
    if len(net.getITerms()) > 1 or net.getBTerms():
        return f"{pin}: connected, drives net {net.getName()}"
    return None


def spare_problems(inst, ties):
    problems = [input_problem(iterm, ties) for iterm in signal_terms(inst, "INPUT")] \
        + [output_problem(iterm) for iterm in signal_terms(inst, "OUTPUT")]
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED"):
        problems.append(f"{inst.getName()}: placement {inst.getPlacementStatus()}, not held")
    return [problem for problem in problems if problem]


def check_tie(name, inst):
    outputs = signal_terms(inst, "OUTPUT")
    net = outputs[0].getNet() if outputs else None
    loads = [] if net is None else [iterm for iterm in net.getITerms() if iterm.getInst().getName() != name]
    outside = [iterm.getInst().getName() for iterm in loads if not iterm.getInst().getName().startswith(args.prefix)]
    check(net is not None and not outside and not net.getBTerms() and len(loads) <= args.fanout,
          f"{name}: ties {len(loads)} spare inputs and nothing else"
          + (f" (also {outside[:3]})" if outside else ""))


# DEF escapes the bus brackets and hierarchy marks of a name, the fix file
# does not. A backslash before a letter stays, so that an escaped Verilog
# name in the fix file is not taken for the design's net.
def plain(name):
    return re.sub(r"\\([^A-Za-z0-9_\\])", r"\1", name)


# The fix file is read as the fix stage runs it, one command a line. Braced
# words are taken as they stand, and a word that Tcl would substitute is
# refused rather than guessed.
fix_word = re.compile(r'\{([^{}]*)\}(?=\s|$)|([^\s{}\\$\[\]";]+)(?=\s|$)|(\S+)')


def read_fix(path):
    pins = {}
    if not os.path.isfile(path):
        check(False, f"fix file {path} not found")
        return pins
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = [word.group(1) if word.group(1) is not None else word.group(2) for word in fix_word.finditer(line)]
        if None in words or not (words[0] == "fix_connect" and len(words) == 4
                                 or words[0] == "fix_disconnect" and len(words) == 3):
            check(False, f"fix file line {number} not read: {line}")
            continue
        pins[(plain(words[1]), words[2])] = words[3] if len(words) == 4 else None
    return pins


def net_drivers(net, iterm=None):
    return [pin_of(other) for other in net.getITerms()
            if other.getIoType() == "OUTPUT" and (iterm is None or pin_of(other) != pin_of(iterm))] \
        + [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]


def fix_problem(iterm, wanted, nets):
    net = iterm.getNet()
    pin = pin_of(iterm)
    if wanted is None:
        return None if net is None else f"{pin}: on net {net.getName()}, the fix leaves it open"
    if net is None:
        return f"{pin}: open, the fix names {wanted}"
    if plain(net.getName()) != plain(wanted):
        return f"{pin}: on net {net.getName()}, the fix names {wanted}"
    if iterm.getIoType() == "INPUT" and not net_drivers(net):
        near = nets.get(plain(wanted).lstrip("\\"))
        return f"{pin}: on net {wanted} as the fix names, but nothing drives it" \
            + (f" (the design has net {near.getName()})" if near is not None and near.getName() != net.getName() else "")
    if iterm.getIoType() == "OUTPUT" and net_drivers(net, iterm):
        return f"{pin}: drives net {wanted} against {net_drivers(net, iterm)[:3]}"
    if iterm.getIoType() == "OUTPUT" and len(net.getITerms()) == 1 and not net.getBTerms():
        return f"{pin}: drives net {wanted}, which has no load"
    return None


def check_taken(name, inst, fixed_pins, ties, nets):
    problems = []
    for iterm in signal_terms(inst, "INPUT") + signal_terms(inst, "OUTPUT"):
        pin = iterm.getMTerm().getName()
        if pin in fixed_pins:
            problems.append(fix_problem(iterm, fixed_pins[pin], nets))
        elif iterm.getIoType() == "INPUT":
            problem = input_problem(iterm, ties)
            problems.append(problem and f"{problem}, and the fix leaves it tied")
        elif output_problem(iterm):
            problems.append(f"{pin_of(iterm)}: drives net {iterm.getNet().getName()}, and the fix leaves it open")
    unknown = sorted(set(fixed_pins) - {iterm.getMTerm().getName() for iterm in inst.getITerms()})
    if unknown:
        problems.append(f"{name}: has no pin {', '.join(unknown)} that the fix names")
    problems = [problem for problem in problems if problem]
    for problem in problems:
        check(False, problem)
    if not problems:
        check(True, f"{name}: taken, " + ", ".join(f"{pin} {net or 'open'}" for pin, net in fixed_pins.items()))


block = read(args.def_file)
micron = block.getDbUnitsPerMicron()
pool = pool_of(block)
mix = {cell: int(count) for cell, count in zip(args.cells.split()[0::2], args.cells.split()[1::2])}

# clusters that the placement made, each with the whole mix
listed = []
for line in open(args.clusters):
    fields = line.split()
    if fields and fields[0].isdigit():
        listed.append(int(fields[0]))
check(len(listed) > 0, f"placement lists {len(listed)} clusters")
clusters = collections.defaultdict(collections.Counter)
for name, inst in pool.items():
    found = re.match(re.escape(args.prefix) + r"(\d+)_", name)
    if not found:
        check(False, f"{name}: not named by cluster")
        continue
    clusters[int(found.group(1))][inst.getMaster().getName()] += 1
for cluster in listed:
    kinds = clusters.get(cluster, collections.Counter())
    missing = {cell: count - kinds[cell] for cell, count in mix.items() if kinds[cell] < count}
    extra = {cell: count for cell, count in kinds.items() if cell not in mix and cell != args.tie}
    check(not missing and not extra, f"cluster {cluster:02d} holds the mix"
          + (f", lacks {missing}" if missing else "") + (f", has {extra} beyond it" if extra else ""))
unlisted = sorted(set(clusters) - set(listed))
check(not unlisted, f"no cluster beyond the placement's list {unlisted if unlisted else ''}")

# inputs tied, outputs open, nothing of the design on a spare's nets
ties = ties_of(pool)
fixed = read_fix(args.fix) if args.fix else {}
taken = {inst_name for inst_name, _ in fixed if inst_name.startswith(args.prefix)}
unnamed = ", not named by the fix" if args.start else ""
for name, inst in sorted(pool.items()):
    if name in taken:
        continue
    if name in ties:
        check_tie(name, inst)
        continue
    for problem in spare_problems(inst, ties):
        check(False, problem + unnamed)

# the ECO keeps the pool where the frozen layout has it
if args.frozen:
    frozen = pool_of(read(args.frozen, args.frozen_tech_lef))
    moved = changed_from(frozen)
    check(not moved and len(pool) == len(frozen),
          f"pool as frozen, {len(pool)} cells against {len(frozen)}" + (f", changed {moved[:5]}" if moved else ""))

# The fix takes exactly the spares that its file names, each connected as
# the file says, and moves no spare.
if args.start:
    start = read(args.start)
    start_pool = pool_of(start)
    start_ties = ties_of(start_pool)
    if not args.fix:
        check(True, "no fix file, so no spare is taken")
    else:
        check(True, f"fix file takes {len(taken)} spares: {' '.join(sorted(taken))}")
    nets = {plain(net.getName()): net for net in block.getNets()}
    cells = {plain(inst.getName()): inst for inst in block.getInsts()}
    for name in sorted(taken):
        if name not in pool:
            check(False, f"{name}: taken by the fix, not in the pool")
            continue
        before = start_pool.get(name)
        if before is None or spare_problems(before, start_ties):
            check(False, f"{name}: taken by the fix, not a free spare in the start layout")
        elif placed(before) != placed(pool[name]):
            check(False, f"{name}: taken by the fix, moved or changed from {before.getMaster().getName()}")
        check_taken(name, pool[name], {pin: net for (inst_name, pin), net in fixed.items() if inst_name == name},
                    ties, nets)
    for (inst_name, pin), wanted in sorted(fixed.items()):
        if inst_name.startswith(args.prefix):
            continue
        inst = cells.get(inst_name)
        iterm = inst.findITerm(pin) if inst is not None else None
        if iterm is None:
            check(False, f"{inst_name}/{pin}: named by the fix, not in the layout")
            continue
        problem = fix_problem(iterm, wanted, nets)
        check(not problem, problem or f"{inst_name}/{pin}: on {wanted or 'no net'} as the fix connects it")

    moved = changed_from(start_pool)
    check(not moved and len(pool) == len(start_pool),
          f"pool as started, {len(pool)} cells against {len(start_pool)}" + (f", changed {moved[:5]}" if moved else ""))
    free = {name for name, inst in pool.items() if name not in ties and not spare_problems(inst, ties)}
    free_before = {name for name, inst in start_pool.items() if name not in start_ties and not spare_problems(inst, start_ties)}
    lost = sorted(free_before - taken - free)
    gained = sorted(free - free_before)
    check(not lost and not gained and not free & taken,
          f"free spares {len(free)}, the start's {len(free_before)} less {len(free_before & taken)} taken"
          + (f", also lost {lost[:5]}" if lost else "") + (f", gained {gained[:5]}" if gained else "")
          + (f", taken but free {sorted(free & taken)[:5]}" if free & taken else ""))

kinds = collections.Counter(inst.getMaster().getName() for inst in pool.values())
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in pool.values()) / micron ** 2
print(f"pool: {len(listed)} clusters, {len(pool)} cells, {area:.0f} um2: "
      + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
print(f"{len(failures)} failed")
sys.stdout.flush()
os._exit(1 if failures else 0)
