import re
import sys

# usage: views_move_pin.py ABSTRACT.lef [PIN [MICRONS]]
# Moves the first shape of one pin of an abstract in place, by default
# pkt_valid by 0.84 um north along the east edge.

if len(sys.argv) not in (2, 3, 4):
    sys.exit("usage: views_move_pin.py ABSTRACT.lef [PIN [MICRONS]]")
path = sys.argv[1]
pin = sys.argv[2] if len(sys.argv) > 2 else "pkt_valid"
step = float(sys.argv[3]) if len(sys.argv) > 3 else 0.84
lines = open(path).readlines()

inside = False
for index, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["PIN", pin]:
        inside = True
    elif inside and words[:2] == ["END", pin]:
        break
    elif inside and words and words[0] == "RECT":
        x1, y1, x2, y2 = (float(value) for value in words[1:5])
        indent = re.match(r"\s*", line).group(0)
        lines[index] = f"{indent}RECT  {x1:g} {y1 + step:g} {x2:g} {y2 + step:g} ;\n"
        with open(path, "w") as abstract:
            abstract.writelines(lines)
        print(f"{path}: first shape of {pin} moved {step:g} um north")
        sys.exit(0)
sys.exit(f"{path}: pin {pin} has no shape")
