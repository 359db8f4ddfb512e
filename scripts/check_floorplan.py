"""Floorplan and scan targets of a placed level, run by openroad -python."""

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
parser.add_argument("--synth", help="the synthesized netlist, for its area before scan")
parser.add_argument("--routed", help="a routed layout of the level, for the layers its wires use")
parser.add_argument("--min-layer", required=True, help="the flow's lowest routing layer")
parser.add_argument("--max-layer", required=True, help="the flow's top routing layer")
parser.add_argument("--halo-um", type=float, required=True, help="the flow's macro keep-out")
parser.add_argument("--max-flops", type=int, required=True, help="flops a chain may hold at this level")
parser.add_argument("--spare-prefix", default="spare_", help="names of the spare pool, placed after the floorplan")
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

# starting utilization: standard cells as the floorplan holds them, scan flops in, and macros over the core
if args.level == "feedline":
    masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}
    area = lambda master: um(master.getWidth()) * um(master.getHeight())
    floorplan_block = read(args.floorplan)[1] if args.floorplan else block
    core_box = floorplan_block.getCoreArea()
    core_area = um(core_box.dx()) * um(core_box.dy())
    held = [inst.getMaster() for inst in floorplan_block.getInsts() if inst.getMaster().getType().startswith(("CORE", "BLOCK"))]
    macro_area = sum(area(master) for master in held if master.getType().startswith("BLOCK"))
    cell_area = sum(area(master) for master in held if master.getType().startswith("CORE"))
    scan_flops = sum(1 for master in held if master.getName().startswith("sg13g2_sdf"))
    print(f"floorplan holds {cell_area:.0f} um2 of standard cells ({scan_flops} scan flops) and {macro_area:.0f} um2 of macros"
          f" over core {core_area:.0f} um2")
    if args.synth:
        cells = re.findall(r"^\s*\\?(\w+)\s+\\?\S+\s*\(", open(args.synth).read(), re.M)
        synthesized = sum(area(masters[name]) for name in cells if name in masters and masters[name].getType().startswith("CORE"))
        print(f"synthesized standard cells before scan {synthesized:.0f} um2, {100.0 * (synthesized + macro_area) / core_area:.1f}% with the macros")
    # The spare pool is placed after the floorplan, so the placed layout gives its area.
    floorplan_names = {inst.getName() for inst in floorplan_block.getInsts()}
    spares = [inst.getMaster() for inst in block.getInsts()
              if inst.getName().startswith(args.spare_prefix) and inst.getName() not in floorplan_names]
    spare_area = sum(area(master) for master in spares)
    print(f"spare pool placed after the floorplan {spare_area:.0f} um2 ({len(spares)} cells)")
    utilization = 100.0 * (cell_area + spare_area + macro_area) / core_area
    check(scan_flops > 0, f"floorplan netlist holds scan flops ({scan_flops})")
    check(utilization <= 62.0, f"partition starting utilization {utilization:.1f}%, at most 62.0%")

# which edge of a macro its signal pins stand on
def pin_edge(inst):
    box = inst.getBBox()
    counts = {"west": 0, "east": 0, "south": 0, "north": 0}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or not iterm.getMTerm().getMPins():
            continue
        pin = iterm.getBBox()
        distances = {"west": pin.xMin() - box.xMin(), "east": box.xMax() - pin.xMax(),
                     "south": pin.yMin() - box.yMin(), "north": box.yMax() - pin.yMax()}
        counts[min(distances, key=distances.get)] += 1
    return max(counts, key=counts.get)


# macros fixed, keep-outs clear
for inst in sram + partitions:
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{inst.getName()} is fixed ({inst.getPlacementStatus()})")
for inst in partitions:
    check(inst.getOrient() == "R0", f"{inst.getName()} orientation {inst.getOrient()} is R0")

# DEF carries no halo, so the keep-out is the flow's setting and no cell may stand in it
margin = int(args.halo_um * micron)
cells = [(other.getName(), other.getBBox()) for other in block.getInsts()
         if other.getMaster().getType() == "CORE" and other.isPlaced()]
for inst in sram:
    box = inst.getBBox()
    keep_out = odb.Rect(box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
    inside = [name for name, other in cells
              if other.xMin() < keep_out.xMax() and other.xMax() > keep_out.xMin()
              and other.yMin() < keep_out.yMax() and other.yMax() > keep_out.yMin()]
    check(not inside, f"{inst.getName()} keep-out of {args.halo_um} um holds no standard cell ({len(inside)} found)")

# the partition's SRAMs stand R0 in a west column with their pins facing south
if args.level == "feedline":
    column = [inst for inst in sram if inst.getMaster().getName() == "RM_IHPSG13_1P_256x64_c2_bm_bist"]
    check(len(column) == 6, f"{len(column)} SRAMs of 256x64, six planned")
    for inst in column:
        check(inst.getOrient() == "R0", f"{inst.getName()} orientation {inst.getOrient()} is R0")
        check(pin_edge(inst) == "south", f"{inst.getName()} pins face {pin_edge(inst)}, planned south")
    if column:
        west = max(um(inst.getBBox().xMin() - core.xMin()) for inst in column)
        spread = um(max(inst.getBBox().xMin() for inst in column) - min(inst.getBBox().xMin() for inst in column))
        check(west <= 20.0 and spread <= 1.0, f"SRAM column on the west edge ({west:.1f} um from the core, spread {spread:.1f} um)")

# the frame buffer stands in two columns at the east end, R90 west of a logic channel and R270 east of it
else:
    frames = sorted((inst for inst in sram if inst.getMaster().getName() == "RM_IHPSG13_1P_256x32_c2_bm_bist"),
                    key=lambda inst: inst.getBBox().xMin())
    check(len(frames) == 4, f"{len(frames)} frame buffer SRAMs, four planned")
    if len(frames) == 4:
        west_column, east_column = frames[:2], frames[2:]
        for inst in west_column:
            check(inst.getOrient() == "R90", f"{inst.getName()} in the west column is {inst.getOrient()}, planned R90")
            check(pin_edge(inst) == "east", f"{inst.getName()} pins face {pin_edge(inst)}, planned east")
        for inst in east_column:
            check(inst.getOrient() == "R270", f"{inst.getName()} in the east column is {inst.getOrient()}, planned R270")
            check(pin_edge(inst) == "west", f"{inst.getName()} pins face {pin_edge(inst)}, planned west")
        channel = um(min(inst.getBBox().xMin() for inst in east_column) - max(inst.getBBox().xMax() for inst in west_column))
        east = um(core.xMax() - max(inst.getBBox().xMax() for inst in east_column))
        east_end = partitions[-1].getBBox().xMax() if partitions else core.xMin()
        check(channel > 0 and all(inst.getBBox().xMin() >= east_end for inst in frames),
              f"frame buffer columns east of the partitions, {channel:.1f} um logic channel between them")
        check(east <= 20.0, f"east column {east:.1f} um from the core edge")
    check(len(partitions) == 4, f"{len(partitions)} partitions, four planned")
    boxes = [inst.getBBox() for inst in partitions]
    check(all(boxes[i].xMax() <= boxes[i + 1].xMin() for i in range(len(boxes) - 1)), "partitions in a row from west to east")
    for left, right in zip(partitions, partitions[1:]):
        gap = um(right.getBBox().xMin() - left.getBBox().xMax())
        check(gap <= 40.0, f"channel {left.getName()} to {right.getName()} {gap:.1f} um, at most 40 um")

# bus channel tracks at the east edge of each partition
# A net crosses the channel there if it has pins on both sides of the edge and
# one at or above the partitions. Tracks that a supply wire or via touches
# anywhere along the partitions are no use to a long link, so they are not counted.
def supply_boxes(layer_name):
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    if box.getTechLayer().getName() == layer_name:
                        yield box.xMin(), box.yMin(), box.xMax(), box.yMax()
                    continue
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for cut in via.getBoxes():
                    if cut.getTechLayer() is not None and cut.getTechLayer().getName() == layer_name:
                        yield cut.xMin() + x, cut.yMin() + y, cut.xMax() + x, cut.yMax() + y


if args.level == "tracker" and partitions:
    floor = max(inst.getBBox().yMax() for inst in partitions)
    west_end = min(inst.getBBox().xMin() for inst in partitions)
    east_end_x = max(inst.getBBox().xMax() for inst in partitions)
    tracks = blocked = 0
    for layer_name in ("Metal3", "Metal5"):
        layer = db.getTech().findLayer(layer_name)
        grid = block.findTrackGrid(layer)
        reach = layer.getSpacing() + layer.getWidth() // 2
        boxes = [box for box in supply_boxes(layer_name) if box[2] > west_end and box[0] < east_end_x and box[3] > floor]
        for y in (grid.getGridY() if grid else []):
            if y > floor:
                tracks += 1
                blocked += any(box[1] - reach < y < box[3] + reach for box in boxes)
    free = tracks - blocked
    print(f"bus channel {um(die.yMax() - floor):.2f} um: {tracks} Metal3 and Metal5 tracks, {blocked} blocked by the supply grid")
    terms = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [term.getBBox() for term in list(net.getITerms()) + list(net.getBTerms())]
        terms.append(([(box.xMin() + box.xMax()) // 2 for box in boxes], any(box.yMax() >= floor for box in boxes)))
    for inst in partitions:
        cut = inst.getBBox().xMax()
        nets = sum(1 for xs, high in terms if high and min(xs) < cut <= max(xs))
        use = 100.0 * nets / free if free > 0 else float("inf")
        check(use <= 70.0, f"bus channel at the east edge of {inst.getName()}: {nets} nets on {free} free tracks, {use:.1f}% of at most 70%")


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
              ("clk", "north"), ("rst_n", "north"), ("scan_en", "north"), ("test_mode", "north")]


# The partition's chains hop across the plain channels: inputs 0..39 and outputs 40..79 on the
# east edge, outputs 0..39 and inputs 40..79 on the west edge.
def scan_side(name):
    bit = int(re.search(r"\[(\d+)\]", name).group(1))
    eastward = name.startswith("scan_in") == (bit < 40)
    return ("scan_in" if name.startswith("scan_in") else "scan_out") + ("[0:39]" if bit < 40 else "[40:79]"), \
        "east" if eastward else "west"

wrong = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    group = name.split("[")[0]
    wanted = next((edge for prefix, edge in groups if name == prefix or name.startswith(prefix)), None)
    if args.level == "feedline" and name.startswith(("scan_in[", "scan_out[")):
        group, wanted = scan_side(name)
    box = bterm.getBBox()
    found = side(box)
    if wanted is None or found != wanted:
        wrong.setdefault(group, (wanted, found))
    if args.level == "tracker" and name.startswith(("retune_", "mod_")) and box.xMin() < die.xMin() + 0.8 * die.dx():
        wrong.setdefault(name.split("[")[0], ("north at the east end", "west of it"))
    if args.level == "tracker" and name.startswith("iq_") and len(partitions) == 4:
        bit = int(re.search(r"\[(\d+)\]", name).group(1)) if "[" in name else 0
        lane = bit // 16 if name.startswith(("iq_i", "iq_q")) else bit
        under = partitions[lane // 2].getBBox()
        if not (under.xMin() <= box.xMin() and box.xMax() <= under.xMax()):
            wrong.setdefault(name.split("[")[0], (f"under u_feedline_{lane // 2}", "outside it"))
for group, (wanted, found) in sorted(wrong.items()):
    print(f"  {group}: wanted {wanted}, found {found}")
check(not wrong, f"pin sides per port group ({len(wrong)} groups off)")

# routing layers of the flow, and of the wires where a routed layout is given
tech = db.getTech()
highest = tech.findLayer(args.max_layer)
planned = {"feedline": "Metal5", "tracker": "TopMetal1"}[args.level]
check(args.max_layer == planned, f"flow routes {args.min_layer} to {args.max_layer}, planned up to {planned}")
check(tech.findLayer(args.min_layer).getRoutingLevel() <= tech.findLayer("Metal2").getRoutingLevel(),
      f"flow's lowest routing layer {args.min_layer} at Metal2 or below")
if args.routed:
    routed_db, routed_block = read(args.routed)
    routed_top = routed_db.getTech().findLayer(args.max_layer).getRoutingLevel()
    above, wired = set(), 0
    for net in routed_block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        wired += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > routed_top:
                above.add(net.getName())
    check(wired > 0, f"{wired} routed signal nets in {os.path.basename(args.routed)}")
    check(not above, f"no signal wire above {args.max_layer} ({len(above)} nets)")

# scan chains
flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdfrbpq")}
# spare flops stay out of the chains by design
plain = [inst.getName() for inst in block.getInsts() if re.match(r"sg13g2_dfr|sg13g2_dfrbp|sg13g2_sdfbb", inst.getMaster().getName())
         and not inst.getName().startswith(args.spare_prefix)]
check(not plain, f"every flop but the spares is a scan flop ({len(plain)} plain flops)")
repeater = re.compile(r"sg13g2_(buf|inv|dlygate)")


def clock_root(pin):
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


def output(inst):
    return next((iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()), None)


# Repair may hang the next scan input behind buffers or inverters of the functional
# net, so the next hop is searched through every repeater tree of the net.
def next_hops(net, index):
    hops, inverted, frontier, seen = [], {}, [(net, 0)], set()
    while frontier:
        current, inversions = frontier.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        if any(bterm.getName() == f"scan_out[{index}]" for bterm in current.getBTerms()):
            hops.append(("end", None, inversions))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if pin == "SCD":
                hops.append(("flop", inst, inversions))
            elif master == "feedline" and pin.startswith("scan_in"):
                hops.append(("partition", iterm, inversions))
            elif repeater.match(master):
                frontier.append((output(inst), inversions + master.startswith("sg13g2_inv")))
    return hops


chains = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in[")),
                key=lambda bterm: int(re.search(r"\[(\d+)\]", bterm.getName()).group(1)))
planned_chains = {"feedline": 80, "tracker": 46}[args.level]
check(len(chains) == planned_chains, f"{len(chains)} scan inputs, {planned_chains} planned")
order = {inst.getName(): position for position, inst in enumerate(partitions)}
stitched = set()
for bterm in chains:
    index = int(re.search(r"\[(\d+)\]", bterm.getName()).group(1))
    net, count, roots, ended, inversions, visits = bterm.getNet(), 0, set(), False, 0, []
    while net is not None and count <= len(flops):
        hops = next_hops(net, index)
        if len(hops) != 1:
            print(f"  chain {index}: {len(hops)} next hops from net {net.getName()}")
            break
        kind, target, hop_inversions = hops[0]
        inversions += hop_inversions
        if kind == "end":
            ended = True
            break
        if kind == "flop":
            stitched.add(target.getName())
            count += 1
            roots.add(clock_root(target.findITerm("CLK")))
            net = target.findITerm("Q").getNet()
        else:
            segment = int(re.search(r"\[(\d+)\]", target.getMTerm().getName()).group(1))
            visits.append((order[target.getInst().getName()], segment))
            roots.add(clock_root(target.getInst().findITerm("clk")))
            out = target.getInst().findITerm(f"scan_out[{segment}]")
            net = out.getNet() if out else None
    check(ended, f"chain {index} reaches scan_out[{index}] ({inversions} inversions)")
    check(count <= args.max_flops, f"chain {index} holds {count} flops at this level, at most {args.max_flops}")
    check(len(roots) == 1 and None not in roots, f"chain {index} in one clock domain ({', '.join(sorted(map(str, roots)))})")
    if args.level == "tracker":
        # chains 0..39 run west through segment i of each partition and back east through segment 40 + i
        wanted = [(3, index), (2, index), (1, index), (0, index), (0, 40 + index), (1, 40 + index),
                  (2, 40 + index), (3, 40 + index)] if index < 40 else []
        route = " ".join(f"fl{position}.{segment}" for position, segment in visits) or "no partition"
        check(visits == wanted, f"chain {index} runs through {route}")
loose = sorted(set(flops) - stitched)
check(not loose, f"every scan flop is on a chain ({len(loose)} left off)")

print(f"{len(failures)} failed")
sys.stdout.flush()
os._exit(1 if failures else 0)
