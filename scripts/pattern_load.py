import argparse
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pattern_sim  # noqa: E402


def fail(message):
    print(f"PARALLEL FAIL {message}")
    sys.exit(1)


def cells_of(description):
    return [(chain["index"], position, cell["instance"]) for chain in description["chains"]
            for position, cell in enumerate(chain["cells"])]


def write_cells(cells, interface, path):
    # A force on a cell's SCD pin would hold the whole net, the previous
    # cell's Q included, so the load forces the flop model's own data net
    # (the scan mux output) for the load pulse and releases it after.
    masters = {interface.instances[name] for _, _, name in cells}
    if any(not master.startswith("sg13g2_sdfrbpq_") for master in masters):
        fail(f"the parallel load knows only sg13g2_sdfrbpq cells, the chains hold {sorted(masters)}")
    data = [f"dut.{pattern_sim.verilog_name(name)}.int_fwire_d" for _, _, name in cells]
    lines = [f"localparam int CELLS = {len(cells)};", "", "logic [CELLS-1:0] load_bits;",
             "wire [CELLS-1:0] cell_q;", "", "task automatic apply_load;"]
    lines += [f"    force {net} = load_bits[{k}];" for k, net in enumerate(data)]
    lines += ["endtask", "", "task automatic release_load;"]
    lines += [f"    release {net};" for net in data]
    lines += ["endtask", ""]
    lines += [f"assign cell_q[{k}] = dut.{pattern_sim.verilog_name(name)}.Q;" for k, (_, _, name) in enumerate(cells)]
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


class LoadJob(pattern_sim.Job):
    # The capture periods are the serial bench's. The load is one shift pulse
    # with every scan data pin forced, and the unload reads every Q.
    def __init__(self, description, interface, path, capture_scan_in, cells):
        super().__init__(description, interface, path, capture_scan_in)
        self.cells = cells
        self.kinds = []

    def emit(self, pulses, stimulus, expected=None, tag=None):
        self.output.write("V ")
        self.kinds.append("V")
        super().emit(pulses, stimulus, expected, tag)

    def state(self, pattern, key):
        text = "".join(pattern[key][chain][position] for chain, position, _ in self.cells)
        return text[::-1].replace("X", "x")

    def build(self, patterns):
        self.output = open(self.path, "w")
        every_clock = set(self.interface.clock_ports)
        self.emit((), self.shift)
        for pattern in patterns:
            self.output.write(f"L {self.state(pattern, 'load')}\n")
            self.kinds.append("L")
            self.tags.append(None)
            self.periods += 1
            self.emit((), self.shift)
            self.emit(every_clock, self.shift)
            self.output.write("R\n")
            self.kinds.append("R")
            self.tags.append(None)
            self.periods += 1
            self.capture(pattern)
            expected = self.state(pattern, "unload")
            self.compared += sum(value != "x" for value in expected)
            self.output.write(f"S {expected}\n")
            self.kinds.append("S")
            self.tags.append((pattern["number"], "state", 0))
            self.periods += 1
        self.output.close()
        return self

    def explain(self, line, bit):
        if self.kinds[line - 1] == "S":
            number = self.tags[line - 1][0]
            chain, position, name = self.cells[bit]
            return number, f"pattern {number} chain {chain} cell {position} ({name})"
        return super().explain(line, bit)


def simulate(arguments):
    start = time.time()
    description = pattern_sim.load_description(arguments.chains, "PARALLEL")
    interface = pattern_sim.Interface(arguments.netlist, description)
    patterns, capture_scan_in = pattern_sim.read_patterns(arguments.patterns, description, interface)
    chosen = [pattern for pattern in patterns if pattern["kind"] != "flush"]
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    cells = cells_of(description)
    write_cells(cells, interface, os.path.join(out, "pattern_cells.svh"))
    interface.write_include(os.path.join(out, "pattern_ports.svh"))
    program = os.path.join(out, "pattern_load.vvp")
    result = subprocess.run(["iverilog", "-g2012", "-I", out, "-o", program, "-s", "pattern_load_tb",
                             "tests/pattern_load_tb.sv", arguments.netlist] + pattern_sim.cell_models(out),
                            capture_output=True, text=True)
    with open(os.path.join(out, "compile.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"{arguments.netlist} does not compile with the parallel-load bench, see {out}/compile.log")

    size = max(1, -(-len(chosen) // arguments.jobs))
    chunks = [chosen[first:first + size] for first in range(0, len(chosen), size)]
    runs = []
    for index, chunk in enumerate(chunks):
        vectors = os.path.join(out, f"load{index}.vec")
        log = os.path.join(out, f"load{index}.log")
        job = LoadJob(description, interface, vectors, capture_scan_in, cells).build(chunk)
        process = subprocess.Popen(["vvp", "-n", program, f"+vectors={vectors}"], stdout=open(log, "w"),
                                   stderr=subprocess.STDOUT)
        runs.append((process, job, log))
    for process, _, _ in runs:
        process.wait()

    failures, broken, compared, total = [], [], 0, 0
    for _, job, log in runs:
        mismatches, done = pattern_sim.read_result(job, log)
        if mismatches is None:
            broken.append(log)
            continue
        compared += done[1]
        total += done[2]
        failures += mismatches
    minutes = (time.time() - start) / 60
    for log in broken:
        print(f"PARALLEL FAIL {log} did not finish")
    if broken:
        fail(f"{len(broken)} of {len(runs)} simulations did not finish")
    if failures:
        failures.sort()
        for _, text in failures[:20]:
            print(f"PARALLEL FAIL {text}")
        failed = sorted({number for number, _ in failures})
        fail(f"{total} mismatched bits in {len(failed)} patterns (first {failed[0]}), {compared} bits compared")
    kinds = {}
    for pattern in chosen:
        kinds[pattern["kind"]] = kinds.get(pattern["kind"], 0) + 1
    counts = ", ".join(f"{kind} {number}" for kind, number in sorted(kinds.items()))
    print(f"PARALLEL PASS {len(chosen)} of {len(patterns)} patterns of {description['design']} ({counts}), "
          f"{compared} bits compared, {minutes:.1f} min on {len(runs)} processes")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="gate simulation of every pattern with a parallel load and unload")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("patterns")
    parser.add_argument("out")
    parser.add_argument("--jobs", type=int, default=6)
    simulate(parser.parse_args())
