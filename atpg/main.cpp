#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <set>
#include <fstream>
#include <iostream>
#include <sstream>
#include <thread>

#include "atpg.h"
#include "cnf.h"
#include "readback.h"
#include "simulate.h"

namespace {

using Clock = std::chrono::steady_clock;

struct Random {
    uint64_t state;
    explicit Random(uint64_t seed) : state(seed) {}
    uint64_t next() {
        state += 0x9e3779b97f4a7c15ull;
        uint64_t z = state;
        z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
        z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
        return z ^ (z >> 31);
    }
};

struct Arguments {
    std::string netlist, def, liberty, chains, out, design;
    std::vector<std::string> macroLibraries;
    Options options;
};

Arguments parse(int argc, char** argv) {
    Arguments a;
    for (int i = 1; i < argc; ++i) {
        std::string key = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) throw Failure("option " + key + " needs a value");
            return argv[++i];
        };
        if (key == "--netlist") a.netlist = value();
        else if (key == "--def") a.def = value();
        else if (key == "--liberty") a.liberty = value();
        else if (key == "--macro-liberty") a.macroLibraries.push_back(value());
        else if (key == "--chains") a.chains = value();
        else if (key == "--out") a.out = value();
        else if (key == "--threads") a.options.threads = std::stoi(value());
        else if (key == "--seed") a.options.seed = std::stoull(value());
        else if (key == "--random-blocks") a.options.randomBlocks = std::stoi(value());
        else if (key == "--conflicts") a.options.conflictBudget = std::stoi(value());
        else if (key == "--readback-rounds") a.options.readbackRounds = std::stoi(value());
        else if (key == "--readback-batches") a.options.readbackBatches = std::stoi(value());
        else if (key == "--python") a.options.python = value();
        else if (key == "--solver") a.options.solver = value();
        else throw Failure("unknown option " + key);
    }
    if (a.netlist.empty() || a.liberty.empty() || a.chains.empty() || a.out.empty() || a.options.solver.empty())
        throw Failure("usage: atpg --netlist V --liberty LIB [--macro-liberty LIB]... [--def DEF] --chains JSON "
                      "--solver solve.py --out DIR [--threads N] [--seed S]");
    if (a.options.threads < 1) a.options.threads = 1;
    return a;
}

std::string percent(double part, double whole) {
    char text[32];
    std::snprintf(text, sizeof text, "%.2f%%", whole > 0 ? 100.0 * part / whole : 0.0);
    return text;
}

template <typename Function>
void parallel(int threads, size_t count, Function function) {
    std::atomic<size_t> cursor{0};
    auto worker = [&](int thread) {
        while (true) {
            size_t start = cursor.fetch_add(64);
            if (start >= count) break;
            size_t end = std::min(count, start + 64);
            for (size_t i = start; i < end; ++i) function(i, thread);
        }
    };
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; ++t) pool.emplace_back(worker, t);
    for (auto& thread : pool) thread.join();
}

class Generator {
public:
    Generator(Circuit& circuit, FaultList& list, Arguments& arguments)
        : circuit_(circuit), list_(list), args_(arguments), simulator_(circuit), random_(arguments.options.seed) {
        simulator_.reserve(arguments.options.threads);
    }

    void run() {
        auto start = Clock::now();
        size_t count = list_.collapsed.size();
        classes_.assign(count, FaultClass::Undetected);
        firstPattern_.assign(count, -1);
        for (size_t i = 0; i < count; ++i) faults_.push_back(list_.all[list_.collapsed[i]]);

        markTied();
        log("tied analysis done");

        flush();
        log("flush done");

        resetPatterns();
        randomPatterns();
        log("random patterns done");

        deterministic();
        log("deterministic patterns done");

        compact();
        log("compaction done");

        readback();
        log("read-back patterns done");
        seconds_ = std::chrono::duration<double>(Clock::now() - start).count();
        write();
    }

private:
    Circuit& circuit_;
    FaultList& list_;
    Arguments& args_;
    Simulator simulator_;
    Random random_;
    std::vector<Fault> faults_;
    std::vector<FaultClass> classes_;
    std::vector<int> firstPattern_;
    std::vector<Pattern> patterns_;   // capture and reset, numbered from 1 in the file
    std::vector<Pattern> readbacks_;  // numbered after them
    std::vector<MacroInfo> macros_;
    struct MacroReach {
        uint32_t macros = 0;
        int role = 4;   // clock, enable, address, mask, data
    };
    std::vector<std::string> contradictions_;   // proven faults that read-back patterns detect
    std::vector<uint32_t> siblings_;            // per macro
    std::unique_ptr<SequenceSimulator> sequencer_;
    std::vector<uint8_t> flushValues_;
    std::vector<char> shiftVisible_;
    std::vector<std::string> notes_;
    std::map<std::string, int> counters_;
    double seconds_ = 0;
    Clock::time_point begun_ = Clock::now();

    void log(const std::string& message) {
        double t = std::chrono::duration<double>(Clock::now() - begun_).count();
        size_t detected = 0;
        for (auto c : classes_) detected += c == FaultClass::Chain || c == FaultClass::Capture || c == FaultClass::Readback;
        std::fprintf(stderr, "[%7.1f s] %s, %zu of %zu detected, %zu patterns\n", t, message.c_str(), detected,
                     classes_.size(), patterns_.size() + 1);
    }

    // settled values with the given ports known and every flop and macro unknown
    std::vector<Word> settle(const std::vector<std::pair<int, int>>& known) const {
        std::vector<Word> value(circuit_.nets.size(), Word{});
        for (auto [port, v] : known) value[circuit_.ports[port].net] = wordOf(v);
        for (size_t n = 0; n < circuit_.nets.size(); ++n)
            if (circuit_.nets[n].constant >= 0) value[n] = wordOf(circuit_.nets[n].constant);
        for (auto& element : circuit_.elements)
            if (element.kind == Kind::Tie && element.out[0] >= 0) value[element.out[0]] = wordOf(element.cell->constant);
        Word pins[64];
        for (int e : circuit_.order) {
            const Element& element = circuit_.elements[e];
            for (size_t i = 0; i < element.in.size(); ++i) pins[i] = element.in[i] < 0 ? Word{} : value[element.in[i]];
            Word out;
            if (element.kind == Kind::Gate) {
                out = runProgram(element.cell->function, pins);
            } else {
                const Cell& cell = *element.cell;
                Word enable = pins[cell.enablePin];
                if (cell.testPin >= 0) enable = wordOr(enable, pins[cell.testPin]);
                out = wordAnd(pins[cell.clockPin], wordMux(pins[cell.clockPin], enable, Word{}));
            }
            if (element.out[0] >= 0) value[element.out[0]] = out;
        }
        return value;
    }

    int siteNet(const Fault& fault) const {
        if (fault.port >= 0) return circuit_.ports[fault.port].net;
        if (fault.net >= 0) return fault.net;
        return circuit_.elements[fault.element].in[fault.pin];
    }

    // constants from tie cells alone, with every port and flop unknown
    void markTied() {
        std::vector<Word> value = settle({});
        auto constant = [&](int net) {
            if (net < 0) return -1;
            if (value[net].one & 1) return 1;
            if (value[net].zero & 1) return 0;
            return -1;
        };
        for (size_t i = 0; i < faults_.size(); ++i) {
            if (constant(siteNet(faults_[i])) == faults_[i].value) classes_[i] = FaultClass::Tied;
        }
    }

    void flush() {
        flushValues_.assign(circuit_.flops.size(), 0);
        for (auto& chain : circuit_.chains)
            for (size_t i = 0; i < chain.flops.size(); ++i) flushValues_[chain.flops[i]] = ((i + 1) >> 1) & 1;
        std::vector<Fault> open;
        std::vector<int> index;
        for (size_t i = 0; i < faults_.size(); ++i) {
            if (classes_[i] != FaultClass::Undetected) continue;
            open.push_back(faults_[i]);
            index.push_back(static_cast<int>(i));
        }
        FlushResult result = simulateFlush(circuit_, open, flushValues_, flushValues_, args_.options.threads);
        if (!result.goodMismatch.empty())
            throw Failure("the chain flush fails in the good machine: " + result.goodMismatch +
                          "; the chain description does not match the netlist");
        counters_["flush candidates"] = result.candidates;
        counters_["flush cycles"] = result.cycles;
        for (size_t k = 0; k < open.size(); ++k) {
            if (!result.detected[k]) continue;
            classes_[index[k]] = FaultClass::Chain;
            firstPattern_[index[k]] = 0;
        }

        // A shift-path fault that the flush missed may still spoil the load or
        // unload of a capture pattern, which the capture simulation takes as
        // intact. It is left to capture only when its site holds the stuck value
        // all through shifting, so that shifting cannot see it.
        std::vector<std::pair<int, int>> shifting{{circuit_.portScanEnable, 1}, {circuit_.portTestMode, 1},
                                                  {circuit_.portCoreReset, 1}, {circuit_.portRegReset, 1}};
        for (int p : circuit_.dataInputs)
            if (p != circuit_.portCoreReset && p != circuit_.portRegReset) shifting.push_back({p, 0});
        std::vector<Word> value = settle(shifting);
        std::vector<char> sensitive = shiftSensitiveNets(circuit_);
        shiftVisible_.assign(faults_.size(), 0);
        for (size_t i = 0; i < faults_.size(); ++i) {
            if (classes_[i] != FaultClass::Undetected || !shiftSensitiveFault(circuit_, faults_[i], sensitive)) continue;
            int net = siteNet(faults_[i]);
            bool held = !circuit_.inClockNetwork[net] && (faults_[i].value ? value[net].one : value[net].zero) & 1;
            if (faults_[i].port >= 0) held = false;
            if (!held) {
                shiftVisible_[i] = 1;
                counters_["shift-path faults the flush missed, kept from capture"]++;
            }
        }
    }

    Pattern randomPattern(PatternKind kind, int pulse) {
        Pattern p;
        p.kind = kind;
        p.pulse = pulse;
        p.load.resize(circuit_.flops.size());
        uint64_t bits = 0;
        for (size_t f = 0; f < p.load.size(); ++f) {
            if (f % 64 == 0) bits = random_.next();
            p.load[f] = (bits >> (f % 64)) & 1;
        }
        p.force.resize(circuit_.dataInputs.size());
        for (size_t i = 0; i < p.force.size(); ++i) {
            int port = circuit_.dataInputs[i];
            p.force[i] = (port == circuit_.portCoreReset || port == circuit_.portRegReset) ? 1 : random_.next() & 1;
        }
        return p;
    }

    std::vector<int> openFaults(bool capture = true) const {
        std::vector<int> open;
        for (size_t i = 0; i < faults_.size(); ++i)
            if (classes_[i] == FaultClass::Undetected && !(capture && shiftVisible_[i])) open.push_back(static_cast<int>(i));
        return open;
    }

    // fault simulation with dropping, patterns numbered from base, returning
    // the count of first detections of each
    std::vector<int> simulate(const std::vector<Pattern>& patterns, int base, std::vector<int> open,
                              std::vector<FaultClass>& classes, std::vector<int>& first, bool drop = true) {
        std::vector<int> credit(patterns.size(), 0);
        size_t start = 0;
        while (start < patterns.size() && !open.empty()) {
            size_t end = start;
            while (end < patterns.size() && end - start < 64 && patterns[end].kind == patterns[start].kind) ++end;
            std::vector<const Pattern*> group;
            for (size_t k = start; k < end; ++k) group.push_back(&patterns[k]);
            Block block;
            simulator_.good(group, block);
            std::vector<int> lane(open.size(), -1);
            parallel(args_.options.threads, open.size(), [&](size_t i, int thread) {
                uint64_t seen = simulator_.detect(block, faults_[open[i]], thread);
                if (seen) lane[i] = __builtin_ctzll(seen);
            });
            std::vector<int> still;
            for (size_t i = 0; i < open.size(); ++i) {
                if (lane[i] < 0) {
                    still.push_back(open[i]);
                    continue;
                }
                classes[open[i]] = FaultClass::Capture;
                first[open[i]] = base + static_cast<int>(start) + lane[i];
                credit[start + lane[i]]++;
                if (!drop) still.push_back(open[i]);
            }
            open.swap(still);
            start = end;
        }
        return credit;
    }

    void keep(std::vector<Pattern>& fresh, const std::vector<int>& credit, int base) {
        // renumber first detections onto the kept patterns
        std::vector<int> number(fresh.size(), -1);
        for (size_t k = 0; k < fresh.size(); ++k) {
            if (!credit[k]) continue;
            number[k] = static_cast<int>(patterns_.size()) + 1;
            patterns_.push_back(std::move(fresh[k]));
        }
        for (size_t i = 0; i < faults_.size(); ++i) {
            int p = firstPattern_[i] - base;
            if (classes_[i] == FaultClass::Capture && p >= 0 && p < static_cast<int>(fresh.size()))
                firstPattern_[i] = number[p];
        }
    }

    void resetPatterns() {
        std::vector<Pattern> fresh;
        for (int pin = 0; pin < 2; ++pin) {
            Pattern p = randomPattern(PatternKind::Reset, pin);
            std::fill(p.load.begin(), p.load.end(), 1);
            fresh.push_back(p);
        }
        for (int k = 0; k < 30; ++k) fresh.push_back(randomPattern(PatternKind::Reset, k & 1));
        int base = 1000000;
        auto credit = simulate(fresh, base, openFaults(), classes_, firstPattern_);
        keep(fresh, credit, base);
    }

    void randomPatterns() {
        int idle = 0;
        for (int block = 0; block < args_.options.randomBlocks && idle < args_.options.idleBlocks; ++block) {
            std::vector<Pattern> fresh;
            for (int k = 0; k < 64; ++k) fresh.push_back(randomPattern(PatternKind::Capture, (random_.next() & 3) == 0));
            int base = 1000000;
            auto credit = simulate(fresh, base, openFaults(), classes_, firstPattern_);
            int gained = 0;
            for (int c : credit) gained += c;
            idle = gained == 0 ? idle + 1 : 0;
            keep(fresh, credit, base);
            if (block % 10 == 9) log("random block " + std::to_string(block + 1) + " gained " + std::to_string(gained));
        }
    }

    struct Answer {
        int status = -1;   // 1 satisfiable, 0 unsatisfiable, -1 undecided
        std::vector<uint8_t> values;
        std::vector<int> reportFlop, reportPort;
        int choice = -1;
    };

    std::vector<Answer> solve(const std::vector<int>& targets, Query query) {
        return solveProblems(targets.size(), [&](size_t k) { return buildProblem(circuit_, faults_[targets[k]], query); });
    }

    // writes one file of problems per thread and runs the solver on each
    std::vector<Answer> solveProblems(size_t count, const std::function<Problem(size_t)>& build) {
        std::vector<Answer> answers(count);
        int threads = args_.options.threads;
        std::string work = args_.out + "/sat";
        std::system(("mkdir -p " + work).c_str());
        std::vector<std::thread> pool;
        std::vector<std::string> failures(threads);
        for (int t = 0; t < threads; ++t) {
            pool.emplace_back([&, t]() {
                std::string input = work + "/problems_" + std::to_string(t) + ".cnf";
                std::string output = work + "/answers_" + std::to_string(t) + ".txt";
                FILE* file = std::fopen(input.c_str(), "w");
                if (!file) {
                    failures[t] = "cannot write " + input;
                    return;
                }
                int written = 0;
                for (size_t k = t; k < count; k += threads) {
                    Problem problem = build(k);
                    Answer& answer = answers[k];
                    answer.reportFlop = problem.reportFlop;
                    answer.reportPort = problem.reportPort;
                    answer.choice = problem.choice;
                    if (problem.trivial) {
                        answer.status = 0;
                        continue;
                    }
                    std::fprintf(file, "p %zu %d\n", k, problem.variables);
                    for (auto& clause : problem.clauses) {
                        for (size_t j = 0; j < clause.size(); ++j) std::fprintf(file, j ? " %d" : "%d", clause[j]);
                        std::fputc('\n', file);
                    }
                    if (!problem.phases.empty()) {
                        std::fputs("h", file);
                        for (int v : problem.phases) std::fprintf(file, " %d", v);
                        std::fputc('\n', file);
                    }
                    std::fputs("r", file);
                    for (int v : problem.report) std::fprintf(file, " %d", v);
                    std::fputc('\n', file);
                    ++written;
                }
                std::fclose(file);
                if (!written) return;
                std::string command = args_.options.python + " " + args_.options.solver + " " + input + " " + output +
                                      " " + std::to_string(args_.options.conflictBudget);
                if (std::system(command.c_str()) != 0) {
                    failures[t] = "the solver failed: " + command;
                    return;
                }
                std::ifstream answersFile(output);
                std::string line;
                int read = 0;
                while (std::getline(answersFile, line)) {
                    std::istringstream words(line);
                    size_t k;
                    std::string status, bits;
                    words >> k >> status >> bits;
                    if (k >= answers.size()) continue;
                    ++read;
                    if (status == "sat") {
                        answers[k].status = 1;
                        for (char c : bits) answers[k].values.push_back(c == '1');
                    } else if (status == "unsat") {
                        answers[k].status = 0;
                    } else {
                        answers[k].status = -1;
                    }
                }
                if (read != written) failures[t] = "the solver answered " + std::to_string(read) + " of " +
                                                   std::to_string(written) + " problems";
            });
        }
        for (auto& thread : pool) thread.join();
        for (auto& failure : failures)
            if (!failure.empty()) throw Failure(failure);
        return answers;
    }

    void deterministic() {
        std::vector<char> shift = shiftSensitiveNets(circuit_);
        std::vector<int> targets;
        std::vector<char> tried(faults_.size(), 0);
        std::vector<FaultClass> verdict(faults_.size(), FaultClass::Undetected);
        std::vector<char> frameProof(faults_.size(), 0);

        // patterns for the faults that random patterns left
        for (int round = 0; round < args_.options.satRounds; ++round) {
            targets.clear();
            for (int i : openFaults()) {
                if (tried[i]) continue;
                if (!capturePossible(circuit_, faults_[i])) continue;
                targets.push_back(i);
                if (static_cast<int>(targets.size()) >= args_.options.satBatch) break;
            }
            if (targets.empty()) break;
            for (int i : targets) tried[i] = 1;
            auto answers = solve(targets, Query::Capture);
            std::vector<Pattern> fresh;
            std::vector<std::vector<int8_t>> cares;
            int satisfiable = 0, unsatisfiable = 0, undecided = 0;
            for (size_t k = 0; k < targets.size(); ++k) {
                const Answer& answer = answers[k];
                if (answer.status == 0) {
                    ++unsatisfiable;
                    frameProof[targets[k]] = 1;
                    continue;
                }
                if (answer.status < 0) {
                    ++undecided;
                    verdict[targets[k]] = FaultClass::Aborted;
                    continue;
                }
                ++satisfiable;
                int pulse = answer.values[answer.choice] ? 0 : 1;
                // merge into an open pattern when no assigned value conflicts
                std::vector<std::pair<int, int>> flopBits, portBits;
                for (size_t r = 0; r < answer.values.size(); ++r) {
                    if (answer.reportFlop[r] >= 0) flopBits.push_back({answer.reportFlop[r], answer.values[r]});
                    if (answer.reportPort[r] >= 0) portBits.push_back({answer.reportPort[r], answer.values[r]});
                }
                bool placed = false;
                size_t from = fresh.size() > 48 ? fresh.size() - 48 : 0;
                for (size_t p = from; p < fresh.size() && !placed; ++p) {
                    if (fresh[p].pulse != pulse) continue;
                    auto& care = cares[p];
                    bool clash = false;
                    for (auto [f, v] : flopBits)
                        if (care[f] >= 0 && care[f] != v) clash = true;
                    for (auto [port, v] : portBits) {
                        int slot = portSlot(port);
                        if (slot >= 0 && care[circuit_.flops.size() + slot] >= 0 &&
                            care[circuit_.flops.size() + slot] != v)
                            clash = true;
                    }
                    if (clash) continue;
                    apply(fresh[p], care, flopBits, portBits);
                    placed = true;
                }
                if (!placed) {
                    fresh.push_back(randomPattern(PatternKind::Capture, pulse));
                    cares.emplace_back(circuit_.flops.size() + circuit_.dataInputs.size(), -1);
                    apply(fresh.back(), cares.back(), flopBits, portBits);
                }
            }
            int base = 1000000;
            auto credit = simulate(fresh, base, openFaults(), classes_, firstPattern_);
            keep(fresh, credit, base);
            int unconfirmed = 0;
            for (size_t k = 0; k < targets.size(); ++k)
                if (classes_[targets[k]] == FaultClass::Undetected && answers[k].status == 1) {
                    verdict[targets[k]] = FaultClass::Aborted;
                    ++unconfirmed;
                }
            counters_["capture queries"] += static_cast<int>(targets.size());
            counters_["capture queries satisfiable"] += satisfiable;
            counters_["capture queries unsatisfiable"] += unsatisfiable;
            counters_["capture queries undecided"] += undecided;
            counters_["capture patterns not confirmed by simulation"] += unconfirmed;
            log("SAT round " + std::to_string(round + 1) + ": " + std::to_string(targets.size()) + " faults, " +
                std::to_string(satisfiable) + " satisfiable, " + std::to_string(fresh.size()) + " patterns");
        }

        // A fault off the shift path has no effect while shifting, so one capture
        // frame with every flop free covers every pattern, and it is settled
        // there. A shift-path fault is settled only over any frame at all, seen
        // at any pin of a flop, clock gate or macro, which covers shifting too.
        std::vector<int> framed, left;
        for (int i : openFaults(false)) {
            if (verdict[i] != FaultClass::Undetected) continue;
            if (frameProof[i] && !shiftSensitiveFault(circuit_, faults_[i], shift)) framed.push_back(i);
            else left.push_back(i);
        }
        auto settle = [&](const std::vector<int>& list, Query free, Query freeMode, const std::string& name) {
            auto freeAnswers = solve(list, free);
            std::vector<int> untestable;
            for (size_t k = 0; k < list.size(); ++k) {
                if (freeAnswers[k].status == 0) untestable.push_back(list[k]);
                else if (freeAnswers[k].status == 1) verdict[list[k]] = FaultClass::Macro;
                else verdict[list[k]] = FaultClass::Aborted;
            }
            counters_["proof queries, " + name + ", macro outputs free"] += static_cast<int>(list.size());
            auto modeAnswers = solve(untestable, freeMode);
            for (size_t k = 0; k < untestable.size(); ++k) {
                if (modeAnswers[k].status == 0) verdict[untestable[k]] = FaultClass::Redundant;
                else if (modeAnswers[k].status == 1) verdict[untestable[k]] = FaultClass::TestMode;
                else verdict[untestable[k]] = FaultClass::Aborted;
            }
            counters_["proof queries, " + name + ", test_mode free"] += static_cast<int>(untestable.size());
        };
        settle(framed, Query::CaptureFree, Query::CaptureFreeTestMode, "capture frame");

        auto unknownAnswers = solve(left, Query::Unknown);
        std::vector<int> blocked;
        for (size_t k = 0; k < left.size(); ++k) {
            if (unknownAnswers[k].status == 0) blocked.push_back(left[k]);
            else verdict[left[k]] = FaultClass::Aborted;
        }
        counters_["proof queries, any frame, macro outputs unknown"] = static_cast<int>(left.size());
        settle(blocked, Query::Free, Query::FreeTestMode, "any frame");
        for (int i : openFaults(false))
            classes_[i] = verdict[i] == FaultClass::Undetected ? FaultClass::Aborted : verdict[i];
    }

    int portSlot(int port) const {
        for (size_t i = 0; i < circuit_.dataInputs.size(); ++i)
            if (circuit_.dataInputs[i] == port) return static_cast<int>(i);
        return -1;
    }

    void apply(Pattern& pattern, std::vector<int8_t>& care, const std::vector<std::pair<int, int>>& flopBits,
               const std::vector<std::pair<int, int>>& portBits) {
        for (auto [f, v] : flopBits) {
            pattern.load[f] = v;
            care[f] = v;
        }
        for (auto [port, v] : portBits) {
            int slot = portSlot(port);
            if (slot < 0) continue;
            pattern.force[slot] = v;
            care[circuit_.flops.size() + slot] = v;
        }
    }

    // reverse order fault simulation, then numbering in file order
    void compact() {
        std::vector<int> captured;
        for (size_t i = 0; i < faults_.size(); ++i)
            if (classes_[i] == FaultClass::Capture) captured.push_back(static_cast<int>(i));
        std::vector<Pattern> reversed(patterns_.rbegin(), patterns_.rend());
        std::vector<FaultClass> classes(faults_.size(), FaultClass::Undetected);
        std::vector<int> first(faults_.size(), -1);
        auto credit = simulate(reversed, 0, captured, classes, first);
        std::vector<Pattern> kept;
        for (size_t k = reversed.size(); k-- > 0;)
            if (credit[k]) kept.push_back(std::move(reversed[k]));
        // resets first, then captures, so that blocks stay of one kind
        std::stable_partition(kept.begin(), kept.end(), [](const Pattern& p) { return p.kind == PatternKind::Reset; });
        patterns_ = std::move(kept);
        std::vector<FaultClass> check(faults_.size(), FaultClass::Undetected);
        std::vector<int> number(faults_.size(), -1);
        simulate(patterns_, 1, captured, check, number);
        size_t lost = 0;
        for (int i : captured) {
            if (check[i] != FaultClass::Capture) {
                ++lost;
                classes_[i] = FaultClass::Aborted;
                firstPattern_[i] = -1;
            } else {
                firstPattern_[i] = number[i];
            }
        }
        counters_["capture detections lost in compaction"] = static_cast<int>(lost);
    }

    static Sequence sequenceOf(const Pattern& pattern) {
        Sequence sequence;
        sequence.load = pattern.load;
        sequence.force = pattern.force;
        sequence.pulses = pattern.pulses;
        return sequence;
    }

    // read-back patterns in order with fault dropping; the count of first detections of each
    // Only the faults that reach the target macro, or no macro at all, are
    // simulated with a pattern, unless every fault is asked for.
    std::vector<int> simulateReadback(const std::vector<Pattern>& patterns, std::vector<int>& open, int base,
                                      FaultClass detected, const std::vector<MacroReach>* reach = nullptr) {
        std::vector<int> credit(patterns.size(), 0);
        for (size_t k = 0; k < patterns.size() && !open.empty(); ++k) {
            Sequence sequence = sequenceOf(patterns[k]);
            std::vector<int> chosen;
            uint32_t near = 0;
            for (size_t m = 0; reach && m < macros_.size(); ++m)
                if (patterns[k].macros >> m & 1) near |= siblings_[m];
            for (int i : open)
                if (!reach || !(*reach)[i].macros || ((*reach)[i].macros & near)) chosen.push_back(i);
            std::vector<std::vector<const Fault*>> groups;
            for (size_t start = 0; start < chosen.size(); start += 63) {
                groups.emplace_back();
                for (size_t i = start; i < std::min(chosen.size(), start + 63); ++i)
                    groups.back().push_back(&faults_[chosen[i]]);
            }
            std::vector<uint64_t> seen(groups.size(), 0);
            std::atomic<size_t> cursor{0};
            auto worker = [&](int thread) {
                for (size_t g = cursor++; g < groups.size(); g = cursor++) seen[g] = sequencer_->detect(sequence, groups[g], thread);
            };
            std::vector<std::thread> pool;
            for (int thread = 0; thread < args_.options.threads; ++thread) pool.emplace_back(worker, thread);
            for (auto& thread : pool) thread.join();
            std::set<int> found;
            for (size_t i = 0; i < chosen.size(); ++i) {
                if (!(seen[i / 63] >> (i % 63) & 1)) continue;
                found.insert(chosen[i]);
                if (detected == FaultClass::Readback) {
                    classes_[chosen[i]] = FaultClass::Readback;
                    firstPattern_[chosen[i]] = base + static_cast<int>(k);
                }
                credit[k]++;
            }
            std::vector<int> still;
            for (int i : open)
                if (!found.count(i)) still.push_back(i);
            open.swap(still);
        }
        return credit;
    }

    int readbackRound(const std::vector<ReadbackTarget>& targets, const std::vector<char>& pulse,
                      const std::vector<MacroReach>& reach, std::vector<int>& open, const std::string& name) {
        auto answers = solveProblems(targets.size(), [&](size_t k) {
            return buildReadbackProblem(circuit_, macros_, pulse, targets[k]);
        });
        // Answers for macros that share no address logic go into one pattern
        // where their assigned bits agree.
        std::vector<Pattern> fresh;
        std::vector<std::vector<int8_t>> cares;
        int satisfiable = 0, unsatisfiable = 0, undecided = 0;
        for (size_t k = 0; k < targets.size(); ++k) {
            const Answer& answer = answers[k];
            if (answer.status == 0) ++unsatisfiable;
            if (answer.status < 0) ++undecided;
            if (answer.status != 1) continue;
            ++satisfiable;
            std::vector<std::pair<int, int>> flopBits, portBits;
            for (size_t r = 0; r < answer.values.size(); ++r) {
                if (answer.reportFlop[r] >= 0) flopBits.push_back({answer.reportFlop[r], answer.values[r]});
                if (answer.reportPort[r] >= 0) portBits.push_back({answer.reportPort[r], answer.values[r]});
            }
            uint32_t group = siblings_[targets[k].macro];
            bool placed = false;
            for (size_t p = 0; p < fresh.size() && !placed; ++p) {
                if (fresh[p].macros & group) continue;
                const auto& care = cares[p];
                bool clash = false;
                for (auto [f, v] : flopBits)
                    if (care[f] >= 0 && care[f] != v) clash = true;
                for (auto [port, v] : portBits) {
                    int slot = portSlot(port);
                    if (slot >= 0 && care[circuit_.flops.size() + slot] >= 0 && care[circuit_.flops.size() + slot] != v)
                        clash = true;
                }
                if (clash) continue;
                apply(fresh[p], cares[p], flopBits, portBits);
                fresh[p].macros |= 1u << targets[k].macro;
                placed = true;
            }
            if (!placed) {
                fresh.push_back(randomPattern(PatternKind::Readback, 0));
                fresh.back().pulses = 4;
                fresh.back().macros = 1u << targets[k].macro;
                cares.emplace_back(circuit_.flops.size() + circuit_.dataInputs.size(), -1);
                apply(fresh.back(), cares.back(), flopBits, portBits);
            }
        }
        log("read-back " + name + " solved");
        int base = static_cast<int>(patterns_.size() + readbacks_.size()) + 1;
        auto credit = simulateReadback(fresh, open, 1000000, FaultClass::Readback, &reach);
        std::vector<int> number(fresh.size(), -1);
        int gained = 0;
        for (size_t k = 0; k < fresh.size(); ++k) {
            gained += credit[k];
            if (!credit[k]) continue;
            number[k] = base++;
            readbacks_.push_back(std::move(fresh[k]));
        }
        for (size_t i = 0; i < faults_.size(); ++i) {
            int k = firstPattern_[i] - 1000000;
            if (classes_[i] == FaultClass::Readback && k >= 0 && k < static_cast<int>(fresh.size()))
                firstPattern_[i] = number[k];
        }
        std::string kind = targets[0].fault ? "read-back fault queries" : "read-back template queries";
        counters_[kind] += static_cast<int>(targets.size());
        counters_[kind + " satisfiable"] += satisfiable;
        counters_[kind + " unsatisfiable"] += unsatisfiable;
        counters_[kind + " undecided"] += undecided;
        log("read-back " + name + ": " + std::to_string(satisfiable) + " of " + std::to_string(targets.size()) +
            " satisfiable, " + std::to_string(gained) + " faults");
        return gained;
    }

    // Patterns of up to four core_clk pulses: two writes of one macro to words
    // that differ in one address bit, a read of the first, and the capture of
    // its output. A fault counts only after simulation of the whole sequence.
    void readback() {
        macros_ = findMacros(circuit_);
        if (macros_.empty()) return;
        std::vector<char> pulse = pulseNets(circuit_, macros_);
        sequencer_ = std::make_unique<SequenceSimulator>(circuit_, macros_);
        sequencer_->reserve(args_.options.threads);
        std::vector<int> open;
        for (size_t i = 0; i < faults_.size(); ++i)
            if ((classes_[i] == FaultClass::Macro || classes_[i] == FaultClass::Aborted) && !shiftVisible_[i])
                open.push_back(static_cast<int>(i));
        counters_["read-back candidates"] = static_cast<int>(open.size());
        std::vector<MacroReach> reach = macroReach(macros_);

        // macros that share address logic, such as the two halves of the packet buffer, are written together
        siblings_.assign(macros_.size(), 0);
        for (size_t m = 0; m < macros_.size(); ++m) siblings_[m] = 1u << m;
        for (const MacroReach& r : reach)
            if (r.role == 2 && (r.macros & (r.macros - 1)))
                for (size_t m = 0; m < macros_.size(); ++m)
                    if (r.macros >> m & 1) siblings_[m] |= r.macros;

        // templates: each macro, each address bit and value
        int idle = 0;
        for (int round = 0; round < args_.options.readbackRounds && idle < 2 && !open.empty(); ++round) {
            std::vector<ReadbackTarget> targets;
            for (size_t m = 0; m < macros_.size(); ++m)
                for (size_t bit = 0; bit < macros_[m].port[0].address.size(); ++bit)
                    for (int value = 0; value < 2; ++value)
                        targets.push_back({static_cast<int>(m), static_cast<int>(bit), value, random_.next()});
            int gained = readbackRound(targets, pulse, reach, open, "template round " + std::to_string(round + 1));
            idle = gained < 20 ? idle + 1 : 0;
        }

        // Faults left in the address logic get a problem each, taken from
        // the macros in turn so that patterns of unrelated macros can merge.
        std::vector<char> tried(faults_.size(), 0);
        for (int batch = 1; batch <= args_.options.readbackBatches; ++batch) {
            std::vector<std::vector<int>> queues(macros_.size());
            for (int i : open)
                if (classes_[i] == FaultClass::Macro && reach[i].role == 2 && reach[i].macros && !tried[i])
                    queues[__builtin_ctz(reach[i].macros)].push_back(i);
            std::vector<ReadbackTarget> targets;
            for (size_t depth = 0; static_cast<int>(targets.size()) < args_.options.satBatch / 4; ++depth) {
                bool any = false;
                for (size_t m = 0; m < queues.size() && static_cast<int>(targets.size()) < args_.options.satBatch / 4; ++m) {
                    if (depth >= queues[m].size()) continue;
                    int i = queues[m][depth];
                    tried[i] = 1;
                    targets.push_back({static_cast<int>(m), 0, 0, random_.next(), &faults_[i]});
                    any = true;
                }
                if (!any) break;
            }
            if (targets.empty()) break;
            readbackRound(targets, pulse, reach, open, "address batch " + std::to_string(batch));
        }
        for (const Pattern& p : readbacks_)
            for (size_t m = 0; m < macros_.size(); ++m)
                if (p.macros >> m & 1) counters_["read-back patterns, " + macros_[m].name]++;

        // The macro model must never see a fault proven untestable on the capture frame.
        std::vector<int> proven;
        for (size_t i = 0; i < faults_.size(); ++i)
            if (classes_[i] == FaultClass::Redundant || classes_[i] == FaultClass::TestMode)
                proven.push_back(static_cast<int>(i));
        std::vector<int> checked = proven;
        simulateReadback(readbacks_, proven, 0, FaultClass::Undetected);
        std::set<int> left(proven.begin(), proven.end());
        for (int i : checked)
            if (!left.count(i))
                contradictions_.push_back(faults_[i].label + " sa" + std::to_string(faults_[i].value) + " " +
                                          className(classes_[i]));
        counters_["proven faults checked against the read-back patterns"] = static_cast<int>(checked.size());
    }

    // The macros a fault can reach combinationally, through their inputs or
    // from their outputs, and the strongest pin role it reaches: a fault on a
    // pin takes that pin's role, one ahead of the macros the strongest role it
    // reaches, and one behind them only counts as data.
    std::vector<MacroReach> macroReach(const std::vector<MacroInfo>& macros) const {
        std::map<int, int> byElement;
        for (size_t m = 0; m < macros.size(); ++m) byElement[macros[m].element] = static_cast<int>(m);
        const MacroPin rank[] = {MacroPin::Clock, MacroPin::Enable, MacroPin::Address, MacroPin::Mask, MacroPin::Data};
        auto roleOf = [&](MacroPin kind) {
            for (int r = 0; r < 5; ++r)
                if (rank[r] == kind) return r;
            return 4;
        };
        // nets behind each macro's outputs
        std::vector<uint32_t> behind(circuit_.nets.size(), 0);
        for (size_t m = 0; m < macros.size(); ++m) {
            std::vector<int> stack;
            for (int net : circuit_.elements[macros[m].element].out)
                if (net >= 0) stack.push_back(net);
            while (!stack.empty()) {
                int net = stack.back();
                stack.pop_back();
                if (behind[net] >> m & 1) continue;
                behind[net] |= 1u << m;
                for (const Load& load : circuit_.nets[net].loads)
                    if (load.element >= 0 && circuit_.elements[load.element].kind == Kind::Gate &&
                        circuit_.elements[load.element].out[0] >= 0)
                        stack.push_back(circuit_.elements[load.element].out[0]);
            }
        }
        std::vector<MacroReach> reach(faults_.size());
        std::vector<int> seen(circuit_.nets.size(), -1);
        for (size_t i = 0; i < faults_.size(); ++i) {
            const Fault& fault = faults_[i];
            MacroReach& r = reach[i];
            int site = fault.port >= 0 ? circuit_.ports[fault.port].net : fault.net;
            if (fault.element >= 0 && byElement.count(fault.element)) {
                int m = byElement[fault.element];
                r.macros |= 1u << m;
                r.role = roleOf(macros[m].pinKind[fault.pin]);
                continue;
            }
            if (fault.element >= 0) {
                const Element& element = circuit_.elements[fault.element];
                site = element.in[fault.pin];
                if (site >= 0) r.macros |= behind[site];
            } else if (site >= 0) {
                r.macros |= behind[site];
            }
            std::vector<int> stack;
            if (fault.element >= 0) {
                const Element& element = circuit_.elements[fault.element];
                if (element.kind == Kind::Gate && element.out[0] >= 0) stack.push_back(element.out[0]);
            } else if (site >= 0) {
                stack.push_back(site);
            }
            while (!stack.empty()) {
                int net = stack.back();
                stack.pop_back();
                if (seen[net] == static_cast<int>(i)) continue;
                seen[net] = static_cast<int>(i);
                for (const Load& load : circuit_.nets[net].loads) {
                    if (load.element < 0) continue;
                    const Element& element = circuit_.elements[load.element];
                    if (element.kind == Kind::Gate && element.out[0] >= 0) {
                        stack.push_back(element.out[0]);
                    } else if (byElement.count(load.element)) {
                        int m = byElement[load.element];
                        r.macros |= 1u << m;
                        r.role = std::min(r.role, roleOf(macros[m].pinKind[load.pin]));
                    }
                }
            }
        }
        return reach;
    }

    // Aborted faults on a flop's scan enable, by what keeps the flush from
    // seeing the flop take D while shifting.
    std::vector<std::pair<std::string, int>> scanEnableSplit() const {
        std::vector<char> crossing = crossClockFlops(circuit_);
        std::vector<std::pair<std::string, int>> split{
            {"stuck at 0, D is the scan data net", 0},        {"stuck at 0, D from the other clock", 0},
            {"stuck at 0, D from a macro output", 0},          {"stuck at 0, D from later cells of its chain", 0},
            {"stuck at 0, other", 0},                          {"stuck at 1", 0},
            {"scan enable tree", 0}};
        for (size_t i = 0; i < faults_.size(); ++i) {
            if (classes_[i] != FaultClass::Aborted) continue;
            const Fault& fault = faults_[i];
            if (fault.element < 0 || circuit_.elements[fault.element].kind != Kind::Flop ||
                fault.pin != circuit_.elements[fault.element].cell->scanEnablePin) {
                int net = fault.net >= 0 ? fault.net : fault.element >= 0 ? circuit_.elements[fault.element].out[0] : -1;
                bool tree = false;
                if (net >= 0)
                    for (const Load& load : circuit_.nets[net].loads)
                        if (load.element >= 0 && circuit_.elements[load.element].kind == Kind::Flop &&
                            load.pin == circuit_.elements[load.element].cell->scanEnablePin)
                            tree = true;
                if (tree) split[6].second++;
                continue;
            }
            if (fault.value == 1) {
                split[5].second++;
                continue;
            }
            const Element& element = circuit_.elements[fault.element];
            const Cell& cell = *element.cell;
            int f = circuit_.flopOf[fault.element];
            int data = -1;
            for (const Step& step : cell.nextState)
                if (step.op == Op::Input && step.input != cell.clockPin && step.input != cell.scanDataPin &&
                    step.input != cell.scanEnablePin)
                    data = step.input;
            if (data >= 0 && element.in[data] == element.in[cell.scanDataPin]) {
                split[0].second++;
                continue;
            }
            if (crossing[f]) {
                split[1].second++;
                continue;
            }
            bool macro = false, later = false;
            std::vector<int> stack{data >= 0 ? element.in[data] : -1};
            std::set<int> seen;
            while (!stack.empty()) {
                int net = stack.back();
                stack.pop_back();
                if (net < 0 || !seen.insert(net).second) continue;
                int driver = circuit_.nets[net].driver;
                if (driver < 0) continue;
                const Element& source = circuit_.elements[driver];
                if (source.kind == Kind::Gate) {
                    for (int input : source.in) stack.push_back(input);
                } else if (source.kind == Kind::Macro) {
                    macro = true;
                } else if (source.kind == Kind::Flop) {
                    int g = circuit_.flopOf[driver];
                    if (circuit_.chainOf[g] == circuit_.chainOf[f] && circuit_.positionOf[g] > circuit_.positionOf[f])
                        later = true;
                }
            }
            split[macro ? 2 : later ? 3 : 4].second++;
        }
        return split;
    }

    // the macro class by role and by macro
    std::vector<std::pair<std::string, int>> macroSplit() const {
        std::vector<MacroInfo> macros = macros_.empty() ? findMacros(circuit_) : macros_;
        std::vector<MacroReach> reach = macroReach(macros);
        const char* names[] = {"clock", "enable", "address", "mask", "data"};
        std::vector<std::pair<std::string, int>> split;
        for (int r = 0; r < 5; ++r) split.push_back({std::string("by role, ") + names[r], 0});
        for (auto& macro : macros) split.push_back({"by macro, " + macro.name, 0});
        split.push_back({"by macro, more than one", 0});
        split.push_back({"by macro, none", 0});
        for (size_t i = 0; i < faults_.size(); ++i) {
            if (classes_[i] != FaultClass::Macro) continue;
            split[reach[i].role].second++;
            uint32_t m = reach[i].macros;
            if (m == 0) split[5 + macros.size() + 1].second++;
            else if (m & (m - 1)) split[5 + macros.size()].second++;
            else split[5 + __builtin_ctz(m)].second++;
        }
        return split;
    }

    std::string bits(const std::vector<Word>& state, const Chain& chain, bool known) const {
        std::string text;
        for (int f : chain.flops) {
            const Cell& cell = *circuit_.elements[circuit_.flops[f]].cell;
            Word w = state[f];
            if (cell.outputInverted) w = wordNot(w);
            if (w.one & 1) text += '1';
            else if (w.zero & 1) text += '0';
            else text += known ? '0' : 'X';
        }
        return text;
    }

    void write() {
        std::string directory = args_.out;
        std::ofstream out(directory + "/patterns.txt");
        if (!out) throw Failure("cannot write " + directory + "/patterns.txt");
        out << "# written by atpg/main.cpp (make atpg-" << circuit_.design << ") from " << args_.netlist << "\n";
        out << "format pinega_hec patterns 2\n";
        out << "design " << circuit_.design << "\n";
        for (auto& chain : circuit_.chains) out << "chain " << chain.index << " " << chain.flops.size() << "\n";
        out << "scan_in capture " << kScanInCapture << "\n";

        out << "pattern 0 flush\n";
        for (auto& chain : circuit_.chains) {
            std::string text;
            for (int f : chain.flops) text += flushValues_[f] ? '1' : '0';
            out << "load " << chain.index << " " << text << "\n";
        }
        for (const char* what : {"fill", "unload"}) {
            for (auto& chain : circuit_.chains) {
                std::string text;
                for (int f : chain.flops) text += flushValues_[f] ? '1' : '0';
                out << what << " " << chain.index << " " << text << "\n";
            }
        }
        out << "end\n";

        size_t start = 0;
        while (start < patterns_.size()) {
            size_t end = start;
            while (end < patterns_.size() && end - start < 64 && patterns_[end].kind == patterns_[start].kind) ++end;
            for (size_t k = start; k < end; ++k) {
                Block block;
                simulator_.good({&patterns_[k]}, block);
                const Pattern& p = patterns_[k];
                out << "pattern " << k + 1 << (p.kind == PatternKind::Reset ? " reset" : " capture") << "\n";
                for (auto& chain : circuit_.chains) {
                    std::string text;
                    for (int f : chain.flops) text += p.load[f] ? '1' : '0';
                    out << "load " << chain.index << " " << text << "\n";
                }
                for (size_t i = 0; i < circuit_.dataInputs.size(); ++i)
                    out << "force " << circuit_.ports[circuit_.dataInputs[i]].name << " " << int(p.force[i]) << "\n";
                for (int port : circuit_.measuredOutputs) {
                    Word w = block.measure.value[circuit_.ports[port].net];
                    out << "measure " << circuit_.ports[port].name << " " << (w.one & 1 ? '1' : w.zero & 1 ? '0' : 'X')
                        << "\n";
                }
                if (p.kind == PatternKind::Reset) out << "pulse " << (p.pulse == 0 ? "rst_n" : "reg_rst_n") << "\n";
                else out << "pulse " << (p.pulse == 0 ? "core_clk" : "reg_clk") << "\n";
                const std::vector<Word>& after = p.kind == PatternKind::Reset ? block.reset.next : block.measure.next;
                for (auto& chain : circuit_.chains) out << "unload " << chain.index << " " << bits(after, chain, false) << "\n";
                out << "end\n";
            }
            start = end;
        }
        for (size_t k = 0; k < readbacks_.size(); ++k) {
            const Pattern& p = readbacks_[k];
            out << "pattern " << patterns_.size() + k + 1 << " readback";
            for (size_t m = 0; m < macros_.size(); ++m)
                if (p.macros >> m & 1) out << " " << macros_[m].name;
            out << "\n";
            for (auto& chain : circuit_.chains) {
                std::string text;
                for (int f : chain.flops) text += p.load[f] ? '1' : '0';
                out << "load " << chain.index << " " << text << "\n";
            }
            for (size_t i = 0; i < circuit_.dataInputs.size(); ++i)
                out << "force " << circuit_.ports[circuit_.dataInputs[i]].name << " " << int(p.force[i]) << "\n";
            for (int pulse = 0; pulse < p.pulses; ++pulse) out << "pulse core_clk\n";
            std::vector<uint8_t> after = sequencer_->good(sequenceOf(p), 0);
            for (auto& chain : circuit_.chains) {
                std::string text;
                for (int f : chain.flops) {
                    bool inverted = circuit_.elements[circuit_.flops[f]].cell->outputInverted;
                    text += after[f] == 2 ? 'X' : ((after[f] == 1) != inverted) ? '1' : '0';
                }
                out << "unload " << chain.index << " " << text << "\n";
            }
            out << "end\n";
        }
        out.close();

        std::ofstream faultsFile(directory + "/faults.txt");
        std::map<FaultClass, int> count;
        for (size_t i = 0; i < faults_.size(); ++i) {
            count[classes_[i]]++;
            faultsFile << i << " " << faults_[i].label << " sa" << faults_[i].value << " " << className(classes_[i])
                       << " ";
            if (classes_[i] == FaultClass::Chain || classes_[i] == FaultClass::Capture || classes_[i] == FaultClass::Readback)
                faultsFile << firstPattern_[i];
            else faultsFile << "-";
            faultsFile << "\n";
        }
        faultsFile.close();

        size_t total = faults_.size();
        int detected = count[FaultClass::Chain] + count[FaultClass::Capture] + count[FaultClass::Readback];
        int untestable = count[FaultClass::Redundant] + count[FaultClass::Tied] + count[FaultClass::TestMode];
        double testCoverage = 100.0 * detected / std::max<size_t>(1, total - untestable);
        std::ofstream report(directory + "/report.txt");
        report << "design " << circuit_.design << "\n";
        report << "netlist " << args_.netlist << "\n";
        report << "chains " << args_.chains << "\n";
        report << "cells " << circuit_.elements.size() << ", flops " << circuit_.flops.size() << ", clock gates "
               << circuit_.clockGates.size() << ", macros " << circuit_.macros.size() << "\n";
        report << "faults uncollapsed " << list_.all.size() << ", collapsed " << total
               << " (coverage is counted on the collapsed list)\n";
        report << "unconnected pins left out " << list_.openPins << "\n";
        for (auto& [kind, number] : circuit_.excluded) report << "excluded " << kind << " " << number << "\n";
        for (auto& [kind, number] : circuit_.excludedFaults) report << "excluded faults " << kind << " " << number << "\n";
        const FaultClass order[] = {FaultClass::Chain, FaultClass::Capture, FaultClass::Readback, FaultClass::Redundant, FaultClass::Tied,
                                    FaultClass::TestMode, FaultClass::Macro, FaultClass::Aborted};
        for (FaultClass c : order)
            report << "class " << className(c) << " " << count[c] << " " << percent(count[c], total) << "\n";
        for (auto& [name, value] : counters_) report << "count " << name << " " << value << "\n";
        for (auto& [kind, number] : scanEnableSplit()) report << "aborted on scan enable, " << kind << " " << number << "\n";
        for (auto& note : notes_) report << "note " << note << "\n";
        for (auto& [kind, number] : macroSplit()) report << "macro class, " << kind << " " << number << "\n";
        report << "patterns " << patterns_.size() + readbacks_.size() + 1 << " (1 flush, " << patterns_.size()
               << " capture and reset, " << readbacks_.size() << " read-back)\n";
        report << "fault coverage " << percent(detected, total) << " (" << detected << " of " << total << ")\n";
        report << "test coverage " << percent(detected, total - untestable) << " (" << detected << " of "
               << total - untestable << ")\n";
        char seconds[32];
        std::snprintf(seconds, sizeof seconds, "%.0f", seconds_);
        report << "run time " << seconds << " s, " << args_.options.threads << " threads, seed " << args_.options.seed
               << "\n";
        char figure[32];
        std::snprintf(figure, sizeof figure, "%.2f%%", testCoverage);
        for (auto& text : contradictions_) report << "contradiction " << text << " is detected by a read-back pattern\n";
        if (!contradictions_.empty())
            report << "ATPG FAIL " << circuit_.design << " " << contradictions_.size()
                   << " faults proven untestable are detected by read-back patterns\n";
        else
            report << (testCoverage >= 95.0 ? "ATPG PASS " : "ATPG FAIL ") << circuit_.design << " test coverage "
                   << figure << " against at least 95.00%\n";
        report.close();
        std::ifstream again(directory + "/report.txt");
        std::cout << again.rdbuf();
    }
};

}  // namespace

int main(int argc, char** argv) {
    std::string design = "?";
    std::string out;
    try {
        Arguments args = parse(argc, argv);
        out = args.out;
        Library library;
        library.read(args.liberty, false);
        for (auto& path : args.macroLibraries) library.read(path, true);
        Netlist netlist;
        netlist.read(args.netlist);
        Circuit circuit;
        circuit.build(netlist, library);
        circuit.readChains(args.chains);
        design = circuit.design;
        if (!args.def.empty()) {
            auto counts = countPhysicalCells(args.def);
            for (auto& [kind, number] : counts)
                if (kind != "components") circuit.excluded[kind + " (DEF)"] = number;
        }
        for (auto& element : circuit.elements) {
            if (element.kind == Kind::Tie) {
                circuit.excluded["tie cells"]++;
                circuit.excludedFaults["tie"] += 2;
            } else if (element.kind == Kind::Sink) {
                circuit.excluded["antenna diodes"]++;
                circuit.excludedFaults["antenna"] += 2 * static_cast<int>(element.in.size());
            } else if (element.kind == Kind::Macro) {
                circuit.excluded["macros, insides not modelled"]++;
            }
        }
        if (circuit.undrivenNets) throw Failure(std::to_string(circuit.undrivenNets) + " nets with loads have no driver");
        std::system(("mkdir -p " + args.out).c_str());
        FaultList list;
        list.build(circuit);
        std::fprintf(stderr, "%s: %zu elements, %zu flops, %zu faults, %zu collapsed\n", circuit.design.c_str(),
                     circuit.elements.size(), circuit.flops.size(), list.all.size(), list.collapsed.size());
        Generator generator(circuit, list, args);
        generator.run();
    } catch (const std::exception& error) {
        std::cerr << "ATPG FAIL " << design << ": " << error.what() << "\n";
        if (!out.empty()) {
            std::system(("mkdir -p " + out).c_str());
            std::ofstream report(out + "/report.txt");
            report << "ATPG FAIL " << design << ": " << error.what() << "\n";
        }
        return 1;
    }
    return 0;
}
