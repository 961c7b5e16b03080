#pragma once

#include "atpg.h"

enum class Query {
    Capture,      // scan_en 0, test_mode 1, resets high, macro outputs unknown, one pulse
    CaptureFree,  // as Capture with macro outputs free, also seen at macro inputs
    CaptureFreeTestMode,  // as CaptureFree with test_mode free
    Unknown,      // any frame with test_mode 1, macro outputs unknown, seen at any sequential pin
    Free,         // as Unknown with macro outputs free, also seen at macro inputs
    FreeTestMode  // as Free with test_mode free
};

struct Problem {
    int variables = 1;
    std::vector<std::vector<int>> clauses;
    std::vector<int> report;   // variables whose values make the pattern
    // what each reported variable stands for
    std::vector<int> reportFlop, reportPort;
    int choice = 0;            // index into report of the pulse choice, or -1
    bool trivial = false;      // no observation point: unsatisfiable without a solver
    std::vector<int> phases;   // preferred literals, a hint to the solver only
};

Problem buildProblem(const Circuit& circuit, const Fault& fault, Query query);
bool capturePossible(const Circuit& circuit, const Fault& fault);
