"""The power grid's TopMetal2 shapes of a database, as boxes in um, for
scripts/check_topmetal2.py --boxes. Run as openroad -python, with GRID_ODB
(the database) and GRID_OUT (the box list). The core ring and stripes are
the grid's special wires, so a placed database holds them as the GDS does."""
import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["GRID_ODB"])
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
lines = []
for net in block.getNets():
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "TopMetal2":
                continue
            lines.append(f"{net.getName()} {box.xMin() / unit:.3f} {box.yMin() / unit:.3f} "
                         f"{box.xMax() / unit:.3f} {box.yMax() / unit:.3f}")
if not lines:
    sys.exit(f"grid_topmetal2: {os.environ['GRID_ODB']} has no TopMetal2 special wire")
with open(os.environ["GRID_OUT"], "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"grid_topmetal2: {len(lines)} TopMetal2 boxes of the grid")
