"""TopMetal2 lines wider than 5 um keep 5 um from any TopMetal2 line that runs beside them for over 50 um
(the kit's rule TM2.bR), on the final layout. Run as: openroad -python scripts/check_tm2_spacing.py ..."""

import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--layer", default="TopMetal2")
parser.add_argument("--wide-um", type=float, default=5.0)
parser.add_argument("--space-um", type=float, default=5.0)
parser.add_argument("--run-um", type=float, default=50.0)
args = parser.parse_args()

db = odb.dbDatabase.create()
for lef in args.lef:
    odb.read_lef(db, lef)
odb.read_def(db.getTech(), args.def_file)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

# shapes of the layer: special wires of the supply nets, then signal wires
shapes = []
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.getTechLayer() is not None and box.getTechLayer().getName() == args.layer:
                shapes.append((net.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    wire = net.getWire()
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer, points, width = None, [], 0
    while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer, points = decoder.getLayer(), []
            width = layer.getWidth() if layer is not None else 0
        elif opcode == odb.dbWireDecoder.POINT and layer is not None and layer.getName() == args.layer:
            points.append(decoder.getPoint())
            if len(points) >= 2:
                (x0, y0), (x1, y1) = points[-2], points[-1]
                half = width // 2
                shapes.append((net.getName(), min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
        elif opcode == odb.dbWireDecoder.RECT and layer is not None and layer.getName() == args.layer:
            x0, y0, x1, y1 = decoder.getRect()
            shapes.append((net.getName(), x0, y0, x1, y1))

wide, space, run = (int(round(value * micron)) for value in (args.wide_um, args.space_um, args.run_um))
print(f"{len(shapes)} {args.layer} shapes")

# pairs side by side: apart on one axis, overlapping on the other by more than the run length
shapes.sort(key=lambda shape: shape[1])
violations = []
for i, first in enumerate(shapes):
    for second in shapes[i + 1:]:
        if second[1] - first[3] >= space:
            break
        widths = [min(shape[3] - shape[1], shape[4] - shape[2]) for shape in (first, second)]
        if max(widths) <= wide:
            continue
        gap_x = max(first[1], second[1]) - min(first[3], second[3])
        gap_y = max(first[2], second[2]) - min(first[4], second[4])
        for gap, overlap in ((gap_x, -gap_y), (gap_y, -gap_x)):
            if 0 < gap < space and overlap > run:
                violations.append((first, second, gap, overlap))

for first, second, gap, overlap in violations[:20]:
    print(f"  {first[0]} at ({first[1] / micron:.2f}, {first[2] / micron:.2f}) and {second[0]} at "
          f"({second[1] / micron:.2f}, {second[2] / micron:.2f}): {gap / micron:.2f} um apart over {overlap / micron:.1f} um")
print(f"{'FAIL' if violations else 'pass'} {len(violations)} pairs of {args.layer} lines closer than {args.space_um} um "
      f"beside a line wider than {args.wide_um} um over more than {args.run_um} um")
sys.stdout.flush()
os._exit(1 if violations or not shapes else 0)
