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
    instances = {name.replace("\\", ""): master for master, name in
                 re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)}
    return module.group(1), ports, instances


def port_bits(port):
    name, _, msb, lsb = port
    if msb is None:
        return [name]
    return [f"{name}[{index}]" for index in range(msb, lsb - 1, -1)]


class Interface:
    def __init__(self, netlist, description):
        self.module, ports, self.instances = read_netlist(netlist)
        self.macros = [name for name, master in self.instances.items() if master.startswith("RM_IHPSG13_")]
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
        if "core_clk" not in self.clock_ports:
            fail("PATTERNS", "the chain description has no clock core_clk")
        missing = [cell["instance"] for chain in chains for cell in chain["cells"] if cell["instance"] not in self.instances]
        if missing:
            fail("PATTERNS", f"{len(missing)} chain cells are not in {netlist}, first {missing[0]}")
        self.scan_inputs = [chain["scan_in"] for chain in chains]
        held = {"scan_en", "test_mode"} | set(self.scan_inputs)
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


# pattern file, format 2
def read_patterns(path, description, interface):
    chains = description["chains"]
    lengths = {chain["index"]: chain["length"] for chain in chains}
    clocks = set(interface.clock_ports)
    resets = {"rst_n", "reg_rst_n"}
    patterns = []
    header = {}
    current = None
    try:
        source = open(path)
    except OSError as error:
        fail("PATTERNS", f"no pattern file {path}: {error}")

    def bad(number, message):
        fail("PATTERNS", f"{path} line {number}: {message}")

    def integer(number, word):
        if not word.isdigit():
            bad(number, f"'{word}' is not a number")
        return int(word)

    for number, raw in enumerate(source, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        keyword = words[0]
        if current is None:
            if keyword == "format":
                if words[1:] != ["pinega_hec", "patterns", "2"]:
                    bad(number, f"'{line}' is not format 2")
                header["format"] = True
            elif keyword == "design" and len(words) == 2:
                if words[1] != description["design"]:
                    bad(number, f"patterns of {words[1]}, chains of {description['design']}")
                header["design"] = True
            elif keyword == "chain" and len(words) == 3:
                index, length = integer(number, words[1]), integer(number, words[2])
                if lengths.get(index) != length:
                    bad(number, f"chain {index} of {length} cells, the description gives {lengths.get(index)}")
                header.setdefault("chains", set()).add(index)
            elif keyword == "scan_in" and len(words) == 3 and words[1] == "capture":
                if words[2] not in ("0", "1") or "scan_in" in header:
                    bad(number, f"'{line}'")
                header["scan_in"] = words[2]
            elif keyword == "pattern" and len(words) >= 3:
                if (not header.get("format") or not header.get("design") or header.get("chains") != set(lengths)
                        or "scan_in" not in header):
                    bad(number, "the format, design, every chain and the capture scan_in must come before the first pattern")
                kind = words[2]
                if integer(number, words[1]) != len(patterns) or kind not in ("flush", "capture", "reset", "readback"):
                    bad(number, f"expected pattern {len(patterns)} of kind flush, capture, reset or readback")
                if (kind == "readback") != (len(words) >= 4):
                    bad(number, "a readback pattern, and only one, names its macros")
                unknown = [name for name in words[3:] if name not in interface.macros]
                if unknown:
                    bad(number, f"{unknown[0]} is not a macro of the netlist")
                current = {"number": len(patterns), "kind": kind, "macro": words[3] if len(words) >= 4 else None,
                           "load": {}, "fill": {}, "unload": {}, "force": {}, "measure": {}, "pulses": [],
                           "line": number}
            else:
                bad(number, f"unexpected '{line[:60]}'")
            continue
        if keyword in ("load", "fill", "unload") and len(words) == 3:
            index = integer(number, words[1])
            allowed = "01X" if keyword == "unload" else "01"
            if index not in lengths or len(words[2]) != lengths[index] or set(words[2]) - set(allowed):
                bad(number, f"{keyword} {index} is not {lengths.get(index)} characters of {allowed}")
            if index in current[keyword]:
                bad(number, f"second {keyword} line of chain {index}")
            if keyword == "fill" and current["kind"] != "flush":
                bad(number, "only the flush has fill lines")
            if keyword == "unload" and current["pulses"] == [] and current["kind"] != "flush":
                bad(number, "unload before any pulse")
            current[keyword][index] = words[2]
        elif keyword == "force" and len(words) == 3:
            if words[1] not in interface.input_position or words[1] not in interface.forced_bits + list(resets):
                bad(number, f"{words[1]} cannot be forced")
            if words[2] not in ("0", "1") or (words[1] in resets and words[2] != "1"):
                bad(number, f"force {words[1]} {words[2]}")
            current["force"][words[1]] = words[2]
        elif keyword == "measure" and len(words) == 3:
            if current["kind"] == "readback":
                bad(number, "a readback pattern measures no output")
            if words[1] not in interface.measured_bits or words[2] not in ("0", "1", "X"):
                bad(number, f"measure {words[1]} {words[2]}")
            current["measure"][words[1]] = words[2]
        elif keyword == "pulse" and len(words) == 2:
            if words[1] not in clocks | resets or current["unload"]:
                bad(number, f"pulse {words[1]}")
            if current["kind"] == "readback" and words[1] != "core_clk":
                bad(number, f"a readback pattern pulses core_clk only, not {words[1]}")
            current["pulses"].append(words[1])
        elif keyword == "end" and len(words) == 1:
            kind = current["kind"]
            if set(current["load"]) != set(lengths) or set(current["unload"]) != set(lengths):
                bad(number, f"pattern {current['number']} lacks a load or unload line")
            if kind == "flush":
                if current["force"] or current["measure"] or current["pulses"]:
                    bad(number, f"flush pattern {current['number']} has forces, measures or pulses")
                if set(current["fill"]) != set(lengths):
                    bad(number, f"flush pattern {current['number']} lacks a fill line")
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
                if kind == "readback" and not 2 <= len(current["pulses"]) <= 4:
                    bad(number, f"readback pattern {current['number']} needs 2 to 4 pulses, it has {len(current['pulses'])}")
            patterns.append(current)
            current = None
        else:
            bad(number, f"unexpected '{line[:60]}'")
    if current is not None:
        fail("PATTERNS", f"{path}: pattern {current['number']} has no end")
    if not patterns or patterns[0]["kind"] != "flush" or any(pattern["kind"] == "flush" for pattern in patterns[1:]):
        fail("PATTERNS", f"{path}: pattern 0, and only pattern 0, must be the chain flush")
    return patterns, header["scan_in"]


# fixed set of patterns
def spread(items, count):
    # count items evenly spaced over the list, first and last included
    if count >= len(items):
        return list(items)
    if count <= 0:
        return []
    if count == 1:
        return [items[0]]
    return [items[(step * (len(items) - 1) + (count - 1) // 2) // (count - 1)] for step in range(count)]


def choose(patterns, readback_limit, others):
    # The flush, every readback pattern up to the limit and an even spread of
    # the capture and reset patterns. Past the limit, macros take turns in
    # the order they first appear, and each macro's share is spread over its
    # own patterns.
    by_macro = {}
    for pattern in patterns:
        if pattern["kind"] == "readback":
            by_macro.setdefault(pattern["macro"], []).append(pattern)
    share = {macro: 0 for macro in by_macro}
    left = readback_limit
    while left > 0 and any(share[macro] < len(items) for macro, items in by_macro.items()):
        for macro, items in by_macro.items():
            if left > 0 and share[macro] < len(items):
                share[macro] += 1
                left -= 1
    chosen = [patterns[0]]
    for macro, items in by_macro.items():
        chosen += spread(items, share[macro])
    chosen += spread([pattern for pattern in patterns if pattern["kind"] in ("capture", "reset")], others)
    return sorted(chosen, key=lambda pattern: pattern["number"])


# vectors of one job, a line a tester period
class Job:
    def __init__(self, description, interface, path, capture_scan_in):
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
        self.compared_by_pattern = {}
        pins = description["test_pins"]
        self.shift = ["0"] * len(interface.input_bits)
        for bit, value in (("scan_en", pins["scan_en"]["shift"]), ("test_mode", pins["test_mode"]["shift"]),
                           ("rst_n", 1), ("reg_rst_n", 1)):
            self.shift[interface.input_position[bit]] = str(value)
        self.capture_pins = {pin: str(pins[pin]["capture"]) for pin in ("scan_en", "test_mode")}
        self.capture_scan_in = capture_scan_in

    def emit(self, pulses, stimulus, expected=None, tag=None):
        pulse_bits = "".join("1" if name in pulses else "0" for name in self.interface.clock_ports)
        outputs = expected or ["x"] * len(self.interface.output_bits)
        count = sum(value != "x" for value in outputs)
        self.compared += count
        if tag is not None:
            self.compared_by_pattern[tag[0]] = self.compared_by_pattern.get(tag[0], 0) + count
        self.output.write(f"{pulse_bits} {''.join(stimulus)} {''.join(outputs)}\n")
        self.periods += 1
        self.tags.append(tag)

    def with_scan_in(self, stimulus, value):
        stimulus = list(stimulus)
        for pin in self.interface.scan_inputs:
            stimulus[self.interface.input_position[pin]] = value
        return stimulus

    def shift_phase(self, load, unload, after="0"):
        # The first tick has no pulse, so its strobe shows each chain's last
        # cell. A pulse takes the scan_in bit set in the tick before it, and
        # scan_in takes `after` once the last pulse has gone.
        every_clock = set(self.interface.clock_ports)
        for tick in range(self.longest + 1):
            stimulus = list(self.shift) if tick < self.longest else self.with_scan_in(self.shift, after)
            expected = None
            for chain, (into, out) in zip(self.chains, self.parities):
                position = self.longest - 1 - tick
                if load is not None and 0 <= position < chain["length"]:
                    value = int(load[chain["index"]][position]) ^ into[position]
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
        held = self.with_scan_in(self.shift, self.capture_scan_in)
        for pin, value in self.capture_pins.items():
            held[position[pin]] = value
        for bit, value in pattern["force"].items():
            held[position[bit]] = value
        self.emit((), held)
        if pattern["kind"] == "readback":
            self.emit((), held)
        else:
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
        self.emit((), self.with_scan_in(self.shift, self.capture_scan_in))

    def build(self, patterns):
        # The flush is loaded, then unloaded while its fill goes in, and the
        # next load compares nothing. Padding and the last unload shift in 0.
        self.output = open(self.path, "w")
        self.emit((), self.shift)
        self.emit((), self.shift)
        previous = None
        for pattern in patterns:
            if pattern["kind"] == "flush":
                self.shift_phase(pattern["load"], previous)
                self.shift_phase(pattern["fill"], pattern)
                previous = None
            else:
                self.shift_phase(pattern["load"], previous, self.capture_scan_in)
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


def split(patterns, size, processes):
    # chunks of at most `size` patterns, as many as a multiple of the process count
    count = -(-len(patterns) // size)
    count = min(len(patterns), -(-count // processes) * processes)
    first = 0
    chunks = []
    for index in range(count):
        last = first + (len(patterns) - first) // (count - index)
        chunks.append(patterns[first:last])
        first = last
    return chunks


def simulate(arguments):
    start = time.time()
    description = load_description(arguments.chains, "PATTERNS")
    interface = Interface(arguments.netlist, description)
    patterns, capture_scan_in = read_patterns(arguments.patterns, description, interface)
    if arguments.all:
        chosen = patterns
    else:
        chosen = choose(patterns, arguments.readback, arguments.others)
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    for name in os.listdir(out):
        if re.fullmatch(r"chunk\d+\.(vec|log)", name):
            os.remove(os.path.join(out, name))
    with open(os.path.join(out, "chosen.txt"), "w") as output:
        output.write("".join(f"{pattern['number']} {pattern['kind']} {pattern['macro'] or ''}".rstrip() + "\n"
                             for pattern in chosen))
    program = compile_bench(arguments.netlist, interface, cell_models(out), out)

    jobs = []
    for index, chunk in enumerate(split(chosen, arguments.chunk, arguments.jobs)):
        vectors = os.path.join(out, f"chunk{index}.vec")
        jobs.append((Job(description, interface, vectors, capture_scan_in).build(chunk),
                     (program, vectors, os.path.join(out, f"chunk{index}.log"))))
    run_jobs([run for _, run in jobs], arguments.jobs)

    failures = []
    compared = 0
    total = 0
    broken = []
    for job, (_, _, log) in jobs:
        mismatches, done = read_result(job, log)
        if mismatches is None:
            broken.append(f"{log} did not finish")
            continue
        compared += done[1]
        total += done[2]
        failures += mismatches
    minutes = (time.time() - start) / 60

    # what was simulated, by kind and by macro
    kinds = ("flush", "reset", "capture", "readback")
    counts = ", ".join(f"{kind} {sum(p['kind'] == kind for p in chosen)} of {sum(p['kind'] == kind for p in patterns)}"
                       for kind in kinds)
    print(f"patterns simulated: {counts}")
    macros = ", ".join(f"{macro} {sum(p['macro'] == macro for p in chosen)} of "
                       f"{sum(p['macro'] == macro for p in patterns)}" for macro in interface.macros)
    print(f"readback patterns simulated by macro: {macros}")
    by_pattern = {}
    for job, _ in jobs:
        by_pattern.update(job.compared_by_pattern)
    bits = ", ".join(f"{kind} {sum(by_pattern.get(p['number'], 0) for p in chosen if p['kind'] == kind)}"
                     for kind in kinds)
    print(f"bits compared by kind: {bits}")

    if broken:
        for text in broken:
            print(f"PATTERNS FAIL {text}")
        fail("PATTERNS", f"{len(broken)} of {len(jobs)} simulations did not finish")
    if failures:
        failures.sort()
        for _, text in failures[:20]:
            print(f"PATTERNS FAIL {text}")
        failed = sorted({number for number, _ in failures})
        fail("PATTERNS", f"{total} mismatched bits in {len(failed)} or more of {len(chosen)} patterns "
                         f"(first {failed[0]}), {compared} bits compared, {minutes:.1f} min")
    print(f"PATTERNS PASS {len(chosen)} of {len(patterns)} patterns of {description['design']}, "
          f"{compared} bits compared, {minutes:.1f} min on {min(arguments.jobs, len(jobs))} processes")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "table":
        write_table(sys.argv[2], sys.argv[3])
        sys.exit(0)
    parser = argparse.ArgumentParser(description="gate simulation of scan patterns")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("patterns")
    parser.add_argument("out")
    parser.add_argument("--all", action="store_true", help="every pattern of the file")
    parser.add_argument("--readback", type=int, default=256, help="readback patterns at most, spread over the macros")
    parser.add_argument("--others", type=int, default=64, help="capture and reset patterns, spread over the file")
    parser.add_argument("--chunk", type=int, default=16, help="patterns in one simulation at most")
    parser.add_argument("--jobs", type=int, default=7, help="simulations at a time")
    simulate(parser.parse_args())
