import sys

import klayout.db as db

def_file = def_file  # noqa: F821, set by klayout -rd
out_file = out_file  # noqa: F821
lef_files = lef_files.split()  # noqa: F821
gds_files = gds_files.split()  # noqa: F821
map_file = map_file  # noqa: F821
top_name = top_name  # noqa: F821

# wiring and pins from the DEF, cells as empty placeholders
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.produce_cell_outlines = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"merge: no cell {top_name} in {def_file}")
placeholders = {layout.cell(index).name for index in top.each_child_cell()}

# cell layouts go into the placeholders of the same name
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for gds_file in gds_files:
    layout.read(gds_file, cell_options)

for cell in list(layout.top_cells()):
    if cell.name != top_name:
        cell.prune_cell()

empty = sorted(name for name in placeholders if layout.cell(name).is_empty())
if empty:
    sys.exit(f"merge: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")

layout.write(out_file)
shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
print(f"merge: {out_file} with {len(placeholders)} cells and {shapes} shapes at the top")
