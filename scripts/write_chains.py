import json
import os
import re
import sys

import odb

# usage: openroad -no_init -no_splash -exit -python scripts/write_chains.py \
#            DATABASE LIBERTY_DIR DESIGN OUTPUT.json

FORMAT = "pinega_hec chain description 1"
LIBERTY = "sg13g2_stdcell_typ_1p20V_25C.lib"
CLOCKS = [("core_clk", "clk"), ("reg_clk", "reg_clk")]
RESETS = ["rst_n", "reg_rst_n"]
PROTOCOL = {
    "period_ns": 40,
    "input_change_ns": 10,
    "output_strobe_ns": 30,
    "shift": "scan_en and test_mode at 1, rst_n and reg_rst_n at 1, every other data input at 0. "
             "clk and reg_clk pulse together once a cycle. scan_in is taken by cells[0] at the next "
             "rising edge, and scan_out shows the last cell, strobed before each edge. Shorter chains "
             "take their padding first.",
    "capture": "With both clocks stopped, scan_en falls to 0 at least one period before any pulse and "
               "test_mode stays 1. The data inputs take the forced values and the outputs are strobed "
               "before the first pulse. Each pulse is one period of clk or of reg_clk alone, at least one "
               "period apart. scan_en rises again at least one period before the unload.",
    "reset": "rst_n or reg_rst_n changes only while both clocks are stopped, at least one period from any "
             "pulse. It falls, stays low for one period and rises, and one more period passes before the "
             "next pulse. In test mode rst_n clears the listed flops on both clocks and reg_rst_n those "
             "listed for it.",
}

# macros and cells without a liberty function
OPAQUE = {"inputs": [], "outputs": {}, "sequential": False, "kind": None, "clock_gate": None}

problems = []


def fail(message):
    print(f"CHAINS FAIL {message}")
    sys.exit(1)


def problem(message):
    problems.append(message)
    if len(problems) <= 20:
        print(f"CHAINS FAIL {message}")


def plain(name):
    return name.replace("\\", "")


# liberty functions
def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    for line in text.splitlines():
        header = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if header:
            kind, name = header.groups()
            if depth == 1 and kind == "cell":
                cell = cells.setdefault(name, {"pins": {}, "sequential": False})
            elif depth == 2 and cell is not None and kind == "pin":
                pin = cell["pins"].setdefault(name, {})
            elif depth == 2 and cell is not None and kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                cell["sequential"] = True
        attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        if attribute and depth == 3 and pin is not None:
            pin[attribute.group(1)] = attribute.group(2).strip()
        depth += line.count("{") - line.count("}")
        if depth <= 2:
            pin = None
        if depth <= 1:
            cell = None
    if not cells:
        fail(f"no cells read from {path}")
    return cells


def tokens(expression):
    return re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[01]|[!'()*&|+^]", expression)


def compile_function(expression):
    items = tokens(expression)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and():
        factors = [parse_xor()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(parse_xor())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def parse_xor():
        operands = [parse_not()]
        while peek() == "^":
            take()
            operands.append(parse_not())
        return operands[0] if len(operands) == 1 else ("xor", operands)

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_primary():
        item = take()
        if item == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(expression)
            return node
        if item in ("0", "1"):
            return ("const", int(item))
        if item is None or not re.match(r"[A-Za-z_]", item):
            raise ValueError(expression)
        return ("pin", item)

    tree = parse_or()
    if position != len(items):
        raise ValueError(expression)
    return tree


# three-valued evaluation, None is unknown
def evaluate(tree, value_of):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return value_of(tree[1])
    if kind == "not":
        value = evaluate(tree[1], value_of)
        return None if value is None else 1 - value
    values = [evaluate(node, value_of) for node in tree[1]]
    if kind == "and":
        return 0 if 0 in values else (None if None in values else 1)
    if kind == "or":
        return 1 if 1 in values else (None if None in values else 0)
    if None in values:
        return None
    return sum(values) % 2


def cell_models(liberty):
    models = {}
    for name, cell in liberty.items():
        inputs = [pin for pin, attributes in cell["pins"].items() if attributes.get("direction") == "input"]
        outputs = {}
        for pin, attributes in cell["pins"].items():
            if attributes.get("direction") != "output":
                continue
            function = attributes.get("function")
            if function is None or "three_state" in attributes:
                outputs[pin] = None
                continue
            tree = compile_function(function)
            names = set(re.findall(r"[A-Za-z_][A-Za-z_0-9]*", function))
            outputs[pin] = tree if names <= set(inputs) else None
        kind = None
        if len(inputs) == 1 and len(outputs) == 1 and not cell["sequential"]:
            tree = next(iter(outputs.values()))
            if tree is not None:
                table = [evaluate(tree, lambda pin, value=value: value) for value in (0, 1)]
                kind = {(0, 1): "buffer", (1, 0): "inverter"}.get(tuple(table))
        gate_clock = [pin for pin, attributes in cell["pins"].items() if attributes.get("clock_gate_clock_pin") == "true"]
        gate_out = [pin for pin, attributes in cell["pins"].items() if attributes.get("clock_gate_out_pin") == "true"]
        models[name] = {
            "inputs": inputs,
            "outputs": outputs,
            "sequential": cell["sequential"],
            "kind": kind,
            "clock_gate": (gate_clock[0], gate_out[0]) if gate_clock and gate_out else None,
        }
    return models


if len(sys.argv) != 5:
    sys.exit("usage: write_chains.py DATABASE LIBERTY_DIR DESIGN OUTPUT.json")
database_path, liberty_dir, design, output_path = sys.argv[1:]
for path in (database_path, os.path.join(liberty_dir, LIBERTY)):
    if not os.path.isfile(path):
        fail(f"{path} is missing")

models = cell_models(read_liberty(os.path.join(liberty_dir, LIBERTY)))
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"no block in {database_path}")
block = chip.getBlock()

# every master is known to the liberty, or is a macro or a cell without signal outputs
unknown_masters = set()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() in models or master.isBlock():
        continue
    signal_outputs = [mterm for mterm in master.getMTerms()
                      if mterm.getIoType() == "OUTPUT" and mterm.getSigType() not in ("POWER", "GROUND")]
    if signal_outputs:
        unknown_masters.add(master.getName())
if unknown_masters:
    fail("cells without a liberty function: " + ", ".join(sorted(unknown_masters)))


def is_scan_flop(inst):
    master = inst.getMaster()
    return master.findMTerm("SCD") is not None and master.findMTerm("SCE") is not None \
        and models.get(master.getName(), {}).get("sequential") and master.findMTerm("RESET_B") is not None


flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
flop_names = {inst.getName() for inst in flops}
if not flops:
    fail(f"no scan flops in {database_path}")
others = [inst.getName() for inst in block.getInsts()
          if models.get(inst.getMaster().getName(), {}).get("sequential")
          and models[inst.getMaster().getName()]["clock_gate"] is None
          and inst.getName() not in flop_names]
if others:
    fail(f"{len(others)} sequential cells are not scan flops, first {plain(others[0])}")


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    if len(drivers) + len(ports) != 1:
        return None
    return drivers[0] if drivers else ports[0]


def trace_back(iterm):
    # through buffers and inverters, to a flop output or an input port
    inverted = False
    net = iterm.getNet()
    for _ in range(256):
        if net is None:
            return None, inverted
        source = driver(net)
        if source is None or isinstance(source, odb.dbBTerm):
            return source, inverted
        model = models.get(source.getInst().getMaster().getName(), OPAQUE)
        if model["kind"] is None:
            return source, inverted
        inverted ^= model["kind"] == "inverter"
        net = source.getInst().findITerm(model["inputs"][0]).getNet()
    return None, inverted


# chain links, from each scan data input back to its source
predecessor = {}
successors = {}
for inst in flops:
    source, inverted = trace_back(inst.findITerm("SCD"))
    name = inst.getName()
    if isinstance(source, odb.dbBTerm):
        key = ("port", source.getName())
    elif source is not None and source.getInst().getName() in flop_names and source.getMTerm().getName() == "Q":
        key = ("flop", source.getInst().getName())
    else:
        what = "nothing" if source is None else f"{source.getInst().getMaster().getName()} {plain(source.getInst().getName())}"
        problem(f"SCD of {plain(name)} is driven by {what}, not by a chain")
        continue
    predecessor[name] = (key, inverted)
    successors.setdefault(key, []).append(name)

scan_inputs = sorted((bterm for bterm in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", bterm.getName())),
                     key=lambda bterm: int(bterm.getName()[8:-1]))
if not scan_inputs:
    fail("no scan_in ports")


# clock of each flop, back through the tree and its clock gates
clock_cache = {}


def clock_port(iterm):
    path = []
    net = iterm.getNet()
    port = None
    for _ in range(256):
        if net is None:
            break
        if net.getId() in clock_cache:
            port = clock_cache[net.getId()]
            break
        path.append(net.getId())
        source = driver(net)
        if source is None:
            break
        if isinstance(source, odb.dbBTerm):
            port = source.getName()
            break
        model = models.get(source.getInst().getMaster().getName(), OPAQUE)
        if model["kind"] == "buffer":
            net = source.getInst().findITerm(model["inputs"][0]).getNet()
        elif model["clock_gate"] and source.getMTerm().getName() == model["clock_gate"][1]:
            net = source.getInst().findITerm(model["clock_gate"][0]).getNet()
        else:
            break
    for net_id in path:
        clock_cache[net_id] = port
    return port


clock_names = dict((port, name) for name, port in CLOCKS)
flop_clock = {}
for inst in flops:
    port = clock_port(inst.findITerm("CLK"))
    if port not in clock_names:
        problem(f"{plain(inst.getName())} is clocked from {port or 'logic'}, not from a clock port")
    flop_clock[inst.getName()] = clock_names.get(port)

# scan enable polarity
for inst in flops:
    source, inverted = trace_back(inst.findITerm("SCE"))
    if not isinstance(source, odb.dbBTerm) or source.getName() != "scan_en" or inverted:
        problem(f"SCE of {plain(inst.getName())} does not follow scan_en")

# walk each chain from its scan input
chains = []
placed = set()
for bterm in scan_inputs:
    index = int(bterm.getName()[8:-1])
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_out is None or scan_out.getNet() is None:
        problem(f"scan_out[{index}] is missing or unconnected")
        continue
    inverted_out = False
    net = scan_out.getNet()
    last = None
    for _ in range(256):
        source = driver(net)
        if source is None or isinstance(source, odb.dbBTerm):
            break
        model = models.get(source.getInst().getMaster().getName(), OPAQUE)
        if model["kind"] is None:
            if source.getInst().getName() in flop_names and source.getMTerm().getName() == "Q":
                last = source.getInst().getName()
            break
        inverted_out ^= model["kind"] == "inverter"
        net = source.getInst().findITerm(model["inputs"][0]).getNet()
    if last is None:
        problem(f"scan_out[{index}] is not driven by a scan flop")
        continue

    cells = []
    key = ("port", bterm.getName())
    while True:
        following = successors.get(key, [])
        if len(following) > 1:
            problem(f"{plain(key[1])} feeds {len(following)} scan inputs: " + ", ".join(plain(name) for name in following[:4]))
        if not following:
            break
        name = following[0]
        if name in placed:
            problem(f"chain {index} runs into {plain(name)} a second time")
            break
        placed.add(name)
        cells.append({"instance": plain(name), "inverted": predecessor[name][1]})
        key = ("flop", name)
    if not cells:
        problem(f"scan_in[{index}] feeds no scan flop")
        continue
    if plain(last) != cells[-1]["instance"]:
        problem(f"chain {index} ends on {cells[-1]['instance']}, but scan_out[{index}] shows {plain(last)}")
    chains.append({"index": index, "scan_in": bterm.getName(), "scan_out": scan_out.getName(),
                   "cells": cells, "output_inverted": inverted_out})

# every scan flop on exactly one chain
missing = [name for name in flop_names if name not in placed]
if missing:
    problem(f"{len(missing)} scan flops are on no chain, first {plain(sorted(missing)[0])}")
if len({plain(name) for name in flop_names}) != len(flop_names):
    problem("instance names collide once their escapes are removed")

# one clock for each chain
raw_name = {plain(name): name for name in flop_names}
for chain in chains:
    clocks = sorted({str(flop_clock[raw_name[cell["instance"]]]) for cell in chain["cells"]})
    if len(clocks) != 1:
        problem(f"chain {chain['index']} mixes clocks: " + ", ".join(clocks))
    chain["clock"] = clocks[0]


# reset network in test mode
def net_values(fixed):
    cache = {}

    def value(net):
        if net is None:
            return None
        root = net.getId()
        if root in cache:
            return cache[root]
        stack = [net]
        visiting = set()
        while stack:
            current = stack[-1]
            current_id = current.getId()
            if current_id in cache:
                stack.pop()
                continue
            source = driver(current)
            if source is None:
                cache[current_id] = None
                stack.pop()
                continue
            if isinstance(source, odb.dbBTerm):
                cache[current_id] = fixed.get(source.getName())
                stack.pop()
                continue
            inst = source.getInst()
            model = models.get(inst.getMaster().getName())
            tree = None if model is None or model["sequential"] else model["outputs"].get(source.getMTerm().getName())
            if tree is None:
                cache[current_id] = None
                stack.pop()
                continue
            pending = []
            for pin in model["inputs"]:
                input_net = inst.findITerm(pin).getNet()
                if input_net is not None and input_net.getId() not in cache:
                    pending.append(input_net)
            if pending:
                if current_id in visiting:
                    fail(f"combinational loop through {plain(inst.getName())}")
                visiting.add(current_id)
                stack.extend(pending)
                continue
            inputs = {}
            for pin in model["inputs"]:
                input_net = inst.findITerm(pin).getNet()
                inputs[pin] = None if input_net is None else cache[input_net.getId()]
            cache[current_id] = evaluate(tree, inputs.get)
            stack.pop()
        return cache[root]

    return value


def reset_levels(fixed):
    value = net_values(fixed)
    return {inst.getName(): value(inst.findITerm("RESET_B").getNet()) for inst in flops}


for scan_enable in (0, 1):
    levels = reset_levels({"test_mode": 1, "scan_en": scan_enable, "rst_n": 1, "reg_rst_n": 1})
    held = [name for name, level in levels.items() if level != 1]
    if held:
        problem(f"with both resets high and scan_en at {scan_enable}, RESET_B of {len(held)} flops is not 1, "
                f"first {plain(sorted(held)[0])}")

order = [raw_name[cell["instance"]] for chain in chains for cell in chain["cells"]]
resets = {}
for reset in RESETS:
    fixed = {"test_mode": 1, "scan_en": 0, "rst_n": 1, "reg_rst_n": 1}
    fixed[reset] = 0
    levels = reset_levels(fixed)
    clears = {name: [] for name, _ in CLOCKS}
    for name in order:
        if levels[name] == 0:
            clears[flop_clock[name]].append(plain(name))
    resets[reset] = {"test_mode_clears": clears}
    print(f"{reset} clears " + ", ".join(f"{len(names)} flops on {clock}" for clock, names in clears.items()))

if problems:
    fail(f"{len(problems)} problems in the chains of {database_path}")

description = {
    "format": FORMAT,
    "design": design,
    "database": database_path,
    "test_pins": {
        "scan_en": {"port": "scan_en", "func": 0, "shift": 1, "capture": 0},
        "test_mode": {"port": "test_mode", "func": 0, "shift": 1, "capture": 1},
    },
    "clocks": [{"name": name, "port": port} for name, port in CLOCKS],
    "chains": [{"index": chain["index"], "scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
                "clock": chain["clock"], "length": len(chain["cells"]), "cells": chain["cells"],
                "output_inverted": chain["output_inverted"]} for chain in chains],
    "resets": resets,
    "protocol": PROTOCOL,
}
os.makedirs(os.path.dirname(os.path.abspath(output_path)), exist_ok=True)
# one line for each cell
text = json.dumps(description, indent=1)
text = re.sub(r'\{\s*("instance": "[^"]*"),\s*("inverted": \w+)\s*\}', r"{\1, \2}", text)
with open(output_path, "w") as output:
    output.write(text + "\n")
for chain in chains:
    inversions = sum(cell["inverted"] for cell in chain["cells"]) + chain["output_inverted"]
    print(f"chain {chain['index']}: {len(chain['cells'])} flops on {chain['clock']}, {inversions} inversions, "
          f"{chain['cells'][0]['instance']} to {chain['cells'][-1]['instance']}")
print(f"CHAINS PASS {len(chains)} chains, {len(order)} flops, written to {output_path}")
