# =============================================================================
# manifest.py
# Manifest of the hand-off folder
# =============================================================================

import argparse
import csv
import datetime
import hashlib
import pathlib
import subprocess
import sys
import textwrap

SRAMS = "fakeram_256x128 and fakeram7_64x256"
SRAM_ABSTRACT = f"SRAM abstract: {SRAMS} stand as empty cells (black boxes), since the kit gives them no layout"
ESTIMATE = "estimate: arcs through the SRAMs rest on their typical-only view, derated 10% at every corner"
ONE_EXTRACTION = "one extraction with the kit's single rule set, the same file at SS and FF"

# Speed grades in MHz and modes of the stand-alone SDCs, one file of each
# level for each pair
GRADES = ("800", "900")
MODES = ("func", "shift")


def sdc_files(level):
    return [(f"{level}_{grade}_{mode}.sdc", level, "SDC", "all", grade, f"work:sdc/{level}_{grade}_{mode}.sdc", "")
            for grade in GRADES for mode in MODES]


# File, level, view, corner, grade, source in the routed build or the work
# folder, note
FILES = [
    ("sph_part.gds",       "sph_part", "GDS",     "all", "all", "part:final.gds",          SRAM_ABSTRACT),
    ("sph_part.lef",       "sph_part", "LEF",     "all", "all", "work:sph_part/sph_part.lef", ""),
    ("sph_part_SS.lib",    "sph_part", "Liberty", "SS",  "all", "work:sph_part/sph_part_SS.lib", ESTIMATE),
    ("sph_part_TT.lib",    "sph_part", "Liberty", "TT",  "all", "work:sph_part/sph_part_TT.lib", ESTIMATE),
    ("sph_part_FF.lib",    "sph_part", "Liberty", "FF",  "all", "work:sph_part/sph_part_FF.lib", ESTIMATE),
    ("sph_part.v",         "sph_part", "netlist", "all", "all", "part:final.v",            ""),
    ("sph_part_SS.spef",   "sph_part", "SPEF",    "SS",  "all", "part:final_ss.spef",      ONE_EXTRACTION),
    ("sph_part_FF.spef",   "sph_part", "SPEF",    "FF",  "all", "part:final_ff.spef",      ONE_EXTRACTION),
    *sdc_files("sph_part"),
    ("sph_top.gds",        "sph_top",  "GDS",     "all", "all", "top:final.gds",
     "partitions merged from sph_part.gds; " + SRAM_ABSTRACT),
    ("sph_top.lef",        "sph_top",  "LEF",     "all", "all", "work:sph_top/sph_top.lef", ""),
    ("sph_top_SS.lib",     "sph_top",  "Liberty", "SS",  "all", "work:sph_top/sph_top_SS.lib",
     "estimate: partitions as their SS model, which rests on the typical-only SRAM view"),
    ("sph_top_TT.lib",     "sph_top",  "Liberty", "TT",  "all", "work:sph_top/sph_top_TT.lib",
     "estimate: partitions as their TT model, which rests on the typical-only SRAM view"),
    ("sph_top_FF.lib",     "sph_top",  "Liberty", "FF",  "all", "work:sph_top/sph_top_FF.lib",
     "estimate: partitions as their FF model, which rests on the typical-only SRAM view"),
    ("sph_top.v",          "sph_top",  "netlist", "all", "all", "top:final.v",             "partitions as instances of sph_part"),
    ("sph_top_SS.spef",    "sph_top",  "SPEF",    "SS",  "all", "top:final.spef",          ONE_EXTRACTION),
    ("sph_top_FF.spef",    "sph_top",  "SPEF",    "FF",  "all", "top:final.spef",          ONE_EXTRACTION),
    *sdc_files("sph_top"),
]

# The routed build each session of the hand-off read
VIEW_SOURCES = {
    "sph_part": ("part:final.odb", "part:final_ss.spef"),
    "sph_top": ("top:final.odb", "top:final.spef"),
}
SDC_SOURCES = {
    "sph_part": "part:final.v",
    "sph_top": "top:final.v",
}


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


def run_of(path, signoff_run):
    """The run that wrote a routed file: the whole make signoff run if it
    wrote the file, else the routing stamp of the partition, else the
    file's own date."""
    path = pathlib.Path(path)
    written = path.stat().st_mtime
    start = signoff_run / "start"
    if start.is_file() and (signoff_run / "commit").is_file() and written >= int(start.read_text().split()[0]):
        commit = (signoff_run / "commit").read_text().strip()
        return f"make signoff at {commit} of {utc(int(start.read_text().split()[0]))}"
    stamp = path.parent / "route.sum"
    if stamp.is_file():
        return f"{path.parent} route stamp {stamp.read_text().strip()[:12]} of {utc(written)}"
    return f"{path} of {utc(written)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=pathlib.Path)
    parser.add_argument("--work", type=pathlib.Path)
    parser.add_argument("--part-build", type=pathlib.Path, default=pathlib.Path("build/sph_part"))
    parser.add_argument("--top-build", type=pathlib.Path, default=pathlib.Path("build/flowtop"))
    parser.add_argument("--signoff-run", type=pathlib.Path, default=pathlib.Path("build/signoff-run"))
    parser.add_argument("--run-of", help="print the run that wrote this routed file and stop")
    parser.add_argument("--eco", default="none", help="the changes the hand-off carries, for MANIFEST.txt")
    parser.add_argument("--part-eco", default="none", help="the partition's change, ECO 2 for example")
    parser.add_argument("--top-eco", default="none", help="the top's change, ECO 1 for example")
    parser.add_argument("--digest", type=pathlib.Path, help="committed digest of the base's placed components")
    parser.add_argument("--digest-check", type=pathlib.Path, help="the shipped layouts against that digest")
    args = parser.parse_args()

    if args.run_of:
        print(run_of(args.run_of, args.signoff_run))
        return 0
    if not args.handoff or not args.work:
        parser.error("--handoff and --work are needed")

    roots = {"part": args.part_build, "top": args.top_build, "work": args.work}

    def locate(source):
        root, name = source.split(":", 1)
        return roots[root] / name

    # -------------------------------------------------------------------------
    # Files present and expected
    # -------------------------------------------------------------------------

    expected = {row[0] for row in FILES}
    present = {path.name for path in args.handoff.iterdir() if path.name not in ("MANIFEST.csv", "MANIFEST.txt")}
    problems = [f"missing: {name}" for name in sorted(expected - present)]
    problems += [f"not in the manifest: {name}" for name in sorted(present - expected)]

    verdicts = {}
    for name in (row[0] for row in FILES if row[2] == "SDC"):
        report = args.work / "sdc_check" / name.replace(".sdc", ".txt")
        lines = report.read_text().splitlines() if report.is_file() else []
        verdict = lines[-1] if lines and lines[-1].startswith("CHECK ") else "no verdict"
        verdicts[name] = verdict
        if not verdict.startswith("CHECK PASS"):
            problems.append(f"{name}: stand-alone check {verdict}")
    digests = []
    if args.digest:
        try:
            digests = [line.split() for line in args.digest.read_text().splitlines()
                       if line.strip() and not line.startswith("#")]
            lines = args.digest_check.read_text().splitlines() if args.digest_check else []
        except OSError as error:
            problems.append(f"cannot read {error.filename}: {error.strerror}")
            lines = []
        digest_verdict = lines[-1] if lines and lines[-1].startswith("CHECK ") else "no verdict"
        if not digest_verdict.startswith("CHECK PASS"):
            problems.append(f"placed components against {args.digest}: {digest_verdict}")
    if problems:
        sys.exit("manifest: " + "; ".join(problems))

    # -------------------------------------------------------------------------
    # Rows
    # -------------------------------------------------------------------------

    commit = git("rev-parse", "--short", "HEAD")
    local = [line for line in git("status", "--porcelain").splitlines() if line]
    now = datetime.datetime.now(datetime.timezone.utc).timestamp()
    handoff_run = f"make handoff at {commit} of {utc(now)}"

    changes = {"sph_part": args.part_eco, "sph_top": args.top_eco}
    rows = []
    for name, level, view, corner, grade, source, note in FILES:
        path = locate(source)
        if source.startswith("work:"):
            if view == "SDC":
                made_from = locate(SDC_SOURCES[level])
                pick = (args.work / "sdc" / name).with_suffix(".pick")
                note = f"stand-alone at {grade} MHz, {verdicts[name]}; reference pin from at_mean_arrival ({pick.name})"
            else:
                made_from = locate(VIEW_SOURCES[level][0])
            run = f"{handoff_run}, from {run_of(made_from, args.signoff_run)}"
            origin = f"{path} from {made_from}"
        else:
            run = run_of(path, args.signoff_run)
            origin = str(path)
        rows.append({
            "file": name, "level": level, "view": view, "corner": corner, "grade": grade, "commit": commit,
            "eco": changes[level],
            "run": run, "source": origin, "sha256": sha256(args.handoff / name), "note": note,
        })

    with open(args.handoff / "MANIFEST.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    # -------------------------------------------------------------------------
    # Summary
    # -------------------------------------------------------------------------

    # The partition's views are written afresh from the routed database, and
    # are compared with those that the top was built on.
    same = []
    for corner in ("SS", "TT", "FF"):
        built = args.part_build / "abstract" / f"sph_part_{corner}.lib"
        if built.is_file():
            equal = sha256(built) == sha256(args.handoff / f"sph_part_{corner}.lib")
            same.append(f"{corner} {'identical' if equal else 'DIFFERENT'}")
        else:
            same.append(f"{corner} not found")

    lines = [
        "Retezat-SPH hand-off views",
        "",
        "Written by flow/handoff/manifest.py from the hand-off folder; MANIFEST.csv",
        "gives every file with its level, view, corner, speed grade, ECO, run and",
        "sha256 checksum. Only the SDC files differ by grade (800 or 900 MHz).",
        "",
        f"Commit:           {commit}" + (f" with {len(local)} uncommitted changes in the checkout" if local else ""),
        f"Hand-off run:     {handoff_run}",
        f"Routed partition: {run_of(locate('part:final.odb'), args.signoff_run)}",
        f"Routed top:       {run_of(locate('top:final.odb'), args.signoff_run)}",
        f"ECO:              {args.eco}",
        f"                  sph_part {args.part_eco}, sph_top {args.top_eco}",
    ]
    for level, count, value in digests:
        lines.append(f"Base digest:      {level:<9} {int(count):7d} components  {value}")
    if digests:
        lines.append(f"                  placed components of both shipped layouts: {digest_verdict}")
    lines += [
        "",
        "SDC checks (stand-alone read in the static timer, sign-off helper hidden):",
    ]
    lines += [f"  {name:<24} {verdict}" for name, verdict in verdicts.items()]
    lines += [""] + textwrap.wrap(
        f"Partition Liberty against {args.part_build / 'abstract'}: {', '.join(same)}.", 76)
    lines += [""] + textwrap.wrap(
        f"The SRAMs ({SRAMS}) stand in both GDS files as abstracts (black boxes), because the kit "
        "gives them no layout. Every Liberty view rests on their typical-only timing view and is "
        "an estimate. Both SPEF corners of a level are one extraction, since the kit has one set "
        "of extraction rules.", 76)
    (args.handoff / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} files in {args.handoff}, commit {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
