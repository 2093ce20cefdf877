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
# On request the spine's spare groups are framed in green, and an ECO's
# report adds the spares it used in magenta and the wires of the nets it
# routed again in black, with its area framed and drawn once more alone.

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
parser.add_argument("--spares", action="store_true", help="frame the spine's spare groups")
parser.add_argument("--eco-report", help="the ECO's report, for the spares it used and the nets it routed")
parser.add_argument("--eco-out", help="picture of the ECO's area alone")
parser.add_argument("--eco-width", type=int, default=1200)
args = parser.parse_args()
if args.eco_out and not args.eco_report:
    parser.error("--eco-out needs --eco-report")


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
    return box, components, text, dbu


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
top_die, top_components, top_text, top_dbu = read_def(args.top_def)
part_die, part_components, _, _ = read_def(args.part_def)

PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
CLOCK = re.compile(r"^(clock_trunk_|clock_tap|clock_delay_|clkbuf|sram_clock_)")

# Classes in drawing order, each with its layer and colour
CLASSES = {
    "partition cells": (1, 0xd8d8d8),
    "partition SRAMs": (2, 0xe8a33d),
    "spine cells": (3, 0x2857b8),
    "clock trunk and tree": (4, 0xd7263d),
    "clock cells": (5, 0xd7263d),
    "outlines": (6, 0x000000),
    "spare groups": (7, 0x1a9850),
    "ECO wires": (8, 0x000000),
    "ECO spares": (9, 0xe020c0),
    "ECO area": (10, 0xe020c0),
}
HOLLOW = ("spare groups", "ECO area")

# Left out of the ECO's area, where the enlarged clock buffers would hide
# the cells and wires around them
WHOLE_DIE_ONLY = ("clock trunk and tree",)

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

SPARE = re.compile(r"^spare_(\d+)_")

placed = 0
trunk = []
spare_cells = {}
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
    if SPARE.match(name):
        spare_cells[name] = (master, (x, y, x + w, y + h))
    if CLOCK.match(name):
        # Clock buffers are drawn 1 um larger all round, to be seen at
        # the picture's scale.
        draw("clock trunk and tree", (x - 1.0, y - 1.0, x + w + 1.0, y + h + 1.0))
        draw("clock cells", (x, y, x + w, y + h))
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
# Spare groups
# ---------------------------------------------------------------------

# A group is about 4 um wide and two rows high, so its frame stands 2 um
# clear of its cells to be seen at the whole die's scale.
if args.spares:
    groups = {}
    for name, (_, box) in spare_cells.items():
        group = SPARE.match(name).group(1)
        corners = groups.setdefault(group, list(box))
        corners[:] = [min(corners[0], box[0]), min(corners[1], box[1]),
                      max(corners[2], box[2]), max(corners[3], box[3])]
    if not groups:
        fail(f"no spare cells in {args.top_def}")
    for gx1, gy1, gx2, gy2 in groups.values():
        draw("spare groups", (gx1 - 2.0, gy1 - 2.0, gx2 + 2.0, gy2 + 2.0))

# ---------------------------------------------------------------------
# ECO: spares used and nets routed again
# ---------------------------------------------------------------------

def report_section(text, title):
    """The first word of each indented line under a title, to the next blank line."""
    match = re.search(rf"^{title}\n((?:  .*\n)+)", text, re.M)
    if not match:
        fail(f"{args.eco_report}: no section '{title}'")
    return [line.split()[0] for line in match.group(1).splitlines()]


def net_wires(text, names, dbu):
    """Segments, patches and vias of the named nets' routes, in um."""
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{args.top_def}: no NETS")
    wires = {}
    for match in re.finditer(r"^\s*-\s+(\S+)([^;]*);", section.group(1), re.M):
        name = match.group(1).replace("\\", "")
        if name not in names:
            continue
        shapes = []
        for statement in re.split(r"\+\s+ROUTED|\bNEW\b", match.group(2))[1:]:
            tokens = re.findall(r"\(|\)|[^\s()]+", statement.split("+")[0])
            point = None
            position = 1
            while position < len(tokens):
                token = tokens[position]
                if token == "(":
                    close = tokens.index(")", position)
                    values = tokens[position + 1:close]
                    x = point[0] if values[0] == "*" else int(values[0]) / dbu
                    y = point[1] if values[1] == "*" else int(values[1]) / dbu
                    if point is not None and tokens[position - 1] == ")":
                        shapes.append(("segment", point, (x, y)))
                    point = (x, y)
                    position = close + 1
                elif token == "RECT":
                    close = tokens.index(")", position)
                    dx1, dy1, dx2, dy2 = (int(value) / dbu for value in tokens[position + 2:close])
                    shapes.append(("patch", (point[0] + dx1, point[1] + dy1), (point[0] + dx2, point[1] + dy2)))
                    position = close + 1
                elif token in ("MASK", "VIRTUAL"):
                    position += 2 if token == "MASK" else 1
                else:
                    shapes.append(("via", point, point))
                    position += 1
        wires[name] = shapes
    return wires


eco_box = None
if args.eco_report:
    try:
        report = open(args.eco_report, encoding="utf-8").read()
    except OSError as error:
        fail(f"cannot read {args.eco_report}: {error.strerror}")
    used = report_section(report, "Spares used")
    routed = report_section(report, "Nets routed again, wire before and after in um")
    for name in used:
        if name not in spare_cells:
            fail(f"{name} of the report is not a spare cell of {args.top_def}")
    wires = net_wires(top_text, set(routed), top_dbu)
    for name in routed:
        if not wires.get(name):
            fail(f"{name} of the report has no routed wire in {args.top_def}")

    points = [point for name in routed for _, *ends in wires[name] for point in ends]
    points += [corner for name in used for corner in (spare_cells[name][1][:2], spare_cells[name][1][2:])]
    ex1, ey1 = min(x for x, _ in points) - 6.0, min(y for _, y in points) - 6.0
    ex2, ey2 = max(x for x, _ in points) + 6.0, max(y for _, y in points) + 6.0

    # The area is widened to at least twice its height, so that its picture
    # below the die stays a strip.
    widen = max(0.0, 2.0 * (ey2 - ey1) - (ex2 - ex1)) / 2
    ex1, ex2 = ex1 - widen, ex2 + widen
    eco_box = (ex1, ey1, ex2, ey2)

    # Wires are drawn 4 pixels wide in the area's picture and used spares
    # 12 pixels larger all round, far above their own sizes, so that they
    # stand out from the cells around them.
    pixel = (ex2 - ex1) / args.eco_width
    half = max(0.1, 2 * pixel)
    for name in routed:
        for kind, (ax, ay), (bx, by) in wires[name]:
            if kind == "via":
                box = (ax - 1.5 * half, ay - 1.5 * half, ax + 1.5 * half, ay + 1.5 * half)
            elif kind == "patch":
                box = (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))
            else:
                box = (min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half)
            draw("ECO wires", box)
    grow = max(0.3, 12 * pixel)
    for name in used:
        sx1, sy1, sx2, sy2 = spare_cells[name][1]
        draw("ECO spares", (sx1 - grow, sy1 - grow, sx2 + grow, sy2 + grow))

    for edge in ((ex1, ey1, ex2, ey1 + 0.8), (ex1, ey2 - 0.8, ex2, ey2),
                 (ex1, ey1, ex1 + 0.8, ey2), (ex2 - 0.8, ey1, ex2, ey2)):
        draw("ECO area", edge)
    print(f"picture.py: {len(used)} spares used and {len(routed)} nets routed again, "
          f"in {ex2 - ex1:.1f} x {ey2 - ey1:.1f} um from ({ex1:.1f}, {ey1:.1f})")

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

    def set_layers(whole_die):
        iterator = view.begin_layers()
        while not iterator.at_end():
            node = iterator.current()
            properties = node.dup()
            for name, (number, colour) in CLASSES.items():
                if node.source_layer == number:
                    properties.fill_color = colour
                    properties.frame_color = colour
                    properties.dither_pattern = 1 if name in HOLLOW else 0
                    properties.width = 3 if name in HOLLOW else 0
                    properties.visible = whole_die or name not in WHOLE_DIE_ONLY
            view.set_layer_properties(iterator, properties)
            iterator.next()

    set_layers(True)
    view.zoom_box(db.DBox(x1 - 2, y1 - 2, x2 + 2, y2 + 2))
    height = int(args.width * (y2 - y1 + 4) / (x2 - x1 + 4))
    view.save_image(args.out, args.width, height)
    if args.eco_out:
        set_layers(False)
        view.zoom_box(db.DBox(*eco_box))
        height = int(args.eco_width * (ey2 - ey1) / (ex2 - ex1))
        view.save_image(args.eco_out, args.eco_width, height)

print(f"picture.py: {args.out}, {len(top_components)} top components, "
      f"{len(part_shapes)} partition cells drawn in each of 4 partitions")
