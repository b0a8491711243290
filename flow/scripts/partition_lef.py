# The partition's LEF, as the partition's results now hold it, put into a
# routed top
#
# A database keeps the LEF of each master it was made with. The top is
# placed and routed on the partition's views of the time, and the partition
# can be laid out again after that: the top of c5a76dc was routed with a
# partition LEF whose obstructions start at y = 9.14 um, while the
# partition it is signed off with has them from y = 9.095 um, and sign-off's
# macros check failed on the difference (layouts after the mends run
# record). Here the partition's LEF (the entry of ADDITIONAL_LEFS that ends
# in /vdec_idwt.lef) is read as a library of its own, the partition's
# instance is swapped to its master (pins are matched by name) and the old
# library goes; this is done twice, so that the library keeps its name.
# The database keeps its hierarchy, its global connections and its wires.
# Writing the top as DEF and reading it back on the LEFs did not: the
# hierarchy was lost (1,001 SPEF lines named no instance in the final
# report) and so were the global connections (sign-off's grid check found
# 361,150 supply pins on no net), in the first run of this stage.
#
# The fillers go as well, so that the stage after it can place cells; that
# stage puts them back.
#
# Reads VDEC_PARTITION_LEF_IN (5_route_hold_move.odb) and writes
# VDEC_PARTITION_LEF_OUT (5_route_partition.odb), both in RESULTS_DIR.
import os
import shutil
import sys

import odb

results = os.environ["RESULTS_DIR"]
db_in = os.path.join(results, os.environ.get("VDEC_PARTITION_LEF_IN") or "5_route_hold_move.odb")
db_out = os.path.join(results, os.environ.get("VDEC_PARTITION_LEF_OUT") or "5_route_partition.odb")
lefs = [lef for lef in os.environ["ADDITIONAL_LEFS"].split() if lef.endswith("/vdec_idwt.lef")]
if len(lefs) != 1:
    sys.exit(f"partition_lef: ADDITIONAL_LEFS names {len(lefs)} vdec_idwt.lef files, not one")

db = odb.dbDatabase.create()
odb.read_db(db, db_in)
block = db.getChip().getBlock()

# read_lef names the library after the file, so each copy is named for
# the library it is to make
work = os.path.join(results, "partition_lef")
os.makedirs(work, exist_ok=True)


def swap(library):
    old_lib = db.findMaster("vdec_idwt").getLib()
    path = os.path.join(work, library)
    shutil.copyfile(lefs[0], path)
    new_lib = odb.read_lef(db, path)
    if new_lib is None or new_lib.findMaster("vdec_idwt") is None:
        sys.exit(f"partition_lef: no vdec_idwt master read from {path}")
    new = new_lib.findMaster("vdec_idwt")
    swapped = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() != "vdec_idwt" or master.getLib().getName() != old_lib.getName():
            continue
        pins = len(list(inst.getITerms()))
        connected = sum(1 for iterm in inst.getITerms() if iterm.getNet() is not None)
        if not inst.swapMaster(new):
            sys.exit(f"partition_lef: {inst.getName()} could not take the new master")
        after = sum(1 for iterm in inst.getITerms() if iterm.getNet() is not None)
        if after != connected or len(list(inst.getITerms())) != pins:
            sys.exit(f"partition_lef: {inst.getName()} had {connected} of {pins} pins connected, now {after}")
        swapped += 1
    if swapped != 1:
        sys.exit(f"partition_lef: {swapped} vdec_idwt instances swapped, not one")
    odb.dbLib.destroy(old_lib)


swap("vdec_idwt_swap")
swap("vdec_idwt")
master = db.findMaster("vdec_idwt")
for box in master.getObstructions():
    print(f"partition_lef: vdec_idwt obstruction {box.getTechLayer().getName()} "
          f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")

fillers = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE_SPACER"]
for inst in fillers:
    odb.dbInst.destroy(inst)
print(f"partition_lef: {len(fillers)} fillers taken out")
odb.write_db(db, db_out)
