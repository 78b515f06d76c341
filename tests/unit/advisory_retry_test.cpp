#include <cmath>
#include <filesystem>
#include <regex>

#include "checks.h"

namespace fs = std::filesystem;
using namespace pk;

namespace {

double number(const std::string& text) {
  double value = NAN;
  parseNumber(text, value);
  return value;
}

std::string describe(const PlanResult& r) {
  return "plan output in " + r.out + "\n" + readText(r.out + "/unmapped.tsv") + readText(r.out + "/summary.tsv");
}

// Slow setup row of an endpoint after a hand-written change list
struct SetupRow {
  double reference = NAN, delta = NAN, margin = NAN, predicted = NAN;
  bool meetsRule() const { return reference >= 0 ? predicted - margin >= 0 : delta - margin >= 0; }
};

SetupRow slowSetup(const std::string& caseName, const std::string& changes, const std::string& endpoint) {
  SetupRow row;
  const std::string work = freshDir(testName() + "." + changes.substr(0, changes.rfind('.')));
  const std::string exportDir = prepareExport(caseName, work);
  const std::string out = work + "/time";
  fs::create_directories(out);
  ToolRun result = engine({"time", "-export", exportDir, "-changes", caseDir(caseName) + "/" + changes, "-out", out},
                          work, 120);
  EXPECT_EQ(0, result.code) << result.describe();
  Table predicted;
  checkPredictedRows(out + "/predicted.tsv", exportDir, predicted);
  for (size_t i = 0; i < predicted.rows.size(); ++i)
    if (predicted.at(i, "endpoint") == endpoint && predicted.at(i, "corner") == "slow" &&
        predicted.at(i, "check") == "setup" &&
        (std::isnan(row.predicted) || number(predicted.at(i, "predicted")) < row.predicted))
      row = {number(predicted.at(i, "reference")), number(predicted.at(i, "delta")),
             number(predicted.at(i, "margin")), number(predicted.at(i, "predicted"))};
  EXPECT_FALSE(std::isnan(row.predicted)) << "no slow setup row for " << endpoint << " after " << changes;
  return row;
}

// The spare whose output drives a register's D pin
std::string spareOnD(const PlanResult& r, const std::string& reg) {
  const std::string net = r.patched.instances.at(reg).pins.at("D");
  auto drivers = r.patched.drivers();
  if (!drivers.count(net) || drivers[net].size() != 1) return "";
  const std::string& pin = drivers[net].front();
  const std::string inst = pin.substr(0, pin.rfind('/'));
  return r.changeSummary.usedSpares.count(inst) ? inst : "";
}

}  // namespace

// RETRY OF CUT SWAPS UNDER -timing_advisory
// 180 nand2 components take the swap budget of 2,000 judgements before
// z_q_reg's and4, the last component, gets its turn. The matching puts the
// and4 on spare_and4_far, where z_q_reg/D misses setup at the slow corner, and
// spare_and4_near meets. The whole set is then infeasible only for z_q_reg/D
// and acceptable on advice, so the and4 must be placed again before the set is
// taken, and lands on spare_and4_near.
TEST(Advisory, CutSwapsRetriedBeforeSetTaken) {
  const std::string name = "advisory_swap_budget";
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingEngine());

  SetupRow far = slowSetup(name, "changes_far.tcl", "z_q_reg/D");
  SetupRow near = slowSetup(name, "changes_near.tcl", "z_q_reg/D");
  EXPECT_FALSE(far.meetsRule()) << "z_q_reg/D must miss with its and4 on spare_and4_far";
  EXPECT_TRUE(near.meetsRule()) << "z_q_reg/D must meet with its and4 on spare_and4_near";
  if (HasFailure()) return;

  PlanResult r;
  runPlan(name, r, "revised.v", {"-timing_advisory"}, 300);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);
  EXPECT_EQ(0u, r.unmapped.rows.size()) << describe(r);

  // The case reaches the budget only if the swaps used all of it
  std::smatch match;
  const std::string log = r.run.err;
  ASSERT_TRUE(std::regex_search(log, match, std::regex(R"(([0-9]+) timing judgements)")))
      << "no count of timing judgements on standard error\n" << r.run.describe();
  EXPECT_GE(std::stoi(match[1]), 2000) << "the swaps did not reach their budget, so the case misses the rule";

  EXPECT_EQ("spare_and4_near", spareOnD(r, "z_q_reg")) << describe(r);
  EXPECT_EQ("0", r.summary["advisory_checks"]) << describe(r);
  expectFeasible(r);
}

// CASE INPUTS
TEST(Cases, AdvisorySwapBudgetMatchesGenerators) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  const std::string name = "advisory_swap_budget";
  const std::string work = freshDir(testName());
  const std::string out = work + "/" + name;
  ToolRun netlists = run({tools().openroad, "-no_init", "-no_splash", "-exit", caseDir(name) + "/make_netlists.tcl"},
                         work, 120, {{"PK_OUT", out}});
  ASSERT_EQ(0, netlists.code) << netlists.describe();
  ToolRun tables = run({tools().openroad, "-no_init", "-no_splash", "-exit", tools().cases + "/write_export.tcl"}, work,
                       600, {{"PK_CASE", caseDir(name)}, {"PK_OUT", out}, {"FLOW_HOME", tools().flowHome}});
  ASSERT_EQ(0, tables.code) << tables.describe();
  std::vector<std::string> files{"slow.spef", "fast.spef", "revised.v", "place.tsv"};
  for (const auto& file : listDir(out + "/export")) files.push_back("export/" + file);
  EXPECT_EQ(listDir(caseDir(name) + "/export").size(), files.size() - 4) << "the generated netlist and tables";
  for (const auto& file : files) {
    ASSERT_TRUE(exists(caseDir(name) + "/" + file)) << name << "/" << file << " is not committed";
    EXPECT_EQ(readText(caseDir(name) + "/" + file), readText(out + "/" + file)) << name << "/" << file << " is stale";
  }
}
