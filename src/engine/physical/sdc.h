#pragma once

#include <cmath>
#include <string>

namespace pk::physical {

// What the engine takes from the constraints that the timer applied in one
// mode; NaN where a limit is not set.
struct SdcLimits {
  double max_fanout = NAN, max_transition = NAN, max_capacitance = NAN;
  double setup_uncertainty = 0, hold_uncertainty = 0;  // largest of any clock, pin or pair
  bool endpoint_exceptions = false;  // an exception without -from, matched at the endpoint
  double cell_derate_late = 1, cell_derate_early = 1;
  double net_derate_late = 1, net_derate_early = 1;
};

// Reads an SDC file written by the timer's write_sdc. Every command is either
// read or skipped by name, and any other line is bad input.
SdcLimits read_timer_sdc(const std::string& path, const std::string& top);

}  // namespace pk::physical
