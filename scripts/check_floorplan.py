#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py
# Holds a placed partition to its floorplan and scan targets
# =============================================================================

import argparse
import re
import sys

UTIL_TOLERANCE_PCT = 5.0
CLOCK_TOLERANCE_UM = 2.0
BANK = "fakeram_256x128"
ISTORE = "fakeram7_64x256"


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_sections(path):
    text = open(path).read()
    sections = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            raise ValueError("no %s section" % name)
        sections[name] = [item.strip() for item in match.group(1).split(";") if item.strip()]
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    return sections, units, die


def parse_components(items, units):
    components = {}
    for item in items:
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
        if not match:
            raise ValueError("unplaced or unread component: %s" % item[:80])
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x) / units, int(y) / units, orient)
    return components


def parse_pins(items, units):
    pins = {}
    for item in items:
        if "+ SPECIAL" in item:
            continue
        match = re.match(r"- (\S+) .*?\+ LAYER (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item, re.S)
        if not match:
            raise ValueError("unplaced or unread pin: %s" % item[:80])
        name, layer, x, y = match.groups()
        pins[name] = (layer, int(x) / units, int(y) / units)
    return pins


def parse_nets(items):
    nets = {}
    for item in items:
        match = re.match(r"- (\S+)(.*)", item, re.S)
        name, rest = match.groups()
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
    return nets


def unescape(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def placed_size(size, orient):
    width, height = size
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def check_utilization(components, sizes, die, settings, units):
    area = 0.0
    for master, _, _, _ in components.values():
        if master.startswith("TAPCELL"):
            continue
        if master not in sizes:
            raise ValueError("no LEF size for %s" % master)
        area += sizes[master][0] * sizes[master][1]
    core = (die[2] - die[0]) * (die[3] - die[1]) / units / units
    util = 100.0 * area / core
    target = 100.0 * float(settings["target_util"][0])
    ok = abs(util - target) <= UTIL_TOLERANCE_PCT
    return ok, "utilization %.1f%% against %.0f%% +- %.0f" % (util, target, UTIL_TOLERANCE_PCT)


def macro_boxes(components, sizes):
    boxes = {}
    for name, (master, x, y, orient) in components.items():
        if master in (BANK, ISTORE):
            width, height = placed_size(sizes[master], orient)
            boxes[name] = (master, orient, x, y, x + width, y + height)
    return boxes


def check_keepouts(components, sizes, boxes, settings):
    halo = float(settings["macro_halo"][0])
    intruders = []
    for name, (master, x, y, orient) in components.items():
        if name in boxes:
            continue
        width, height = placed_size(sizes[master], orient)
        for macro, (_, _, x0, y0, x1, y1) in boxes.items():
            if x < x1 + halo - 1e-6 and x + width > x0 - halo + 1e-6 and \
               y < y1 + halo - 1e-6 and y + height > y0 - halo + 1e-6:
                intruders.append("%s near %s" % (unescape(name), macro))
    ok = not intruders
    return ok, "%d cells inside the %.1f um keep-outs%s" % (
        len(intruders), halo, (": " + ", ".join(intruders[:5])) if intruders else "")


def check_macros(boxes, die, settings, units):
    banks = sorted((box for box in boxes.values() if box[0] == BANK), key=lambda box: box[2])
    istores = [box for box in boxes.values() if box[0] == ISTORE]
    problems = []
    if len(banks) != 4 or len(istores) != 1:
        return False, "%d banks and %d i stores, not 4 and 1" % (len(banks), len(istores))
    top = die[3] / units
    halo = float(settings["macro_halo"][0])
    for master, orient, x0, y0, x1, y1 in banks + istores:
        if top - y1 > halo:
            problems.append("%s at x %.1f is %.1f um below the north edge" % (master, x0, top - y1))
    placed = sorted(boxes.items())
    for index, (name, (_, _, x0, y0, x1, y1)) in enumerate(placed):
        for other, (_, _, ox0, oy0, ox1, oy1) in placed[index + 1:]:
            if x0 < ox1 and ox0 < x1 and y0 < oy1 and oy0 < y1:
                problems.append("%s overlaps %s" % (name, other))
    istore = istores[0]
    if istore[1] != "FN" or istore[2] > halo:
        problems.append("the i store is not at the west end with its pins east")
    if any(istore[2] >= bank[2] for bank in banks):
        problems.append("a bank lies west of the i store")
    channel = float(settings["channel_width"][0])
    for first, second in (banks[0:2], banks[2:4]):
        if (first[1], second[1]) != ("FN", "N"):
            problems.append("a bank pair is %s/%s, not FN/N" % (first[1], second[1]))
        gap = second[2] - first[4]
        if abs(gap - channel) > 0.2:
            problems.append("a bank channel is %.2f um, not %.1f" % (gap, channel))
    back = banks[2][2] - banks[1][4]
    if back > float(settings["back_gap"][0]) + 0.11:
        problems.append("the bank pairs stand %.2f um apart, not back to back" % back)
    ok = not problems
    return ok, "macro placement and orientation" + (": " + "; ".join(problems) if problems else "")


def check_pins(pins, die, settings, units):
    east = die[2] / units
    height = (die[3] - die[1]) / units
    layer = settings["pin_layer"][0]
    problems = []
    for name, (pin_layer, x, y) in pins.items():
        if pin_layer != layer:
            problems.append("%s on %s" % (name, pin_layer))
        if abs(x - east) > 0.2:
            problems.append("%s off the east edge" % name)
    spans = {"res_": "result_span", "rec_": "record_span", "scan_": "control_span",
             "core_rst_n": "control_span"}
    for prefix, key in spans.items():
        low, high = (float(value) for value in settings[key])
        for name, (_, _, y) in pins.items():
            if name.startswith(prefix) and not low <= y <= high:
                problems.append("%s at y %.2f outside %s" % (name, y, key))
    clock = pins.get("core_clk")
    if not clock or abs(clock[2] - height / 2) > CLOCK_TOLERANCE_UM:
        problems.append("core_clk is not at the middle of the east edge")
    ok = not problems
    return ok, "%d pins on %s at the east edge" % (len(pins), layer) + (
        ": " + ", ".join(problems[:5]) if problems else "")


def check_chains(components, nets, settings):
    chains = int(settings["scan_chains"][0])
    net_of = {}
    for net, members in nets.items():
        for inst, pin in members:
            net_of[(inst, pin)] = net
    scan_cells = {name for name, (master, _, _, _) in components.items() if master.startswith("SDFH")}
    plain = [name for name, (master, _, _, _) in components.items() if re.match(r"DFF|DFFL", master)]
    if plain:
        return False, "%d flip-flops are not scan cells" % len(plain)

    def follow(net):
        # From a net, through buffers and inverter pairs, to the next SI pin
        # or scan output.
        targets, queue, seen = [], [(net, 0)], set()
        while queue:
            net, inverted = queue.pop()
            if net is None or (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            for inst, pin in nets.get(net, []):
                master = components.get(inst, ("",))[0]
                if pin == "SI" and inst in scan_cells and not inverted:
                    targets.append(("cell", inst))
                elif inst == "PIN" and pin.startswith("scan_out") and not inverted:
                    targets.append(("port", pin))
                elif pin == "A" and master.startswith(("BUF", "HB")):
                    queue.append((net_of.get((inst, "Y")), inverted))
                elif pin == "A" and master.startswith("INV"):
                    queue.append((net_of.get((inst, "Y")), 1 - inverted))
        if len(targets) > 1:
            raise ValueError("net %s reaches %d scan inputs and outputs" % (net, len(targets)))
        return targets[0] if targets else ("open", net)

    lengths = []
    covered = set()
    for chain in range(chains):
        port = "scan_in[%d]" % chain
        start = [net for net, members in nets.items() if ("PIN", port) in members]
        if not start:
            return False, "%s drives nothing" % port
        kind, target = follow(start[0])
        length = 0
        while kind == "cell":
            if target in covered:
                return False, "chain %d visits %s twice" % (chain, unescape(target))
            covered.add(target)
            length += 1
            kind, target = follow(net_of.get((target, "QN")))
        if kind != "port" or target != "scan_out[%d]" % chain:
            return False, "chain %d ends at %s %s after %d cells" % (chain, kind, unescape(str(target)), length)
        lengths.append(length)
    missing = len(scan_cells - covered)
    ok = missing == 0 and all(lengths)
    return ok, "%d chains of %s cells, %d scan cells left out" % (
        len(lengths), "/".join(str(length) for length in lengths), missing)


def check_layers(sections, settings, top_layer):
    limit = int(top_layer[1:])
    used = set()
    for name in ("SPECIALNETS", "NETS", "PINS"):
        for item in sections[name]:
            used.update(int(layer) for layer in re.findall(r"\bM(\d)\b", item))
    high = [layer for layer in used if layer > limit]
    flow_top = max(int(layer) for layer in re.findall(r"M(\d)", " ".join(settings["signal_layers"])))
    ok = not high and flow_top <= limit
    return ok, "layers up to M%d, flow routes to M%d, limit %s" % (max(used), flow_top, top_layer)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top-layer", default="M6")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        sizes = read_lef_sizes(args.lef)
        sections, units, die = def_sections(args.def_file)
        components = parse_components(sections["COMPONENTS"], units)
        pins = parse_pins(sections["PINS"], units)
        nets = parse_nets(sections["NETS"])
        boxes = macro_boxes(components, sizes)
        results = [
            ("utilization", check_utilization(components, sizes, die, settings, units)),
            ("keep-outs", check_keepouts(components, sizes, boxes, settings)),
            ("macros", check_macros(boxes, die, settings, units)),
            ("pins", check_pins(pins, die, settings, units)),
            ("chains", check_chains(components, nets, settings)),
            ("layers", check_layers(sections, settings, args.top_layer)),
        ]
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        print("FAIL floorplan check could not run: %s" % error)
        return 1

    failed = 0
    for name, (ok, text) in results:
        print("%s %-12s %s" % ("PASS" if ok else "FAIL", name, text))
        failed += not ok
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
