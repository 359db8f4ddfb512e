"""Holds a placed level to the floorplan and scan targets: utilization, SRAM keep-outs and orientation,
pin sides, outline, routing layers and scan chains. Run as: openroad -python scripts/check_floorplan.py ..."""

import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["feedline", "tracker"])
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--def", dest="def_file", required=True, help="the placed layout")
parser.add_argument("--floorplan", help="the floorplan DEF, for its core; default the placed one")
parser.add_argument("--synth", help="the synthesized netlist, for utilization")
parser.add_argument("--min-layer", default="Metal1")
parser.add_argument("--max-layer", required=True, help="the flow's top routing layer")
parser.add_argument("--halo-um", type=float, default=2.0)
parser.add_argument("--max-flops", type=int, default=600)
args = parser.parse_args()

failures = []


def check(ok, text):
    print(("pass " if ok else "FAIL ") + text)
    if not ok:
        failures.append(text)


def read(def_file):
    db = odb.dbDatabase.create()
    for lef in args.lef:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), def_file)
    return db, db.getChip().getBlock()


db, block = read(args.def_file)
micron = block.getDbUnitsPerMicron()
um = lambda value: value / micron
die = block.getDieArea()
core = block.getCoreArea()
sram = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("RM_IHPSG13")]
partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "feedline"), key=lambda inst: inst.getName())

# outline
width, height = um(die.dx()), um(die.dy())
print(f"die {width:.1f} x {height:.1f} um, {width * height / 1e6:.3f} mm2")
if args.level == "tracker":
    check(width <= 5916.0 and height <= 1183.0, f"outline {width:.1f} x {height:.1f} um within 5916 x 1183 um")
    check(width * height <= 7.0e6, f"area {width * height / 1e6:.3f} mm2 at most 7 mm2")
    check(4.5 <= width / height <= 5.5, f"aspect {width / height:.2f} about 5:1")

# utilization as the floorplan counts it: synthesized cells and macros over the core
if args.level == "feedline":
    masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}
    core_box = core
    if args.floorplan:
        core_box = read(args.floorplan)[1].getCoreArea()
    core_area = um(core_box.dx()) * um(core_box.dy())
    if args.synth:
        cells = re.findall(r"^\s*\\?(\w+)\s+\\?\S+\s*\(", open(args.synth).read(), re.M)
        cell_area = sum(um(masters[name].getWidth()) * um(masters[name].getHeight()) for name in cells if name in masters)
        utilization = 100.0 * cell_area / core_area
        print(f"synthesized cells and macros {cell_area:.0f} um2 over core {core_area:.0f} um2")
        check(61.0 <= utilization <= 63.0, f"partition utilization {utilization:.1f}% at the 62% target")
    else:
        check(False, "partition utilization needs the synthesized netlist")

# SRAMs: R0, keep-outs, and their column or row
for inst in sram + partitions:
    check(inst.getOrient() == "R0", f"{inst.getName()} orientation {inst.getOrient()} is R0")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{inst.getName()} is fixed ({inst.getPlacementStatus()})")
for inst in sram:
    box = inst.getBBox()
    halo = inst.getHalo()
    sides = [halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()] if halo else [0, 0, 0, 0]
    check(halo is not None and min(um(side) for side in sides) >= args.halo_um,
          f"{inst.getName()} has a keep-out of at least {args.halo_um} um on every side")
    margin = int(args.halo_um * micron)
    keep_out = odb.Rect(box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
    inside = [other.getName() for other in block.getInsts()
              if other.getMaster().getType() == "CORE" and other.isPlaced()
              and other.getBBox().xMin() < keep_out.xMax() and other.getBBox().xMax() > keep_out.xMin()
              and other.getBBox().yMin() < keep_out.yMax() and other.getBBox().yMax() > keep_out.yMin()]
    check(not inside, f"{inst.getName()} keep-out holds no standard cell ({len(inside)} found)")

if args.level == "feedline":
    column = [inst for inst in sram if inst.getMaster().getName() == "RM_IHPSG13_1P_256x64_c2_bm_bist"]
    check(len(column) == 6, f"{len(column)} SRAMs of 256x64, six planned")
    if column:
        west = max(um(inst.getBBox().xMin() - core.xMin()) for inst in column)
        spread = um(max(inst.getBBox().xMin() for inst in column) - min(inst.getBBox().xMin() for inst in column))
        check(west <= 20.0 and spread <= 1.0, f"SRAM column on the west edge ({west:.1f} um from the core, spread {spread:.1f} um)")
else:
    frames = [inst for inst in sram if inst.getMaster().getName() == "RM_IHPSG13_1P_256x32_c2_bm_bist"]
    check(len(frames) == 4, f"{len(frames)} frame buffer SRAMs, four planned")
    if frames:
        east = max(um(core.xMax() - inst.getBBox().xMax()) for inst in frames)
        check(east <= 20.0, f"frame buffer SRAMs on the east edge ({east:.1f} um from the core)")
    check(len(partitions) == 4, f"{len(partitions)} partitions, four planned")
    boxes = [inst.getBBox() for inst in partitions]
    check(all(boxes[i].xMax() <= boxes[i + 1].xMin() for i in range(len(boxes) - 1)), "partitions in a row from west to east")
    for left, right in zip(partitions, partitions[1:]):
        gap = um(right.getBBox().xMin() - left.getBBox().xMax())
        check(gap <= 40.0, f"channel {left.getName()} to {right.getName()} {gap:.1f} um, at most 40 um")

# pin sides
def side(box):
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


if args.level == "tracker":
    groups = [("iq_", "south"), ("retune_", "north"), ("mod_", "north"), ("pkt_", "east"), ("ring_req_", "east"),
              ("ring_rsp_", "east"), ("ring_clk", "east"), ("ring_rst_n", "east"), ("clk", "east"), ("rst_n", "east"),
              ("scan_", "east"), ("test_mode", "east")]
else:
    groups = [("iq_", "south"), ("seq_", "north"), ("rt_", "north"), ("fb_", "north"), ("rn_", "north"),
              ("clk", "north"), ("rst_n", "north"), ("scan_", "north"), ("test_mode", "north")]
wrong = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    wanted = next((edge for prefix, edge in groups if name == prefix or name.startswith(prefix)), None)
    box = bterm.getBBox()
    found = side(box)
    if wanted is None or found != wanted:
        wrong.setdefault(name.split("[")[0], (wanted, found))
    if args.level == "tracker" and name.startswith(("retune_", "mod_")) and box.xMin() < die.xMin() + 0.8 * die.dx():
        wrong.setdefault(name.split("[")[0], ("north at the east end", "west of it"))
    if args.level == "tracker" and name.startswith("iq_") and len(partitions) == 4:
        bit = int(re.search(r"\[(\d+)\]", name).group(1)) if "[" in name else 0
        lane = bit // 16 if name.startswith(("iq_i", "iq_q")) else bit
        under = partitions[lane // 2].getBBox()
        if not under.xMin() <= box.xMin() and box.xMax() <= under.xMax():
            wrong.setdefault(name.split("[")[0], (f"under u_feedline_{lane // 2}", "outside it"))
for group, (wanted, found) in sorted(wrong.items()):
    print(f"  {group}: wanted {wanted}, found {found}")
check(not wrong, f"pin sides per port group ({len(wrong)} groups off)")

# routing layers
tech = db.getTech()
lowest, highest = tech.findLayer(args.min_layer), tech.findLayer(args.max_layer)
planned = {"feedline": ("Metal1", "Metal5"), "tracker": ("Metal1", "TopMetal1")}[args.level]
check((args.min_layer, args.max_layer) == planned, f"routing layers {args.min_layer} to {args.max_layer}, planned {planned[0]} to {planned[1]}")
above = set()
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > highest.getRoutingLevel():
            above.add(net.getName())
check(not above, f"no signal wire above {args.max_layer} ({len(above)} nets)")

# scan chains
flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdfrbpq")}
plain = [inst.getName() for inst in block.getInsts() if re.match(r"sg13g2_dfr|sg13g2_dfrbp|sg13g2_sdfbb", inst.getMaster().getName())]
check(not plain, f"every flop is a scan flop ({len(plain)} plain flops)")


def clock_root(inst):
    pin = inst.findITerm("CLK")
    for depth in range(64):
        net = pin.getNet() if pin else None
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        pin = driver.findITerm("CLK") or driver.findITerm("A")
    return None


def next_hop(net):
    sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    scan = [iterm for iterm in sinks if iterm.getMTerm().getName() == "SCD"]
    if scan:
        return scan[0].getInst(), "flop"
    for iterm in sinks:
        master = iterm.getInst().getMaster().getName()
        if master == "feedline" and iterm.getMTerm().getName().startswith("scan_in"):
            return iterm, "partition"
        if re.match(r"sg13g2_(buf|dlygate)", master):
            return iterm.getInst(), "buffer"
    return None, None


chains = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")),
                key=lambda bterm: int(re.search(r"(\d+)", bterm.getName()).group(1)) if "[" in bterm.getName() else 0)
check(bool(chains), f"{len(chains)} scan inputs")
stitched = set()
for bterm in chains:
    index = bterm.getName()[len("scan_in"):]
    net, count, roots, ended = bterm.getNet(), 0, set(), None
    for hop in range(100000):
        if net is None:
            break
        if any(other.getName() == "scan_out" + index for other in net.getBTerms()):
            ended = True
            break
        inst, kind = next_hop(net)
        if kind == "flop":
            stitched.add(inst.getName())
            count += 1
            roots.add(clock_root(inst))
            net = inst.findITerm("Q").getNet()
        elif kind == "buffer":
            net = inst.findITerm("X").getNet() if inst.findITerm("X") else None
        elif kind == "partition":
            roots.add("clk")
            out = inst.getInst().findITerm("scan_out" + inst.getMTerm().getName()[len("scan_in"):])
            net = out.getNet() if out else None
        else:
            break
    check(bool(ended), f"chain{index} reaches scan_out{index}")
    check(count <= args.max_flops, f"chain{index} holds {count} flops at this level, at most {args.max_flops}")
    check(len(roots) == 1 and None not in roots, f"chain{index} in one clock domain ({', '.join(sorted(map(str, roots)))})")
loose = sorted(set(flops) - stitched)
check(not loose, f"every scan flop is on a chain ({len(loose)} left off)")

print(f"{len(failures)} failed")
sys.stdout.flush()
os._exit(1 if failures else 0)
