#include <cmath>
#include <filesystem>
#include <sstream>

#include "checks.h"

namespace fs = std::filesystem;
using namespace pk;

namespace {

const std::vector<std::string> kPredictedHeader{"mode",      "corner", "endpoint", "check",     "group",
                                                "reference", "delta",  "margin",   "predicted", "new"};
const std::vector<std::string> kCases{"sdc_source_beside",   "sdc_source_plain",
                                      "sdc_source_variable", "sdc_source_eval",
                                      "sdc_source_read_sdc", "sdc_source_loop_uncertainty",
                                      "sdc_source_loop_limit"};

// The engine and OpenSTA agree to 0.4 ps on this case, so 3 ps is far
// below the 150 ps of setup uncertainty that the tests look for.
constexpr double kTolerance = 0.003;

double number(const std::string& text) {
  double value = NAN;
  parseNumber(text, value);
  return value;
}

std::string describe(const PlanResult& r) {
  return "plan output in " + r.out + "\n" + readText(r.out + "/changes.tcl") + readText(r.out + "/unmapped.tsv");
}

// OpenSTA's slack of the single-cycle group at y_q_reg/D after changes_and.tcl,
// from the case README.
struct Expected {
  std::string corner, check;
  double slack;
};
const std::vector<Expected> kSingleCycle{
    {"slow", "setup", 0.1547}, {"slow", "hold", 1.4519}, {"fast", "setup", 0.2724}, {"fast", "hold", 1.4547}};

// Single-cycle rows of y_q_reg/D after changes_and.tcl
void expectSingleCycleSlack(const std::string& caseName) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingEngine());
  const std::string work = freshDir(testName());
  const std::string exportDir = prepareExport(caseName, work);

  // Run from a folder without shared.sdc
  ASSERT_FALSE(exists(work + "/shared.sdc"));
  const std::string out = work + "/time";
  fs::create_directories(out);
  ToolRun result =
      engine({"time", "-export", exportDir, "-changes", caseDir(caseName) + "/changes_and.tcl", "-out", out}, work);
  ASSERT_EQ(0, result.code) << result.describe();

  Table predicted;
  ASSERT_EQ("", readTable(out + "/predicted.tsv", kPredictedHeader, predicted));
  for (const Expected& expected : kSingleCycle) {
    bool seen = false;
    for (size_t i = 0; i < predicted.rows.size(); ++i) {
      if (predicted.at(i, "endpoint") != "y_q_reg/D" || predicted.at(i, "corner") != expected.corner ||
          predicted.at(i, "check") != expected.check)
        continue;
      std::string clock, edge, exception;
      ASSERT_TRUE(resolveGroup(exportDir, "func", expected.corner, predicted.at(i, "group"), clock, edge, exception))
          << "predicted.tsv:" << predicted.lines[i] << ": unknown group";
      if (exception != "-") continue;
      seen = true;
      EXPECT_NEAR(expected.slack, number(predicted.at(i, "predicted")), kTolerance)
          << "predicted.tsv:" << predicted.lines[i] << " " << expected.corner << " " << expected.check
          << ": the SDC uncertainty (setup 0.15 ns, hold 0.05 ns) is in OpenSTA's slack";
    }
    EXPECT_TRUE(seen) << "no " << expected.check << " row for the single-cycle group of y_q_reg/D at the "
                      << expected.corner << " corner";
  }
}

}  // namespace

// Shared SDC sourced beside the mode file
TEST(Time, SdcSourcedBeside) {
  expectSingleCycleSlack("sdc_source_beside");
}

// Shared SDC sourced by a plain relative path, run from another folder
TEST(Time, SdcSourcedPlainPath) {
  expectSingleCycleSlack("sdc_source_plain");
}

// Shared SDC sourced through a variable
TEST(Time, SdcSourcedThroughVariable) {
  expectSingleCycleSlack("sdc_source_variable");
}

// Shared SDC sourced through eval
TEST(Time, SdcSourcedThroughEval) {
  expectSingleCycleSlack("sdc_source_eval");
}

// Shared SDC read with read_sdc beside the mode file
TEST(Time, SdcReadSdcFollowed) {
  expectSingleCycleSlack("sdc_source_read_sdc");
}

// Setup uncertainty set inside a one-line foreach
TEST(Time, SdcUncertaintyInLoop) {
  expectSingleCycleSlack("sdc_source_loop_uncertainty");
}

// Fanout limit set inside a one-line foreach, which the timer runs
TEST(Plan, SdcLimitInLoopIsRead) {
  const std::string limit = "set_max_fanout 8.000000 [current_design]";
  EXPECT_TRUE(contains(readText(caseDir("sdc_source_loop_limit") + "/export/sdc_func.sdc"), limit))
      << "the timer's constraints lack " << limit;
  PlanResult r;
  runPlan("sdc_source_loop_limit", r);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);
  expectFeasible(r);
}

TEST(Time, SdcSourcedTablesMatchGenerator) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  const std::string work = freshDir(testName());
  for (const std::string& name : kCases) {
    SCOPED_TRACE(name);
    const std::string out = work + "/" + name;
    ToolRun result = run({tools().openroad, "-no_init", "-no_splash", "-exit", tools().cases + "/write_export.tcl"},
                         work, 600, {{"PK_CASE", caseDir(name)}, {"PK_OUT", out}, {"FLOW_HOME", tools().flowHome}});
    ASSERT_EQ(0, result.code) << result.describe();
    std::vector<std::string> files{"slow.spef", "fast.spef"};
    for (const auto& file : listDir(out + "/export")) files.push_back("export/" + file);
    EXPECT_EQ(18u, files.size()) << "one mode, two corners";
    for (const auto& file : files) {
      ASSERT_TRUE(exists(caseDir(name) + "/" + file)) << name << "/" << file << " is not committed";
      EXPECT_EQ(readText(caseDir(name) + "/" + file), readText(out + "/" + file)) << name << "/" << file << " is stale";
    }
  }
}
