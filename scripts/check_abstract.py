import os
import sys

import odb

# usage: check_abstract.py ROUTED.odb TECH.lef ABSTRACT.lef
#
# The abstract must show the routed block as the chip sees it: the outline,
# every pin with its direction, use, layer and shapes, and obstructions that
# leave nothing of the outline open on any layer the block draws on. Signals
# use Metal1 to Metal5 and the grid TopMetal1 and TopMetal2, so a chip route
# anywhere inside the outline on those layers could short or break spacing.
# Pin shapes may stand in for obstruction where they lie.

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

problems = []


def fail(message):
    print(f"ABSTRACT FAIL {message}")
    sys.exit(1)


def union_area(rects):
    # exact area of a union of rectangles, slab by slab
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def clip(rect, outline):
    return (max(rect[0], outline[0]), max(rect[1], outline[1]), min(rect[2], outline[2]), min(rect[3], outline[3]))


if len(sys.argv) != 4:
    sys.exit("usage: check_abstract.py ROUTED.odb TECH.lef ABSTRACT.lef")
database_path, tech_path, abstract_path = sys.argv[1:]
for path in (database_path, tech_path, abstract_path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")

routed = odb.dbDatabase.create()
odb.read_db(routed, database_path)
block = routed.getChip().getBlock()
top = block.getName()

# The abstract is read against the same technology as the block.
views = odb.dbDatabase.create()
odb.read_lef(views, tech_path)
library = odb.read_lef(views, abstract_path)
master = library.findMaster(top) if library else None
if master is None:
    fail(f"{abstract_path} has no macro {top}")

# outline
die = block.getDieArea()
outline = (0, 0, die.dx(), die.dy())
origin = master.getOrigin()
if (master.getWidth(), master.getHeight()) != (die.dx(), die.dy()):
    problems.append(f"size {master.getWidth()} x {master.getHeight()}, routed die {die.dx()} x {die.dy()} (database units)")
if (origin[0], origin[1]) != (-die.xMin(), -die.yMin()):
    problems.append(f"origin {origin[0]} {origin[1]}, routed die starts at {die.xMin()} {die.yMin()}")
if master.getType() != "BLOCK":
    problems.append(f"class {master.getType()}, not BLOCK")


# pins, by name, with their shapes relative to the die's lower left corner
def routed_shapes(bterm):
    shapes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.append((box.getTechLayer().getName(), box.xMin() - die.xMin(), box.yMin() - die.yMin(),
                           box.xMax() - die.xMin(), box.yMax() - die.yMin()))
    return sorted(shapes)


def abstract_shapes(mterm):
    shapes = []
    for mpin in mterm.getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            shapes.append((layer.getName() if layer else "via", box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(shapes)


bterms = {bterm.getName(): bterm for bterm in block.getBTerms()}
mterms = {mterm.getName(): mterm for mterm in master.getMTerms()}
for name in sorted(set(bterms) - set(mterms)):
    problems.append(f"pin {name} is missing from the abstract")
for name in sorted(set(mterms) - set(bterms)):
    problems.append(f"pin {name} is not in the routed block")
pin_rects = {layer: [] for layer in LAYERS}
for name in sorted(set(bterms) & set(mterms)):
    bterm, mterm = bterms[name], mterms[name]
    if bterm.getIoType() != mterm.getIoType():
        problems.append(f"pin {name}: direction {mterm.getIoType()}, routed {bterm.getIoType()}")
    if bterm.getSigType() != mterm.getSigType():
        problems.append(f"pin {name}: use {mterm.getSigType()}, routed {bterm.getSigType()}")
    expected, found = routed_shapes(bterm), abstract_shapes(mterm)
    if not expected:
        problems.append(f"pin {name} has no shape in the routed block")
    if expected != found:
        moved = [shape for shape in found if shape not in expected]
        problems.append(f"pin {name}: shapes {moved or found[:2]} in the abstract, routed {expected[:2]}"
                        f"{' ...' if len(expected) > 2 else ''}")
    for shape in found:
        if shape[0] in pin_rects:
            pin_rects[shape[0]].append(shape[1:])

# obstructions
obstructions = {layer: [] for layer in LAYERS}
for box in master.getObstructions():
    layer = box.getTechLayer()
    if layer is not None and layer.getName() in obstructions:
        obstructions[layer.getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
outline_area = outline[2] * outline[3]
for layer in LAYERS:
    rects = [clip(rect, outline) for rect in obstructions[layer] + pin_rects[layer]]
    rects = [rect for rect in rects if rect[0] < rect[2] and rect[1] < rect[3]]
    open_area = outline_area - union_area(rects)
    if open_area > 0:
        units = block.getDbUnitsPerMicron()
        problems.append(f"{layer}: {open_area / units / units:.1f} um2 of the outline is neither "
                        f"obstruction nor pin")

for problem in problems[:20]:
    print(f"  {problem}")
units = block.getDbUnitsPerMicron()
summary = (f"{abstract_path}: {die.dx() / units:.2f} x {die.dy() / units:.2f} um, {len(mterms)} pins, "
           f"obstructions over {', '.join(LAYERS)}")
if problems:
    print(f"ABSTRACT FAIL {summary}: {len(problems)} problems")
    sys.exit(1)
print(f"ABSTRACT PASS {summary}")
