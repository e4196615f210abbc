# Layout picture for the run records: macros in grey, standard cells coloured by unit, pins in black.
# Run as: openroad -python -exit scripts/layout_picture.py DATABASE.odb PICTURE.png
import os
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_file import write_png  # noqa: E402

UNIT_COLOURS = {
    "interp_l0": (31, 119, 180),
    "interp_l1": (23, 190, 207),
    "cost_l0": (214, 39, 40),
    "cost_l1": (255, 127, 14),
    "seq": (44, 160, 44),
    "scale": (148, 103, 189),
    "job": (140, 86, 75),
    "decide": (227, 119, 194),
    "fill": (188, 189, 34),
    "regs": (0, 0, 0),
    "result": (127, 127, 127),
    "win": (80, 80, 80),
    "src": (80, 80, 80),
}
OTHER = (200, 200, 200)
MACRO = (150, 150, 150)
WIDTH = 1000


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
image = numpy.full((height, WIDTH + 1, 3), 255, dtype=numpy.uint8)


def paint(box, colour):
    left = int((box.xMin() - die.xMin()) * scale)
    right = max(left + 1, int((box.xMax() - die.xMin()) * scale))
    top = height - int((box.yMax() - die.yMin()) * scale)
    bottom = max(top + 1, height - int((box.yMin() - die.yMin()) * scale))
    image[max(top, 0):bottom, max(left, 0):right] = colour


# Macros first, then cells over the rows
for instance in block.getInsts():
    if instance.getMaster().isBlock():
        paint(instance.getBBox(), MACRO)

for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock() or master.isFiller() or not instance.isPlaced():
        continue
    unit = instance.getName().split("/")[0]
    paint(instance.getBBox(), UNIT_COLOURS.get(unit, OTHER))

for pin in block.getBTerms():
    if pin.getSigType() in ("POWER", "GROUND"):
        continue
    for port in pin.getBPins():
        for box in port.getBoxes():
            paint(box, (0, 0, 0))

write_png(sys.argv[2], image)
print(f"wrote {sys.argv[2]}: {WIDTH + 1} x {height} pixels")
