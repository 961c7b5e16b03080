#include "readback.h"

#include <algorithm>
#include <set>
#include <unordered_map>

#include "rails.h"
#include "simulate.h"

// macro pins

namespace {

int inputPin(const Cell& cell, const std::string& name) { return cell.pinIndex(name, true); }

std::vector<int> busPins(const Cell& cell, const std::string& name, bool input) {
    std::vector<int> pins;
    for (int bit = 0;; ++bit) {
        int pin = cell.pinIndex(name + "[" + std::to_string(bit) + "]", input);
        if (pin < 0) break;
        pins.push_back(pin);
    }
    return pins;
}

MacroPin kindOf(const std::string& pin) {
    auto has = [&](const char* text) { return pin.find(text) != std::string::npos; };
    if (has("CLK") || has("DLY")) return MacroPin::Clock;
    if (has("MEN") || has("WEN") || has("REN") || has("BIST_EN")) return MacroPin::Enable;
    if (has("ADDR")) return MacroPin::Address;
    if (has("BM")) return MacroPin::Mask;
    if (has("DIN")) return MacroPin::Data;
    return MacroPin::None;
}

}  // namespace

std::vector<MacroInfo> findMacros(const Circuit& circuit) {
    std::vector<MacroInfo> macros;
    for (int e : circuit.macros) {
        const Element& element = circuit.elements[e];
        const Cell& cell = *element.cell;
        MacroInfo info;
        info.element = e;
        info.name = element.name;
        info.twoPort = inputPin(cell, "B_CLK") >= 0;
        for (int p = 0; p < (info.twoPort ? 2 : 1); ++p) {
            std::string prefix = p ? "B_" : "A_";
            MacroPort& port = info.port[p];
            port.clock = inputPin(cell, prefix + "CLK");
            port.enable = inputPin(cell, prefix + "MEN");
            port.write = inputPin(cell, prefix + "WEN");
            port.read = inputPin(cell, prefix + "REN");
            port.delay = inputPin(cell, prefix + "DLY");
            port.bistEnable = inputPin(cell, prefix + "BIST_EN");
            port.bistClock = inputPin(cell, prefix + "BIST_CLK");
            port.bistMemory = inputPin(cell, prefix + "BIST_MEN");
            port.bistWrite = inputPin(cell, prefix + "BIST_WEN");
            port.bistRead = inputPin(cell, prefix + "BIST_REN");
            port.address = busPins(cell, prefix + "ADDR", true);
            port.data = busPins(cell, prefix + "DIN", true);
            port.mask = busPins(cell, prefix + "BM", true);
            port.bistAddress = busPins(cell, prefix + "BIST_ADDR", true);
            port.bistData = busPins(cell, prefix + "BIST_DIN", true);
            port.bistMask = busPins(cell, prefix + "BIST_BM", true);
            port.output = busPins(cell, prefix + "DOUT", false);
            if (port.clock < 0 || port.enable < 0 || port.write < 0 || port.read < 0 || port.address.empty() ||
                port.address.size() > 16 || port.data.empty() || port.data.size() > 32 ||
                port.mask.size() != port.data.size() || port.output.size() != port.data.size())
                throw Failure("macro " + element.name + " (" + cell.name + ") has no port " + prefix +
                              " of the form the read-back model takes");
            bool bist = port.bistEnable >= 0;
            if (bist && (port.bistClock < 0 || port.bistMemory < 0 || port.bistWrite < 0 || port.bistRead < 0 ||
                         port.bistAddress.size() != port.address.size() || port.bistData.size() != port.data.size() ||
                         port.bistMask.size() != port.mask.size()))
                throw Failure("macro " + element.name + " has an incomplete BIST port " + prefix);
        }
        for (const std::string& pin : cell.inputs) {
            MacroPin kind = kindOf(pin);
            if (kind == MacroPin::None) throw Failure("macro " + element.name + ": pin " + pin + " has no role in the model");
            info.pinKind.push_back(kind);
        }
        info.outputPort.assign(cell.outputs.size(), -1);
        info.outputBit.assign(cell.outputs.size(), -1);
        for (int p = 0; p < (info.twoPort ? 2 : 1); ++p)
            for (size_t bit = 0; bit < info.port[p].output.size(); ++bit) {
                info.outputPort[info.port[p].output[bit]] = p;
                info.outputBit[info.port[p].output[bit]] = static_cast<int>(bit);
            }
        for (size_t pin = 0; pin < cell.outputs.size(); ++pin)
            if (info.outputPort[pin] < 0) throw Failure("macro " + element.name + ": output " + cell.outputs[pin] + " has no role");
        macros.push_back(std::move(info));
    }
    return macros;
}

std::vector<char> pulseNets(const Circuit& circuit, const std::vector<MacroInfo>& macros) {
    std::vector<char> mark(circuit.nets.size(), 0);
    std::vector<int> stack;
    for (size_t n = 0; n < circuit.nets.size(); ++n)
        if (circuit.inClockNetwork[n]) stack.push_back(static_cast<int>(n));
    for (const MacroInfo& macro : macros) {
        const Element& element = circuit.elements[macro.element];
        for (int p = 0; p < (macro.twoPort ? 2 : 1); ++p) {
            stack.push_back(element.in[macro.port[p].clock]);
            if (macro.port[p].bistClock >= 0) stack.push_back(element.in[macro.port[p].bistClock]);
        }
    }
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
        }
    }
    return mark;
}

// sequential simulation

namespace {

const Word unknown{0, 0};

inline Word force(Word w, uint64_t zeros, uint64_t ones) {
    w.one = (w.one & ~zeros) | ones;
    w.zero = (w.zero & ~ones) | zeros;
    return w;
}

inline Word flopOutput(const Cell& cell, Word state) { return cell.outputInverted ? wordNot(state) : state; }

constexpr int kGoodLane = 63;

// three-valued word of a macro, bit i of each mask
struct Bits {
    uint32_t one = 0, zero = 0;
};

struct Entry {
    uint32_t known = 0, value = 0;   // address bits
    Bits data;
    uint32_t touched = 0;            // bits that may have been written
};

struct LaneMemory {
    std::vector<Entry> entries;
    Bits out[2];
};

inline int tri(Word w, int lane) {
    if (w.one >> lane & 1) return 1;
    if (w.zero >> lane & 1) return 0;
    return 2;
}

inline int and3(int a, int b) {
    if (a == 0 || b == 0) return 0;
    if (a == 1 && b == 1) return 1;
    return 2;
}

inline int not3(int a) { return a == 2 ? 2 : 1 - a; }

Bits bitsOf(const std::vector<Word>& words, int lane) {
    Bits b;
    for (size_t i = 0; i < words.size(); ++i) {
        b.one |= static_cast<uint32_t>(words[i].one >> lane & 1) << i;
        b.zero |= static_cast<uint32_t>(words[i].zero >> lane & 1) << i;
    }
    return b;
}

Bits readWord(const LaneMemory& memory, uint32_t known, uint32_t value, uint32_t full) {
    Bits word;
    if (known != full) return word;
    for (const Entry& entry : memory.entries) {
        if (entry.known == full && entry.value == value) {
            word.one = (word.one & ~entry.touched) | (entry.data.one & entry.touched);
            word.zero = (word.zero & ~entry.touched) | (entry.data.zero & entry.touched);
        } else if (((entry.value ^ value) & entry.known) == 0) {
            word.one &= ~entry.touched;
            word.zero &= ~entry.touched;
        }
    }
    return word;
}

// what one port does at one clock edge of one lane
struct Access {
    int write = 0;              // 0, 1 or 2 for maybe
    bool reads = false;         // the output may take a word of the array
    uint32_t known = 0, value = 0;
    Bits data;
    uint32_t touched = 0;
    Bits out;
};

}  // namespace

struct SequenceSimulator::Workspace {
    std::vector<Word> value, pulse, state, q, next, latch;
    std::vector<uint64_t> stemZero, stemOne;
    std::vector<int> stemNets, branchStart, branchElements;
    struct Branch {
        int pin;
        uint64_t zeros, ones;
        int nextIndex;
    };
    std::vector<Branch> branches;
    std::vector<LaneMemory> memory;   // macro * 64 + lane
    std::vector<Word> pins;
    std::vector<Word> address, data, mask;
};

SequenceSimulator::SequenceSimulator(const Circuit& circuit, const std::vector<MacroInfo>& macros)
    : circuit_(circuit), macros_(macros) {
    pulseNet_ = pulseNets(circuit, macros);
    for (int e : circuit.order) {
        int out = circuit.elements[e].out[0];
        if (out >= 0 && pulseNet_[out]) pulseOrder_.push_back(e);
    }
    clockGateIndex_.assign(circuit.elements.size(), -1);
    for (size_t g = 0; g < circuit.clockGates.size(); ++g) clockGateIndex_[circuit.clockGates[g]] = static_cast<int>(g);
    for (size_t n = 0; n < circuit.nets.size(); ++n) {
        if (circuit.nets[n].constant >= 0) constants_.push_back({static_cast<int>(n), circuit.nets[n].constant});
        if (pulseNet_[n]) pulseNetList_.push_back(static_cast<int>(n));
    }
    for (auto& element : circuit.elements)
        if (element.kind == Kind::Tie && element.out[0] >= 0) constants_.push_back({element.out[0], element.cell->constant});
    for (int e : circuit.order) {
        const Element& element = circuit.elements[e];
        Gate gate{e, element.out[0], static_cast<int>(inputs_.size()), static_cast<int>(element.in.size()),
                  element.kind == Kind::ClockGate ? clockGateIndex_[e] : -1, element.cell};
        inputs_.insert(inputs_.end(), element.in.begin(), element.in.end());
        gates_.push_back(gate);
    }
}

SequenceSimulator::~SequenceSimulator() = default;

void SequenceSimulator::reserve(int threads) {
    while (static_cast<int>(workspaces_.size()) < threads) {
        auto space = std::make_unique<Workspace>();
        size_t nets = circuit_.nets.size();
        space->value.resize(nets);
        space->pulse.resize(nets);
        space->stemZero.assign(nets, 0);
        space->stemOne.assign(nets, 0);
        space->branchStart.assign(circuit_.elements.size(), -1);
        space->state.resize(circuit_.flops.size());
        space->q.resize(circuit_.flops.size());
        space->next.resize(circuit_.flops.size());
        space->latch.resize(circuit_.clockGates.size());
        space->memory.resize(macros_.size() * 64);
        space->pins.resize(64);
        workspaces_.push_back(std::move(space));
    }
}

void SequenceSimulator::run(const Sequence& sequence, const std::vector<const Fault*>& group, Workspace& s) const {
    if (group.size() > 63) throw Failure("a sequence group holds at most 63 faults");
    const Circuit& c = circuit_;

    // faults, one lane each
    for (int net : s.stemNets) s.stemZero[net] = s.stemOne[net] = 0;
    s.stemNets.clear();
    for (int e : s.branchElements) s.branchStart[e] = -1;
    s.branchElements.clear();
    s.branches.clear();
    for (size_t lane = 0; lane < group.size(); ++lane) {
        const Fault& fault = *group[lane];
        uint64_t bit = 1ull << lane;
        uint64_t zeros = fault.value ? 0 : bit, ones = fault.value ? bit : 0;
        if (fault.port >= 0) continue;
        if (fault.net >= 0) {
            if (!s.stemZero[fault.net] && !s.stemOne[fault.net]) s.stemNets.push_back(fault.net);
            s.stemZero[fault.net] |= zeros;
            s.stemOne[fault.net] |= ones;
        } else if (fault.element >= 0) {
            if (s.branchStart[fault.element] < 0) s.branchElements.push_back(fault.element);
            s.branches.push_back({fault.pin, zeros, ones, s.branchStart[fault.element]});
            s.branchStart[fault.element] = static_cast<int>(s.branches.size()) - 1;
        }
    }

    auto set = [&](std::vector<Word>& values, int net, Word w) {
        if (net < 0) return;
        if (s.stemZero[net] | s.stemOne[net]) w = force(w, s.stemZero[net], s.stemOne[net]);
        values[net] = w;
    };
    auto read = [&](int net) { return net < 0 ? unknown : s.value[net]; };
    auto readPulse = [&](int net) { return net < 0 ? unknown : pulseNet_[net] ? s.pulse[net] : s.value[net]; };
    Word pins[64];
    auto gather = [&](int e, bool pulse) {
        const Element& element = c.elements[e];
        for (size_t i = 0; i < element.in.size(); ++i) pins[i] = pulse ? readPulse(element.in[i]) : read(element.in[i]);
        for (int b = s.branchStart[e]; b >= 0; b = s.branches[b].nextIndex)
            pins[s.branches[b].pin] = force(pins[s.branches[b].pin], s.branches[b].zeros, s.branches[b].ones);
    };
    auto pinOf = [&](int e, int pin, bool pulse) {
        if (pin < 0) return wordOf(0);
        int net = c.elements[e].in[pin];
        Word w = pulse ? readPulse(net) : read(net);
        for (int b = s.branchStart[e]; b >= 0; b = s.branches[b].nextIndex)
            if (s.branches[b].pin == pin) w = force(w, s.branches[b].zeros, s.branches[b].ones);
        return w;
    };

    // the load, memories unknown
    for (size_t f = 0; f < c.flops.size(); ++f) {
        const Cell& cell = *c.elements[c.flops[f]].cell;
        s.state[f] = wordOf(sequence.load[f] ^ (cell.outputInverted ? 1 : 0));
    }
    std::fill(s.latch.begin(), s.latch.end(), unknown);
    for (auto& memory : s.memory) {
        memory.entries.clear();
        memory.out[0] = memory.out[1] = Bits{};
    }
    std::vector<Word> ports(c.ports.size(), wordOf(0));
    ports[c.portTestMode] = wordOf(1);
    ports[c.portCoreReset] = wordOf(1);
    ports[c.portRegReset] = wordOf(1);
    for (int p : c.scanInPorts) ports[p] = wordOf(kScanInCapture);
    for (size_t i = 0; i < c.dataInputs.size(); ++i) {
        int p = c.dataInputs[i];
        if (p == c.portCoreReset || p == c.portRegReset) continue;
        ports[p] = wordOf(sequence.force[i]);
    }

    auto settleGates = [&]() {
        for (const Gate& gate : gates_) {
            const int* in = &inputs_[gate.first];
            for (int i = 0; i < gate.count; ++i) pins[i] = in[i] < 0 ? unknown : s.value[in[i]];
            for (int b = s.branchStart[gate.element]; b >= 0; b = s.branches[b].nextIndex)
                pins[s.branches[b].pin] = force(pins[s.branches[b].pin], s.branches[b].zeros, s.branches[b].ones);
            Word out;
            if (gate.latch < 0) {
                out = runProgram(gate.cell->function, pins);
            } else {
                const Cell& cell = *gate.cell;
                Word enable = pins[cell.enablePin];
                if (cell.testPin >= 0) enable = wordOr(enable, pins[cell.testPin]);
                Word& held = s.latch[gate.latch];
                held = wordMux(pins[cell.clockPin], enable, held);
                out = wordAnd(pins[cell.clockPin], held);
            }
            if (gate.out >= 0) set(s.value, gate.out, out);
        }
    };

    for (int pulse = 0; pulse < sequence.pulses; ++pulse) {
        // clocks low
        for (size_t p = 0; p < c.ports.size(); ++p)
            if (c.ports[p].input) set(s.value, c.ports[p].net, ports[p]);
        for (auto [net, value] : constants_) set(s.value, net, wordOf(value));
        for (size_t f = 0; f < c.flops.size(); ++f) {
            const Element& element = c.elements[c.flops[f]];
            s.q[f] = s.state[f];
            set(s.value, element.out[0], flopOutput(*element.cell, s.state[f]));
        }
        for (size_t m = 0; m < macros_.size(); ++m) {
            const MacroInfo& macro = macros_[m];
            const Element& element = c.elements[macro.element];
            for (size_t pin = 0; pin < element.out.size(); ++pin) {
                int net = element.out[pin];
                if (net < 0) continue;
                int port = macro.outputPort[pin], bit = macro.outputBit[pin];
                Word w;
                for (int lane = 0; lane < 64; ++lane) {
                    const Bits& out = s.memory[m * 64 + lane].out[port];
                    w.one |= static_cast<uint64_t>(out.one >> bit & 1) << lane;
                    w.zero |= static_cast<uint64_t>(out.zero >> bit & 1) << lane;
                }
                set(s.value, net, w);
            }
        }
        settleGates();

        // asynchronous clears inside the frame
        for (int round = 0;; ++round) {
            bool changed = false;
            for (size_t f = 0; f < c.flops.size(); ++f) {
                int e = c.flops[f];
                const Cell& cell = *c.elements[e].cell;
                if (cell.clear.empty() && cell.preset.empty()) continue;
                gather(e, false);
                Word q = flopClear(cell, pins, s.state[f]);
                if (wordSame(q, s.q[f])) continue;
                s.q[f] = q;
                set(s.value, c.elements[e].out[0], flopOutput(cell, q));
                changed = true;
            }
            if (!changed) break;
            if (round > 8) throw Failure("asynchronous clears do not settle in a read-back frame");
            settleGates();
        }

        // the core_clk pulse
        for (int n : pulseNetList_) s.pulse[n] = s.value[n];
        set(s.pulse, c.ports[c.portCoreClock].net, wordOf(1));
        for (int e : pulseOrder_) {
            const Element& element = c.elements[e];
            gather(e, true);
            Word out;
            if (element.kind == Kind::Gate) out = runProgram(element.cell->function, pins);
            else out = wordAnd(pins[element.cell->clockPin], s.latch[clockGateIndex_[e]]);
            set(s.pulse, element.out[0], out);
        }

        for (size_t f = 0; f < c.flops.size(); ++f) {
            int e = c.flops[f];
            const Cell& cell = *c.elements[e].cell;
            gather(e, false);
            Word clock0 = pins[cell.clockPin];
            Word clock1 = pinOf(e, cell.clockPin, true);
            // The kit's flop model can turn an uncertain clock pulse into an
            // unknown Q even where D equals Q, so the sequence does the same.
            Word edge{clock0.zero & clock1.one, clock0.one | clock1.zero};
            Word captured = wordMux(edge, s.q[f], runProgram(cell.nextState, pins));
            uint64_t uncertain = ~(edge.one | edge.zero);
            captured.one &= ~uncertain;
            captured.zero &= ~uncertain;
            s.next[f] = flopClear(cell, pins, captured);
        }

        // macros: every port reads the array as it was before the edge
        for (size_t m = 0; m < macros_.size(); ++m) {
            const MacroInfo& macro = macros_[m];
            int e = macro.element;
            int ports = macro.twoPort ? 2 : 1;
            struct PortWords {
                Word clock0, clock1, enable, write, read;
                std::vector<Word> address, data, mask;
            } words[2];
            for (int p = 0; p < ports; ++p) {
                const MacroPort& port = macro.port[p];
                Word bist = port.bistEnable >= 0 ? pinOf(e, port.bistEnable, false) : wordOf(0);
                auto pick = [&](int normal, int test, bool pulse) {
                    Word w = pinOf(e, normal, pulse);
                    if (port.bistEnable < 0) return w;
                    return wordMux(bist, w, pinOf(e, test, pulse));
                };
                PortWords& w = words[p];
                w.clock0 = pick(port.clock, port.bistClock, false);
                w.clock1 = pick(port.clock, port.bistClock, true);
                w.enable = pick(port.enable, port.bistMemory, false);
                w.write = pick(port.write, port.bistWrite, false);
                w.read = pick(port.read, port.bistRead, false);
                for (size_t i = 0; i < port.address.size(); ++i)
                    w.address.push_back(pick(port.address[i], port.bistEnable >= 0 ? port.bistAddress[i] : -1, false));
                for (size_t i = 0; i < port.data.size(); ++i) {
                    w.data.push_back(pick(port.data[i], port.bistEnable >= 0 ? port.bistData[i] : -1, false));
                    w.mask.push_back(pick(port.mask[i], port.bistEnable >= 0 ? port.bistMask[i] : -1, false));
                }
            }
            uint32_t full = (1u << macro.port[0].address.size()) - 1;
            uint32_t width = macro.port[0].data.size() == 32 ? ~0u : (1u << macro.port[0].data.size()) - 1;
            for (int lane = 0; lane < 64; ++lane) {
                if (lane >= static_cast<int>(group.size()) && lane != kGoodLane) continue;
                LaneMemory& memory = s.memory[m * 64 + lane];
                Access access[2];
                for (int p = 0; p < ports; ++p) {
                    const PortWords& w = words[p];
                    Access& a = access[p];
                    a.out = memory.out[p];
                    int c0 = tri(w.clock0, lane), c1 = tri(w.clock1, lane);
                    int edge = (c0 == 0 && c1 == 1) ? 1 : (c0 == 1 || c1 == 0) ? 0 : 2;
                    if (edge == 0) continue;
                    int enable = tri(w.enable, lane);
                    if (edge == 2 && enable != 0) enable = 2;
                    int write = and3(enable, tri(w.write, lane));
                    int ren = tri(w.read, lane);
                    int reading = and3(enable, and3(not3(tri(w.write, lane)), ren));
                    Bits address = bitsOf(w.address, lane);
                    a.known = (address.one | address.zero) & full;
                    a.value = address.one & full;
                    Bits data = bitsOf(w.data, lane), mask = bitsOf(w.mask, lane);
                    Bits old = readWord(memory, a.known, a.value, full);
                    a.write = write;
                    if (write != 0) {
                        a.touched = ~mask.zero & width;
                        if (write == 1) {
                            a.data.one = data.one & mask.one;
                            a.data.zero = data.zero & mask.one;
                        }
                    }
                    if (write == 1) {
                        if (ren == 1) {
                            a.out.one = (old.one & mask.zero) | (data.one & mask.one);
                            a.out.zero = (old.zero & mask.zero) | (data.zero & mask.one);
                            a.reads = true;
                        } else if (ren == 2) {
                            a.out = Bits{};
                            a.reads = true;
                        }
                    } else if (write == 2) {
                        if (ren != 0) {
                            a.out = Bits{};
                            a.reads = true;
                        }
                    } else if (reading == 1) {
                        a.out = old;
                        a.reads = true;
                    } else if (reading == 2) {
                        a.out = Bits{};
                        a.reads = true;
                    }
                }
                // a read of a word the other port writes on the same edge is undefined
                if (ports == 2) {
                    for (int p = 0; p < 2; ++p) {
                        Access& a = access[p];
                        const Access& other = access[1 - p];
                        if (other.write == 0) continue;
                        bool meets = ((a.value ^ other.value) & a.known & other.known) == 0;
                        if (!meets) continue;
                        if (a.reads) {
                            a.out.one &= ~other.touched;
                            a.out.zero &= ~other.touched;
                        }
                        if (a.write != 0) {
                            a.write = 2;
                            access[1 - p].write = 2;
                        }
                    }
                }
                for (int p = 0; p < ports; ++p) {
                    Access& a = access[p];
                    memory.out[p] = a.out;
                    if (a.write == 0) continue;
                    Entry entry;
                    entry.known = a.known;
                    entry.value = a.value;
                    entry.touched = a.touched;
                    if (a.write == 1) entry.data = a.data;
                    memory.entries.push_back(entry);
                }
            }
        }
        s.state.swap(s.next);
    }
}

std::vector<uint8_t> SequenceSimulator::good(const Sequence& sequence, int thread) const {
    Workspace& space = *workspaces_[thread];
    run(sequence, {}, space);
    std::vector<uint8_t> state(circuit_.flops.size());
    for (size_t f = 0; f < state.size(); ++f) state[f] = static_cast<uint8_t>(tri(space.state[f], kGoodLane));
    return state;
}

uint64_t SequenceSimulator::detect(const Sequence& sequence, const std::vector<const Fault*>& group, int thread) const {
    Workspace& space = *workspaces_[thread];
    run(sequence, group, space);
    uint64_t lanes = (1ull << group.size()) - 1;
    uint64_t seen = 0;
    for (const Word& w : space.state) {
        Word good;
        if (w.one >> kGoodLane & 1) good.one = ~0ull;
        if (w.zero >> kGoodLane & 1) good.zero = ~0ull;
        seen |= wordDiffers(good, w);
        if ((seen & lanes) == lanes) break;
    }
    return seen & lanes;
}

// read-back problems over unrolled frames

namespace {

class Unroller : public RailBuilder {
public:
    Unroller(const Circuit& circuit, const std::vector<char>& pulseNet, Problem& problem)
        : RailBuilder(problem), circuit_(circuit), pulseNet_(pulseNet) {
        problem_.variables = 1;
        problem_.clauses.push_back({kTrue});
        problem_.choice = -1;
    }

    Rail at(int frame, int net) {
        if (net < 0) return railUnknown;
        long long key = static_cast<long long>(frame) * circuit_.nets.size() + net;
        auto found = value_.find(key);
        if (found != value_.end()) return found->second;
        const NetInfo& info = circuit_.nets[net];
        Rail r = railUnknown;
        if (info.constant >= 0) {
            r = info.constant ? railOne : railZero;
        } else if (info.inputPort >= 0) {
            r = port(info.inputPort);
        } else if (info.driver >= 0) {
            const Element& element = circuit_.elements[info.driver];
            if (element.kind == Kind::Tie) {
                r = element.cell->constant ? railOne : railZero;
            } else if (element.kind == Kind::Gate) {
                std::vector<Rail> pins;
                for (int input : element.in) pins.push_back(at(frame, input));
                r = program(element.cell->function, pins.data());
            } else if (element.kind == Kind::ClockGate) {
                Rail clock0 = at(frame, element.in[element.cell->clockPin]);
                r = andRail(clock0, latch(frame, info.driver));
            } else if (element.kind == Kind::Flop) {
                r = flopQ(frame, circuit_.flopOf[info.driver]);
            }
        }
        value_[key] = r;
        return r;
    }

    Rail atPulse(int frame, int net) {
        if (net < 0) return railUnknown;
        if (!pulseNet_[net]) return at(frame, net);
        long long key = static_cast<long long>(frame) * circuit_.nets.size() + net;
        auto found = pulse_.find(key);
        if (found != pulse_.end()) return found->second;
        const NetInfo& info = circuit_.nets[net];
        Rail r;
        if (info.inputPort == circuit_.portCoreClock) {
            r = railOne;
        } else if (info.driver >= 0 && circuit_.elements[info.driver].kind == Kind::Gate) {
            const Element& element = circuit_.elements[info.driver];
            std::vector<Rail> pins;
            for (int input : element.in) pins.push_back(atPulse(frame, input));
            r = program(element.cell->function, pins.data());
        } else if (info.driver >= 0 && circuit_.elements[info.driver].kind == Kind::ClockGate) {
            const Element& element = circuit_.elements[info.driver];
            r = andRail(atPulse(frame, element.in[element.cell->clockPin]), latch(frame, info.driver));
        } else {
            r = at(frame, net);
        }
        pulse_[key] = r;
        return r;
    }

    // a rising edge on the net at the frame's pulse
    Rail edge(int frame, int net) {
        Rail clock0 = at(frame, net), clock1 = atPulse(frame, net);
        return {andLiteral(clock0.zero, clock1.one), orLiteral(clock0.one, clock1.zero)};
    }

    // the frame's logic with the fault in it, flops and macros as in the good machine
    void setFault(const Fault* fault) {
        fault_ = fault;
        std::vector<int> stack;
        if (fault->net >= 0) stack.push_back(fault->net);
        if (fault->element >= 0) {
            const Element& element = circuit_.elements[fault->element];
            if (element.kind == Kind::Gate && element.out[0] >= 0) stack.push_back(element.out[0]);
        }
        while (!stack.empty()) {
            int net = stack.back();
            stack.pop_back();
            if (!cone_.insert(net).second) continue;
            for (const Load& load : circuit_.nets[net].loads) {
                if (load.element < 0) continue;
                const Element& element = circuit_.elements[load.element];
                if (element.kind == Kind::Gate && element.out[0] >= 0) stack.push_back(element.out[0]);
            }
        }
    }

    Rail faultyAt(int frame, int net) {
        if (net < 0) return railUnknown;
        if (net == fault_->net) return fault_->value ? railOne : railZero;
        if (!cone_.count(net)) return at(frame, net);
        long long key = static_cast<long long>(frame) * circuit_.nets.size() + net;
        auto found = faulty_.find(key);
        if (found != faulty_.end()) return found->second;
        int driver = circuit_.nets[net].driver;
        const Element& element = circuit_.elements[driver];
        std::vector<Rail> pins;
        for (size_t i = 0; i < element.in.size(); ++i) pins.push_back(faultyPin(frame, driver, static_cast<int>(i)));
        Rail r = program(element.cell->function, pins.data());
        faulty_[key] = r;
        return r;
    }

    Rail faultyPin(int frame, int element, int pin) {
        if (element == fault_->element && pin == fault_->pin) return fault_->value ? railOne : railZero;
        return faultyAt(frame, circuit_.elements[element].in[pin]);
    }

    int all(const std::vector<int>& literals) {
        int result = kTrue;
        for (int literal : literals) result = andLiteral(result, literal);
        return result;
    }

    void require(int literal) { problem_.clauses.push_back({literal}); }
    void requireKnown(Rail r) { problem_.clauses.push_back({r.one, r.zero}); }
    void requireAny(const std::vector<int>& literals) { problem_.clauses.push_back(literals); }
    int same(Rail a, Rail b) { return orLiteral(andLiteral(a.one, b.one), andLiteral(a.zero, b.zero)); }
    int differs(Rail a, Rail b) { return orLiteral(andLiteral(a.one, b.zero), andLiteral(a.zero, b.one)); }

private:
    const Circuit& circuit_;
    const std::vector<char>& pulseNet_;
    std::unordered_map<long long, Rail> value_, pulse_, state_, faulty_;
    const Fault* fault_ = nullptr;
    std::set<int> cone_;
    std::unordered_map<int, Rail> ports_;

    Rail freeRail(int flop, int port) {
        int v = newVariable();
        problem_.report.push_back(v);
        problem_.reportFlop.push_back(flop);
        problem_.reportPort.push_back(port);
        return {v, -v};
    }

    Rail port(int p) {
        if (p == circuit_.portTestMode || p == circuit_.portCoreReset || p == circuit_.portRegReset) return railOne;
        if (p == circuit_.portScanEnable || p == circuit_.portCoreClock || p == circuit_.portRegClock) return railZero;
        if (circuit_.ports[p].name.rfind("scan_in[", 0) == 0) return kScanInCapture ? railOne : railZero;
        auto found = ports_.find(p);
        if (found != ports_.end()) return found->second;
        Rail r = freeRail(-1, p);
        ports_[p] = r;
        return r;
    }

    Rail latch(int frame, int e) {
        const Element& element = circuit_.elements[e];
        const Cell& cell = *element.cell;
        Rail clock0 = at(frame, element.in[cell.clockPin]);
        Rail enable = at(frame, element.in[cell.enablePin]);
        if (cell.testPin >= 0) enable = orRail(enable, at(frame, element.in[cell.testPin]));
        return muxRail(clock0, enable, railUnknown);
    }

    // Q pin of a flop at the start of a frame, frame 0 being the load
    Rail flopQ(int frame, int f) {
        long long key = static_cast<long long>(frame) * circuit_.flops.size() + f;
        auto found = state_.find(key);
        if (found != state_.end()) return found->second;
        Rail r;
        const Element& element = circuit_.elements[circuit_.flops[f]];
        const Cell& cell = *element.cell;
        if (frame == 0) {
            r = freeRail(f, -1);
        } else {
            Rail q = flopQ(frame - 1, f);
            Rail state = cell.outputInverted ? Rail{q.zero, q.one} : q;
            std::vector<Rail> pins;
            for (int net : element.in) pins.push_back(at(frame - 1, net));
            Rail clock0 = pins[cell.clockPin];
            Rail clock1 = atPulse(frame - 1, element.in[cell.clockPin]);
            Rail edge{andLiteral(clock0.zero, clock1.one), orLiteral(clock0.one, clock1.zero)};
            Rail captured = muxRail(edge, state, program(cell.nextState, pins.data()));
            if (!cell.clear.empty()) captured = muxRail(program(cell.clear, pins.data()), captured, railZero);
            if (!cell.preset.empty()) captured = muxRail(program(cell.preset, pins.data()), captured, railOne);
            r = cell.outputInverted ? Rail{captured.zero, captured.one} : captured;
        }
        state_[key] = r;
        return r;
    }
};

// clock nets of the flops that a port's data outputs feed through buffers and inverters
std::vector<int> captureClocks(const Circuit& circuit, const MacroInfo& macro, int port) {
    std::vector<int> clocks;
    std::vector<int> stack;
    const Element& element = circuit.elements[macro.element];
    for (int pin : macro.port[port].output)
        if (element.out[pin] >= 0) stack.push_back(element.out[pin]);
    std::vector<char> seen(circuit.nets.size(), 0);
    while (!stack.empty()) {
        int net = stack.back();
        stack.pop_back();
        if (seen[net]) continue;
        seen[net] = 1;
        for (const Load& load : circuit.nets[net].loads) {
            if (load.element < 0) continue;
            const Element& target = circuit.elements[load.element];
            const Cell& cell = *target.cell;
            if (target.kind == Kind::Gate && target.in.size() == 1 && target.out[0] >= 0) {
                stack.push_back(target.out[0]);
            } else if (target.kind == Kind::Flop && load.pin != cell.clockPin && load.pin != cell.scanDataPin &&
                       load.pin != cell.scanEnablePin) {
                int clock = target.in[cell.clockPin];
                if (std::find(clocks.begin(), clocks.end(), clock) == clocks.end()) clocks.push_back(clock);
            }
        }
    }
    return clocks;
}

}  // namespace

Problem buildReadbackProblem(const Circuit& circuit, const std::vector<MacroInfo>& macros,
                             const std::vector<char>& pulseNet, const ReadbackTarget& target) {
    Problem problem;
    Unroller u(circuit, pulseNet, problem);
    const MacroInfo& macro = macros[target.macro];
    const Element& element = circuit.elements[macro.element];
    const MacroPort& writer = macro.port[0];
    const MacroPort& reader = macro.twoPort ? macro.port[1] : macro.port[0];
    auto net = [&](int pin) { return element.in[pin]; };
    int bits = static_cast<int>(writer.address.size());

    // frames 0 and 1: the two writes, to words that differ in one address bit
    std::vector<Rail> first(bits), second(bits);
    for (int frame = 0; frame < 2; ++frame) {
        u.require(u.edge(frame, net(writer.clock)).one);
        u.require(u.at(frame, net(writer.enable)).one);
        u.require(u.at(frame, net(writer.write)).one);
        for (int i = 0; i < bits; ++i) {
            Rail a = u.at(frame, net(writer.address[i]));
            u.requireKnown(a);
            (frame == 0 ? first : second)[i] = a;
        }
    }
    if (target.fault) {
        // the solver picks the address bit, exactly one
        std::vector<int> flips;
        for (int i = 0; i < bits; ++i) flips.push_back(u.differs(first[i], second[i]));
        u.requireAny(flips);
        for (int i = 0; i < bits; ++i)
            for (int j = i + 1; j < bits; ++j) u.requireAny({-flips[i], -flips[j]});
    } else {
        for (int i = 0; i < bits; ++i) {
            if (i == target.bit) {
                u.require(target.value ? first[i].one : first[i].zero);
                u.require(target.value ? second[i].zero : second[i].one);
            } else {
                u.require(u.same(first[i], second[i]));
            }
        }
    }
    std::vector<int> unlike;
    for (int pin : writer.data) unlike.push_back(u.differs(u.at(0, net(pin)), u.at(1, net(pin))));
    u.requireAny(unlike);

    // frame 2: the read of the first word, and no write of it on the other port
    u.require(u.edge(2, net(reader.clock)).one);
    u.require(u.at(2, net(reader.enable)).one);
    u.require(u.at(2, net(reader.write)).zero);
    u.require(u.at(2, net(reader.read)).one);
    for (int i = 0; i < bits; ++i) u.require(u.same(u.at(2, net(reader.address[i])), first[i]));
    if (macro.twoPort) {
        std::vector<int> quiet{u.at(2, net(writer.enable)).zero, u.at(2, net(writer.write)).zero,
                               u.edge(2, net(writer.clock)).zero};
        for (int i = 0; i < bits; ++i) quiet.push_back(u.differs(u.at(2, net(writer.address[i])), first[i]));
        u.requireAny(quiet);
    }

    // The fault sends the read to the second word, or the second write to
    // the first word.
    if (target.fault) {
        u.setFault(target.fault);
        std::vector<int> reads, writes;
        for (int i = 0; i < bits; ++i) {
            reads.push_back(u.same(u.faultyPin(2, macro.element, reader.address[i]), second[i]));
            writes.push_back(u.same(u.faultyPin(1, macro.element, writer.address[i]), first[i]));
        }
        u.requireAny({u.all(reads), u.all(writes)});
    }

    // frame 3: the flops at the data outputs take the word
    for (int clock : captureClocks(circuit, macro, macro.twoPort ? 1 : 0)) u.require(u.edge(3, clock).one);

    uint64_t state = target.seed * 0x9e3779b97f4a7c15ull + 1;
    for (int v : problem.report) {
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        problem.phases.push_back(state & 1 ? v : -v);
    }
    return problem;
}
