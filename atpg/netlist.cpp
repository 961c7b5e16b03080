#include "atpg.h"

#include <algorithm>
#include <cctype>
#include <fstream>
#include <sstream>

namespace {

struct Token {
    enum Type { Name, Number, Symbol, End } type = End;
    std::string text;
    int line = 0;
};

class Lexer {
public:
    Lexer(std::string text, std::string path) : text_(std::move(text)), path_(std::move(path)) { advance(); }

    const Token& peek() const { return current_; }

    Token take() {
        Token token = current_;
        advance();
        return token;
    }

    void expect(const std::string& symbol) {
        Token token = take();
        if (token.type != Token::Symbol || token.text != symbol)
            fail(token, "expected '" + symbol + "', found '" + token.text + "'");
    }

    bool accept(const std::string& symbol) {
        if (current_.type == Token::Symbol && current_.text == symbol) {
            advance();
            return true;
        }
        return false;
    }

    [[noreturn]] void fail(const Token& token, const std::string& message) const {
        throw Failure(path_ + ":" + std::to_string(token.line) + ": " + message);
    }

private:
    std::string text_, path_;
    size_t position_ = 0;
    int line_ = 1;
    Token current_;

    void advance() {
        while (position_ < text_.size()) {
            char c = text_[position_];
            if (c == '\n') {
                ++line_;
                ++position_;
            } else if (std::isspace(static_cast<unsigned char>(c))) {
                ++position_;
            } else if (text_.compare(position_, 2, "//") == 0) {
                while (position_ < text_.size() && text_[position_] != '\n') ++position_;
            } else if (text_.compare(position_, 2, "/*") == 0) {
                size_t end = text_.find("*/", position_ + 2);
                if (end == std::string::npos) end = text_.size() - 2;
                line_ += std::count(text_.begin() + position_, text_.begin() + end, '\n');
                position_ = end + 2;
            } else if (c == '(' && position_ + 1 < text_.size() && text_[position_ + 1] == '*') {
                size_t end = text_.find("*)", position_ + 2);
                if (end == std::string::npos) end = text_.size() - 2;
                position_ = end + 2;
            } else {
                break;
            }
        }
        current_ = Token();
        current_.line = line_;
        if (position_ >= text_.size()) return;
        char c = text_[position_];
        size_t start = position_;
        if (c == '\\') {
            ++position_;
            while (position_ < text_.size() && !std::isspace(static_cast<unsigned char>(text_[position_])))
                ++position_;
            current_.type = Token::Name;
            current_.text = text_.substr(start + 1, position_ - start - 1);
        } else if (std::isalpha(static_cast<unsigned char>(c)) || c == '_' || c == '$') {
            while (position_ < text_.size() &&
                   (std::isalnum(static_cast<unsigned char>(text_[position_])) || text_[position_] == '_' ||
                    text_[position_] == '$'))
                ++position_;
            current_.type = Token::Name;
            current_.text = text_.substr(start, position_ - start);
        } else if (std::isdigit(static_cast<unsigned char>(c)) || c == '\'') {
            while (position_ < text_.size() &&
                   (std::isalnum(static_cast<unsigned char>(text_[position_])) || text_[position_] == '\'' ||
                    text_[position_] == '_'))
                ++position_;
            current_.type = Token::Number;
            current_.text = text_.substr(start, position_ - start);
        } else {
            ++position_;
            current_.type = Token::Symbol;
            current_.text = std::string(1, c);
        }
    }
};

struct Declared {
    bool bus = false;
    int msb = 0, lsb = 0;
};

class VerilogReader {
public:
    VerilogReader(Netlist& netlist, Lexer& lexer) : netlist_(netlist), lexer_(lexer) {}

    void module() {
        Token keyword = lexer_.take();
        if (keyword.text != "module") lexer_.fail(keyword, "expected module");
        netlist_.module = lexer_.take().text;
        std::vector<std::string> order;
        if (lexer_.accept("(")) {
            while (!lexer_.accept(")")) {
                Token token = lexer_.take();
                if (token.type == Token::Name) order.push_back(token.text);
                else if (token.type == Token::End) lexer_.fail(token, "open port list");
            }
        }
        lexer_.expect(";");
        std::vector<std::pair<std::string, bool>> portDirections;
        while (true) {
            Token token = lexer_.take();
            if (token.type == Token::End) lexer_.fail(token, "no endmodule");
            if (token.type != Token::Name) lexer_.fail(token, "unexpected '" + token.text + "'");
            if (token.text == "endmodule") break;
            if (token.text == "input" || token.text == "output" || token.text == "wire" || token.text == "inout") {
                declaration(token.text, portDirections);
            } else if (token.text == "assign") {
                assign();
            } else if (token.text == "supply0" || token.text == "supply1") {
                lexer_.fail(token, "supply nets are not expected in a logic netlist");
            } else {
                instance(token.text);
            }
        }
        for (auto& [name, input] : portDirections) {
            const Declared& declared = declared_[name];
            for (int bit : bits(declared)) {
                Port port;
                port.name = declared.bus ? name + "[" + std::to_string(bit) + "]" : name;
                port.input = input;
                port.net = net(port.name);
                netlist_.ports.push_back(port);
            }
        }
    }

private:
    Netlist& netlist_;
    Lexer& lexer_;
    std::unordered_map<std::string, Declared> declared_;
    std::unordered_map<std::string, int> nets_;

    static std::vector<int> bits(const Declared& declared) {
        std::vector<int> list;
        if (!declared.bus) {
            list.push_back(0);
            return list;
        }
        int step = declared.msb >= declared.lsb ? -1 : 1;
        for (int bit = declared.msb;; bit += step) {
            list.push_back(bit);
            if (bit == declared.lsb) break;
        }
        return list;
    }

    int net(const std::string& name) {
        auto found = nets_.find(name);
        if (found != nets_.end()) return found->second;
        int index = static_cast<int>(netlist_.netNames.size());
        netlist_.netNames.push_back(name);
        nets_[name] = index;
        return index;
    }

    int constantNet(int value) {
        std::string name = value ? "1'b1" : "1'b0";
        bool fresh = !nets_.count(name);
        int index = net(name);
        if (fresh) netlist_.constants.push_back({index, value});
        return index;
    }

    int number() {
        Token token = lexer_.take();
        if (token.type != Token::Number) lexer_.fail(token, "number expected");
        return std::stoi(token.text);
    }

    void declaration(const std::string& kind, std::vector<std::pair<std::string, bool>>& portDirections) {
        Declared declared;
        if (lexer_.accept("[")) {
            declared.bus = true;
            declared.msb = number();
            lexer_.expect(":");
            declared.lsb = number();
            lexer_.expect("]");
        }
        while (true) {
            Token name = lexer_.take();
            if (name.type != Token::Name) lexer_.fail(name, "name expected in declaration");
            declared_[name.text] = declared;
            if (kind == "input" || kind == "output") portDirections.push_back({name.text, kind == "input"});
            if (kind == "inout") lexer_.fail(name, "inout port " + name.text + " is not supported");
            if (lexer_.accept(";")) break;
            lexer_.expect(",");
        }
    }

    // bits of an expression, most significant first, with -2 and -3 for the constants 0 and 1
    std::vector<int> expression() {
        std::vector<int> result;
        if (lexer_.accept("{")) {
            while (true) {
                auto part = expression();
                result.insert(result.end(), part.begin(), part.end());
                if (lexer_.accept("}")) break;
                lexer_.expect(",");
            }
            return result;
        }
        Token token = lexer_.take();
        if (token.type == Token::Number) {
            auto tick = token.text.find('\'');
            if (tick == std::string::npos || tick + 2 > token.text.size())
                lexer_.fail(token, "unsized constant " + token.text);
            int width = std::stoi(token.text.substr(0, tick));
            char base = static_cast<char>(std::tolower(token.text[tick + 1]));
            std::string digits = token.text.substr(tick + 2);
            uint64_t value = 0;
            if (base == 'b') value = std::stoull(digits, nullptr, 2);
            else if (base == 'h') value = std::stoull(digits, nullptr, 16);
            else if (base == 'd') value = std::stoull(digits, nullptr, 10);
            else lexer_.fail(token, "constant base of " + token.text);
            for (int bit = width - 1; bit >= 0; --bit) result.push_back((value >> bit) & 1 ? -3 : -2);
            return result;
        }
        if (token.type != Token::Name) lexer_.fail(token, "net expected, found '" + token.text + "'");
        auto found = declared_.find(token.text);
        if (lexer_.accept("[")) {
            int high = number();
            int low = high;
            if (lexer_.accept(":")) low = number();
            lexer_.expect("]");
            int step = high >= low ? -1 : 1;
            for (int bit = high;; bit += step) {
                result.push_back(net(token.text + "[" + std::to_string(bit) + "]"));
                if (bit == low) break;
            }
            return result;
        }
        if (found != declared_.end() && found->second.bus) {
            for (int bit : bits(found->second)) result.push_back(net(token.text + "[" + std::to_string(bit) + "]"));
            return result;
        }
        result.push_back(net(token.text));
        return result;
    }

    void assign() {
        Token at = lexer_.peek();
        auto left = expression();
        lexer_.expect("=");
        auto right = expression();
        lexer_.expect(";");
        if (left.size() != right.size()) lexer_.fail(at, "assign of unequal widths");
        for (size_t i = 0; i < left.size(); ++i) {
            if (left[i] < 0) lexer_.fail(at, "assign to a constant");
            if (right[i] < 0) netlist_.constants.push_back({left[i], right[i] == -3 ? 1 : 0});
            else aliases.push_back({left[i], right[i]});
        }
    }

    void instance(const std::string& cellName) {
        Instance instance;
        instance.cellName = cellName;
        Token name = lexer_.take();
        if (lexer_.peek().text == "#") lexer_.fail(name, "parameters are not supported");
        if (name.type != Token::Name) lexer_.fail(name, "instance name expected");
        instance.name = name.text;
        lexer_.expect("(");
        if (!lexer_.accept(")")) {
            while (true) {
                Token dot = lexer_.take();
                if (dot.text != ".") lexer_.fail(dot, "only named connections are supported");
                Token pin = lexer_.take();
                lexer_.expect("(");
                std::vector<int> connected;
                if (!lexer_.accept(")")) {
                    connected = expression();
                    lexer_.expect(")");
                }
                for (int& bit : connected)
                    if (bit < 0) bit = constantNet(bit == -3 ? 1 : 0);
                if (connected.size() <= 1) {
                    instance.pins.push_back({pin.text, connected.empty() ? -1 : connected[0]});
                } else {
                    // bus pins are matched by width later against the cell's bits
                    for (size_t i = 0; i < connected.size(); ++i)
                        instance.pins.push_back(
                            {pin.text + "[#" + std::to_string(connected.size() - 1 - i) + "]", connected[i]});
                }
                if (lexer_.accept(")")) break;
                lexer_.expect(",");
            }
        }
        lexer_.expect(";");
        netlist_.instances.push_back(std::move(instance));
    }

public:
    std::vector<std::pair<int, int>> aliases;
};

int findRoot(std::vector<int>& parent, int x) {
    while (parent[x] != x) {
        parent[x] = parent[parent[x]];
        x = parent[x];
    }
    return x;
}

}  // namespace

void Netlist::read(const std::string& path) {
    std::ifstream file(path);
    if (!file) throw Failure("cannot read netlist " + path);
    std::stringstream buffer;
    buffer << file.rdbuf();
    Lexer lexer(buffer.str(), path);
    VerilogReader reader(*this, lexer);
    reader.module();
    if (lexer.peek().type != Token::End) lexer.fail(lexer.peek(), "only one module is supported");

    // merge assigned nets, the port name wins
    std::vector<int> parent(netNames.size());
    for (size_t i = 0; i < parent.size(); ++i) parent[i] = static_cast<int>(i);
    std::vector<char> isPort(netNames.size(), 0);
    for (auto& port : ports) isPort[port.net] = 1;
    for (auto [left, right] : reader.aliases) {
        int a = findRoot(parent, left), b = findRoot(parent, right);
        if (a == b) continue;
        if (isPort[b] && !isPort[a]) std::swap(a, b);
        parent[b] = a;
    }
    std::vector<int> renumber(netNames.size(), -1);
    std::vector<std::string> names;
    for (size_t i = 0; i < netNames.size(); ++i) {
        int root = findRoot(parent, static_cast<int>(i));
        if (renumber[root] < 0) {
            renumber[root] = static_cast<int>(names.size());
            names.push_back(netNames[root]);
        }
    }
    auto map = [&](int net) { return net < 0 ? net : renumber[findRoot(parent, net)]; };
    for (auto& port : ports) port.net = map(port.net);
    for (auto& instance : instances)
        for (auto& pin : instance.pins) pin.second = map(pin.second);
    for (auto& constant : constants) constant.first = map(constant.first);
    netNames = std::move(names);
}

std::map<std::string, int> countPhysicalCells(const std::string& defPath) {
    std::ifstream file(defPath);
    if (!file) throw Failure("cannot read DEF " + defPath);
    std::map<std::string, int> counts{{"fill", 0}, {"decap", 0}, {"tap", 0}};
    std::string line;
    bool inside = false, found = false;
    while (std::getline(file, line)) {
        if (line.rfind("COMPONENTS", 0) == 0) {
            inside = true;
            found = true;
            continue;
        }
        if (line.rfind("END COMPONENTS", 0) == 0) break;
        if (!inside) continue;
        std::istringstream words(line);
        std::string dash, name, master;
        if (!(words >> dash >> name >> master) || dash != "-") continue;
        std::string lower = master;
        std::transform(lower.begin(), lower.end(), lower.begin(), ::tolower);
        if (lower.find("fill") != std::string::npos) counts["fill"]++;
        else if (lower.find("decap") != std::string::npos) counts["decap"]++;
        else if (lower.find("tap") != std::string::npos) counts["tap"]++;
        counts["components"]++;
    }
    if (!found) throw Failure(defPath + ": no COMPONENTS section");
    return counts;
}
