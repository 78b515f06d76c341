#include "physical/physical.h"

#include "core/util.h"

namespace pk {

int run_physical(const PlanOptions&, const Netlist&, const Netlist&, const LibrarySet&, const std::string&,
                 ChangeList&) {
  throw Error(kExitOther, "physical stage not built");
}

int run_time(const std::string&, const std::string&, const std::string&) {
  throw Error(kExitOther, "physical stage not built");
}

}  // namespace pk
