#pragma once

#include "cnf.h"

constexpr int kTrue = 1;
constexpr int kFalse = -1;

// a signal as two literals, one for 1 and one for 0, both false when unknown
struct Rail {
    int one, zero;
};

const Rail railOne{kTrue, kFalse};
const Rail railZero{kFalse, kTrue};
const Rail railUnknown{kFalse, kFalse};

inline bool binary(Rail r) { return r.zero == -r.one; }

// clauses of three-valued gates, shared by the problem builders
class RailBuilder {
public:
    explicit RailBuilder(Problem& problem) : problem_(problem) {}

protected:
    Problem& problem_;

    int newVariable() { return ++problem_.variables; }

    int andLiteral(int a, int b) {
        if (a == kFalse || b == kFalse) return kFalse;
        if (a == kTrue) return b;
        if (b == kTrue) return a;
        if (a == b) return a;
        if (a == -b) return kFalse;
        int v = newVariable();
        problem_.clauses.push_back({-v, a});
        problem_.clauses.push_back({-v, b});
        problem_.clauses.push_back({v, -a, -b});
        return v;
    }
    int orLiteral(int a, int b) { return -andLiteral(-a, -b); }
    int xorLiteral(int a, int b) {
        if (a == kFalse) return b;
        if (b == kFalse) return a;
        if (a == kTrue) return -b;
        if (b == kTrue) return -a;
        if (a == b) return kFalse;
        if (a == -b) return kTrue;
        int v = newVariable();
        problem_.clauses.push_back({-v, a, b});
        problem_.clauses.push_back({-v, -a, -b});
        problem_.clauses.push_back({v, -a, b});
        problem_.clauses.push_back({v, a, -b});
        return v;
    }

    Rail andRail(Rail a, Rail b) {
        if (binary(a) && binary(b)) {
            int v = andLiteral(a.one, b.one);
            return {v, -v};
        }
        return {andLiteral(a.one, b.one), orLiteral(a.zero, b.zero)};
    }
    Rail orRail(Rail a, Rail b) {
        if (binary(a) && binary(b)) {
            int v = orLiteral(a.one, b.one);
            return {v, -v};
        }
        return {orLiteral(a.one, b.one), andLiteral(a.zero, b.zero)};
    }
    Rail xorRail(Rail a, Rail b) {
        if (binary(a) && binary(b)) {
            int v = xorLiteral(a.one, b.one);
            return {v, -v};
        }
        return {orLiteral(andLiteral(a.one, b.zero), andLiteral(a.zero, b.one)),
                orLiteral(andLiteral(a.one, b.one), andLiteral(a.zero, b.zero))};
    }
    Rail muxRail(Rail select, Rail low, Rail high) {
        if (binary(select) && binary(low) && binary(high)) {
            int v = orLiteral(andLiteral(select.one, high.one), andLiteral(select.zero, low.one));
            return {v, -v};
        }
        int one = orLiteral(orLiteral(andLiteral(select.one, high.one), andLiteral(select.zero, low.one)),
                            andLiteral(high.one, low.one));
        int zero = orLiteral(orLiteral(andLiteral(select.one, high.zero), andLiteral(select.zero, low.zero)),
                             andLiteral(high.zero, low.zero));
        return {one, zero};
    }

    Rail program(const Program& program, const Rail* inputs) {
        Rail stack[24];
        int top = 0;
        for (const Step& step : program) {
            switch (step.op) {
            case Op::Input: stack[top++] = inputs[step.input]; break;
            case Op::Zero: stack[top++] = railZero; break;
            case Op::One: stack[top++] = railOne; break;
            case Op::Not: stack[top - 1] = Rail{stack[top - 1].zero, stack[top - 1].one}; break;
            case Op::And: --top; stack[top - 1] = andRail(stack[top - 1], stack[top]); break;
            case Op::Or: --top; stack[top - 1] = orRail(stack[top - 1], stack[top]); break;
            case Op::Xor: --top; stack[top - 1] = xorRail(stack[top - 1], stack[top]); break;
            }
        }
        return stack[0];
    }

    Rail next(const Cell& cell, const std::vector<Rail>& pins, Rail clock1, Rail state) {
        Rail clock0 = pins[cell.clockPin];
        Rail edge{andLiteral(clock0.zero, clock1.one), orLiteral(clock0.one, clock1.zero)};
        Rail captured = muxRail(edge, state, program(cell.nextState, pins.data()));
        if (!cell.clear.empty()) captured = muxRail(program(cell.clear, pins.data()), captured, railZero);
        if (!cell.preset.empty()) captured = muxRail(program(cell.preset, pins.data()), captured, railOne);
        return captured;
    }
};
