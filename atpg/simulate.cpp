#include "simulate.h"

#include "readback.h"

#include <algorithm>
#include <atomic>
#include <thread>

namespace {

const Word unknown{0, 0};

inline Word force(Word w, uint64_t zeros, uint64_t ones) {
    w.one = (w.one & ~zeros) | ones;
    w.zero = (w.zero & ~ones) | zeros;
    return w;
}

inline Word flopOutput(const Cell& cell, Word state) { return cell.outputInverted ? wordNot(state) : state; }

}  // namespace

Word flopClear(const Cell& cell, const Word* pins, Word state) {
    if (!cell.clear.empty()) state = wordMux(runProgram(cell.clear, pins), state, wordOf(0));
    if (!cell.preset.empty()) state = wordMux(runProgram(cell.preset, pins), state, wordOf(1));
    return state;
}

Word flopNext(const Cell& cell, const Word* pins, Word clock0, Word clock1, Word state) {
    Word edge{clock0.zero & clock1.one, clock0.one | clock1.zero};
    Word captured = wordMux(edge, state, runProgram(cell.nextState, pins));
    return flopClear(cell, pins, captured);
}

// shift-sensitive nets: everything that reaches a scan data, scan enable,
// clock or asynchronous pin of a flop, a clock gate's clock or test pin, or a
// scan output
std::vector<char> shiftSensitiveNets(const Circuit& circuit) {
    std::vector<char> mark(circuit.nets.size(), 0);
    std::vector<int> stack;
    auto programPins = [](const Program& program, std::vector<int>& pins) {
        for (const Step& step : program)
            if (step.op == Op::Input) pins.push_back(step.input);
    };
    for (int f : circuit.flops) {
        const Element& element = circuit.elements[f];
        const Cell& cell = *element.cell;
        std::vector<int> pins{cell.clockPin};
        if (cell.scanDataPin >= 0) pins.push_back(cell.scanDataPin);
        if (cell.scanEnablePin >= 0) pins.push_back(cell.scanEnablePin);
        programPins(cell.clear, pins);
        programPins(cell.preset, pins);
        for (int pin : pins) stack.push_back(element.in[pin]);
    }
    for (int g : circuit.clockGates) {
        const Element& element = circuit.elements[g];
        stack.push_back(element.in[element.cell->clockPin]);
        if (element.cell->testPin >= 0) stack.push_back(element.in[element.cell->testPin]);
    }
    for (int p : circuit.scanOutPorts) stack.push_back(circuit.ports[p].net);
    while (!stack.empty()) {
        int net = stack.back();
        stack.pop_back();
        if (net < 0 || mark[net]) continue;
        mark[net] = 1;
        int driver = circuit.nets[net].driver;
        if (driver < 0) continue;
        const Element& element = circuit.elements[driver];
        if (element.kind == Kind::Gate) {
            for (int input : element.in) stack.push_back(input);
        } else if (element.kind == Kind::ClockGate) {
            stack.push_back(element.in[element.cell->clockPin]);
            if (element.cell->testPin >= 0) stack.push_back(element.in[element.cell->testPin]);
        }
    }
    return mark;
}

bool shiftSensitiveFault(const Circuit& circuit, const Fault& fault, const std::vector<char>& sensitive) {
    if (fault.port >= 0) return circuit.ports[fault.port].name.rfind("scan_out[", 0) == 0;
    if (fault.net >= 0) return sensitive[fault.net];
    if (fault.element < 0) return false;
    const Element& element = circuit.elements[fault.element];
    const Cell& cell = *element.cell;
    if (element.kind == Kind::Flop) {
        if (fault.pin == cell.clockPin || fault.pin == cell.scanDataPin || fault.pin == cell.scanEnablePin) return true;
        for (const Step& step : cell.clear)
            if (step.op == Op::Input && step.input == fault.pin) return true;
        for (const Step& step : cell.preset)
            if (step.op == Op::Input && step.input == fault.pin) return true;
        return false;
    }
    if (element.kind == Kind::ClockGate) return fault.pin == cell.clockPin || fault.pin == cell.testPin;
    if (element.kind == Kind::Gate) return element.out[0] >= 0 && sensitive[element.out[0]];
    return false;
}

std::vector<char> crossClockFlops(const Circuit& circuit) {
    std::vector<char> crossing(circuit.flops.size(), 0);
    std::vector<int> seen(circuit.nets.size(), -1);
    for (size_t f = 0; f < circuit.flops.size(); ++f) {
        const Element& element = circuit.elements[circuit.flops[f]];
        const Cell& cell = *element.cell;
        const std::string& clock = circuit.chains[circuit.chainOf[f]].clock;
        std::vector<int> stack;
        for (const Step& step : cell.nextState) {
            int pin = step.input;
            if (step.op != Op::Input || pin == cell.clockPin || pin == cell.scanDataPin || pin == cell.scanEnablePin) continue;
            stack.push_back(element.in[pin]);
        }
        while (!stack.empty() && !crossing[f]) {
            int net = stack.back();
            stack.pop_back();
            if (net < 0 || seen[net] == static_cast<int>(f)) continue;
            seen[net] = static_cast<int>(f);
            int driver = circuit.nets[net].driver;
            if (driver < 0) continue;
            const Element& source = circuit.elements[driver];
            if (source.kind == Kind::Gate) {
                for (int input : source.in) stack.push_back(input);
            } else if (source.kind == Kind::Flop) {
                int g = circuit.flopOf[driver];
                if (circuit.chains[circuit.chainOf[g]].clock != clock) crossing[f] = 1;
            }
        }
    }
    return crossing;
}

struct Simulator::Workspace {
    std::vector<Word> value, value1, state, latch;
    std::vector<uint32_t> stamp, stamp1, stateStamp, latchStamp, queued, flopStamp;
    std::vector<std::vector<int>> buckets, clockBuckets;
    std::vector<int> touchedFlops, touchedOutputs, changedNets;
    uint32_t current = 0;
};

Simulator::Simulator(const Circuit& c) : circuit(c) {
    measuredNet.assign(circuit.nets.size(), 0);
    for (int p : circuit.measuredOutputs) measuredNet[circuit.ports[p].net] = 1;
    clockGateIndex.assign(circuit.elements.size(), -1);
    for (size_t i = 0; i < circuit.clockGates.size(); ++i) clockGateIndex[circuit.clockGates[i]] = static_cast<int>(i);
}

Simulator::~Simulator() = default;

void Simulator::reserve(int threads) {
    int maxLevel = 0;
    for (auto& element : circuit.elements) maxLevel = std::max(maxLevel, element.level);
    while (static_cast<int>(workspaces_.size()) < threads) {
        auto space = std::make_unique<Workspace>();
        size_t nets = circuit.nets.size();
        space->value.resize(nets);
        space->value1.resize(nets);
        space->stamp.assign(nets, 0);
        space->stamp1.assign(nets, 0);
        space->state.resize(circuit.flops.size());
        space->stateStamp.assign(circuit.flops.size(), 0);
        space->flopStamp.assign(circuit.flops.size(), 0);
        space->latch.resize(circuit.clockGates.size());
        space->latchStamp.assign(circuit.clockGates.size(), 0);
        space->queued.assign(circuit.elements.size() * 2, 0);
        space->buckets.resize(maxLevel + 2);
        space->clockBuckets.resize(maxLevel + 2);
        workspaces_.push_back(std::move(space));
    }
}

void Simulator::evaluate(Frame& frame, const std::vector<Word>& portValues, Word core1, Word reg1) const {
    const size_t netCount = circuit.nets.size();
    frame.value.assign(netCount, unknown);
    frame.latch.assign(circuit.clockGates.size(), unknown);
    for (size_t p = 0; p < circuit.ports.size(); ++p)
        if (circuit.ports[p].input) frame.value[circuit.ports[p].net] = portValues[p];
    for (size_t n = 0; n < netCount; ++n)
        if (circuit.nets[n].constant >= 0) frame.value[n] = wordOf(circuit.nets[n].constant);
    for (auto& element : circuit.elements)
        if (element.kind == Kind::Tie && element.out[0] >= 0) frame.value[element.out[0]] = wordOf(element.cell->constant);
    frame.q = frame.loaded;

    Word pins[64];
    for (int round = 0;; ++round) {
        for (size_t f = 0; f < circuit.flops.size(); ++f) {
            const Element& element = circuit.elements[circuit.flops[f]];
            if (element.out[0] >= 0) frame.value[element.out[0]] = flopOutput(*element.cell, frame.q[f]);
        }
        for (int e : circuit.order) {
            const Element& element = circuit.elements[e];
            for (size_t i = 0; i < element.in.size(); ++i)
                pins[i] = element.in[i] < 0 ? unknown : frame.value[element.in[i]];
            Word out;
            if (element.kind == Kind::Gate) {
                out = runProgram(element.cell->function, pins);
            } else {
                const Cell& cell = *element.cell;
                Word enable = pins[cell.enablePin];
                if (cell.testPin >= 0) enable = wordOr(enable, pins[cell.testPin]);
                Word latch = wordMux(pins[cell.clockPin], enable, unknown);
                frame.latch[clockGateIndex[e]] = latch;
                out = wordAnd(pins[cell.clockPin], latch);
            }
            if (element.out[0] >= 0) frame.value[element.out[0]] = out;
        }
        bool changed = false;
        for (size_t f = 0; f < circuit.flops.size(); ++f) {
            const Element& element = circuit.elements[circuit.flops[f]];
            for (size_t i = 0; i < element.in.size(); ++i)
                pins[i] = element.in[i] < 0 ? unknown : frame.value[element.in[i]];
            Word q = flopClear(*element.cell, pins, frame.loaded[f]);
            if (!wordSame(q, frame.q[f])) {
                frame.q[f] = q;
                changed = true;
            }
        }
        if (!changed) break;
        if (round > 8) throw Failure("asynchronous clears do not settle in a frame");
    }

    if (frame.pulse) {
        frame.clock1 = frame.value;
        frame.clock1[circuit.ports[circuit.portCoreClock].net] = core1;
        frame.clock1[circuit.ports[circuit.portRegClock].net] = reg1;
        for (int e : circuit.clockOrder) {
            const Element& element = circuit.elements[e];
            for (size_t i = 0; i < element.in.size(); ++i)
                pins[i] = element.in[i] < 0 ? unknown : frame.clock1[element.in[i]];
            Word out;
            if (element.kind == Kind::Gate) out = runProgram(element.cell->function, pins);
            else out = wordAnd(pins[element.cell->clockPin], frame.latch[clockGateIndex[e]]);
            if (element.out[0] >= 0) frame.clock1[element.out[0]] = out;
        }
    }
    frame.next.resize(circuit.flops.size());
    for (size_t f = 0; f < circuit.flops.size(); ++f) {
        const Element& element = circuit.elements[circuit.flops[f]];
        for (size_t i = 0; i < element.in.size(); ++i)
            pins[i] = element.in[i] < 0 ? unknown : frame.value[element.in[i]];
        int clockNet = element.in[element.cell->clockPin];
        Word clock0 = clockNet < 0 ? unknown : frame.value[clockNet];
        Word clock1 = clockNet < 0 ? unknown : (frame.pulse ? frame.clock1[clockNet] : clock0);
        frame.next[f] = flopNext(*element.cell, pins, clock0, clock1, frame.q[f]);
    }
}

void Simulator::good(const std::vector<const Pattern*>& patterns, Block& block) const {
    if (patterns.empty() || patterns.size() > 64) throw Failure("a block holds 1 to 64 patterns");
    block.kind = patterns[0]->kind;
    block.lanes = patterns.size() == 64 ? ~0ull : ((1ull << patterns.size()) - 1);
    std::vector<Word> ports(circuit.ports.size(), wordOf(0));
    ports[circuit.portTestMode] = wordOf(1);
    ports[circuit.portCoreReset] = wordOf(1);
    ports[circuit.portRegReset] = wordOf(1);
    for (int p : circuit.scanInPorts) ports[p] = wordOf(kScanInCapture);
    for (size_t i = 0; i < circuit.dataInputs.size(); ++i) {
        Word w;
        for (size_t lane = 0; lane < patterns.size(); ++lane) {
            if (patterns[lane]->force[i]) w.one |= 1ull << lane;
            else w.zero |= 1ull << lane;
        }
        int p = circuit.dataInputs[i];
        if (p == circuit.portCoreReset || p == circuit.portRegReset) continue;
        ports[p] = w;
    }
    Frame& frame = block.measure;
    frame.loaded.assign(circuit.flops.size(), Word{});
    for (size_t f = 0; f < circuit.flops.size(); ++f) {
        const Cell& cell = *circuit.elements[circuit.flops[f]].cell;
        Word w;
        for (size_t lane = 0; lane < patterns.size(); ++lane) {
            bool bit = patterns[lane]->load[f] ^ cell.outputInverted;
            if (bit) w.one |= 1ull << lane;
            else w.zero |= 1ull << lane;
        }
        frame.loaded[f] = w;
    }
    Word core1 = wordOf(0), reg1 = wordOf(0);
    uint64_t first = 0;
    for (size_t lane = 0; lane < patterns.size(); ++lane)
        if (patterns[lane]->pulse == 0) first |= 1ull << lane;
    if (block.kind == PatternKind::Capture) {
        frame.pulse = true;
        core1 = Word{first, ~first};
        reg1 = Word{~first, first};
        evaluate(frame, ports, core1, reg1);
    } else {
        frame.pulse = false;
        evaluate(frame, ports, core1, reg1);
        block.reset.loaded = frame.loaded;
        block.reset.pulse = false;
        ports[circuit.portCoreReset] = Word{~first, first};
        ports[circuit.portRegReset] = Word{first, ~first};
        evaluate(block.reset, ports, core1, reg1);
    }
}

uint64_t Simulator::detect(const Block& block, const Fault& fault, int thread) const {
    Workspace& space = *workspaces_[thread];
    uint64_t seen;
    if (block.kind == PatternKind::Capture) {
        seen = differ(block.measure, fault, space, true, true);
    } else {
        seen = differ(block.measure, fault, space, true, false);
        if ((seen & block.lanes) != block.lanes) seen |= differ(block.reset, fault, space, false, true);
    }
    return seen & block.lanes;
}

uint64_t Simulator::differ(const Frame& frame, const Fault& fault, Workspace& space, bool observeOutputs,
                           bool observeNext) const {
    uint32_t stamp = ++space.current;
    space.touchedFlops.clear();
    space.touchedOutputs.clear();
    space.changedNets.clear();
    const Word stuck = wordOf(fault.value);
    const int forcedNet = fault.net;
    int low = 1 << 30, high = 0;

    auto get = [&](int net) -> Word {
        if (net < 0) return unknown;
        return space.stamp[net] == stamp ? space.value[net] : frame.value[net];
    };
    auto touchFlop = [&](int element) {
        int f = circuit.flopOf[element];
        if (space.flopStamp[f] != stamp) {
            space.flopStamp[f] = stamp;
            space.touchedFlops.push_back(f);
        }
    };
    auto schedule = [&](int element) {
        const Element& target = circuit.elements[element];
        if (target.kind == Kind::Flop) {
            touchFlop(element);
        } else if (target.kind == Kind::Gate || target.kind == Kind::ClockGate) {
            if (space.queued[element] == stamp) return;
            space.queued[element] = stamp;
            space.buckets[target.level].push_back(element);
            low = std::min(low, target.level);
            high = std::max(high, target.level);
        }
    };
    auto spread = [&](int net) {
        space.changedNets.push_back(net);
        for (const Load& load : circuit.nets[net].loads) {
            if (load.element < 0) space.touchedOutputs.push_back(net);
            else schedule(load.element);
        }
    };
    auto setNet = [&](int net, Word w) {
        if (net < 0 || net == forcedNet) return;
        if (space.stamp[net] == stamp) {
            if (wordSame(space.value[net], w)) return;
        } else if (wordSame(frame.value[net], w)) {
            return;
        }
        space.stamp[net] = stamp;
        space.value[net] = w;
        spread(net);
    };
    Word pins[64];
    auto gather = [&](int element, auto&& reader) {
        const Element& e = circuit.elements[element];
        for (size_t i = 0; i < e.in.size(); ++i) pins[i] = reader(e.in[i]);
        if (element == fault.element) pins[fault.pin] = stuck;
    };

    // inject
    if (fault.port >= 0) {
        int net = circuit.ports[fault.port].net;
        if (!observeOutputs) return 0;
        return wordDiffers(frame.value[net], stuck);
    }
    if (forcedNet >= 0) {
        space.stamp[forcedNet] = stamp;
        space.value[forcedNet] = stuck;
        if (!wordSame(frame.value[forcedNet], stuck)) spread(forcedNet);
    } else if (fault.element >= 0) {
        const Element& element = circuit.elements[fault.element];
        if (element.kind == Kind::Macro || element.kind == Kind::Sink) return 0;
        schedule(fault.element);
    }

    // clocks low
    auto run = [&]() {
        for (int level = low; level <= high; ++level) {
            auto& bucket = space.buckets[level];
            for (size_t k = 0; k < bucket.size(); ++k) {
                int e = bucket[k];
                const Element& element = circuit.elements[e];
                gather(e, get);
                Word out;
                if (element.kind == Kind::Gate) {
                    out = runProgram(element.cell->function, pins);
                } else {
                    const Cell& cell = *element.cell;
                    Word enable = pins[cell.enablePin];
                    if (cell.testPin >= 0) enable = wordOr(enable, pins[cell.testPin]);
                    Word latch = wordMux(pins[cell.clockPin], enable, unknown);
                    int index = clockGateIndex[e];
                    space.latch[index] = latch;
                    space.latchStamp[index] = stamp;
                    out = wordAnd(pins[cell.clockPin], latch);
                }
                setNet(element.out[0], out);
            }
            bucket.clear();
        }
        low = 1 << 30;
        high = 0;
    };
    run();

    // asynchronous clears inside the frame
    for (int round = 0; round < 6; ++round) {
        bool changed = false;
        for (size_t k = 0; k < space.touchedFlops.size(); ++k) {
            int f = space.touchedFlops[k];
            int e = circuit.flops[f];
            const Element& element = circuit.elements[e];
            if (element.cell->clear.empty() && element.cell->preset.empty()) continue;
            gather(e, get);
            Word q = flopClear(*element.cell, pins, frame.loaded[f]);
            Word current = space.stateStamp[f] == stamp ? space.state[f] : frame.q[f];
            if (wordSame(q, current)) continue;
            space.state[f] = q;
            space.stateStamp[f] = stamp;
            setNet(element.out[0], flopOutput(*element.cell, q));
            changed = true;
        }
        if (!changed) break;
        run();
    }

    uint64_t seen = 0;
    if (observeOutputs) {
        for (int net : space.touchedOutputs) {
            if (measuredNet[net]) seen |= wordDiffers(frame.value[net], get(net));
        }
    }
    if (!observeNext) return seen;

    // the pulse, through the clock network
    auto get1 = [&](int net) -> Word {
        if (net < 0) return unknown;
        if (!circuit.inClockNetwork[net]) return get(net);
        if (net == forcedNet) return stuck;
        return space.stamp1[net] == stamp ? space.value1[net] : frame.clock1[net];
    };
    if (frame.pulse) {
        int low1 = 1 << 30, high1 = 0;
        auto schedule1 = [&](int element) {
            const Element& target = circuit.elements[element];
            if (target.kind == Kind::Flop) {
                touchFlop(element);
                return;
            }
            if (target.kind != Kind::Gate && target.kind != Kind::ClockGate) return;
            size_t slot = circuit.elements.size() + element;
            if (space.queued[slot] == stamp) return;
            space.queued[slot] = stamp;
            space.clockBuckets[target.level].push_back(element);
            low1 = std::min(low1, target.level);
            high1 = std::max(high1, target.level);
        };
        std::vector<int>& changed = space.changedNets;
        for (size_t k = 0; k < changed.size(); ++k) {
            int net = changed[k];
            for (const Load& load : circuit.nets[net].loads) {
                if (load.element < 0) continue;
                const Element& target = circuit.elements[load.element];
                if (target.kind == Kind::Flop) continue;
                if (!target.out.empty() && target.out[0] >= 0 && circuit.inClockNetwork[target.out[0]])
                    schedule1(load.element);
            }
        }
        if (forcedNet >= 0 && circuit.inClockNetwork[forcedNet])
            for (const Load& load : circuit.nets[forcedNet].loads)
                if (load.element >= 0) schedule1(load.element);
        if (fault.element >= 0) {
            const Element& element = circuit.elements[fault.element];
            if (element.kind != Kind::Flop && element.out[0] >= 0 && circuit.inClockNetwork[element.out[0]])
                schedule1(fault.element);
        }
        for (int level = low1; level <= high1; ++level) {
            auto& bucket = space.clockBuckets[level];
            for (size_t k = 0; k < bucket.size(); ++k) {
                int e = bucket[k];
                const Element& element = circuit.elements[e];
                gather(e, get1);
                Word out;
                if (element.kind == Kind::Gate) {
                    out = runProgram(element.cell->function, pins);
                } else {
                    int index = clockGateIndex[e];
                    Word latch = space.latchStamp[index] == stamp ? space.latch[index] : frame.latch[index];
                    out = wordAnd(pins[element.cell->clockPin], latch);
                }
                int net = element.out[0];
                if (net < 0 || net == forcedNet) continue;
                Word before = space.stamp1[net] == stamp ? space.value1[net] : frame.clock1[net];
                if (wordSame(before, out)) continue;
                space.stamp1[net] = stamp;
                space.value1[net] = out;
                for (const Load& load : circuit.nets[net].loads)
                    if (load.element >= 0) schedule1(load.element);
            }
            bucket.clear();
        }
    }

    for (int f : space.touchedFlops) {
        int e = circuit.flops[f];
        const Element& element = circuit.elements[e];
        gather(e, get);
        int clockPin = element.cell->clockPin;
        Word clock0 = pins[clockPin];
        Word clock1 = clock0;
        if (frame.pulse) {
            clock1 = get1(element.in[clockPin]);
            if (e == fault.element && fault.pin == clockPin) clock1 = stuck;
        }
        Word state = space.stateStamp[f] == stamp ? space.state[f] : frame.q[f];
        Word next = flopNext(*element.cell, pins, clock0, clock1, state);
        seen |= wordDiffers(frame.next[f], next);
    }
    return seen;
}

// chain flush

namespace {

inline uint8_t codeOf(Word w) { return (w.one & 1) ? 1 : (w.zero & 1) ? 0 : 2; }
inline Word wordOfCode(uint8_t code) { return code == 2 ? Word{} : wordOf(code); }

// the good machine in shift mode, every lane alike, kept cycle by cycle
struct GoodTrace {
    int cycles = 0;
    size_t nets = 0, flops = 0, gates = 0, clockNets = 0;
    std::vector<uint8_t> net;      // clocks low, settled
    std::vector<uint8_t> clock1;   // clock network during the pulse
    std::vector<uint8_t> state;    // flop state at the start of each cycle, one row more
    std::vector<uint8_t> latch;    // clock gate latches after the settle
    std::vector<Word> strobe;      // scan outputs
    std::vector<int> clockNetIndex;
};

void traceGood(const Circuit& circuit, const std::vector<std::vector<Word>>& portsAt, GoodTrace& trace) {
    trace.cycles = static_cast<int>(portsAt.size());
    trace.nets = circuit.nets.size();
    trace.flops = circuit.flops.size();
    trace.gates = circuit.clockGates.size();
    trace.clockNetIndex.assign(trace.nets, -1);
    for (size_t n = 0; n < trace.nets; ++n)
        if (circuit.inClockNetwork[n]) trace.clockNetIndex[n] = static_cast<int>(trace.clockNets++);
    trace.net.resize(trace.cycles * trace.nets);
    trace.clock1.resize(trace.cycles * trace.clockNets);
    trace.state.resize((trace.cycles + 1) * trace.flops);
    trace.latch.resize(trace.cycles * trace.gates);
    trace.strobe.resize(trace.cycles * circuit.chains.size());

    std::vector<int> gateIndex(circuit.elements.size(), -1);
    for (size_t i = 0; i < circuit.clockGates.size(); ++i) gateIndex[circuit.clockGates[i]] = static_cast<int>(i);
    std::vector<Word> value(trace.nets), state(trace.flops), latch(trace.gates);
    for (size_t n = 0; n < trace.nets; ++n)
        if (circuit.nets[n].constant >= 0) value[n] = wordOf(circuit.nets[n].constant);
    for (auto& element : circuit.elements)
        if (element.kind == Kind::Tie && element.out[0] >= 0) value[element.out[0]] = wordOf(element.cell->constant);
    Word pins[64];
    auto gather = [&](const Element& element) {
        for (size_t i = 0; i < element.in.size(); ++i) pins[i] = element.in[i] < 0 ? Word{} : value[element.in[i]];
    };
    std::vector<int> scanOut;
    for (auto& chain : circuit.chains) scanOut.push_back(circuit.ports[circuit.portIndex(chain.scanOut)].net);
    std::vector<Word> settled;
    for (int t = 0; t < trace.cycles; ++t) {
        for (size_t f = 0; f < trace.flops; ++f) trace.state[t * trace.flops + f] = codeOf(state[f]);
        for (size_t p = 0; p < circuit.ports.size(); ++p)
            if (circuit.ports[p].input) value[circuit.ports[p].net] = portsAt[t][p];
        for (int round = 0;; ++round) {
            for (size_t f = 0; f < trace.flops; ++f) {
                const Element& element = circuit.elements[circuit.flops[f]];
                if (element.out[0] >= 0) value[element.out[0]] = flopOutput(*element.cell, state[f]);
            }
            for (int e : circuit.order) {
                const Element& element = circuit.elements[e];
                gather(element);
                Word out;
                if (element.kind == Kind::Gate) {
                    out = runProgram(element.cell->function, pins);
                } else {
                    const Cell& cell = *element.cell;
                    Word enable = pins[cell.enablePin];
                    if (cell.testPin >= 0) enable = wordOr(enable, pins[cell.testPin]);
                    Word& held = latch[gateIndex[e]];
                    held = wordMux(pins[cell.clockPin], enable, held);
                    out = wordAnd(pins[cell.clockPin], held);
                }
                if (element.out[0] >= 0) value[element.out[0]] = out;
            }
            bool changed = false;
            for (size_t f = 0; f < trace.flops; ++f) {
                const Element& element = circuit.elements[circuit.flops[f]];
                gather(element);
                Word q = flopClear(*element.cell, pins, state[f]);
                if (!wordSame(q, state[f])) {
                    state[f] = q;
                    changed = true;
                }
            }
            if (!changed) break;
            if (round > 8) throw Failure("asynchronous clears do not settle while shifting");
        }
        for (size_t n = 0; n < trace.nets; ++n) trace.net[t * trace.nets + n] = codeOf(value[n]);
        for (size_t g = 0; g < trace.gates; ++g) trace.latch[t * trace.gates + g] = codeOf(latch[g]);
        for (size_t c = 0; c < scanOut.size(); ++c) trace.strobe[t * scanOut.size() + c] = value[scanOut[c]];
        settled = value;
        value[circuit.ports[circuit.portCoreClock].net] = wordOf(1);
        value[circuit.ports[circuit.portRegClock].net] = wordOf(1);
        for (int e : circuit.clockOrder) {
            const Element& element = circuit.elements[e];
            gather(element);
            Word out;
            if (element.kind == Kind::Gate) out = runProgram(element.cell->function, pins);
            else out = wordAnd(pins[element.cell->clockPin], latch[gateIndex[e]]);
            if (element.out[0] >= 0) value[element.out[0]] = out;
        }
        for (size_t n = 0; n < trace.nets; ++n)
            if (trace.clockNetIndex[n] >= 0) trace.clock1[t * trace.clockNets + trace.clockNetIndex[n]] = codeOf(value[n]);
        for (size_t f = 0; f < trace.flops; ++f) {
            const Element& element = circuit.elements[circuit.flops[f]];
            int clockNet = element.in[element.cell->clockPin];
            Word clock1 = clockNet < 0 ? Word{} : value[clockNet];
            for (size_t i = 0; i < element.in.size(); ++i)
                pins[i] = element.in[i] < 0 ? Word{} : settled[element.in[i]];
            state[f] = flopNext(*element.cell, pins, pins[element.cell->clockPin], clock1, state[f]);
        }
        value = settled;
    }
    for (size_t f = 0; f < trace.flops; ++f) trace.state[trace.cycles * trace.flops + f] = codeOf(state[f]);
}

// a group of up to 64 faulty machines, evaluated only where they differ from the trace
class DifferenceMachine {
public:
    DifferenceMachine(const Circuit& circuit, const GoodTrace& trace, const std::vector<char>& crossing)
        : circuit_(circuit), trace_(trace), crossing_(crossing) {
        size_t nets = circuit.nets.size();
        stemZero_.assign(nets, 0);
        stemOne_.assign(nets, 0);
        branchStart_.assign(circuit.elements.size(), -1);
        value_.resize(nets);
        value1_.resize(nets);
        stamp_.assign(nets, 0);
        stamp1_.assign(nets, 0);
        queued_.assign(circuit.elements.size() * 2, 0);
        flopStamp_.assign(circuit.flops.size(), 0);
        qStamp_.assign(circuit.flops.size(), 0);
        q_.resize(circuit.flops.size());
        state_.resize(circuit.flops.size());
        stateDiffers_.assign(circuit.flops.size(), 0);
        latchNow_.resize(circuit.clockGates.size());
        latchStamp_.assign(circuit.clockGates.size(), 0);
        latch_.resize(circuit.clockGates.size());
        latchDiffers_.assign(circuit.clockGates.size(), 0);
        gateIndex_.assign(circuit.elements.size(), -1);
        for (size_t i = 0; i < circuit.clockGates.size(); ++i) gateIndex_[circuit.clockGates[i]] = static_cast<int>(i);
        inClockOrder_.assign(circuit.elements.size(), 0);
        for (int e : circuit.clockOrder) inClockOrder_[e] = 1;
        int maxLevel = 0;
        for (auto& element : circuit.elements) maxLevel = std::max(maxLevel, element.level);
        buckets_.resize(maxLevel + 2);
        clockBuckets_.resize(maxLevel + 2);
        for (auto& chain : circuit.chains) scanOut_.push_back(circuit.portIndex(chain.scanOut));
    }

    std::vector<char> active;   // per element

    void load(const std::vector<Fault>& faults, const std::vector<int>& group) {
        for (int net : stemNets_) stemZero_[net] = stemOne_[net] = 0;
        stemNets_.clear();
        for (int e : branchElements_) branchStart_[e] = -1;
        branchElements_.clear();
        branches_.clear();
        outputForces_.clear();
        for (size_t lane = 0; lane < group.size(); ++lane) {
            const Fault& fault = faults[group[lane]];
            uint64_t bit = 1ull << lane;
            uint64_t zeros = fault.value ? 0 : bit, ones = fault.value ? bit : 0;
            if (fault.port >= 0) {
                outputForces_.push_back({fault.port, zeros, ones});
            } else if (fault.net >= 0) {
                if (!stemZero_[fault.net] && !stemOne_[fault.net]) stemNets_.push_back(fault.net);
                stemZero_[fault.net] |= zeros;
                stemOne_[fault.net] |= ones;
            } else if (fault.element >= 0) {
                if (branchStart_[fault.element] < 0) branchElements_.push_back(fault.element);
                branches_.push_back({fault.pin, zeros, ones, branchStart_[fault.element]});
                branchStart_[fault.element] = static_cast<int>(branches_.size()) - 1;
            }
        }
    }

    // returns the lanes whose unload differs from the good machine's; the
    // starting states: unknown like the good machine, except the listed flops in the listed lanes
    uint64_t run(const std::vector<std::pair<int, uint64_t>>& preset,
                 const std::vector<std::pair<int, uint64_t>>& presetLatches, int initial, int unloadFrom, uint64_t lanes) {
        diffFlops_.clear();
        diffLatches_.clear();
        std::fill(stateDiffers_.begin(), stateDiffers_.end(), 0);
        std::fill(latchDiffers_.begin(), latchDiffers_.end(), 0);
        for (auto [g, mask] : presetLatches) {
            if (latchDiffers_[g]) continue;
            latch_[g] = initial ? Word{mask, 0} : Word{0, mask};
            latchDiffers_[g] = 1;
            diffLatches_.push_back(g);
        }
        for (auto [f, mask] : preset) {
            if (stateDiffers_[f]) continue;
            state_[f] = initial ? Word{mask, 0} : Word{0, mask};
            stateDiffers_[f] = 1;
            diffFlops_.push_back(f);
        }
        uint64_t seen = 0;
        for (t_ = 0; t_ < trace_.cycles && (seen & lanes) != lanes; ++t_) seen |= cycle(t_ >= unloadFrom);
        return seen & lanes;
    }

private:
    struct Branch {
        int pin;
        uint64_t zeros, ones;
        int nextIndex;
    };
    struct OutputForce {
        int port;
        uint64_t zeros, ones;
    };
    const Circuit& circuit_;
    const GoodTrace& trace_;
    const std::vector<char>& crossing_;
    std::vector<uint64_t> stemZero_, stemOne_;
    std::vector<int> stemNets_, branchStart_, branchElements_;
    std::vector<Branch> branches_;
    std::vector<OutputForce> outputForces_;
    std::vector<Word> value_, value1_, q_, state_, latchNow_, latch_;
    std::vector<uint32_t> stamp_, stamp1_, queued_, flopStamp_, qStamp_, latchStamp_;
    std::vector<char> stateDiffers_, latchDiffers_, inClockOrder_;
    std::vector<int> gateIndex_, diffFlops_, diffLatches_, touched_, changed_, scanOut_;
    std::vector<std::vector<int>> buckets_, clockBuckets_;
    uint32_t current_ = 0;
    int t_ = 0, low_ = 0, high_ = 0, low1_ = 0, high1_ = 0;
    Word pins_[64];

    Word good(int net) const { return wordOfCode(trace_.net[t_ * trace_.nets + net]); }
    Word good1(int net) const {
        int k = trace_.clockNetIndex[net];
        return k < 0 ? good(net) : wordOfCode(trace_.clock1[t_ * trace_.clockNets + k]);
    }
    Word goodState(int cycle, int f) const { return wordOfCode(trace_.state[cycle * trace_.flops + f]); }
    Word goodLatch(int cycle, int g) const {
        return cycle < 0 ? Word{} : wordOfCode(trace_.latch[cycle * trace_.gates + g]);
    }
    Word get(int net) const {
        if (net < 0) return Word{};
        return stamp_[net] == current_ ? value_[net] : good(net);
    }
    Word get1(int net) const {
        if (net < 0) return Word{};
        if (trace_.clockNetIndex[net] < 0) return get(net);
        return stamp1_[net] == current_ ? value1_[net] : good1(net);
    }
    Word forced(int net, Word w) const {
        if (stemZero_[net] | stemOne_[net]) w = force(w, stemZero_[net], stemOne_[net]);
        return w;
    }
    void gather(int e, bool pulse) {
        const Element& element = circuit_.elements[e];
        for (size_t i = 0; i < element.in.size(); ++i) pins_[i] = pulse ? get1(element.in[i]) : get(element.in[i]);
        for (int b = branchStart_[e]; b >= 0; b = branches_[b].nextIndex)
            pins_[branches_[b].pin] = force(pins_[branches_[b].pin], branches_[b].zeros, branches_[b].ones);
    }
    void touch(int e) {
        int f = circuit_.flopOf[e];
        if (flopStamp_[f] == current_) return;
        flopStamp_[f] = current_;
        touched_.push_back(f);
    }
    void schedule(int e) {
        const Element& element = circuit_.elements[e];
        if (element.kind == Kind::Flop) {
            touch(e);
            return;
        }
        if ((element.kind != Kind::Gate && element.kind != Kind::ClockGate) || !active[e]) return;
        if (queued_[e] == current_) return;
        queued_[e] = current_;
        buckets_[element.level].push_back(e);
        low_ = std::min(low_, element.level);
        high_ = std::max(high_, element.level);
    }
    void schedule1(int e) {
        const Element& element = circuit_.elements[e];
        if (element.kind == Kind::Flop) {
            touch(e);
            return;
        }
        if (!inClockOrder_[e]) return;
        size_t slot = circuit_.elements.size() + e;
        if (queued_[slot] == current_) return;
        queued_[slot] = current_;
        clockBuckets_[element.level].push_back(e);
        low1_ = std::min(low1_, element.level);
        high1_ = std::max(high1_, element.level);
    }
    void setNet(int net, Word w) {
        if (net < 0) return;
        w = forced(net, w);
        if (wordSame(w, get(net))) return;
        if (stamp_[net] != current_) changed_.push_back(net);
        stamp_[net] = current_;
        value_[net] = w;
        for (const Load& load : circuit_.nets[net].loads)
            if (load.element >= 0) schedule(load.element);
    }
    void setNet1(int net, Word w) {
        if (net < 0) return;
        w = forced(net, w);
        if (wordSame(w, get1(net))) return;
        stamp1_[net] = current_;
        value1_[net] = w;
        for (const Load& load : circuit_.nets[net].loads)
            if (load.element >= 0) schedule1(load.element);
    }
    Word flopStart(int f) const { return stateDiffers_[f] ? state_[f] : goodState(t_, f); }
    Word flopNow(int f) const { return qStamp_[f] == current_ ? q_[f] : flopStart(f); }

    void settle() {
        for (int level = low_; level <= high_; ++level) {
            auto& bucket = buckets_[level];
            for (size_t k = 0; k < bucket.size(); ++k) {
                int e = bucket[k];
                const Element& element = circuit_.elements[e];
                gather(e, false);
                Word out;
                if (element.kind == Kind::Gate) {
                    out = runProgram(element.cell->function, pins_);
                } else {
                    const Cell& cell = *element.cell;
                    int g = gateIndex_[e];
                    Word enable = pins_[cell.enablePin];
                    if (cell.testPin >= 0) enable = wordOr(enable, pins_[cell.testPin]);
                    Word before = latchDiffers_[g] ? latch_[g] : goodLatch(t_ - 1, g);
                    Word held = wordMux(pins_[cell.clockPin], enable, before);
                    latchNow_[g] = held;
                    latchStamp_[g] = current_;
                    out = wordAnd(pins_[cell.clockPin], held);
                }
                setNet(element.out[0], out);
            }
            bucket.clear();
        }
        low_ = 1 << 30;
        high_ = 0;
    }

    uint64_t cycle(bool unloading) {
        ++current_;
        touched_.clear();
        changed_.clear();
        low_ = low1_ = 1 << 30;
        high_ = high1_ = 0;

        // clocks low: sources of difference
        for (int net : stemNets_) setNet(net, good(net));
        for (int e : branchElements_) schedule(e);
        for (int f : diffFlops_) {
            const Element& element = circuit_.elements[circuit_.flops[f]];
            setNet(element.out[0], flopOutput(*element.cell, state_[f]));
            touch(circuit_.flops[f]);
        }
        for (int g : diffLatches_) schedule(circuit_.clockGates[g]);
        settle();

        for (int round = 0; round < 10; ++round) {
            bool moved = false;
            for (size_t k = 0; k < touched_.size(); ++k) {
                int f = touched_[k];
                int e = circuit_.flops[f];
                const Cell& cell = *circuit_.elements[e].cell;
                if (cell.clear.empty() && cell.preset.empty()) continue;
                gather(e, false);
                Word q = flopClear(cell, pins_, flopStart(f));
                if (wordSame(q, flopNow(f))) continue;
                q_[f] = q;
                qStamp_[f] = current_;
                setNet(circuit_.elements[e].out[0], flopOutput(cell, q));
                moved = true;
            }
            if (!moved) break;
            settle();
        }

        // strobe before the edge
        uint64_t seen = 0;
        if (unloading) {
            for (size_t c = 0; c < scanOut_.size(); ++c) {
                int port = scanOut_[c];
                Word w = get(circuit_.ports[port].net);
                for (auto& output : outputForces_)
                    if (output.port == port) w = force(w, output.zeros, output.ones);
                seen |= wordDiffers(trace_.strobe[t_ * scanOut_.size() + c], w);
            }
        }

        // the pulse
        for (int net : stemNets_)
            if (trace_.clockNetIndex[net] >= 0) setNet1(net, good1(net));
        for (int e : branchElements_) schedule1(e);
        for (size_t k = 0; k < changed_.size(); ++k)
            for (const Load& load : circuit_.nets[changed_[k]].loads)
                if (load.element >= 0 && inClockOrder_[load.element]) schedule1(load.element);
        for (size_t g = 0; g < latchStamp_.size(); ++g)
            if (latchStamp_[g] == current_) schedule1(circuit_.clockGates[g]);
        for (int level = low1_; level <= high1_; ++level) {
            auto& bucket = clockBuckets_[level];
            for (size_t k = 0; k < bucket.size(); ++k) {
                int e = bucket[k];
                const Element& element = circuit_.elements[e];
                gather(e, true);
                Word out;
                if (element.kind == Kind::Gate) {
                    out = runProgram(element.cell->function, pins_);
                } else {
                    int g = gateIndex_[e];
                    Word held = latchStamp_[g] == current_ ? latchNow_[g] : goodLatch(t_, g);
                    out = wordAnd(pins_[element.cell->clockPin], held);
                }
                setNet1(element.out[0], out);
            }
            bucket.clear();
        }

        // next state of every flop that may differ
        std::vector<int> nextDiff;
        for (int f : touched_) {
            int e = circuit_.flops[f];
            const Element& element = circuit_.elements[e];
            const Cell& cell = *element.cell;
            gather(e, false);
            Word clock0 = pins_[cell.clockPin];
            Word clock1 = get1(element.in[cell.clockPin]);
            for (int b = branchStart_[e]; b >= 0; b = branches_[b].nextIndex)
                if (branches_[b].pin == cell.clockPin) clock1 = force(clock1, branches_[b].zeros, branches_[b].ones);
            Word next = flopNext(cell, pins_, clock0, clock1, flopNow(f));
            // Both clocks pulse together while shifting and no hold is timed
            // between them, so a D path from the other clock gives unknown.
            if (crossing_[f] && cell.scanEnablePin >= 0) {
                uint64_t lanes = ~pins_[cell.scanEnablePin].one & ~(clock0.one | clock1.zero);
                next.one &= ~lanes;
                next.zero &= ~lanes;
            }
            if (!wordSame(next, goodState(t_ + 1, f))) {
                state_[f] = next;
                nextDiff.push_back(f);
            }
        }
        for (int f : diffFlops_) stateDiffers_[f] = 0;
        for (int f : nextDiff) stateDiffers_[f] = 1;
        diffFlops_.swap(nextDiff);

        std::vector<int> nextLatches;
        for (int g : diffLatches_) latchDiffers_[g] = 0;
        for (size_t g = 0; g < latchStamp_.size(); ++g) {
            if (latchStamp_[g] != current_) continue;
            if (wordSame(latchNow_[g], goodLatch(t_, static_cast<int>(g)))) continue;
            latch_[g] = latchNow_[g];
            nextLatches.push_back(static_cast<int>(g));
        }
        for (int g : nextLatches) latchDiffers_[g] = 1;
        diffLatches_.swap(nextLatches);
        return seen;
    }
};

}  // namespace

FlushResult simulateFlush(const Circuit& circuit, const std::vector<Fault>& faults, const std::vector<uint8_t>& values,
                          const std::vector<uint8_t>& fill, int threads) {
    FlushResult result;
    result.detected.assign(faults.size(), 0);
    int length = 0;
    for (auto& chain : circuit.chains) length = std::max(length, static_cast<int>(chain.flops.size()));
    result.cycles = 2 * length;

    // port values for every cycle: the load, then the unload with the fill shifted in
    std::vector<std::vector<Word>> portsAt(2 * length);
    std::vector<Word> base(circuit.ports.size(), wordOf(0));
    base[circuit.portScanEnable] = wordOf(1);
    base[circuit.portTestMode] = wordOf(1);
    base[circuit.portCoreReset] = wordOf(1);
    base[circuit.portRegReset] = wordOf(1);
    for (int t = 0; t < 2 * length; ++t) {
        portsAt[t] = base;
        for (auto& chain : circuit.chains) {
            int port = circuit.portIndex(chain.scanIn);
            int size = static_cast<int>(chain.flops.size());
            int k = (t < length ? t : t - length) - (length - size);
            const std::vector<uint8_t>& bits = t < length ? values : fill;
            Word w = wordOf(0);
            if (k >= 0) {
                int cell = size - 1 - k;
                bool parity = false;
                for (int j = 0; j <= cell; ++j) parity ^= chain.inverted[j];
                w = wordOf(bits[chain.flops[cell]] ^ parity);
            }
            portsAt[t][port] = w;
        }
    }

    // what the good machine must show at each unload strobe
    std::vector<std::vector<Word>> expected(length, std::vector<Word>(circuit.chains.size()));
    for (size_t c = 0; c < circuit.chains.size(); ++c) {
        const Chain& chain = circuit.chains[c];
        int size = static_cast<int>(chain.flops.size());
        for (int k = 0; k < length; ++k) {
            if (k >= size) continue;
            int cell = size - 1 - k;
            bool parity = chain.outputInverted;
            for (int j = cell + 1; j < size; ++j) parity ^= chain.inverted[j];
            expected[k][c] = wordOf(values[chain.flops[cell]] ^ parity);
        }
    }

    std::vector<char> sensitive = shiftSensitiveNets(circuit);
    std::vector<char> crossing = crossClockFlops(circuit);

    // the good machine, every lane alike
    GoodTrace trace;
    traceGood(circuit, portsAt, trace);
    for (size_t f = 0; f < circuit.flops.size() && result.goodMismatch.empty(); ++f) {
        const Cell& cell = *circuit.elements[circuit.flops[f]].cell;
        Word q = flopOutput(cell, wordOfCode(trace.state[length * trace.flops + f]));
        if (!wordSame(q, wordOf(values[f])))
            result.goodMismatch = "after the load, flop " + circuit.elements[circuit.flops[f]].name + " (chain " +
                                  std::to_string(circuit.chainOf[f]) + " cell " + std::to_string(circuit.positionOf[f]) +
                                  ") does not hold its load value";
    }
    for (int t = length; t < 2 * length && result.goodMismatch.empty(); ++t) {
        for (size_t c = 0; c < circuit.chains.size(); ++c) {
            Word want = expected[t - length][c];
            Word got = trace.strobe[t * circuit.chains.size() + c];
            if ((want.one | want.zero) && !wordSame(want, got)) {
                result.goodMismatch = "unload of chain " + std::to_string(c) + " differs at strobe " +
                                      std::to_string(t - length);
                break;
            }
        }
    }
    if (!result.goodMismatch.empty()) return result;

    // candidates: faults whose site is shift-sensitive
    std::vector<int> candidates;
    for (size_t i = 0; i < faults.size(); ++i)
        if (shiftSensitiveFault(circuit, faults[i], sensitive)) candidates.push_back(static_cast<int>(i));
    result.candidates = static_cast<int>(candidates.size());

    // forward reach of a group, to find flops and clock gates whose scan enable may move
    auto activeFor = [&](const std::vector<int>& group, std::vector<char>& active) {
        std::vector<char> reached(circuit.nets.size(), 0);
        std::vector<int> stack;
        std::vector<int> affected;
        for (int i : group) {
            const Fault& fault = faults[i];
            if (fault.net >= 0) stack.push_back(fault.net);
            if (fault.element >= 0) {
                const Element& element = circuit.elements[fault.element];
                if (element.kind == Kind::Flop || element.kind == Kind::ClockGate) {
                    if (fault.pin == element.cell->scanEnablePin || fault.pin == element.cell->testPin)
                        affected.push_back(fault.element);
                }
                if (element.kind == Kind::Gate && element.out[0] >= 0) stack.push_back(element.out[0]);
            }
        }
        while (!stack.empty()) {
            int net = stack.back();
            stack.pop_back();
            if (reached[net]) continue;
            reached[net] = 1;
            for (const Load& load : circuit.nets[net].loads) {
                if (load.element < 0) continue;
                const Element& element = circuit.elements[load.element];
                if (element.kind == Kind::Gate && element.out[0] >= 0) {
                    stack.push_back(element.out[0]);
                } else if (element.kind == Kind::Flop && load.pin == element.cell->scanEnablePin) {
                    affected.push_back(load.element);
                } else if (element.kind == Kind::ClockGate && load.pin == element.cell->testPin) {
                    affected.push_back(load.element);
                }
            }
        }
        std::vector<char> mark = sensitive;
        for (int e : affected) {
            const Element& element = circuit.elements[e];
            for (int net : element.in) stack.push_back(net);
        }
        while (!stack.empty()) {
            int net = stack.back();
            stack.pop_back();
            if (net < 0 || mark[net] == 2) continue;
            mark[net] = 2;
            int driver = circuit.nets[net].driver;
            if (driver < 0) continue;
            const Element& element = circuit.elements[driver];
            if (element.kind == Kind::Gate || element.kind == Kind::ClockGate)
                for (int input : element.in) stack.push_back(input);
        }
        active.assign(circuit.elements.size(), 0);
        for (int e : circuit.order) {
            int out = circuit.elements[e].out[0];
            if (out >= 0 && mark[out]) active[e] = 1;
        }
    };

    // faults that move a scan enable need the functional cones too, so they are grouped apart
    std::vector<int> reach(faults.size(), 0);
    std::vector<long> place(faults.size(), 1L << 40);
    std::vector<char> clocking(faults.size(), 0);
    {
        std::vector<int> seenNet(circuit.nets.size(), -1);
        for (int i : candidates) {
            const Fault& fault = faults[i];
            std::vector<int> stack;
            int count = 0;
            if (fault.net >= 0) stack.push_back(fault.net);
            auto flopAt = [&](int element) {
                int f = circuit.flopOf[element];
                long key = static_cast<long>(circuit.chainOf[f]) * 100000 + (100000 - circuit.positionOf[f]);
                place[i] = std::min(place[i], key);
            };
            if (fault.net >= 0 && circuit.inClockNetwork[fault.net]) clocking[i] = 1;
            if (fault.element >= 0) {
                const Element& element = circuit.elements[fault.element];
                if ((element.kind == Kind::Flop && fault.pin == element.cell->scanEnablePin) ||
                    (element.kind == Kind::ClockGate && fault.pin == element.cell->testPin))
                    ++count;
                if (element.kind == Kind::Flop) flopAt(fault.element);
                if (element.kind == Kind::Flop && fault.pin == element.cell->clockPin) clocking[i] = 1;
                if (element.kind == Kind::ClockGate) clocking[i] = 1;
                if (element.kind == Kind::Gate && element.out[0] >= 0) {
                    stack.push_back(element.out[0]);
                    if (circuit.inClockNetwork[element.out[0]]) clocking[i] = 1;
                }
            }
            while (!stack.empty() && count < 100000) {
                int net = stack.back();
                stack.pop_back();
                if (seenNet[net] == i) continue;
                seenNet[net] = i;
                for (const Load& load : circuit.nets[net].loads) {
                    if (load.element < 0) continue;
                    const Element& element = circuit.elements[load.element];
                    if (element.kind == Kind::Gate && element.out[0] >= 0) stack.push_back(element.out[0]);
                    else if ((element.kind == Kind::Flop && load.pin == element.cell->scanEnablePin) ||
                             (element.kind == Kind::ClockGate && load.pin == element.cell->testPin))
                        ++count;
                    if (element.kind == Kind::Flop && load.pin != element.cell->scanEnablePin) flopAt(load.element);
                }
            }
            reach[i] = count;
        }
        // faults near the scan output of one chain share a group, so the difference stays short
        std::stable_sort(candidates.begin(), candidates.end(), [&](int a, int b) {
            int classA = std::min(reach[a], 2), classB = std::min(reach[b], 2);
            if (classA != classB) return classA < classB;
            return place[a] < place[b];
        });
    }

    // flops whose clock a fault can reach, per lane
    std::vector<int> gateIndex(circuit.elements.size(), -1);
    for (size_t g = 0; g < circuit.clockGates.size(); ++g) gateIndex[circuit.clockGates[g]] = static_cast<int>(g);
    std::vector<char> scanEnableTree(circuit.nets.size(), 0);
    {
        std::vector<int> stack;
        for (int f : circuit.flops) {
            const Element& element = circuit.elements[f];
            if (element.cell->scanEnablePin >= 0) stack.push_back(element.in[element.cell->scanEnablePin]);
        }
        while (!stack.empty()) {
            int net = stack.back();
            stack.pop_back();
            if (net < 0 || scanEnableTree[net]) continue;
            scanEnableTree[net] = 1;
            int driver = circuit.nets[net].driver;
            if (driver >= 0 && circuit.elements[driver].kind == Kind::Gate)
                for (int input : circuit.elements[driver].in) stack.push_back(input);
        }
    }
    auto stoppable = [&](const std::vector<int>& group, std::vector<std::pair<int, uint64_t>>& preset,
                         std::vector<std::pair<int, uint64_t>>& presetLatches) {
        std::vector<uint64_t> lanesOf(circuit.flops.size(), 0), latchLanes(circuit.clockGates.size(), 0);
        std::vector<char> seen(circuit.nets.size(), 0);
        for (size_t lane = 0; lane < group.size(); ++lane) {
            const Fault& fault = faults[group[lane]];
            std::vector<int> stack, visited;
            if (fault.net >= 0) stack.push_back(fault.net);
            if (fault.element >= 0) {
                const Element& element = circuit.elements[fault.element];
                if (element.kind == Kind::Flop) lanesOf[circuit.flopOf[fault.element]] |= 1ull << lane;
                else if (!element.out.empty() && element.out[0] >= 0) stack.push_back(element.out[0]);
                if (element.kind == Kind::ClockGate) latchLanes[gateIndex[fault.element]] |= 1ull << lane;
            }
            while (!stack.empty()) {
                int net = stack.back();
                stack.pop_back();
                if (seen[net]) continue;
                seen[net] = 1;
                visited.push_back(net);
                for (const Load& load : circuit.nets[net].loads) {
                    if (load.element < 0) continue;
                    const Element& element = circuit.elements[load.element];
                    if (element.kind == Kind::ClockGate) latchLanes[gateIndex[load.element]] |= 1ull << lane;
                    if (element.kind == Kind::Flop) {
                        if (load.pin == element.cell->clockPin || load.pin == element.cell->scanEnablePin)
                            lanesOf[circuit.flopOf[load.element]] |= 1ull << lane;
                    } else if ((element.kind == Kind::Gate || element.kind == Kind::ClockGate) && element.out[0] >= 0 &&
                               (circuit.inClockNetwork[element.out[0]] || scanEnableTree[element.out[0]])) {
                        stack.push_back(element.out[0]);
                    }
                }
            }
            for (int net : visited) seen[net] = 0;
        }
        for (size_t f = 0; f < lanesOf.size(); ++f)
            if (lanesOf[f]) preset.push_back({static_cast<int>(f), lanesOf[f]});
        for (size_t g = 0; g < latchLanes.size(); ++g)
            if (latchLanes[g]) presetLatches.push_back({static_cast<int>(g), latchLanes[g]});
    };

    auto runGroups = [&](const std::vector<int>& list, int initial, std::vector<char>& detected) {
        std::vector<std::vector<int>> groups;
        for (size_t start = 0; start < list.size(); start += 64)
            groups.emplace_back(list.begin() + start, list.begin() + std::min(list.size(), start + 64));
        std::atomic<size_t> nextGroup{0};
        auto worker = [&]() {
            DifferenceMachine machine(circuit, trace, crossing);
            while (true) {
                size_t g = nextGroup++;
                if (g >= groups.size()) break;
                const auto& group = groups[g];
                machine.load(faults, group);
                activeFor(group, machine.active);
                uint64_t lanes = group.size() == 64 ? ~0ull : (1ull << group.size()) - 1;
                std::vector<std::pair<int, uint64_t>> preset, presetLatches;
                if (initial >= 0) stoppable(group, preset, presetLatches);
                uint64_t seen = machine.run(preset, presetLatches, initial, length, lanes);
                for (size_t lane = 0; lane < group.size(); ++lane)
                    if (seen >> lane & 1) detected[group[lane]] = 1;
            }
        };
        std::vector<std::thread> pool;
        for (int t = 0; t < threads; ++t) pool.emplace_back(worker);
        for (auto& thread : pool) thread.join();
    };

    std::vector<char> first(faults.size(), 0);
    runGroups(candidates, -1, first);
    // A flop whose clock stops, or whose scan enable drops so that it takes D,
    // may hold its unknown power-up value. Such flops start at 0 in one run and
    // at 1 in another, and the fault counts only when both unloads differ.
    std::vector<int> rest;
    for (int i : candidates)
        if (!first[i] && (clocking[i] || reach[i] > 0)) rest.push_back(i);
    std::vector<char> zero(faults.size(), 0), one(faults.size(), 0);
    runGroups(rest, 0, zero);
    runGroups(rest, 1, one);
    for (int i : candidates) result.detected[i] = first[i] || (zero[i] && one[i]);
    return result;
}
