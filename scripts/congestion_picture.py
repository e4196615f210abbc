# Congestion picture for the run records, from the global router's guides in a database.
# Run as: openroad -python -exit scripts/congestion_picture.py DATABASE.odb PICTURE.png
# Each gcell is coloured by the tracks that guides take on M2 to M7 over the tracks there:
# white below 50%, then yellow to red at 100%, and black above.
import os
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_file import write_png  # noqa: E402

database_path, picture_path = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
tech = database.getTech()
die = block.getDieArea()

# Gcell size from the grid
grid = block.getGCellGrid()
x_lines = sorted(grid.getGridX())
y_lines = sorted(grid.getGridY())
if len(x_lines) < 2 or len(y_lines) < 2:
    sys.exit(f"{database_path} has no gcell grid: run global routing first")
columns, rows = len(x_lines), len(y_lines)
x_index = numpy.array(x_lines)
y_index = numpy.array(y_lines)

# Guides per gcell
demand = numpy.zeros((rows, columns))
guides = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for guide in net.getGuides():
        layer = guide.getLayer().getName()
        if layer not in ("M2", "M3", "M4", "M5", "M6", "M7"):
            continue
        box = guide.getBox()
        first_column = max(numpy.searchsorted(x_index, box.xMin(), side="right") - 1, 0)
        last_column = max(numpy.searchsorted(x_index, box.xMax() - 1, side="right") - 1, 0)
        first_row = max(numpy.searchsorted(y_index, box.yMin(), side="right") - 1, 0)
        last_row = max(numpy.searchsorted(y_index, box.yMax() - 1, side="right") - 1, 0)
        demand[first_row:last_row + 1, first_column:last_column + 1] += 1
        guides += 1
if guides == 0:
    sys.exit(f"{database_path} has no routing guides")

# Tracks per gcell on M2 to M7
gcell_width = x_lines[1] - x_lines[0]
gcell_height = y_lines[1] - y_lines[0]
capacity = 0.0
for name in ("M2", "M3", "M4", "M5", "M6", "M7"):
    layer = tech.findLayer(name)
    pitch = layer.getPitch()
    span = gcell_height if layer.getDirection() == "HORIZONTAL" else gcell_width
    capacity += span / pitch
usage = demand / capacity
print(f"congestion: {columns} x {rows} gcells, {guides} guides, "
      f"usage mean {usage.mean():.2f}, 99th percentile {numpy.percentile(usage, 99):.2f}, max {usage.max():.2f}")

# Colours, north up
image = numpy.full((rows, columns, 3), 255, dtype=numpy.uint8)
level = numpy.clip((usage - 0.5) / 0.5, 0.0, 1.0)
busy = usage >= 0.5
image[busy, 0] = 255
image[busy, 1] = (255 * (1.0 - level[busy])).astype(numpy.uint8)
image[busy, 2] = 0
image[usage > 1.0] = 0
scale = max(1, 1000 // columns)
image = numpy.repeat(numpy.repeat(image[::-1], scale, axis=0), scale, axis=1)
write_png(picture_path, image)
