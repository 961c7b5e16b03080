import math
import re
import sys

# usage: check_timing_model.py wrapper NETLIST WRAPPER.v
#        check_timing_model.py compare FLAT.txt MODEL.txt
#
# The model is held to the flat netlist port by port, within what
# write_timing_model leaves out by its build:
# - An input check is one scalar, the data delay less the capture clock
#   latency, taken with the derates set aside, and a check arc takes no cell
#   derate in use. The model may read later than the netlist by DERATE times
#   the sum of the two.
# - The clock tree is folded into scalar arcs taken with an ideal edge at the
#   clock pin. The driver's slew there slows the first stage of the tree,
#   which the model misses, by up to SLEW_SHARE of that slew.
# - Output arcs are the port driver's own load table moved by a constant, so
#   interpolation adds nothing. The model puts a lumped load on each pin
#   where the netlist has a short wire to a port buffer or register, which
#   LOAD_TOLERANCE covers.

DERATE = 0.05
SLEW_SHARE = 0.5
LOAD_TOLERANCE = 0.020


def fail(message):
    print(f"MODEL FAIL {message}")
    sys.exit(1)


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
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: unparsed value '{text}' in: {line}")


def read_report(path, flat):
    try:
        lines = [line.strip() for line in open(path) if line.strip()]
    except OSError:
        fail(f"{path} is missing")
    if not lines or lines[-1] != "end":
        fail(f"{path} is incomplete")
    report = {"corner": None, "references": {}, "clocks": {}, "ports": {}}
    for line in lines[:-1]:
        fields = line.split()
        kind = fields[0]
        if kind == "corner" and len(fields) == 3:
            report["corner"] = fields[1]
        elif kind == "reference" and len(fields) == 5:
            report["references"][fields[1]] = (fields[2], number(fields[3], path, line), number(fields[4], path, line))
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
        elif kind == "port" and len(fields) > 4 and fields[2] in ("input", "output"):
            name, direction = fields[1], fields[2]
            entry = {"direction": direction, "constant": False}
            width = 3 + (0 if not flat else 4 if direction == "input" else 1)
            rest = fields[3:]
            if len(rest) != 2 * width:
                fail(f"{path}: unparsed line: {line}")
            for index, check in enumerate(("setup", "hold")):
                part = rest[index * width:(index + 1) * width]
                if part[0] != check:
                    fail(f"{path}: unparsed line: {line}")
                entry[check] = {"slack": number(part[1], path, line), "window": number(part[2], path, line)}
                if flat and direction == "input":
                    delay, clock, latency, clocked = part[3:]
                    entry[check]["delay"] = None if delay == "-" else number(delay, path, line)
                    entry[check]["clock"] = clock
                    entry[check]["latency"] = None if latency == "-" else number(latency, path, line)
                    entry[check]["clocked"] = clocked == "1"
                elif flat:
                    entry[check]["clock"] = part[3]
            report["ports"][name] = entry
        else:
            fail(f"{path}: unparsed line: {line}")
    if report["corner"] is None or not report["ports"] or not report["clocks"]:
        fail(f"{path}: corner, ports or clocks missing")
    return report


def compare(flat_path, model_path):
    flat = read_report(flat_path, True)
    model = read_report(model_path, False)
    corner = flat["corner"]
    if model["corner"] != corner:
        fail(f"{model_path} is for {model['corner']}, {flat_path} for {corner}")
    problems = []

    missing = sorted(set(flat["ports"]) ^ set(model["ports"]))
    if missing:
        problems.append(f"ports in one report only: {' '.join(missing)}")
    missing = sorted(set(flat["clocks"]) ^ set(model["clocks"]))
    if missing:
        fail(f"clocks in one report only: {' '.join(missing)}")

    def slew_allowance(clock):
        return SLEW_SHARE * model["clocks"][clock]["slew"] if clock in model["clocks"] else None

    # A positive difference is slack that the model promises and the netlist
    # does not have.
    worst = {"setup": (0.0, "-"), "hold": (0.0, "-"), "insertion": (0.0, "-")}
    compared = 0
    for name in sorted(set(flat["ports"]) & set(model["ports"])):
        flat_port, model_port = flat["ports"][name], model["ports"][name]
        if flat_port["constant"] or model_port["constant"]:
            if flat_port["constant"] != model_port["constant"]:
                problems.append(f"{name}: constant in one report only")
            continue
        output = flat_port["direction"] == "output"
        for check in ("setup", "hold"):
            flat_check, model_check = flat_port[check], model_port[check]
            if flat_check["window"] is None and model_check["window"] is None:
                continue
            if flat_check["window"] is None or model_check["window"] is None:
                problems.append(f"{name} {check}: constrained in the "
                                f"{'netlist' if model_check['window'] is None else 'model'} only")
                continue
            allowance = slew_allowance(flat_check["clock"])
            if allowance is None:
                problems.append(f"{name} {check}: clock {flat_check['clock']} is not in the model")
                continue
            later = model_check["window"] - flat_check["window"]
            difference = -later if output == (check == "setup") else later
            low = -LOAD_TOLERANCE - allowance
            high = LOAD_TOLERANCE + allowance
            if not output:
                if flat_check["delay"] is None or flat_check["latency"] is None:
                    problems.append(f"{name} {check}: no path in the netlist")
                    continue
                high += DERATE * (flat_check["delay"] + flat_check["latency"])
                if not flat_check["clocked"]:
                    # A bound that ignores clock latency still meets the
                    # capture latency inside the model's check, counted from
                    # the model's clock pin.
                    difference -= flat_check["latency"] - model["clocks"][flat_check["clock"]]["pin"]
            compared += 1
            if abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, name)
            if not low <= difference <= high:
                problems.append(f"{name} {check}: slack {model_check['slack']} ns with the model, "
                                f"{flat_check['slack']} ns in the netlist, difference {difference:+.3f} ns "
                                f"outside {low:+.3f} to {high:+.3f}")

    for clock in sorted(flat["clocks"]):
        flat_clock, model_clock = flat["clocks"][clock], model["clocks"][clock]
        allowance = LOAD_TOLERANCE + slew_allowance(clock)
        for bound in ("min", "max"):
            difference = model_clock[bound] - flat_clock[bound]
            if abs(difference) > abs(worst["insertion"][0]):
                worst["insertion"] = (difference, f"{clock} {bound}")
            if abs(difference) > allowance:
                problems.append(f"{clock} {bound} insertion: {model_clock[bound]:.3f} ns with the model, "
                                f"{flat_clock[bound]:.3f} ns in the netlist, allowed {allowance:.3f} ns")
        print(f"MODEL NOTE {corner} {clock}: registers {flat_clock['min']:.3f} to {flat_clock['max']:.3f} ns, "
              f"mean {flat_clock['mean']:.3f} ns; model {model_clock['min']:.3f} to {model_clock['max']:.3f} ns "
              f"and no mean")
        reference, model_reference = flat["references"].get(clock), model["references"].get(clock)
        if reference and model_reference:
            print(f"MODEL NOTE {corner} {clock}: port delays count from {reference[0]} at "
                  f"{reference[1]:.3f}/{reference[2]:.3f} ns in the netlist, from {model_reference[0]} at "
                  f"{model_reference[1]:.3f}/{model_reference[2]:.3f} ns with the model")

    for problem in problems[:20]:
        print(f"  {problem}")
    summary = (f"{corner}: {len(flat['ports'])} ports, {compared} checks, worst difference "
               f"setup {worst['setup'][0]:+.3f} ns ({worst['setup'][1]}), "
               f"hold {worst['hold'][0]:+.3f} ns ({worst['hold'][1]}), "
               f"insertion {worst['insertion'][0]:+.3f} ns ({worst['insertion'][1]})")
    if problems:
        print(f"MODEL FAIL {summary}, {len(problems)} problems")
        sys.exit(1)
    print(f"MODEL PASS {summary}")


if len(sys.argv) == 4 and sys.argv[1] == "wrapper":
    write_wrapper(sys.argv[2], sys.argv[3])
elif len(sys.argv) == 4 and sys.argv[1] == "compare":
    compare(sys.argv[2], sys.argv[3])
else:
    sys.exit("usage: check_timing_model.py wrapper NETLIST WRAPPER.v | compare FLAT.txt MODEL.txt")
