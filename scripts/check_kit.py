#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import struct
import sys

WITHDRAWN = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1", "sg13g2_buf_1", "sg13g2_inv_1"]
CAPACITANCE_SCALE = "1.1"
SCALED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

KIT_KINDS = {"liberty", "lef", "layer_rc", "rules"}
MACRO_KINDS = {"macro_liberty", "macro_lef"}

# Stages in flow order: the log, the kinds that its script must read and the
# database that it writes. The route stage extracts in sessions of its own,
# which all write one log, and so do the closure ECO's timing sessions.
STAGES = [
    ("synth", "logs/1_synth.log", {"liberty", "macro_liberty"}, None),
    ("scan", "logs/2_scan.log", {"lef", "macro_lef", "liberty", "macro_liberty"}, "2_scan.odb"),
    ("floorplan", "logs/3_floorplan.log", {"liberty", "macro_liberty"}, "3_floorplan.odb"),
    ("pdn", "logs/4_pdn.log", set(), "4_pdn.odb"),
    ("place", "logs/5_place.log", {"liberty", "macro_liberty", "layer_rc"}, "5_place.odb"),
    ("cts", "logs/6_cts.log", {"liberty", "macro_liberty", "layer_rc"}, "6_cts.odb"),
    ("grt", "logs/7_grt.log", {"liberty", "macro_liberty", "layer_rc"}, "7_grt.odb"),
    ("route", "logs/8_route.log", {"liberty", "macro_liberty", "layer_rc"}, "8_route.odb"),
    ("route", "reports/route_extract.log", {"rules"}, None),
    ("final", "logs/9_final.log", {"liberty", "macro_liberty", "rules"}, "9_final.odb"),
    ("eco", "eco/logs/0_start.log", {"liberty", "macro_liberty"}, "eco/1_start.odb"),
    ("eco", "eco/reports/0_start_extract.log", {"rules"}, None),
    ("eco", "eco/logs/2_repair_func.log", {"liberty", "macro_liberty", "layer_rc"}, None),
    ("eco", "eco/logs/2_repair_shift.log", {"liberty", "macro_liberty", "layer_rc"}, None),
    ("eco", "eco/logs/2_repair_capture.log", {"liberty", "macro_liberty", "layer_rc"}, "eco/2_repair.odb"),
    ("eco", "eco/logs/4_final.log", {"lef", "macro_lef"}, "eco/4_final.odb"),
    ("eco", "eco/logs/6_report.log", {"liberty", "macro_liberty"}, None),
    ("eco", "eco/reports/4_final_extract.log", {"rules"}, None),
]
STAGE_NAMES = ["synth", "scan", "floorplan", "pdn", "place", "cts", "grt", "route", "final", "eco"]

# what the MANIFEST must say of each file that the flow reads, by kind
CHANGES = {
    "liberty": re.compile(r"(\d+) cells removed"),
    "lef": re.compile(r"(\d+) macros removed|copied unchanged"),
    "layer_rc": re.compile(r"capacitance x([\d.]+) on (.*?);"),
    "rules": re.compile(r"capacitance x([\d.]+) on (.*?);"),
}

failures = []


def report(passed, message):
    print(("KIT PASS " if passed else "KIT FAIL ") + message)
    if not passed:
        failures.append(message)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def inside(path, folder):
    return os.path.commonpath([path, folder]) == folder


def read_manifest(kit):
    path = os.path.join(kit, "MANIFEST")
    if not os.path.isfile(path):
        report(False, f"{path} is missing")
        return None
    lines = open(path).read().splitlines()

    summary = re.fullmatch(r"Kit update: (.+) withdrawn, capacitance of Metal1 to Metal5 x([\d.]+)", lines[0]) \
        if lines else None
    if summary is None:
        report(False, f"{path}: cannot parse the first line {lines[:1]}")
        return None
    missing = sorted(set(WITHDRAWN) - set(summary.group(1).split()))
    report(not missing, f"MANIFEST withdraws {' '.join(WITHDRAWN)}" + (f", not {missing}" if missing else ""))
    report(summary.group(2) == CAPACITANCE_SCALE,
           f"MANIFEST raises Metal1 to Metal5 capacitance x{summary.group(2)} (x{CAPACITANCE_SCALE} required)")

    sections = {}
    section = None
    for line in lines[1:]:
        if not line.strip():
            continue
        if line in ("Sources (sha256)", "Changes", "Outputs (sha256)"):
            section = line.split()[0].lower()
            sections[section] = {}
            continue
        if section in ("sources", "outputs"):
            fields = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
            if fields is None:
                report(False, f"{path}: cannot parse '{line}'")
                return None
            sections[section][fields.group(2)] = fields.group(1)
        elif section == "changes":
            fields = re.fullmatch(r"(\S+): (.+)", line)
            if fields is None:
                report(False, f"{path}: cannot parse '{line}'")
                return None
            sections[section][fields.group(1)] = fields.group(2)
        else:
            report(False, f"{path}: cannot parse '{line}'")
            return None
    for name in ("sources", "changes", "outputs"):
        if not sections.get(name):
            report(False, f"{path} has no {name} section")
            return None
    return sections


def read_log(flow, stage, log, required, kit, macro_dir):
    path = os.path.join(flow, log)
    if not os.path.isfile(path):
        report(False, f"{stage} {log} is missing")
        return []
    used = []
    wrong = 0
    for number, line in enumerate(open(path, errors="replace"), 1):
        if not line.startswith("KIT"):
            continue
        fields = re.fullmatch(r"KIT (\w+) (/.*)", line.rstrip("\n"))
        if fields is None or fields.group(1) not in KIT_KINDS | MACRO_KINDS:
            report(False, f"{stage} {log}:{number} cannot parse '{line.rstrip()}'")
            wrong += 1
            continue
        kind, named = fields.groups()
        real = os.path.realpath(named)
        folder = kit if kind in KIT_KINDS else macro_dir
        if not os.path.isfile(real):
            report(False, f"{stage} {kind} {named} does not exist")
            wrong += 1
            continue
        if not inside(real, folder):
            report(False, f"{stage} {kind} {named} is outside {folder}")
            wrong += 1
        used.append((kind, named, real))

    kinds = {kind for kind, _, _ in used}
    missing = sorted(required - kinds)
    if missing:
        report(False, f"{stage} {log} names no {' '.join(missing)}")
    elif not wrong and used:
        count = f"{len(used)} file" + ("s" if len(used) > 1 else "")
        report(True, f"{stage} {log}: {count} from the expected folders, {' '.join(sorted(kinds))}")
    elif not wrong:
        report(True, f"{stage} {log} reads no kit file")
    return used


def check_against_manifest(used, kit, manifest):
    checked = set()
    for kind, named, real in used:
        if kind not in KIT_KINDS or real in checked or not inside(real, kit):
            continue
        checked.add(real)
        relative = os.path.relpath(real, kit)
        listed = manifest["outputs"].get(relative)
        if listed is None:
            report(False, f"{relative} is not among the MANIFEST's outputs")
            continue
        same = sha256(real) == listed
        report(same, f"{relative} " + ("matches" if same else "differs from") + " the MANIFEST's sha256")

        change = manifest["changes"].get(relative, "")
        match = CHANGES[kind].search(change + ";")
        if match is None:
            report(False, f"{relative}: the MANIFEST's change '{change}' does not say what the release requires")
        elif kind == "liberty":
            report(int(match.group(1)) == len(WITHDRAWN), f"{relative}: {change}")
        elif kind == "lef":
            report(match.group(0) == "copied unchanged" or int(match.group(1)) == len(WITHDRAWN),
                   f"{relative}: {change}")
        else:
            layers = re.findall(r"Metal\d", match.group(2))
            report(match.group(1) == CAPACITANCE_SCALE and all(layer in layers for layer in SCALED_LAYERS),
                   f"{relative}: capacitance x{match.group(1)} on {' '.join(sorted(set(layers)))}")


def check_kit_files(used):
    pattern = {
        "liberty": lambda cell: re.compile(r"^\s*cell\s*\(\s*\"?%s\"?\s*\)" % cell, re.M),
        "lef": lambda cell: re.compile(r"^\s*MACRO\s+%s\s*$" % cell, re.M),
    }
    for real in sorted({real for kind, _, real in used if kind in pattern}):
        kind = next(kind for kind, _, path in used if path == real)
        text = open(real, errors="replace").read()
        found = [cell for cell in WITHDRAWN if pattern[kind](cell).search(text)]
        report(not found, f"{real} holds " + (f"the withdrawn cells {' '.join(found)}" if found else "no withdrawn cell"))


def check_netlist(path):
    text = open(path, errors="replace").read()
    masters = set(re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", text, re.M))
    if not masters:
        report(False, f"{path}: no kit cell found, cannot read the netlist")
        return
    found = sorted(masters & set(WITHDRAWN))
    report(not found, f"{path} instantiates {len(masters)} kit cells, "
           + (f"among them the withdrawn {' '.join(found)}" if found else "no withdrawn cell"))


# The database stores each name as a 32-bit length that counts its closing
# zero, then the name and that zero, so a kit cell's name is matched whole.
def database_masters(path):
    data = open(path, "rb").read()
    names = set()
    for match in re.finditer(rb"(....)(sg13g2_\w+)\x00", data, re.S):
        if struct.unpack("<I", match.group(1))[0] == len(match.group(2)) + 1:
            names.add(match.group(2).decode())
    return names


def check_database(path):
    masters = database_masters(path)
    if len(masters) < 20:
        report(False, f"{path}: {len(masters)} kit masters found, cannot read the database")
        return
    found = sorted(masters & set(WITHDRAWN))
    report(not found, f"{path} holds {len(masters)} kit masters, "
           + (f"among them the withdrawn {' '.join(found)}" if found else "no withdrawn cell"))


def main():
    parser = argparse.ArgumentParser(description="Hold a flow's stage logs to the kit folder that it must use.")
    parser.add_argument("flow", help="flow folder, such as build/compact")
    parser.add_argument("kit", help="kit folder with its MANIFEST, such as build/kit_update")
    parser.add_argument("--through", choices=STAGE_NAMES, default="final", help="last stage that must have run")
    parser.add_argument("--macros", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                          "ihp-sg13g2/libs.ref/sg13g2_sram"),
                        help="folder of the SRAM views")
    parser.add_argument("--layout", nargs="+", metavar="FILE",
                        help="check only these netlists (.v) and databases (.odb) for withdrawn cells")
    arguments = parser.parse_args()

    if arguments.layout:
        for path in arguments.layout:
            if not os.path.isfile(path):
                report(False, f"{path} is missing")
            elif path.endswith(".v"):
                check_netlist(path)
            elif path.endswith(".odb"):
                check_database(path)
            else:
                report(False, f"{path} is neither a netlist nor a database")
        if failures:
            print(f"KIT FAIL {len(failures)} of {len(arguments.layout)} layout files")
            sys.exit(1)
        print(f"KIT PASS {len(arguments.layout)} layout files hold no withdrawn cell")
        return

    kit = os.path.realpath(arguments.kit)
    macro_dir = os.path.realpath(arguments.macros)
    stages = STAGE_NAMES[:STAGE_NAMES.index(arguments.through) + 1]
    if not os.path.isdir(arguments.flow):
        report(False, f"{arguments.flow} is missing")
    if not os.path.isdir(macro_dir):
        report(False, f"SRAM folder {arguments.macros} is missing")

    manifest = read_manifest(kit)

    used = []
    for stage, log, required, _ in STAGES:
        if stage in stages:
            used += read_log(arguments.flow, stage, log, required, kit, macro_dir)

    if manifest is not None:
        check_against_manifest(used, kit, manifest)
    check_kit_files(used)

    netlists = ["1_synth.v"] + (["9_final.v"] if "final" in stages else []) + (["eco/4_final.v"] if "eco" in stages else [])
    for name in netlists:
        path = os.path.join(arguments.flow, name)
        if os.path.isfile(path):
            check_netlist(path)
        else:
            report(False, f"{path} is missing")
    for stage, _, _, database in STAGES:
        if stage in stages and database:
            path = os.path.join(arguments.flow, database)
            if os.path.isfile(path):
                check_database(path)
            else:
                report(False, f"{path} is missing")

    if failures:
        print(f"KIT FAIL {arguments.flow}: {len(failures)} failed through {arguments.through}")
        sys.exit(1)
    print(f"KIT PASS {arguments.flow} used {arguments.kit} in every stage through {arguments.through}")


main()
