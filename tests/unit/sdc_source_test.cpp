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

// A plan whose single-cycle group at y_q_reg/D gets no required time
void expectUnknownUncertaintyIsTiming(const std::string& caseName) {
  PlanResult r;
  runPlan(caseName, r, "revised.v", {"-allow_partial"});
  if (::testing::Test::HasFatalFailure()) return;
  EXPECT_EQ(3, r.run.code) << describe(r);
  auto reasons = unmappedReasons(r);
  EXPECT_FALSE(reasons.empty()) << describe(r);
  for (const auto& reason : reasons) EXPECT_EQ("TIMING", reason) << describe(r);

  // Detail of the failing check
  bool named = false;
  for (size_t i = 0; i < r.unmapped.rows.size(); ++i) {
    const std::string& detail = r.unmapped.at(i, "detail");
    named = named || (contains(detail, "y_q_reg/D") && contains(detail, "uncertainty"));
  }
  EXPECT_TRUE(named) << "no unmapped row names y_q_reg/D and the unknown uncertainty\n" << describe(r);
  EXPECT_EQ("m", r.patched.instances.at("y_q_reg").pins.at("D")) << "the change was mapped\n" << describe(r);
}

// Line of the first line of a file that holds the text, 0 if none
int lineOf(const std::string& path, const std::string& text) {
  std::istringstream in(readText(path));
  std::string line;
  for (int number = 1; std::getline(in, line); ++number)
    if (contains(line, text)) return number;
  return 0;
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
TEST(Plan, SdcSourcedOtherFormIsTiming) {
  // Same change maps where the SDC is followed
  PlanResult followed;
  runPlan("sdc_source_beside", followed);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, followed.run.code) << describe(followed);
  expectFeasible(followed);

  expectUnknownUncertaintyIsTiming("sdc_source_variable");
}

// Shared SDC sourced through eval
TEST(Plan, SdcSourcedThroughEvalIsTiming) {
  expectUnknownUncertaintyIsTiming("sdc_source_eval");
}

// Shared SDC read with read_sdc beside the mode file
TEST(Time, SdcReadSdcFollowed) {
  expectSingleCycleSlack("sdc_source_read_sdc");
}

// Setup uncertainty set inside a one-line foreach
TEST(Plan, SdcUncertaintyInLoopIsTiming) {
  expectUnknownUncertaintyIsTiming("sdc_source_loop_uncertainty");
}

// Fanout limit set inside a one-line foreach
TEST(Plan, SdcLimitInLoopIsBadInput) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingEngine());
  const std::string name = "sdc_source_loop_limit";
  const std::string shared = caseDir(name) + "/shared.sdc";
  const int line = lineOf(shared, "set_max_fanout");
  ASSERT_GT(line, 0) << shared << " sets no fanout limit";

  const std::string work = freshDir(testName());
  const std::string exportDir = prepareExport(name, work);
  const std::string out = work + "/plan";
  fs::create_directories(out);
  auto before = treeHashes(exportDir);
  const std::string sdcBefore = readText(caseDir(name) + "/func.sdc") + readText(shared);
  ToolRun result =
      engine({"plan", "-export", exportDir, "-revised", caseDir(name) + "/revised.v", "-out", out}, work);
  EXPECT_EQ(2, result.code) << result.describe();
  const std::string message = errorText(result, out);
  EXPECT_TRUE(namesFileAndLine(message, "shared.sdc", line))
      << "the error does not name shared.sdc line " << line << ":\n" << message;
  EXPECT_EQ(std::vector<std::string>{"error.txt"}, listDir(out)) << "a refused SDC must leave only error.txt";
  EXPECT_EQ(before, treeHashes(exportDir)) << "plan changed its export";
  EXPECT_EQ(sdcBefore, readText(caseDir(name) + "/func.sdc") + readText(shared));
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
    EXPECT_EQ(17u, files.size()) << "one mode, two corners";
    for (const auto& file : files) {
      ASSERT_TRUE(exists(caseDir(name) + "/" + file)) << name << "/" << file << " is not committed";
      EXPECT_EQ(readText(caseDir(name) + "/" + file), readText(out + "/" + file)) << name << "/" << file << " is stale";
    }
  }
}
