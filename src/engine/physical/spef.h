#pragma once

#include <string>
#include <vector>

#include "physical/export_data.h"

namespace pk::physical {

struct SpefLoad {
  int pin = -1;            // export pin index
  float elmore = 0;        // ns, from the driver through the RC tree
  float resistance = 0;    // kOhm, driver to this load
};

struct SpefNet {
  bool present = false;
  float total_cap = 0;     // pF, as the net's header gives it
  float wire_cap = 0;      // pF, grounded and coupling capacitance of the wire
  float resistance = 0;    // kOhm, sum over the net's resistors
  int driver = -1;         // export pin index
  std::vector<SpefLoad> loads;
  const SpefLoad* load(int pin) const {
    for (const auto& entry : loads)
      if (entry.pin == pin) return &entry;
    return nullptr;
  }
};

struct Spef {
  std::string path;
  std::string corner;
  std::vector<SpefNet> nets;  // by export net index
  // Coupling between two nets in pF, summed over the pair and listed under
  // both nets, whichever section held it.
  std::vector<std::vector<std::pair<int, float>>> coupling;
  int nets_read = 0;
  int nets_unknown = 0;       // D_NET sections naming no exported net
  int loops = 0;              // nets whose resistors close a loop
};

// Reads the nets of a SPEF file against the exported netlist. An unreadable
// file, a malformed section or a pin that the export lacks is bad input.
Spef read_spef(const std::string& path, const ExportData& data);

// Removes SPEF escapes ("\[" gives "[").
std::string unescape_name(const std::string& name);

}  // namespace pk::physical
