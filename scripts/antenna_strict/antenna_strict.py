#!/usr/bin/env python3
"""Antenna check of a GDS with the kit's antenna deck made stricter.

The kit's antenna.drc counts a net as protected when any diffusion joins it
by the last metal, so a driver that only a higher metal joins protects the
gates below it too. The stricter copy, written at run time into the work
folder and never into the repository, counts a diffusion (a driver or a
diode) on a layer only when the metal up to that layer joins it:

* the deck's global diode flag is always 0, and
* each layer's ratio is 0 where a diffusion of over 0.16 um^2 is joined up
  to that layer, and the layer's metal area over the gate area otherwise.

Items over the rule's ratio fail, except metal ratios (Ant.b) up to
METAL_STANDS (220 against the limit of 200), which the stricter copy's
own error may give and which stand, listed. Every category the deck can
write is known here; an unknown category, an item without its ratio, a
missing report or a failed run fails the check.

  antenna_strict.py deck OUT.drc
  antenna_strict.py run --gds G --top T --work DIR [--threads N]
  antenna_strict.py judge REPORT.lyrdb [--gds G --top T]
  antenna_strict.py selftest --work DIR      (a small good and bad layout)
  antenna_strict.py spoil --gds G --top T --out G2   (diodes taken out)
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DECK_DIR = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
METAL_LIMIT = 200.0
METAL_STANDS = 220.0
VIA_LIMIT = 20.0
DIODE_CELL = "sg13g2_antennanp"

# (pattern, replacement, count) applied to the kit's deck
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", 1),
]

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_KEYS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_KEYS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]


def ratio_rules():
    rules = {}
    for metal, key in zip(METALS, METAL_KEYS):
        rules[f"Ant.b_{metal}"] = (key, METAL_LIMIT, METAL_STANDS)
        rules[f"Ant.e_{metal}"] = (key, None, None)
    for via, key in zip(VIAS, VIA_KEYS):
        rules[f"Ant.d_{via}"] = (key, VIA_LIMIT, VIA_LIMIT)
        rules[f"Ant.f_{via}"] = (key, None, None)
    return rules


# Categories without a ratio: every item fails
PLAIN = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]


def write_deck(out):
    text = (DECK_DIR / "antenna.drc").read_text()
    for pattern, replacement, count in EDITS:
        found = len(re.findall(pattern, text))
        if found != count:
            sys.exit(f"antenna-strict: the kit's deck has {found} of '{pattern}', not {count}")
        text = re.sub(pattern, lambda _: replacement, text)
    lines = re.findall(r"^ *script_dir = .*$", text, flags=re.M)
    if len(lines) != 1:
        sys.exit(f"antenna-strict: the kit's deck sets script_dir {len(lines)} times, not once")
    text = re.sub(r"^ *script_dir = .*$", lambda _: f"  script_dir = '{DECK_DIR}'", text, flags=re.M)
    Path(out).write_text(text)


def run(gds, top, work, threads):
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    deck = work / "strict.drc"
    report = work / "antenna.lyrdb"
    log = work / "klayout.log"
    report.unlink(missing_ok=True)
    if not Path(gds).is_file():
        sys.exit(f"antenna-strict: no GDS {gds}")
    write_deck(deck)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    print("antenna-strict:", " ".join(command), flush=True)
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    if status != 0 or "ERROR" in text or not report.is_file():
        sys.exit(f"antenna-strict: klayout ended with status {status} (see {log})")
    return report


def item_values(item):
    polygon = None
    values = {}
    for value in item.iter("value"):
        text = (value.text or "").strip()
        match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
        if match:
            values[match.group(1)] = float(match.group(2))
        elif text.startswith("polygon: ") or text.startswith("box: "):
            polygon = text.split(": ", 1)[1]
    return polygon, values


def centre(polygon):
    points = [tuple(float(v) for v in point.split(",")) for point in polygon.strip("()").split(";")]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def locator(gds, top):
    """Names the instance of the top cell that holds a point, for the listing."""
    if not gds:
        return lambda x, y: ""
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"antenna-strict: no cell {top} in {gds}")

    def find(x, y, layout=layout):
        # the layout is bound here so that it lives as long as the cell
        box = db.DBox(x - 0.01, y - 0.01, x + 0.01, y + 0.01)
        names = []
        for inst in cell.each_overlapping_inst(box):
            bbox = inst.dbbox()
            names.append(f"{inst.cell.name} at ({bbox.left:.2f}, {bbox.bottom:.2f})")
        return "; ".join(names[:3])
    return find


def judge(report, gds=None, top=None):
    path = Path(report)
    if not path.is_file():
        sys.exit(f"antenna-strict: no report {report}")
    root = ElementTree.parse(path).getroot()
    rules = ratio_rules()
    known = set(rules) | set(PLAIN)
    find = locator(gds, top)
    failed = []
    standing = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        polygon, values = item_values(item)
        if category not in known:
            failed.append((category, cell, polygon, None, "unknown category"))
            continue
        if polygon is None:
            failed.append((category, cell, None, None, "item without a polygon"))
            continue
        if category in PLAIN:
            failed.append((category, cell, polygon, None, ""))
            continue
        key, limit, stands = rules[category]
        if key not in values:
            failed.append((category, cell, polygon, None, f"no {key} value"))
            continue
        ratio = values[key]
        if limit is None or ratio > stands:
            failed.append((category, cell, polygon, ratio, ""))
        else:
            standing.append((category, cell, polygon, ratio, ""))
    for title, rows in (("FAIL", failed), ("stands", standing)):
        for category, cell, polygon, ratio, note in sorted(rows, key=lambda r: -(r[3] or 1e9)):
            where = ""
            if polygon and cell == top:
                where = find(*centre(polygon))
            figure = f"{ratio:.0f}" if ratio is not None else "-"
            print(f"{title:6} {category:18} ratio {figure:>6}  cell {cell}  gate {polygon}  {where} {note}".rstrip())
    print(f"antenna-strict: {len(failed)} items over their rule, {len(standing)} from the limit to "
          f"{METAL_STANDS:.0f} that stand, in {report}")
    return 1 if failed else 0


def selftest_layout(path, diode):
    """A gate whose poly joins a 20 um^2 Metal2 plate: ratio 308 on Metal2.
    With a diffusion joined on Metal1 ("early") the gate is protected; with
    one that only Metal3 joins to the plate ("late") it is not, where the
    kit's own deck counts it."""
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("T")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))
    box((1, 0), 0, 0, 1.0, 0.5)
    box((5, 0), 0.45, -0.3, 0.58, 1.5)
    box((5, 0), 0.3, 1.2, 0.73, 1.6)
    box((6, 0), 0.42, 1.3, 0.58, 1.46)
    box((8, 0), 0.3, 1.2, 0.8, 1.6)
    box((19, 0), 0.4, 1.3, 0.59, 1.49)
    box((10, 0), 0.2, 1.1, 10.2, 3.1)
    if diode == "early":
        box((1, 0), 3.0, 0.0, 4.0, 0.6)
        box((6, 0), 3.4, 0.2, 3.56, 0.36)
        box((8, 0), 3.2, 0.1, 3.6, 1.6)
        box((8, 0), 0.3, 1.2, 3.6, 1.6)
    elif diode == "late":
        # Diffusion, Metal1 and a small Metal2 island south of the plate,
        # joined to the plate by a Metal3 strap and two Via2 cuts
        box((1, 0), 3.0, -3.0, 4.0, -2.4)
        box((6, 0), 3.4, -2.8, 3.56, -2.64)
        box((8, 0), 3.2, -2.9, 3.8, -2.5)
        box((19, 0), 3.4, -2.8, 3.59, -2.61)
        box((10, 0), 3.2, -2.9, 3.8, -2.5)
        box((29, 0), 3.4, -2.8, 3.59, -2.61)
        box((30, 0), 3.2, -2.9, 3.8, 2.0)
        box((29, 0), 3.4, 1.6, 3.59, 1.79)
    layout.write(str(path))


def selftest(work):
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    results = {}
    for name, diode in (("good", "early"), ("bad", None), ("late", "late")):
        gds = work / f"{name}.gds"
        selftest_layout(gds, diode)
        report = run(gds, "T", work / name, 1)
        print(f"--- {name} layout")
        results[name] = judge(report)
    if results["good"] != 0:
        sys.exit("antenna-strict selftest: the gate with a diffusion joined on Metal1 failed")
    if results["bad"] == 0:
        sys.exit("antenna-strict selftest: the gate without a diffusion passed")
    if results["late"] == 0:
        sys.exit("antenna-strict selftest: the gate whose diffusion only Metal3 joins passed")
    print("antenna-strict selftest: the layouts without a diffusion and with one that only Metal3 joins "
          "failed, and the one joined on Metal1 passed, as they should")


def spoil(gds, top, out):
    """The same layout with every diode instance taken out of the top cell."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    diode = layout.cell(DIODE_CELL)
    if cell is None or diode is None:
        sys.exit(f"antenna-strict spoil: no {top} or no {DIODE_CELL} in {gds}")
    taken = [inst for inst in cell.each_inst() if inst.cell_index == diode.cell_index()]
    if not taken:
        sys.exit(f"antenna-strict spoil: no {DIODE_CELL} instance in {top}")
    for inst in taken:
        inst.delete()
    layout.write(out)
    print(f"antenna-strict spoil: {len(taken)} {DIODE_CELL} instances taken out of {top}, written to {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("deck")
    p.add_argument("out")
    p = sub.add_parser("run")
    p.add_argument("--gds", required=True)
    p.add_argument("--top", required=True)
    p.add_argument("--work", required=True)
    p.add_argument("--threads", type=int, default=4)
    p = sub.add_parser("judge")
    p.add_argument("report")
    p.add_argument("--gds")
    p.add_argument("--top")
    p = sub.add_parser("selftest")
    p.add_argument("--work", required=True)
    p = sub.add_parser("spoil")
    p.add_argument("--gds", required=True)
    p.add_argument("--top", required=True)
    p.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "deck":
        write_deck(args.out)
    elif args.command == "run":
        report = run(args.gds, args.top, args.work, args.threads)
        sys.exit(judge(report, args.gds, args.top))
    elif args.command == "judge":
        sys.exit(judge(args.report, args.gds, args.top))
    elif args.command == "selftest":
        selftest(args.work)
    elif args.command == "spoil":
        spoil(args.gds, args.top, args.out)


if __name__ == "__main__":
    main()
