import os
import sys

import odb

if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
    sys.exit("usage: eco_die_grow.py ECO_ODB (an existing copy, damaged in place)")
path = sys.argv[1]
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()

die = block.getDieArea()
site = block.getRows()[0].getSite().getWidth()
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + site, die.yMax()))
print(f"die widened east by {site} database units")

odb.write_db(database, path)
