import os
import sys

import odb

# deliberate test bug: the swap stage also resizes one kept cell
if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
    sys.exit("usage: eco_swap_resize.py SWAP_ODB (an existing copy, damaged in place)")
path = sys.argv[1]
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
larger = database.findMaster("sg13g2_nand2_2")
for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
    if inst.getMaster().getName() == "sg13g2_nand2_1":
        inst.swapMaster(larger)
        print(f"{inst.getName()} resized to sg13g2_nand2_2")
        break
else:
    sys.exit(f"{path} holds no sg13g2_nand2_1")
odb.write_db(database, path)
