#!/usr/bin/env python3
"""Cells, flops and area by unit from a hierarchical synthesis report.

Usage: unit_table.py [--lef MACRO.lef ...] [--lib BLOCK.lib ...] LEVEL SYNTH_STAT [LEVEL SYNTH_STAT ...]

Reads the per-module blocks of Yosys's stat report (synth_stat.txt of a run
with SYNTH_HIERARCHICAL = 1) and adds every module into the unit that its
instance path starts with (u_csin, u_pbuf, ...). SRAM macros and the
partition's instance are counted apart from the standard cells, with their
areas from the LEF files given, since the report rounds large areas to three
digits. A hardened block's Liberty gives the area that synthesis counted
for it, which is taken off its parent's cell area. Prints one reStructuredText table for all levels.
"""

import re
import sys
from collections import defaultdict

FLOPS = re.compile(r"^sg13g2_(s?dfrbp|sdfrbp|dfrbp|sdfbbp|dllr|dlhq|dlhr)")
GATES = re.compile(r"^sg13g2_s?lgcp")
MACROS = re.compile(r"^(RM_IHPSG13_|vdec_idwt$)")
HEADER = re.compile(r"^=== (\S+) ===$")
CELLS = re.compile(r"^\s+(\d+)\s+\S+\s+cells$")
CELL_LINE = re.compile(r"^\s+(\d+)\s+(\S+)\s+(\S+)$")
AREA = re.compile(r"^\s+Chip area for module '\\?([^']+)': ([0-9.]+)$")


MACRO_AREA = {}
LIB_AREA = {}


def read_lib(path):
    with open(path) as stream:
        text = stream.read()
    for name, area in re.findall(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([0-9.]+)', text):
        LIB_AREA[name] = float(area)


def read_lef(path):
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                MACRO_AREA[name] = float(words[1]) * float(words[3].rstrip(";"))
                name = None


def read_modules(path):
    modules = {}
    name = None
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith("=== design hierarchy"):
                break
            match = HEADER.match(line)
            if match:
                name = match.group(1)
                if name == "design":
                    name = None
                    continue
                modules[name] = {"cells": 0, "flops": 0, "gates": 0, "macros": 0, "macro_area": 0.0,
                                 "counted_area": 0.0, "area": None}
                continue
            if name is None:
                continue
            entry = modules[name]
            match = CELLS.match(line)
            if match:
                entry["cells"] = int(match.group(1))
                continue
            match = AREA.match(line)
            if match:
                entry["area"] = float(match.group(2))
                continue
            match = CELL_LINE.match(line)
            if match and match.group(2) != "-":
                count, area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
                if FLOPS.match(cell):
                    entry["flops"] += count
                elif GATES.match(cell):
                    entry["gates"] += count
                elif MACROS.match(cell):
                    if cell not in MACRO_AREA:
                        sys.exit(f"unit_table: no LEF gives the size of {cell}")
                    entry["macros"] += count
                    entry["macro_area"] += count * MACRO_AREA[cell]
                    entry["counted_area"] += count * LIB_AREA.get(cell, MACRO_AREA[cell])
    if not modules:
        sys.exit(f"unit_table: no module in {path}")
    for name, entry in modules.items():
        if entry["area"] is None:
            sys.exit(f"unit_table: no chip area for {name} in {path}")
    return modules


def unit_of(module, level):
    if "$" not in module:
        return "(glue)" if module == level else None
    path = module.split("$", 1)[1].split(".")
    if path[0] != level:
        sys.exit(f"unit_table: {module} is not under {level}")
    return path[1] if len(path) > 1 else "(glue)"


def main():
    args = sys.argv[1:]
    while args and args[0] in ("--lef", "--lib"):
        (read_lef if args[0] == "--lef" else read_lib)(args[1])
        args = args[2:]
    if not args or len(args) % 2:
        sys.exit(__doc__)
    rows = []
    for level, path in zip(args[0::2], args[1::2]):
        units = defaultdict(lambda: defaultdict(float))
        for module, entry in read_modules(path).items():
            unit = unit_of(module, level)
            if unit is None:
                continue
            total = units[unit]
            total["cells"] += entry["cells"] - entry["macros"]
            total["flops"] += entry["flops"]
            total["gates"] += entry["gates"]
            total["area"] += entry["area"] - entry["counted_area"]
            total["macros"] += entry["macros"]
            total["macro_area"] += entry["macro_area"]
        level_total = defaultdict(float)
        for unit in sorted(units):
            rows.append((level, unit, units[unit]))
            for key, value in units[unit].items():
                level_total[key] += value
        rows.append((level, "total", level_total))

    print("========== ================ ======== ======= ===== ============ ======= =============")
    print("level      unit             cells    flops   gates cell area    macros  macro area")
    print("                                                   (um2)                 (um2)")
    print("========== ================ ======== ======= ===== ============ ======= =============")
    for level, unit, total in rows:
        print(f"{level:<10} {unit:<16} {int(total['cells']):>8,} {int(total['flops']):>7,} {int(total['gates']):>5,} "
              f"{total['area']:>12,.0f} {int(total['macros']):>7} {total['macro_area']:>13,.0f}")
    print("========== ================ ======== ======= ===== ============ ======= =============")


if __name__ == "__main__":
    main()
