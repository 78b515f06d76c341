#pragma once

#include <string>
#include <utility>
#include <vector>

#include "core/changes.h"
#include "core/liberty.h"
#include "core/netlist.h"
#include "core/options.h"

namespace pk {

namespace physical {
struct PlanResult;
}

// Maps patch.tsv onto the block named by the options' export folder and
// fills the change list. Returns 0, or 3 when a change is left unmapped;
// bad input throws pk::Error. With `result` the figures for the plan's
// outputs are kept there.
int run_physical(const PlanOptions& options, const Netlist& current, const Netlist& revised,
                 const LibrarySet& libraries, const std::string& patch_tsv_path, ChangeList& out,
                 physical::PlanResult* result);
int run_physical(const PlanOptions& options, const Netlist& current, const Netlist& revised,
                 const LibrarySet& libraries, const std::string& patch_tsv_path, ChangeList& out);

// penknife-engine time: predicted.tsv for a change list.
int run_time(const std::string& export_dir, const std::string& changes_path, const std::string& out_dir);

// What the logic stage and the proof add to the plan's report.
struct PlanFacts {
  std::vector<std::pair<std::string, std::string>> inputs;  // file, sha256
  std::vector<std::string> difference;                      // pairing counts, failing points by kind
  std::vector<std::string> proof;
  int failing_points = 0;
  std::string proved = "undecided";  // yes, no or undecided
  double seconds = 0;
};

// Writes report.txt, unmapped.tsv, predicted.tsv and summary.tsv.
void write_plan_outputs(const std::string& out_dir, const physical::PlanResult& result, const PlanFacts& facts);

// Sets one value of summary.tsv once the proof is done (proved, seconds).
void set_summary(const std::string& out_dir, const std::string& key, const std::string& value);

// Puts the final proof into report.txt in place of its PROOF section.
void set_report_proof(const std::string& out_dir, const std::vector<std::string>& lines);

}  // namespace pk
