#pragma once

#include <algorithm>
#include <cmath>
#include <map>
#include <string>
#include <utility>

namespace pk::physical {

// Least and largest of the values given for one object, over its edges
struct UncertaintyRange {
  double low = INFINITY, high = -INFINITY;
  bool set() const { return low <= high; }
  void add(double value) {
    low = std::min(low, value);
    high = std::max(high, value);
  }
};

// What the engine takes from the constraints that the timer applied in one
// mode; NaN where a limit is not set.
struct SdcLimits {
  double max_fanout = NAN, max_transition = NAN, max_capacitance = NAN;
  double setup_uncertainty = 0, hold_uncertainty = 0;  // largest of any clock, pin or pair
  std::map<std::string, UncertaintyRange> clock_uncertainty[2];  // setup, hold; by clock
  std::map<std::pair<std::string, std::string>, UncertaintyRange> pair_uncertainty[2];  // launching, capture clock
  UncertaintyRange pin_uncertainty[2];
  bool endpoint_exceptions = false;  // an exception without -from, matched at the endpoint
  double cell_derate_late = 1, cell_derate_early = 1;
  double net_derate_late = 1, net_derate_early = 1;

  // Uncertainty of a check from the launching clock into the capture clock at a
  // register pin. Without a value of the pair the timer takes the capture
  // clock's own, which a pin uncertainty on its path may replace.
  UncertaintyRange uncertainty(const std::string& launch, const std::string& capture, bool setup) const;
  bool pair_set(const std::string& launch, const std::string& capture, bool setup) const {
    return pair_uncertainty[setup ? 0 : 1].count({launch, capture}) > 0;
  }
};

// Reads an SDC file written by the timer's write_sdc. Every command is either
// read or skipped by name, and any other line is bad input.
SdcLimits read_timer_sdc(const std::string& path, const std::string& top);

}  // namespace pk::physical
