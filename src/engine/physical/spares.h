#pragma once

#include <string>
#include <vector>

#include "physical/design.h"

namespace pk::physical {

struct Spare {
  int cell = -1;
  std::string function_key;  // masters of one function share a key
  bool flip_flop = false;
  bool blocked = false;      // inside a blockage or halo
  std::string clock_key;     // flip-flops only: clock function in every mode
  Point at;
};

// Per mode, the clocks and edges at the pin, then the net where the driver
// chain through buffers and inverters ends, with its inversion.
std::string clock_function_key(const Design& design, int clock_pin);

// Key of a combinational function: input count and truth table.
std::string function_key(const MasterInfo& master);

bool net_is_tied(const Design& design, int net, int* value = nullptr);

// Data pin of the current register nearest to a spare flip-flop that has the
// same clock function and checks of its own; -1 when there is none. Its
// capture side stands in for the spare's.
int capture_sibling(const Design& design, int spare_cell);

std::vector<Spare> find_spares(const Design& design, const std::string& pattern);

bool in_blockage(const ExportData& data, const Rect& box);

// Row sites not covered by any cell other than fill and decap, outside every
// blockage and halo.
class SiteMap {
 public:
  explicit SiteMap(const Design& design);

  // Lower-left corner of the free run of sites nearest to `target` that fits
  // `width`, within `window` um; false when there is none.
  bool find(double width, const Point& target, double window, Point& corner) const;
  void reserve(const Point& corner, double width);
  void release(const Point& corner, double width);
  long free_sites() const;

 private:
  struct Row {
    double x, y, step, height;
    std::vector<uint8_t> used;
  };
  void mark(const Rect& box, uint8_t value);
  std::vector<Row> rows_;  // sorted by y
};

}  // namespace pk::physical
