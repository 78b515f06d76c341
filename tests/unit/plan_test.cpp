#include <cmath>
#include <filesystem>
#include <set>
#include <sstream>

#include "checks.h"

namespace fs = std::filesystem;
using namespace pk;

namespace {

std::string describe(const PlanResult& r) {
  return "plan output in " + r.out + "\n" + readText(r.out + "/changes.tcl") + readText(r.out + "/unmapped.tsv");
}

// Follows buffers back from a net until it meets one of the targets.
bool reaches(const Netlist& netlist, std::string net, const std::set<std::string>& targets) {
  for (int depth = 0; depth < 8; ++depth) {
    if (targets.count(net)) return true;
    auto drivers = netlist.drivers();
    if (!drivers.count(net) || drivers[net].size() != 1) return false;
    const std::string& driver = drivers[net].front();
    auto slash = driver.rfind('/');
    if (slash == std::string::npos) return false;
    const Instance& inst = netlist.instances.at(driver.substr(0, slash));
    if (inst.cell.rfind("sg13g2_buf_", 0) != 0) return false;
    net = inst.pins.at("A");
  }
  return false;
}

bool tiedHigh(const Netlist& netlist, const std::string& net) {
  auto drivers = netlist.drivers();
  if (!drivers.count(net) || drivers[net].size() != 1) return false;
  const std::string& driver = drivers[net].front();
  auto slash = driver.rfind('/');
  return slash != std::string::npos && netlist.instances.at(driver.substr(0, slash)).cell == "sg13g2_tiehi";
}

void expectOnlyReason(const PlanResult& r, const std::string& reason) {
  auto reasons = unmappedReasons(r);
  EXPECT_FALSE(reasons.empty()) << describe(r);
  for (const auto& found : reasons) EXPECT_EQ(reason, found) << describe(r);
}

// Without -allow_partial a plan that leaves changes unmapped is a failed
// command: code 3 and nothing but error.txt.
void expectPlanFails(const std::string& caseName) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingEngine());
  const std::string work = freshDir(testName() + ".strict");
  const std::string exportDir = prepareExport(caseName, work);
  const std::string out = work + "/plan";
  fs::create_directories(out);
  ToolRun result =
      engine({"plan", "-export", exportDir, "-revised", caseDir(caseName) + "/revised.v", "-out", out}, work);
  EXPECT_EQ(3, result.code) << result.describe();

  // Unmapped changes keep the report and its reasons, but no change list
  std::set<std::string> kept = {"error.txt", "report.txt", "unmapped.tsv", "summary.tsv", "predicted.tsv"};
  std::set<std::string> written;
  for (const auto& name : listDir(out)) written.insert(name);
  for (const auto& name : written) EXPECT_TRUE(kept.count(name)) << "plan left unmapped changes and still wrote " << name;
  for (const auto& name : kept) EXPECT_TRUE(written.count(name)) << "plan left unmapped changes without " << name;
}

double number(const std::string& text) {
  double value = NAN;
  parseNumber(text, value);
  return value;
}

}  // namespace

// R5: spare flip-flops are found although their clock pins sit on the tree,
// and each used spare's reset follows its own revised register
TEST(Plan, R5SpareFlop) {
  PlanResult r;
  runPlan("r5_spare_flop", r);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);

  for (const auto& master : r.changeSummary.createdMasters)
    EXPECT_FALSE(library().at(master).sequential) << "added state must use a spare flip-flop, not a new " << master;
  ASSERT_TRUE(r.changeSummary.usedSpares.count("spare_ff_0") && r.changeSummary.usedSpares.count("spare_ff_1"))
      << describe(r);

  int withReset = 0, tied = 0;
  for (const std::string spare : {"spare_ff_0", "spare_ff_1"}) {
    const std::string reset = r.patched.instances.at(spare).pins.at("RESET_B");
    if (tiedHigh(r.patched, reset)) {
      ++tied;
    } else {
      EXPECT_TRUE(reaches(r.patched, reset, {"rst_n", "rst_l0"}))
          << spare << "/RESET_B is on " << reset << ", not on the domain reset\n" << describe(r);
      ++withReset;
    }
    EXPECT_FALSE(predictedRows(r, spare + "/D", "setup").empty()) << "no predicted setup row for the new endpoint "
                                                                  << spare << "/D";
  }
  EXPECT_EQ(1, withReset) << "seen_q has the domain reset";
  EXPECT_EQ(1, tied) << "last_q has no reset, so its spare keeps RESET_B tied high";
  expectFeasible(r);
}

// R7: a reset leaf with 8 loads takes no ninth
TEST(Plan, R7FullLeaf) {
  PlanResult r;
  runPlan("r7_full_leaf", r);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);

  for (const auto& [pin, net] : r.changeSummary.connects)
    EXPECT_NE("rst_l0", net) << pin << " joins the full leaf rst_l0\n" << describe(r);
  EXPECT_EQ(8, fanout(r.patched, "rst_l0"));
  ASSERT_TRUE(r.changeSummary.usedSpares.count("spare_ff_0")) << describe(r);
  EXPECT_TRUE(reaches(r.patched, r.patched.instances.at("spare_ff_0").pins.at("RESET_B"), {"rst_n"}))
      << "spare_ff_0/RESET_B must come from rst_n, directly or through a buffer\n" << describe(r);
  expectFeasible(r);
}

// R8: a new endpoint that cannot meet with its margin is reported, not mapped
TEST(Plan, R8NewEndpoint) {
  expectPlanFails("r8_new_endpoint");
  PlanResult r;
  runPlan("r8_new_endpoint", r, "revised.v", {"-allow_partial"});
  if (HasFatalFailure()) return;
  EXPECT_EQ(3, r.run.code) << describe(r);
  expectOnlyReason(r, "TIMING");
  expectFeasible(r);
}

// R8: an endpoint already failing may lose no slack
TEST(Plan, R8FailingEndpoint) {
  expectPlanFails("r8_failing_endpoint");
  PlanResult r;
  runPlan("r8_failing_endpoint", r, "revised.v", {"-allow_partial"});
  if (HasFatalFailure()) return;
  EXPECT_EQ(3, r.run.code) << describe(r);
  expectOnlyReason(r, "TIMING");
  expectFeasible(r);
}

// R8: a hold endpoint inside its margin can be touched when it gains
TEST(Plan, R8HoldInMargin) {
  PlanResult r;
  runPlan("r8_hold_in_margin", r);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << "the added AND gains hold slack, so the change is feasible\n" << describe(r);

  auto rows = predictedRows(r, "h_q_reg/D", "hold");
  bool slow = false;
  for (size_t i : rows) {
    if (r.predicted.at(i, "corner") != "slow") continue;
    slow = true;
    EXPECT_NEAR(0.005, number(r.predicted.at(i, "reference")), 0.0006) << "predicted.tsv:" << r.predicted.lines[i];
    EXPECT_GT(number(r.predicted.at(i, "delta")), 0.0) << "predicted.tsv:" << r.predicted.lines[i];
  }
  EXPECT_TRUE(slow) << "no hold row at the slow corner for h_q_reg/D";
  expectFeasible(r);
}

// S5: an endpoint inside its margin is left alone when a copy off its path exists
TEST(Plan, S5InsideMargin) {
  PlanResult r;
  runPlan("s5_inside_margin", r);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << "the buffered copy a_qb serves the patch\n" << describe(r);

  for (const auto& [pin, net] : r.changeSummary.connects) {
    EXPECT_NE("a_q", net) << pin << " loads the path of s_out\n" << describe(r);
    EXPECT_NE("s_out", net) << pin << " loads the path of s_out\n" << describe(r);
  }
  for (size_t i : predictedRows(r, "s_out", "setup")) {
    EXPECT_EQ(0.0, number(r.predicted.at(i, "delta"))) << "predicted.tsv:" << r.predicted.lines[i];
    EXPECT_EQ(0.0, number(r.predicted.at(i, "margin"))) << "predicted.tsv:" << r.predicted.lines[i];
  }
  expectFeasible(r);
}

// R12: the hold fix is judged at the slow corner too, so no delay cell
TEST(Plan, R12HoldFix) {
  PlanResult r;
  runPlan("r12_hold_fix", r);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);

  for (const auto& master : r.changeSummary.createdMasters)
    EXPECT_EQ(std::string::npos, master.find("dlygate")) << "a delay cell breaks setup at the slow corner";
  EXPECT_FALSE(r.changeSummary.usedSpares.count("spare_dly_0")) << "a delay cell breaks setup at the slow corner";
  ASSERT_TRUE(r.changeSummary.usedSpares.count("spare_ff_0")) << describe(r);
  for (const std::string check : {"setup", "hold"}) {
    std::set<std::string> corners;
    for (size_t i : predictedRows(r, "spare_ff_0/D", check)) corners.insert(r.predicted.at(i, "corner"));
    EXPECT_EQ((std::set<std::string>{"slow", "fast"}), corners) << check << " rows of the new endpoint spare_ff_0/D";
  }
  expectFeasible(r);
}

// S3: state behind a clock gate maps only onto a spare behind an equal gate,
// and a register moved to another gate moves its clock pin
TEST(Plan, S3GatedClock) {
  PlanResult r;
  runPlan("s3_gated_clock", r);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);

  EXPECT_TRUE(r.changeSummary.usedSpares.count("spare_ff_g")) << describe(r);
  EXPECT_FALSE(r.changeSummary.usedSpares.count("spare_ff_u")) << "the ungated spare has another clock function";
  EXPECT_EQ("gclk_b", r.patched.instances.at("r_q_reg").pins.at("CLK")) << describe(r);
  EXPECT_EQ("gclk_a", r.patched.instances.at("spare_ff_g").pins.at("CLK"));
  expectFeasible(r);
}

// A buffer whose input the patch drives no longer carries the frontier value,
// so its output en_b is never read by the patch, although the named net en is
// full and en_b sits beside the spare
TEST(Plan, FrontierCopyBelowDrivenBuffer) {
  // A patch cell that reads en_b closes a loop through u_en_b, and the timing
  // judgement can then run without end. The plan gets a minute, where this
  // case takes under a second.
  PlanResult r;
  runPlan("frontier_copy_below_buffer", r, "revised.v", {}, 60);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);

  std::set<std::string> patchCells = r.changeSummary.created;
  patchCells.insert(r.changeSummary.usedSpares.begin(), r.changeSummary.usedSpares.end());
  auto drivers = r.patched.drivers();
  auto patchDriven = [&](const std::string& net) {
    for (const auto& pin : drivers[net])
      if (patchCells.count(pin.substr(0, pin.rfind('/')))) return true;
    return false;
  };
  ASSERT_TRUE(r.patched.instances.count("u_en_b") && patchDriven(r.patched.instances.at("u_en_b").pins.at("A")))
      << "u_en_b/A takes no patch signal, so the case does not reach the copy rule\n" << describe(r);

  // Nets below a rewired or patch-driven buffer
  std::vector<std::string> pending;
  for (const auto& [name, inst] : r.current.instances) {
    if (inst.cell.rfind("sg13g2_buf_", 0) != 0 || !r.patched.instances.count(name)) continue;
    const std::string& input = r.patched.instances.at(name).pins.at("A");
    if (input != inst.pins.at("A") || patchDriven(input)) pending.push_back(inst.pins.at("X"));
  }
  auto sinks = r.current.sinks();
  std::set<std::string> below;
  while (!pending.empty()) {
    std::string net = pending.back();
    pending.pop_back();
    if (!below.insert(net).second) continue;
    for (const auto& pin : sinks[net]) {
      auto slash = pin.rfind('/');
      if (slash == std::string::npos || pin.substr(slash + 1) != "A") continue;
      const Instance& inst = r.current.instances.at(pin.substr(0, slash));
      if (inst.cell.rfind("sg13g2_buf_", 0) == 0) pending.push_back(inst.pins.at("X"));
    }
  }
  EXPECT_TRUE(below.count("en_b")) << describe(r);

  // Patch cell inputs
  std::set<std::string> read;
  for (const auto& [pin, net] : r.changeSummary.connects) {
    auto slash = pin.rfind('/');
    const std::string inst = pin.substr(0, slash);
    if (!patchCells.count(inst)) continue;
    const auto& directions = library().at(r.patched.instances.at(inst).cell).direction;
    auto direction = directions.find(pin.substr(slash + 1));
    if (direction == directions.end() || direction->second != "input") continue;
    read.insert(net);
    EXPECT_FALSE(below.count(net)) << pin << " reads " << net << ", below a buffer that the patch drives\n"
                                   << describe(r);
  }
  EXPECT_TRUE(read.count("en")) << "en is the only copy left to the patch\n" << describe(r);

  const std::string report = readText(r.out + "/report.txt");
  const auto proof = report.find("\nPROOF\n");
  ASSERT_NE(std::string::npos, proof) << "report.txt has no PROOF section";
  EXPECT_NE(std::string::npos, report.find("patched netlist against the revised one: equal", proof))
      << report.substr(proof);
  expectFeasible(r);
}

TEST(Diff, S3GatedClock) {
  DiffResult r;
  runDiff("s3_gated_clock", r);
  if (HasFatalFailure()) return;
  bool clockPoint = false, statePoint = false;
  for (const auto* point : pointsOfKind(r.patch, "clock")) clockPoint = clockPoint || mentions(*point, "r_q_reg");
  for (const auto* point : pointsOfKind(r.patch, "state")) statePoint = statePoint || mentions(*point, "f_q_reg");
  EXPECT_TRUE(clockPoint) << "r_q_reg moved to another clock gate is a failing point of kind clock\n"
                          << readText(r.out + "/patch.tsv");
  EXPECT_TRUE(statePoint) << "f_q_reg is added state\n" << readText(r.out + "/patch.tsv");
  EXPECT_EQ(std::vector<std::string>{"r_q_reg"}, failingOf(r, "clock", "different"));
  EXPECT_EQ(std::vector<std::string>{"f_q_reg"}, failingOf(r, "state", "added"));
  EXPECT_EQ(1, r.patch.count("state"));
  expectProve(caseDir("s3_gated_clock") + "/revised.v", caseDir("s3_gated_clock") + "/export/current.v", false,
              r.current.top, r.work);
}

// TIMING OF A GIVEN CHANGE LIST
namespace {

struct TimeResult {
  std::string work;
  std::string exportDir;
  std::string out;
  ToolRun run;
  Table predicted;
};

void runTime(const std::string& caseName, const std::string& changes, TimeResult& r) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingEngine());
  r.work = freshDir(testName());
  r.exportDir = prepareExport(caseName, r.work);
  r.out = r.work + "/time";
  fs::create_directories(r.out);
  r.run = engine({"time", "-export", r.exportDir, "-changes", caseDir(caseName) + "/" + changes, "-out", r.out},
                 r.work);
  ASSERT_EQ(0, r.run.code) << r.run.describe();
  checkPredictedRows(r.out + "/predicted.tsv", r.exportDir, r.predicted);
}

// The launching clock and exception of a predicted row, "" when unknown.
std::string groupOf(const TimeResult& r, size_t row, std::string* exception = nullptr) {
  std::string clock, edge, label;
  if (!resolveGroup(r.exportDir, r.predicted.at(row, "mode"), r.predicted.at(row, "corner"),
                    r.predicted.at(row, "group"), clock, edge, label))
    return "";
  if (exception) *exception = label;
  return clock;
}

// OpenSTA on the netlist that the change list leaves, with the wires of the
// case generator, worst slack by endpoint, launching clock, exception and check.
void staOnEdited(const std::string& caseName, const std::string& changes, const std::string& places,
                 const std::string& work, std::map<std::string, Table>& slacks) {
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingSta());
  Netlist current, edited;
  ChangeSummary summary;
  std::vector<Change> list;
  ASSERT_EQ("", readNetlist(caseDir(caseName) + "/export/current.v", current));
  ASSERT_EQ("", readChangeList(caseDir(caseName) + "/" + changes, list));
  ASSERT_EQ("", applyChangeList(current, list, edited, summary));
  const std::string netlist = work + "/edited.v";
  writeText(netlist, edited.write());

  ToolRun wires = run({tools().openroad, "-no_init", "-no_splash", "-exit", tools().cases + "/write_export.tcl"}, work,
                      600,
                      {{"PK_CASE", caseDir(caseName)},
                       {"PK_OUT", work + "/edited"},
                       {"PK_NETLIST", netlist},
                       {"PK_PLACE_EXTRA", caseDir(caseName) + "/" + places},
                       {"PK_WIRES_ONLY", "1"},
                       {"FLOW_HOME", tools().flowHome}});
  ASSERT_EQ(0, wires.code) << wires.describe();
  for (const std::string corner : {"slow", "fast"}) {
    const std::string file = work + "/edited/slacks_" + corner + ".tsv";
    ToolRun sta = run({tools().sta, "-no_init", "-no_splash", "-exit", tools().unitDir + "/tcl/sta_slacks.tcl"}, work,
                      300,
                      {{"PK_TABLES", tools().cases + "/timing_tables.tcl"},
                       {"PK_LIB", liberty(corner)},
                       {"PK_NETLIST", netlist},
                       {"PK_TOP", current.top},
                       {"PK_SPEF", work + "/edited/" + corner + ".spef"},
                       {"PK_SDC", caseDir(caseName) + "/func.sdc"},
                       {"PK_OUT", file}});
    ASSERT_EQ(0, sta.code) << sta.describe();
    ASSERT_EQ("", readTable(file, {"pin", "clock", "edge", "exception", "check", "slack"}, slacks[corner]));
  }
}

bool setupLike(const std::string& check) { return check == "setup" || check == "output" || check == "recovery"; }

// Every predicted row within its own margin of OpenSTA, plus a picosecond
// for the rounding of both.
void expectWithinMargin(const TimeResult& r, const std::map<std::string, Table>& slacks) {
  for (size_t i = 0; i < r.predicted.rows.size(); ++i) {
    const std::string where = "predicted.tsv:" + std::to_string(r.predicted.lines[i]) + " ";
    std::string exception;
    std::string clock = groupOf(r, i, &exception);
    ASSERT_FALSE(clock.empty()) << where << "unknown group " << r.predicted.at(i, "group");
    const Table& sta = slacks.at(r.predicted.at(i, "corner"));
    bool found = false;
    for (size_t j = 0; j < sta.rows.size(); ++j) {
      if (sta.at(j, "pin") != r.predicted.at(i, "endpoint") || sta.at(j, "clock") != clock ||
          sta.at(j, "exception") != exception || setupLike(sta.at(j, "check")) != setupLike(r.predicted.at(i, "check")))
        continue;
      found = true;
      double predicted = number(r.predicted.at(i, "predicted")), margin = number(r.predicted.at(i, "margin"));
      EXPECT_NEAR(number(sta.at(j, "slack")), predicted, margin + 0.001)
          << where << r.predicted.at(i, "endpoint") << " " << r.predicted.at(i, "check") << " "
          << r.predicted.at(i, "corner") << " " << clock << " " << exception;
    }
    EXPECT_TRUE(found) << where << "OpenSTA has no such slack";
  }
}

// Setup rows of one endpoint and launching clock without exception, per corner.
void expectDelayedGroup(const TimeResult& r, const std::string& endpoint, const std::string& clock) {
  for (const std::string corner : {"slow", "fast"}) {
    bool seen = false;
    for (size_t i = 0; i < r.predicted.rows.size(); ++i) {
      std::string exception;
      if (r.predicted.at(i, "endpoint") != endpoint || r.predicted.at(i, "corner") != corner ||
          r.predicted.at(i, "check") != "setup" || groupOf(r, i, &exception) != clock || exception != "-")
        continue;
      seen = true;
      EXPECT_LT(number(r.predicted.at(i, "delta")), -0.1) << "predicted.tsv:" << r.predicted.lines[i];
    }
    EXPECT_TRUE(seen) << "no setup row at " << endpoint << " for the group of " << clock << ", " << corner;
  }
}

}  // namespace

// R9: the delay added to the egress path shows at the endpoint although the
// register-bus path arrives later
TEST(Time, R9TwoClocksAgainstSta) {
  TimeResult r;
  runTime("r9_two_clocks", "changes_delay.tcl", r);
  if (HasFatalFailure()) return;
  expectDelayedGroup(r, "y_q_reg/D", "eg_clk");
  std::map<std::string, Table> slacks;
  staOnEdited("r9_two_clocks", "changes_delay.tcl", "place_delay.tsv", r.work, slacks);
  if (HasFatalFailure()) return;
  expectWithinMargin(r, slacks);
}

// S6: the single-cycle group keeps its own arrival beside the multicycle one
TEST(Time, S6MulticycleGroupAgainstSta) {
  TimeResult r;
  runTime("s6_multicycle_group", "changes_delay.tcl", r);
  if (HasFatalFailure()) return;
  expectDelayedGroup(r, "y_q_reg/D", "clk");
  std::map<std::string, Table> slacks;
  staOnEdited("s6_multicycle_group", "changes_delay.tcl", "place_delay.tsv", r.work, slacks);
  if (HasFatalFailure()) return;
  expectWithinMargin(r, slacks);
}

// R8: an AND in front of the failing endpoint loses slack, with a margin
TEST(Time, R8FailingEndpointDelta) {
  TimeResult r;
  runTime("r8_failing_endpoint", "changes_and.tcl", r);
  if (HasFatalFailure()) return;
  bool seen = false;
  for (size_t i = 0; i < r.predicted.rows.size(); ++i) {
    if (r.predicted.at(i, "endpoint") != "e_q_reg/D" || r.predicted.at(i, "corner") != "slow" ||
        r.predicted.at(i, "check") != "setup")
      continue;
    seen = true;
    EXPECT_NEAR(-0.0401, number(r.predicted.at(i, "reference")), 0.0006) << "predicted.tsv:" << r.predicted.lines[i];
    EXPECT_LT(number(r.predicted.at(i, "delta")), -0.05) << "predicted.tsv:" << r.predicted.lines[i];
    EXPECT_GE(number(r.predicted.at(i, "margin")), 0.005 - 0.0005)
        << "a new cell (3 ps) and a new wire (2 ps) at least: predicted.tsv:" << r.predicted.lines[i];
  }
  EXPECT_TRUE(seen) << "no slow setup row for e_q_reg/D";
}

// LATE FRONTIER NETS
namespace {

// Late arrival at a net's driver on its row of least slack over every
// corner, as the specification reads an arrival for opening a gate.
double leastSlackArrival(const std::string& exportDir, const std::string& driverPin) {
  double least = INFINITY, arrival = NAN;
  for (const std::string corner : {"slow", "fast"}) {
    Table timing;
    EXPECT_EQ("", readAnyTable(exportDir + "/timing_func_" + corner + ".tsv", timing));
    for (size_t i = 0; i < timing.rows.size(); ++i) {
      if (timing.at(i, "pin") != driverPin || timing.at(i, "minmax") != "max") continue;
      double slack = number(timing.at(i, "slack"));
      if (!std::isnan(slack) && slack < least) {
        least = slack;
        arrival = number(timing.at(i, "arrival"));
      }
    }
  }
  return arrival;
}

// Slow setup slack of an endpoint less its margin, after a hand-written
// change list, from penknife-engine time in its own folder.
double slowSetupBound(const std::string& caseName, const std::string& changes, const std::string& endpoint) {
  const std::string work = freshDir(testName() + "." + changes.substr(0, changes.rfind('.')));
  const std::string exportDir = prepareExport(caseName, work);
  const std::string out = work + "/time";
  fs::create_directories(out);
  ToolRun result = engine({"time", "-export", exportDir, "-changes", caseDir(caseName) + "/" + changes, "-out", out},
                          work);
  EXPECT_EQ(0, result.code) << result.describe();
  Table predicted;
  checkPredictedRows(out + "/predicted.tsv", exportDir, predicted);
  double bound = NAN;
  for (size_t i = 0; i < predicted.rows.size(); ++i)
    if (predicted.at(i, "endpoint") == endpoint && predicted.at(i, "corner") == "slow" &&
        predicted.at(i, "check") == "setup")
      bound = number(predicted.at(i, "predicted")) - number(predicted.at(i, "margin"));
  EXPECT_FALSE(std::isnan(bound)) << "no slow setup row for " << endpoint << " after " << changes;
  return bound;
}

std::set<std::string> patchCellsOf(const PlanResult& r) {
  std::set<std::string> cells = r.changeSummary.created;
  cells.insert(r.changeSummary.usedSpares.begin(), r.changeSummary.usedSpares.end());
  return cells;
}

// Input nets of a patch cell in the patched netlist
std::set<std::string> inputsOf(const PlanResult& r, const std::string& cell) {
  std::set<std::string> nets;
  const Instance& inst = r.patched.instances.at(cell);
  for (const auto& [pin, net] : inst.pins) {
    const auto& directions = library().at(inst.cell).direction;
    auto direction = directions.find(pin);
    if (direction != directions.end() && direction->second == "input") nets.insert(net);
  }
  return nets;
}

void expectProofEqual(const PlanResult& r) {
  const std::string report = readText(r.out + "/report.txt");
  const auto proof = report.find("\nPROOF\n");
  ASSERT_NE(std::string::npos, proof) << "report.txt has no PROOF section";
  EXPECT_NE(std::string::npos, report.find("patched netlist against the revised one: equal", proof))
      << report.substr(proof);
}

}  // namespace

// The logic stage names a copy of sel behind two hold buffers, from which the
// patch misses setup; the root copy sel meets
TEST(Plan, LateCopyTriedOnViolation) {
  const std::string name = "late_frontier_copy";
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingEngine());
  for (const std::string changes : {"changes_sel_h0.tcl", "changes_sel_late.tcl"}) {
    double bound = slowSetupBound(name, changes, "x_q_reg/D");
    EXPECT_LT(bound, 0.0) << "the and2 reading the copy in " << changes << " must miss slow setup at x_q_reg/D";
  }

  PlanResult r;
  runPlan(name, r);
  if (HasFatalFailure()) return;
  std::string named;
  for (const auto* input : r.patch.of("input"))
    if (input->fields.size() > 1 && input->fields[1].rfind("sel", 0) == 0) named = input->fields[1];
  ASSERT_TRUE(named == "sel_h0" || named == "sel_late")
      << "the logic stage names " << named << ", so the case does not reach the copy rule\n" << describe(r);
  ASSERT_EQ(0, r.run.code) << describe(r);

  // Patch cell inputs
  std::set<std::string> read;
  for (const auto& cell : patchCellsOf(r))
    for (const auto& net : inputsOf(r, cell)) read.insert(net);
  EXPECT_TRUE(read.count("sel")) << "the patch must read the early copy sel\n" << describe(r);
  EXPECT_FALSE(read.count("sel_h0")) << describe(r);
  EXPECT_FALSE(read.count("sel_late")) << describe(r);
  EXPECT_TRUE(read.count("d_in")) << describe(r);

  expectProofEqual(r);
  EXPECT_EQ("0", r.summary["unmapped"]);
  EXPECT_FALSE(predictedRows(r, "x_q_reg/D", "setup").empty()) << "no predicted setup row for x_q_reg/D";
  expectFeasible(r);
}

// Every copy of par is late because the xor2 driving it carries a long net,
// while its inputs a and b are early. The second plan reads a and b through
// a copy of the xor2. With under 0.5 ns between the inputs and par, the gate
// stays closed although the copy would meet.
TEST(Plan, LateFrontierOpenedThroughGate) {
  const std::string name = "late_frontier_gate";
  const std::string small = "late_frontier_gate_small_gain";
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingEngine());

  // Opening condition from the export tables
  for (const std::string& caseName : {name, small}) {
    SCOPED_TRACE(caseName);
    const std::string exportDir = caseDir(caseName) + "/export";
    double a = leastSlackArrival(exportDir, "a_q_reg/Q"), b = leastSlackArrival(exportDir, "b_q_reg/Q");
    double par = leastSlackArrival(exportDir, "u_par/X");
    double later = std::min(leastSlackArrival(exportDir, "u_hold_0/X"), leastSlackArrival(exportDir, "u_hold_1/X"));
    EXPECT_GT(later, par) << "par must be the earliest copy";
    if (caseName == name) EXPECT_GE(par - std::max(a, b), 0.5) << "par arrives less than 0.5 ns after a and b";
    else EXPECT_LT(par - std::max(a, b), 0.5) << "par arrives 0.5 ns or more after a and b";
  }

  // The earliest copy misses, so the first plan leaves x_q_reg/D unmapped
  EXPECT_LT(slowSetupBound(name, "changes_par.tcl", "x_q_reg/D"), 0.0)
      << "the and2 reading par must miss slow setup at x_q_reg/D";

  PlanResult r;
  runPlan(name, r);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);

  // A copy of u_par over a and b
  std::string copy;
  std::set<std::string> read;
  for (const auto& cell : patchCellsOf(r)) {
    auto inputs = inputsOf(r, cell);
    read.insert(inputs.begin(), inputs.end());
    if (inputs == std::set<std::string>{"a", "b"}) copy = cell;
  }
  ASSERT_FALSE(copy.empty()) << "no patch cell reads a and b\n" << describe(r);
  EXPECT_EQ(0u, r.patched.instances.at(copy).cell.rfind("sg13g2_xor2_", 0))
      << copy << " is " << r.patched.instances.at(copy).cell << ", not a copy of u_par\n" << describe(r);
  for (const std::string late : {"par", "par_h0", "par_late"})
    EXPECT_FALSE(read.count(late)) << "the patch reads the late net " << late << "\n" << describe(r);
  EXPECT_TRUE(read.count("d_in")) << describe(r);
  expectProofEqual(r);
  EXPECT_EQ("0", r.summary["unmapped"]);
  expectFeasible(r);

  // Small gain: the copy of u_par would meet, but the gate is not opened
  EXPECT_LT(slowSetupBound(small, "changes_par.tcl", "x_q_reg/D"), 0.0)
      << "the and2 reading par must miss slow setup at x_q_reg/D";
  EXPECT_GE(slowSetupBound(small, "changes_opened.tcl", "x_q_reg/D"), 0.0)
      << "the copy of u_par over a and b must meet slow setup at x_q_reg/D";
  PlanResult closed;
  runPlan(small, closed, "revised.v", {"-allow_partial"});
  if (HasFatalFailure()) return;
  EXPECT_EQ(3, closed.run.code) << describe(closed);
  expectOnlyReason(closed, "TIMING");
  expectFeasible(closed);
}

// A register that the revision drops is removed with the change list, and its
// checks are gone from predicted.tsv although the patch loads the net at its D
TEST(Plan, RemovedCellHasNoPredictedRow) {
  PlanResult r;
  runPlan("removed_register", r);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);
  ASSERT_TRUE(r.changeSummary.removed.count("r_q_reg")) << "the change list keeps r_q_reg\n" << describe(r);
  EXPECT_FALSE(r.patched.instances.count("r_q_reg"));

  for (size_t i = 0; i < r.predicted.rows.size(); ++i)
    EXPECT_NE(0u, r.predicted.at(i, "endpoint").rfind("r_q_reg/", 0))
        << "predicted.tsv:" << r.predicted.lines[i] << ": a check of the removed r_q_reg";
  EXPECT_FALSE(predictedRows(r, "y_q_reg/D", "setup").empty()) << "no predicted setup row for y_q_reg/D";

  expectProofEqual(r);
  EXPECT_EQ("0", r.summary["unmapped"]);
  expectFeasible(r);
}

// CASE INPUTS
// The committed export tables and SPEF files are what the case generator
// writes today, so they are OpenSTA's own figures for each case.
TEST(Cases, ExportTablesMatchGenerator) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  const std::string work = freshDir(testName());
  for (const std::string name : {"r5_spare_flop", "r7_full_leaf", "r8_new_endpoint", "r8_failing_endpoint",
                                 "r8_hold_in_margin", "r9_two_clocks", "r12_hold_fix", "s3_gated_clock",
                                 "s5_inside_margin", "s6_multicycle_group", "frontier_copy_below_buffer",
                                 "late_frontier_copy", "late_frontier_gate", "late_frontier_gate_small_gain",
                                 "removed_register"}) {
    SCOPED_TRACE(name);
    const std::string out = work + "/" + name;
    ToolRun result = run({tools().openroad, "-no_init", "-no_splash", "-exit", tools().cases + "/write_export.tcl"},
                         work, 600, {{"PK_CASE", caseDir(name)}, {"PK_OUT", out}, {"FLOW_HOME", tools().flowHome}});
    ASSERT_EQ(0, result.code) << result.describe();
    std::vector<std::string> files{"slow.spef", "fast.spef"};
    for (const auto& file : listDir(out + "/export")) files.push_back("export/" + file);
    EXPECT_EQ(18u, files.size()) << "one mode, two corners";
    for (const auto& file : files)
      EXPECT_EQ(readText(caseDir(name) + "/" + file), readText(out + "/" + file)) << name << "/" << file << " is stale";
  }
}
