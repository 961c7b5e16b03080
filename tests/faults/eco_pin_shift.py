import os
import sys

import odb

if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
    sys.exit("usage: eco_pin_shift.py ECO_ODB (an existing copy, damaged in place)")
path = sys.argv[1]
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()

bterm = block.findBTerm("pkt_valid")
if bterm is None or not bterm.getBPins() or not bterm.getBPins()[0].getBoxes():
    sys.exit(f"{path} has no pin shape for pkt_valid")
bpin = bterm.getBPins()[0]
shape = bpin.getBoxes()[0]
layer = shape.getTechLayer()
corners = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())

# pkt_valid sits on the east edge, so the shape slides north along it
step = block.getRows()[0].getSite().getWidth()
odb.dbBox_destroy(shape)
odb.dbBox_create(bpin, layer, corners[0], corners[1] + step, corners[2], corners[3] + step)
print(f"pkt_valid shape on {layer.getName()} moved north by {step} database units")

odb.write_db(database, path)
