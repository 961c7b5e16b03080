import os
import re
import sys

import odb

WITHDRAWN = [
    "sg13g2_dlygate4sd1_1",
    "sg13g2_dlygate4sd2_1",
    "sg13g2_dlygate4sd3_1",
    "sg13g2_buf_1",
    "sg13g2_inv_1",
]
FILL_PREFIX = "sg13g2_fill_"
MOVED_LIMIT = 5.0
LARGEST_SHOWN = 10
ODB_MAGIC = b"EHTABDAN"

failures = []


def check(measure, condition, message):
    print(("ok    " if condition else "FAIL  ") + f"{measure}: {message}")
    if not condition:
        failures.append(measure)


def note(message):
    print("      " + message)


def stop(message):
    print("FAIL  " + message)
    print("ECO FAIL " + message)
    sys.exit(1)


def readable(path):
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    if not os.access(path, os.R_OK):
        stop(f"{path} cannot be read")
    if os.path.getsize(path) == 0:
        stop(f"{path} is empty")


# A damaged database aborts the process inside read_db with a non-zero status
# and no verdict line, so the header is checked first to give a plain message
# for a file of another kind.
def load(path):
    readable(path)
    with open(path, "rb") as stream:
        if stream.read(len(ODB_MAGIC)) != ODB_MAGIC:
            stop(f"{path} is not an OpenDB database")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None or len(block.getInsts()) == 0:
        stop(f"{path} holds no placed design")
    return block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def rectangle(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def master_of(inst):
    return inst.getMaster().getName()


# netlist reading

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<string>"[^"\n]*")
  | (?P<symbol>[()\[\]{},;:.#=~&|^+\-*/?!<>@])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}


def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            stop(f"{path} line {line}: cannot read '{text[position:position + 30].splitlines()[0]}'")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            yield kind, match.group(), line
        line += match.group().count("\n")
        position = match.end()


def statements(path):
    with open(path, encoding="utf-8", errors="replace") as stream:
        text = stream.read()
    current = []
    for kind, value, line in tokens(text, path):
        if kind == "name" and value == "endmodule" and not current:
            yield [(kind, value, line)]
            continue
        current.append((kind, value, line))
        if value == ";" and kind == "symbol":
            yield current
            current = []
    if current:
        stop(f"{path} line {current[0][2]}: statement without an end")


def netlist_cells(path):
    readable(path)
    cells = {}
    modules = []
    inside = False
    for statement in statements(path):
        kind, first, line = statement[0]
        if first == "module":
            if inside or len(statement) < 2:
                stop(f"{path} line {line}: unexpected module header")
            modules.append(statement[1][1])
            inside = True
            continue
        if first == "endmodule":
            if not inside:
                stop(f"{path} line {line}: endmodule outside a module")
            inside = False
            continue
        if not inside:
            stop(f"{path} line {line}: '{first}' outside a module")
        if kind == "name" and first in DECLARATIONS:
            continue
        values = [value for _, value, _ in statement]
        shaped = (kind in ("name", "escaped") and len(values) > 4 and statement[1][0] in ("name", "escaped")
                  and values[2] == "(" and values[-2] == ")" and values[-1] == ";")
        if not shaped:
            stop(f"{path} line {line}: cannot read statement '{' '.join(values[:6])} ...'")
        cells[first] = cells.get(first, 0) + 1
    if inside:
        stop(f"{path}: module {modules[-1]} has no endmodule")
    if not modules or not cells:
        stop(f"{path} holds no module with instances")
    return modules, cells


# measures

def check_withdrawn(frozen, eco, netlist_path):
    counts = {}
    for label, block in (("frozen", frozen), ("eco", eco)):
        counts[label] = {name: 0 for name in WITHDRAWN}
        for inst in block.getInsts():
            if master_of(inst) in counts[label]:
                counts[label][master_of(inst)] += 1
    modules, cells = netlist_cells(netlist_path)
    in_netlist = {name: cells.get(name, 0) for name in WITHDRAWN}
    placed = sum(1 for inst in eco.getInsts() if not master_of(inst).startswith(FILL_PREFIX))
    listed = sum(count for cell, count in cells.items() if not cell.startswith(FILL_PREFIX))
    database_total = sum(counts["eco"].values())
    netlist_total = sum(in_netlist.values())
    matched = "as many as" if listed == placed else "which does not match"
    check("withdrawn cells", database_total == 0 and netlist_total == 0 and listed == placed,
          f"{database_total} in the ECO database, {netlist_total} in the ECO netlist "
          f"({listed} instances in {', '.join(modules)}, {matched} {placed} placed without fill)")
    for name in WITHDRAWN:
        note(f"{name:22s} frozen {counts['frozen'][name]:6d}  ECO database {counts['eco'][name]:6d}  "
             f"ECO netlist {in_netlist[name]:6d}")


def check_macros(frozen, eco):
    def macros(block):
        return {inst.getName(): (master_of(inst), tuple(inst.getLocation()), inst.getOrient(),
                                 inst.getPlacementStatus())
                for inst in block.getInsts() if inst.getMaster().isBlock()}

    before = macros(frozen)
    after = macros(eco)
    if not before:
        stop("no macro in the frozen database")
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    check("macros", not changed, f"{len(before)} frozen, {len(after)} in the ECO, "
          f"{len(changed)} with another master, place, orientation or status")
    for name in changed[:4]:
        note(f"{name}: frozen {before.get(name)}, ECO {after.get(name)}")


def check_pins(frozen, eco):
    def pins(block):
        found = {}
        for bterm in block.getBTerms():
            shapes = []
            for bpin in bterm.getBPins():
                for shape in bpin.getBoxes():
                    shapes.append((shape.getTechLayer().getName(),) + rectangle(shape)
                                  + (bpin.getPlacementStatus(),))
            found[bterm.getName()] = sorted(shapes)
        return found

    before = pins(frozen)
    after = pins(eco)
    if not before or not any(before.values()):
        stop("no pin shape in the frozen database")
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    check("pins", not (added or removed or changed),
          f"{len(before)} frozen, {len(after)} in the ECO, {len(added)} added, "
          f"{len(removed)} removed, {len(changed)} with other shapes or status")
    for name in (added + removed + changed)[:4]:
        note(f"{name}: frozen {before.get(name)}, ECO {after.get(name)}")


def check_outline(frozen, eco):
    before = (rectangle(frozen.getDieArea()), rectangle(frozen.getCoreArea()))
    after = (rectangle(eco.getDieArea()), rectangle(eco.getCoreArea()))
    if before[0][2] <= before[0][0] or before[1][2] <= before[1][0]:
        stop("the frozen database has no die or core area")

    def text(block, area):
        return " x ".join(f"{microns(block, area[2 + axis] - area[axis]):.2f}" for axis in (0, 1)) + " um"

    check("outline", before == after, f"frozen die {text(frozen, before[0])}, core {text(frozen, before[1])}, "
          + ("the same in the ECO" if before == after else "changed in the ECO"))
    if before != after:
        note(f"frozen die, core {before}")
        note(f"ECO die, core {after}")


def check_moved(frozen, eco):
    after = {inst.getName(): inst for inst in eco.getInsts()}
    kept = 0
    moved = []
    removed = []
    for inst in frozen.getInsts():
        # macros are held by their own check, so the share counts standard cells
        if master_of(inst) in WITHDRAWN or master_of(inst).startswith(FILL_PREFIX) or inst.getMaster().isBlock():
            continue
        kept += 1
        other = after.get(inst.getName())
        if other is None:
            removed.append(inst.getName())
            continue
        start = inst.getLocation()
        end = other.getLocation()
        if tuple(start) != tuple(end) or inst.getOrient() != other.getOrient():
            distance = microns(frozen, abs(end[0] - start[0]) + abs(end[1] - start[1]))
            moved.append((distance, inst.getName(), master_of(inst), start, end))
    if kept == 0:
        stop("no kept standard cell in the frozen database")
    share = 100.0 * (len(moved) + len(removed)) / kept
    check("moved cells", share <= MOVED_LIMIT,
          f"{kept} kept standard cells, {len(moved)} moved, {len(removed)} removed, "
          f"{share:.2f}% (limit {MOVED_LIMIT:.2f}%)")
    note(f"fill ({FILL_PREFIX}*) is left out, since it is removed and placed again after the ECO")
    for distance, name, master, start, end in sorted(moved, reverse=True)[:LARGEST_SHOWN]:
        note(f"{distance:9.2f} um  {name} ({master}) "
             f"{microns(frozen, start[0]):.2f},{microns(frozen, start[1]):.2f} -> "
             f"{microns(frozen, end[0]):.2f},{microns(frozen, end[1]):.2f}")
    for name in removed[:4]:
        note(f"removed {name}")


def main():
    if len(sys.argv) != 4:
        stop("usage: check_eco.py FROZEN_ODB ECO_ODB ECO_NETLIST")
    frozen_path, eco_path, netlist_path = sys.argv[1:]
    readable(netlist_path)
    frozen = load(frozen_path)
    eco = load(eco_path)
    print(f"frozen {frozen_path}, ECO {eco_path} and {netlist_path}")
    if frozen.getDbUnitsPerMicron() != eco.getDbUnitsPerMicron():
        stop("the databases use different units")
    check_withdrawn(frozen, eco, netlist_path)
    check_macros(frozen, eco)
    check_pins(frozen, eco)
    check_outline(frozen, eco)
    check_moved(frozen, eco)
    print("ECO PASS" if not failures else "ECO FAIL " + ", ".join(failures))
    sys.exit(1 if failures else 0)


main()
