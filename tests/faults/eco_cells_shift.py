import math
import os
import sys

import odb

WITHDRAWN = {"sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1", "sg13g2_buf_1", "sg13g2_inv_1"}
SHARE = 0.06

if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
    sys.exit("usage: eco_cells_shift.py ECO_ODB (an existing copy, damaged in place)")
path = sys.argv[1]
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()

kept = sorted((inst for inst in block.getInsts()
               if inst.getMaster().getName() not in WITHDRAWN
               and not inst.getMaster().getName().startswith("sg13g2_fill_")
               and not inst.getMaster().isBlock()),
              key=lambda inst: inst.getName())
if not kept:
    sys.exit(f"{path} holds no kept standard cell")

# spread the shifted cells evenly over the sorted names
count = math.ceil(SHARE * len(kept))
site = block.getRows()[0].getSite().getWidth()
for index in range(count):
    inst = kept[index * len(kept) // count]
    x, y = inst.getLocation()
    inst.setLocation(x + site, y)
print(f"{count} of {len(kept)} kept standard cells moved east by {site} database units")

odb.write_db(database, path)
