# Nets that pass the partition's north-west corner on a placed top: those
# with a standard-cell pin west of the partition and below its top edge and
# one east of its west edge and above it, each within 600 um (Manhattan) of
# the corner, counted with their pins' hierarchy on each side.
#   openroad -python -exit flow/scripts/corner_nets.py  (reads CORNER_NETS_ODB,
#   build/flow/vdec_top/results/3_place.odb by default)
import collections
import os

import odb

path = os.environ.get("CORNER_NETS_ODB", "build/flow/vdec_top/results/3_place.odb")
db = odb.read_db(odb.dbDatabase.create(), path)
if db is None or db.getChip() is None:
    raise SystemExit(f"corner_nets: cannot read {path}")
block = db.getChip().getBlock()
partition = block.findInst("u_idwt")
if partition is None:
    raise SystemExit("corner_nets: no u_idwt in the design")
box = partition.getBBox()
cx, cy = box.xMin(), box.yMax()
reach = 600 * block.getDbUnitsPerMicron()


def side(x, y):
    if x < cx and y < cy:
        return "west"
    if x >= cx and y >= cy:
        return "north"
    return None


def group(name):
    parts = name.split("/")
    if len(parts) == 1:
        return "(top)"
    if parts[0] == "u_pbuf" and len(parts) >= 3:
        return "u_pbuf/" + parts[1].split("\\[")[0]
    return parts[0]


crossing = 0
pins = collections.Counter()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    found = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            continue
        ok, x, y = iterm.getAvgXY()
        if not ok:
            b = inst.getBBox()
            x, y = b.xMin(), b.yMin()
        where = side(x, y)
        if where and abs(x - cx) + abs(y - cy) < reach:
            found.append((where, group(inst.getName())))
    if {w for w, _ in found} == {"west", "north"}:
        crossing += 1
        pins.update(found)
print(f"corner_nets: {crossing} nets pass the corner at ({cx / 1000:.2f}, {cy / 1000:.2f})")
for (where, name), count in pins.most_common(20):
    print(f"  {where:5} {name:28} {count} pins")
