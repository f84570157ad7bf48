import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--allow-empty", default=r"^$", help="cells that the kit's GDS leaves empty")
args = parser.parse_args()

# DEF WITH THE CELLS' OWN LAYOUTS
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = args.map
config.read_lef_with_def = False
config.lef_files = args.lef
config.macro_layout_files = args.gds
config.macro_resolution_mode = 0
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_blockages = False
config.produce_obstructions = False
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"expected one top cell, found {[cell.name for cell in tops]}")
top = tops[0]
top.name = args.top

# EVERY CELL HAS A LAYOUT
# A cell that the GDS files lack would come out empty or as its LEF abstract.
empty = sorted(
    cell.name for cell in layout.each_cell()
    if cell.cell_index() != top.cell_index() and cell.is_empty() and not re.match(args.allow_empty, cell.name)
)
if empty:
    sys.exit(f"cells without layout: {', '.join(empty[:10])}")
# A cell taken from its LEF abstract instead has pins and obstructions but no active area.
active = layout.find_layer(1, 0)
placed = [layout.cell(index) for index in top.each_child_cell()]
missing = sorted(
    cell.name for cell in placed
    if not cell.name.startswith(("VIA", "sg13g2_fill")) and (active is None or cell.bbox_per_layer(active).empty())
)
if missing:
    sys.exit(f"cells without devices: {', '.join(missing[:10])}")

# No time stamps, so that a rebuild gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"wrote {args.out}: {layout.cells()} cells, top {top.name}, box {top.dbbox()}")
