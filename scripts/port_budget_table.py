#!/usr/bin/env python3
# =============================================================================
# port_budget_table.py
# Tables of partition port slack per placement
# =============================================================================

import argparse
import pathlib
import re
import sys

PLACEMENTS = ("u_part_sw", "u_part_nw", "u_part_se", "u_part_ne")
SESSIONS = ("part_ss", "part_ff", "flat_ss", "flat_ff")

# Functional period and the spine's side of each port path, in ps, by grade
GRADES = {800: (1250.0, 700.0), 900: (1111.0, 623.0)}

# Groups with a budget of their own, the same at both grades
GROUP_BUDGETS = {"res_valid": 750.0, "scan_out": 750.0}

# Case analysis holds these ports in the func mode, so no path runs through them.
HELD_IN_FUNC = {"scan_en"}


class TableError(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def rtl_ports(path):
    text = pathlib.Path(path).read_text()
    header = re.search(r"module\s+sph_part\s*\((.*?)\);", text, re.S)
    if not header:
        raise TableError(f"{path}: no port list of sph_part")
    ports = {}
    for direction, width, name in re.findall(r"(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)", header.group(1)):
        ports[name] = (direction, int(width) + 1 if width else 1)
    ports.pop("core_clk", None)
    if not ports:
        raise TableError(f"{path}: no port read")
    return ports


def read_section(path):
    rows = {}
    means = {}
    period = None
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or not re.match(r"END \w+ \w+$", lines[-1]):
        raise TableError(f"{path}: no end line")
    for line in lines[:-1]:
        if line.startswith("#"):
            continue
        words = line.split()
        if words[:1] == ["MEAN"] and len(words) == 3:
            means[words[1]] = float(words[2])
        elif words[:1] == ["PERIOD"] and len(words) == 2:
            period = float(words[1])
        elif words[:1] == ["GROUP"] and len(words) == 9:
            placement, group, direction, pins, slack, outside, start, end = words[1:]
            rows[(placement, group)] = {
                "direction": direction, "pins": int(pins), "start": start, "end": end,
                "slack": None if slack == "none" else float(slack),
                "outside": None if outside in ("-", "none") else float(outside),
            }
        else:
            raise TableError(f"{path}: unread line: {line}")
    if period is None:
        raise TableError(f"{path}: no period")
    return rows, means, period


# -----------------------------------------------------------------------------
# Checks of the sections
# -----------------------------------------------------------------------------

def check_sections(sections, ports, period, grade):
    problems = []
    for session, (rows, _, timed) in sections.items():
        if abs(timed - period) > 0.5:
            problems.append(f"{session} was timed at a period of {timed:.1f} ps, not the {period:.0f} ps of {grade} MHz")
        placements = ("-",) if session.startswith("part") else PLACEMENTS
        for placement in placements:
            for group, (direction, width) in ports.items():
                row = rows.get((placement, group))
                if row is None:
                    problems.append(f"{session}: {placement} {group} is missing")
                    continue
                if row["direction"] != direction or row["pins"] != width:
                    problems.append(f"{session}: {placement} {group} is {row['direction']} x {row['pins']}, "
                                    f"the RTL gives {direction} x {width}")
                if row["slack"] is None and group not in HELD_IN_FUNC:
                    problems.append(f"{session}: no path through {placement} {group}")
        extra = {group for _, group in rows} - set(ports)
        problems += [f"{session}: {group} is not a port of the RTL" for group in sorted(extra)]
    return problems


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def simple_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def signed(value):
    return "none" if value is None else f"{value:+.1f}"


def group_label(group):
    return f"``{group}``"


def slack_table(sections, ports, corner):
    budgeted = sections[f"part_{corner}"][0]
    flat = sections[f"flat_{corner}"][0]
    header = ["Group", "Dir", "Budgeted"] + [placement for placement in PLACEMENTS]
    rows = []
    for group, (direction, _) in ports.items():
        rows.append([group_label(group), "in" if direction == "input" else "out",
                     signed(budgeted[("-", group)]["slack"])]
                    + [signed(flat[(placement, group)]["slack"]) for placement in PLACEMENTS])
    return simple_table(header, rows)


def outside_table(sections, ports, budget):
    setup = sections["flat_ss"][0]
    hold = sections["flat_ff"][0]
    header = ["Group", "Dir", "Limit"] + list(PLACEMENTS)
    rows = []
    for group, (direction, _) in ports.items():
        if group in HELD_IN_FUNC:
            continue
        rows.append([group_label(group), "in" if direction == "input" else "out",
                     f"max {GROUP_BUDGETS.get(group, budget):.0f}"]
                    + [f"{setup[(placement, group)]['outside']:.1f}"
                       if setup[(placement, group)]["outside"] is not None else "none"
                       for placement in PLACEMENTS])
        if direction == "input":
            # An empty first cell would continue the row above in a simple table.
            rows.append(["\\", "", "min 0"]
                        + [f"{hold[(placement, group)]['outside']:.1f}"
                           if hold[(placement, group)]["outside"] is not None else "none"
                           for placement in PLACEMENTS])
    return simple_table(header, rows)


def negative_slack(sections, ports):
    found = []
    for session, (rows, _, _) in sections.items():
        check = "setup" if session.endswith("_ss") else "hold"
        for (placement, group), row in sorted(rows.items()):
            if group in ports and row["slack"] is not None and row["slack"] < 0:
                where = "budgeted view" if placement == "-" else placement
                found.append(f"{group} {check} slack {row['slack']:+.1f} ps in {session}, {where}")
    return found


def over_budget(sections, ports, budget):
    found = []
    for placement in PLACEMENTS:
        for group, (direction, _) in ports.items():
            setup = sections["flat_ss"][0][(placement, group)]["outside"]
            limit = GROUP_BUDGETS.get(group, budget)
            if setup is not None and setup > limit:
                found.append(f"{placement} {group} takes {setup:.1f} ps outside at SS, over {limit:.0f}")
            if direction == "input":
                hold = sections["flat_ff"][0][(placement, group)]["outside"]
                if hold is not None and hold < 0:
                    found.append(f"{placement} {group} arrives {-hold:.1f} ps ahead of the mean clock at FF")
    return found


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of the port budget sessions")
    parser.add_argument("--rtl", default="rtl/sph_part.sv")
    parser.add_argument("--grade", type=int, choices=sorted(GRADES), required=True, help="speed grade in MHz")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    period, budget = GRADES[args.grade]

    folder = pathlib.Path(args.folder)
    try:
        ports = rtl_ports(args.rtl)
        sections = {session: read_section(folder / f"{session}.txt") for session in SESSIONS}
        problems = check_sections(sections, ports, period, args.grade)
        if problems:
            raise TableError("; ".join(problems[:10]))
        means = sections["flat_ss"][1]
        if set(means) != set(PLACEMENTS) or set(sections["flat_ff"][1]) != set(PLACEMENTS):
            raise TableError("a placement's mean clock arrival is missing")
    except (OSError, ValueError, TableError) as error:
        print(f"port_budget_table: {error}", file=sys.stderr)
        return 1

    lines = [f"{args.grade} MHz: period {period:.0f} ps, {budget:.0f} ps outside the partition", ""]
    lines += ["Worst setup slack at SS (ps)", ""]
    lines += slack_table(sections, ports, "ss")
    lines += ["", "Worst hold slack at FF (ps)", ""]
    lines += slack_table(sections, ports, "ff")
    lines += ["", "Time outside the partition from its mean clock arrival (ps)", ""]
    lines += outside_table(sections, ports, budget)
    lines += ["", "Mean clock arrival at the partition's registers (ps)", ""]
    lines += simple_table(["Corner"] + list(PLACEMENTS),
                          [[corner.upper()] + [f"{sections[f'flat_{corner}'][1][placement]:.1f}"
                                               for placement in PLACEMENTS] for corner in ("ss", "ff")])
    found = over_budget(sections, ports, budget)
    negative = negative_slack(sections, ports)
    lines += ["", "Outside the budget: " + ("; ".join(found) if found else "none")]
    lines += ["Negative slack: " + ("; ".join(negative) if negative else "none")]

    text = "\n".join(lines) + "\n"
    pathlib.Path(args.output).write_text(text)
    sys.stdout.write(text)
    if found or negative:
        print(f"port_budget_table: {len(found)} groups over their budget, {len(negative)} negative slacks",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
