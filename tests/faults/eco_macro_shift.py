import os
import sys

import odb

if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
    sys.exit("usage: eco_macro_shift.py ECO_ODB (an existing copy, damaged in place)")
path = sys.argv[1]
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()

macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
if not macros:
    sys.exit(f"{path} holds no macro")
macro = macros[0]
site = block.getRows()[0].getSite().getWidth()
status = macro.getPlacementStatus()
x, y = macro.getLocation()
macro.setPlacementStatus("PLACED")
macro.setLocation(x + site, y)
macro.setPlacementStatus(status)
print(f"{macro.getName()} moved east by {site} database units")

odb.write_db(database, path)
