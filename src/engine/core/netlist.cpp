#include "netlist.h"

#include <algorithm>
#include <cctype>
#include <map>
#include <memory>
#include <set>
#include <sstream>

#include "util.h"

namespace pk {

// INSTANCE
int Instance::find(const std::string& pin) const {
  for (size_t i = 0; i < connections.size(); ++i)
    if (connections[i].pin == pin) return static_cast<int>(i);
  return -1;
}

int Instance::net(const std::string& pin) const {
  int index = find(pin);
  return index < 0 ? -1 : connections[index].net;
}

// LOOKUP
int Netlist::find_net(const std::string& name) const {
  auto found = net_index_.find(name);
  return found == net_index_.end() || nets[found->second].removed ? -1 : found->second;
}

int Netlist::find_instance(const std::string& name) const {
  auto found = instance_index_.find(name);
  return found == instance_index_.end() || instances[found->second].removed ? -1 : found->second;
}

int Netlist::find_port(const std::string& name) const {
  auto found = port_index_.find(name);
  return found == port_index_.end() ? -1 : found->second;
}

int Netlist::constant_net(int value) {
  std::string name = value ? "1'b1" : "1'b0";
  int net = find_net(name);
  if (net >= 0) return net;
  net = add_net(name);
  nets[net].constant = value;
  return net;
}

// EDITS
int Netlist::add_net(const std::string& name) {
  auto found = net_index_.find(name);
  if (found != net_index_.end()) {
    if (!nets[found->second].removed) throw Error(kExitOther, "net " + name + " exists");
    nets[found->second] = Net();
    nets[found->second].name = name;
    return found->second;
  }
  int index = static_cast<int>(nets.size());
  nets.emplace_back();
  nets.back().name = name;
  net_index_[name] = index;
  return index;
}

int Netlist::add_instance(const std::string& name, const std::string& master,
                          const LibrarySet* libraries) {
  if (find_instance(name) >= 0) throw Error(kExitOther, "instance " + name + " exists");
  int index = static_cast<int>(instances.size());
  instances.emplace_back();
  Instance& instance = instances.back();
  instance.name = name;
  instance.master = master;
  if (libraries) instance.cell = libraries->cell(master);
  if (instance.cell) {
    for (size_t i = 0; i < instance.cell->pins.size(); ++i) {
      const LibPin& pin = instance.cell->pins[i];
      if (pin.direction == PinDirection::kInternal) continue;
      Connection connection;
      connection.pin = pin.name;
      connection.direction = pin.direction;
      connection.library_pin = static_cast<int>(i);
      instance.connections.push_back(connection);
    }
  }
  instance_index_[name] = index;
  return index;
}

void Netlist::attach(int instance, int index) {
  const Connection& connection = instances[instance].connections[index];
  if (connection.net < 0) return;
  Net& net = nets[connection.net];
  Terminal terminal{instance, index};
  if (connection.direction == PinDirection::kOutput) net.drivers.push_back(terminal);
  else if (connection.direction == PinDirection::kInout) net.inouts.push_back(terminal);
  else net.loads.push_back(terminal);
}

void Netlist::detach(int instance, int index) {
  const Connection& connection = instances[instance].connections[index];
  if (connection.net < 0) return;
  Net& net = nets[connection.net];
  Terminal terminal{instance, index};
  for (auto* list : {&net.drivers, &net.loads, &net.inouts})
    list->erase(std::remove(list->begin(), list->end(), terminal), list->end());
}

void Netlist::connect(int instance, const std::string& pin, int net) {
  Instance& target = instances.at(instance);
  int index = target.find(pin);
  if (index < 0) {
    if (target.cell && !target.cell->pin(pin))
      throw Error(kExitOther, target.master + " has no pin " + pin);
    Connection connection;
    connection.pin = pin;
    if (target.cell) {
      connection.library_pin = target.cell->find_pin(pin);
      connection.direction = target.cell->pins[connection.library_pin].direction;
    }
    target.connections.push_back(connection);
    index = static_cast<int>(target.connections.size()) - 1;
  }
  if (linked_) detach(instance, index);
  target.connections[index].net = net;
  if (linked_) attach(instance, index);
}

void Netlist::disconnect(int instance, const std::string& pin) {
  Instance& target = instances.at(instance);
  int index = target.find(pin);
  if (index < 0) return;
  if (linked_) detach(instance, index);
  target.connections[index].net = -1;
}

void Netlist::remove_instance(int instance) {
  Instance& target = instances.at(instance);
  for (size_t i = 0; i < target.connections.size(); ++i) {
    if (linked_) detach(instance, static_cast<int>(i));
    target.connections[i].net = -1;
  }
  target.removed = true;
}

void Netlist::remove_net(int net) { nets.at(net).removed = true; }

void Netlist::link(const LibrarySet& libraries) {
  for (auto& net : nets) {
    net.drivers.clear();
    net.loads.clear();
    net.inouts.clear();
  }
  for (size_t i = 0; i < instances.size(); ++i) {
    Instance& instance = instances[i];
    if (instance.removed) continue;
    if (instance.assign) {
      for (auto& connection : instance.connections)
        connection.direction = connection.pin == "Y" ? PinDirection::kOutput : PinDirection::kInput;
    } else {
      instance.cell = libraries.cell(instance.master);
      if (!instance.cell) {
        bool connected = false;
        for (const auto& connection : instance.connections)
          if (connection.net >= 0) connected = true;
        if (connected)
          throw bad_input(file, instance.line,
                          "instance " + instance.name + ": cell " + instance.master + " is in no Liberty file");
        continue;
      }
      for (auto& connection : instance.connections) {
        int pin = instance.cell->find_pin(connection.pin);
        if (pin < 0 && connection.pin.find('[') == std::string::npos) {
          pin = instance.cell->find_pin(connection.pin + "[0]");
          if (pin >= 0) connection.pin += "[0]";
        }
        if (pin < 0)
          throw bad_input(file, instance.line,
                          "instance " + instance.name + ": cell " + instance.master + " has no pin " + connection.pin);
        connection.library_pin = pin;
        connection.direction = instance.cell->pins[pin].direction;
      }
    }
    for (size_t c = 0; c < instance.connections.size(); ++c) attach(static_cast<int>(i), static_cast<int>(c));
  }
  for (size_t p = 0; p < ports.size(); ++p) {
    const Port& port = ports[p];
    if (port.net < 0) continue;
    Net& net = nets[port.net];
    Terminal terminal{Terminal::kPort, static_cast<int>(p)};
    if (port.direction == PinDirection::kInput) net.drivers.push_back(terminal);
    else if (port.direction == PinDirection::kOutput) net.loads.push_back(terminal);
    else net.inouts.push_back(terminal);
  }
  for (const auto& net : nets) {
    if (net.removed) continue;
    if (net.drivers.size() > 1 || (net.constant >= 0 && !net.drivers.empty())) {
      std::string names;
      for (const auto& terminal : net.drivers) names += " " + terminal_name(terminal);
      int line = net.drivers.front().instance >= 0 ? instances[net.drivers.front().instance].line : 0;
      throw bad_input(file, line, "net " + net.name + " has more than one driver:" + names);
    }
  }
  linked_ = true;
}

const Connection& Netlist::connection(const Terminal& terminal) const {
  return instances.at(terminal.instance).connections.at(terminal.index);
}

std::string Netlist::terminal_name(const Terminal& terminal) const {
  if (terminal.instance == Terminal::kPort) return ports.at(terminal.index).name;
  const Instance& instance = instances.at(terminal.instance);
  return instance.name + "/" + instance.connections.at(terminal.index).pin;
}

const LibPin* Netlist::library_pin(const Terminal& terminal) const {
  if (terminal.instance == Terminal::kPort) return nullptr;
  const Instance& instance = instances.at(terminal.instance);
  const Connection& connection = instance.connections.at(terminal.index);
  if (!instance.cell || connection.library_pin < 0) return nullptr;
  return &instance.cell->pins[connection.library_pin];
}

size_t Netlist::live_instances() const {
  size_t count = 0;
  for (const auto& instance : instances)
    if (!instance.removed) ++count;
  return count;
}

// VERILOG READER
namespace {

enum class TokenKind { kName, kNumber, kSymbol, kEnd };

struct Token {
  TokenKind kind = TokenKind::kEnd;
  std::string text;
  int line = 0;
  bool escaped = false;
};

class Tokenizer {
 public:
  Tokenizer(const std::string& file, const std::string& text) : file_(file), text_(text) {}

  std::vector<Token> run() {
    std::vector<Token> tokens;
    while (true) {
      skip();
      Token token;
      token.line = line_;
      if (at_ >= text_.size()) {
        tokens.push_back(token);
        return tokens;
      }
      char c = text_[at_];
      if (c == '\\') {
        size_t begin = ++at_;
        while (at_ < text_.size() && !std::isspace(static_cast<unsigned char>(text_[at_]))) ++at_;
        token.kind = TokenKind::kName;
        token.text = text_.substr(begin, at_ - begin);
        token.escaped = true;
      } else if (std::isalpha(static_cast<unsigned char>(c)) || c == '_' || c == '$') {
        size_t begin = at_;
        while (at_ < text_.size() && (std::isalnum(static_cast<unsigned char>(text_[at_])) ||
                                      text_[at_] == '_' || text_[at_] == '$'))
          ++at_;
        token.kind = TokenKind::kName;
        token.text = text_.substr(begin, at_ - begin);
      } else if (std::isdigit(static_cast<unsigned char>(c)) || c == '\'') {
        size_t begin = at_;
        while (at_ < text_.size() && (std::isdigit(static_cast<unsigned char>(text_[at_])) || text_[at_] == '_'))
          ++at_;
        if (at_ < text_.size() && text_[at_] == '\'') {
          ++at_;
          if (at_ < text_.size() && (text_[at_] == 's' || text_[at_] == 'S')) ++at_;
          while (at_ < text_.size() && (std::isalnum(static_cast<unsigned char>(text_[at_])) ||
                                        text_[at_] == '_' || text_[at_] == '?'))
            ++at_;
        }
        token.kind = TokenKind::kNumber;
        token.text = text_.substr(begin, at_ - begin);
      } else if (c == '"') {
        throw bad_input(file_, line_, "string literal not supported in a netlist");
      } else {
        ++at_;
        token.kind = TokenKind::kSymbol;
        token.text = std::string(1, c);
      }
      tokens.push_back(std::move(token));
    }
  }

 private:
  void skip() {
    while (at_ < text_.size()) {
      char c = text_[at_];
      if (c == '\n') {
        ++line_;
        ++at_;
      } else if (std::isspace(static_cast<unsigned char>(c))) {
        ++at_;
      } else if (text_.compare(at_, 2, "//") == 0) {
        while (at_ < text_.size() && text_[at_] != '\n') ++at_;
      } else if (text_.compare(at_, 2, "/*") == 0) {
        size_t end = text_.find("*/", at_ + 2);
        if (end == std::string::npos) throw bad_input(file_, line_, "unterminated comment");
        line_ += static_cast<int>(std::count(text_.begin() + at_, text_.begin() + end, '\n'));
        at_ = end + 2;
      } else if (text_.compare(at_, 2, "(*") == 0 && text_.compare(at_, 3, "(*)") != 0) {
        size_t end = text_.find("*)", at_ + 2);
        if (end == std::string::npos) throw bad_input(file_, line_, "unterminated attribute");
        line_ += static_cast<int>(std::count(text_.begin() + at_, text_.begin() + end, '\n'));
        at_ = end + 2;
      } else if (c == '`') {
        size_t begin = at_;
        while (at_ < text_.size() && text_[at_] != '\n') ++at_;
        std::string directive = text_.substr(begin, at_ - begin);
        if (!starts_with(directive, "`timescale") && !starts_with(directive, "`default_nettype") &&
            !starts_with(directive, "`celldefine") && !starts_with(directive, "`endcelldefine"))
          throw bad_input(file_, line_, "compiler directive not supported: " + directive);
      } else {
        return;
      }
    }
  }

  const std::string& file_;
  const std::string& text_;
  size_t at_ = 0;
  int line_ = 1;
};

// One bit of an expression: a net name in module scope, or a constant.
struct Bit {
  std::string name;
  int constant = -1;
  bool none = false;  // unconnected
};

struct Declaration {
  std::string name;
  int msb = -1, lsb = -1;  // -1 for scalars
  PinDirection direction = PinDirection::kInternal;
  bool port = false;
  int line = 0;

  bool vector() const { return msb >= 0; }
  int width() const { return vector() ? std::abs(msb - lsb) + 1 : 1; }
  std::vector<std::string> bits() const {  // msb first
    if (!vector()) return {name};
    std::vector<std::string> result;
    for (int i = msb;; i += msb >= lsb ? -1 : 1) {
      result.push_back(name + "[" + std::to_string(i) + "]");
      if (i == lsb) break;
    }
    return result;
  }
};

struct PinBinding {
  std::string pin;
  std::vector<Bit> bits;  // msb first
  bool empty = false;
};

struct CellStatement {
  std::string master, name;
  std::vector<PinBinding> pins;
  int line = 0;
};

struct AssignStatement {
  std::vector<Bit> left, right;
  int line = 0;
};

struct Module {
  std::string name;
  int line = 0;
  std::vector<std::string> port_names;
  std::map<std::string, Declaration> declarations;
  std::vector<std::string> declaration_order;
  std::vector<CellStatement> cells;
  std::vector<AssignStatement> assigns;
};

class Parser {
 public:
  Parser(const std::string& file, std::vector<Token> tokens) : file_(file), tokens_(std::move(tokens)) {}

  std::vector<Module> run() {
    std::vector<Module> modules;
    while (peek().kind != TokenKind::kEnd) {
      const Token& token = next();
      if (token.kind == TokenKind::kName && !token.escaped && (token.text == "module" || token.text == "macromodule"))
        modules.push_back(parse_module());
      else
        fail(token, "expected 'module', found '" + token.text + "'");
    }
    return modules;
  }

 private:
  [[noreturn]] void fail(const Token& token, const std::string& message) {
    throw bad_input(file_, token.line, message);
  }
  const Token& peek() const { return tokens_[at_]; }
  const Token& next() {
    const Token& token = tokens_[at_];
    if (token.kind != TokenKind::kEnd) ++at_;
    return token;
  }
  bool is_symbol(const std::string& symbol) const {
    return peek().kind == TokenKind::kSymbol && peek().text == symbol;
  }
  bool is_keyword(const std::string& word) const {
    return peek().kind == TokenKind::kName && !peek().escaped && peek().text == word;
  }
  void expect(const std::string& symbol) {
    const Token& token = next();
    if (token.kind != TokenKind::kSymbol || token.text != symbol)
      fail(token, "expected '" + symbol + "', found '" + token.text + "'");
  }
  std::string name() {
    const Token& token = next();
    if (token.kind != TokenKind::kName) fail(token, "expected a name, found '" + token.text + "'");
    return token.text;
  }
  int integer() {
    const Token& token = next();
    if (token.kind != TokenKind::kNumber || token.text.find('\'') != std::string::npos)
      fail(token, "expected an integer, found '" + token.text + "'");
    return std::stoi(token.text);
  }

  void range(int& msb, int& lsb) {
    expect("[");
    msb = integer();
    expect(":");
    lsb = integer();
    expect("]");
  }

  void declare(Module& module, const Declaration& declaration, const Token& at) {
    auto found = module.declarations.find(declaration.name);
    if (found == module.declarations.end()) {
      module.declarations[declaration.name] = declaration;
      module.declaration_order.push_back(declaration.name);
      return;
    }
    Declaration& old = found->second;
    // "output x; wire x;" is legal and common.
    if (declaration.direction == PinDirection::kInternal) return;
    if (old.direction != PinDirection::kInternal) fail(at, "port " + declaration.name + " declared twice");
    old.direction = declaration.direction;
    old.port = true;
    if (declaration.vector()) {
      old.msb = declaration.msb;
      old.lsb = declaration.lsb;
    }
  }

  // input [3:0] a, b;  wire x;  also ANSI port lists.
  void parse_declaration(Module& module, const std::string& keyword, bool ansi) {
    PinDirection direction = keyword == "input"    ? PinDirection::kInput
                             : keyword == "output" ? PinDirection::kOutput
                             : keyword == "inout"  ? PinDirection::kInout
                                                   : PinDirection::kInternal;
    if (is_keyword("wire")) next();
    if (is_keyword("reg") || is_keyword("integer") || is_keyword("real") || is_keyword("logic"))
      fail(peek(), "'" + peek().text + "' is behavioural and not supported in a gate-level netlist");
    if (is_keyword("signed")) next();
    int msb = -1, lsb = -1;
    if (is_symbol("[")) range(msb, lsb);
    while (true) {
      const Token& at = peek();
      Declaration declaration;
      declaration.name = name();
      declaration.msb = msb;
      declaration.lsb = lsb;
      declaration.direction = direction;
      declaration.port = direction != PinDirection::kInternal;
      declaration.line = at.line;
      if (is_symbol("=")) fail(peek(), "net declaration assignment not supported");
      declare(module, declaration, at);
      if (ansi) module.port_names.push_back(declaration.name);
      if (!is_symbol(",")) break;
      if (ansi) {
        // Next item may start a new direction.
        const Token& after = tokens_[at_ + 1];
        if (after.kind == TokenKind::kName && !after.escaped &&
            (after.text == "input" || after.text == "output" || after.text == "inout"))
          return;
      }
      next();
    }
  }

  std::vector<Bit> constant_bits(const Token& token) {
    const std::string& text = token.text;
    size_t quote = text.find('\'');
    if (quote == std::string::npos) {
      // Plain decimal: 32 bits, as Verilog sizes it.
      long value = std::stol(text);
      std::vector<Bit> bits;
      for (int i = 31; i >= 0; --i) bits.push_back(Bit{"", int((value >> i) & 1)});
      return bits;
    }
    int width = quote == 0 ? 32 : std::stoi(text.substr(0, quote));
    size_t base_at = quote + 1;
    if (base_at < text.size() && (text[base_at] == 's' || text[base_at] == 'S')) ++base_at;
    if (base_at >= text.size()) fail(token, "bad constant " + text);
    char base = static_cast<char>(std::tolower(static_cast<unsigned char>(text[base_at])));
    std::string digits;
    for (char c : text.substr(base_at + 1))
      if (c != '_') digits += static_cast<char>(std::tolower(static_cast<unsigned char>(c)));
    std::vector<int> value;  // lsb first
    int per_digit = base == 'b' ? 1 : base == 'o' ? 3 : base == 'h' ? 4 : 0;
    if (base == 'd') {
      unsigned long long number = std::stoull(digits);
      for (int i = 0; i < width; ++i) value.push_back(i < 64 ? int((number >> i) & 1) : 0);
    } else if (per_digit) {
      for (auto it = digits.rbegin(); it != digits.rend(); ++it) {
        char c = *it;
        if (c == 'x' || c == 'z' || c == '?') fail(token, "x or z constant not supported: " + text);
        int digit = std::isdigit(static_cast<unsigned char>(c)) ? c - '0' : c - 'a' + 10;
        if (digit >= (1 << per_digit)) fail(token, "bad constant " + text);
        for (int b = 0; b < per_digit; ++b) value.push_back((digit >> b) & 1);
      }
    } else {
      fail(token, "bad constant " + text);
    }
    value.resize(width, 0);
    std::vector<Bit> bits;
    for (int i = width - 1; i >= 0; --i) bits.push_back(Bit{"", value[i]});
    return bits;
  }

  std::vector<Bit> reference_bits(Module& module, const Token& token, const std::string& base) {
    auto found = module.declarations.find(base);
    if (is_symbol("[")) {
      next();
      int high = integer();
      int low = high;
      if (is_symbol(":")) {
        next();
        low = integer();
      }
      expect("]");
      if (found != module.declarations.end() && !found->second.vector())
        fail(token, "bit select on scalar " + base);
      std::vector<Bit> bits;
      for (int i = high;; i += high >= low ? -1 : 1) {
        if (found != module.declarations.end()) {
          const Declaration& d = found->second;
          int top = std::max(d.msb, d.lsb), bottom = std::min(d.msb, d.lsb);
          if (i > top || i < bottom) fail(token, base + "[" + std::to_string(i) + "] is out of range");
        }
        bits.push_back(Bit{base + "[" + std::to_string(i) + "]"});
        if (i == low) break;
      }
      return bits;
    }
    if (found == module.declarations.end()) {
      // Implicit scalar net.
      Declaration declaration;
      declaration.name = base;
      declaration.line = token.line;
      module.declarations[base] = declaration;
      module.declaration_order.push_back(base);
      return {Bit{base}};
    }
    std::vector<Bit> bits;
    for (const auto& bit : found->second.bits()) bits.push_back(Bit{bit});
    return bits;
  }

  std::vector<Bit> expression(Module& module) {
    const Token& token = next();
    if (token.kind == TokenKind::kName) return reference_bits(module, token, token.text);
    if (token.kind == TokenKind::kNumber) {
      std::vector<Bit> bits = constant_bits(token);
      if (is_symbol("{")) {
        // Replication n{...}.
        next();
        std::vector<Bit> inner = concat_items(module);
        expect("}");
        int count = std::stoi(token.text);
        std::vector<Bit> result;
        for (int i = 0; i < count; ++i) result.insert(result.end(), inner.begin(), inner.end());
        return result;
      }
      return bits;
    }
    if (token.kind == TokenKind::kSymbol && token.text == "{") {
      std::vector<Bit> bits;
      if (peek().kind == TokenKind::kNumber && tokens_[at_ + 1].kind == TokenKind::kSymbol &&
          tokens_[at_ + 1].text == "{") {
        bits = expression(module);
      } else {
        bits = concat_items(module);
      }
      expect("}");
      return bits;
    }
    fail(token, "unsupported expression at '" + token.text + "'");
  }

  std::vector<Bit> concat_items(Module& module) {
    std::vector<Bit> bits = expression(module);
    while (is_symbol(",")) {
      next();
      std::vector<Bit> more = expression(module);
      bits.insert(bits.end(), more.begin(), more.end());
    }
    return bits;
  }

  void parse_instance(Module& module, const Token& master) {
    CellStatement cell;
    cell.master = master.text;
    cell.line = master.line;
    if (is_symbol("#")) fail(peek(), "parameterized instance of " + master.text + " not supported");
    cell.name = name();
    if (is_symbol("[")) fail(peek(), "instance array " + cell.name + " not supported");
    expect("(");
    if (!is_symbol(")")) {
      while (true) {
        if (!is_symbol(".")) fail(peek(), "instance " + cell.name + ": positional connections not supported");
        next();
        PinBinding binding;
        binding.pin = name();
        expect("(");
        if (is_symbol(")")) binding.empty = true;
        else binding.bits = expression(module);
        expect(")");
        cell.pins.push_back(std::move(binding));
        if (!is_symbol(",")) break;
        next();
      }
    }
    expect(")");
    expect(";");
    module.cells.push_back(std::move(cell));
  }

  Module parse_module() {
    Module module;
    module.line = peek().line;
    module.name = name();
    if (is_symbol("#")) fail(peek(), "module parameters not supported");
    if (is_symbol("(")) {
      next();
      while (!is_symbol(")")) {
        if (is_keyword("input") || is_keyword("output") || is_keyword("inout")) {
          std::string keyword = next().text;
          parse_declaration(module, keyword, true);
        } else {
          module.port_names.push_back(name());
        }
        if (is_symbol(",")) next();
        else if (!is_symbol(")")) fail(peek(), "expected ',' or ')' in port list");
      }
      next();
    }
    expect(";");

    while (true) {
      const Token& token = next();
      if (token.kind == TokenKind::kEnd) fail(token, "missing endmodule in " + module.name);
      if (token.kind != TokenKind::kName) fail(token, "unexpected '" + token.text + "'");
      const std::string& word = token.text;
      if (!token.escaped && word == "endmodule") break;
      if (!token.escaped && (word == "input" || word == "output" || word == "inout" || word == "wire" ||
                             word == "tri" || word == "wand" || word == "wor")) {
        if (word == "wand" || word == "wor" || word == "tri")
          fail(token, "'" + word + "' nets not supported");
        parse_declaration(module, word, false);
        expect(";");
      } else if (!token.escaped && word == "assign") {
        while (true) {
          AssignStatement statement;
          statement.line = token.line;
          statement.left = expression(module);
          expect("=");
          statement.right = expression(module);
          module.assigns.push_back(std::move(statement));
          if (!is_symbol(",")) break;
          next();
        }
        expect(";");
      } else if (!token.escaped &&
                 (word == "reg" || word == "always" || word == "initial" || word == "function" ||
                  word == "task" || word == "generate" || word == "parameter" || word == "localparam" ||
                  word == "defparam" || word == "specify" || word == "supply0" || word == "supply1" ||
                  word == "genvar" || word == "integer" || word == "logic")) {
        fail(token, "'" + word + "' is not supported in a gate-level netlist");
      } else {
        parse_instance(module, token);
      }
    }
    for (const auto& port : module.port_names) {
      auto found = module.declarations.find(port);
      if (found == module.declarations.end() || !found->second.port)
        throw bad_input(file_, module.line, "module " + module.name + ": port " + port + " has no direction");
    }
    return module;
  }

  const std::string& file_;
  std::vector<Token> tokens_;
  size_t at_ = 0;
};

}  // namespace

class VerilogReader {
 public:
  VerilogReader(const std::string& file, std::vector<Module> modules) : file_(file), modules_(std::move(modules)) {
    for (size_t i = 0; i < modules_.size(); ++i) {
      if (index_.count(modules_[i].name)) throw bad_input(file_, modules_[i].line, "module " + modules_[i].name + " defined twice");
      index_[modules_[i].name] = static_cast<int>(i);
    }
  }

  Netlist build(const std::string& top_name) {
    const Module* top = nullptr;
    if (!top_name.empty()) {
      auto found = index_.find(top_name);
      if (found == index_.end()) throw bad_input(file_, 0, "no module " + top_name);
      top = &modules_[found->second];
    } else {
      std::set<std::string> used;
      for (const auto& module : modules_)
        for (const auto& cell : module.cells) used.insert(cell.master);
      for (const auto& module : modules_) {
        if (used.count(module.name)) continue;
        if (top) throw bad_input(file_, module.line, "more than one top module (" + top->name + ", " + module.name + "); give -top");
        top = &module;
      }
      if (!top) throw bad_input(file_, 0, "no top module");
    }
    Netlist netlist;
    netlist.file = file_;
    netlist.top = top->name;

    // Top ports
    std::map<std::string, int> scope;
    for (const auto& port_name : top->port_names) {
      const Declaration& declaration = top->declarations.at(port_name);
      Bus bus{declaration.name, declaration.msb, declaration.lsb, declaration.direction};
      netlist.port_order.push_back(bus);
      for (const auto& bit : declaration.bits()) {
        Port port;
        port.name = bit;
        port.direction = declaration.direction;
        port.net = net_of(netlist, bit);
        netlist.port_index_[bit] = static_cast<int>(netlist.ports.size());
        netlist.ports.push_back(port);
        scope[bit] = port.net;
      }
    }
    for (const auto& name : top->declaration_order) {
      const Declaration& declaration = top->declarations.at(name);
      if (!declaration.port && declaration.vector())
        netlist.wire_buses.push_back(Bus{declaration.name, declaration.msb, declaration.lsb, PinDirection::kInternal});
    }
    std::vector<std::string> stack;
    expand(netlist, *top, "", scope, stack);
    return netlist;
  }

 private:
  int net_of(Netlist& netlist, const std::string& name) {
    int net = netlist.find_net(name);
    return net >= 0 ? net : netlist.add_net(name);
  }

  int resolve(Netlist& netlist, const Bit& bit, const std::string& prefix, std::map<std::string, int>& scope) {
    if (bit.none) return -1;
    if (bit.constant >= 0) return netlist.constant_net(bit.constant);
    auto found = scope.find(bit.name);
    if (found != scope.end()) return found->second;
    int net = net_of(netlist, prefix + bit.name);
    scope[bit.name] = net;
    return net;
  }

  void expand(Netlist& netlist, const Module& module, const std::string& prefix, std::map<std::string, int>& scope,
              std::vector<std::string>& stack) {
    if (std::find(stack.begin(), stack.end(), module.name) != stack.end())
      throw bad_input(file_, module.line, "module " + module.name + " instantiates itself");
    stack.push_back(module.name);

    for (const auto& cell : module.cells) {
      auto child = index_.find(cell.master);
      if (child != index_.end()) {
        const Module& sub = modules_[child->second];
        std::map<std::string, int> inner;
        std::set<std::string> bound;
        for (const auto& binding : cell.pins) {
          auto declaration = sub.declarations.find(binding.pin);
          if (declaration == sub.declarations.end() || !declaration->second.port)
            throw bad_input(file_, cell.line, "instance " + cell.name + ": module " + sub.name + " has no port " + binding.pin);
          if (binding.empty) continue;
          std::vector<std::string> bits = declaration->second.bits();
          if (bits.size() != binding.bits.size())
            throw bad_input(file_, cell.line, "instance " + cell.name + ": port " + binding.pin + " is " +
                                                  std::to_string(bits.size()) + " bits wide, connected to " +
                                                  std::to_string(binding.bits.size()));
          for (size_t i = 0; i < bits.size(); ++i) inner[bits[i]] = resolve(netlist, binding.bits[i], prefix, scope);
        }
        expand(netlist, sub, prefix + cell.name + "/", inner, stack);
        continue;
      }
      Instance instance;
      instance.name = prefix + cell.name;
      instance.master = cell.master;
      instance.line = cell.line;
      for (const auto& binding : cell.pins) {
        if (binding.empty || binding.bits.empty()) {
          instance.connections.push_back(Connection{binding.pin, -1});
          continue;
        }
        if (binding.bits.size() == 1) {
          instance.connections.push_back(Connection{binding.pin, resolve(netlist, binding.bits[0], prefix, scope)});
          continue;
        }
        int width = static_cast<int>(binding.bits.size());
        for (int i = 0; i < width; ++i) {
          std::string pin = binding.pin + "[" + std::to_string(width - 1 - i) + "]";
          instance.connections.push_back(Connection{pin, resolve(netlist, binding.bits[i], prefix, scope)});
        }
      }
      add(netlist, std::move(instance), cell.line);
    }

    int count = 0;
    for (const auto& assign : module.assigns) {
      if (assign.left.size() != assign.right.size())
        throw bad_input(file_, assign.line, "assign of " + std::to_string(assign.right.size()) + " bits to " +
                                                std::to_string(assign.left.size()));
      for (size_t i = 0; i < assign.left.size(); ++i) {
        if (assign.left[i].constant >= 0) throw bad_input(file_, assign.line, "assign to a constant");
        Instance instance;
        instance.assign = true;
        instance.master = "assign";
        do {
          instance.name = prefix + "assign_" + std::to_string(count++);
        } while (netlist.find_instance(instance.name) >= 0);
        instance.line = assign.line;
        instance.connections.push_back(Connection{"A", resolve(netlist, assign.right[i], prefix, scope)});
        instance.connections.push_back(Connection{"Y", resolve(netlist, assign.left[i], prefix, scope)});
        add(netlist, std::move(instance), assign.line);
      }
    }
    stack.pop_back();
  }

  void add(Netlist& netlist, Instance instance, int line) {
    if (netlist.find_instance(instance.name) >= 0) throw bad_input(file_, line, "instance " + instance.name + " defined twice");
    netlist.instance_index_[instance.name] = static_cast<int>(netlist.instances.size());
    netlist.instances.push_back(std::move(instance));
  }

  const std::string& file_;
  std::vector<Module> modules_;
  std::map<std::string, int> index_;
};

Netlist read_verilog(const std::string& path, const std::string& top) {
  std::string text = read_file(path);
  Tokenizer tokenizer(path, text);
  Parser parser(path, tokenizer.run());
  std::vector<Module> modules = parser.run();
  if (modules.empty()) throw bad_input(path, 0, "no module");
  VerilogReader reader(path, std::move(modules));
  return reader.build(top);
}

// VERILOG WRITER
namespace {

bool simple_identifier(const std::string& name) {
  if (name.empty() || !(std::isalpha(static_cast<unsigned char>(name[0])) || name[0] == '_')) return false;
  for (char c : name)
    if (!(std::isalnum(static_cast<unsigned char>(c)) || c == '_' || c == '$')) return false;
  static const std::set<std::string> kKeywords = {"module", "endmodule", "input", "output", "inout", "wire",
                                                  "assign", "reg", "begin", "end", "always", "or", "and",
                                                  "not", "buf", "xor", "nand", "nor", "xnor", "supply0",
                                                  "supply1", "tri"};
  return !kKeywords.count(name);
}

std::string escape(const std::string& name) { return simple_identifier(name) ? name : "\\" + name + " "; }

}  // namespace

std::string verilog_text(const Netlist& netlist) {
  std::set<std::string> buses;
  for (const auto& bus : netlist.port_order)
    if (bus.msb >= 0) buses.insert(bus.name);
  for (const auto& bus : netlist.wire_buses) buses.insert(bus.name);

  auto net_text = [&](int net) -> std::string {
    if (net < 0) return "";
    const Net& entry = netlist.nets[net];
    if (entry.constant >= 0) return entry.constant ? "1'b1" : "1'b0";
    const std::string& name = entry.name;
    size_t open = name.rfind('[');
    if (open != std::string::npos && open > 0 && name.back() == ']' && buses.count(name.substr(0, open))) {
      std::string index = name.substr(open + 1, name.size() - open - 2);
      if (!index.empty() && std::all_of(index.begin(), index.end(), ::isdigit))
        return escape(name.substr(0, open)) + name.substr(open);
    }
    return escape(name);
  };

  std::ostringstream out;
  out << "module " << escape(netlist.top) << " (";
  for (size_t i = 0; i < netlist.port_order.size(); ++i)
    out << (i ? ",\n    " : "") << escape(netlist.port_order[i].name);
  out << ");\n";
  for (const auto& bus : netlist.port_order) {
    out << "  " << (bus.direction == PinDirection::kInput ? "input" : bus.direction == PinDirection::kOutput ? "output" : "inout");
    if (bus.msb >= 0) out << " [" << bus.msb << ":" << bus.lsb << "]";
    out << " " << escape(bus.name) << ";\n";
  }
  for (const auto& bus : netlist.wire_buses) out << "  wire [" << bus.msb << ":" << bus.lsb << "] " << escape(bus.name) << ";\n";
  std::set<std::string> port_bits;
  for (const auto& port : netlist.ports) port_bits.insert(port.name);
  for (const auto& net : netlist.nets) {
    if (net.removed || net.constant >= 0 || port_bits.count(net.name)) continue;
    std::string text = net_text(static_cast<int>(&net - netlist.nets.data()));
    if (text.find('[') != std::string::npos && text[0] != '\\') continue;
    out << "  wire " << text << ";\n";
  }
  out << "\n";

  for (const auto& instance : netlist.instances) {
    if (instance.removed || instance.assign) continue;
    out << "  " << escape(instance.master) << " " << escape(instance.name) << " (";
    std::vector<std::string> items;
    std::map<std::string, std::map<int, int, std::greater<int>>> grouped;
    std::vector<std::string> order;
    for (const auto& connection : instance.connections) {
      size_t open = connection.pin.find('[');
      if (open != std::string::npos && connection.pin.back() == ']') {
        std::string base = connection.pin.substr(0, open);
        int bit = std::atoi(connection.pin.c_str() + open + 1);
        if (!grouped.count(base)) order.push_back(base);
        grouped[base][bit] = connection.net;
      } else {
        order.push_back(connection.pin);
        grouped[connection.pin][-1] = connection.net;
      }
    }
    for (const auto& pin : order) {
      const auto& bits = grouped[pin];
      std::string text;
      if (bits.size() == 1 && bits.begin()->first == -1) {
        text = net_text(bits.begin()->second);
      } else {
        bool any = false;
        text = "{";
        for (const auto& entry : bits) {
          if (entry.second >= 0) any = true;
          text += (text.size() > 1 ? ", " : "") + (entry.second >= 0 ? net_text(entry.second) : std::string("1'bz"));
        }
        text += "}";
        if (!any) text.clear();
      }
      items.push_back("." + escape(pin) + "(" + text + ")");
    }
    for (size_t i = 0; i < items.size(); ++i) out << (i ? ",\n    " : "") << items[i];
    out << ");\n";
  }
  for (const auto& instance : netlist.instances) {
    if (instance.removed || !instance.assign) continue;
    out << "  assign " << net_text(instance.net("Y")) << " = " << net_text(instance.net("A")) << ";\n";
  }
  out << "endmodule\n";
  return out.str();
}

void write_verilog(const Netlist& netlist, const std::string& path) { write_file(path, verilog_text(netlist)); }

// SPARES
bool is_tied(const Netlist& netlist, int net, int* value) {
  if (net < 0) return false;
  const Net& entry = netlist.nets[net];
  if (entry.constant >= 0) {
    if (value) *value = entry.constant;
    return true;
  }
  if (entry.drivers.size() != 1 || entry.drivers[0].instance == Terminal::kPort) return false;
  const Instance& driver = netlist.instances[entry.drivers[0].instance];
  if (!driver.cell || !driver.cell->tie) return false;
  if (value) {
    const LibPin* pin = netlist.library_pin(entry.drivers[0]);
    *value = pin && pin->function.nodes()[pin->function.root()].kind == BoolExpr::kConst1 ? 1 : 0;
  }
  return true;
}

bool is_spare(const Netlist& netlist, int index, const std::string& pattern) {
  const Instance& instance = netlist.instances[index];
  if (instance.removed || instance.assign || !instance.cell) return false;
  const LibCell& cell = *instance.cell;
  if (cell.tie || cell.filler || cell.antenna || cell.macro) return false;
  if (cell.outputs().empty()) return false;
  if (!pattern.empty() && !glob_match(pattern, instance.name)) return false;
  bool has_input = false;
  for (const auto& connection : instance.connections) {
    const LibPin& pin = cell.pins[connection.library_pin];
    if (pin.direction == PinDirection::kOutput) {
      if (connection.net >= 0) {
        const Net& net = netlist.nets[connection.net];
        if (!net.loads.empty() || !net.inouts.empty()) return false;
      }
    } else if (pin.direction == PinDirection::kInput) {
      if (pin.clock) continue;
      has_input = true;
      if (!is_tied(netlist, connection.net)) return false;
    } else {
      return false;
    }
  }
  for (int pin : cell.inputs()) {
    if (cell.pins[pin].clock) continue;
    if (instance.find(cell.pins[pin].name) < 0) return false;  // an input left out is floating
  }
  return has_input;
}

std::vector<int> find_spares(const Netlist& netlist, const std::string& pattern) {
  std::vector<int> spares;
  for (size_t i = 0; i < netlist.instances.size(); ++i)
    if (is_spare(netlist, static_cast<int>(i), pattern)) spares.push_back(static_cast<int>(i));
  return spares;
}

}  // namespace pk
