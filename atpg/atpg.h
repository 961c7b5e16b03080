#pragma once

#include <cstdint>
#include <map>
#include <memory>
#include <stdexcept>
#include <string>
#include <unordered_map>
#include <vector>

struct Failure : std::runtime_error {
    using std::runtime_error::runtime_error;
};

// three-valued words, one bit lane each: known 1, known 0, neither is X
struct Word {
    uint64_t one = 0;
    uint64_t zero = 0;
};

inline Word wordOf(int value) {
    Word w;
    if (value == 1) w.one = ~0ull;
    if (value == 0) w.zero = ~0ull;
    return w;
}

inline Word wordNot(Word a) { return {a.zero, a.one}; }
inline Word wordAnd(Word a, Word b) { return {a.one & b.one, a.zero | b.zero}; }
inline Word wordOr(Word a, Word b) { return {a.one | b.one, a.zero & b.zero}; }
inline Word wordXor(Word a, Word b) {
    return {(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
}
inline bool wordSame(Word a, Word b) { return a.one == b.one && a.zero == b.zero; }
// lanes where both are known and differ
inline uint64_t wordDiffers(Word a, Word b) { return (a.one & b.zero) | (a.zero & b.one); }
// 2:1 select, exact when the select is X and both data agree
inline Word wordMux(Word select, Word low, Word high) {
    Word w;
    w.one = (select.one & high.one) | (select.zero & low.one) | (high.one & low.one);
    w.zero = (select.one & high.zero) | (select.zero & low.zero) | (high.zero & low.zero);
    return w;
}

// expressions of cell pins
enum class Op : uint8_t { Input, Zero, One, Not, And, Or, Xor };

struct Step {
    Op op;
    uint8_t input;
};

using Program = std::vector<Step>;

Program parseFunction(const std::string& text, const std::vector<std::string>& inputs,
                      const std::string& where);
Word runProgram(const Program& program, const Word* inputs);
bool isSinglePin(const Program& program, int& pin);

// library cells
enum class Kind { Gate, Tie, Flop, ClockGate, Macro, Sink, Physical, Unsupported };

struct Cell {
    std::string name;
    Kind kind = Kind::Unsupported;
    std::string reason;
    std::vector<std::string> inputs;
    std::vector<std::string> outputs;
    Program function;       // gate output
    int constant = -1;      // tie output
    Program nextState;      // flop
    int clockPin = -1;      // flop clock, clock gate clock
    Program clear;          // flop, active when true
    Program preset;
    bool outputInverted = false;
    int scanEnablePin = -1; // scan flop
    int scanDataPin = -1;
    int enablePin = -1;     // clock gate
    int testPin = -1;
    int pinIndex(const std::string& pin, bool input) const;
};

struct Library {
    std::vector<Cell> cells;
    std::unordered_map<std::string, int> byName;
    void read(const std::string& path, bool macros);
    const Cell* find(const std::string& name) const;
};

// netlist
struct Port {
    std::string name;
    bool input = true;
    int net = -1;
};

struct Instance {
    std::string name;
    std::string cellName;
    std::vector<std::pair<std::string, int>> pins;  // pin name, net (-1 open)
};

struct Netlist {
    std::string module;
    std::vector<std::string> netNames;
    std::vector<Port> ports;
    std::vector<Instance> instances;
    std::vector<std::pair<int, int>> constants;  // net, value
    void read(const std::string& path);
};

std::map<std::string, int> countPhysicalCells(const std::string& defPath);

// circuit
struct Element {
    std::string name;
    const Cell* cell = nullptr;
    Kind kind = Kind::Gate;
    std::vector<int> in;
    std::vector<int> out;
    int level = 0;
};

struct Load {
    int element;  // -1 for a primary output
    int pin;      // input pin index, or output port index
};

struct NetInfo {
    std::string name;
    int driver = -1;      // element
    int driverPin = -1;
    int inputPort = -1;   // primary input index
    int constant = -1;
    std::vector<Load> loads;
    int level = 0;
};

struct Chain {
    int index = 0;
    std::string scanIn, scanOut, clock;
    std::vector<int> flops;        // flop index, cells[0] first
    std::vector<bool> inverted;
    bool outputInverted = false;
};

struct Circuit {
    std::string design;
    std::vector<NetInfo> nets;
    std::vector<Element> elements;
    std::vector<Port> ports;
    std::vector<int> inputs, outputs;   // port indices
    std::vector<int> order;             // gates and clock gates, by level
    std::vector<int> flops, clockGates, macros;
    std::vector<int> flopOf;            // element -> flop index or -1
    std::vector<int> clockOrder;        // clock network, by level
    std::vector<char> inClockNetwork;   // per net
    std::vector<Chain> chains;
    std::vector<int> chainOf, positionOf;  // per flop
    std::map<std::string, int> excluded;   // kind -> instances
    std::map<std::string, int> excludedFaults;
    int portScanEnable = -1, portTestMode = -1, portCoreClock = -1, portRegClock = -1;
    int portCoreReset = -1, portRegReset = -1;
    std::vector<int> scanInPorts, scanOutPorts;
    std::vector<int> dataInputs;        // forced in capture
    std::vector<int> measuredOutputs;
    int undrivenNets = 0;
    int openInputs = 0;

    void build(const Netlist& netlist, const Library& library);
    int portIndex(const std::string& name) const;
    void readChains(const std::string& path);
};

// faults
enum class FaultClass { Undetected, Chain, Capture, Readback, Redundant, Tied, TestMode, Macro, Aborted };
const char* className(FaultClass c);

struct Fault {
    int net = -1;        // stem: the net whose driver pin is stuck
    int element = -1;    // branch: this input pin of this element
    int pin = -1;
    int port = -1;       // primary output branch
    int value = 0;
    std::string label;   // instance/pin or PORT/name
};

struct FaultList {
    std::vector<Fault> all;
    std::vector<int> representative;  // per fault in all, index of its class head
    std::vector<int> collapsed;       // heads, in order
    int openPins = 0;                 // unconnected pins, left out
    void build(const Circuit& circuit);
};

// patterns
enum class PatternKind { Flush, Capture, Reset, Readback };

struct Pattern {
    PatternKind kind = PatternKind::Capture;
    int pulse = 0;                 // 0 core_clk or rst_n, 1 reg_clk or reg_rst_n
    int pulses = 1;                // core_clk pulses of a read-back pattern
    uint32_t macros = 0;           // its targets, bits of the macro list
    std::vector<uint8_t> load;     // per flop
    std::vector<uint8_t> force;    // per circuit.dataInputs
};

struct Options {
    int threads = 4;
    uint64_t seed = 12345;
    int randomBlocks = 400;
    int idleBlocks = 12;
    int satRounds = 8;
    int satBatch = 4000;
    int readbackRounds = 3;
    int readbackBatches = 1000;
    int conflictBudget = 20000;
    std::string python = "python3";
    std::string solver;
};
