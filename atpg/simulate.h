#pragma once

#include "atpg.h"

// good-machine values of one frame, 64 patterns wide
struct Frame {
    std::vector<Word> value;    // per net, clocks low
    std::vector<Word> clock1;   // per net of the clock network, during the pulse
    std::vector<Word> latch;    // per clock gate (index into circuit.clockGates)
    std::vector<Word> q;        // per flop, after asynchronous clears
    std::vector<Word> loaded;   // per flop, as shifted in
    std::vector<Word> next;     // per flop, after the frame
    bool pulse = false;
};

struct Block {
    PatternKind kind = PatternKind::Capture;
    uint64_t lanes = 0;        // lanes that hold a pattern
    Frame measure;             // capture frame, or the frame before a reset pulse
    Frame reset;               // reset blocks: with the reset low
};

class Simulator {
public:
    explicit Simulator(const Circuit& circuit);
    ~Simulator();

    // patterns are taken in groups of at most 64, all of one kind
    void good(const std::vector<const Pattern*>& patterns, Block& block) const;

    // lanes where the fault is seen, in a block simulated by good()
    uint64_t detect(const Block& block, const Fault& fault, int thread) const;

    void reserve(int threads);

    const Circuit& circuit;
    std::vector<int> clockGateIndex;   // element -> clock gate index or -1
    std::vector<char> measuredNet;

private:
    struct Workspace;
    std::vector<std::unique_ptr<Workspace>> workspaces_;

    void evaluate(Frame& frame, const std::vector<Word>& portValues, Word core1, Word reg1) const;
    uint64_t differ(const Frame& frame, const Fault& fault, Workspace& space, bool observeOutputs,
                    bool observeNext) const;
};

Word flopNext(const Cell& cell, const Word* pins, Word clock0, Word clock1, Word state);
Word flopClear(const Cell& cell, const Word* pins, Word state);

// the chain flush, simulated cycle by cycle with 64 faults at a time
struct FlushResult {
    std::vector<char> detected;   // per fault index of the list given
    int cycles = 0;
    int candidates = 0;
    std::string goodMismatch;     // empty when the good machine unloads what it loaded
};

FlushResult simulateFlush(const Circuit& circuit, const std::vector<Fault>& faults, const std::vector<uint8_t>& values,
                          const std::vector<uint8_t>& fill, int threads);

// flops with a D path from a flop of the other clock
std::vector<char> crossClockFlops(const Circuit& circuit);

// nets that reach a scan data, scan enable, clock or asynchronous pin, or a scan output
std::vector<char> shiftSensitiveNets(const Circuit& circuit);
bool shiftSensitiveFault(const Circuit& circuit, const Fault& fault, const std::vector<char>& sensitive);
