#pragma once

#include <functional>
#include <set>
#include <string>
#include <vector>

#include "liberty.h"
#include "netlist.h"

namespace pk {

struct Change {
  enum Kind {
    kBegin,
    kCreateInstance,
    kCreateNet,
    kUseSpare,
    kConnect,
    kDisconnect,
    kRemoveInstance,
    kRemoveNet,
    kEnd,
  };
  Kind kind = kBegin;
  std::string instance;  // TOP for kBegin, NAME for instance commands
  std::string pin;
  std::string net;  // NAME for net commands
  std::string master;
  double x = 0, y = 0;
  bool metal_only = false;  // kBegin only
  std::string comment;      // written as a "#" line above the command
};

struct ChangeList {
  std::vector<Change> commands;  // pk::begin first and pk::end last

  // BUILDERS
  void begin(const std::string& top, bool metal_only = false);
  void create_instance(const std::string& name, const std::string& master, double x, double y);
  void create_net(const std::string& name);
  void use_spare(const std::string& name);
  void connect(const std::string& instance, const std::string& pin, const std::string& net);
  void disconnect(const std::string& instance, const std::string& pin);
  void remove_instance(const std::string& name);
  void remove_net(const std::string& name);
  void end();

  std::string tcl() const;
  void write(const std::string& path) const;
};

// What the database knows beyond the netlist. Empty sets check nothing; a
// null site check accepts every point.
struct ChangeContext {
  std::set<std::string> dont_touch_instances;
  std::set<std::string> dont_touch_nets;
  std::set<std::string> clock_nets;
  std::set<std::string> macros;
  std::set<std::string> fixed_instances;
  std::function<bool(double x, double y)> site_allowed;
};

// Reads a change list written by ChangeList::write (one command a line,
// comments and "package require" skipped). Bad input names file and line.
ChangeList read_changes(const std::string& path);

// Applies the commands in order to a linked netlist, checking each as pk::end
// does against the netlist as the earlier commands leave it. When any check
// fails the netlist is left as it was and a bad-input error lists every failed
// command with its position (1 = pk::begin).
void apply_changes(const ChangeList& changes, Netlist& netlist, const LibrarySet& libraries,
                   const ChangeContext& context = ChangeContext());

}  // namespace pk
