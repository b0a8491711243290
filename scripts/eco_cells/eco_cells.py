#!/usr/bin/env python3
"""Cells that the B stepping's ECO added and moved, per level and over both levels."""
import argparse
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))


def list_cells(odb, work):
    out = os.path.join(work, os.path.basename(os.path.dirname(os.path.dirname(odb))) + "_" + os.path.basename(odb) + ".txt")
    env = dict(os.environ, CELLS_ODB=odb, CELLS_OUT=out)
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", os.path.join(HERE, "list_cells.tcl")],
                         env=env, capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(out):
        sys.stdout.write(run.stdout[-2000:] + run.stderr[-2000:])
        raise RuntimeError(f"could not list the cells of {odb}")
    cells = {}
    units = {}
    level = None
    with open(out) as file:
        for line in file:
            fields = line.split()
            if fields[0] == "level":
                level = fields[1]
                continue
            if len(fields) != 6:
                raise RuntimeError(f"unparsed line in {out}: {line.strip()}")
            cells[fields[0]] = tuple(fields[1:5])
            units[fields[0]] = fields[5]
    if level is None or not cells:
        raise RuntimeError(f"no cells listed for {odb}")
    return level, cells, units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=2, action="append", metavar=("A_ODB", "B_ODB"), required=True)
    parser.add_argument("--max-added", type=int, default=1500)
    parser.add_argument("--max-moved-percent", type=float, default=3.0)
    args = parser.parse_args()

    failed = False
    total_added = 0
    with tempfile.TemporaryDirectory() as work:
        for a_odb, b_odb in args.pair:
            for odb in (a_odb, b_odb):
                if not os.path.exists(odb):
                    print(f"FAIL missing database {odb}")
                    return 1
            try:
                a_level, a_cells, _ = list_cells(a_odb, work)
                b_level, b_cells, b_units = list_cells(b_odb, work)
            except RuntimeError as error:
                print(f"FAIL {error}")
                return 1
            if a_level != b_level:
                print(f"FAIL {a_odb} holds {a_level} and {b_odb} holds {b_level}")
                failed = True
                continue
            added = [name for name in b_cells if name not in a_cells]
            removed = [name for name in a_cells if name not in b_cells]
            kept = [name for name in b_cells if name in a_cells]
            resized = [name for name in kept if b_cells[name][0] != a_cells[name][0]]
            moved = [name for name in kept if b_cells[name][1:] != a_cells[name][1:]]
            moved_percent = 100.0 * len(moved) / len(a_cells)
            total_added += len(added)
            print(f"{a_level}: {len(a_cells)} cells in A, {len(added)} added, {len(removed)} removed, "
                  f"{len(resized)} resized, {len(moved)} moved ({moved_percent:.2f}% of A's cells)")
            # Where the added cells went, by the unit whose cells they drive
            units = {}
            for name in added:
                # a hierarchy divider, not an escaped slash inside a name
                match = re.match(r"((?:[^/\\]|\\.)+)/", name)
                unit = match.group(1) if match else b_units[name]
                units[unit] = units.get(unit, 0) + 1
            for unit, count in sorted(units.items(), key=lambda item: -item[1]):
                print(f"  {a_level} added in {unit}: {count}")
            # Antenna diodes count among the added cells here; sign-off's own
            # count of added cells leaves them out (on the B partition of
            # f2ad133 the 44 cells between the two counts were all diodes)
            diodes = [name for name in added if b_cells[name][0] == "sg13g2_antennanp"]
            print(f"  {a_level} added antenna diodes: {len(diodes)}, other cells: {len(added) - len(diodes)}")
            if moved_percent > args.max_moved_percent:
                print(f"FAIL {a_level}: {moved_percent:.2f}% of cells moved, over {args.max_moved_percent}%")
                failed = True
    print(f"cells added over both levels: {total_added} (at most {args.max_added})")
    if total_added > args.max_added:
        print(f"FAIL {total_added} cells added, over {args.max_added}")
        failed = True
    if not failed:
        print("ok ECO cells")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
