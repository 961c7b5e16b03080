import argparse
import os
import random
import re
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pattern_sim  # noqa: E402

DETECTED = ("chain", "capture", "readback")
KINDS = {"chain": ("flush",), "capture": ("capture", "reset"), "readback": ("readback",)}
FRESH_NET = "planted_fault_net"


def fail(message):
    print(f"PLANTED FAIL {message}")
    sys.exit(1)


def read_faults(path):
    faults = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"no fault list {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if len(words) != 5 or words[2] not in ("sa0", "sa1") or "/" not in words[1]:
            fail(f"{path} line {number} does not read: '{line[:80]}'")
        faults.append({"index": words[0], "site": words[1], "value": words[2][2], "class": words[3],
                       "pattern": words[4]})
    return faults


def pin_directions(models):
    # pin directions of every cell and macro model the netlist is simulated with
    directions = {}
    for path in models:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, re.S):
            pins = directions.setdefault(name, {})
            for direction, names in re.findall(r"\b(input|output|inout)\b\s*(?:\[[^\]]*\]\s*)?([^;()]*);", body):
                for pin in names.split(","):
                    if pin.strip():
                        pins[pin.strip()] = direction
    return directions


def expression_end(text, start):
    # end of a connection expression that starts at `start`, at its closing parenthesis
    position = start
    while position < len(text) and text[position].isspace():
        position += 1
    if position < len(text) and text[position] == "\\":
        while position < len(text) and not text[position].isspace():
            position += 1
    close = text.index(")", position)
    return close


def plant(text, site, value, directions):
    constant = f"1'b{value}"
    instance, pin = site.rsplit("/", 1)
    body_start = text.index(";", text.index("module")) + 1
    declaration = f"\n wire {FRESH_NET};"
    if instance == "PORT":
        port = pin
        declared = re.search(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s*)?" + re.escape(port.split("[")[0]) + r"\s*;",
                             text, re.M)
        if declared is None:
            raise ValueError(f"no port {port}")
        pattern = re.compile(r"\.(\w+)\s*\(\s*" + re.escape(port) + r"\s*\)")
        if declared.group(1) == "input":
            planted, count = pattern.subn(lambda match: f".{match.group(1)}({constant})", text)
            planted, extra = re.subn(r"(\bassign\s+\S+\s*=\s*)" + re.escape(port) + r"\s*;", r"\g<1>" + constant + ";", planted)
            if count + extra == 0:
                raise ValueError(f"port {port} drives nothing")
            return planted
        planted, count = pattern.subn(lambda match: f".{match.group(1)}({FRESH_NET})", text)
        planted, extra = re.subn(r"(\bassign\s+" + re.escape(port) + r"\s*=\s*)[^;]*;", r"\g<1>" + constant + ";", planted)
        if extra == 0:
            planted = planted.replace("\nendmodule", f"\n assign {port} = {constant};\nendmodule", 1)
        return planted[:body_start] + declaration + planted[body_start:]

    header = re.search(r"^\s*(\w+)\s+(?:" + re.escape("\\" + instance) + r"\s|" + re.escape(instance) + r"\s)\s*\(",
                       text, re.M)
    if header is None:
        raise ValueError(f"no instance {instance}")
    master = header.group(1)
    end = text.index(";", header.end())
    bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    base = bus.group(1) if bus else pin
    connection = re.compile(r"\." + re.escape(base) + r"\s*\(").search(text, header.end(), end)
    if connection is None:
        raise ValueError(f"{instance} has no connection on {base}")
    start = connection.end()
    close = expression_end(text, start)
    if bus and text[start:close].strip().startswith("{"):
        # a macro bus pin is a concatenation, most significant bit first
        close = text.index("}", start) + 1
        inner = text.index("{", start) + 1
        elements = [match for match in re.finditer(r"[^,{}\s][^,{}]*", text[inner:close - 1])]
        position = len(elements) - 1 - int(bus.group(2))
        if not 0 <= position < len(elements):
            raise ValueError(f"{instance} has no bit {pin}")
        element = elements[position]
        start, close = inner + element.start(), inner + element.end()
    net = text[start:close].strip()
    direction = directions.get(master, {}).get(base)
    if direction == "input":
        return text[:start] + constant + text[close:]
    if direction != "output":
        raise ValueError(f"{master} has no input or output pin {base}")
    planted = text[:start] + FRESH_NET + " " + text[close:]
    if net:
        planted = planted.replace("\nendmodule", f"\n assign {net} = {constant};\nendmodule", 1)
    return planted[:body_start] + declaration + planted[body_start:]


def simulate(netlist, interface, description, patterns, capture_scan_in, models, out, processes=1):
    program = pattern_sim.compile_bench(netlist, interface, models, out, "PLANTED")
    jobs = []
    for index, chunk in enumerate(pattern_sim.split(patterns, len(patterns), processes)):
        vectors = os.path.join(out, f"job{index}.vec")
        job = pattern_sim.Job(description, interface, vectors, capture_scan_in).build(chunk)
        jobs.append((job, (program, vectors, os.path.join(out, f"job{index}.log"))))
    pattern_sim.run_jobs([run for _, run in jobs], processes)
    found = []
    total = 0
    for job, (_, _, log) in jobs:
        mismatches, done = pattern_sim.read_result(job, log)
        if mismatches is None:
            return None, (0, 0)
        found += mismatches
        total += done[2]
    return found, (sum(job.compared for job, _ in jobs), total)


def main():
    parser = argparse.ArgumentParser(description="faults planted in the netlist must fail the pattern simulation")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("patterns")
    parser.add_argument("faults")
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--readback", type=int, default=8, help="faults of the readback class among them")
    parser.add_argument("--plant", help="plant every fault of this list instead of drawing from FAULTS")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    description = pattern_sim.load_description(arguments.chains, "PLANTED")
    interface = pattern_sim.Interface(arguments.netlist, description)
    patterns, capture_scan_in = pattern_sim.read_patterns(arguments.patterns, description, interface)
    os.makedirs(arguments.out, exist_ok=True)
    models = pattern_sim.cell_models(arguments.out)
    directions = pin_directions(models)

    def macro_input(fault):
        instance, pin = fault["site"].rsplit("/", 1)
        master = interface.instances.get(instance, "")
        return instance in interface.macros and directions.get(master, {}).get(pin.split("[")[0]) == "input"

    # Faults that the list calls detected, drawn with a fixed seed. The
    # readback share always holds a macro input pin, because those faults
    # test the generator's macro model against the kit's.
    if arguments.plant:
        chosen = read_faults(arguments.plant)
    else:
        draw = random.Random(arguments.seed)
        detected = [fault for fault in read_faults(arguments.faults)
                    if fault["class"] in DETECTED and fault["pattern"] != "-"]
        readback = [fault for fault in detected if fault["class"] == "readback"]
        others = [fault for fault in detected if fault["class"] != "readback"]
        pins = [fault for fault in readback if macro_input(fault)]
        if len(readback) < arguments.readback:
            fail(f"{arguments.faults} has {len(readback)} faults detected by readback patterns only, "
                 f"{arguments.readback} are needed")
        if not pins:
            fail(f"{arguments.faults} has no fault on a macro input pin detected by readback patterns")
        if len(others) < arguments.count - arguments.readback:
            fail(f"{arguments.faults} has {len(others)} faults detected by the flush or a capture, "
                 f"{arguments.count - arguments.readback} are needed")
        chosen = draw.sample(readback, arguments.readback)
        if not any(macro_input(fault) for fault in chosen):
            chosen[-1] = draw.choice(pins)
        chosen += draw.sample(others, arguments.count - arguments.readback)
        chosen.sort(key=lambda fault: int(fault["index"]) if fault["index"].isdigit() else 0)
    for fault in chosen:
        if not fault["pattern"].isdigit() or int(fault["pattern"]) >= len(patterns):
            fail(f"fault {fault['index']} names pattern {fault['pattern']}, and the file has {len(patterns)}")
        kind = patterns[int(fault["pattern"])]["kind"]
        if fault["class"] in KINDS and kind not in KINDS[fault["class"]]:
            fail(f"fault {fault['index']} of class {fault['class']} names pattern {fault['pattern']}, a {kind} pattern")

    # the flush and each fault's first detection must pass on the netlist as it is
    numbers = sorted({0} | {int(fault["pattern"]) for fault in chosen})
    mismatches, (compared, _) = simulate(arguments.netlist, interface, description, [patterns[n] for n in numbers],
                                         capture_scan_in, models, os.path.join(arguments.out, "clean"),
                                         arguments.jobs)
    if mismatches is None:
        fail("the simulation of the netlist as it is did not finish")
    if mismatches:
        fail(f"the netlist as it is fails the drawn patterns: {mismatches[0][1]}")
    print(f"netlist as it is: patterns {', '.join(map(str, numbers))} pass, {compared} bits compared")

    text = open(arguments.netlist).read()

    def check(item):
        number, fault = item
        out = os.path.join(arguments.out, f"fault{number}")
        os.makedirs(out, exist_ok=True)
        try:
            planted = plant(text, fault["site"], fault["value"], directions)
        except ValueError as error:
            return fault, None, f"cannot be planted: {error}"
        netlist = os.path.join(out, "netlist.v")
        with open(netlist, "w") as output:
            output.write(planted)
        chosen_patterns = [patterns[0]] + ([patterns[int(fault["pattern"])]] if fault["pattern"] != "0" else [])
        found, (_, total) = simulate(netlist, interface, description, chosen_patterns, capture_scan_in, models, out)
        if found is None:
            return fault, None, "simulation did not finish"
        return fault, total, found[0][1] if found else "no mismatch"

    missed = 0
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for fault, count, text_out in pool.map(check, enumerate(chosen)):
            line = (f"fault {fault['index']} {fault['site']} sa{fault['value']} ({fault['class']}, "
                    f"pattern {fault['pattern']}): ")
            if count:
                print(line + f"{count} mismatches, first {text_out}")
            else:
                print(line + text_out)
                missed += 1
    if missed:
        fail(f"{missed} of {len(chosen)} planted faults make no mismatch")
    readback = sum(fault["class"] == "readback" for fault in chosen)
    pins = sum(fault["class"] == "readback" and macro_input(fault) for fault in chosen)
    print(f"PLANTED PASS {len(chosen)} faults, {readback} of them detected by readback patterns only, "
          f"{pins} on a macro input pin")


if __name__ == "__main__":
    main()
