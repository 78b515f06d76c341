#include "logic/model.h"

#include <algorithm>
#include <deque>
#include <functional>

#include "core/util.h"

namespace pk::logic {

const char* point_kind_name(PointKind kind) {
  switch (kind) {
    case PointKind::kData: return "data";
    case PointKind::kAsync: return "async";
    case PointKind::kClock: return "clock";
    case PointKind::kState: return "state";
  }
  return "?";
}

Lit expression_literal(Aig& aig, const BoolExpr& expression, const std::vector<Lit>& variables) {
  if (expression.empty()) return kFalse;
  const auto& nodes = expression.nodes();
  std::vector<Lit> value(nodes.size());
  for (size_t i = 0; i < nodes.size(); ++i) {
    const auto& node = nodes[i];
    switch (node.kind) {
      case BoolExpr::kConst0: value[i] = kFalse; break;
      case BoolExpr::kConst1: value[i] = kTrue; break;
      case BoolExpr::kVar: value[i] = variables.at(node.left); break;
      case BoolExpr::kNot: value[i] = negate(value[node.left]); break;
      case BoolExpr::kAnd: value[i] = aig.add_and(value[node.left], value[node.right]); break;
      case BoolExpr::kOr: value[i] = aig.add_or(value[node.left], value[node.right]); break;
      case BoolExpr::kXor: value[i] = aig.add_xor(value[node.left], value[node.right]); break;
    }
  }
  return value[expression.root()];
}

namespace {

// Clock pins of a cell: Liberty clock pins and the variables of its clocked_on
// or enable expression.
std::vector<std::string> clock_pin_names(const LibCell& cell) {
  std::vector<std::string> names;
  for (const auto& pin : cell.pins)
    if (pin.clock && pin.direction == PinDirection::kInput) names.push_back(pin.name);
  for (const auto& state : cell.sequential)
    for (const auto& variable : state.clocked_on.variables())
      if (std::find(names.begin(), names.end(), variable) == names.end()) names.push_back(variable);
  return names;
}

bool is_async_pin(const LibCell& cell, const std::string& pin) {
  for (const auto& state : cell.sequential)
    if (state.clear.variable(pin) >= 0 || state.preset.variable(pin) >= 0) return true;
  return false;
}

// Pin is binate in the function, so it selects rather than passes a clock.
bool is_binate(const LibPin& output, const std::string& pin) {
  const auto& variables = output.function.variables();
  if (variables.size() > 6 || output.function.variable(pin) < 0) return false;
  uint64_t table = output.function.truth_table(variables);
  int index = output.function.variable(pin);
  int minterms = 1 << variables.size();
  bool rises = false, falls = false;
  for (int m = 0; m < minterms; ++m) {
    if (m & (1 << index)) continue;
    bool low = (table >> m) & 1, high = (table >> (m | (1 << index))) & 1;
    if (!low && high) rises = true;
    if (low && !high) falls = true;
  }
  return rises && falls;
}

std::string strip_suffixes(std::string name) {
  // Yosys register suffixes ($_DFF_PN0_, $_DFFE_PP_, ...) and the usual _reg.
  while (true) {
    size_t dollar = name.rfind("$_");
    if (dollar != std::string::npos && dollar > 0 && ends_with(name, "_")) {
      bool word = true;
      for (size_t i = dollar + 2; i < name.size(); ++i)
        if (!std::isalnum(static_cast<unsigned char>(name[i])) && name[i] != '_') word = false;
      if (word) {
        name.erase(dollar);
        continue;
      }
    }
    break;
  }
  size_t reg = name.rfind("_reg");
  if (reg != std::string::npos && (reg + 4 == name.size() || name[reg + 4] == '[')) name.erase(reg, 4);
  return name;
}

bool generated_name(const std::string& name) {
  // _123_ style names are renumbered by every synthesis run.
  std::string base = name.substr(name.rfind('/') == std::string::npos ? 0 : name.rfind('/') + 1);
  if (base.size() >= 3 && base.front() == '_' && base.back() == '_') {
    bool digits = true;
    for (size_t i = 1; i + 1 < base.size(); ++i)
      if (!std::isdigit(static_cast<unsigned char>(base[i]))) digits = false;
    if (digits) return true;
  }
  return starts_with(base, "$") || starts_with(base, "net") || starts_with(base, "clknet_") ||
         starts_with(base, "split");
}

}  // namespace

Side::Side(const Netlist& netlist_in, const std::string& spare_pattern, bool exclude_spares) : netlist(netlist_in) {
  classify(spare_pattern, exclude_spares);
  sort_cells();
  find_clock_network();
  collect_outputs();
  link_structure();
}

void Side::classify(const std::string& spare_pattern, bool exclude_spares) {
  size_t count = netlist.instances.size();
  spare.assign(count, 0);
  combinational_.assign(count, 0);
  element_of.assign(count, -1);
  clock_cell.assign(count, 0);
  port_of_net.assign(netlist.nets.size(), -1);
  for (size_t p = 0; p < netlist.ports.size(); ++p)
    if (netlist.ports[p].direction == PinDirection::kInput && netlist.ports[p].net >= 0)
      port_of_net[netlist.ports[p].net] = static_cast<int>(p);

  for (size_t i = 0; i < count; ++i) {
    const Instance& instance = netlist.instances[i];
    if (instance.removed) continue;
    if (instance.assign) {
      combinational_[i] = 1;
      continue;
    }
    if (!instance.cell) continue;
    const LibCell& cell = *instance.cell;
    if (cell.filler || cell.antenna || cell.outputs().empty()) continue;
    if (exclude_spares && is_spare(netlist, static_cast<int>(i), spare_pattern)) {
      spare[i] = 1;
      continue;
    }
    if (cell.combinational || cell.clock_gate) {
      combinational_[i] = 1;
      continue;
    }
    Element element;
    element.instance = static_cast<int>(i);
    element.kind = cell.flip_flop ? ElementKind::kRegister : cell.latch ? ElementKind::kLatch : ElementKind::kMacro;
    std::vector<std::string> clocks = clock_pin_names(cell);
    for (size_t c = 0; c < instance.connections.size(); ++c)
      if (std::find(clocks.begin(), clocks.end(), instance.connections[c].pin) != clocks.end())
        element.clock_pins.push_back(static_cast<int>(c));

    // Connection order differs between a synthesised netlist and one written from the database, and
    // an SRAM's BIST clocks are tied, so live clock pins come first, then by pin name.
    auto tied_pin = [&](int c) {
      int net = instance.connections[c].net;
      return net < 0 || is_tied(netlist, net);
    };
    std::stable_sort(element.clock_pins.begin(), element.clock_pins.end(), [&](int a, int b) {
      bool tied_a = tied_pin(a), tied_b = tied_pin(b);
      if (tied_a != tied_b) return !tied_a;
      return instance.connections[a].pin < instance.connections[b].pin;
    });
    if (element.kind == ElementKind::kMacro) {
      element.keys.push_back(instance.name);
    } else {
      element.keys.push_back(instance.name);
      std::string stripped = strip_suffixes(instance.name);
      if (stripped != instance.name && !generated_name(stripped)) element.keys.push_back(stripped);
      element.first_net_key = element.keys.size();
      for (const auto& connection : instance.connections) {
        if (connection.direction != PinDirection::kOutput || connection.net < 0) continue;
        const LibPin& pin = cell.pins[connection.library_pin];
        const std::string& name = netlist.nets[connection.net].name;
        if (generated_name(name)) continue;
        bool inverted = !pin.function.empty() && !cell.sequential.empty() &&
                        pin.function.variable(cell.sequential[0].state_inverted) >= 0;
        element.keys.push_back((inverted ? "!" : "") + strip_suffixes(name));
      }
    }
    element_of[i] = static_cast<int>(elements.size());
    elements.push_back(std::move(element));
  }
}

void Side::sort_cells() {
  size_t count = netlist.instances.size();
  fanout_cells_.assign(netlist.nets.size(), {});
  std::vector<int> waiting(count, 0);
  std::vector<char> ready_net(netlist.nets.size(), 1);
  // A net is pending while a combinational cell still has to drive it.
  for (size_t i = 0; i < count; ++i) {
    if (!combinational_[i]) continue;
    for (const auto& connection : netlist.instances[i].connections)
      if (connection.direction == PinDirection::kOutput && connection.net >= 0) ready_net[connection.net] = 0;
  }
  std::deque<int> queue;
  for (size_t i = 0; i < count; ++i) {
    if (!combinational_[i]) continue;
    for (const auto& connection : netlist.instances[i].connections) {
      if (connection.direction != PinDirection::kInput || connection.net < 0) continue;
      fanout_cells_[connection.net].push_back(static_cast<int>(i));
      if (!ready_net[connection.net]) ++waiting[i];
    }
    if (!waiting[i]) queue.push_back(static_cast<int>(i));
  }
  level.assign(count, 0);
  order.clear();
  while (!queue.empty()) {
    int index = queue.front();
    queue.pop_front();
    order.push_back(index);
    for (const auto& connection : netlist.instances[index].connections) {
      if (connection.direction != PinDirection::kOutput || connection.net < 0) continue;
      for (int load : fanout_cells_[connection.net]) {
        level[load] = std::max(level[load], level[index] + 1);
        if (--waiting[load] == 0) queue.push_back(load);
      }
    }
  }
  for (size_t i = 0; i < count; ++i)
    if (combinational_[i] && waiting[i] > 0)
      throw bad_input(netlist.file, netlist.instances[i].line,
                      "combinational loop through instance " + netlist.instances[i].name);
}

// A gate on a clock path passes the inputs that carry a clock and compares
// the others (selects, enables, side inputs of a gating AND). An input
// carries a clock when an input port, or a register output that reaches a
// clock pin through buffers and inverters alone (a divided clock), lies in
// its cone.
void Side::find_clock_network() {
  clock_net.assign(netlist.nets.size(), 0);
  auto driver_cell = [&](int net) -> int {
    const Net& entry = netlist.nets[net];
    if (entry.drivers.empty() || entry.drivers[0].instance < 0) return -1;
    return entry.drivers[0].instance;
  };
  auto single_input = [&](int instance) -> int {
    const Instance& cell = netlist.instances[instance];
    if (!combinational_[instance] || !(cell.assign || (cell.cell && (cell.cell->buffer || cell.cell->inverter))))
      return -1;
    for (const auto& connection : cell.connections)
      if (connection.direction == PinDirection::kInput) return connection.net;
    return -1;
  };

  // Clock sources
  std::vector<char> source(netlist.nets.size(), 0);
  std::vector<char> seen(netlist.nets.size(), 0);
  std::vector<int> stack;
  for (const auto& element : elements)
    for (int c : element.clock_pins) {
      int net = netlist.instances[element.instance].connections[c].net;
      if (net < 0) continue;
      // Divided clocks: an element output through buffers and inverters only
      int walk = net;
      for (int guard = 0; walk >= 0 && guard < 256; ++guard) {
        int driver = driver_cell(walk);
        if (driver < 0) break;
        if (element_of[driver] >= 0) {
          source[walk] = 1;
          break;
        }
        walk = single_input(driver);
      }
      stack.push_back(net);
    }
  while (!stack.empty()) {
    int net = stack.back();
    stack.pop_back();
    if (seen[net]) continue;
    seen[net] = 1;
    if (port_of_net[net] >= 0) {
      source[net] = 1;
      continue;
    }
    int driver = driver_cell(net);
    if (driver < 0 || !combinational_[driver]) continue;
    for (const auto& connection : netlist.instances[driver].connections)
      if (connection.direction == PinDirection::kInput && connection.net >= 0) stack.push_back(connection.net);
  }

  // Nets whose cone holds a source
  std::vector<signed char> carries(netlist.nets.size(), -1);
  std::function<bool(int)> carries_clock = [&](int net) -> bool {
    if (carries[net] >= 0) return carries[net];
    carries[net] = 0;
    bool result = source[net] != 0;
    int driver = driver_cell(net);
    if (!result && driver >= 0 && combinational_[driver])
      for (const auto& connection : netlist.instances[driver].connections)
        if (connection.direction == PinDirection::kInput && connection.net >= 0 && carries_clock(connection.net)) {
          result = true;
          break;
        }
    carries[net] = result;
    return result;
  };

  for (const auto& element : elements)
    for (int c : element.clock_pins) {
      int net = netlist.instances[element.instance].connections[c].net;
      if (net >= 0 && !clock_net[net]) {
        clock_net[net] = 1;
        stack.push_back(net);
      }
    }
  while (!stack.empty()) {
    int net = stack.back();
    stack.pop_back();
    for (const auto& driver : netlist.nets[net].drivers) {
      if (driver.instance < 0 || !combinational_[driver.instance]) continue;
      int index = driver.instance;
      if (clock_cell[index]) continue;
      clock_cell[index] = 1;
      const Instance& instance = netlist.instances[index];
      const LibPin* output = netlist.library_pin(driver);
      for (const auto& connection : instance.connections) {
        if (connection.direction != PinDirection::kInput || connection.net < 0) continue;
        bool through = true;
        if (instance.cell && instance.cell->clock_gate) {
          const LibPin& pin = instance.cell->pins[connection.library_pin];
          through = pin.clock || pin.clock_gate_clock;
        } else if (instance.cell && output && !output->function.empty()) {
          through = !is_binate(*output, connection.pin) && carries_clock(connection.net);
        }
        if (through && !clock_net[connection.net]) {
          clock_net[connection.net] = 1;
          stack.push_back(connection.net);
        }
      }
    }
  }
}

void Side::collect_outputs() {
  outputs.clear();
  for (size_t p = 0; p < netlist.ports.size(); ++p) {
    const Port& port = netlist.ports[p];
    if (port.direction != PinDirection::kOutput) continue;
    PseudoOutput output;
    output.port = static_cast<int>(p);
    output.pin = port.name;
    output.name = port.name;
    output.net = port.net;
    outputs.push_back(output);
  }
  for (size_t e = 0; e < elements.size(); ++e) {
    const Element& element = elements[e];
    const Instance& instance = netlist.instances[element.instance];
    for (size_t c = 0; c < instance.connections.size(); ++c) {
      const Connection& connection = instance.connections[c];
      if (connection.direction != PinDirection::kInput) continue;
      if (std::find(element.clock_pins.begin(), element.clock_pins.end(), static_cast<int>(c)) !=
          element.clock_pins.end())
        continue;
      PseudoOutput output;
      output.kind = instance.cell && is_async_pin(*instance.cell, connection.pin) ? PointKind::kAsync : PointKind::kData;
      output.element = static_cast<int>(e);
      output.instance = element.instance;
      output.pin = connection.pin;
      output.name = instance.name + "/" + connection.pin;
      output.net = connection.net;
      outputs.push_back(output);
    }
  }
  // Selects and enables of clock-network cells
  for (int index : order) {
    if (!clock_cell[index]) continue;
    const Instance& instance = netlist.instances[index];
    for (const auto& connection : instance.connections) {
      if (connection.direction != PinDirection::kInput || connection.net < 0) continue;
      if (clock_net[connection.net]) continue;
      PseudoOutput output;
      bool enable = instance.cell && instance.cell->clock_gate;
      output.kind = enable ? PointKind::kData : PointKind::kAsync;
      output.instance = index;
      output.pin = connection.pin;
      output.name = instance.name + "/" + connection.pin;
      output.net = connection.net;
      outputs.push_back(output);
    }
  }
}

// Element fan-in and fan-out through combinational logic.
void Side::link_structure() {
  std::vector<int> stamp(netlist.nets.size(), -1);
  std::vector<int> net_element(netlist.nets.size(), -1);
  for (size_t e = 0; e < elements.size(); ++e)
    for (const auto& connection : netlist.instances[elements[e].instance].connections)
      if (connection.direction == PinDirection::kOutput && connection.net >= 0)
        net_element[connection.net] = static_cast<int>(e);
  for (auto& element : elements) {
    element.fanin.clear();
    element.fanout.clear();
  }
  for (size_t e = 0; e < elements.size(); ++e) {
    Element& element = elements[e];
    const Instance& instance = netlist.instances[element.instance];
    std::vector<int> stack;
    for (size_t c = 0; c < instance.connections.size(); ++c) {
      const Connection& connection = instance.connections[c];
      if (connection.direction != PinDirection::kInput || connection.net < 0) continue;
      if (std::find(element.clock_pins.begin(), element.clock_pins.end(), static_cast<int>(c)) !=
          element.clock_pins.end())
        continue;
      stack.push_back(connection.net);
    }
    while (!stack.empty()) {
      int net = stack.back();
      stack.pop_back();
      if (stamp[net] == static_cast<int>(e)) continue;
      stamp[net] = static_cast<int>(e);
      if (net_element[net] >= 0) {
        element.fanin.push_back(net_element[net]);
        continue;
      }
      if (port_of_net[net] >= 0) {
        element.fanin.push_back(-2 - port_of_net[net]);
        continue;
      }
      for (const auto& driver : netlist.nets[net].drivers) {
        if (driver.instance < 0 || !combinational_[driver.instance]) continue;
        for (const auto& connection : netlist.instances[driver.instance].connections)
          if (connection.direction == PinDirection::kInput && connection.net >= 0) stack.push_back(connection.net);
      }
    }
    std::sort(element.fanin.begin(), element.fanin.end());
    element.fanin.erase(std::unique(element.fanin.begin(), element.fanin.end()), element.fanin.end());
  }
  for (size_t e = 0; e < elements.size(); ++e)
    for (int source : elements[e].fanin)
      if (source >= 0) elements[source].fanout.push_back(static_cast<int>(e));

  // Output ports count as fan-out, numbered -2 - port.
  for (size_t p = 0; p < netlist.ports.size(); ++p) {
    const Port& port = netlist.ports[p];
    if (port.direction == PinDirection::kInput || port.net < 0) continue;
    std::vector<int> stack{port.net};
    std::vector<char> seen(netlist.nets.size(), 0);
    std::vector<int> sources;
    while (!stack.empty()) {
      int net = stack.back();
      stack.pop_back();
      if (seen[net]) continue;
      seen[net] = 1;
      if (net_element[net] >= 0) {
        sources.push_back(net_element[net]);
        continue;
      }
      for (const auto& driver : netlist.nets[net].drivers) {
        if (driver.instance < 0 || !combinational_[driver.instance]) continue;
        for (const auto& connection : netlist.instances[driver.instance].connections)
          if (connection.direction == PinDirection::kInput && connection.net >= 0) stack.push_back(connection.net);
      }
    }
    for (int source : sources) elements[source].fanout.push_back(-2 - static_cast<int>(p));
  }
}

Lit Side::cell_output(Aig& aig, int index, int output_connection, const std::vector<Lit>& net_literals,
                      const std::map<std::pair<int, int>, Lit>* overrides) const {
  const Instance& instance = netlist.instances[index];
  auto pin_literal = [&](int c) {
    if (overrides) {
      auto found = overrides->find(std::make_pair(index, c));
      if (found != overrides->end()) return found->second;
    }
    int net = instance.connections[c].net;
    return net < 0 ? kFalse : net_literals[net];
  };
  if (instance.assign) return pin_literal(instance.find("A"));
  const LibCell& cell = *instance.cell;
  const LibPin& output = cell.pins[instance.connections[output_connection].library_pin];
  if (cell.clock_gate) {
    // Gated clock = CLK and the latched enable; the latch itself is left out.
    Lit clock = kFalse, enable = kFalse;
    for (size_t c = 0; c < instance.connections.size(); ++c) {
      const Connection& connection = instance.connections[c];
      if (connection.direction != PinDirection::kInput) continue;
      const LibPin& pin = cell.pins[connection.library_pin];
      if (pin.clock || pin.clock_gate_clock) clock = pin_literal(static_cast<int>(c));
      else enable = aig.add_or(enable, pin_literal(static_cast<int>(c)));
    }
    return aig.add_and(clock, enable);
  }
  const auto& variables = output.function.variables();
  std::vector<Lit> values(variables.size(), kFalse);
  for (size_t v = 0; v < variables.size(); ++v) {
    int c = instance.find(variables[v]);
    values[v] = c < 0 ? kFalse : pin_literal(c);
  }
  return expression_literal(aig, output.function, values);
}

}  // namespace pk::logic
