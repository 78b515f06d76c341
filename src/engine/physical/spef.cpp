#include "physical/spef.h"

#include <algorithm>
#include <cctype>
#include <fstream>
#include <sstream>
#include <string_view>
#include <unordered_map>

#include "physical/table_reader.h"

namespace pk::physical {

std::string unescape_name(const std::string& name) {
  if (name.find('\\') == std::string::npos) return name;
  std::string text;
  text.reserve(name.size());
  for (size_t i = 0; i < name.size(); ++i) {
    if (name[i] == '\\' && i + 1 < name.size()) ++i;
    text += name[i];
  }
  return text;
}

namespace {

class Tokenizer {
 public:
  Tokenizer(const std::string& path, const std::string& text) : path_(path), text_(text) {}

  // Next token on the file, skipping comments; empty at the end.
  std::string_view next() {
    while (position_ < text_.size()) {
      char c = text_[position_];
      if (c == '\n') {
        ++line_;
        ++position_;
      } else if (std::isspace(static_cast<unsigned char>(c))) {
        ++position_;
      } else if (c == '/' && position_ + 1 < text_.size() && text_[position_ + 1] == '/') {
        while (position_ < text_.size() && text_[position_] != '\n') ++position_;
      } else {
        break;
      }
    }
    size_t start = position_;
    if (start >= text_.size()) return {};
    if (text_[start] == '"') {
      size_t end = text_.find('"', start + 1);
      if (end == std::string::npos) throw error("unterminated string");
      position_ = end + 1;
      return std::string_view(text_).substr(start, position_ - start);
    }
    while (position_ < text_.size() && !std::isspace(static_cast<unsigned char>(text_[position_]))) {
      if (text_[position_] == '\\' && position_ + 1 < text_.size()) ++position_;
      ++position_;
    }
    return std::string_view(text_).substr(start, position_ - start);
  }

  std::string_view peek() {
    size_t position = position_;
    int line = line_;
    auto token = next();
    position_ = position;
    line_ = line;
    return token;
  }

  Error error(const std::string& message) const { return bad_input(path_, line_, message); }

  double number(std::string_view token) const {
    double value = 0;
    if (!parse_number(token, value)) throw error("not a number: '" + std::string(token) + "'");
    return value;
  }

 private:
  const std::string& path_;
  const std::string& text_;
  size_t position_ = 0;
  int line_ = 1;
};

double unit_scale(Tokenizer& tokens, const std::vector<std::pair<std::string, double>>& units) {
  double value = tokens.number(tokens.next());
  std::string unit(tokens.next());
  for (auto& c : unit) c = static_cast<char>(std::toupper(static_cast<unsigned char>(c)));
  for (const auto& [name, scale] : units)
    if (unit == name) return value * scale;
  throw tokens.error("unknown unit " + unit);
}

struct NetBuilder {
  std::unordered_map<std::string_view, int> node_index;
  std::vector<double> cap;
  std::vector<std::vector<std::pair<int, double>>> edges;

  int node(std::string_view name) {
    auto [found, added] = node_index.emplace(name, static_cast<int>(cap.size()));
    if (added) {
      cap.push_back(0);
      edges.emplace_back();
    }
    return found->second;
  }
  void clear() {
    node_index.clear();
    cap.clear();
    edges.clear();
  }
};

}  // namespace

Spef read_spef(const std::string& path, const ExportData& data) {
  std::ifstream in(path, std::ios::binary);
  if (!in) throw bad_input(path, 0, "cannot read SPEF");
  std::string text;
  {
    std::ostringstream contents;
    contents << in.rdbuf();
    text = contents.str();
  }

  Spef spef;
  spef.path = path;
  spef.nets.resize(data.nets.size());
  spef.coupling.resize(data.nets.size());
  Tokenizer tokens(path, text);

  double cap_scale = 1, res_scale = 1;  // to pF and kOhm
  char divider = '/', delimiter = ':';
  std::vector<std::string> name_map;
  std::unordered_map<std::string, int> pin_lookup_cache;

  // Name of a SPEF object with its index resolved and escapes removed.
  auto resolve = [&](std::string_view token) -> std::string {
    std::string name;
    if (!token.empty() && token[0] == '*') {
      size_t end = 1;
      while (end < token.size() && std::isdigit(static_cast<unsigned char>(token[end]))) ++end;
      long index = 0;
      if (end == 1 || !parse_integer(token.substr(1, end - 1), index) || index < 0 ||
          index >= static_cast<long>(name_map.size()) || name_map[index].empty())
        throw tokens.error("unknown name index " + std::string(token));
      name = name_map[index];
      name += token.substr(end);
    } else {
      name = std::string(token);
    }
    return unescape_name(name);
  };

  auto add_coupling = [&](int net, int other, double value) {
    for (auto& [neighbour, cap] : spef.coupling[net])
      if (neighbour == other) {
        cap += static_cast<float>(value);
        return;
      }
    spef.coupling[net].emplace_back(other, static_cast<float>(value));
  };

  // "inst:pin" to an export pin, a port by its name.
  auto export_pin = [&](const std::string& name) -> int {
    int pin = -1;
    size_t split = std::string::npos;
    for (size_t i = name.size(); i-- > 0;)
      if (name[i] == delimiter) {
        split = i;
        break;
      }
    if (split != std::string::npos) pin = data.find_pin(name.substr(0, split) + "/" + name.substr(split + 1));
    if (pin < 0) pin = data.find_pin(name);
    return pin;
  };

  // HEADER
  while (true) {
    auto token = tokens.peek();
    if (token.empty()) break;
    if (token == "*D_NET" || token == "*R_NET") break;
    tokens.next();
    if (token == "*DIVIDER") {
      auto value = tokens.next();
      if (!value.empty()) divider = value[0];
    } else if (token == "*DELIMITER") {
      auto value = tokens.next();
      if (!value.empty()) delimiter = value[0];
    } else if (token == "*C_UNIT") {
      cap_scale = unit_scale(tokens, {{"PF", 1}, {"FF", 1e-3}, {"NF", 1e3}, {"UF", 1e6}});
    } else if (token == "*R_UNIT") {
      res_scale = unit_scale(tokens, {{"OHM", 1e-3}, {"KOHM", 1}, {"MOHM", 1e3}});
    } else if (token == "*NAME_MAP") {
      while (true) {
        auto key = tokens.peek();
        if (key.size() < 2 || key[0] != '*' || !std::isdigit(static_cast<unsigned char>(key[1]))) break;
        tokens.next();
        long index = 0;
        if (!parse_integer(key.substr(1), index) || index < 0) throw tokens.error("bad name map entry");
        if (index >= static_cast<long>(name_map.size())) name_map.resize(index + 1);
        name_map[index] = std::string(tokens.next());
      }
    }
  }
  (void)divider;

  // NETS
  NetBuilder builder;
  while (true) {
    auto token = tokens.next();
    if (token.empty()) break;
    if (token != "*D_NET" && token != "*R_NET") {
      if (token == "*END") continue;
      throw tokens.error("expected *D_NET, found '" + std::string(token) + "'");
    }
    bool detailed = token == "*D_NET";
    std::string net_name = resolve(tokens.next());
    double total = tokens.number(tokens.next()) * cap_scale;
    int net = data.find_net(net_name);
    SpefNet record;
    record.present = true;
    record.total_cap = static_cast<float>(total);
    builder.clear();
    int driver_node = -1;
    std::vector<std::pair<int, int>> load_nodes;  // node, pin
    double wire_cap = 0, resistance = 0;

    std::string section;
    while (true) {
      auto item = tokens.peek();
      if (item.empty()) throw tokens.error("net " + net_name + " not closed by *END");
      if (item == "*END") {
        tokens.next();
        break;
      }
      if (item == "*CONN" || item == "*CAP" || item == "*RES" || item == "*INDUC") {
        section = std::string(tokens.next());
        continue;
      }
      if (section == "*CONN") {
        auto kind = tokens.next();
        if (kind != "*P" && kind != "*I") throw tokens.error("expected *P or *I in *CONN");
        auto node_token = tokens.next();
        auto direction = tokens.next();
        // Coordinates, loads and driving cells are skipped.
        while (true) {
          auto extra = tokens.peek();
          if (extra == "*C" ) { tokens.next(); tokens.next(); tokens.next(); continue; }
          if (extra == "*L" || extra == "*D") { tokens.next(); tokens.next(); continue; }
          if (extra == "*S") { tokens.next(); tokens.next(); tokens.next(); continue; }
          break;
        }
        std::string pin_name = resolve(node_token);
        int pin = export_pin(pin_name);
        if (net < 0) continue;
        if (pin < 0) throw tokens.error("net " + net_name + ": pin " + pin_name + " is not in the export");
        int node = builder.node(node_token);
        bool drives = kind == "*P" ? direction == "I" : direction == "O";
        if (direction == "B") drives = data.pins[pin].drives();
        if (drives) {
          driver_node = node;
          record.driver = pin;
        } else {
          load_nodes.emplace_back(node, pin);
        }
      } else if (section == "*CAP") {
        tokens.next();
        auto first = tokens.next();
        auto second = tokens.next();
        double value = 0;
        bool coupling = !parse_number(second, value);
        if (coupling) value = tokens.number(tokens.next());
        value *= cap_scale;
        wire_cap += value;
        if (coupling && net >= 0) {
          std::string node_name = resolve(second);
          size_t split = node_name.rfind(delimiter);
          int other = data.find_net(split == std::string::npos ? node_name : node_name.substr(0, split));
          if (other < 0) {
            int pin = export_pin(node_name);
            if (pin >= 0) other = data.pins[pin].net;
          }
          if (other >= 0 && other != net) {
            add_coupling(net, other, value);
            add_coupling(other, net, value);
          }
        }
        if (net >= 0) builder.cap[builder.node(first)] += value;
      } else if (section == "*RES") {
        tokens.next();
        auto first = tokens.next();
        auto second = tokens.next();
        double value = tokens.number(tokens.next()) * res_scale;
        resistance += value;
        if (net >= 0) {
          int a = builder.node(first), b = builder.node(second);
          builder.edges[a].emplace_back(b, value);
          builder.edges[b].emplace_back(a, value);
        }
      } else if (section == "*INDUC") {
        tokens.next();
        tokens.next();
        tokens.next();
        tokens.next();
      } else {
        throw tokens.error("unexpected '" + std::string(item) + "' in net " + net_name);
      }
    }
    (void)detailed;
    if (net < 0) {
      ++spef.nets_unknown;
      continue;
    }
    ++spef.nets_read;
    record.wire_cap = static_cast<float>(wire_cap);
    record.resistance = static_cast<float>(resistance);

    // Elmore delay over a spanning tree of the resistors from the driver. A
    // resistor that closes a loop is dropped and the net counted.
    if (driver_node >= 0) {
      size_t count = builder.cap.size();
      std::vector<int> parent(count, -2), order;
      std::vector<double> up_res(count, 0);
      order.reserve(count);
      parent[driver_node] = -1;
      order.push_back(driver_node);
      bool loop = false;
      for (size_t i = 0; i < order.size(); ++i) {
        int node = order[i];
        for (auto [next, value] : builder.edges[node]) {
          if (parent[next] == -2) {
            parent[next] = node;
            up_res[next] = value;
            order.push_back(next);
          } else if (next != parent[node]) {
            loop = true;
          }
        }
      }
      if (loop) ++spef.loops;
      std::vector<double> downstream(builder.cap);
      for (size_t i = order.size(); i-- > 1;) downstream[parent[order[i]]] += downstream[order[i]];
      std::vector<double> delay(count, 0), path_res(count, 0);
      for (size_t i = 1; i < order.size(); ++i) {
        int node = order[i];
        delay[node] = delay[parent[node]] + up_res[node] * downstream[node];
        path_res[node] = path_res[parent[node]] + up_res[node];
      }
      for (auto [node, pin] : load_nodes)
        record.loads.push_back(SpefLoad{pin, static_cast<float>(delay[node]), static_cast<float>(path_res[node])});
    } else {
      for (auto [node, pin] : load_nodes) record.loads.push_back(SpefLoad{pin, 0, 0});
    }
    spef.nets[net] = std::move(record);
  }
  return spef;
}

}  // namespace pk::physical
