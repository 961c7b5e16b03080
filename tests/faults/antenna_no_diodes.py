# Fault for the antenna check: a copy of a finished GDS with every antenna
# diode taken out of the top cell. The check must fail on it.
#   klayout -b -r tests/faults/antenna_no_diodes.py -rd input=IN.gds -rd output=OUT.gds
import os
import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
diodes = [inst for inst in top.each_inst() if inst.cell.name == "sg13g2_antennanp"]
if not diodes:
    raise SystemExit(f"no sg13g2_antennanp instance in {input}")
for inst in diodes:
    inst.delete()
os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
layout.write(output)
print(f"{len(diodes)} antenna diodes taken out of {top.name}, written to {output}")
