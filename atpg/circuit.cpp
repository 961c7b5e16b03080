#include "atpg.h"

#include <algorithm>
#include <cctype>
#include <fstream>
#include <cstring>
#include <sstream>

namespace {

struct Json {
    enum Type { Null, Bool, Number, String, Array, Object } type = Null;
    bool boolean = false;
    double number = 0;
    std::string text;
    std::vector<Json> items;
    std::vector<std::pair<std::string, Json>> members;

    const Json& operator[](const std::string& key) const {
        for (auto& [name, value] : members)
            if (name == key) return value;
        throw Failure("chain description: no member \"" + key + "\"");
    }
    bool has(const std::string& key) const {
        for (auto& member : members)
            if (member.first == key) return true;
        return false;
    }
};

class JsonReader {
public:
    explicit JsonReader(const std::string& text) : text_(text) {}

    Json value() {
        skip();
        if (position_ >= text_.size()) fail("unexpected end");
        char c = text_[position_];
        Json json;
        if (c == '{') {
            ++position_;
            json.type = Json::Object;
            skip();
            if (peek('}')) return json;
            while (true) {
                skip();
                std::string key = string();
                skip();
                expect(':');
                json.members.push_back({key, value()});
                skip();
                if (peek('}')) return json;
                expect(',');
            }
        }
        if (c == '[') {
            ++position_;
            json.type = Json::Array;
            skip();
            if (peek(']')) return json;
            while (true) {
                json.items.push_back(value());
                skip();
                if (peek(']')) return json;
                expect(',');
            }
        }
        if (c == '"') {
            json.type = Json::String;
            json.text = string();
            return json;
        }
        if (text_.compare(position_, 4, "true") == 0) {
            position_ += 4;
            json.type = Json::Bool;
            json.boolean = true;
            return json;
        }
        if (text_.compare(position_, 5, "false") == 0) {
            position_ += 5;
            json.type = Json::Bool;
            return json;
        }
        if (text_.compare(position_, 4, "null") == 0) {
            position_ += 4;
            return json;
        }
        size_t start = position_;
        while (position_ < text_.size() && (std::isdigit(static_cast<unsigned char>(text_[position_])) ||
                                            strchr("+-.eE", text_[position_])))
            ++position_;
        if (start == position_) fail("unexpected character");
        json.type = Json::Number;
        json.number = std::stod(text_.substr(start, position_ - start));
        return json;
    }

private:
    const std::string& text_;
    size_t position_ = 0;

    [[noreturn]] void fail(const std::string& message) {
        throw Failure("chain description: " + message + " at offset " + std::to_string(position_));
    }
    void skip() {
        while (position_ < text_.size() && std::isspace(static_cast<unsigned char>(text_[position_]))) ++position_;
    }
    bool peek(char c) {
        skip();
        if (position_ < text_.size() && text_[position_] == c) {
            ++position_;
            return true;
        }
        return false;
    }
    void expect(char c) {
        if (!peek(c)) fail(std::string("expected '") + c + "'");
    }
    std::string string() {
        expect('"');
        std::string out;
        while (position_ < text_.size() && text_[position_] != '"') {
            char c = text_[position_++];
            if (c == '\\') {
                char e = text_[position_++];
                if (e == 'n') out += '\n';
                else if (e == 't') out += '\t';
                else if (e == 'u') {
                    out += static_cast<char>(std::stoi(text_.substr(position_, 4), nullptr, 16));
                    position_ += 4;
                } else out += e;
            } else {
                out += c;
            }
        }
        expect('"');
        return out;
    }
};

}  // namespace

int Circuit::portIndex(const std::string& name) const {
    for (size_t i = 0; i < ports.size(); ++i)
        if (ports[i].name == name) return static_cast<int>(i);
    return -1;
}

void Circuit::build(const Netlist& netlist, const Library& library) {
    design = netlist.module;
    nets.resize(netlist.netNames.size());
    for (size_t i = 0; i < nets.size(); ++i) nets[i].name = netlist.netNames[i];
    ports = netlist.ports;

    for (size_t p = 0; p < ports.size(); ++p) {
        NetInfo& net = nets[ports[p].net];
        if (ports[p].input) {
            if (net.inputPort >= 0) throw Failure("net " + net.name + " is driven by two input ports");
            net.inputPort = static_cast<int>(p);
            inputs.push_back(static_cast<int>(p));
        } else {
            outputs.push_back(static_cast<int>(p));
        }
    }
    for (auto [net, value] : netlist.constants) {
        if (nets[net].constant >= 0 && nets[net].constant != value)
            throw Failure("net " + nets[net].name + " is assigned two constants");
        nets[net].constant = value;
    }

    std::vector<std::string> unknown;
    for (const Instance& instance : netlist.instances) {
        const Cell* cell = library.find(instance.cellName);
        if (!cell) {
            unknown.push_back(instance.cellName + " (" + instance.name + ")");
            continue;
        }
        if (cell->kind == Kind::Unsupported)
            throw Failure("instance " + instance.name + " of " + cell->name + " is not supported: " + cell->reason);
        if (cell->kind == Kind::Physical) {
            excluded["physical in netlist " + cell->name]++;
            continue;
        }
        Element element;
        element.name = instance.name;
        element.cell = cell;
        element.kind = cell->kind;
        element.in.assign(cell->inputs.size(), -1);
        element.out.assign(cell->outputs.size(), -1);
        std::map<std::string, std::vector<std::pair<int, int>>> busPins;
        for (auto& [pinName, net] : instance.pins) {
            auto hash = pinName.find("[#");
            if (hash != std::string::npos) {
                busPins[pinName.substr(0, hash)].push_back(
                    {std::stoi(pinName.substr(hash + 2, pinName.size() - hash - 3)), net});
                continue;
            }
            int input = cell->pinIndex(pinName, true);
            int output = cell->pinIndex(pinName, false);
            if (input >= 0) element.in[input] = net;
            else if (output >= 0) element.out[output] = net;
            else throw Failure("instance " + instance.name + ": cell " + cell->name + " has no pin " + pinName);
        }
        for (auto& [busName, bits] : busPins) {
            for (int direction = 0; direction < 2; ++direction) {
                auto& list = direction == 0 ? cell->inputs : cell->outputs;
                std::vector<int> members;
                for (size_t i = 0; i < list.size(); ++i)
                    if (list[i].rfind(busName + "[", 0) == 0) members.push_back(static_cast<int>(i));
                if (members.empty()) continue;
                if (members.size() != bits.size())
                    throw Failure("instance " + instance.name + ": bus " + busName + " has " +
                                  std::to_string(members.size()) + " bits, connected " + std::to_string(bits.size()));
                // members run from the left (first declared) bit, positions count from the right
                for (auto [position, net] : bits) {
                    int index = members[members.size() - 1 - position];
                    (direction == 0 ? element.in : element.out)[index] = net;
                }
                bits.clear();
            }
            if (!bits.empty()) throw Failure("instance " + instance.name + ": no bus " + busName);
        }
        elements.push_back(std::move(element));
    }
    if (!unknown.empty()) {
        std::string list;
        for (size_t i = 0; i < unknown.size() && i < 5; ++i) list += " " + unknown[i];
        throw Failure(std::to_string(unknown.size()) + " instances of unknown cells:" + list);
    }

    // drivers and loads
    for (size_t e = 0; e < elements.size(); ++e) {
        Element& element = elements[e];
        for (size_t pin = 0; pin < element.out.size(); ++pin) {
            int net = element.out[pin];
            if (net < 0) continue;
            NetInfo& info = nets[net];
            if (info.driver >= 0 || info.inputPort >= 0 || info.constant >= 0)
                throw Failure("net " + info.name + " has more than one driver");
            info.driver = static_cast<int>(e);
            info.driverPin = static_cast<int>(pin);
        }
        for (size_t pin = 0; pin < element.in.size(); ++pin) {
            int net = element.in[pin];
            if (net < 0) {
                ++openInputs;
                continue;
            }
            nets[net].loads.push_back({static_cast<int>(e), static_cast<int>(pin)});
        }
    }
    for (int p : outputs) nets[ports[p].net].loads.push_back({-1, p});
    for (auto& net : nets)
        if (net.driver < 0 && net.inputPort < 0 && net.constant < 0 && !net.loads.empty()) ++undrivenNets;

    // kinds
    flopOf.assign(elements.size(), -1);
    for (size_t e = 0; e < elements.size(); ++e) {
        Element& element = elements[e];
        if (element.kind == Kind::Flop) {
            flopOf[e] = static_cast<int>(flops.size());
            flops.push_back(static_cast<int>(e));
        } else if (element.kind == Kind::ClockGate) {
            clockGates.push_back(static_cast<int>(e));
        } else if (element.kind == Kind::Macro) {
            macros.push_back(static_cast<int>(e));
        }
    }

    // levels above the sources: ports, constants, ties, flops and macros
    std::vector<int> pending(elements.size(), 0);
    std::vector<int> ready;
    for (size_t e = 0; e < elements.size(); ++e) {
        Kind kind = elements[e].kind;
        if (kind != Kind::Gate && kind != Kind::ClockGate) continue;
        for (int net : elements[e].in) {
            if (net < 0) continue;
            const NetInfo& info = nets[net];
            if (info.driver >= 0) {
                Kind driverKind = elements[info.driver].kind;
                if (driverKind == Kind::Gate || driverKind == Kind::ClockGate) pending[e]++;
            }
        }
        if (pending[e] == 0) ready.push_back(static_cast<int>(e));
    }
    for (size_t head = 0; head < ready.size(); ++head) {
        int e = ready[head];
        Element& element = elements[e];
        int level = 0;
        for (int net : element.in)
            if (net >= 0) level = std::max(level, nets[net].level);
        element.level = level + 1;
        order.push_back(e);
        for (int net : element.out) {
            if (net < 0) continue;
            nets[net].level = element.level;
            for (const Load& load : nets[net].loads) {
                if (load.element < 0) continue;
                Kind kind = elements[load.element].kind;
                if (kind != Kind::Gate && kind != Kind::ClockGate) continue;
                if (--pending[load.element] == 0) ready.push_back(load.element);
            }
        }
    }
    size_t combinational = 0;
    for (auto& element : elements)
        if (element.kind == Kind::Gate || element.kind == Kind::ClockGate) ++combinational;
    if (order.size() != combinational) {
        for (size_t e = 0; e < elements.size(); ++e)
            if ((elements[e].kind == Kind::Gate || elements[e].kind == Kind::ClockGate) && pending[e] > 0)
                throw Failure("combinational loop through " + elements[e].name);
    }

    // clock network: fanin of flop and clock gate clock pins
    inClockNetwork.assign(nets.size(), 0);
    std::vector<char> inOrder(elements.size(), 0);
    std::vector<int> stack;
    for (int f : flops) stack.push_back(elements[f].in[elements[f].cell->clockPin]);
    for (int g : clockGates) stack.push_back(elements[g].in[elements[g].cell->clockPin]);
    while (!stack.empty()) {
        int net = stack.back();
        stack.pop_back();
        if (net < 0 || inClockNetwork[net]) continue;
        inClockNetwork[net] = 1;
        int driver = nets[net].driver;
        if (driver < 0) continue;
        const Element& element = elements[driver];
        if (element.kind == Kind::Gate) {
            inOrder[driver] = 1;
            for (int input : element.in) stack.push_back(input);
        } else if (element.kind == Kind::ClockGate) {
            inOrder[driver] = 1;
            stack.push_back(element.in[element.cell->clockPin]);
        }
    }
    for (int e : order)
        if (inOrder[e]) clockOrder.push_back(e);

    // test and data ports
    portScanEnable = portIndex("scan_en");
    portTestMode = portIndex("test_mode");
    portCoreClock = portIndex("clk");
    portRegClock = portIndex("reg_clk");
    portCoreReset = portIndex("rst_n");
    portRegReset = portIndex("reg_rst_n");
    for (int required : {portScanEnable, portTestMode, portCoreClock, portRegClock, portCoreReset, portRegReset})
        if (required < 0) throw Failure("the netlist lacks one of the ports scan_en, test_mode, clk, reg_clk, rst_n, reg_rst_n");
    for (int p : inputs) {
        const std::string& name = ports[p].name;
        if (p == portScanEnable || p == portTestMode || p == portCoreClock || p == portRegClock) continue;
        if (name.rfind("scan_in[", 0) == 0) {
            scanInPorts.push_back(p);
            continue;
        }
        dataInputs.push_back(p);
    }
    for (int p : outputs) {
        if (ports[p].name.rfind("scan_out[", 0) == 0) scanOutPorts.push_back(p);
        else measuredOutputs.push_back(p);
    }
}

void Circuit::readChains(const std::string& path) {
    std::ifstream file(path);
    if (!file) throw Failure("cannot read chain description " + path);
    std::stringstream buffer;
    buffer << file.rdbuf();
    std::string text = buffer.str();
    Json root = JsonReader(text).value();
    if (root["format"].text != "pinega_hec chain description 1")
        throw Failure(path + ": unknown format \"" + root["format"].text + "\"");
    if (root["design"].type != Json::String) throw Failure(path + ": no design name");
    design = root["design"].text;
    const Json& pins = root["test_pins"];
    if (pins["scan_en"]["shift"].number != 1 || pins["scan_en"]["capture"].number != 0 ||
        pins["test_mode"]["shift"].number != 1 || pins["test_mode"]["capture"].number != 1)
        throw Failure(path + ": test pin polarity differs from the protocol this tool applies");

    std::unordered_map<std::string, int> byName;
    for (size_t f = 0; f < flops.size(); ++f) byName[elements[flops[f]].name] = static_cast<int>(f);
    chainOf.assign(flops.size(), -1);
    positionOf.assign(flops.size(), -1);
    for (const Json& entry : root["chains"].items) {
        Chain chain;
        chain.index = static_cast<int>(entry["index"].number);
        chain.scanIn = entry["scan_in"].text;
        chain.scanOut = entry["scan_out"].text;
        chain.clock = entry["clock"].text;
        chain.outputInverted = entry["output_inverted"].boolean;
        int length = static_cast<int>(entry["length"].number);
        for (const Json& cell : entry["cells"].items) {
            const std::string& name = cell["instance"].text;
            auto found = byName.find(name);
            if (found == byName.end()) throw Failure(path + ": chain cell " + name + " is not a flop of the netlist");
            int flop = found->second;
            if (chainOf[flop] >= 0) throw Failure(path + ": flop " + name + " is on two chains");
            chainOf[flop] = static_cast<int>(chains.size());
            positionOf[flop] = static_cast<int>(chain.flops.size());
            chain.flops.push_back(flop);
            chain.inverted.push_back(cell["inverted"].boolean);
        }
        if (static_cast<int>(chain.flops.size()) != length)
            throw Failure(path + ": chain " + std::to_string(chain.index) + " lists " +
                          std::to_string(chain.flops.size()) + " cells against length " + std::to_string(length));
        if (portIndex(chain.scanIn) < 0 || portIndex(chain.scanOut) < 0)
            throw Failure(path + ": chain " + std::to_string(chain.index) + " ports are not in the netlist");
        chains.push_back(std::move(chain));
    }
    for (size_t c = 0; c < chains.size(); ++c)
        if (chains[c].index != static_cast<int>(c)) throw Failure(path + ": chains are not numbered from 0 in order");
    for (size_t f = 0; f < flops.size(); ++f)
        if (chainOf[f] < 0) throw Failure(path + ": flop " + elements[flops[f]].name + " is on no chain");
}
