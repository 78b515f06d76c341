#pragma once

#include <map>
#include <string>
#include <vector>

#include "core/netlist.h"
#include "logic/aig.h"

namespace pk::logic {

enum class ElementKind { kRegister, kLatch, kMacro };
enum class PointKind { kData, kAsync, kClock, kState };
const char* point_kind_name(PointKind kind);

// A register, latch or macro: the cut points of the logic.
struct Element {
  int instance = -1;
  ElementKind kind = ElementKind::kRegister;
  std::vector<std::string> keys;  // names for pairing, strongest first
  size_t first_net_key = 0;       // keys from here on are output net names
  int partner = -1;
  std::string method;  // how it was paired
  std::vector<int> clock_pins;  // connection indices
  Lit clock = kNoLit;           // clock function, edge folded in
  Lit state = kNoLit;           // register and latch state input
  std::vector<int> fanin, fanout;  // element indices; ports as -2 - port
};

// An input pin of an element or clock-network cell, or an output port bit.
struct PseudoOutput {
  PointKind kind = PointKind::kData;
  int element = -1;    // owning element, -1 for ports and clock-network cells
  int port = -1;       // output port index, else -1
  int instance = -1;   // pin owner, -1 for ports
  std::string pin;     // pin name on its master, or the port bit
  std::string name;    // INSTANCE/PIN or port bit
  int net = -1;
  Lit literal = kNoLit;
  int partner = -1;
};

// One netlist cut at registers, latches, macros and ports, spares left out.
class Side {
 public:
  Side(const Netlist& netlist, const std::string& spare_pattern, bool exclude_spares);

  const Netlist& netlist;
  std::vector<char> spare;          // per instance
  std::vector<char> clock_cell;     // per instance: combinational cell on a clock path
  std::vector<char> clock_net;      // per net
  std::vector<int> element_of;      // per instance, -1 when none
  std::vector<Element> elements;
  std::vector<PseudoOutput> outputs;
  std::vector<int> order;           // combinational instances, inputs first
  std::vector<int> level;           // per instance in order, longest path from the cut
  std::vector<Lit> net_literal;     // per net once built
  std::vector<int> port_of_net;     // input port driving the net, else -1

  // Builds every net's literal. input_literal(element, pin) gives the literal
  // of an element output (called for macro outputs and unknown cells) and
  // port_literal(port) that of an input port.
  template <class ElementOutput, class PortInput>
  void build(Aig& aig, ElementOutput element_output, PortInput port_input);

  // Literal of a combinational instance's output pin from the literals of the
  // nets on its inputs, or of the overrides keyed by (instance, connection).
  Lit cell_output(Aig& aig, int instance, int output_connection, const std::vector<Lit>& net_literals,
                  const std::map<std::pair<int, int>, Lit>* overrides = nullptr) const;

  // Nets in the transitive fan-out of `net` through combinational cells.
  bool is_combinational(int instance) const { return combinational_[instance]; }
  // Loads of each net that are inputs of combinational cells in the order.
  const std::vector<std::vector<int>>& fanout_cells() const { return fanout_cells_; }

 private:
  void classify(const std::string& spare_pattern, bool exclude_spares);
  void find_clock_network();
  void collect_outputs();
  void sort_cells();
  void link_structure();
  std::vector<char> combinational_;
  std::vector<std::vector<int>> fanout_cells_;
};

Lit expression_literal(Aig& aig, const BoolExpr& expression, const std::vector<Lit>& variables);

template <class ElementOutput, class PortInput>
void Side::build(Aig& aig, ElementOutput element_output, PortInput port_input) {
  net_literal.assign(netlist.nets.size(), kNoLit);
  for (size_t n = 0; n < netlist.nets.size(); ++n) {
    const Net& net = netlist.nets[n];
    if (net.constant >= 0) net_literal[n] = net.constant ? kTrue : kFalse;
  }
  for (size_t p = 0; p < netlist.ports.size(); ++p) {
    const Port& port = netlist.ports[p];
    if (port.direction == PinDirection::kInput && port.net >= 0) net_literal[port.net] = port_input(static_cast<int>(p));
  }
  for (size_t e = 0; e < elements.size(); ++e) {
    const Instance& instance = netlist.instances[elements[e].instance];
    for (size_t c = 0; c < instance.connections.size(); ++c) {
      const Connection& connection = instance.connections[c];
      if (connection.direction != PinDirection::kOutput || connection.net < 0) continue;
      net_literal[connection.net] = element_output(static_cast<int>(e), static_cast<int>(c));
    }
  }
  for (int index : order) {
    const Instance& instance = netlist.instances[index];
    for (size_t c = 0; c < instance.connections.size(); ++c) {
      const Connection& connection = instance.connections[c];
      if (connection.direction != PinDirection::kOutput || connection.net < 0) continue;
      net_literal[connection.net] = cell_output(aig, index, static_cast<int>(c), net_literal);
    }
  }
  for (auto& lit : net_literal)
    if (lit == kNoLit) lit = kFalse;  // undriven nets read as 0
  for (auto& output : outputs) output.literal = output.net >= 0 ? net_literal[output.net] : kFalse;
}

}  // namespace pk::logic
