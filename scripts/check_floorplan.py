import json
import os
import re
import subprocess
import sys
import tempfile
import tomllib

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TARGETS = os.path.join(REPOSITORY, "scripts", "floorplan_targets.toml")

MACROS = {
    "u_lane0.u_stats.": ("north", "west", "R0"),
    "u_lane0.u_walker.": ("north", "centre", "R0"),
    "u_buffer.u_ram_high.": ("north", "east", "R0"),
    "u_lane1.u_stats.": ("south", "west", "MX"),
    "u_lane1.u_walker.": ("south", "centre", "MX"),
    "u_buffer.u_ram_low.": ("south", "east", "MX"),
}

# the specification's figures, by name and kind
TARGET_FIGURES = {
    "utilization_pct": "number",
    "core_margin_um": "number",
    "macro_halo_um": "number",
    "macro_halo_band_um": "number",
    "macro_gap_west_um": "table",
    "channel_limit_um": "number",
    "signal_layers": "words",
    "supply_pin_layer": "word",
    "core_chains": "number",
}

# figures taken from the flow's settings, by kind
FIGURES = {
    "target_utilization": "number",
    "aspect_ratio": "number",
    "die_size": "numbers",
    "core_margin": "number",
    "row_height": "number",
    "macro_halo": "number",
    "macro_halo_band": "number",
    "macro_gap_west": "pairs",
    "channel_limit": "number",
    "track_pitch_x": "number",
    "signal_layers": "word",
    "pin_layer_horizontal": "word",
    "pin_layer_vertical": "word",
    "core_chains": "number",
}

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_targets(design):
    try:
        with open(TARGETS, "rb") as stream:
            table = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"FAIL  cannot read the targets: {error}")
    if design not in table:
        sys.exit(f"FAIL  {TARGETS} has no targets for {design}")
    entries = table[design]
    kinds = dict(TARGET_FIGURES)
    outline = [name for name in ("aspect_ratio", "die_um") if name in entries]
    if len(outline) != 1:
        sys.exit(f"FAIL  the targets of {design} give {outline or 'none'} of aspect_ratio and die_um")
    kinds[outline[0]] = "number" if outline[0] == "aspect_ratio" else "numbers"
    types = {"number": (int, float), "numbers": list, "table": dict, "words": list, "word": str}
    for name, kind in kinds.items():
        entry = entries.get(name)
        if not isinstance(entry, dict) or not entry.get("section") or not isinstance(entry.get("value"), types[kind]):
            sys.exit(f"FAIL  the targets of {design} lack a {kind} {name} with its section")
    unknown = sorted(set(entries) - set(kinds))
    if unknown:
        sys.exit(f"FAIL  the targets of {design} have unknown figures {unknown}")
    if "die_um" in entries and len(entries["die_um"]["value"]) != 2:
        sys.exit(f"FAIL  die_um {entries['die_um']['value']} is not width and height")
    if "within" not in entries["utilization_pct"]:
        sys.exit(f"FAIL  the utilization target of {design} has no tolerance")
    return entries


def read_settings(flow_dir):
    script = "source flow/settings.tcl\n" \
        f"foreach name {{{' '.join(FIGURES)}}} {{\n" \
        "    puts \"FIGURE $name [concat [set $name]]\"\n" \
        "}\n"
    environment = dict(os.environ, FLOW_DIR=flow_dir)

    # tclsh reading commands from its input carries on after an error, so the
    # script goes through a file, where the first error stops it.
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as stream:
        stream.write(script)
        stream.flush()
        try:
            result = subprocess.run(["tclsh", stream.name], capture_output=True, text=True,
                                    cwd=REPOSITORY, env=environment, timeout=60)
        except (OSError, subprocess.TimeoutExpired) as error:
            sys.exit(f"FAIL  cannot read the flow settings: {error}")
    if result.returncode != 0:
        sys.exit(f"FAIL  cannot read the flow settings: {result.stderr.strip()}")

    settings = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) < 2 or words[0] != "FIGURE" or words[1] not in FIGURES:
            continue
        name, values = words[1], words[2:]
        try:
            kind = FIGURES[name]
            if kind == "number" and len(values) == 1:
                settings[name] = float(values[0])
            elif kind == "numbers":
                settings[name] = [float(value) for value in values]
            elif kind == "pairs" and len(values) % 2 == 0:
                settings[name] = {values[i]: float(values[i + 1]) for i in range(0, len(values), 2)}
            elif kind == "word" and len(values) == 1:
                settings[name] = values[0]
        except ValueError:
            pass
        if name not in settings:
            sys.exit(f"FAIL  cannot parse the flow setting: {line}")
    missing = [name for name in FIGURES if name not in settings]
    if missing:
        sys.exit(f"FAIL  the flow settings lack {missing}")
    if settings["die_size"] and len(settings["die_size"]) != 2:
        sys.exit(f"FAIL  die_size {settings['die_size']} is not width and height")
    return settings


def load(path):
    # odb is imported only with a layout, so that the settings alone can be
    # checked by plain Python
    import odb

    if not os.path.exists(path):
        sys.exit(f"FAIL  {path} is missing")
    database = odb.dbDatabase.create()
    return odb.read_db(database, path).getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, shape):
    return [microns(block, value) for value in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())]


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def goal(targets, name):
    return targets[name]["value"]


def section(targets, name):
    return targets[name]["section"]


def tcl_dict(pairs):
    return "{" + " ".join(f"{key} {figure:g}" for key, figure in pairs.items()) + "}"


def check_settings(settings, targets):
    utilization = targets["utilization_pct"]
    check(abs(100.0 * settings["target_utilization"] - utilization["value"]) <= utilization["within"],
          f"setting target_utilization {settings['target_utilization']:g} within {utilization['within']:g} point "
          f"of {utilization['value']:g}% ({utilization['section']})")

    die_size = settings["die_size"]
    if "die_um" in targets:
        width, height = goal(targets, "die_um")
        check(len(die_size) == 2 and abs(die_size[0] - width) < 0.001 and abs(die_size[1] - height) < 0.001,
              f"setting die_size {{{' '.join(f'{figure:g}' for figure in die_size)}}} is exactly "
              f"{width:g} x {height:g} um ({section(targets, 'die_um')})")
    else:
        ratio = goal(targets, "aspect_ratio")
        check(not die_size and abs(settings["aspect_ratio"] - ratio) < 0.001,
              f"setting aspect_ratio {settings['aspect_ratio']:g} is {ratio:g} with no die_size, "
              f"long side east-west ({section(targets, 'aspect_ratio')})")

    for name, target in (("core_margin", "core_margin_um"), ("macro_halo", "macro_halo_um"),
                         ("macro_halo_band", "macro_halo_band_um"), ("channel_limit", "channel_limit_um")):
        check(abs(settings[name] - goal(targets, target)) < 0.001,
              f"setting {name} {settings[name]:g} um is {goal(targets, target):g} um ({section(targets, target)})")

    gaps = goal(targets, "macro_gap_west_um")
    check(settings["macro_gap_west"].keys() == gaps.keys()
          and all(abs(settings["macro_gap_west"][side] - gaps[side]) < 0.001 for side in gaps),
          f"setting macro_gap_west {tcl_dict(settings['macro_gap_west'])} is {tcl_dict(gaps)} um "
          f"({section(targets, 'macro_gap_west_um')})")

    allowed = goal(targets, "signal_layers")
    span = settings["signal_layers"].split("-")
    check(len(span) == 2 and all(layer in allowed for layer in span) and allowed.index(span[0]) <= allowed.index(span[1]),
          f"setting signal_layers {settings['signal_layers']} within {allowed[0]} to {allowed[-1]} "
          f"({section(targets, 'signal_layers')})")
    for name in ("pin_layer_horizontal", "pin_layer_vertical"):
        check(settings[name] in allowed,
              f"setting {name} {settings[name]} within {allowed[0]} to {allowed[-1]} "
              f"({section(targets, 'signal_layers')})")

    check(settings["core_chains"] == goal(targets, "core_chains"),
          f"setting core_chains {settings['core_chains']:g} is {goal(targets, 'core_chains')} "
          f"({section(targets, 'core_chains')})")


def check_outline(block, settings, targets):
    die = box(block, block.getDieArea())
    core = box(block, block.getCoreArea())
    width = die[2] - die[0]
    height = die[3] - die[1]
    if "die_um" in targets:
        target_width, target_height = goal(targets, "die_um")
        check(abs(width - target_width) < 0.001 and abs(height - target_height) < 0.001 and width > height,
              f"die {width:.2f} x {height:.2f} um is exactly {target_width:.2f} x {target_height:.2f} um, "
              f"long side east-west ({section(targets, 'die_um')})")
    else:
        ratio = goal(targets, "aspect_ratio")
        check(abs(width / height - ratio) < 0.001 and width > height,
              f"die {width:.2f} x {height:.2f} um has the aspect ratio {ratio:g}, long side east-west "
              f"({section(targets, 'aspect_ratio')})")
    margin = goal(targets, "core_margin_um")
    margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    check(all(margin - 0.001 <= figure < margin + settings["row_height"] for figure in margins),
          "core margins " + ", ".join(f"{figure:.2f}" for figure in margins) + f" um, at least {margin:g} um "
          f"and less than a row more ({section(targets, 'core_margin_um')})")


def check_utilization(block, targets):
    core = box(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
               for inst in block.getInsts())
    utilization = 100.0 * used / core_area
    target = targets["utilization_pct"]
    check(abs(utilization - target["value"]) <= target["within"],
          f"starting utilization {utilization:.2f}% within {target['within']:g} point of {target['value']:g}% "
          f"(cells and macros over the core, {target['section']})")


def check_macros(block, targets):
    core = box(block, block.getCoreArea())
    found = macros(block)
    check(len(found) == len(MACROS), f"{len(found)} macros")
    centre_x = (core[0] + core[2]) / 2.0
    halo = goal(targets, "macro_halo_um")
    halo_band = goal(targets, "macro_halo_band_um")
    gaps = goal(targets, "macro_gap_west_um")
    west_edges = {}
    for prefix, (side, column, orientation) in MACROS.items():
        matches = [inst for inst in found if inst.getName().startswith(prefix)]
        if len(matches) != 1:
            check(False, f"{prefix}* matches {len(matches)} macros")
            continue
        inst = matches[0]
        x0, y0, x1, y1 = box(block, inst.getBBox())
        on_side = y1 > core[3] - 5.0 if side == "north" else abs(y0 - core[1]) < 0.01
        if column == "west":
            in_column = abs(x0 - core[0]) < 0.01
            west_edges[side] = x1
            place = column
        elif column == "east":
            in_column = core[2] - x1 < 1.0
            place = column
        elif side in gaps:
            gap = gaps[side]
            in_column = side in west_edges and abs(x0 - west_edges[side] - gap) < 1.0
            place = f"centre, {gap:g} um east of the west macro"
        else:
            in_column = abs((x0 + x1) / 2.0 - centre_x) < 1.0
            place = "centre"
        check(on_side and in_column and inst.getOrient() == orientation,
              f"{inst.getName()} {side} {place} {inst.getOrient()}")
        grid = block.getTech().getManufacturingGrid()
        location = inst.getLocation()
        check(location[0] % grid == 0 and location[1] % grid == 0 and inst.getPlacementStatus() == "FIRM",
              f"{inst.getName()} fixed on the manufacturing grid")
        keepout = inst.getHalo()
        widths = [microns(block, value) for value in (keepout.xMin(), keepout.yMin(), keepout.xMax(), keepout.yMax())] \
            if keepout is not None else []
        expected = [halo, halo_band, halo, halo_band]
        check(len(widths) == 4 and all(abs(width - target) < 0.01 for width, target in zip(widths, expected)),
              f"{inst.getName()} halo {widths}, {halo:g} um in the row and {halo_band:g} um on the band side")
    for first in found:
        for second in found:
            if first == second:
                continue
            a = box(block, first.getBBox())
            b = box(block, second.getBBox())
            check(a[2] <= b[0] or b[2] <= a[0] or a[3] <= b[1] or b[3] <= a[1],
                  f"{first.getName()} clear of {second.getName()}")


def check_channels(block, targets):
    soft = [box(block, blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
    found = macros(block)
    for first in found:
        for second in found:
            a = box(block, first.getBBox())
            b = box(block, second.getBBox())
            if a[2] > b[0] or min(a[3], b[3]) <= max(a[1], b[1]):
                continue
            if b[0] - a[2] - 2.0 * goal(targets, "macro_halo_um") >= goal(targets, "channel_limit_um"):
                continue
            covered = any(s[0] <= a[2] + 0.01 and s[2] >= b[0] - 0.01 for s in soft)
            check(covered, f"soft blockage between {first.getName()} and {second.getName()}")


def pin_centre(block, name):
    bterm = block.findBTerm(name)
    shapes = [box(block, shape) for pin in bterm.getBPins() for shape in pin.getBoxes()]
    if not shapes:
        return None
    x0, y0, x1, y1 = shapes[0]
    return (x0 + x1) / 2.0, (y0 + y1) / 2.0, shapes[0]


def check_pins(block, settings):
    die = box(block, block.getDieArea())
    by_name = {inst.getName(): box(block, inst.getBBox()) for inst in macros(block)}

    def macro(prefix):
        return next(value for name, value in by_name.items() if name.startswith(prefix))

    def ports(pattern):
        return [bterm.getName() for bterm in block.getBTerms()
                if bterm.getSigType() not in ("POWER", "GROUND") and re.fullmatch(pattern, bterm.getName())]

    # A south window between two macros is widened about its centre to two
    # tracks for each of its pins and four more, as the floorplan does.
    def south_window(pattern, west, east):
        needed = 2.0 * settings["track_pitch_x"] * (len(ports(pattern)) + 4)
        centre = (west + east) / 2.0
        half = max(east - west, needed) / 2.0
        return lambda x, y: y <= die[1] + 1.0 and centre - half - 1.0 <= x <= centre + half + 1.0

    clock_y = pin_centre(block, "clk")[1]
    band_bottom = macro("u_lane1.u_stats.")[3]
    band_top = macro("u_lane0.u_stats.")[1]
    middle = (band_bottom + band_top) / 2.0
    groups = [
        ("clk rst_n west centre", r"clk|rst_n",
         lambda x, y: x <= die[0] + 1.0 and abs(y - middle) < 20.0),
        ("res0_* west upper half", r"res0_.*",
         lambda x, y: x <= die[0] + 1.0 and clock_y < y <= band_top),
        ("res1_* west lower half", r"res1_.*",
         lambda x, y: x <= die[0] + 1.0 and band_bottom <= y < clock_y),
        ("pkt_* east centre", r"pkt_.*",
         lambda x, y: x >= die[2] - 1.0 and abs(y - middle) <= (band_top - band_bottom) / 4.0 + 1.0),
        ("reg_* south between the lane 1 table and the low buffer", r"reg_.*",
         south_window(r"reg_.*", macro("u_lane1.u_walker.")[2], macro("u_buffer.u_ram_low.")[0])),
        ("scan_* test_mode south between the lane 1 statistics and table", r"scan_.*|test_mode",
         south_window(r"scan_.*|test_mode", macro("u_lane1.u_stats.")[2], macro("u_lane1.u_walker.")[0])),
    ]
    for label, pattern, rule in groups:
        names = ports(pattern)
        wrong = [name for name in names if pin_centre(block, name) is None or not rule(*pin_centre(block, name)[:2])]
        check(names and not wrong, f"{label}: {len(names)} pins" + (f", misplaced {wrong[:4]}" if wrong else ""))


def check_layers(block, targets):
    tech = block.getTech()
    allowed = goal(targets, "signal_layers")
    levels = [tech.findLayer(layer).getRoutingLevel() if tech.findLayer(layer) else 0 for layer in allowed]
    lowest = block.getMinRoutingLayer()
    highest = block.getMaxRoutingLayer()
    check(0 < min(levels) <= lowest <= highest <= max(levels),
          f"signal routing on levels {lowest} to {highest}, within {allowed[0]} to {allowed[-1]} "
          f"(levels {min(levels)} to {max(levels)}, {section(targets, 'signal_layers')})")
    outside = []
    supply = []
    supply_layer = goal(targets, "supply_pin_layer")
    for bterm in block.getBTerms():
        layers = {shape.getTechLayer().getName() for pin in bterm.getBPins() for shape in pin.getBoxes()}
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply.append(layers == {supply_layer})
        elif not layers <= set(allowed):
            outside.append(bterm.getName())
    check(not outside, f"signal pins within {allowed[0]} to {allowed[-1]} ({section(targets, 'signal_layers')})"
          + (f", not {outside[:4]}" if outside else ""))
    check(supply and all(supply),
          f"{len(supply)} supply pins on {supply_layer} ({section(targets, 'supply_pin_layer')})")


def successors(net):
    """Scan inputs and output ports reached from a net through buffers and inverters."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        found.extend(("port", bterm) for bterm in current.getBTerms())
        for iterm in current.getITerms():
            name = iterm.getMTerm().getName()
            inst = iterm.getInst()
            if name == "SCD":
                found.append(("flop", inst))
            elif name == "A" and len([term for term in inst.getITerms() if term.isInputSignal()]) == 1:
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return found


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        source = driver.getInst().findITerm("CLK") or driver.getInst().findITerm("A")
        net = source.getNet() if source else None
    return None


def check_chains(block, targets):
    core_chains = int(goal(targets, "core_chains"))
    flops = [inst for inst in block.getInsts() if inst.getMaster().findMTerm("SCD") is not None]
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName().startswith("sg13g2_df")]
    check(not plain, f"{len(flops)} scan flops, no plain flop" + (f", not {plain[:3]}" if plain else ""))
    lengths = []
    visited = set()
    for index in range(core_chains + 1):
        start = block.findBTerm(f"scan_in[{index}]")
        chain = []
        ending = None
        net = start.getNet() if start else None
        while net is not None:
            following = [item for item in successors(net)
                         if not (item[0] == "port" and item[1].getName() == f"scan_in[{index}]")]
            ports = [item[1].getName() for item in following if item[0] == "port"]
            nexts = [item[1] for item in following if item[0] == "flop"]
            if f"scan_out[{index}]" in ports and not nexts:
                ending = f"scan_out[{index}]"
                break
            if len(nexts) != 1 or nexts[0].getName() in visited:
                break
            chain.append(nexts[0])
            visited.add(nexts[0].getName())
            net = nexts[0].findITerm("Q").getNet()
        clocks = {clock_port(inst) for inst in chain}
        check(ending is not None and chain, f"chain {index}: {len(chain)} flops from scan_in to scan_out")
        expected = "reg_clk" if index == core_chains else "clk"
        check(clocks == {expected}, f"chain {index} clocked only from {expected} ({sorted(map(str, clocks))})")
        if chain:
            check("stage1" not in chain[-1].getName(), f"chain {index} ends on {chain[-1].getName()}")
        if index < core_chains:
            lengths.append(len(chain))
    check(lengths and max(lengths) - min(lengths) <= 1, f"core chain lengths {lengths}")
    check(len(visited) == len(flops), f"{len(visited)} of {len(flops)} scan flops on the chains")


def main():
    if len(sys.argv) not in (2, 4):
        sys.exit("usage: check_floorplan.py DESIGN [FLOORPLAN_ODB PLACED_ODB]")
    design = sys.argv[1]
    targets = read_targets(design)
    flow_dir = os.path.dirname(os.path.abspath(sys.argv[2])) if len(sys.argv) == 4 else \
        os.environ.get("FLOW_DIR", "build/flow")
    settings = read_settings(flow_dir)
    configuration = os.environ.get("FLOW_CONFIG") or "none"
    print(f"targets of {design} from {os.path.relpath(TARGETS, REPOSITORY)}")
    print(f"settings from flow/settings.tcl, configuration {configuration}: {json.dumps(settings)}")
    check_settings(settings, targets)

    if len(sys.argv) == 4:
        floorplan = load(sys.argv[2])
        placed = load(sys.argv[3])
        check_outline(floorplan, settings, targets)
        check_utilization(floorplan, targets)
        check_macros(placed, targets)
        check_channels(placed, targets)
        check_pins(placed, settings)
        check_layers(placed, targets)
        check_chains(placed, targets)
    passed = "floorplan and scan targets met" if len(sys.argv) == 4 else "settings meet the floorplan and scan targets"
    print(f"{len(failures)} failed" if failures else passed)
    sys.exit(1 if failures else 0)


main()
