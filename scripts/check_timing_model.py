import glob
import json
import os
import re
import sys

# usage: check_timing_model.py wrapper NETLIST WRAPPER.v
#        check_timing_model.py compare FLAT.txt MODEL.txt RESULT.json
#        check_timing_model.py summary CHECK_DIR
#
# The model, with the chip's derates on its delay arcs, may promise less
# slack than flat timing of the routed netlist, never more than OPTIMISM.
# Pessimism is reported by port group, and any above NOTED is listed.

OPTIMISM = 0.010
INSERTION = 0.020
NOTED = 0.300

GROUPS = [
    ("reset", r"(rst_n|reg_rst_n)$"),
    ("residual", r"res[01]_"),
    ("packet", r"pkt_"),
    ("register", r"reg_"),
    ("scan", r"(scan_in|scan_out)(\[\d+\])?$|scan_en$|test_mode$"),
]


def fail(message):
    print(f"MODEL FAIL {message}")
    sys.exit(1)


def group_of(port):
    for group, pattern in GROUPS:
        if re.match(pattern, port):
            return group
    return None


def write_wrapper(netlist_path, wrapper_path):
    try:
        text = open(netlist_path).read()
    except OSError as error:
        fail(f"{netlist_path}: {error.strerror}")
    header = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        fail(f"{netlist_path}: no module header")
    top = header.group(1)
    names = [name.strip() for name in header.group(2).split(",")]
    body = text[header.end():]
    declarations = {}
    for match in re.finditer(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", body, re.M):
        declarations[match.group(3)] = (match.group(1), match.group(2) or "")
    missing = [name for name in names if name not in declarations]
    if missing:
        fail(f"{netlist_path}: no direction for {' '.join(missing)}")

    lines = [f"module {top}_wrapper ({', '.join(names)});"]
    for name in names:
        direction, width = declarations[name]
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines.append(f"  {top} u_block (\n    {connections});")
    lines.append("endmodule")
    with open(wrapper_path, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")
    print(f"wrapper of {top} with {len(names)} ports in {wrapper_path}")


def number(text, path, line):
    if text in ("none", "-"):
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: unparsed value '{text}' in: {line}")


def read_report(path):
    try:
        lines = [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]
    except OSError:
        fail(f"{path} is missing")
    if not lines or lines[-1] != "end":
        fail(f"{path} is incomplete")
    report = {"corner": None, "mode": None, "clocks": {}, "ports": {}}
    for line in lines[:-1]:
        fields = line.split()
        kind = fields[0]
        if kind == "corner" and len(fields) == 4:
            report["corner"], report["mode"] = fields[1], fields[2]
        elif kind == "insertion" and len(fields) == 8:
            report["clocks"][fields[1]] = {
                "pin": number(fields[2], path, line),
                "slew": number(fields[3], path, line),
                "mean": number(fields[5], path, line),
                "min": number(fields[6], path, line),
                "max": number(fields[7], path, line),
            }
        elif kind == "port" and len(fields) == 4 and fields[3] == "constant":
            report["ports"][fields[1]] = {"direction": fields[2], "constant": True}
        elif kind == "port" and len(fields) == 9 and fields[2] in ("input", "output") \
                and fields[3] == "setup" and fields[6] == "hold":
            report["ports"][fields[1]] = {
                "direction": fields[2],
                "constant": False,
                "setup": {"slack": number(fields[4], path, line), "window": number(fields[5], path, line)},
                "hold": {"slack": number(fields[7], path, line), "window": number(fields[8], path, line)},
            }
        else:
            fail(f"{path}: unparsed line: {line}")
    if report["corner"] is None or not report["ports"] or not report["clocks"]:
        fail(f"{path}: corner, ports or clocks missing")
    return report


def compare(flat_path, model_path, result_path):
    flat = read_report(flat_path)
    model = read_report(model_path)
    corner, mode = flat["corner"], flat["mode"]
    if (model["corner"], model["mode"]) != (corner, mode):
        fail(f"{model_path} is for {model['mode']} {model['corner']}, {flat_path} for {mode} {corner}")
    case = f"{mode} {corner}"
    problems = []

    missing = sorted(set(flat["ports"]) ^ set(model["ports"]))
    if missing:
        problems.append(f"ports in one report only: {' '.join(missing)}")
    missing = sorted(set(flat["clocks"]) ^ set(model["clocks"]))
    if missing:
        fail(f"{case}: clocks in one report only: {' '.join(missing)}")

    # optimism is slack that the model promises and the netlist does not have
    worst = (None, "-")
    pessimism = {group: (None, "-") for group, _ in GROUPS}
    noted = []
    compared = 0
    for name in sorted(set(flat["ports"]) & set(model["ports"])):
        group = group_of(name)
        if group is None:
            problems.append(f"{name}: in no port group")
            continue
        flat_port, model_port = flat["ports"][name], model["ports"][name]
        if flat_port["constant"] or model_port["constant"]:
            if flat_port["constant"] != model_port["constant"]:
                problems.append(f"{name}: constant in one report only")
            continue
        output = flat_port["direction"] == "output"
        for check in ("setup", "hold"):
            flat_window, model_window = flat_port[check]["window"], model_port[check]["window"]
            if flat_window is None and model_window is None:
                continue
            if flat_window is None or model_window is None:
                problems.append(f"{name} {check}: constrained in the "
                                f"{'netlist' if model_window is None else 'model'} only")
                continue
            later = model_window - flat_window
            optimism = -later if output == (check == "setup") else later
            compared += 1
            if worst[0] is None or optimism > worst[0]:
                worst = (optimism, f"{name} {check}")
            if pessimism[group][0] is None or -optimism > pessimism[group][0]:
                pessimism[group] = (-optimism, f"{name} {check}")
            if optimism > OPTIMISM:
                problems.append(f"{name} {check}: slack {model_port[check]['slack']} ns with the model, "
                                f"{flat_port[check]['slack']} ns in the netlist, {optimism:.3f} ns optimistic")
            if -optimism > NOTED:
                noted.append((name, check, -optimism))

    insertion = {}
    for clock in sorted(flat["clocks"]):
        flat_clock, model_clock = flat["clocks"][clock], model["clocks"][clock]
        insertion[clock] = {}
        for bound in ("min", "max"):
            difference = model_clock[bound] - flat_clock[bound]
            insertion[clock][bound] = round(difference, 4)
            if abs(difference) > INSERTION:
                problems.append(f"{clock} {bound} insertion: {model_clock[bound]:.3f} ns with the model, "
                                f"{flat_clock[bound]:.3f} ns in the netlist")
        print(f"MODEL NOTE {case} {clock}: registers {flat_clock['min']:.3f} to {flat_clock['max']:.3f} ns, "
              f"mean {flat_clock['mean']:.3f} ns; model {model_clock['min']:.3f} to {model_clock['max']:.3f} ns; "
              f"transition at the pin {model_clock['slew']:.3f} ns with the model, {flat_clock['slew']:.3f} ns flat")

    for group, (value, where) in pessimism.items():
        if value is not None:
            print(f"MODEL NOTE {case} {group}: worst pessimism {round(value, 3) + 0.0:.3f} ns ({where})")
    for name, check, value in noted:
        print(f"MODEL NOTE {case} pessimism above {NOTED} ns: {name} {check} {value:.3f} ns")
    for problem in problems[:20]:
        print(f"  {problem}")
    if worst[0] is None:
        problems.append("no check compared")
        worst = (0.0, "-")

    result = {
        "mode": mode, "corner": corner, "ports": len(flat["ports"]), "checks": compared,
        "optimism": [round(worst[0], 4), worst[1]],
        "pessimism": {group: [round(value, 4), where] for group, (value, where) in pessimism.items()
                      if value is not None},
        "insertion": insertion,
        "noted": [[name, check, round(value, 4)] for name, check, value in noted],
        "problems": len(problems),
    }
    with open(result_path, "w") as output:
        json.dump(result, output, indent=1)

    differences = ", ".join(f"{clock} {values['min']:+.3f}/{values['max']:+.3f}"
                            for clock, values in insertion.items())
    summary = (f"{case}: {len(flat['ports'])} ports, {compared} checks, worst optimism "
               f"{worst[0]:+.3f} ns ({worst[1]}), insertion {differences} ns")
    if problems:
        print(f"MODEL FAIL {summary}, {len(problems)} problems")
        sys.exit(1)
    print(f"MODEL PASS {summary}")


def summary(check_dir):
    paths = sorted(glob.glob(os.path.join(check_dir, "model_*.json")))
    if not paths:
        fail(f"{check_dir}: no model results")
    groups = [group for group, _ in GROUPS]
    header = ["mode", "corner", "optimism"] + groups + ["core_clk", "reg_clk"]
    rows = []
    for path in paths:
        result = json.load(open(path))
        row = [result["mode"], result["corner"], f"{result['optimism'][0]:+.3f}"]
        for group in groups:
            value = result["pessimism"].get(group)
            row.append(f"{round(value[0], 3) + 0.0:.3f}" if value else "-")
        for clock in ("core_clk", "reg_clk"):
            values = result["insertion"].get(clock)
            row.append(f"{values['min']:+.3f}/{values['max']:+.3f}" if values else "-")
        if result["problems"]:
            row[2] += " FAIL"
        rows.append(row)
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print("Timing models against flat timing, ns: worst optimism, worst pessimism by port group,")
    print("clock insertion of the model less the netlist's, earliest/latest.")
    print()
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(rule)
    noted = []
    for path in paths:
        result = json.load(open(path))
        noted += [(result["mode"], result["corner"], *entry) for entry in result["noted"]]
    for mode, corner, name, check, value in noted:
        print(f"pessimism above {NOTED} ns: {mode} {corner} {name} {check} {value:.3f}")
    if not noted:
        print(f"pessimism above {NOTED} ns: none")


if len(sys.argv) == 4 and sys.argv[1] == "wrapper":
    write_wrapper(sys.argv[2], sys.argv[3])
elif len(sys.argv) == 5 and sys.argv[1] == "compare":
    compare(sys.argv[2], sys.argv[3], sys.argv[4])
elif len(sys.argv) == 3 and sys.argv[1] == "summary":
    summary(sys.argv[2])
else:
    sys.exit("usage: check_timing_model.py wrapper NETLIST WRAPPER.v | compare FLAT.txt MODEL.txt RESULT.json"
             " | summary CHECK_DIR")
