#include "liberty.h"

#include <algorithm>
#include <cctype>
#include <cstdlib>
#include <cstring>

#include "util.h"

namespace pk {

// FUNCTION PARSER
namespace {

struct ExprParser {
  const std::string& text;
  size_t at = 0;
  std::vector<BoolExpr::Node>* nodes;
  std::vector<std::string>* variables;

  void skip() {
    while (at < text.size() && (text[at] == ' ' || text[at] == '\t' || text[at] == '"')) ++at;
  }
  char peek() {
    skip();
    return at < text.size() ? text[at] : '\0';
  }
  [[noreturn]] void fail(const std::string& why) {
    throw Error(kExitBadInput, "function \"" + text + "\": " + why);
  }
  int add(BoolExpr::Kind kind, int left, int right) {
    nodes->push_back({kind, left, right});
    return static_cast<int>(nodes->size()) - 1;
  }
  static bool name_char(char c) {
    return std::isalnum(static_cast<unsigned char>(c)) || c == '_' || c == '[' || c == ']' ||
           c == '.';
  }
  bool starts_primary(char c) { return c == '(' || c == '!' || name_char(c); }

  int parse_or() {
    int left = parse_and();
    while (peek() == '+' || peek() == '|') {
      ++at;
      left = add(BoolExpr::kOr, left, parse_and());
    }
    return left;
  }
  int parse_and() {
    int left = parse_xor();
    while (true) {
      char c = peek();
      if (c == '*' || c == '&') {
        ++at;
        left = add(BoolExpr::kAnd, left, parse_xor());
      } else if (starts_primary(c)) {
        left = add(BoolExpr::kAnd, left, parse_xor());
      } else {
        return left;
      }
    }
  }
  int parse_xor() {
    int left = parse_unary();
    while (peek() == '^') {
      ++at;
      left = add(BoolExpr::kXor, left, parse_unary());
    }
    return left;
  }
  int parse_unary() {
    char c = peek();
    int node;
    if (c == '!') {
      ++at;
      node = add(BoolExpr::kNot, parse_unary(), -1);
    } else if (c == '(') {
      ++at;
      node = parse_or();
      if (peek() != ')') fail("missing ')'");
      ++at;
    } else if (name_char(c)) {
      size_t begin = at;
      while (at < text.size() && name_char(text[at])) ++at;
      std::string name = text.substr(begin, at - begin);
      if (name == "0") {
        node = add(BoolExpr::kConst0, -1, -1);
      } else if (name == "1") {
        node = add(BoolExpr::kConst1, -1, -1);
      } else {
        auto found = std::find(variables->begin(), variables->end(), name);
        int index = static_cast<int>(found - variables->begin());
        if (found == variables->end()) variables->push_back(name);
        node = add(BoolExpr::kVar, index, -1);
      }
    } else {
      fail(c ? std::string("unexpected '") + c + "'" : "unexpected end");
    }
    while (peek() == '\'') {
      ++at;
      node = add(BoolExpr::kNot, node, -1);
    }
    return node;
  }
};

}  // namespace

BoolExpr BoolExpr::parse(const std::string& text) {
  BoolExpr expr;
  expr.text_ = text;
  ExprParser parser{text, 0, &expr.nodes_, &expr.variables_};
  if (parser.peek() == '\0') return expr;
  expr.root_ = parser.parse_or();
  if (parser.peek() != '\0') parser.fail("trailing text");
  return expr;
}

int BoolExpr::variable(const std::string& name) const {
  for (size_t i = 0; i < variables_.size(); ++i)
    if (variables_[i] == name) return static_cast<int>(i);
  return -1;
}

uint64_t BoolExpr::evaluate(const std::vector<uint64_t>& values) const {
  if (root_ < 0) return 0;
  std::vector<uint64_t> result(nodes_.size());
  for (size_t i = 0; i < nodes_.size(); ++i) {
    const Node& node = nodes_[i];
    switch (node.kind) {
      case kConst0: result[i] = 0; break;
      case kConst1: result[i] = ~uint64_t(0); break;
      case kVar: result[i] = values.at(node.left); break;
      case kNot: result[i] = ~result[node.left]; break;
      case kAnd: result[i] = result[node.left] & result[node.right]; break;
      case kOr: result[i] = result[node.left] | result[node.right]; break;
      case kXor: result[i] = result[node.left] ^ result[node.right]; break;
    }
  }
  return result[root_];
}

uint64_t BoolExpr::truth_table(const std::vector<std::string>& inputs) const {
  static const uint64_t kPattern[6] = {0xAAAAAAAAAAAAAAAAull, 0xCCCCCCCCCCCCCCCCull,
                                       0xF0F0F0F0F0F0F0F0ull, 0xFF00FF00FF00FF00ull,
                                       0xFFFF0000FFFF0000ull, 0xFFFFFFFF00000000ull};
  if (inputs.size() > 6) throw Error(kExitOther, "truth table over more than 6 inputs");
  std::vector<uint64_t> values(variables_.size());
  for (size_t v = 0; v < variables_.size(); ++v) {
    auto found = std::find(inputs.begin(), inputs.end(), variables_[v]);
    if (found == inputs.end())
      throw Error(kExitBadInput, "function \"" + text_ + "\" uses " + variables_[v]);
    values[v] = kPattern[found - inputs.begin()];
  }
  uint64_t mask = inputs.size() == 6 ? ~uint64_t(0) : ((uint64_t(1) << (1u << inputs.size())) - 1);
  return evaluate(values) & mask;
}

// LOOKUP
namespace {

double interpolate_axis(const std::vector<double>& axis, double x, size_t& low) {
  if (axis.size() < 2) {
    low = 0;
    return 0;
  }
  size_t i = std::upper_bound(axis.begin(), axis.end(), x) - axis.begin();
  if (i == 0) i = 1;
  if (i >= axis.size()) i = axis.size() - 1;
  low = i - 1;
  double span = axis[i] - axis[i - 1];
  return span == 0 ? 0 : (x - axis[i - 1]) / span;
}

}  // namespace

double LookupTable::lookup(double x1, double x2) const {
  if (values.empty()) return 0;
  if (values.size() == 1) return values[0];
  size_t columns = std::max<size_t>(1, index_2.size());
  size_t row = 0, column = 0;
  double f1 = interpolate_axis(index_1, x1, row);
  if (index_2.size() < 2) {
    if (index_1.size() < 2) return values[0];
    return values[row * columns] + f1 * (values[(row + 1) * columns] - values[row * columns]);
  }
  double f2 = interpolate_axis(index_2, x2, column);
  if (index_1.size() < 2) {
    return values[column] + f2 * (values[column + 1] - values[column]);
  }
  double v00 = values[row * columns + column];
  double v01 = values[row * columns + column + 1];
  double v10 = values[(row + 1) * columns + column];
  double v11 = values[(row + 1) * columns + column + 1];
  return (1 - f1) * (1 - f2) * v00 + (1 - f1) * f2 * v01 + f1 * (1 - f2) * v10 + f1 * f2 * v11;
}

double LookupTable::lookup_slew_load(double slew, double load) const {
  if (variable_1 == "total_output_net_capacitance") return lookup(load, slew);
  return lookup(slew, load);
}

// LIBERTY SYNTAX
namespace {

struct Group {
  std::string type;
  std::vector<std::string> args;
  std::vector<std::pair<std::string, std::string>> simple;
  std::vector<std::pair<std::string, std::string>> complex;  // raw argument text
  std::vector<Group> children;
  int line = 0;

  const std::string* attribute(const std::string& name) const {
    for (const auto& entry : simple)
      if (entry.first == name) return &entry.second;
    return nullptr;
  }
  const std::string* complex_attribute(const std::string& name) const {
    for (const auto& entry : complex)
      if (entry.first == name) return &entry.second;
    return nullptr;
  }
};

class Lexer {
 public:
  Lexer(const std::string& file, const std::string& text) : file_(file), text_(text) {}

  Group parse_file() {
    skip_space();
    Group root;
    parse_statement(root);
    skip_space();
    if (at_ < text_.size()) fail("text after the library group");
    if (root.children.empty()) fail("no library group");
    return std::move(root.children.front());
  }

 private:
  [[noreturn]] void fail(const std::string& message) { throw bad_input(file_, line_, message); }

  void skip_space() {
    while (at_ < text_.size()) {
      char c = text_[at_];
      if (c == '\n') {
        ++line_;
        ++at_;
      } else if (c == ' ' || c == '\t' || c == '\r' || c == '\f') {
        ++at_;
      } else if (c == '\\' && at_ + 1 < text_.size() &&
                 (text_[at_ + 1] == '\n' || text_[at_ + 1] == '\r')) {
        ++at_;
      } else if (c == '/' && at_ + 1 < text_.size() && text_[at_ + 1] == '*') {
        size_t end = text_.find("*/", at_ + 2);
        if (end == std::string::npos) fail("unterminated comment");
        line_ += static_cast<int>(std::count(text_.begin() + at_, text_.begin() + end, '\n'));
        at_ = end + 2;
      } else if (c == '/' && at_ + 1 < text_.size() && text_[at_ + 1] == '/') {
        while (at_ < text_.size() && text_[at_] != '\n') ++at_;
      } else {
        return;
      }
    }
  }

  std::string read_name() {
    size_t begin = at_;
    while (at_ < text_.size()) {
      char c = text_[at_];
      if (std::isalnum(static_cast<unsigned char>(c)) || c == '_' || c == '.' || c == '-' ||
          c == '!' || c == '[' || c == ']')
        ++at_;
      else
        break;
    }
    if (at_ == begin) fail(std::string("unexpected '") + text_[at_] + "'");
    return text_.substr(begin, at_ - begin);
  }

  // Raw text up to the closing parenthesis, quotes kept.
  std::string read_parenthesized() {
    ++at_;
    size_t begin = at_;
    int depth = 1;
    bool quoted = false;
    while (at_ < text_.size()) {
      char c = text_[at_];
      if (c == '\n') ++line_;
      if (quoted) {
        if (c == '"') quoted = false;
      } else if (c == '"') {
        quoted = true;
      } else if (c == '(') {
        ++depth;
      } else if (c == ')') {
        if (--depth == 0) break;
      }
      ++at_;
    }
    if (at_ >= text_.size()) fail("unterminated '('");
    std::string raw = text_.substr(begin, at_ - begin);
    ++at_;
    return raw;
  }

  std::string read_value() {
    std::string value;
    bool quoted = false;
    while (at_ < text_.size()) {
      char c = text_[at_];
      if (quoted) {
        if (c == '"') {
          quoted = false;
        } else if (c == '\\' && at_ + 1 < text_.size() &&
                   (text_[at_ + 1] == '\n' || text_[at_ + 1] == '\r')) {
          ++at_;
          continue;
        } else {
          if (c == '\n') ++line_;
          value += c;
        }
        ++at_;
        continue;
      }
      if (c == '"') {
        quoted = true;
        ++at_;
        continue;
      }
      if (c == ';') {
        ++at_;
        break;
      }
      if (c == '\n' || c == '}') break;
      value += c;
      ++at_;
    }
    return trim(value);
  }

  void parse_statement(Group& parent) {
    int line = line_;
    std::string name = read_name();
    skip_space();
    if (at_ >= text_.size()) fail("unexpected end of file");
    if (text_[at_] == ':') {
      ++at_;
      skip_space();
      parent.simple.emplace_back(name, read_value());
      return;
    }
    if (text_[at_] != '(') fail("expected ':' or '(' after " + name);
    std::string raw = read_parenthesized();
    skip_space();
    if (at_ < text_.size() && text_[at_] == '{') {
      ++at_;
      Group group;
      group.type = name;
      group.line = line;
      for (auto& arg : split(raw, ',')) {
        std::string clean;
        for (char c : arg)
          if (c != '"') clean += c;
        clean = trim(clean);
        if (!clean.empty()) group.args.push_back(clean);
      }
      while (true) {
        skip_space();
        if (at_ >= text_.size()) fail("unterminated group " + name);
        if (text_[at_] == '}') {
          ++at_;
          break;
        }
        if (text_[at_] == ';') {
          ++at_;
          continue;
        }
        parse_statement(group);
      }
      skip_space();
      if (at_ < text_.size() && text_[at_] == ';') ++at_;
      parent.children.push_back(std::move(group));
      return;
    }
    if (at_ < text_.size() && text_[at_] == ';') ++at_;
    parent.complex.emplace_back(name, raw);
  }

  const std::string& file_;
  const std::string& text_;
  size_t at_ = 0;
  int line_ = 1;
};

// Numbers from a quoted list such as "0.1, 0.2" "0.3".
std::vector<double> parse_numbers(const std::string& raw, const std::string& file, int line) {
  std::vector<double> numbers;
  const char* p = raw.c_str();
  const char* end = p + raw.size();
  while (p < end) {
    char c = *p;
    if (c == '"' || c == ',' || c == ' ' || c == '\t' || c == '\n' || c == '\r' || c == '\\') {
      ++p;
      continue;
    }
    char* stop = nullptr;
    double value = std::strtod(p, &stop);
    if (stop == p) throw bad_input(file, line, "bad number in table: " + raw.substr(0, 40));
    numbers.push_back(value);
    p = stop;
  }
  return numbers;
}

double unit_scale(const std::string& text, const std::string& base, const std::string& file) {
  std::string clean;
  for (char c : text)
    if (c != '"' && c != ' ') clean += static_cast<char>(std::tolower(static_cast<unsigned char>(c)));
  char* stop = nullptr;
  double number = std::strtod(clean.c_str(), &stop);
  if (stop == clean.c_str()) number = 1;
  std::string suffix = clean.substr(stop - clean.c_str());
  static const std::map<std::string, double> kPrefix = {
      {"f", 1e-15}, {"p", 1e-12}, {"n", 1e-9}, {"u", 1e-6}, {"m", 1e-3}, {"", 1}, {"k", 1e3}, {"meg", 1e6}};
  if (!ends_with(suffix, base)) throw bad_input(file, 0, "unit not understood: " + text);
  auto prefix = kPrefix.find(suffix.substr(0, suffix.size() - base.size()));
  if (prefix == kPrefix.end()) throw bad_input(file, 0, "unit not understood: " + text);
  return number * prefix->second;
}

struct Template {
  std::string variable_1, variable_2;
  std::vector<double> index_1, index_2;
};

struct BusType {
  int from = 0, to = 0;
};

class Builder {
 public:
  Builder(const std::string& file, Library& library) : file_(file), library_(library) {}

  void build(const Group& root) {
    library_.name = root.args.empty() ? "" : root.args[0];
    library_.file = file_;
    if (auto value = root.attribute("time_unit")) library_.time_unit = unit_scale(*value, "s", file_) / 1e-9;
    if (auto value = root.attribute("pulling_resistance_unit"))
      library_.resistance_unit = unit_scale(*value, "ohm", file_) / 1e3;
    if (auto raw = root.complex_attribute("capacitive_load_unit")) {
      auto parts = split(*raw, ',');
      if (parts.size() == 2) {
        double number = number_or_throw(trim(parts[0]), file_, root.line);
        library_.capacitance_unit = number * unit_scale("1" + trim(parts[1]), "f", file_) / 1e-12;
      }
    }
    number_attribute(root, "default_max_fanout", library_.default_max_fanout, 1);
    number_attribute(root, "default_max_transition", library_.default_max_transition, library_.time_unit);
    number_attribute(root, "default_max_capacitance", library_.default_max_capacitance,
                     library_.capacitance_unit);
    number_attribute(root, "default_input_pin_cap", library_.default_input_pin_cap,
                     library_.capacitance_unit);
    number_attribute(root, "nom_voltage", library_.nom_voltage, 1);
    number_attribute(root, "nom_temperature", library_.nom_temperature, 1);
    number_attribute(root, "slew_derate_from_library", library_.slew_derate_from_library, 1);

    for (const Group& child : root.children) {
      if (child.type == "lu_table_template" && !child.args.empty()) {
        Template& entry = templates_[child.args[0]];
        if (auto v = child.attribute("variable_1")) entry.variable_1 = *v;
        if (auto v = child.attribute("variable_2")) entry.variable_2 = *v;
        if (auto raw = child.complex_attribute("index_1")) entry.index_1 = parse_numbers(*raw, file_, child.line);
        if (auto raw = child.complex_attribute("index_2")) entry.index_2 = parse_numbers(*raw, file_, child.line);
      } else if (child.type == "type" && !child.args.empty()) {
        BusType& type = bus_types_[child.args[0]];
        double value = 0;
        if (number_attribute(child, "bit_from", value, 1)) type.from = static_cast<int>(value);
        if (number_attribute(child, "bit_to", value, 1)) type.to = static_cast<int>(value);
      }
    }
    for (const Group& child : root.children)
      if (child.type == "cell" && !child.args.empty()) build_cell(child);
  }

 private:
  bool number_attribute(const Group& group, const std::string& name, double& value, double scale) {
    const std::string* text = group.attribute(name);
    if (!text) return false;
    double number = 0;
    if (!parse_double(*text, number)) throw bad_input(file_, group.line, name + ": not a number: " + *text);
    value = number * scale;
    return true;
  }

  double axis_scale(const std::string& variable) const {
    if (variable == "total_output_net_capacitance") return library_.capacitance_unit;
    if (variable.find("transition") != std::string::npos) return library_.time_unit;
    return 1;
  }

  LookupTable build_table(const Group& group) {
    LookupTable table;
    auto found = group.args.empty() ? templates_.end() : templates_.find(group.args[0]);
    if (found != templates_.end()) {
      table.variable_1 = found->second.variable_1;
      table.variable_2 = found->second.variable_2;
      table.index_1 = found->second.index_1;
      table.index_2 = found->second.index_2;
    }
    if (auto raw = group.complex_attribute("index_1")) table.index_1 = parse_numbers(*raw, file_, group.line);
    if (auto raw = group.complex_attribute("index_2")) table.index_2 = parse_numbers(*raw, file_, group.line);
    if (auto raw = group.complex_attribute("values")) table.values = parse_numbers(*raw, file_, group.line);
    size_t expected = std::max<size_t>(1, table.index_1.size()) * std::max<size_t>(1, table.index_2.size());
    if (table.values.size() != expected && table.values.size() != 1)
      throw bad_input(file_, group.line, group.type + ": " + std::to_string(table.values.size()) +
                                             " values for a " + std::to_string(expected) + "-entry table");
    if (table.values.size() == 1) {
      table.index_1.clear();
      table.index_2.clear();
    }
    for (double& x : table.index_1) x *= axis_scale(table.variable_1);
    for (double& x : table.index_2) x *= axis_scale(table.variable_2);
    for (double& v : table.values) v *= library_.time_unit;
    return table;
  }

  void build_timing(const Group& group, LibPin& pin) {
    TimingArc arc;
    if (auto v = group.attribute("timing_sense")) arc.timing_sense = *v;
    arc.timing_type = "combinational";
    if (auto v = group.attribute("timing_type")) arc.timing_type = *v;
    if (auto v = group.attribute("when")) arc.when = *v;
    for (const Group& table : group.children) {
      if (table.type == "cell_rise") arc.cell_rise = build_table(table);
      else if (table.type == "cell_fall") arc.cell_fall = build_table(table);
      else if (table.type == "rise_transition") arc.rise_transition = build_table(table);
      else if (table.type == "fall_transition") arc.fall_transition = build_table(table);
      else if (table.type == "rise_constraint") arc.rise_constraint = build_table(table);
      else if (table.type == "fall_constraint") arc.fall_constraint = build_table(table);
    }
    std::vector<std::string> related;
    if (auto v = group.attribute("related_pin")) related = split_whitespace(*v);
    if (related.empty()) related.push_back("");
    for (const auto& name : related) {
      arc.related_pin = name;
      pin.timing.push_back(arc);
    }
  }

  void fill_pin(const Group& group, LibPin& pin) {
    if (auto v = group.attribute("direction")) {
      if (*v == "input") pin.direction = PinDirection::kInput;
      else if (*v == "output") pin.direction = PinDirection::kOutput;
      else if (*v == "inout") pin.direction = PinDirection::kInout;
      else if (*v == "internal") pin.direction = PinDirection::kInternal;
      else throw bad_input(file_, group.line, "pin direction " + *v);
    }
    number_attribute(group, "capacitance", pin.capacitance, library_.capacitance_unit);
    number_attribute(group, "rise_capacitance", pin.rise_capacitance, library_.capacitance_unit);
    number_attribute(group, "fall_capacitance", pin.fall_capacitance, library_.capacitance_unit);
    number_attribute(group, "max_transition", pin.max_transition, library_.time_unit);
    number_attribute(group, "max_capacitance", pin.max_capacitance, library_.capacitance_unit);
    number_attribute(group, "max_fanout", pin.max_fanout, 1);
    if (auto v = group.attribute("clock")) pin.clock = *v == "true";
    if (auto v = group.attribute("clock_gate_enable_pin")) pin.clock_gate_enable = *v == "true";
    if (auto v = group.attribute("clock_gate_clock_pin")) pin.clock_gate_clock = *v == "true";
    if (auto v = group.attribute("clock_gate_out_pin")) pin.clock_gate_output = *v == "true";
    if (auto v = group.attribute("function")) pin.function_text = *v;
    if (auto v = group.attribute("three_state")) pin.three_state = *v;
    if (auto v = group.attribute("state_function")) pin.state_function = *v;
    for (const Group& child : group.children)
      if (child.type == "timing") build_timing(child, pin);
  }

  LibPin& pin_of(LibCell& cell, const std::string& name) {
    auto found = cell.pin_index.find(name);
    if (found != cell.pin_index.end()) return cell.pins[found->second];
    cell.pin_index[name] = static_cast<int>(cell.pins.size());
    cell.pins.emplace_back();
    cell.pins.back().name = name;
    return cell.pins.back();
  }

  // Bit names of a pin group argument: A, A[3] or A[9:0].
  std::vector<std::string> expand(const std::string& arg) {
    size_t open = arg.find('[');
    size_t colon = arg.find(':');
    if (open == std::string::npos || colon == std::string::npos) return {arg};
    std::string base = arg.substr(0, open);
    int from = std::atoi(arg.c_str() + open + 1);
    int to = std::atoi(arg.c_str() + colon + 1);
    std::vector<std::string> names;
    for (int i = from;; i += from <= to ? 1 : -1) {
      names.push_back(base + "[" + std::to_string(i) + "]");
      if (i == to) break;
    }
    return names;
  }

  void build_cell(const Group& group) {
    LibCell cell;
    cell.name = group.args[0];
    number_attribute(group, "area", cell.area, 1);
    if (auto v = group.attribute("dont_use")) cell.dont_use = *v == "true";
    if (auto v = group.attribute("pad_cell")) cell.is_pad = *v == "true";
    if (auto v = group.attribute("clock_gating_integrated_cell")) cell.clock_gating = *v;

    for (const Group& child : group.children) {
      if (child.type == "pin") {
        for (const auto& arg : child.args)
          for (const auto& name : expand(arg)) fill_pin(child, pin_of(cell, name));
      } else if (child.type == "bus" && !child.args.empty()) {
        const std::string& base = child.args[0];
        const std::string* type_name = child.attribute("bus_type");
        auto type = type_name ? bus_types_.find(*type_name) : bus_types_.end();
        if (type == bus_types_.end())
          throw bad_input(file_, child.line, "bus " + base + " has no known bus_type");
        for (int i = type->second.from;; i += type->second.from <= type->second.to ? 1 : -1) {
          LibPin& pin = pin_of(cell, base + "[" + std::to_string(i) + "]");
          fill_pin(child, pin);
          pin.bus = base;
          pin.bus_bit = i;
          if (i == type->second.to) break;
        }
        for (const Group& bit : child.children)
          if (bit.type == "pin")
            for (const auto& arg : bit.args)
              for (const auto& name : expand(arg)) {
                LibPin& pin = pin_of(cell, name);
                fill_pin(bit, pin);
                pin.bus = base;
              }
      } else if (child.type == "ff" || child.type == "latch") {
        Sequential state;
        state.latch = child.type == "latch";
        if (child.args.size() > 0) state.state = child.args[0];
        if (child.args.size() > 1) state.state_inverted = child.args[1];
        const std::string* clock = child.attribute(state.latch ? "enable" : "clocked_on");
        const std::string* next = child.attribute(state.latch ? "data_in" : "next_state");
        if (clock) state.clocked_on = BoolExpr::parse(*clock);
        if (next) state.next_state = BoolExpr::parse(*next);
        if (auto v = child.attribute("clear")) state.clear = BoolExpr::parse(*v);
        if (auto v = child.attribute("preset")) state.preset = BoolExpr::parse(*v);
        if (auto v = child.attribute("clear_preset_var1")) state.clear_preset_var1 = *v;
        if (auto v = child.attribute("clear_preset_var2")) state.clear_preset_var2 = *v;
        cell.sequential.push_back(std::move(state));
      } else if (child.type == "statetable") {
        cell.has_statetable = true;
      } else if (child.type == "memory") {
        cell.memory = true;
      }
    }

    for (LibPin& pin : cell.pins) {
      try {
        if (!pin.function_text.empty()) pin.function = BoolExpr::parse(pin.function_text);
      } catch (const Error& error) {
        throw bad_input(file_, group.line, cell.name + "/" + pin.name + ": " + error.what());
      }
    }
    classify(cell);
    library_.cell_index[cell.name] = static_cast<int>(library_.cells.size());
    library_.cells.push_back(std::move(cell));
  }

  static void classify(LibCell& cell) {
    std::vector<int> inputs = cell.inputs(), outputs = cell.outputs();
    int inouts = 0;
    for (const auto& pin : cell.pins)
      if (pin.direction == PinDirection::kInout) ++inouts;
    for (const auto& state : cell.sequential) {
      if (state.latch) cell.latch = true;
      else cell.flip_flop = true;
    }
    cell.clock_gate = !cell.clock_gating.empty();
    bool every_output_described = !outputs.empty();
    bool three_state = false;
    for (int index : outputs) {
      const LibPin& pin = cell.pins[index];
      if (pin.function.empty() && pin.state_function.empty()) every_output_described = false;
      if (!pin.three_state.empty()) three_state = true;
    }
    cell.filler = inputs.empty() && outputs.empty() && inouts == 0;
    cell.antenna = !inputs.empty() && outputs.empty() && inouts == 0 && cell.sequential.empty();
    cell.macro = cell.memory || cell.is_pad ||
                 (!outputs.empty() && !every_output_described && cell.sequential.empty() && !cell.has_statetable);
    cell.combinational = every_output_described && cell.sequential.empty() && !cell.has_statetable &&
                         !three_state && !cell.macro && inouts == 0;
    if (cell.combinational && inputs.empty()) {
      cell.tie = true;
      for (int index : outputs) {
        const auto& kind = cell.pins[index].function.nodes()[cell.pins[index].function.root()].kind;
        if (kind != BoolExpr::kConst0 && kind != BoolExpr::kConst1) cell.tie = false;
      }
    }
    if (cell.combinational && inputs.size() == 1 && outputs.size() == 1) {
      const std::string& input = cell.pins[inputs[0]].name;
      uint64_t table = cell.pins[outputs[0]].function.truth_table({input});
      cell.buffer = table == 0x2;
      cell.inverter = table == 0x1;
    }
  }

  const std::string& file_;
  Library& library_;
  std::map<std::string, Template> templates_;
  std::map<std::string, BusType> bus_types_;
};

}  // namespace

std::shared_ptr<Library> read_liberty(const std::string& path) {
  std::string text = read_file(path);
  Lexer lexer(path, text);
  Group root = lexer.parse_file();
  if (root.type != "library") throw bad_input(path, root.line, "top group is not a library");
  auto library = std::make_shared<Library>();
  Builder(path, *library).build(root);
  return library;
}

// CELL AND LIBRARY ACCESS
const LibPin* LibCell::pin(const std::string& name) const {
  auto found = pin_index.find(name);
  return found == pin_index.end() ? nullptr : &pins[found->second];
}

int LibCell::find_pin(const std::string& name) const {
  auto found = pin_index.find(name);
  return found == pin_index.end() ? -1 : found->second;
}

std::vector<int> LibCell::inputs() const {
  std::vector<int> result;
  for (size_t i = 0; i < pins.size(); ++i)
    if (pins[i].direction == PinDirection::kInput) result.push_back(static_cast<int>(i));
  return result;
}

std::vector<int> LibCell::outputs() const {
  std::vector<int> result;
  for (size_t i = 0; i < pins.size(); ++i)
    if (pins[i].direction == PinDirection::kOutput) result.push_back(static_cast<int>(i));
  return result;
}

const LibCell* Library::cell(const std::string& name) const {
  auto found = cell_index.find(name);
  return found == cell_index.end() ? nullptr : &cells[found->second];
}

void LibrarySet::add(const std::string& corner, const std::string& path) {
  if (std::find(corners.begin(), corners.end(), corner) == corners.end()) corners.push_back(corner);
  libraries[corner].push_back(read_liberty(path));
}

const Library* LibrarySet::library_of(const std::string& corner, const std::string& cell_name) const {
  auto found = libraries.find(corner);
  if (found == libraries.end()) return nullptr;
  for (const auto& library : found->second)
    if (library->cell(cell_name)) return library.get();
  return nullptr;
}

const Library* LibrarySet::library_of(const std::string& cell_name) const {
  for (const auto& corner : corners)
    if (const Library* library = library_of(corner, cell_name)) return library;
  return nullptr;
}

const LibCell* LibrarySet::cell(const std::string& corner, const std::string& name) const {
  const Library* library = library_of(corner, name);
  return library ? library->cell(name) : nullptr;
}

const LibCell* LibrarySet::cell(const std::string& name) const {
  const Library* library = library_of(name);
  return library ? library->cell(name) : nullptr;
}

}  // namespace pk
