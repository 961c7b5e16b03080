import argparse
import json
import os
import re
import subprocess
import sys
import time

FORMAT = "pinega_hec chain description 1"


def fail(word, message):
    print(f"{word} FAIL {message}")
    sys.exit(1)


# chain description
def load_description(path, word="SCAN"):
    try:
        description = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(word, f"no chain description in {path}: {error}")
    if description.get("format") != FORMAT:
        fail(word, f"{path} is not a '{FORMAT}' file")
    chains = description.get("chains") or []
    clocks = {clock["name"] for clock in description.get("clocks", [])}
    seen = set()
    for position, chain in enumerate(chains):
        index = chain.get("index")
        cells = chain.get("cells") or []
        if index != position:
            fail(word, f"{path}: chain {position} carries index {index}")
        if chain.get("scan_in") != f"scan_in[{index}]" or chain.get("scan_out") != f"scan_out[{index}]":
            fail(word, f"{path}: chain {index} runs from {chain.get('scan_in')} to {chain.get('scan_out')}")
        if chain.get("length") != len(cells) or not cells:
            fail(word, f"{path}: chain {index} has length {chain.get('length')} and {len(cells)} cells")
        if chain.get("clock") not in clocks:
            fail(word, f"{path}: chain {index} is on an unknown clock {chain.get('clock')}")
        for cell in cells:
            if not isinstance(cell.get("instance"), str) or not isinstance(cell.get("inverted"), bool):
                fail(word, f"{path}: chain {index} has a malformed cell {cell}")
            if cell["instance"] in seen:
                fail(word, f"{path}: {cell['instance']} is on two chains")
            seen.add(cell["instance"])
        if not isinstance(chain.get("output_inverted"), bool):
            fail(word, f"{path}: chain {index} has no output_inverted flag")
    if not chains:
        fail(word, f"{path} describes no chain")
    for pin in ("scan_en", "test_mode"):
        modes = description.get("test_pins", {}).get(pin, {})
        if modes.get("port") != pin or any(modes.get(mode) not in (0, 1) for mode in ("func", "shift", "capture")):
            fail(word, f"{path} does not give the value of {pin} in func, shift and capture")
    for reset in ("rst_n", "reg_rst_n"):
        clears = description.get("resets", {}).get(reset, {}).get("test_mode_clears")
        if not isinstance(clears, dict):
            fail(word, f"{path} does not say what {reset} clears")
        for clock, names in clears.items():
            unknown = [name for name in names if name not in seen]
            if clock not in clocks or unknown:
                fail(word, f"{path}: {reset} clears {unknown[:1] or clock}, which is not a chain cell on a known clock")
    return description


def parities(chain):
    # inversions from scan_in up to each cell, and from each cell to scan_out
    flags = [cell["inverted"] for cell in chain["cells"]]
    into = []
    parity = 0
    for flag in flags:
        parity ^= flag
        into.append(parity)
    out = []
    parity = int(chain["output_inverted"])
    for flag in reversed(flags):
        out.append(parity)
        parity ^= flag
    out.reverse()
    return into, out


def bits(values):
    # cell k is bit k of the literal
    return f"{len(values)}'b" + "".join(str(int(value)) for value in reversed(values))


def verilog_name(name):
    return "\\" + name + " "


# table of the scan shift bench
def write_table(description_path, output_path):
    description = load_description(description_path)
    chains = description["chains"]
    longest = max(chain["length"] for chain in chains)
    cleared = {reset: {name for names in description["resets"][reset]["test_mode_clears"].values() for name in names}
               for reset in ("rst_n", "reg_rst_n")}
    pins = description["test_pins"]
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST = {longest};",
        f"localparam bit SHIFT_ENABLE = {pins['scan_en']['shift']};",
        f"localparam bit CAPTURE_ENABLE = {pins['scan_en']['capture']};",
        f"localparam bit SHIFT_TEST_MODE = {pins['test_mode']['shift']};",
        f"localparam bit CAPTURE_TEST_MODE = {pins['test_mode']['capture']};",
        "",
        "int              chain_length [CHAINS];",
        "bit [LONGEST-1:0] into_parity [CHAINS];",
        "bit [LONGEST-1:0] out_parity [CHAINS];",
        "bit [LONGEST-1:0] core_cleared [CHAINS];",
        "bit [LONGEST-1:0] register_cleared [CHAINS];",
        "string           cell_name [CHAINS][LONGEST];",
        "wire [CHAINS-1:0][LONGEST-1:0] cell_q;",
        "logic [LONGEST-1:0] held [CHAINS];",
        "",
    ]
    for chain in chains:
        for position, cell in enumerate(chain["cells"]):
            lines.append(f"assign cell_q[{chain['index']}][{position}] = dut.{verilog_name(cell['instance'])}.Q;")
    lines += ["", "task automatic take_snapshot;"]
    lines += [f"    held[{chain['index']}] = cell_q[{chain['index']}];" for chain in chains]
    lines += ["endtask", "", "task automatic load_table;"]
    for chain in chains:
        into, out = parities(chain)
        pad = [0] * (longest - chain["length"])
        index = chain["index"]
        names = [cell["instance"] for cell in chain["cells"]]
        lines += [
            f"    chain_length[{index}] = {chain['length']};",
            f"    into_parity[{index}] = {bits(into + pad)};",
            f"    out_parity[{index}] = {bits(out + pad)};",
            f"    core_cleared[{index}] = {bits([name in cleared['rst_n'] for name in names] + pad)};",
            f"    register_cleared[{index}] = {bits([name in cleared['reg_rst_n'] for name in names] + pad)};",
        ]
        for position, name in enumerate(names):
            lines.append(f"    cell_name[{index}][{position}] = \"{name}\";")
    lines.append("endtask")
    with open(output_path, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"{len(chains)} chains of {description['design']} from {description_path}, longest {longest}")


# netlist ports and instances
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("PATTERNS", f"no netlist {path}: {error}")
    module = re.search(r"^module\s+(\S+)\s*\(", text, re.M)
    if module is None:
        fail("PATTERNS", f"{path} has no module")
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;", text, re.M):
        if msb and int(msb) < int(lsb):
            fail("PATTERNS", f"{path}: port {name} is declared [{msb}:{lsb}]")
        ports.append((name, direction, int(msb) if msb else None, int(lsb) if lsb else None))
    instances = {match.replace("\\", "") for match in
                 re.findall(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)}
    return module.group(1), ports, instances


def port_bits(port):
    name, _, msb, lsb = port
    if msb is None:
        return [name]
    return [f"{name}[{index}]" for index in range(msb, lsb - 1, -1)]


class Interface:
    def __init__(self, netlist, description):
        self.module, ports, self.instances = read_netlist(netlist)
        self.clock_ports = {clock["name"]: clock["port"] for clock in description["clocks"]}
        self.inputs = [port for port in ports if port[1] == "input" and port[0] not in self.clock_ports.values()]
        self.outputs = [port for port in ports if port[1] == "output"]
        self.input_bits = [bit for port in self.inputs for bit in port_bits(port)]
        self.output_bits = [bit for port in self.outputs for bit in port_bits(port)]
        self.input_position = {bit: position for position, bit in enumerate(self.input_bits)}
        self.output_position = {bit: position for position, bit in enumerate(self.output_bits)}
        chains = description["chains"]
        for chain in chains:
            for pin in (chain["scan_in"], chain["scan_out"]):
                if pin not in self.input_position and pin not in self.output_position:
                    fail("PATTERNS", f"{netlist} has no port {pin}")
        input_names = {port[0] for port in ports if port[1] == "input"}
        for port in list(self.clock_ports.values()) + ["scan_en", "test_mode", "rst_n", "reg_rst_n"]:
            if port not in input_names:
                fail("PATTERNS", f"{netlist} has no input {port}")
        missing = [cell["instance"] for chain in chains for cell in chain["cells"] if cell["instance"] not in self.instances]
        if missing:
            fail("PATTERNS", f"{len(missing)} chain cells are not in {netlist}, first {missing[0]}")
        scan_inputs = {chain["scan_in"] for chain in chains}
        held = {"scan_en", "test_mode"} | scan_inputs
        self.forced_bits = [bit for bit in self.input_bits if bit not in held and bit not in ("rst_n", "reg_rst_n")]
        self.measured_bits = [bit for bit in self.output_bits if bit not in {chain["scan_out"] for chain in chains}]

    def write_include(self, path):
        lines = [
            f"localparam int INPUT_BITS = {len(self.input_bits)};",
            f"localparam int OUTPUT_BITS = {len(self.output_bits)};",
            "",
            "logic [INPUT_BITS-1:0] stimulus;",
            "wire [OUTPUT_BITS-1:0] response;",
            "",
            f"{self.module} dut (",
        ]
        connections = [f"    .{port} ({port})" for port in self.clock_ports.values()]
        for bus, ports in (("stimulus", self.inputs), ("response", self.outputs)):
            total = len(self.input_bits) if bus == "stimulus" else len(self.output_bits)
            start = 0
            for port in ports:
                width = len(port_bits(port))
                high = total - 1 - start
                low = high - width + 1
                connections.append(f"    .{port[0]} ({bus}[{high}:{low}])")
                start += width
        lines.append(",\n".join(connections))
        lines.append(");")
        with open(path, "w") as output:
            output.write("\n".join(lines) + "\n")


# pattern file
def read_patterns(path, description, interface):
    chains = description["chains"]
    lengths = {chain["index"]: chain["length"] for chain in chains}
    clocks = set(interface.clock_ports)
    pulses_allowed = clocks | {"rst_n", "reg_rst_n"}
    patterns = []
    header = {}
    current = None
    try:
        source = open(path)
    except OSError as error:
        fail("PATTERNS", f"no pattern file {path}: {error}")

    def bad(number, message):
        fail("PATTERNS", f"{path} line {number}: {message}")

    for number, raw in enumerate(source, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        keyword = words[0]
        if current is None:
            if keyword == "format":
                if words[1:] != ["pinega_hec", "patterns", "1"]:
                    bad(number, f"unknown format '{line}'")
                header["format"] = True
            elif keyword == "design" and len(words) == 2:
                if words[1] != description["design"]:
                    bad(number, f"patterns of {words[1]}, chains of {description['design']}")
                header["design"] = True
            elif keyword == "chain" and len(words) == 3:
                index, length = int(words[1]), int(words[2])
                if lengths.get(index) != length:
                    bad(number, f"chain {index} of {length} cells, the description gives {lengths.get(index)}")
                header.setdefault("chains", set()).add(index)
            elif keyword == "pattern" and len(words) == 3:
                if not header.get("format") or not header.get("design") or header.get("chains") != set(lengths):
                    bad(number, "the format, design and every chain must come before the first pattern")
                if int(words[1]) != len(patterns) or words[2] not in ("flush", "capture", "reset"):
                    bad(number, f"expected pattern {len(patterns)} of kind flush, capture or reset")
                current = {"number": len(patterns), "kind": words[2], "load": {}, "unload": {}, "force": {},
                           "measure": {}, "pulses": [], "line": number}
            else:
                bad(number, f"unexpected '{line[:60]}'")
            continue
        if keyword in ("load", "unload") and len(words) == 3:
            index = int(words[1])
            allowed = "01" if keyword == "load" else "01X"
            if index not in lengths or len(words[2]) != lengths[index] or set(words[2]) - set(allowed):
                bad(number, f"{keyword} {index} is not {lengths.get(index)} characters of {allowed}")
            if index in current[keyword]:
                bad(number, f"second {keyword} line of chain {index}")
            if keyword == "unload" and current["pulses"] == [] and current["kind"] != "flush":
                bad(number, "unload before any pulse")
            current[keyword][index] = words[2]
        elif keyword == "force" and len(words) == 3:
            if words[1] not in interface.input_position or words[1] not in interface.forced_bits + ["rst_n", "reg_rst_n"]:
                bad(number, f"{words[1]} cannot be forced")
            if words[2] not in ("0", "1") or (words[1] in ("rst_n", "reg_rst_n") and words[2] != "1"):
                bad(number, f"force {words[1]} {words[2]}")
            current["force"][words[1]] = words[2]
        elif keyword == "measure" and len(words) == 3:
            if words[1] not in interface.measured_bits or words[2] not in ("0", "1", "X"):
                bad(number, f"measure {words[1]} {words[2]}")
            current["measure"][words[1]] = words[2]
        elif keyword == "pulse" and len(words) == 2:
            if words[1] not in pulses_allowed or current["unload"]:
                bad(number, f"pulse {words[1]}")
            current["pulses"].append(words[1])
        elif keyword == "end" and len(words) == 1:
            kind = current["kind"]
            if set(current["load"]) != set(lengths) or set(current["unload"]) != set(lengths):
                bad(number, f"pattern {current['number']} lacks a load or unload line")
            if kind == "flush":
                if current["force"] or current["measure"] or current["pulses"]:
                    bad(number, f"flush pattern {current['number']} has forces, measures or pulses")
                if current["load"] != current["unload"]:
                    bad(number, f"flush pattern {current['number']} unloads other bits than it loads")
            else:
                missing = [bit for bit in interface.forced_bits if bit not in current["force"]]
                if missing:
                    bad(number, f"pattern {current['number']} forces no value on {missing[0]} ({len(missing)} inputs)")
                clock_pulses = [pulse for pulse in current["pulses"] if pulse in clocks]
                reset_pulses = [pulse for pulse in current["pulses"] if pulse not in clocks]
                if kind == "capture" and (not clock_pulses or reset_pulses):
                    bad(number, f"capture pattern {current['number']} needs clock pulses and no reset pulse")
                if kind == "reset" and not reset_pulses:
                    bad(number, f"reset pattern {current['number']} has no reset pulse")
            patterns.append(current)
            current = None
        else:
            bad(number, f"unexpected '{line[:60]}'")
    if current is not None:
        fail("PATTERNS", f"{path}: pattern {current['number']} has no end")
    if not patterns or patterns[0]["kind"] != "flush":
        fail("PATTERNS", f"{path}: pattern 0 must be the chain flush")
    return patterns


# vectors of one job, a line a tester period
class Job:
    def __init__(self, description, interface, path):
        self.description = description
        self.interface = interface
        self.chains = description["chains"]
        self.longest = max(chain["length"] for chain in self.chains)
        self.parities = [parities(chain) for chain in self.chains]
        self.path = path
        self.output = None
        self.periods = 0
        self.tags = []
        self.compared = 0
        pins = description["test_pins"]
        self.shift = ["0"] * len(interface.input_bits)
        for bit, value in (("scan_en", pins["scan_en"]["shift"]), ("test_mode", pins["test_mode"]["shift"]),
                           ("rst_n", 1), ("reg_rst_n", 1)):
            self.shift[interface.input_position[bit]] = str(value)
        self.capture_pins = {pin: str(pins[pin]["capture"]) for pin in ("scan_en", "test_mode")}
        self.clock_of = {name: index for index, name in enumerate(interface.clock_ports)}

    def emit(self, pulses, stimulus, expected=None, tag=None):
        pulse_bits = "".join("1" if name in pulses else "0" for name in self.interface.clock_ports)
        outputs = expected or ["x"] * len(self.interface.output_bits)
        self.compared += sum(value != "x" for value in outputs)
        self.output.write(f"{pulse_bits} {''.join(stimulus)} {''.join(outputs)}\n")
        self.periods += 1
        self.tags.append(tag)

    def shift_phase(self, load, unload):
        # The first tick has no pulse, so its strobe shows each chain's last
        # cell. A pulse takes the scan_in bit set in the tick before it.
        every_clock = set(self.interface.clock_ports)
        for tick in range(self.longest + 1):
            stimulus = list(self.shift)
            expected = None
            for chain, (into, out) in zip(self.chains, self.parities):
                position = self.longest - 1 - tick
                if load is not None and 0 <= position < chain["length"]:
                    value = int(load["load"][chain["index"]][position]) ^ into[position]
                    stimulus[self.interface.input_position[chain["scan_in"]]] = str(value)
                position = chain["length"] - 1 - tick
                if unload is not None and tick < self.longest and position >= 0:
                    value = unload["unload"][chain["index"]][position]
                    if value != "X":
                        expected = expected or ["x"] * len(self.interface.output_bits)
                        expected[self.interface.output_position[chain["scan_out"]]] = str(int(value) ^ out[position])
            self.emit(every_clock if tick > 0 else (), stimulus, expected,
                      (unload["number"], "unload", tick) if expected else None)

    def capture(self, pattern):
        position = self.interface.input_position
        held = list(self.shift)
        for pin, value in self.capture_pins.items():
            held[position[pin]] = value
        for bit, value in pattern["force"].items():
            held[position[bit]] = value
        self.emit((), held)
        measured = ["x"] * len(self.interface.output_bits)
        for bit, value in pattern["measure"].items():
            if value != "X":
                measured[self.interface.output_position[bit]] = value
        self.emit((), held, measured, (pattern["number"], "measure", 0))

        # A reset changes one idle period after a clock pulse, stays low for
        # one period and is followed by one more idle period.
        previous = None
        for pulse in pattern["pulses"]:
            if pulse in self.interface.clock_ports:
                self.emit((pulse,), held)
            else:
                if previous in self.interface.clock_ports:
                    self.emit((), held)
                low = list(held)
                low[position[pulse]] = "0"
                self.emit((), low)
                self.emit((), held)
                self.emit((), held)
            previous = pulse
        self.emit((), self.shift)

    def build(self, patterns):
        self.output = open(self.path, "w")
        self.emit((), self.shift)
        self.emit((), self.shift)
        previous = None
        for pattern in patterns:
            self.shift_phase(pattern, previous)
            if pattern["kind"] != "flush":
                self.capture(pattern)
            previous = pattern
        self.shift_phase(None, previous)
        self.output.close()
        return self

    def explain(self, line, bit):
        # pattern, chain, cell and instance behind a mismatch
        number, what, tick = self.tags[line - 1]
        name = self.interface.output_bits[len(self.interface.output_bits) - 1 - bit]
        if what == "measure":
            return number, f"pattern {number} measure {name}"
        chain = next(chain for chain in self.chains if chain["scan_out"] == name)
        position = chain["length"] - 1 - tick
        return number, f"pattern {number} chain {chain['index']} cell {position} ({chain['cells'][position]['instance']})"


# kit models and the compiled bench
def cell_models(out):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    cells = open(os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")).read()
    # the scan shift bench's copy of the flop models, with 0.1 ns on Q
    delayed, count = re.subn(r"^(\s*)buf \((Q|Q_N), ", r"\1buf #0.1 (\2, ", cells, flags=re.M)
    if "buf #0.1 (Q, " not in delayed:
        fail("PATTERNS", "flop models no longer match the Q delay edit")
    path = os.path.join(out, "sg13g2_stdcell_delayed.v")
    with open(path, "w") as output:
        output.write(delayed)
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    return [path, os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")] + [
        os.path.join(sram, name) for name in (
            "RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
            "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]


def compile_bench(netlist, interface, models, out, word="PATTERNS"):
    os.makedirs(out, exist_ok=True)
    interface.write_include(os.path.join(out, "pattern_ports.svh"))
    program = os.path.join(out, "pattern.vvp")
    result = subprocess.run(["iverilog", "-g2012", "-I", out, "-o", program, "-s", "pattern_tb",
                             "tests/pattern_tb.sv", netlist] + models, capture_output=True, text=True)
    with open(os.path.join(out, "compile.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "warning" not in line and "sorry" not in line]
        print("\n".join(errors[:20]))
        fail(word, f"{netlist} does not compile with the pattern bench")
    return program


def run_jobs(runs, processes):
    # runs: (program, vectors, log); at most `processes` at a time
    pending = list(runs)
    active = []
    while pending or active:
        while pending and len(active) < processes:
            program, vectors, log = pending.pop(0)
            active.append(subprocess.Popen(["vvp", "-n", program, f"+vectors={vectors}"],
                                           stdout=open(log, "w"), stderr=subprocess.STDOUT))
        time.sleep(1)
        active = [process for process in active if process.poll() is None]


def read_result(job, log):
    # mismatches as (pattern, text), or None if the run did not finish
    mismatches = []
    done = None
    for line in open(log):
        words = line.split()
        if words[:1] == ["MISMATCH"]:
            number, where = job.explain(int(words[1]), int(words[2]))
            mismatches.append((number, f"{where}: expected {words[3]}, got {words[4]}"))
        elif words[:2] == ["VECTORS", "DONE"]:
            done = (int(words[2].rstrip(",")), int(words[4]), int(words[7]))
    if done is None or done[0] != job.periods or done[1] != job.compared:
        return None, done
    return mismatches, done


def simulate(arguments):
    start = time.time()
    description = load_description(arguments.chains, "PATTERNS")
    interface = Interface(arguments.netlist, description)
    patterns = read_patterns(arguments.patterns, description, interface)
    count = len(patterns) if arguments.count == "all" else min(int(arguments.count), len(patterns))
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    for name in os.listdir(out):
        if re.fullmatch(r"chunk\d+\.(vec|log)", name):
            os.remove(os.path.join(out, name))
    program = compile_bench(arguments.netlist, interface, cell_models(out), out)

    # Chunks start in file order. Past the first MINIMUM patterns, no chunk
    # starts that would end after the time budget, judged by the slowest
    # chunk so far, so the patterns simulated are the first ones of the file.
    chunks = [patterns[first:min(first + arguments.chunk, count)] for first in range(0, count, arguments.chunk)]
    budget = arguments.minutes * 60
    running = []
    finished = []
    durations = []
    launched = 0
    while running or launched < len(chunks):
        while launched < len(chunks) and len(running) < arguments.jobs:
            elapsed = time.time() - start
            estimate = max(durations) if durations else 0
            started = sum(len(chunk) for chunk in chunks[:launched])
            if started >= arguments.minimum and durations and elapsed + estimate > budget:
                break
            vectors = os.path.join(out, f"chunk{launched}.vec")
            log = os.path.join(out, f"chunk{launched}.log")
            job = Job(description, interface, vectors).build(chunks[launched])
            process = subprocess.Popen(["vvp", "-n", program, f"+vectors={vectors}"], stdout=open(log, "w"),
                                       stderr=subprocess.STDOUT)
            running.append((process, job, log, time.time()))
            launched += 1
        if not running:
            break
        time.sleep(1)
        for entry in list(running):
            if entry[0].poll() is not None:
                running.remove(entry)
                finished.append(entry)
                durations.append(time.time() - entry[3])

    simulated = sum(len(chunk) for chunk in chunks[:launched])
    failures = []
    compared = 0
    total = 0
    broken = []
    for _, job, log, _ in finished:
        mismatches, done = read_result(job, log)
        if mismatches is None:
            broken.append(f"{log} did not finish")
            continue
        compared += done[1]
        total += done[2]
        failures += mismatches
    minutes = (time.time() - start) / 60
    if broken:
        for text in broken:
            print(f"PATTERNS FAIL {text}")
        fail("PATTERNS", f"{len(broken)} of {launched} simulations did not finish")
    if failures:
        failures.sort()
        for _, text in failures[:20]:
            print(f"PATTERNS FAIL {text}")
        failed = sorted({number for number, _ in failures})
        fail("PATTERNS", f"{total} mismatched bits in {len(failed)} or more of {simulated} patterns (first {failed[0]}), "
                         f"{compared} bits compared, {minutes:.1f} min")
    print(f"PATTERNS PASS {simulated} patterns, {compared} bits compared (patterns 0 to {simulated - 1} of "
          f"{len(patterns)} in {description['design']}, {minutes:.1f} min, {min(arguments.jobs, launched)} processes)")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "table":
        write_table(sys.argv[2], sys.argv[3])
        sys.exit(0)
    parser = argparse.ArgumentParser(description="gate simulation of scan patterns")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("patterns")
    parser.add_argument("out")
    parser.add_argument("--count", default="all", help="first N patterns, or all")
    parser.add_argument("--minutes", type=float, default=20, help="no chunk starts that would end later")
    parser.add_argument("--minimum", type=int, default=64, help="patterns simulated whatever the time")
    parser.add_argument("--chunk", type=int, default=16, help="patterns in one simulation")
    parser.add_argument("--jobs", type=int, default=8, help="simulations at a time")
    simulate(parser.parse_args())
