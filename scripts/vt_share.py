import argparse
import os
import re
import sys

import odb

SLVT_LIMIT_PCT = 28.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
FLAVOUR_PATTERN = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL_PATTERN = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


def fail(message):
    print(f"CHECK vt_share FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
args = parser.parse_args()

# odb aborts on a missing file, so its presence is tested first.
if not os.path.isfile(args.db):
    fail(f"cannot read {args.db}")
db = odb.dbDatabase.create()
try:
    odb.read_db(db, args.db)
except Exception as error:
    fail(f"cannot read {args.db}: {error}")
if db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"cannot read {args.db}")
block = db.getChip().getBlock()

# COUNT BY FLAVOUR
# Fill, decap and taps are physical only, and macros are no standard cells.
counts = {name: 0 for name in FLAVOURS.values()}
areas = {name: 0.0 for name in FLAVOURS.values()}
unknown = {}
dbu = block.getDbUnitsPerMicron()
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or PHYSICAL_PATTERN.match(name) or master.getType() in PHYSICAL_TYPES:
        continue
    match = FLAVOUR_PATTERN.search(name)
    if not match:
        unknown[name] = unknown.get(name, 0) + 1
        continue
    flavour = FLAVOURS[match.group(1)]
    counts[flavour] += 1
    areas[flavour] += master.getWidth() * master.getHeight() / dbu / dbu

if unknown:
    listed = ", ".join(f"{name} {count}" for name, count in sorted(unknown.items())[:5])
    fail(f"{sum(unknown.values())} cells of no known threshold voltage ({listed})")
total = sum(counts.values())
if total == 0:
    fail(f"no standard cells in {args.db}")

# SHARES
total_area = sum(areas.values())
share = 100.0 * counts["SLVT"] / total
area_share = 100.0 * areas["SLVT"] / total_area
verdict = "PASS" if share <= SLVT_LIMIT_PCT else "FAIL"
flavours = " ".join(f"{name} {counts[name]}" for name in FLAVOURS.values())
print(f"CHECK vt_share {verdict} SLVT {share:.1f}% of {total} cells (limit {SLVT_LIMIT_PCT:.0f}%), "
      f"{area_share:.1f}% of {total_area:.1f} um2; {flavours}; {args.db}")
sys.exit(0 if verdict == "PASS" else 1)
