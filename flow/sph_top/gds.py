# =====================================================================
# gds.py
# Streams the routed top with its cells and partitions
# =====================================================================

import argparse
import sys

import pya

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ---------------------------------------------------------------------
# Routed design
# ---------------------------------------------------------------------

# The LEF files are named in full, because the technology's own list
# counts from the DEF's folder and a wrong folder drops the vias with a
# warning only. Every macro stays an empty cell, filled from the GDS
# files below.
technology = pya.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(args.def_file, options)

# ---------------------------------------------------------------------
# Cells and partitions
# ---------------------------------------------------------------------

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for gds in args.gds:
    layout.read(gds, merge)

top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).is_ghost_cell()})
if empty:
    sys.exit("gds: no layout for " + ", ".join(empty))

for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

layout.write(args.out)
print(f"gds: {args.out} written with {layout.cells()} cells")
