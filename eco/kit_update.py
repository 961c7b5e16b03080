#!/usr/bin/env python3
# Applies the late kit release to a copy of the installed kit.
#
# Reads from the installed kit (--platform, --cells): the Liberty of the
# three sign-off corners, the technology and cell LEF, the cell GDS, the CDL
# and SPICE netlists, the OpenRCX extraction rules and setRC.tcl.
#
# Writes under --out: the same files with the release applied, and a
# MANIFEST with the SHA-256 of every source and output and what changed.
#
# The release withdraws sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd2_1,
# sg13g2_dlygate4sd3_1, sg13g2_buf_1 and sg13g2_inv_1 from every view, and
# raises the coupling and fringe capacitance of Metal1 to Metal5 by 10% in
# the extraction rules and in the per-layer RC of the estimates. The script
# stops when a withdrawn cell is missing from a file it edits or a layer is
# left unscaled.
import argparse
import hashlib
import os
import re
import shutil
import sys
from decimal import Decimal
from pathlib import Path

WITHDRAWN = [
    "sg13g2_dlygate4sd1_1",
    "sg13g2_dlygate4sd2_1",
    "sg13g2_dlygate4sd3_1",
    "sg13g2_buf_1",
    "sg13g2_inv_1",
]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SCALE = Decimal("1.1")
SCALED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
RULES_NAMES = ["rcx_patterns.rules", "IHP_rcx_patterns.rules"]
OUTPUTS = ["MANIFEST", "lib", "lef", "gds", "cdl", "setRC.tcl"] + RULES_NAMES


class KitError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise KitError(f"cannot read {path}: {error.strerror}")


def write_text(path, text):
    try:
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    except OSError as error:
        raise KitError(f"cannot write {path}: {error.strerror}")


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def check_found(found, label):
    for cell in WITHDRAWN:
        count = found.count(cell)
        if count == 0:
            raise KitError(f"{cell} not found in {label}")
        if count > 1:
            raise KitError(f"{cell} found {count} times in {label}")


def check_gone(text, label):
    for cell in WITHDRAWN:
        match = re.search(rf"\b{cell}\b", text)
        if match:
            raise KitError(f"{cell} still named in {label} at line {line_of(text, match.start())}")


def scaled(token):
    value = Decimal(token) * SCALE
    if value == 0:
        return token
    value = value.normalize()
    if "e" not in token.lower():
        return format(value, "f")
    text = re.sub(r"e([+-])(\d)$", r"e\g<1>0\2", format(value, "e"))
    return text.upper() if "E" in token else text


# liberty cell groups, matched by braces
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{};]', re.S)
LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)


def remove_liberty_cells(text, label):
    depth = 0
    statement_start = 0
    cell_start = None
    cell_name = None
    cuts = []
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group()
        if token[0] in '/"':
            continue
        if token == "{":
            header = LIBERTY_COMMENT.sub("", text[statement_start:match.start()]).strip()
            group = re.fullmatch(r"(\w+)\s*\((.*)\)", header, re.S)
            if depth <= 1 and not group:
                raise KitError(f"{label} line {line_of(text, match.start())}: group header not understood: {header[:60]!r}")
            if depth == 0 and group.group(1) != "library":
                raise KitError(f"{label}: top group is {group.group(1)}, not library")
            if depth == 1 and group.group(1) == "cell":
                keyword = text.rfind("cell", statement_start, match.start())
                line_start = text.rfind("\n", 0, keyword) + 1
                cell_start = line_start if text[line_start:keyword].strip() == "" else keyword
                cell_name = group.group(2).strip().strip('"')
            depth += 1
        elif token == "}":
            depth -= 1
            if depth < 0:
                raise KitError(f"{label} line {line_of(text, match.start())}: unmatched closing brace")
            if depth == 1 and cell_name is not None:
                end = match.end()
                line_end = text.find("\n", end)
                if line_end >= 0 and text[end:line_end].strip() == "":
                    end = line_end + 1
                if cell_name in WITHDRAWN:
                    cuts.append((cell_start, end, cell_name))
                cell_name = None
        statement_start = match.end()
    if depth != 0:
        raise KitError(f"{label}: {depth} groups left open at the end")
    check_found([name for _, _, name in cuts], label)
    kept = []
    position = 0
    for start, end, _ in cuts:
        kept.append(text[position:start])
        position = end
    kept.append(text[position:])
    result = "".join(kept)
    check_gone(result, label)
    return result


# lef macros
def remove_lef_macros(text, label):
    lines = text.splitlines(keepends=True)
    kept = []
    found = []
    index = 0
    while index < len(lines):
        macro = re.match(r"\s*MACRO\s+(\S+)\s*$", lines[index])
        if not macro or macro.group(1) not in WITHDRAWN:
            kept.append(lines[index])
            index += 1
            continue
        name = macro.group(1)
        end = index + 1
        while end < len(lines) and not re.match(rf"\s*END\s+{re.escape(name)}\s*$", lines[end]):
            if re.match(r"\s*MACRO\s", lines[end]):
                raise KitError(f"{label} line {end + 1}: MACRO inside {name}")
            end += 1
        if end == len(lines):
            raise KitError(f"{label} line {index + 1}: MACRO {name} has no END")
        found.append(name)
        index = end + 1
        if index < len(lines) and lines[index].strip() == "":
            index += 1
    check_found(found, label)
    result = "".join(kept)
    check_gone(result, label)
    return result


def routing_layers(text, label):
    layers = []
    current = None
    for line in text.splitlines():
        start = re.match(r"LAYER\s+(\S+)\s*$", line)
        if start:
            current = start.group(1)
        elif current and re.match(rf"END\s+{re.escape(current)}\s*$", line):
            current = None
        elif current and re.match(r"\s*TYPE\s+ROUTING\s*;", line):
            layers.append(current)
    if not layers:
        raise KitError(f"{label}: no routing layer found")
    return layers


# spice and cdl subcircuits with their title comments
def remove_subcircuits(text, label):
    lines = text.splitlines(keepends=True)
    drop = set()
    found = []
    block_start = None
    previous_end = -1
    for index, line in enumerate(lines):
        word = line.split()[0].lower() if line.strip() else ""
        if word == ".subckt":
            if block_start is not None:
                raise KitError(f"{label} line {index + 1}: .subckt inside a subcircuit")
            block_start = index
        elif word == ".ends":
            if block_start is None:
                raise KitError(f"{label} line {index + 1}: .ends outside a subcircuit")
            name = lines[block_start].split()[1]
            if name in WITHDRAWN:
                found.append(name)
                first = block_start
                for back in range(block_start - 1, previous_end, -1):
                    title = re.match(r"\*\s*cell name:\s*(\S+)", lines[back], re.I)
                    if title and title.group(1) == name:
                        first = back
                        while first - 1 > previous_end and lines[first - 1].startswith("*") \
                                and not re.match(r"\*\s*end of subcircuit", lines[first - 1], re.I):
                            first -= 1
                        break
                last = index
                if last + 1 < len(lines) and re.match(r"\*\s*end of subcircuit", lines[last + 1], re.I):
                    last += 1
                if last + 1 < len(lines) and lines[last + 1].strip() == "":
                    last += 1
                drop.update(range(first, last + 1))
            block_start = None
            previous_end = index
        elif block_start is None and word and not word.startswith("*"):
            raise KitError(f"{label} line {index + 1}: unexpected line outside a subcircuit: {line.strip()[:60]!r}")
        elif block_start is not None and word.startswith("."):
            raise KitError(f"{label} line {index + 1}: unexpected control line: {line.strip()[:60]!r}")
    if block_start is not None:
        raise KitError(f"{label}: subcircuit at line {block_start + 1} has no .ends")
    check_found(found, label)
    result = "".join(line for index, line in enumerate(lines) if index not in drop)
    check_gone(result, label)
    return result


def remove_gds_cells(source, target, label):
    try:
        import klayout.db as kdb
    except ImportError:
        raise KitError("the klayout python module is missing (run with $PYTHON_EXE)")
    layout = kdb.Layout()
    try:
        layout.read(str(source))
    except RuntimeError as error:
        raise KitError(f"cannot read {source}: {error}")
    found = [name for name in WITHDRAWN if layout.cell(name) is not None]
    check_found(found, label)
    for name in WITHDRAWN:
        cell = layout.cell(name)
        users = [layout.cell(parent).name for parent in cell.each_parent_cell()]
        if any(user not in WITHDRAWN for user in users):
            raise KitError(f"{label}: {name} is placed in {', '.join(users)}")
    before = len(list(layout.each_cell()))
    for name in WITHDRAWN:
        if layout.cell(name) is not None:
            layout.prune_cell(layout.cell(name).cell_index(), -1)
    for cell in layout.each_cell():
        for child in cell.each_child_cell():
            if layout.cell(child).name in WITHDRAWN:
                raise KitError(f"{label}: {cell.name} still references {layout.cell(child).name}")
        if cell.name in WITHDRAWN:
            raise KitError(f"{label}: {cell.name} is still in the library")
    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    libname = layout.meta_info_value("libname")
    if libname:
        options.gds2_libname = libname
    try:
        target.parent.mkdir(parents=True, exist_ok=True)
        layout.write(str(target), options)
    except (OSError, RuntimeError) as error:
        raise KitError(f"cannot write {target}: {error}")
    return before - len(list(layout.each_cell()))


# OpenRCX rules number the routing layers of the technology LEF from 1, and a
# DIST row reads spacing, coupling, fringe and resistance. Every capacitance in
# a "Metal N" table is charged to the wire on layer N, whichever layer lies
# above or below it. Such a table is scaled when layer N is Metal1 to Metal5, so
# Metal5 under TopMetal1 (Metal 5 UNDER 6) is scaled and TopMetal1 over Metal5
# (Metal 6 OVER 5) is not. RESOVER rows give resistance against two spacings
# and are left alone.
RULES_HEADER = [
    r"Extraction Rules for OpenRCX",
    r"DIAGMODEL (ON|OFF|TRUE)",
    r"LayerCount \d+",
    r"DensityRate( [-+.\deE]+)+",
    r"DensityModel \d+",
    r"END DensityModel \d+",
]
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


def scale_rules(text, label, layer_names):
    lines = text.splitlines(keepends=True)
    output = []
    counts = {name: 0 for name in layer_names}
    kinds = {name: set() for name in layer_names}
    group = None
    table = None
    rows_left = None
    layer_count = None
    for index, line in enumerate(lines):
        fields = line.split()
        where = f"{label} line {index + 1}"
        if rows_left is not None and rows_left > 0:
            if len(fields) != 4 or not all(re.fullmatch(NUMBER, field) for field in fields):
                raise KitError(f"{where}: expected four numbers: {line.strip()[:60]!r}")
            if table["scaled"] and table["kind"] != "RESOVER":
                for column in (1, 2):
                    if Decimal(fields[column]) != 0:
                        counts[table["layer"]] += 1
                        kinds[table["layer"]].add(table["kind"])
                    fields[column] = scaled(fields[column])
                line = " ".join(fields) + "\n"
            rows_left -= 1
            output.append(line)
            continue
        stripped = " ".join(fields)
        if not fields:
            pass
        elif any(re.fullmatch(pattern, stripped) for pattern in RULES_HEADER):
            if fields[0] == "LayerCount":
                layer_count = int(fields[1])
                if layer_count != len(layer_names):
                    raise KitError(f"{where}: LayerCount {layer_count}, but the technology LEF has {len(layer_names)} routing layers")
        elif re.fullmatch(r"Metal \d+ (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)", stripped):
            group = {"layer": int(fields[1]), "kind": fields[2]}
            table = None
        elif re.fullmatch(rf"WIDTH Table \d+ entries:( {NUMBER})*", stripped):
            if group is None:
                raise KitError(f"{where}: width table outside a layer group")
            if int(fields[2]) != len(fields) - 4:
                raise KitError(f"{where}: width table count does not match its entries")
        elif re.fullmatch(r"Metal \d+ (RESOVER|OVER|UNDER|DIAGUNDER) \d+( UNDER \d+)?", stripped):
            number = int(fields[1])
            kind = "OVERUNDER" if len(fields) == 6 else fields[2]
            if group is None or group["layer"] != number or group["kind"] != kind:
                raise KitError(f"{where}: table {stripped!r} outside its group")
            if not 1 <= number <= len(layer_names):
                raise KitError(f"{where}: layer {number} is not a routing layer")
            name = layer_names[number - 1]
            table = {"layer": name, "kind": kind, "scaled": name in SCALED_LAYERS}
        elif re.fullmatch(rf"DIST count \d+ width {NUMBER}", stripped):
            if table is None or rows_left is not None:
                raise KitError(f"{where}: distance table outside a layer table")
            rows_left = int(fields[2])
        elif stripped == "END DIST":
            if rows_left != 0:
                raise KitError(f"{where}: END DIST without a complete distance table")
            rows_left = None
        else:
            raise KitError(f"{where}: line not understood: {stripped[:60]!r}")
        output.append(line)
    if rows_left:
        raise KitError(f"{label}: file ends inside a distance table")
    if layer_count is None:
        raise KitError(f"{label}: no LayerCount line")
    for name in SCALED_LAYERS:
        if counts.get(name, 0) == 0:
            raise KitError(f"no scaled capacitance for {name} in {label}")
    return "".join(output), {name: (counts[name], sorted(kinds[name])) for name in SCALED_LAYERS}


# layer and wire estimates
def scale_layer_rc(text, label):
    output = []
    done = []
    for index, line in enumerate(text.splitlines(keepends=True)):
        stripped = line.strip()
        where = f"{label} line {index + 1}"
        layer = re.fullmatch(rf"set_layer_rc -layer (\S+) -resistance {NUMBER} -capacitance ({NUMBER})", stripped)
        wire = re.fullmatch(rf"set_wire_rc -(signal|clock) -resistance {NUMBER} -capacitance ({NUMBER})", stripped)
        if layer and layer.group(1) in SCALED_LAYERS:
            target, value = layer.group(1), layer.group(2)
        elif wire:
            target, value = f"wire {wire.group(1)}", wire.group(2)
        elif layer or re.fullmatch(rf"set_layer_rc -via \S+ -resistance {NUMBER}", stripped):
            output.append(line)
            continue
        elif stripped == "" or stripped.startswith("#"):
            output.append(line)
            continue
        else:
            raise KitError(f"{where}: line not understood: {stripped[:60]!r}")
        if target in done:
            raise KitError(f"{where}: {target} set twice")
        done.append(target)
        head, tail = line.rsplit(value, 1)
        output.append(head + scaled(value) + tail)
    for target in SCALED_LAYERS + ["wire signal", "wire clock"]:
        if target not in done:
            raise KitError(f"no scaled capacitance for {target} in {label}")
    return "".join(output), done


def build(platform, cells, out):
    sources = []
    notes = []

    def source(path):
        if not path.is_file():
            raise KitError(f"missing source file {path}")
        sources.append(path)
        return path

    for name in OUTPUTS:
        target = out / name
        if target.is_symlink() or target.is_file():
            target.unlink()
        elif target.is_dir():
            shutil.rmtree(target)

    for corner in CORNERS:
        name = f"sg13g2_stdcell_{corner}.lib"
        label = f"lib/{name}"
        write_text(out / label, remove_liberty_cells(read_text(source(platform / "lib" / name)), label))
        notes.append(f"{label}: {len(WITHDRAWN)} cells removed")

    tech = read_text(source(platform / "lef/sg13g2_tech.lef"))
    layer_names = routing_layers(tech, "lef/sg13g2_tech.lef")
    write_text(out / "lef/sg13g2_tech.lef", tech)
    notes.append("lef/sg13g2_tech.lef: copied unchanged")
    label = "lef/sg13g2_stdcell.lef"
    write_text(out / label, remove_lef_macros(read_text(source(platform / label)), label))
    notes.append(f"{label}: {len(WITHDRAWN)} macros removed")

    label = "gds/sg13g2_stdcell.gds"
    removed = remove_gds_cells(source(platform / label), out / label, label)
    notes.append(f"{label}: {removed} cells removed")

    for path, label in [
        (platform / "cdl/sg13g2_stdcell.cdl", "cdl/sg13g2_stdcell.cdl"),
        (cells / "spice/sg13g2_stdcell.spice", "cdl/sg13g2_stdcell.spice"),
    ]:
        write_text(out / label, remove_subcircuits(read_text(source(path)), label))
        notes.append(f"{label}: {len(WITHDRAWN)} subcircuits removed")

    # The flow names rcx_patterns.rules, which the kit installs as a link to
    # IHP_rcx_patterns.rules. The copy keeps that link, so both names give the
    # same scaled rules.
    written = {}
    for name in RULES_NAMES:
        path = platform / name
        if not path.exists():
            if name == RULES_NAMES[0]:
                raise KitError(f"missing source file {path}")
            continue
        real = path.resolve()
        if real in written:
            if written[real] == name:
                continue
            try:
                os.symlink(written[real], out / name)
            except OSError as error:
                raise KitError(f"cannot write {out / name}: {error.strerror}")
            notes.append(f"{name}: link to {written[real]}, as installed")
            continue
        label = real.name
        text, counts = scale_rules(read_text(source(real)), label, layer_names)
        write_text(out / label, text)
        written[real] = label
        summary = ", ".join(f"{layer} {count} ({' '.join(kinds)})" for layer, (count, kinds) in counts.items())
        notes.append(f"{label}: capacitance x{SCALE} on {summary}; resistance, RESOVER, TopMetal1 and TopMetal2 unchanged")
        if label != name:
            try:
                os.symlink(label, out / name)
            except OSError as error:
                raise KitError(f"cannot write {out / name}: {error.strerror}")
            notes.append(f"{name}: link to {label}, as installed")

    label = "setRC.tcl"
    text, targets = scale_layer_rc(read_text(source(platform / label)), label)
    write_text(out / label, text)
    notes.append(f"{label}: capacitance x{SCALE} on {', '.join(targets)}; resistance and vias unchanged")

    manifest = [
        f"Kit update: {' '.join(WITHDRAWN)} withdrawn, capacitance of {SCALED_LAYERS[0]} to {SCALED_LAYERS[-1]} x{SCALE}",
        "",
        "Sources (sha256)",
    ]
    manifest += [f"{sha256(path)}  {path}" for path in sources]
    manifest += ["", "Changes"] + notes + ["", "Outputs (sha256)"]
    for path in sorted(out.rglob("*")):
        relative = path.relative_to(out)
        if path.is_file() and not path.is_symlink() and relative.parts[0] in OUTPUTS:
            manifest.append(f"{sha256(path)}  {relative}")
    write_text(out / "MANIFEST", "\n".join(manifest) + "\n")
    return notes


def main():
    parser = argparse.ArgumentParser(description="Apply the late kit release to a copy of the installed kit.")
    parser.add_argument("--platform", help="flow platform folder (default $FLOW_HOME/platforms/ihp-sg13g2)")
    parser.add_argument("--cells", help="standard-cell folder of the PDK (default $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell)")
    parser.add_argument("--out", default="build/kit_update", help="output folder")
    arguments = parser.parse_args()
    try:
        platform = arguments.platform or os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
        cells = arguments.cells or os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell")
    except KeyError as error:
        print(f"KIT FAIL {error.args[0]} is not set and no folder was given")
        return 1
    out = Path(arguments.out)
    try:
        out.mkdir(parents=True, exist_ok=True)
        notes = build(Path(platform), Path(cells), out)
    except (KitError, OSError) as error:
        print(f"KIT FAIL {error}")
        return 1
    for note in notes:
        print(note)
    print(f"KIT PASS {out}: {len(WITHDRAWN)} cells withdrawn, {SCALED_LAYERS[0]} to {SCALED_LAYERS[-1]} capacitance x{SCALE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
