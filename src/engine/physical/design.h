#pragma once

#include <map>
#include <memory>
#include <string>
#include <vector>

#include "core/liberty.h"
#include "physical/export_data.h"
#include "physical/geometry.h"

namespace pk::physical {

struct MasterInfo {
  std::string name;
  std::vector<const LibCell*> corner_cells;  // one per export corner, null if missing
  const LibCell* cell = nullptr;             // first corner
  double width = 0, height = 0;              // um, from LEF
  bool in_liberty = false;
  bool fill = false;      // fill or decap
  bool tap = false;       // well tap or end cap
  bool antenna = false;
  bool tie = false;
  bool macro = false;
  bool sequential = false;
  bool flip_flop = false;
  bool clock_gate = false;
  bool combinational = false;
  bool buffer = false;
  bool inverter = false;
  std::vector<std::string> inputs, outputs, clock_pins;
  // Single-output combinational cells with at most six inputs.
  bool single_output = false;
  uint64_t function = 0;  // over `inputs`, input i is bit i of the minterm
};

// The block as the physical stage sees it: the export tables, Liberty of each
// corner and what the LEF files say about cell sizes.
class Design {
 public:
  Design(const ExportData& data, const LibrarySet& libraries);

  const ExportData& data;
  const LibrarySet& libraries;
  std::vector<std::string> corners;

  const MasterInfo& master(const std::string& name) const;
  const MasterInfo& master_of(int cell) const { return master(data.cells[cell].master); }
  const LibPin* lib_pin(int corner, int pin) const;  // null for ports and unknown pins
  const LibCell* lib_cell(int corner, const std::string& master) const;
  const Library* library(int corner, const std::string& master) const;
  bool is_clock_pin(int pin) const;
  double pin_cap(int corner, int pin) const;  // pF, a port's load from ports_MODE.tsv
  Point pin_point(int pin) const { return Point{data.pins[pin].x, data.pins[pin].y}; }

  // Library masters that a free site may take: combinational, in every
  // corner, no dont_use.
  std::vector<std::string> placeable_masters() const;

 private:
  void read_lef_sizes();
  mutable std::map<std::string, std::unique_ptr<MasterInfo>> masters_;
  std::map<std::string, std::pair<double, double>> lef_sizes_;
};

}  // namespace pk::physical
