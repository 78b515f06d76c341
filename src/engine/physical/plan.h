#pragma once

#include <string>
#include <vector>

#include "core/changes.h"
#include "core/options.h"
#include "physical/mapper.h"
#include "physical/patch.h"
#include "physical/spares.h"
#include "physical/timing.h"

namespace pk::physical {

struct UnmappedRow {
  std::string point, kind, reason, detail;
};

struct MappingRow {
  std::string cell, function, placement, detail;
  double distance = 0;
};

struct PlanResult {
  std::vector<UnmappedRow> unmapped;
  std::vector<MappingRow> mapping;
  std::vector<std::string> patch_lines;
  std::vector<EndpointResult> endpoints;
  std::vector<ScenarioSummary> scenarios;
  std::vector<std::string> scenario_names;  // "mode corner", in the order of scenarios
  std::vector<WireFit> fits;
  std::vector<std::string> violations;
  std::vector<std::string> warnings;  // dead logic kept in place
  bool advisory = false;  // -timing_advisory given
  std::vector<EndpointResult> advisory_checks;  // worst changed row per endpoint, scenario and check
  bool feasible = true;
  int patch_cells = 0;  // cells added or with a pin on another net
  int spares_used = 0;
  int new_cells = 0;
  int pin_moves = 0;
  int removed = 0;
  int judgements = 0;
  double window = 0;
};

// Maps a logic patch onto spares and free sites and fills the change list.
void plan_patch(const PlanOptions& options, const Design& design, const TimingModel& model, const Patch& patch,
                ChangeList& out, PlanResult& result);

}  // namespace pk::physical
