import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file; its layer map is used")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--block", action="append", default=[], help="GDS of a hardened block, its cell named as its LEF macro")
parser.add_argument("--top", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# READ
# The reader takes relative paths from the DEF's folder, so all are made whole.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(arguments.tech)), lefdef.map_file)
lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = [os.path.abspath(path) for path in arguments.gds]
# Every macro is taken from the GDS files by its name; the abstract of a
# partition names no FOREIGN cell.
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"the DEF holds no cell {arguments.top}")

# A block's own layout replaces its empty cell. Its cells of the kit and its
# vias bear the same names and shapes as the top's, and are read only once.
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in arguments.block:
    layout.read(path, block_options)

# CHECKS
# Every placed cell needs a drawn layout, and the routing needs its vias.
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
if empty:
    sys.exit(f"{len(empty)} cells have no layout: {' '.join(empty[:10])}")

via_layers = {}
for index in layout.layer_indexes():
    base = layout.get_info(index).name.split(".")[0]
    if base.startswith("Via") or base.startswith("TopVia"):
        via_layers[index] = base
vias = dict.fromkeys(via_layers.values(), 0)
for instance in top.each_inst():
    for index, base in via_layers.items():
        if instance.cell.name.startswith("VIA") and not instance.cell.shapes(index).is_empty():
            vias[base] += 1
missing = [name for name in ("Via1", "Via2", "Via3", "Via4") if not vias.get(name)]
if missing:
    sys.exit(f"no routed vias on {' '.join(missing)}")
print("routed vias: " + ", ".join(f"{name} {count}" for name, count in sorted(vias.items())))

# WRITE
for index in [index for index in layout.each_top_cell() if index != top.cell_index()]:
    layout.delete_cell_rec(index)
# Without time stamps the same layout always streams to the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(arguments.output, save)
print(f"wrote {arguments.output}: {len(list(top.each_inst()))} instances in {arguments.top}")
