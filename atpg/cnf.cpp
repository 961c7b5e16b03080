#include "cnf.h"
#include "rails.h"
#include "readback.h"

#include <unordered_map>

namespace {

class Encoder : RailBuilder {
public:
    Encoder(const Circuit& circuit, const Fault& fault, Query query, Problem& problem)
        : RailBuilder(problem), circuit_(circuit), fault_(fault), query_(query) {
        problem_.variables = 1;
        problem_.clauses.push_back({kTrue});
        if (frame()) {
            choice_ = newVariable();
            problem_.choice = static_cast<int>(problem_.report.size());
            problem_.report.push_back(choice_);
            problem_.reportFlop.push_back(-1);
            problem_.reportPort.push_back(-1);
        }
    }

    void encode() {
        markCone();
        std::vector<int> differences;
        auto observe = [&](Rail good, Rail bad) {
            int d = orLiteral(andLiteral(good.one, bad.zero), andLiteral(good.zero, bad.one));
            if (d != kFalse) differences.push_back(d);
        };
        Rail stuck = fault_.value ? railOne : railZero;

        if (fault_.port >= 0) {
            const std::string& name = circuit_.ports[fault_.port].name;
            bool measured = !frame() || name.rfind("scan_out[", 0) != 0;
            if (measured) observe(good(circuit_.ports[fault_.port].net), stuck);
        }

        // outputs
        for (int p : circuit_.outputs) {
            int net = circuit_.ports[p].net;
            if (!inCone_.count(net)) continue;
            if (frame() && circuit_.ports[p].name.rfind("scan_out[", 0) == 0) continue;
            observe(good(net), faulty(net));
        }

        if (frame()) {
            // a macro input is an observation point only when the macro is taken as known
            if (macroFree()) {
                for (auto& [net, unused] : inCone_)
                    for (const Load& load : circuit_.nets[net].loads)
                        if (load.element >= 0 && circuit_.elements[load.element].kind == Kind::Macro)
                            observe(good(net), faulty(net));
                if (fault_.element >= 0 && circuit_.elements[fault_.element].kind == Kind::Macro)
                    observe(good(circuit_.elements[fault_.element].in[fault_.pin]), stuck);
            }
            std::vector<int> flops;
            std::unordered_map<int, bool> seen;
            auto consider = [&](int element) {
                if (circuit_.elements[element].kind != Kind::Flop || seen[element]) return;
                seen[element] = true;
                flops.push_back(element);
            };
            for (auto& [net, unused] : inCone_)
                for (const Load& load : circuit_.nets[net].loads)
                    if (load.element >= 0) consider(load.element);
            for (auto& [net, unused] : inCone1_)
                for (const Load& load : circuit_.nets[net].loads)
                    if (load.element >= 0) consider(load.element);
            if (fault_.element >= 0) consider(fault_.element);
            for (int e : flops) {
                const Element& element = circuit_.elements[e];
                const Cell& cell = *element.cell;
                int f = circuit_.flopOf[e];
                Rail q = flopState(f);
                Rail state = cell.outputInverted ? Rail{q.zero, q.one} : q;
                std::vector<Rail> goodPins, badPins;
                for (size_t i = 0; i < element.in.size(); ++i) {
                    goodPins.push_back(good(element.in[i]));
                    Rail bad = faulty(element.in[i]);
                    if (e == fault_.element && static_cast<int>(i) == fault_.pin) bad = stuck;
                    badPins.push_back(bad);
                }
                int clockNet = element.in[cell.clockPin];
                Rail goodClock1 = good1(clockNet);
                Rail badClock1 = faulty1(clockNet);
                if (e == fault_.element && fault_.pin == cell.clockPin) badClock1 = stuck;
                observe(next(cell, goodPins, goodClock1, state), next(cell, badPins, badClock1, state));
            }
        } else {
            auto sequential = [&](int element) {
                Kind kind = circuit_.elements[element].kind;
                if (kind == Kind::Flop || kind == Kind::ClockGate) return true;
                return kind == Kind::Macro && macroFree();
            };
            for (auto& [net, unused] : inCone_) {
                bool reaches = false;
                for (const Load& load : circuit_.nets[net].loads)
                    if (load.element >= 0 && sequential(load.element)) reaches = true;
                if (reaches) observe(good(net), faulty(net));
            }
            if (fault_.element >= 0 && sequential(fault_.element)) {
                int net = circuit_.elements[fault_.element].in[fault_.pin];
                observe(good(net), stuck);
            }
        }

        if (differences.empty()) {
            problem_.trivial = true;
            return;
        }
        problem_.clauses.push_back(differences);
    }

private:
    const Circuit& circuit_;
    const Fault& fault_;
    Query query_;

    bool frame() const {
        return query_ == Query::Capture || query_ == Query::CaptureFree || query_ == Query::CaptureFreeTestMode;
    }
    bool macroFree() const { return query_ != Query::Capture && query_ != Query::Unknown; }
    bool testModeFree() const { return query_ == Query::FreeTestMode || query_ == Query::CaptureFreeTestMode; }
    int choice_ = 0;
    std::unordered_map<int, bool> inCone_, inCone1_;
    std::unordered_map<int, Rail> good_, faulty_, good1_, faulty1_;
    std::unordered_map<int, Rail> flopState_;

    Rail freeRail(int flop, int port) {
        int v = newVariable();
        if (query_ == Query::Capture && (flop >= 0 || port >= 0)) {
            problem_.report.push_back(v);
            problem_.reportFlop.push_back(flop);
            problem_.reportPort.push_back(port);
        }
        return {v, -v};
    }

    // the Q value of a flop as loaded
    Rail flopState(int f) {
        auto found = flopState_.find(f);
        if (found != flopState_.end()) return found->second;
        Rail r = freeRail(f, -1);
        flopState_[f] = r;
        return r;
    }

    Rail source(int net) {
        const NetInfo& info = circuit_.nets[net];
        if (info.constant >= 0) return info.constant ? railOne : railZero;
        if (info.inputPort >= 0) {
            int p = info.inputPort;
            if (p == circuit_.portTestMode && !testModeFree()) return railOne;
            if (frame()) {
                if (p == circuit_.portScanEnable || p == circuit_.portCoreClock || p == circuit_.portRegClock)
                    return railZero;
                if (p == circuit_.portCoreReset || p == circuit_.portRegReset) return railOne;
                if (circuit_.ports[p].name.rfind("scan_in[", 0) == 0) return kScanInCapture ? railOne : railZero;
            }
            return freeRail(-1, p);
        }
        if (info.driver < 0) return railUnknown;
        const Element& element = circuit_.elements[info.driver];
        switch (element.kind) {
        case Kind::Tie: return element.cell->constant ? railOne : railZero;
        case Kind::Flop: {
            Rail q = flopState(circuit_.flopOf[info.driver]);
            return q;
        }
        case Kind::Macro:
            return macroFree() ? freeRail(-1, -1) : railUnknown;
        case Kind::ClockGate:
            if (!frame()) return freeRail(-1, -1);
            break;
        default: break;
        }
        return railUnknown;
    }

    Rail good(int net) {
        if (net < 0) return railUnknown;
        auto found = good_.find(net);
        if (found != good_.end()) return found->second;
        const NetInfo& info = circuit_.nets[net];
        Rail r;
        if (info.driver >= 0 && circuit_.elements[info.driver].kind == Kind::Gate) {
            const Element& element = circuit_.elements[info.driver];
            std::vector<Rail> pins;
            for (int input : element.in) pins.push_back(good(input));
            r = program(element.cell->function, pins.data());
        } else if (info.driver >= 0 && circuit_.elements[info.driver].kind == Kind::ClockGate &&
                   frame()) {
            r = clockGate(info.driver, false, false);
        } else {
            r = source(net);
        }
        good_[net] = r;
        return r;
    }

    Rail clockGate(int e, bool bad, bool pulse) {
        const Element& element = circuit_.elements[e];
        const Cell& cell = *element.cell;
        auto pin = [&](int index) -> Rail {
            if (bad && e == fault_.element && index == fault_.pin) return fault_.value ? railOne : railZero;
            int net = element.in[index];
            return bad ? faulty(net) : good(net);
        };
        Rail clock0 = pin(cell.clockPin);
        Rail enable = pin(cell.enablePin);
        if (cell.testPin >= 0) enable = orRail(enable, pin(cell.testPin));
        Rail latch = muxRail(clock0, enable, railUnknown);
        if (!pulse) return andRail(clock0, latch);
        int clockNet = element.in[cell.clockPin];
        Rail clock1 = bad ? faulty1(clockNet) : good1(clockNet);
        return andRail(clock1, latch);
    }

    Rail faulty(int net) {
        if (net < 0) return railUnknown;
        if (net == fault_.net) return fault_.value ? railOne : railZero;
        if (!inCone_.count(net)) return good(net);
        auto found = faulty_.find(net);
        if (found != faulty_.end()) return found->second;
        const NetInfo& info = circuit_.nets[net];
        const Element& element = circuit_.elements[info.driver];
        Rail r;
        if (element.kind == Kind::Gate) {
            std::vector<Rail> pins;
            for (size_t i = 0; i < element.in.size(); ++i) {
                if (info.driver == fault_.element && static_cast<int>(i) == fault_.pin)
                    pins.push_back(fault_.value ? railOne : railZero);
                else
                    pins.push_back(faulty(element.in[i]));
            }
            r = program(element.cell->function, pins.data());
        } else if (element.kind == Kind::ClockGate && frame()) {
            r = clockGate(info.driver, true, false);
        } else {
            r = good(net);
        }
        faulty_[net] = r;
        return r;
    }

    Rail good1(int net) {
        if (net < 0) return railUnknown;
        if (!circuit_.inClockNetwork[net]) return good(net);
        auto found = good1_.find(net);
        if (found != good1_.end()) return found->second;
        const NetInfo& info = circuit_.nets[net];
        Rail r;
        if (info.inputPort == circuit_.portCoreClock) {
            r = {choice_, -choice_};
        } else if (info.inputPort == circuit_.portRegClock) {
            r = {-choice_, choice_};
        } else if (info.driver >= 0 && circuit_.elements[info.driver].kind == Kind::Gate) {
            const Element& element = circuit_.elements[info.driver];
            std::vector<Rail> pins;
            for (int input : element.in) pins.push_back(good1(input));
            r = program(element.cell->function, pins.data());
        } else if (info.driver >= 0 && circuit_.elements[info.driver].kind == Kind::ClockGate) {
            r = clockGate(info.driver, false, true);
        } else {
            r = good(net);
        }
        good1_[net] = r;
        return r;
    }

    Rail faulty1(int net) {
        if (net < 0) return railUnknown;
        if (!circuit_.inClockNetwork[net]) return faulty(net);
        if (net == fault_.net) return fault_.value ? railOne : railZero;
        if (!inCone1_.count(net)) return good1(net);
        auto found = faulty1_.find(net);
        if (found != faulty1_.end()) return found->second;
        const NetInfo& info = circuit_.nets[net];
        const Element& element = circuit_.elements[info.driver];
        Rail r;
        if (element.kind == Kind::Gate) {
            std::vector<Rail> pins;
            for (size_t i = 0; i < element.in.size(); ++i) {
                if (info.driver == fault_.element && static_cast<int>(i) == fault_.pin)
                    pins.push_back(fault_.value ? railOne : railZero);
                else
                    pins.push_back(faulty1(element.in[i]));
            }
            r = program(element.cell->function, pins.data());
        } else {
            r = clockGate(info.driver, true, true);
        }
        faulty1_[net] = r;
        return r;
    }

    // nets the fault can change with the clocks low, and during the pulse
    void markCone() {
        std::vector<int> stack;
        if (fault_.net >= 0) stack.push_back(fault_.net);
        if (fault_.element >= 0) {
            const Element& element = circuit_.elements[fault_.element];
            bool passes = element.kind == Kind::Gate || (element.kind == Kind::ClockGate && frame());
            if (passes && element.out[0] >= 0) stack.push_back(element.out[0]);
        }
        while (!stack.empty()) {
            int net = stack.back();
            stack.pop_back();
            if (inCone_.count(net)) continue;
            inCone_[net] = true;
            for (const Load& load : circuit_.nets[net].loads) {
                if (load.element < 0) continue;
                const Element& element = circuit_.elements[load.element];
                bool passes =
                    element.kind == Kind::Gate || (element.kind == Kind::ClockGate && frame());
                if (passes && element.out[0] >= 0) stack.push_back(element.out[0]);
            }
        }
        if (!frame()) return;
        for (auto& [net, unused] : inCone_)
            for (const Load& load : circuit_.nets[net].loads) {
                if (load.element < 0) continue;
                const Element& element = circuit_.elements[load.element];
                if (element.kind == Kind::Flop) continue;
                int out = element.out.empty() ? -1 : element.out[0];
                if (out >= 0 && circuit_.inClockNetwork[out]) stack.push_back(out);
            }
        if (fault_.net >= 0 && circuit_.inClockNetwork[fault_.net]) stack.push_back(fault_.net);
        // a clock gate or clock buffer with a faulty input changes its own output during the pulse
        if (fault_.element >= 0) {
            const Element& element = circuit_.elements[fault_.element];
            bool passes = element.kind == Kind::Gate || element.kind == Kind::ClockGate;
            if (passes && element.out[0] >= 0 && circuit_.inClockNetwork[element.out[0]]) stack.push_back(element.out[0]);
        }
        while (!stack.empty()) {
            int net = stack.back();
            stack.pop_back();
            if (inCone1_.count(net)) continue;
            inCone1_[net] = true;
            for (const Load& load : circuit_.nets[net].loads) {
                if (load.element < 0) continue;
                const Element& element = circuit_.elements[load.element];
                if (element.kind == Kind::Flop) continue;
                int out = element.out.empty() ? -1 : element.out[0];
                if (out >= 0 && circuit_.inClockNetwork[out]) stack.push_back(out);
            }
        }
    }
};

}  // namespace

bool capturePossible(const Circuit& circuit, const Fault& fault) {
    if (fault.net >= 0 && circuit.inClockNetwork[fault.net]) return false;
    if (fault.element >= 0) {
        const Element& element = circuit.elements[fault.element];
        if (element.kind == Kind::Flop && fault.pin == element.cell->clockPin) return false;
        if (element.kind == Kind::ClockGate && fault.pin == element.cell->clockPin) return false;
        if (element.kind == Kind::Gate && element.out[0] >= 0 && circuit.inClockNetwork[element.out[0]]) return false;
        if (element.kind == Kind::Macro || element.kind == Kind::Sink) return false;
    }
    return true;
}

Problem buildProblem(const Circuit& circuit, const Fault& fault, Query query) {
    Problem problem;
    Encoder encoder(circuit, fault, query, problem);
    encoder.encode();
    return problem;
}
