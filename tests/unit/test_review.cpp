#include <cmath>
#include <filesystem>
#include <sstream>
#include <tuple>

#include "checks.h"

namespace fs = std::filesystem;
using namespace pk;

namespace {

const std::vector<std::string> kPredictedHeader{"mode",      "corner", "endpoint", "check",     "group",
                                                "reference", "delta",  "margin",   "predicted", "new"};

// Both figures are printed to a tenth of a picosecond, so one picosecond
// covers their rounding.
constexpr double kRounding = 0.001;

double number(const std::string& text) {
  double value = NAN;
  parseNumber(text, value);
  return value;
}

std::string kindOf(const std::string& check) {
  if (check == "setup" || check == "recovery" || check == "output") return "setup";
  if (check == "hold" || check == "removal") return "hold";
  return "";
}

// GROUPS AND SLACKS
struct GroupKey {
  std::string clock, edge, exception;
  bool operator<(const GroupKey& other) const {
    return std::tie(clock, edge, exception) < std::tie(other.clock, other.edge, other.exception);
  }
};

std::map<std::string, GroupKey> readGroups(const std::string& exportDir, const std::string& corner) {
  Table groups;
  std::map<std::string, GroupKey> found;
  EXPECT_EQ("", readTable(exportDir + "/groups_func_" + corner + ".tsv", {"group", "clock", "edge", "exception"},
                          groups));
  for (size_t i = 0; i < groups.rows.size(); ++i)
    found[groups.at(i, "group")] = {groups.at(i, "clock"), groups.at(i, "edge"), groups.at(i, "exception")};
  return found;
}

// Endpoint, group and kind of check (setup or hold), as both tables can name them.
using SlackKey = std::tuple<std::string, GroupKey, std::string>;

std::string describeKey(const SlackKey& key) {
  const auto& [pin, group, kind] = key;
  return pin + " " + kind + " (" + group.clock + " " + group.edge + " " + group.exception + ")";
}

// Worst reference slack by endpoint, group and kind, from the export.
std::map<SlackKey, double> referenceSlacks(const std::string& exportDir, const std::string& corner) {
  Table endpoints;
  std::map<SlackKey, double> worst;
  EXPECT_EQ("", readTable(exportDir + "/endpoints_func_" + corner + ".tsv",
                          {"pin", "group", "rf", "check", "clock", "required", "slack"}, endpoints));
  auto groups = readGroups(exportDir, corner);
  for (size_t i = 0; i < endpoints.rows.size(); ++i) {
    SlackKey key{endpoints.at(i, "pin"), groups[endpoints.at(i, "group")], kindOf(endpoints.at(i, "check"))};
    double slack = number(endpoints.at(i, "slack"));
    worst[key] = worst.count(key) ? std::min(worst[key], slack) : slack;
  }
  return worst;
}

// TIMING OF A GIVEN CHANGE LIST
struct TimeRun {
  std::string work;
  std::string exportDir;
  std::string out;
  ToolRun run;
  Table predicted;
  std::map<std::string, std::map<SlackKey, double>> sta;  // corner -> OpenSTA on the edited netlist
};

void runTime(const std::string& caseName, const std::string& changes, TimeRun& r) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingEngine());
  r.work = freshDir(testName());
  r.exportDir = prepareExport(caseName, r.work);
  r.out = r.work + "/time";
  fs::create_directories(r.out);
  r.run = engine({"time", "-export", r.exportDir, "-changes", caseDir(caseName) + "/" + changes, "-out", r.out},
                 r.work);
  ASSERT_EQ(0, r.run.code) << r.run.describe();
  ASSERT_EQ("", readTable(r.out + "/predicted.tsv", kPredictedHeader, r.predicted));
}

// OpenSTA on the netlist that the change list leaves, with the wires of the
// case generator. Places names the new cells' locations, empty when none.
void staOnEdited(const std::string& caseName, const std::string& changes, const std::string& places, TimeRun& r) {
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingSta());
  Netlist current, edited;
  ChangeSummary summary;
  std::vector<Change> list;
  ASSERT_EQ("", readNetlist(caseDir(caseName) + "/export/current.v", current));
  ASSERT_EQ("", readChangeList(caseDir(caseName) + "/" + changes, list));
  ASSERT_EQ("", applyChangeList(current, list, edited, summary));
  const std::string netlist = r.work + "/edited.v";
  writeText(netlist, edited.write());

  std::map<std::string, std::string> env{{"PK_CASE", caseDir(caseName)},
                                         {"PK_OUT", r.work + "/edited"},
                                         {"PK_NETLIST", netlist},
                                         {"PK_WIRES_ONLY", "1"},
                                         {"FLOW_HOME", tools().flowHome}};
  if (!places.empty()) env["PK_PLACE_EXTRA"] = caseDir(caseName) + "/" + places;
  ToolRun wires =
      run({tools().openroad, "-no_init", "-no_splash", "-exit", tools().cases + "/write_export.tcl"}, r.work, 600, env);
  ASSERT_EQ(0, wires.code) << wires.describe();

  for (const std::string corner : {"slow", "fast"}) {
    const std::string file = r.work + "/edited/slacks_" + corner + ".tsv";
    ToolRun sta = run({tools().sta, "-no_init", "-no_splash", "-exit", tools().unitDir + "/tcl/sta_slacks.tcl"},
                      r.work, 300,
                      {{"PK_TABLES", tools().cases + "/timing_tables.tcl"},
                       {"PK_LIB", liberty(corner)},
                       {"PK_NETLIST", netlist},
                       {"PK_TOP", current.top},
                       {"PK_SPEF", r.work + "/edited/" + corner + ".spef"},
                       {"PK_SDC", caseDir(caseName) + "/func.sdc"},
                       {"PK_OUT", file}});
    ASSERT_EQ(0, sta.code) << sta.describe();
    Table slacks;
    ASSERT_EQ("", readTable(file, {"pin", "clock", "edge", "exception", "check", "slack"}, slacks));
    ASSERT_FALSE(slacks.rows.empty()) << file << " holds no slack";
    for (size_t i = 0; i < slacks.rows.size(); ++i) {
      SlackKey key{slacks.at(i, "pin"), {slacks.at(i, "clock"), slacks.at(i, "edge"), slacks.at(i, "exception")},
                   kindOf(slacks.at(i, "check"))};
      double slack = number(slacks.at(i, "slack"));
      auto& map = r.sta[corner];
      map[key] = map.count(key) ? std::min(map[key], slack) : slack;
    }
  }
}

SlackKey predictedKey(const TimeRun& r, size_t row) {
  auto groups = readGroups(r.exportDir, r.predicted.at(row, "corner"));
  const std::string& group = r.predicted.at(row, "group");
  EXPECT_TRUE(groups.count(group)) << "predicted.tsv:" << r.predicted.lines[row] << ": unknown group " << group;
  return {r.predicted.at(row, "endpoint"), groups[group], kindOf(r.predicted.at(row, "check"))};
}

// The signed-off slack of every predicted row is at least the prediction
// less its margin, which is what the error bounds promise.
void expectNoOptimism(const TimeRun& r) {
  for (size_t i = 0; i < r.predicted.rows.size(); ++i) {
    const std::string corner = r.predicted.at(i, "corner");
    SlackKey key = predictedKey(r, i);
    const std::string where = "predicted.tsv:" + std::to_string(r.predicted.lines[i]) + " " + corner + " " +
                              describeKey(key) + ": ";
    auto found = r.sta.at(corner).find(key);
    if (found == r.sta.at(corner).end()) {
      ADD_FAILURE() << where << "OpenSTA has no such slack on the edited netlist";
      continue;
    }
    double predicted = number(r.predicted.at(i, "predicted")), margin = number(r.predicted.at(i, "margin"));
    ASSERT_FALSE(std::isnan(predicted) || std::isnan(margin)) << where << "unparsed figures";
    EXPECT_LE(predicted - margin, found->second + kRounding)
        << where << "predicted " << predicted << " less margin " << margin << " is above OpenSTA's " << found->second;
  }
}

// An endpoint that predicted.tsv leaves out is claimed unchanged, so OpenSTA
// must show it no worse than the reference, and a path group that only the
// edit creates must be predicted.
void expectNoUnseenLoss(const TimeRun& r) {
  std::set<std::pair<std::string, SlackKey>> listed;
  for (size_t i = 0; i < r.predicted.rows.size(); ++i) listed.insert({r.predicted.at(i, "corner"), predictedKey(r, i)});
  for (const auto& [corner, slacks] : r.sta) {
    auto reference = referenceSlacks(r.exportDir, corner);
    for (const auto& [key, slack] : slacks) {
      if (listed.count({corner, key})) continue;
      const std::string where = corner + " " + describeKey(key) + ": ";
      auto before = reference.find(key);
      if (before == reference.end()) {
        ADD_FAILURE() << where << "OpenSTA times a path group the reference lacks (slack " << slack
                      << "), and predicted.tsv has no row for it";
        continue;
      }
      EXPECT_GE(slack, before->second - kRounding)
          << where << "OpenSTA's slack falls from " << before->second << " to " << slack
          << ", and predicted.tsv has no row for it";
    }
  }
}

void expectRows(const TimeRun& r, const std::string& endpoint) {
  for (const std::string corner : {"slow", "fast"})
    for (const std::string kind : {"setup", "hold"}) {
      bool seen = false;
      for (size_t i = 0; i < r.predicted.rows.size(); ++i)
        seen = seen || (r.predicted.at(i, "endpoint") == endpoint && r.predicted.at(i, "corner") == corner &&
                        kindOf(r.predicted.at(i, "check")) == kind);
      EXPECT_TRUE(seen) << "predicted.tsv has no " << kind << " row for " << endpoint << " at the " << corner
                        << " corner\n" << readText(r.out + "/predicted.tsv");
    }
}

// PLAN WITHOUT THE COMMON CHECKS
// For runs that are expected to leave changes unmapped, so that the reasons
// and files can be checked on their own.
struct PlanRun {
  std::string work;
  std::string out;
  ToolRun run;
};

void runPlanOnly(const std::string& caseName, const std::string& revised, const std::vector<std::string>& options,
                 const std::string& folder, PlanRun& r) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingEngine());
  r.work = freshDir(testName() + "." + folder);
  const std::string exportDir = prepareExport(caseName, r.work);
  r.out = r.work + "/plan";
  fs::create_directories(r.out);
  std::vector<std::string> args{"plan", "-export", exportDir, "-revised", caseDir(caseName) + "/" + revised,
                                "-out", r.out};
  args.insert(args.end(), options.begin(), options.end());
  r.run = engine(args, r.work);
}

std::string describe(const PlanResult& r) {
  return "plan output in " + r.out + "\n" + readText(r.out + "/changes.tcl") + readText(r.out + "/unmapped.tsv");
}

std::set<std::string> reasonSet(const PlanResult& r) {
  auto reasons = unmappedReasons(r);
  return {reasons.begin(), reasons.end()};
}

// Cells that drove a load in the current netlist and drive none in the
// patched one. Tie cells are left out, since a used spare may take the last
// load of its tie.
std::vector<std::string> deadCells(const Netlist& current, const Netlist& patched) {
  auto currentSinks = current.sinks();
  auto patchedSinks = patched.sinks();
  auto loaded = [](const std::map<std::string, std::vector<std::string>>& sinks, const Instance& inst) {
    for (const auto& pin : library().at(inst.cell).outputs()) {
      auto net = inst.pins.find(pin);
      if (net != inst.pins.end() && !net->second.empty() && sinks.count(net->second)) return true;
    }
    return false;
  };
  std::vector<std::string> dead;
  for (const auto& [name, inst] : patched.instances) {
    if (!library().count(inst.cell) || library().at(inst.cell).tie) continue;
    auto before = current.instances.find(name);
    if (before != current.instances.end() && !loaded(currentSinks, before->second)) continue;
    if (!loaded(patchedSinks, inst)) dead.push_back(name);
  }
  return dead;
}

}  // namespace

// T1: a tap on the far branch slows the path that sets the slack, although
// the latest arrival of the group comes from the near branch
TEST(Time, T1CrprSideBranchAgainstSta) {
  TimeRun r;
  runTime("t1_crpr_side_branch", "changes_tap.tcl", r);
  if (HasFatalFailure()) return;
  staOnEdited("t1_crpr_side_branch", "changes_tap.tcl", "", r);
  if (HasFatalFailure()) return;

  bool judged = false;
  for (size_t i = 0; i < r.predicted.rows.size(); ++i)
    judged = judged || (r.predicted.at(i, "endpoint") == "cap_reg/D" && r.predicted.at(i, "corner") == "slow" &&
                        r.predicted.at(i, "check") == "setup");
  EXPECT_TRUE(judged) << "cap_reg/D setup is not judged at the slow corner\n" << readText(r.out + "/predicted.tsv");
  expectNoOptimism(r);
  expectNoUnseenLoss(r);
}

// T2: the single-cycle group that the AND brings to y_q_reg/D is judged
// against its own required time, not the multicycle one
TEST(Time, T2NewGroupRequiredAgainstSta) {
  TimeRun r;
  runTime("t2_new_group_required", "changes_and.tcl", r);
  if (HasFatalFailure()) return;
  staOnEdited("t2_new_group_required", "changes_and.tcl", "", r);
  if (HasFatalFailure()) return;

  for (const std::string corner : {"slow", "fast"}) {
    bool seen = false;
    for (size_t i = 0; i < r.predicted.rows.size(); ++i) {
      if (r.predicted.at(i, "corner") != corner || r.predicted.at(i, "endpoint") != "y_q_reg/D" ||
          r.predicted.at(i, "check") != "setup")
        continue;
      auto [pin, group, kind] = predictedKey(r, i);
      seen = seen || (group.clock == "clk" && group.exception == "-");
    }
    EXPECT_TRUE(seen) << "no setup row for the single-cycle group of y_q_reg/D at the " << corner << " corner";
  }
  expectNoOptimism(r);
  expectNoUnseenLoss(r);
}

// T2: no placement of the AND meets single-cycle setup at the slow corner
TEST(Plan, T2NewGroupInfeasible) {
  PlanResult r;
  runPlan("t2_new_group_required", r, "revised.v", {"-allow_partial"});
  if (HasFatalFailure()) return;
  EXPECT_EQ(3, r.run.code) << describe(r);
  EXPECT_EQ(std::set<std::string>{"TIMING"}, reasonSet(r)) << describe(r);
  EXPECT_EQ("m", r.patched.instances.at("y_q_reg").pins.at("D")) << "the infeasible fix was written\n" << describe(r);
}

// T3: a register moved to a later clock leaf has its own checks judged
TEST(Time, T3ClockPinMoveAgainstSta) {
  TimeRun r;
  runTime("t3_clock_pin_move", "changes_move.tcl", r);
  if (HasFatalFailure()) return;
  staOnEdited("t3_clock_pin_move", "changes_move.tcl", "", r);
  if (HasFatalFailure()) return;

  expectRows(r, "mv_reg/D");
  expectNoOptimism(r);
  expectNoUnseenLoss(r);
}

// T4: a register moved between clock gates is a single clock-pin move
TEST(Plan, T4GatePairing) {
  PlanResult r;
  runPlan("t4_gate_pairing", r);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);

  EXPECT_EQ("gclk_b", r.patched.instances.at("r_q_reg").pins.at("CLK")) << describe(r);
  EXPECT_EQ("gclk_a", r.patched.instances.at("k_q_reg").pins.at("CLK")) << describe(r);
  EXPECT_EQ("en_a_q", r.patched.instances.at("u_cg_a").pins.at("GATE")) << describe(r);
  EXPECT_EQ("en_b_q", r.patched.instances.at("u_cg_b").pins.at("GATE")) << describe(r);
  EXPECT_EQ(std::set<std::string>{"r_q_reg"}, r.changeSummary.rewired) << describe(r);
  EXPECT_TRUE(r.changeSummary.created.empty() && r.changeSummary.usedSpares.empty() && r.changeSummary.removed.empty())
      << describe(r);
  expectFeasible(r);
}

// T5: a port net and a single-load net serve as frontier nets, one AND each
TEST(Plan, T5PortFrontier) {
  PlanResult r;
  runPlan("t5_port_frontier", r);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);

  std::set<std::string> logic = r.changeSummary.created;
  logic.insert(r.changeSummary.usedSpares.begin(), r.changeSummary.usedSpares.end());
  EXPECT_EQ(2u, logic.size()) << "one AND for each of the two registers\n" << describe(r);
  for (const auto& name : logic)
    EXPECT_EQ(0u, r.patched.instances.at(name).cell.rfind("sg13g2_and2_", 0)) << name << "\n" << describe(r);
  EXPECT_TRUE(r.changeSummary.removed.empty()) << "the XOR behind m stays\n" << describe(r);
  EXPECT_EQ("sg13g2_xor2_1", r.patched.instances.at("u_m").cell);
  expectFeasible(r);
}

// T6: the comparator left with no load goes, and the gates behind it after it
TEST(Plan, T6DeadChain) {
  PlanResult r;
  runPlan("t6_dead_chain", r);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);
  EXPECT_EQ("yes", r.summary["proved"]);

  auto dead = deadCells(r.current, r.patched);
  EXPECT_TRUE(dead.empty()) << dead.size() << " cells left with no load, first " << (dead.empty() ? "" : dead[0])
                            << "\n" << describe(r);
  expectFeasible(r);
}

// T6: the moved comparator, whatever its fix, leaves no dead logic and exits 0
TEST(Plan, T6MovedComparator) {
  PlanResult r;
  runPlan("t6_dead_chain", r, "revised_moved.v");
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);
  EXPECT_EQ("yes", r.summary["proved"]);

  auto dead = deadCells(r.current, r.patched);
  EXPECT_TRUE(dead.empty()) << dead.size() << " cells left with no load, first " << (dead.empty() ? "" : dead[0])
                            << "\n" << describe(r);
  expectFeasible(r);
}

// T7: a plan that leaves changes unmapped still writes its reasons
TEST(Plan, T7UnmappedStillReports) {
  PlanRun r;
  runPlanOnly("t7_partial_outputs", "revised.v", {}, "strict", r);
  if (HasFatalFailure()) return;
  ASSERT_EQ(3, r.run.code) << r.run.describe();

  for (const char* file : {"report.txt", "unmapped.tsv", "summary.tsv", "predicted.tsv"})
    EXPECT_TRUE(exists(r.out + "/" + file)) << "code 3 and no " << file << " in " << r.out;
  EXPECT_FALSE(exists(r.out + "/changes.tcl")) << "changes.tcl is written only with -allow_partial";
  if (HasFailure()) return;

  Table unmapped, summary, predicted;
  ASSERT_EQ("", readTable(r.out + "/unmapped.tsv", {"point", "kind", "reason", "detail"}, unmapped));
  ASSERT_EQ("", readTable(r.out + "/summary.tsv", {"key", "value"}, summary));
  ASSERT_EQ("", readTable(r.out + "/predicted.tsv", kPredictedHeader, predicted));
  ASSERT_FALSE(unmapped.rows.empty());
  for (size_t i = 0; i < unmapped.rows.size(); ++i)
    EXPECT_EQ("NO_SPARE_FLOP", unmapped.at(i, "reason")) << "unmapped.tsv:" << unmapped.lines[i];
  auto values = keyValues(summary);
  EXPECT_EQ(std::to_string(unmapped.rows.size()), values["unmapped"]) << "summary.tsv unmapped";

  std::string report = readText(r.out + "/report.txt");
  for (const char* section : {"INPUTS", "DIFFERENCE", "PATCH", "MAPPING", "WIRE FIT", "TIMING", "UNMAPPED", "PROOF"}) {
    bool found = false;
    std::istringstream lines(report);
    std::string line;
    while (std::getline(lines, line)) found = found || line.rfind(section, 0) == 0;
    EXPECT_TRUE(found) << "report.txt has no section " << section;
  }
}

// T7: the partial list fixes y_q_reg and leaves every other point as it was
TEST(Plan, T7PartialListKeepsOtherPoints) {
  PlanResult r;
  runPlan("t7_partial_outputs", r, "revised.v", {"-allow_partial"});
  if (HasFatalFailure()) return;
  EXPECT_EQ(3, r.run.code) << describe(r);
  EXPECT_EQ(std::set<std::string>{"NO_SPARE_FLOP"}, reasonSet(r)) << describe(r);
  expectProve(caseDir("t7_partial_outputs") + "/revised_mapped.v", r.work + "/patched.v", true, r.current.top,
              r.work);
}

// T7: an equal final proof reads proved yes
TEST(Plan, T7ProvedYes) {
  PlanResult r;
  runPlan("t7_partial_outputs", r, "revised_mapped.v");
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);
  EXPECT_EQ("yes", r.summary["proved"]);
  expectFeasible(r);
}

// T8: the revision reads a dont_touch net, which takes no new load
TEST(Plan, T8DontTouchFrontier) {
  PlanRun strict;
  runPlanOnly("t8_dont_touch_frontier", "revised.v", {}, "strict", strict);
  if (HasFatalFailure()) return;
  EXPECT_EQ(3, strict.run.code) << strict.run.describe() << readText(strict.out + "/changes.tcl");
  EXPECT_FALSE(exists(strict.out + "/changes.tcl")) << "changes.tcl is written only with -allow_partial";

  PlanResult r;
  runPlan("t8_dont_touch_frontier", r, "revised.v", {"-allow_partial"});
  if (HasFatalFailure()) return;
  EXPECT_EQ(3, r.run.code) << describe(r);
  EXPECT_EQ(std::set<std::string>{"DONT_TOUCH"}, reasonSet(r)) << describe(r);
  for (const auto& [pin, net] : r.changeSummary.connects)
    EXPECT_NE("t_out", net) << pin << " joins the dont_touch net t_out\n" << describe(r);
  EXPECT_EQ(fanout(r.current, "t_out"), fanout(r.patched, "t_out"));
}

// T9: the side input of an AND clock gate is an async point, copied as one gate
TEST(Diff, T9AndGateEnable) {
  DiffResult r;
  runDiff("t9_and_gate_enable", r);
  if (HasFatalFailure()) return;
  const std::string out = "output in " + r.out + "\n" + readText(r.out + "/failing.tsv") + readText(r.out + "/patch.tsv");

  EXPECT_EQ(std::vector<std::string>{"u_cg/B"}, failingOf(r, "async", "different")) << out;
  bool point = false;
  for (const auto* record : pointsOfKind(r.patch, "async")) point = point || mentions(*record, "u_cg/B");
  EXPECT_TRUE(point) << "no async point at u_cg/B\n" << out;

  EXPECT_EQ(0, r.summary.andNodes) << "an async point is copied structurally\n" << out;
  auto gates = r.patch.of("gate");
  ASSERT_EQ(1u, gates.size()) << out;
  EXPECT_EQ(0u, gates[0]->fields[1].rfind("sg13g2_and2_", 0)) << out;
  std::set<std::string> inputs{literalNet(r.patch, gatePin(*gates[0], "A")),
                               literalNet(r.patch, gatePin(*gates[0], "B"))};
  EXPECT_TRUE(inputs.count("en_q")) << out;
  EXPECT_TRUE(inputs.count("m_q") || inputs.count("m_out")) << out;
  bool drive = false;
  for (const auto* record : r.patch.of("drive")) drive = drive || record->fields[0] == "u_cg/B";
  EXPECT_TRUE(drive) << "the copied gate does not drive u_cg/B\n" << out;
  EXPECT_EQ(0, r.patch.count("state")) << out;
  EXPECT_EQ(0, r.patch.count("move")) << out;
  EXPECT_LE(r.summary.estimate(), 2) << out;

  expectProve(caseDir("t9_and_gate_enable") + "/revised.v", caseDir("t9_and_gate_enable") + "/current.v", false,
              r.current.top, r.work);
  expectProve(caseDir("t9_and_gate_enable") + "/revised.v", r.work + "/patched.v", true, r.current.top, r.work);
}

// CASE INPUTS
TEST(Cases, ReviewTablesMatchGenerator) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  const std::string work = freshDir(testName());
  for (const std::string name : {"t1_crpr_side_branch", "t2_new_group_required", "t3_clock_pin_move",
                                 "t4_gate_pairing", "t5_port_frontier", "t6_dead_chain", "t7_partial_outputs",
                                 "t8_dont_touch_frontier"}) {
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
