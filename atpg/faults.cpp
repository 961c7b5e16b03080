#include "atpg.h"

#include <algorithm>
#include <numeric>

const char* className(FaultClass c) {
    switch (c) {
    case FaultClass::Undetected: return "undetected";
    case FaultClass::Chain: return "chain";
    case FaultClass::Capture: return "capture";
    case FaultClass::Readback: return "readback";
    case FaultClass::Redundant: return "redundant";
    case FaultClass::Tied: return "tied";
    case FaultClass::TestMode: return "test_mode";
    case FaultClass::Macro: return "macro";
    case FaultClass::Aborted: return "aborted";
    }
    return "?";
}

namespace {

int root(std::vector<int>& parent, int x) {
    while (parent[x] != x) {
        parent[x] = parent[parent[x]];
        x = parent[x];
    }
    return x;
}

// value of the output when one input is held, or -1 when the others still matter
int forcedOutput(const Cell& cell, int pin, int value) {
    int count = static_cast<int>(cell.inputs.size());
    if (count > 12) return -1;
    int seen = -1;
    for (uint32_t assignment = 0; assignment < (1u << count); ++assignment) {
        if (((assignment >> pin) & 1) != static_cast<uint32_t>(value)) continue;
        Word inputs[16];
        for (int i = 0; i < count; ++i) inputs[i] = wordOf((assignment >> i) & 1);
        Word out = runProgram(cell.function, inputs);
        int bit = out.one ? 1 : 0;
        if (seen < 0) seen = bit;
        else if (seen != bit) return -1;
    }
    return seen;
}

}  // namespace

void FaultList::build(const Circuit& circuit) {
    // stems of input ports, then every pin of every element, then output ports
    std::vector<int> stemOf(circuit.nets.size(), -1);
    std::vector<std::vector<int>> branchOf(circuit.elements.size());
    std::vector<int> portBranch(circuit.ports.size(), -1);
    auto add = [&](Fault fault) {
        for (int value = 0; value < 2; ++value) {
            fault.value = value;
            all.push_back(fault);
        }
        return static_cast<int>(all.size()) - 2;
    };
    for (int p : circuit.inputs) {
        Fault fault;
        fault.net = circuit.ports[p].net;
        fault.label = "PORT/" + circuit.ports[p].name;
        stemOf[fault.net] = add(fault);
    }
    for (size_t e = 0; e < circuit.elements.size(); ++e) {
        const Element& element = circuit.elements[e];
        if (element.kind == Kind::Tie || element.kind == Kind::Sink) continue;
        branchOf[e].assign(element.in.size(), -1);
        for (size_t pin = 0; pin < element.in.size(); ++pin) {
            if (element.in[pin] < 0) {
                openPins++;
                continue;
            }
            Fault fault;
            fault.element = static_cast<int>(e);
            fault.pin = static_cast<int>(pin);
            fault.label = element.name + "/" + element.cell->inputs[pin];
            branchOf[e][pin] = add(fault);
        }
        for (size_t pin = 0; pin < element.out.size(); ++pin) {
            if (element.out[pin] < 0) {
                openPins++;
                continue;
            }
            Fault fault;
            fault.net = element.out[pin];
            fault.label = element.name + "/" + element.cell->outputs[pin];
            int index = add(fault);
            if (fault.net >= 0) stemOf[fault.net] = index;
        }
    }
    for (int p : circuit.outputs) {
        Fault fault;
        fault.port = p;
        fault.label = "PORT/" + circuit.ports[p].name;
        portBranch[p] = add(fault);
    }

    std::vector<int> parent(all.size());
    std::iota(parent.begin(), parent.end(), 0);
    auto join = [&](int a, int b) {
        a = root(parent, a);
        b = root(parent, b);
        if (a == b) return;
        if (a < b) parent[b] = a;
        else parent[a] = b;
    };

    // a net with one load: the driver's fault and the load's fault are one
    for (size_t n = 0; n < circuit.nets.size(); ++n) {
        int stem = stemOf[n];
        if (stem < 0) continue;
        int branch = -1, count = 0;
        for (const Load& load : circuit.nets[n].loads) {
            if (load.element >= 0 && circuit.elements[load.element].kind == Kind::Sink) continue;
            ++count;
            branch = load.element < 0 ? portBranch[load.pin] : branchOf[load.element][load.pin];
        }
        if (count != 1 || branch < 0) continue;
        join(stem, branch);
        join(stem + 1, branch + 1);
    }

    // an input at a value that decides the output
    for (size_t e = 0; e < circuit.elements.size(); ++e) {
        const Element& element = circuit.elements[e];
        if (element.kind != Kind::Gate || element.out[0] < 0) continue;
        int out = stemOf[element.out[0]];
        for (size_t pin = 0; pin < element.in.size(); ++pin) {
            if (branchOf[e][pin] < 0) continue;
            for (int value = 0; value < 2; ++value) {
                int result = forcedOutput(*element.cell, static_cast<int>(pin), value);
                if (result < 0) continue;
                join(branchOf[e][pin] + value, out + result);
            }
        }
    }

    representative.resize(all.size());
    for (size_t i = 0; i < all.size(); ++i) {
        representative[i] = root(parent, static_cast<int>(i));
        if (representative[i] == static_cast<int>(i)) collapsed.push_back(static_cast<int>(i));
    }
}
