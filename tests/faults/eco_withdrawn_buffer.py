import os
import sys

import odb
from openroad import Design, Tech

FILL_CELLS = "sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8"

if len(sys.argv) != 3 or not os.path.isfile(sys.argv[1]):
    sys.exit("usage: eco_withdrawn_buffer.py ECO_ODB ECO_NETLIST (an existing copy, damaged in place)")
path, netlist = sys.argv[1:]
tech = Tech()
design = Design(tech)
design.readDb(path)
block = design.getBlock()

# the ECO's database is built from the updated kit, so the withdrawn master
# comes back from the installed one
database = block.getDataBase()
if database.findMaster("sg13g2_buf_1") is None:
    odb.read_lef(database, os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
withdrawn = database.findMaster("sg13g2_buf_1")
buffers = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_buf_2"),
                 key=lambda inst: inst.getName())
if withdrawn is None or not buffers:
    sys.exit(f"{path} lacks the master sg13g2_buf_1 or an sg13g2_buf_2 to swap")
if not buffers[0].swapMaster(withdrawn):
    sys.exit(f"{buffers[0].getName()} did not take the master sg13g2_buf_1")
print(f"{buffers[0].getName()} swapped from sg13g2_buf_2 to sg13g2_buf_1")

design.writeDb(path)
design.evalTclString(f"write_verilog -remove_cells {{{FILL_CELLS}}} {{{netlist}}}")
