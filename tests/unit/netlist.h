#pragma once

#include <map>
#include <set>
#include <string>
#include <vector>

#include "harness.h"

namespace pk {

// GATE-LEVEL NETLIST
// Enough of structural Verilog for the unit cases: one flat module, scalar and
// vector ports and wires, cells with named connections, escaped names.
struct Declaration {
  std::string kind;  // input, output, wire
  std::string name;
  int msb = -1;      // -1 for a scalar
  int lsb = -1;
};

struct Instance {
  std::string name;
  std::string cell;
  std::map<std::string, std::string> pins;  // pin -> net, empty when open
};

struct Netlist {
  std::string top;
  std::vector<std::string> portOrder;
  std::vector<Declaration> declarations;
  std::map<std::string, std::string> ports;  // bit name -> input or output
  std::set<std::string> nets;
  std::map<std::string, Instance> instances;

  void addNet(const std::string& net);
  std::string write() const;
  // Sinks and drivers by net, as INSTANCE/PIN or port bit name.
  std::map<std::string, std::vector<std::string>> sinks() const;
  std::map<std::string, std::vector<std::string>> drivers() const;
  std::string netOf(const std::string& instancePin) const;
};

std::string readNetlist(const std::string& path, Netlist& netlist);

// Every problem a patched netlist must not have: combinational cycles, nets
// with loads and no driver, nets with two drivers, unknown cells.
std::vector<std::string> structuralProblems(const Netlist& netlist);
// Sinks of the net, fanout as the electrical limit counts it.
int fanout(const Netlist& netlist, const std::string& net);
// Nets in the combinational transitive fanout of a net, the net included.
std::set<std::string> fanoutCone(const Netlist& netlist, const std::string& net);

// PATCH APPLICATION
// Builds the netlist that patch.tsv describes on top of the current one, with
// plain library cells for AND nodes and complements.
struct PatchSummary {
  int andNodes = 0;
  int gateNodes = 0;
  int inverters = 0;                 // complements of frontier nets that no node absorbs
  std::set<std::string> touched;     // current instances whose pins change
  std::set<std::string> redriven;    // current nets that keep every sink and get a new driver
  std::set<std::string> removed;
  std::set<std::string> inputNets;   // frontier nets read by the patch
  int estimate() const;              // cells the counter would see
};
std::string applyPatch(const Netlist& current, const Patch& patch, Netlist& patched, PatchSummary& summary);

// CHANGE LIST
struct Change {
  std::string command;
  std::vector<std::string> args;
  int line = 0;
};
std::string readChangeList(const std::string& path, std::vector<Change>& changes);

struct ChangeSummary {
  std::set<std::string> usedSpares;
  std::set<std::string> created;        // instances
  std::set<std::string> createdMasters;
  std::set<std::string> removed;
  std::set<std::string> rewired;        // existing instances whose pins change
  std::set<std::string> changedNets;
  std::vector<std::pair<std::string, std::string>> connects;  // INSTANCE/PIN, net
};
std::string applyChangeList(const Netlist& current, const std::vector<Change>& changes, Netlist& patched,
                            ChangeSummary& summary);

}  // namespace pk
