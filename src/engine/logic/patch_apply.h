#pragma once

#include <string>

#include "core/liberty.h"
#include "core/netlist.h"

namespace pk::logic {

// Builds a logic patch into a linked netlist with plain library cells: an
// and2 per and record, an inverter per complemented use, the cells of gate
// records and a dfrbpq per added register, named as the revised register. It
// lets the logic stage prove its own patch before any mapping.
void apply_patch(const std::string& patch_text, Netlist& netlist, const LibrarySet& libraries);

}  // namespace pk::logic
