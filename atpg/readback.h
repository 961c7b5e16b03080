#pragma once

#include "atpg.h"
#include "cnf.h"

// value of every scan_in port in capture, as the pattern file states it
constexpr int kScanInCapture = 0;

enum class MacroPin { Clock, Enable, Address, Mask, Data, None };

struct MacroPort {
    int clock = -1, enable = -1, write = -1, read = -1, delay = -1;
    int bistEnable = -1, bistClock = -1, bistMemory = -1, bistWrite = -1, bistRead = -1;
    std::vector<int> address, data, mask, bistAddress, bistData, bistMask;  // input pin indices
    std::vector<int> output;                                                   // output pin indices
};

struct MacroInfo {
    int element = -1;
    std::string name;
    bool twoPort = false;
    MacroPort port[2];
    std::vector<MacroPin> pinKind;   // per input pin
    std::vector<int> outputPort, outputBit;
};

std::vector<MacroInfo> findMacros(const Circuit& circuit);

// nets whose value during a core_clk pulse differs from the settled one:
// the fanin of every flop, clock gate and macro clock pin
std::vector<char> pulseNets(const Circuit& circuit, const std::vector<MacroInfo>& macros);

// a read-back stimulus, held through every pulse
struct Sequence {
    std::vector<uint8_t> load;    // per flop, the Q value shifted in
    std::vector<uint8_t> force;   // per circuit.dataInputs
    int pulses = 4;
};

// good machine and up to 63 faulty machines of one sequence, one lane each
class SequenceSimulator {
public:
    SequenceSimulator(const Circuit& circuit, const std::vector<MacroInfo>& macros);
    ~SequenceSimulator();
    void reserve(int threads);

    // flop states after the last pulse, 0, 1 or 2 for unknown
    std::vector<uint8_t> good(const Sequence& sequence, int thread) const;
    // lanes of the group whose unload differs from the good machine's at a known bit
    uint64_t detect(const Sequence& sequence, const std::vector<const Fault*>& group, int thread) const;

private:
    struct Workspace;
    const Circuit& circuit_;
    const std::vector<MacroInfo>& macros_;
    struct Gate {
        int element, out, first, count, latch;
        const Cell* cell;
    };
    std::vector<char> pulseNet_;
    std::vector<int> pulseOrder_, clockGateIndex_, pulseNetList_, inputs_;
    std::vector<Gate> gates_;
    std::vector<std::pair<int, int>> constants_;   // net, value
    std::vector<std::unique_ptr<Workspace>> workspaces_;

    void run(const Sequence& sequence, const std::vector<const Fault*>& group, Workspace& space) const;
};

// template of a read-back pattern: two writes, a read of the first word, a capture
struct ReadbackTarget {
    int macro = 0;       // index into the macro list
    int bit = 0;         // address bit that tells the two words apart
    int value = 0;       // its value in the first word, the one read back
    uint64_t seed = 0;   // phases given to the solver
    const Fault* fault = nullptr;   // an address fault that must turn the read of one word into the other
};

Problem buildReadbackProblem(const Circuit& circuit, const std::vector<MacroInfo>& macros,
                             const std::vector<char>& pulseNet, const ReadbackTarget& target);
