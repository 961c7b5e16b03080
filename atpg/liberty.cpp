#include "atpg.h"

#include <algorithm>
#include <cctype>
#include <fstream>
#include <sstream>

namespace {

struct Group {
    std::string type;
    std::vector<std::string> args;
    std::vector<std::pair<std::string, std::string>> attributes;
    std::vector<Group> groups;

    std::string attribute(const std::string& name) const {
        for (auto& [key, value] : attributes)
            if (key == name) return value;
        return "";
    }
};

class Reader {
public:
    Reader(std::string text, std::string path) : text_(std::move(text)), path_(std::move(path)) {}

    void body(Group& group, bool top) {
        while (true) {
            skip();
            if (position_ >= text_.size()) {
                if (top) return;
                fail("end of file inside group " + group.type);
            }
            if (text_[position_] == '}') {
                if (top) fail("unmatched }");
                ++position_;
                return;
            }
            statement(group);
        }
    }

private:
    std::string text_, path_;
    size_t position_ = 0;

    [[noreturn]] void fail(const std::string& message) {
        int line = 1 + std::count(text_.begin(), text_.begin() + std::min(position_, text_.size()), '\n');
        throw Failure(path_ + ":" + std::to_string(line) + ": " + message);
    }

    void skip() {
        while (position_ < text_.size()) {
            char c = text_[position_];
            if (std::isspace(static_cast<unsigned char>(c))) {
                ++position_;
            } else if (c == '\\' && position_ + 1 < text_.size() &&
                       (text_[position_ + 1] == '\n' || text_[position_ + 1] == '\r')) {
                position_ += 2;
            } else if (text_.compare(position_, 2, "/*") == 0) {
                size_t end = text_.find("*/", position_ + 2);
                if (end == std::string::npos) fail("open comment");
                position_ = end + 2;
            } else if (text_.compare(position_, 2, "//") == 0) {
                while (position_ < text_.size() && text_[position_] != '\n') ++position_;
            } else {
                return;
            }
        }
    }

    std::string name() {
        skip();
        size_t start = position_;
        while (position_ < text_.size()) {
            char c = text_[position_];
            if (std::isspace(static_cast<unsigned char>(c)) || c == ':' || c == '(' || c == '{' ||
                c == ';' || c == '}')
                break;
            ++position_;
        }
        if (start == position_) fail("name expected");
        return text_.substr(start, position_ - start);
    }

    static std::string unquote(std::string value) {
        while (!value.empty() && std::isspace(static_cast<unsigned char>(value.back()))) value.pop_back();
        size_t first = value.find_first_not_of(" \t");
        if (first == std::string::npos) return "";
        value = value.substr(first);
        if (value.size() >= 2 && value.front() == '"' && value.back() == '"')
            value = value.substr(1, value.size() - 2);
        return value;
    }

    void statement(Group& group) {
        std::string key = name();
        skip();
        if (position_ >= text_.size()) fail("unexpected end after " + key);
        char c = text_[position_];
        if (c == ':') {
            ++position_;
            std::string value;
            bool quoted = false;
            while (position_ < text_.size()) {
                char d = text_[position_];
                if (d == '\\' && position_ + 1 < text_.size() &&
                    (text_[position_ + 1] == '\n' || text_[position_ + 1] == '\r')) {
                    position_ += 2;
                    continue;
                }
                if (d == '"') quoted = !quoted;
                if (!quoted && (d == ';' || d == '\n' || d == '}')) break;
                value += d;
                ++position_;
            }
            if (position_ < text_.size() && text_[position_] == ';') ++position_;
            group.attributes.emplace_back(key, unquote(value));
        } else if (c == '(') {
            ++position_;
            std::vector<std::string> args;
            std::string current;
            bool quoted = false;
            while (true) {
                if (position_ >= text_.size()) fail("open argument list of " + key);
                char d = text_[position_++];
                if (d == '\\' && position_ < text_.size() &&
                    (text_[position_] == '\n' || text_[position_] == '\r')) {
                    ++position_;
                    continue;
                }
                if (d == '"') quoted = !quoted;
                if (!quoted && d == ')') break;
                if (!quoted && d == ',') {
                    args.push_back(unquote(current));
                    current.clear();
                    continue;
                }
                current += d;
            }
            if (!unquote(current).empty() || !args.empty()) args.push_back(unquote(current));
            skip();
            if (position_ < text_.size() && text_[position_] == '{') {
                ++position_;
                Group child;
                child.type = key;
                child.args = args;
                body(child, false);
                group.groups.push_back(std::move(child));
            } else {
                if (position_ < text_.size() && text_[position_] == ';') ++position_;
                group.attributes.emplace_back(key, args.empty() ? "" : args[0]);
            }
        } else {
            fail("unexpected '" + std::string(1, c) + "' after " + key);
        }
    }
};

// expression parser, Liberty operator set
class Expression {
public:
    Expression(const std::string& text, const std::vector<std::string>& inputs, const std::string& where)
        : text_(text), inputs_(inputs), where_(where) {}

    Program parse() {
        orTerm();
        skip();
        if (position_ != text_.size()) fail("trailing text");
        return program_;
    }

private:
    const std::string& text_;
    const std::vector<std::string>& inputs_;
    std::string where_;
    size_t position_ = 0;
    Program program_;

    [[noreturn]] void fail(const std::string& message) {
        throw Failure(where_ + ": cannot read function \"" + text_ + "\": " + message);
    }

    void skip() {
        while (position_ < text_.size() && std::isspace(static_cast<unsigned char>(text_[position_])))
            ++position_;
    }

    void orTerm() {
        xorTerm();
        while (true) {
            skip();
            if (position_ < text_.size() && (text_[position_] == '+' || text_[position_] == '|')) {
                ++position_;
                xorTerm();
                program_.push_back({Op::Or, 0});
            } else {
                return;
            }
        }
    }

    void xorTerm() {
        andTerm();
        while (true) {
            skip();
            if (position_ < text_.size() && text_[position_] == '^') {
                ++position_;
                andTerm();
                program_.push_back({Op::Xor, 0});
            } else {
                return;
            }
        }
    }

    void andTerm() {
        factor();
        while (true) {
            skip();
            if (position_ >= text_.size()) return;
            char c = text_[position_];
            if (c == '*' || c == '&') {
                ++position_;
                factor();
                program_.push_back({Op::And, 0});
            } else if (c == '!' || c == '(' || std::isalnum(static_cast<unsigned char>(c)) || c == '_') {
                factor();
                program_.push_back({Op::And, 0});
            } else {
                return;
            }
        }
    }

    void factor() {
        skip();
        if (position_ >= text_.size()) fail("operand expected");
        char c = text_[position_];
        if (c == '!') {
            ++position_;
            factor();
            program_.push_back({Op::Not, 0});
            return;
        }
        if (c == '(') {
            ++position_;
            orTerm();
            skip();
            if (position_ >= text_.size() || text_[position_] != ')') fail(") expected");
            ++position_;
        } else {
            size_t start = position_;
            while (position_ < text_.size() &&
                   (std::isalnum(static_cast<unsigned char>(text_[position_])) || text_[position_] == '_' ||
                    text_[position_] == '[' || text_[position_] == ']'))
                ++position_;
            std::string token = text_.substr(start, position_ - start);
            if (token.empty()) fail("operand expected");
            if (token == "0") {
                program_.push_back({Op::Zero, 0});
            } else if (token == "1") {
                program_.push_back({Op::One, 0});
            } else {
                auto found = std::find(inputs_.begin(), inputs_.end(), token);
                if (found == inputs_.end()) fail("unknown pin " + token);
                program_.push_back({Op::Input, static_cast<uint8_t>(found - inputs_.begin())});
            }
        }
        while (true) {
            skip();
            if (position_ < text_.size() && text_[position_] == '\'') {
                ++position_;
                program_.push_back({Op::Not, 0});
            } else {
                return;
            }
        }
    }
};

std::vector<std::string> expandBus(const Group& library, const Group& bus) {
    std::string typeName = bus.attribute("bus_type");
    for (auto& type : library.groups) {
        if (type.type != "type" || type.args.empty() || type.args[0] != typeName) continue;
        int from = std::stoi(type.attribute("bit_from"));
        int to = std::stoi(type.attribute("bit_to"));
        std::vector<std::string> bits;
        int step = from <= to ? 1 : -1;
        for (int bit = from;; bit += step) {
            bits.push_back(bus.args[0] + "[" + std::to_string(bit) + "]");
            if (bit == to) break;
        }
        return bits;
    }
    throw Failure("bus " + bus.args[0] + " has unknown type " + typeName);
}

}  // namespace

Program parseFunction(const std::string& text, const std::vector<std::string>& inputs, const std::string& where) {
    return Expression(text, inputs, where).parse();
}

Word runProgram(const Program& program, const Word* inputs) {
    Word stack[24];
    int top = 0;
    for (const Step& step : program) {
        switch (step.op) {
        case Op::Input: stack[top++] = inputs[step.input]; break;
        case Op::Zero: stack[top++] = wordOf(0); break;
        case Op::One: stack[top++] = wordOf(1); break;
        case Op::Not: stack[top - 1] = wordNot(stack[top - 1]); break;
        case Op::And: --top; stack[top - 1] = wordAnd(stack[top - 1], stack[top]); break;
        case Op::Or: --top; stack[top - 1] = wordOr(stack[top - 1], stack[top]); break;
        case Op::Xor: --top; stack[top - 1] = wordXor(stack[top - 1], stack[top]); break;
        }
    }
    return stack[0];
}

bool isSinglePin(const Program& program, int& pin) {
    if (program.size() != 1 || program[0].op != Op::Input) return false;
    pin = program[0].input;
    return true;
}

int Cell::pinIndex(const std::string& pin, bool input) const {
    auto& list = input ? inputs : outputs;
    auto found = std::find(list.begin(), list.end(), pin);
    return found == list.end() ? -1 : static_cast<int>(found - list.begin());
}

const Cell* Library::find(const std::string& name) const {
    auto found = byName.find(name);
    return found == byName.end() ? nullptr : &cells[found->second];
}

void Library::read(const std::string& path, bool macros) {
    std::ifstream file(path);
    if (!file) throw Failure("cannot read Liberty file " + path);
    std::stringstream buffer;
    buffer << file.rdbuf();
    Group root;
    Reader(buffer.str(), path).body(root, true);
    if (root.groups.empty() || root.groups[0].type != "library") throw Failure(path + ": no library group");
    const Group& library = root.groups[0];

    for (const Group& group : library.groups) {
        if (group.type != "cell" || group.args.empty()) continue;
        Cell cell;
        cell.name = group.args[0];
        std::map<std::string, std::string> functions;
        std::string clockPin, enablePin, testPin, gatedOutput;
        bool threeState = false;
        for (const Group& pin : group.groups) {
            std::vector<std::pair<std::string, const Group*>> bits;
            if (pin.type == "pin" && !pin.args.empty()) {
                if (pin.args[0].find(':') != std::string::npos) continue;
                bits.push_back({pin.args[0], &pin});
            } else if (pin.type == "bus" && !pin.args.empty()) {
                for (auto& bit : expandBus(library, pin)) bits.push_back({bit, &pin});
            } else {
                continue;
            }
            std::string direction = pin.attribute("direction");
            for (auto& [bitName, source] : bits) {
                if (direction == "input") {
                    cell.inputs.push_back(bitName);
                } else if (direction == "output" || direction == "inout") {
                    cell.outputs.push_back(bitName);
                    std::string function = source->attribute("function");
                    if (function.empty()) function = source->attribute("state_function");
                    functions[bitName] = function;
                    if (!source->attribute("three_state").empty()) threeState = true;
                } else {
                    continue;
                }
                if (source->attribute("clock_gate_clock_pin") == "true") clockPin = bitName;
                if (source->attribute("clock_gate_enable_pin") == "true") enablePin = bitName;
                if (source->attribute("clock_gate_test_pin") == "true") testPin = bitName;
                if (source->attribute("clock_gate_out_pin") == "true") gatedOutput = bitName;
            }
        }

        std::string where = path + ": cell " + cell.name;
        const Group* ff = nullptr;
        bool stateful = false;
        for (const Group& sub : group.groups) {
            if (sub.type == "ff") ff = &sub;
            if (sub.type == "latch" || sub.type == "ff_bank" || sub.type == "latch_bank" || sub.type == "statetable")
                stateful = true;
        }
        std::string gating = group.attribute("clock_gating_integrated_cell");

        if (macros) {
            cell.kind = Kind::Macro;
        } else if (threeState) {
            cell.kind = Kind::Unsupported;
            cell.reason = "three-state output";
        } else if (ff) {
            cell.kind = Kind::Flop;
            if (ff->args.size() < 1) throw Failure(where + ": ff without state names");
            std::string state = ff->args[0];
            std::string inverse = ff->args.size() > 1 ? ff->args[1] : "";
            cell.nextState = parseFunction(ff->attribute("next_state"), cell.inputs, where);
            Program clock = parseFunction(ff->attribute("clocked_on"), cell.inputs, where);
            if (!isSinglePin(clock, cell.clockPin)) {
                cell.kind = Kind::Unsupported;
                cell.reason = "clock is not a plain rising pin";
            }
            if (!ff->attribute("clear").empty()) cell.clear = parseFunction(ff->attribute("clear"), cell.inputs, where);
            if (!ff->attribute("preset").empty())
                cell.preset = parseFunction(ff->attribute("preset"), cell.inputs, where);
            for (const Group& sub : group.groups) {
                if (sub.type != "test_cell") continue;
                for (const Group& pin : sub.groups) {
                    if (pin.type != "pin" || pin.args.empty()) continue;
                    if (pin.attribute("signal_type") == "test_scan_enable")
                        cell.scanEnablePin = cell.pinIndex(pin.args[0], true);
                    if (pin.attribute("signal_type") == "test_scan_in")
                        cell.scanDataPin = cell.pinIndex(pin.args[0], true);
                }
            }
            if (cell.outputs.size() != 1) {
                cell.kind = Kind::Unsupported;
                cell.reason = "flop with other than one output";
            } else {
                std::string function = functions[cell.outputs[0]];
                if (function == state) cell.outputInverted = false;
                else if (function == inverse) cell.outputInverted = true;
                else {
                    cell.kind = Kind::Unsupported;
                    cell.reason = "flop output function " + function;
                }
            }
        } else if (!gating.empty()) {
            if (gating.rfind("latch_posedge", 0) != 0 || gating.find("postcontrol") != std::string::npos ||
                clockPin.empty() || enablePin.empty() || gatedOutput.empty() || cell.outputs.size() != 1) {
                cell.kind = Kind::Unsupported;
                cell.reason = "clock gate " + gating;
            } else {
                cell.kind = Kind::ClockGate;
                cell.clockPin = cell.pinIndex(clockPin, true);
                cell.enablePin = cell.pinIndex(enablePin, true);
                cell.testPin = testPin.empty() ? -1 : cell.pinIndex(testPin, true);
            }
        } else if (stateful) {
            cell.kind = Kind::Unsupported;
            cell.reason = "latch or state table";
        } else if (cell.outputs.empty()) {
            cell.kind = cell.inputs.empty() ? Kind::Physical : Kind::Sink;
        } else if (cell.outputs.size() == 1) {
            std::string function = functions[cell.outputs[0]];
            if (function.empty()) {
                cell.kind = Kind::Unsupported;
                cell.reason = "output without function";
            } else if (cell.inputs.empty() && (function == "0" || function == "1")) {
                cell.kind = Kind::Tie;
                cell.constant = function == "1";
            } else {
                cell.kind = Kind::Gate;
                cell.function = parseFunction(function, cell.inputs, where);
            }
        } else {
            cell.kind = Kind::Unsupported;
            cell.reason = "several outputs";
        }
        if (byName.count(cell.name)) continue;
        byName[cell.name] = static_cast<int>(cells.size());
        cells.push_back(std::move(cell));
    }
}
