#pragma once

#include <string>
#include <unordered_map>
#include <vector>

#include "liberty.h"

namespace pk {

// A pin end of a net: an instance connection, or a top port when instance is
// kPort (index is then the port index).
struct Terminal {
  static constexpr int kPort = -1;
  int instance = kPort;
  int index = -1;
  bool operator==(const Terminal& other) const {
    return instance == other.instance && index == other.index;
  }
};

struct Connection {
  std::string pin;  // bus bits as PIN[i]
  int net = -1;     // -1 when unconnected
  PinDirection direction = PinDirection::kInput;  // set by link()
  int library_pin = -1;                           // index into the cell's pins
};

struct Instance {
  std::string name;  // hierarchy flattened with '/'
  std::string master;
  std::vector<Connection> connections;
  bool assign = false;  // "assign Y = A" kept as a buffer with pins A and Y
  bool removed = false;
  const LibCell* cell = nullptr;  // set by link(), null for assigns and unknown physical cells
  int line = 0;                   // source line

  int find(const std::string& pin) const;  // connection index or -1
  int net(const std::string& pin) const;   // -1 when absent or unconnected
};

struct Net {
  std::string name;
  int constant = -1;  // 0 or 1 for the constant nets 1'b0 and 1'b1
  bool removed = false;
  std::vector<Terminal> drivers;  // instance outputs and top inputs, set by link()
  std::vector<Terminal> loads;    // instance inputs and top outputs
  std::vector<Terminal> inouts;

  int driver_count() const { return static_cast<int>(drivers.size()); }
};

struct Port {
  std::string name;  // bit name, data_in[3]
  PinDirection direction = PinDirection::kInput;
  int net = -1;
};

struct Bus {
  std::string name;
  int msb = 0, lsb = 0;
  PinDirection direction = PinDirection::kInternal;  // kInternal for wires
};

class Netlist {
 public:
  std::string top;
  std::string file;
  std::vector<Port> ports;
  std::vector<Bus> port_order;  // ports as declared, scalars with msb = lsb = -1
  std::vector<Bus> wire_buses;
  std::vector<Instance> instances;
  std::vector<Net> nets;

  // LOOKUP
  int find_net(const std::string& name) const;
  int find_instance(const std::string& name) const;
  int find_port(const std::string& name) const;
  int constant_net(int value);  // creates 1'b0 or 1'b1 on first use

  // EDITS
  // With a linked netlist these keep drivers and loads up to date.
  int add_net(const std::string& name);
  int add_instance(const std::string& name, const std::string& master, const LibrarySet* libraries);
  void connect(int instance, const std::string& pin, int net);
  void disconnect(int instance, const std::string& pin);
  void remove_instance(int instance);
  void remove_net(int net);

  // Resolves masters against Liberty, sets pin directions and builds drivers
  // and loads. Unknown cells and pins, and nets with more than one driver, are
  // bad input. Cells missing from Liberty with no connection are accepted as
  // physical-only cells.
  void link(const LibrarySet& libraries);
  bool linked() const { return linked_; }

  // TERMINALS
  const Connection& connection(const Terminal& terminal) const;
  std::string terminal_name(const Terminal& terminal) const;  // INSTANCE/PIN or port bit
  const LibPin* library_pin(const Terminal& terminal) const;

  size_t live_instances() const;

 private:
  void attach(int instance, int index);
  void detach(int instance, int index);
  std::unordered_map<std::string, int> net_index_;
  std::unordered_map<std::string, int> instance_index_;
  std::unordered_map<std::string, int> port_index_;
  bool linked_ = false;
  friend class VerilogReader;
};

// Structural Verilog as Yosys and OpenROAD's write_verilog produce it: module
// ports in either style, input/output/inout/wire declarations with ranges,
// named connections with bit selects, part selects, concatenations and sized
// constants, and "assign" between nets or constants. A hierarchy is flattened
// from the top with '/' between names. Behavioural code, positional
// connections, parameters and "defparam" are bad input.
Netlist read_verilog(const std::string& path, const std::string& top = "");
std::string verilog_text(const Netlist& netlist);
void write_verilog(const Netlist& netlist, const std::string& path);

// SPARES
// A cell whose outputs have no load and whose inputs are all tied to constants
// or tie cells, Liberty clock pins aside. Tie, fill, decap, tap and antenna
// cells are never spares. A non-empty pattern narrows the search by instance
// name. Needs a linked netlist.
bool is_spare(const Netlist& netlist, int instance, const std::string& pattern = "");
std::vector<int> find_spares(const Netlist& netlist, const std::string& pattern = "");
// True when a net is a constant or is driven by a tie cell.
bool is_tied(const Netlist& netlist, int net, int* value = nullptr);

}  // namespace pk
