#include <cmath>
#include <map>
#include <set>

#include "checks.h"

using namespace pk;

namespace {

double number(const std::string& text) {
  double value = NAN;
  parseNumber(text, value);
  return value;
}

std::string describe(const PlanResult& r) {
  return "plan output in " + r.out + "\n" + readText(r.out + "/changes.tcl") + readText(r.out + "/unmapped.tsv") +
         readText(r.out + "/predicted.tsv");
}

struct GroupRow {
  std::string mode, corner, clock, exception;
  double predicted = NAN, margin = NAN;
};

// predicted.tsv rows of one endpoint and check whose group is launched by a clock
std::vector<GroupRow> rowsLaunchedBy(const PlanResult& r, const std::string& endpoint, const std::string& check,
                                     const std::string& launch) {
  std::vector<GroupRow> rows;
  for (size_t i : predictedRows(r, endpoint, check)) {
    GroupRow row{r.predicted.at(i, "mode"), r.predicted.at(i, "corner"), "", ""};
    std::string edge;
    EXPECT_TRUE(resolveGroup(r.exportDir, row.mode, row.corner, r.predicted.at(i, "group"), row.clock, edge,
                             row.exception))
        << "group " << r.predicted.at(i, "group") << " of row " << i;
    if (row.clock != launch) continue;
    row.predicted = number(r.predicted.at(i, "predicted"));
    row.margin = number(r.predicted.at(i, "margin"));
    rows.push_back(row);
  }
  return rows;
}

}  // namespace

// EXCEPTION STATES OF NEW GROUPS
// The revision wires a_q_reg/Q (clk_a) to b_q_reg/D (clk_a) and c_q_reg/D
// (clk_c), bringing the clk_a groups to both pins. Every clk_a path carries
// set_false_path -hold to clk_c. The clk_c tree is three delay cells long, so
// the hold check at c_q_reg/D would fail by more than 1 ns if it were timed.
// The false path takes effect there and the check is untimed, while at
// b_q_reg/D its -to names none of the capture clock, pin or instance.
TEST(ExceptionState, FalsePathLeavesHoldUntimed) {
  const std::string name = "exception_new_group";
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingEngine());

  PlanResult r;
  runPlan(name, r, "revised.v", {}, 60);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);
  EXPECT_EQ(0u, r.unmapped.rows.size()) << describe(r);
  EXPECT_EQ("a_out", r.patched.instances.at("c_q_reg").pins.at("D")) << "no hold fix at c_q_reg/D\n" << describe(r);

  EXPECT_TRUE(rowsLaunchedBy(r, "c_q_reg/D", "hold", "clk_a").empty()) << describe(r);
  std::set<std::string> timed;
  for (const auto& row : rowsLaunchedBy(r, "c_q_reg/D", "setup", "clk_a")) timed.insert(row.mode + " " + row.corner);
  EXPECT_EQ((std::set<std::string>{"func slow", "func fast", "bound slow", "bound fast"}), timed) << describe(r);

  timed.clear();
  for (const auto& row : rowsLaunchedBy(r, "b_q_reg/D", "hold", "clk_a")) {
    timed.insert(row.mode + " " + row.corner);
    EXPECT_GE(row.predicted - row.margin, 0.0) << row.mode << " " << row.corner << "\n" << describe(r);
  }
  EXPECT_EQ((std::set<std::string>{"func slow", "func fast", "bound slow", "bound fast"}), timed) << describe(r);
  expectFeasible(r);
}

// Mode bound adds set_max_delay 4.0 from clk_a to clk_c. Without
// -ignore_clock_latency the new group's setup required time at c_q_reg/D is
// the launch edge (0) plus 4.0 plus what the unbounded required time has
// beyond its capture edge (5.0). The arrival is the same in both modes, so
// the slack must fall by exactly 1.0 ns from mode func.
TEST(ExceptionState, MaxDelayBoundsNewGroupRequired) {
  const std::string name = "exception_new_group";
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingEngine());

  PlanResult r;
  runPlan(name, r, "revised.v", {}, 60);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);

  std::map<std::string, double> worst;  // mode corner -> lowest clk_a setup slack
  for (const auto& row : rowsLaunchedBy(r, "c_q_reg/D", "setup", "clk_a")) {
    const std::string key = row.mode + " " + row.corner;
    if (!worst.count(key) || row.predicted < worst[key]) worst[key] = row.predicted;
    if (row.mode == "bound") {
      EXPECT_NE(std::string::npos, row.exception.find("4.000ns -max")) << row.exception;
    }
  }
  for (const std::string corner : {"slow", "fast"}) {
    ASSERT_TRUE(worst.count("func " + corner) && worst.count("bound " + corner)) << corner << "\n" << describe(r);
    EXPECT_NEAR(worst["func " + corner] - 1.0, worst["bound " + corner], 0.0002) << corner << "\n" << describe(r);
  }
}

// MULTICYCLE TO ANOTHER CLOCK
// Every clk_a path carries set_multicycle_path 2 -setup to clk_b. The
// revision in revised_b.v wires a_q_reg/Q (clk_a) to b_q_reg/D, which clk_a
// captures and whose reference rows are launched by clk_b. The state's -to
// names none of the capture clock, pin or instance there, so the new group is
// timed as one without an exception, at setup and at hold.
namespace {

void expectMulticycleGroupPredicted(const PlanResult& r) {
  EXPECT_EQ("a_out", r.patched.instances.at("b_q_reg").pins.at("D")) << describe(r);
  for (const std::string check : {"setup", "hold"}) {
    std::set<std::string> timed;
    for (const auto& row : rowsLaunchedBy(r, "b_q_reg/D", check, "clk_a")) {
      timed.insert(row.mode + " " + row.corner);
      EXPECT_NE(std::string::npos, row.exception.find("Multicycle")) << "the case misses the rule: " << row.exception;
      EXPECT_FALSE(std::isnan(row.predicted)) << describe(r);
      EXPECT_GE(row.predicted - row.margin, 0.0) << check << " " << row.mode << " " << row.corner << "\n"
                                                 << describe(r);
    }
    EXPECT_EQ((std::set<std::string>{"func slow", "func fast"}), timed) << check << "\n" << describe(r);
  }
}

}  // namespace

TEST(ExceptionState, MulticycleToOtherClockStaysOut) {
  PlanResult r;
  runPlan("exception_multicycle", r, "revised_b.v", {}, 60);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);
  EXPECT_EQ(0u, r.unmapped.rows.size()) << describe(r);
  expectMulticycleGroupPredicted(r);
  expectFeasible(r);
}

TEST(ExceptionState, MulticycleToOtherClockStaysOutWithAdvisory) {
  PlanResult r;
  runPlan("exception_multicycle", r, "revised_b.v", {"-timing_advisory"}, 60);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);
  EXPECT_EQ(0u, r.unmapped.rows.size()) << describe(r);
  EXPECT_EQ("0", r.summary["advisory_checks"]) << describe(r);
  expectMulticycleGroupPredicted(r);
  expectFeasible(r);
}

// revised.v wires a_q_reg/Q to c_q_reg/D as well, which clk_b captures. There
// the multicycle takes effect, at setup and at the hold check it moves, so
// the required time is unknown and the change is TIMING, with the option too.
// b_q_reg/D maps as above.
namespace {

void expectMulticycleToCaptureClockUnknown(const PlanResult& r) {
  ASSERT_EQ(3, r.run.code) << describe(r);
  ASSERT_EQ(1u, r.unmapped.rows.size()) << describe(r);
  EXPECT_EQ("c_q_reg/D", r.unmapped.at(0, "point")) << describe(r);
  EXPECT_EQ("TIMING", r.unmapped.at(0, "reason")) << describe(r);
  EXPECT_NE(std::string::npos, r.unmapped.at(0, "detail").find("c_q_reg/D")) << describe(r);
  EXPECT_EQ("c_in", r.patched.instances.at("c_q_reg").pins.at("D")) << describe(r);
  for (const std::string check : {"setup", "hold"})
    EXPECT_TRUE(rowsLaunchedBy(r, "c_q_reg/D", check, "clk_a").empty()) << check << "\n" << describe(r);
  expectMulticycleGroupPredicted(r);
}

}  // namespace

TEST(ExceptionState, MulticycleToCaptureClockLeavesCheckUnknown) {
  PlanResult r;
  runPlan("exception_multicycle", r, "revised.v", {"-allow_partial"}, 60);
  if (HasFatalFailure()) return;
  expectMulticycleToCaptureClockUnknown(r);
}

TEST(ExceptionState, MulticycleToCaptureClockUnknownWithAdvisory) {
  PlanResult r;
  runPlan("exception_multicycle", r, "revised.v", {"-allow_partial", "-timing_advisory"}, 60);
  if (HasFatalFailure()) return;
  expectMulticycleToCaptureClockUnknown(r);
  EXPECT_EQ("0", r.summary["advisory_checks"]) << describe(r);
}

// CASE INPUTS
TEST(Cases, HoldOutsideAndExceptionTablesMatchGenerator) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  const std::string work = freshDir(testName());
  for (const std::string name : {"hold_fix_outside", "hold_fix_outside_dont_touch", "exception_new_group", "exception_multicycle",
                                 "hold_fix_taken_spare", "hold_fix_shared"}) {
    SCOPED_TRACE(name);
    const std::string out = work + "/" + name;
    ToolRun result = run({tools().openroad, "-no_init", "-no_splash", "-exit", tools().cases + "/write_export.tcl"},
                         work, 600, {{"PK_CASE", caseDir(name)}, {"PK_OUT", out}, {"FLOW_HOME", tools().flowHome}});
    ASSERT_EQ(0, result.code) << result.describe();
    std::vector<std::string> files{"slow.spef", "fast.spef"};
    for (const auto& file : listDir(out + "/export")) files.push_back("export/" + file);
    EXPECT_EQ(listDir(caseDir(name) + "/export").size() + 1, files.size()) << "current.v and the generated tables";
    for (const auto& file : files) {
      ASSERT_TRUE(exists(caseDir(name) + "/" + file)) << name << "/" << file << " is not committed";
      EXPECT_EQ(readText(caseDir(name) + "/" + file), readText(out + "/" + file)) << name << "/" << file << " is stale";
    }
  }
}
