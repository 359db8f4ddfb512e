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
parser.add_argument("--cells", required=True, help="the mix of a cluster, as pairs of cell and count")
parser.add_argument("--tie", required=True, help="the tie cell of the pool")
parser.add_argument("--fanout", type=int, required=True, help="inputs a tie cell may drive")
parser.add_argument("--prefix", default="spare_")
args = parser.parse_args()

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
ties = {name for name, inst in pool.items() if inst.getMaster().getName() == args.tie}
scan_master = re.compile(r"sg13g2_sdf")
for name, inst in sorted(pool.items()):
    if name in ties:
        outputs = signal_terms(inst, "OUTPUT")
        net = outputs[0].getNet() if outputs else None
        loads = [] if net is None else [iterm for iterm in net.getITerms() if iterm.getInst().getName() != name]
        outside = [iterm.getInst().getName() for iterm in loads if not iterm.getInst().getName().startswith(args.prefix)]
        check(net is not None and not outside and not net.getBTerms() and len(loads) <= args.fanout,
              f"{name}: ties {len(loads)} spare inputs and nothing else"
              + (f" (also {outside[:3]})" if outside else ""))
        continue
    for iterm in signal_terms(inst, "INPUT"):
        net = iterm.getNet()
        pin = f"{name}/{iterm.getMTerm().getName()}"
        if net is None:
            check(False, f"{pin}: input left open")
            continue
        others = [other for other in net.getITerms() if other.getInst().getName() != name]
        chained = [other for other in others if scan_master.match(other.getInst().getMaster().getName())] \
            + [bterm for bterm in net.getBTerms() if bterm.getName().startswith("scan_")]
        drivers = [other.getInst().getName() for other in others if other.getIoType() == "OUTPUT"]
        if chained:
            check(False, f"{pin}: chained, on net {net.getName()} of the scan chains")
        elif drivers != [] and all(driver in ties for driver in drivers) and not net.getBTerms():
            continue
        else:
            check(False, f"{pin}: connected to net {net.getName()}, not to a tie cell of the pool")
    for iterm in signal_terms(inst, "OUTPUT"):
        net = iterm.getNet()
        pin = f"{name}/{iterm.getMTerm().getName()}"
        if net is None:
            continue
        chained = [other for other in net.getITerms() if scan_master.match(other.getInst().getMaster().getName())]
        if chained or any(bterm.getName().startswith("scan_") for bterm in net.getBTerms()):
            check(False, f"{pin}: chained, drives net {net.getName()} of the scan chains")
        elif len(net.getITerms()) > 1 or net.getBTerms():
            check(False, f"{pin}: connected, drives net {net.getName()}")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED"):
        check(False, f"{name}: placement {inst.getPlacementStatus()}, not held")

# the ECO keeps the pool where the frozen layout has it
if args.frozen:
    frozen = pool_of(read(args.frozen, args.frozen_tech_lef))
    moved = [name for name, inst in frozen.items()
             if name not in pool or pool[name].getMaster().getName() != inst.getMaster().getName()
             or pool[name].getLocation() != inst.getLocation() or pool[name].getOrient() != inst.getOrient()]
    check(not moved and len(pool) == len(frozen),
          f"pool as frozen, {len(pool)} cells against {len(frozen)}" + (f", changed {moved[:5]}" if moved else ""))

kinds = collections.Counter(inst.getMaster().getName() for inst in pool.values())
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in pool.values()) / micron ** 2
print(f"pool: {len(listed)} clusters, {len(pool)} cells, {area:.0f} um2: "
      + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
print(f"{len(failures)} failed")
sys.stdout.flush()
os._exit(1 if failures else 0)
