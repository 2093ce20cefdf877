# =====================================================================
# picture.py
# Picture of the routed top with the partitions' contents
# =====================================================================

# The top's own layout holds each partition as an abstract, and a view
# of its layers shows mostly the M8 and M9 straps. This picture is drawn
# from the placements instead: the die and partition outlines, each
# partition's SRAMs and cells mapped through its placement and
# orientation, the spine's cells, and the clock trunk and tree buffers,
# each class on a layer of its own colour: partition cells light grey,
# SRAMs orange, spine cells blue, clock buffers and the trunk (a line
# through its buffers) red, outlines black. Wires and straps are left out.

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--top-def", required=True)
parser.add_argument("--part-def", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()


def fail(message):
    sys.exit(f"picture.py: {message}")


# ---------------------------------------------------------------------
# Masters and placements
# ---------------------------------------------------------------------

def master_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path, encoding="utf-8").read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    try:
        text = open(path, encoding="utf-8").read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    dbu = int(units.group(1))
    components = []
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
            section.group(2), re.M | re.S):
        components.append((name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu, orient))
    if len(components) != int(section.group(1)):
        fail(f"{path}: COMPONENTS declares {section.group(1)}, {len(components)} placed ones parsed")
    box = [int(v) / dbu for v in die.groups()]
    return box, components


def mapped(box, origin, size, orient):
    """A box inside a master placed at origin with one of the DEF orientations."""
    x1, y1, x2, y2 = box
    w, h = size
    ox, oy = origin
    if orient == "N":
        return (ox + x1, oy + y1, ox + x2, oy + y2)
    if orient == "S":
        return (ox + w - x2, oy + h - y2, ox + w - x1, oy + h - y1)
    if orient == "FN":
        return (ox + w - x2, oy + y1, ox + w - x1, oy + y2)
    if orient == "FS":
        return (ox + x1, oy + h - y2, ox + x2, oy + h - y1)
    fail(f"orientation {orient} is not drawn")


sizes = master_sizes(args.lef)
top_die, top_components = read_def(args.top_def)
part_die, part_components = read_def(args.part_def)

PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
CLOCK = re.compile(r"^(clock_trunk_|clock_tap|clock_delay_|clkbuf|sram_clock_)")

# Classes in drawing order, each with its layer and colour
CLASSES = {
    "partition cells": (1, 0xd8d8d8),
    "partition SRAMs": (2, 0xe8a33d),
    "spine cells": (3, 0x2857b8),
    "clock trunk and tree": (4, 0xd7263d),
    "outlines": (5, 0x000000),
}

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("picture")
layers = {name: layout.layer(number, 0, name) for name, (number, _) in CLASSES.items()}


def draw(kind, box):
    cell.shapes(layers[kind]).insert(db.DBox(*box))


# ---------------------------------------------------------------------
# Partitions and their contents
# ---------------------------------------------------------------------

part_size = (part_die[2] - part_die[0], part_die[3] - part_die[1])
part_shapes = []
for name, master, x, y, orient in part_components:
    if master.startswith(PHYSICAL):
        continue
    if master not in sizes:
        fail(f"no LEF size of {master}")
    w, h = sizes[master]
    # A cell's own box inside the partition, for the orientation it stands in.
    kind = "partition SRAMs" if master.startswith("fakeram") else "partition cells"
    if orient in ("S", "FN", "FS", "N"):
        part_shapes.append((kind, (x, y, x + w, y + h)))
    else:
        fail(f"{name} stands in orientation {orient}")

placed = 0
trunk = []
for name, master, x, y, orient in top_components:
    if master == "sph_part":
        for kind, box in part_shapes:
            draw(kind, mapped(box, (x, y), part_size, orient))
        outline = mapped(tuple(part_die), (x, y), part_size, orient)
        for edge in ((outline[0], outline[1], outline[2], outline[1] + 0.4),
                     (outline[0], outline[3] - 0.4, outline[2], outline[3]),
                     (outline[0], outline[1], outline[0] + 0.4, outline[3]),
                     (outline[2] - 0.4, outline[1], outline[2], outline[3])):
            draw("outlines", edge)
        placed += 1
        continue
    if master.startswith(PHYSICAL):
        continue
    if master not in sizes:
        fail(f"no LEF size of {master}")
    w, h = sizes[master]
    if CLOCK.match(name):
        # Clock buffers are drawn 1 um larger all round, to be seen at
        # the picture's scale.
        draw("clock trunk and tree", (x - 1.0, y - 1.0, x + w + 1.0, y + h + 1.0))
        if name.startswith(("clock_trunk_", "clock_tap")):
            trunk.append((name, x + w / 2, y + h / 2))
    else:
        draw("spine cells", (x, y, x + w, y + h))

# The trunk as a line through its buffers, from the clock pin's buffer
# to the tap, in the order of its stages.
trunk.sort(key=lambda stage: (stage[0] == "clock_tap", stage[0]))
for (_, xa, ya), (_, xb, yb) in zip(trunk, trunk[1:]):
    draw("clock trunk and tree", (min(xa, xb) - 0.6, min(ya, yb) - 0.6, max(xa, xb) + 0.6, ya + 0.6))
    draw("clock trunk and tree", (xb - 0.6, min(ya, yb) - 0.6, xb + 0.6, max(ya, yb) + 0.6))
if len(trunk) < 2:
    fail(f"{len(trunk)} trunk buffers in {args.top_def}")

if placed != 4:
    fail(f"{placed} partitions placed in {args.top_def}, not 4")

x1, y1, x2, y2 = top_die
for edge in ((x1, y1, x2, y1 + 0.6), (x1, y2 - 0.6, x2, y2), (x1, y1, x1 + 0.6, y2), (x2 - 0.6, y1, x2, y2)):
    draw("outlines", edge)

# ---------------------------------------------------------------------
# Rendering
# ---------------------------------------------------------------------

with tempfile.TemporaryDirectory() as folder:
    path = os.path.join(folder, "picture.oas")
    layout.write(path)
    view = lay.LayoutView()
    view.load_layout(path, True)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        properties = node.dup()
        for name, (number, colour) in CLASSES.items():
            if node.source_layer == number:
                properties.fill_color = colour
                properties.frame_color = colour
                properties.dither_pattern = 0
                properties.width = 0
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.zoom_box(db.DBox(x1 - 2, y1 - 2, x2 + 2, y2 + 2))
    height = int(args.width * (y2 - y1 + 4) / (x2 - x1 + 4))
    view.save_image(args.out, args.width, height)

print(f"picture.py: {args.out}, {len(top_components)} top components, "
      f"{len(part_shapes)} partition cells drawn in each of 4 partitions")
