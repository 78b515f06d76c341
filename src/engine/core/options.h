#pragma once

#include <string>

namespace pk {

struct PlanOptions {
  std::string export_dir;
  std::string revised;
  std::string out_dir;
  bool metal_only = false;
  std::string spare_pattern;  // from -spare_pattern, else the setup's spare_pattern
  double window = 100;         // um, widened once to window_max
  double window_max = 200;
  bool allow_partial = false;
  bool timing_advisory = false;  // map components that only the feasibility rule holds back
  unsigned seed = 1;
  int conflict_limit = 20000;
};

}  // namespace pk
