# =====================================================================
# gds.py
# Streams the routed partition with its cells
# =====================================================================

import argparse
import sys

import pya

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--black-box", nargs="*", default=[])
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ---------------------------------------------------------------------
# Routed design
# ---------------------------------------------------------------------

# The LEF files are named in full, because the technology's own list
# counts from the DEF's folder and a wrong folder drops the vias with a
# warning only. Cells stay empty here and come from the GDS files below.
technology = pya.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(args.def_file, options)

top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# ---------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------

# Pins are streamed on their own layers only, named with the technology's
# pin suffix. Each is copied to the drawn metal, so that the checks and the
# top's wires meet metal there.
pin_suffix = options.lefdef_config.pins_suffix
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if not pin_suffix or not info.name.endswith(pin_suffix):
        continue
    drawn = layout.layer(info.layer, options.lefdef_config.routing_datatype)
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawn).insert(shape)
            copied += 1
if copied == 0:
    sys.exit("gds: no pin shapes found on layers ending in " + repr(pin_suffix))
print(f"gds: {copied} pin shapes copied to drawn metal")

# ---------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for gds in args.gds:
    layout.read(gds, merge)

# Only the named black boxes (SRAMs without a layout) may stay empty.
empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).is_ghost_cell()
                or layout.cell(index).is_empty()})
missing = [name for name in empty if name not in args.black_box]
if missing:
    sys.exit("gds: no layout for " + ", ".join(missing))

for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

layout.write(args.out)
print(f"gds: {args.out} written with {layout.cells()} cells, empty: {', '.join(empty) or 'none'}")
