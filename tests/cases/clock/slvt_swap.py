import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--share", type=float, default=40.0)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.db)
block = db.getChip().getBlock()

# LVT AND SLVT CELLS
lvt = re.compile(r"^(?!FILLER|DECAP|TAPCELL)(\w+)_ASAP7_75t_L$")
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
lvt_cells = [inst for inst in cells if lvt.match(inst.getMaster().getName())]
candidates = [inst for inst in lvt_cells if not inst.isDoNotTouch()]
slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_ASAP7_75t_SL"))
counted = slvt + len(lvt_cells)

# SWAP IN NAME ORDER
# Masters are swapped for their SLVT twins of the same footprint until the
# SLVT count passes the share asked for. The port buffers are dont_touch,
# and odb refuses to swap them.
swapped = 0
for inst in sorted(candidates, key=lambda inst: inst.getName()):
    if 100.0 * (slvt + swapped) / counted > args.share:
        break
    twin = db.findMaster(inst.getMaster().getName()[:-1] + "SL")
    if twin is None or not inst.swapMaster(twin):
        continue
    swapped += 1

if 100.0 * (slvt + swapped) / counted <= args.share:
    sys.exit(f"slvt_swap: reached only {slvt + swapped} SLVT cells of {counted}")
odb.write_db(db, args.out)
print(f"slvt_swap: {swapped} cells swapped to SLVT, {slvt + swapped} of {counted}")
