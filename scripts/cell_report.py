# Cell counts of a database by unit and by threshold voltage, with buffers, ties and physical cells apart.
# Run as: openroad -python -exit scripts/cell_report.py DATABASE.odb
import collections
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

by_unit = collections.Counter()
area_by_unit = collections.Counter()
by_vt = collections.Counter()
buffers = 0
ties = 0
flops = 0
physical = 0
macros = 0

for instance in block.getInsts():
    master = instance.getMaster()
    name = master.getName()
    if master.isBlock():
        macros += 1
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL") or name.startswith(("TAPCELL", "FILLER", "DECAP")):
        physical += 1
        continue
    if name.startswith(("BUF", "HB")):
        buffers += 1
        continue
    if name.startswith("TIE"):
        ties += 1
        continue
    unit = instance.getName().split("/")[0] if "/" in instance.getName() else "top"
    by_unit[unit] += 1
    area_by_unit[unit] += master.getWidth() * master.getHeight()
    if name.startswith(("DFF", "SDF")):
        flops += 1
    by_vt[name.rsplit("_", 1)[-1]] += 1

units = sum(by_unit.values())
dbu = block.getDbUnitsPerMicron()
print(f"logic cells {units} (buffers {buffers}, ties {ties} and {physical} physical cells apart), flops {flops}, macros {macros}")
for unit, count in by_unit.most_common():
    print(f"  {unit:12s} {count:7d} cells {area_by_unit[unit] / dbu / dbu:9.1f} um2")
for vt, count in sorted(by_vt.items()):
    print(f"  Vt {vt:4s} {count:7d} ({100.0 * count / units:.1f}% of logic cells)")
