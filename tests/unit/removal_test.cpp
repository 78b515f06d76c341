#include <algorithm>
#include <cmath>
#include <cstdio>
#include <map>
#include <sstream>
#include <tuple>

#include "checks.h"

using namespace pk;

namespace {

// OpenSTA and the plan print slacks to a tenth of a picosecond, so a move of
// more than a picosecond is a change of timing and not rounding.
constexpr double kRounding = 0.001;

double number(const std::string& text) {
  double value = NAN;
  parseNumber(text, value);
  return value;
}

std::string ns(double value) {
  char text[32];
  std::snprintf(text, sizeof text, "%.4f", value);
  return text;
}

std::string kindOf(const std::string& check) {
  if (check == "setup" || check == "recovery" || check == "output") return "setup";
  if (check == "hold" || check == "removal") return "hold";
  return "";
}

std::string describe(const PlanResult& r) {
  return "plan output in " + r.out + "\n" + readText(r.out + "/changes.tcl") + readText(r.out + "/unmapped.tsv") +
         readText(r.out + "/predicted.tsv");
}

// OPENSTA ON A NETLIST
// Pin, launching clock, edge, exception and kind of check
using SlackKey = std::tuple<std::string, std::string, std::string, std::string, std::string>;
using Scenario = std::pair<std::string, std::string>;  // mode, corner
using Slacks = std::map<Scenario, std::map<SlackKey, double>>;

std::string describeKey(const SlackKey& key) {
  const auto& [pin, clock, edge, exception, kind] = key;
  return pin + " " + kind + " (" + clock + " " + edge + " " + exception + ")";
}

std::vector<std::string> words(const std::string& text) {
  std::istringstream in(text);
  std::vector<std::string> list;
  std::string word;
  while (in >> word) list.push_back(word);
  return list;
}

// Rows of place.tsv for the cells that the change list creates, in the
// orientation of the row that holds each one; the error, or empty once written
std::string createdPlaces(const PlanResult& r, const std::string& path) {
  Table rows;
  const std::string error = readAnyTable(r.exportDir + "/rows.tsv", rows);
  if (!error.empty()) return error;
  std::string text = "instance\tmaster\tx\ty\torient\tstatus\tdont_touch\n";
  for (const auto& change : r.changes) {
    if (change.command != "create_instance") continue;
    const std::string where = "changes.tcl:" + std::to_string(change.line) + ": ";
    auto at = std::find(change.args.begin(), change.args.end(), "-at");
    if (change.args.size() < 2 || at == change.args.end() || at + 1 == change.args.end())
      return where + "create_instance without -at";
    std::string point = *(at + 1);
    for (char& c : point)
      if (c == '{' || c == '}') c = ' ';
    auto xy = words(point);
    std::string orient;
    for (size_t i = 0; xy.size() == 2 && i < rows.rows.size(); ++i)
      if (std::fabs(number(rows.at(i, "y")) - number(xy[1])) < 1e-6) orient = rows.at(i, "orient");
    if (orient.empty()) return where + change.args[0] + " lies on no row";
    text += change.args[0] + "\t" + change.args[1] + "\t" + xy[0] + "\t" + xy[1] + "\t" + orient + "\tplaced\t0\n";
  }
  writeText(path, text);
  return "";
}

// Worst slack by endpoint, group and kind of check at every mode and corner of
// the export, from OpenSTA with the case's own Liberty and SDC and the
// generator's wires for this netlist
void staSlacks(const std::string& caseName, const PlanResult& r, const Netlist& netlist, const std::string& label,
               Slacks& slacks) {
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingSta());
  Table design;
  ASSERT_EQ("", readAnyTable(r.exportDir + "/design.tsv", design));
  auto settings = keyValues(design);
  const auto modes = words(settings["modes"]), corners = words(settings["corners"]);
  ASSERT_FALSE(modes.empty() || corners.empty()) << r.exportDir << "/design.tsv names no mode or corner";

  const std::string folder = r.work + "/" + label;
  const std::string verilog = folder + ".v", places = folder + "_place.tsv";
  writeText(verilog, netlist.write());
  ASSERT_EQ("", createdPlaces(r, places));
  ToolRun wires =
      run({tools().openroad, "-no_init", "-no_splash", "-exit", tools().cases + "/write_export.tcl"}, r.work, 600,
          {{"PK_CASE", caseDir(caseName)},
           {"PK_OUT", folder},
           {"PK_NETLIST", verilog},
           {"PK_PLACE_EXTRA", places},
           {"PK_WIRES_ONLY", "1"},
           {"FLOW_HOME", tools().flowHome}});
  ASSERT_EQ(0, wires.code) << wires.describe();

  for (const auto& mode : modes)
    for (const auto& corner : corners) {
      const std::string library = settings["lib." + corner], sdc = settings["sdc." + mode];
      const std::string spef = folder + "/" + corner + ".spef", file = folder + "/slacks_" + mode + "_" + corner + ".tsv";
      ASSERT_TRUE(exists(library)) << "lib." << corner << " of design.tsv: " << library;
      ASSERT_TRUE(exists(sdc)) << "sdc." << mode << " of design.tsv: " << sdc;
      ASSERT_TRUE(exists(spef)) << "the generator wrote no wires for " << corner;
      ToolRun sta = run({tools().sta, "-no_init", "-no_splash", "-exit", tools().unitDir + "/tcl/sta_slacks.tcl"},
                        r.work, 300,
                        {{"PK_TABLES", tools().cases + "/timing_tables.tcl"},
                         {"PK_LIB", library},
                         {"PK_NETLIST", verilog},
                         {"PK_TOP", netlist.top},
                         {"PK_SPEF", spef},
                         {"PK_SDC", sdc},
                         {"PK_OUT", file}});
      ASSERT_EQ(0, sta.code) << sta.describe();
      Table table;
      ASSERT_EQ("", readTable(file, {"pin", "clock", "edge", "exception", "check", "slack"}, table));
      ASSERT_FALSE(table.rows.empty()) << file << " holds no slack";
      auto& worst = slacks[{mode, corner}];
      for (size_t i = 0; i < table.rows.size(); ++i) {
        SlackKey key{table.at(i, "pin"), table.at(i, "clock"), table.at(i, "edge"), table.at(i, "exception"),
                     kindOf(table.at(i, "check"))};
        const double slack = number(table.at(i, "slack"));
        ASSERT_FALSE(std::isnan(slack)) << file << ":" << table.lines[i] << ": unparsed slack";
        worst[key] = worst.count(key) ? std::min(worst[key], slack) : slack;
      }
    }
}

// The start and the netlist that the plan's change list leaves
void staBeforeAndAfter(const std::string& caseName, const PlanResult& r, Slacks& before, Slacks& after) {
  staSlacks(caseName, r, r.current, "start", before);
  if (::testing::Test::HasFatalFailure()) return;
  staSlacks(caseName, r, r.patched, "edited", after);
}

// Every check that met in the start still meets, cells that the change list
// removes aside (Feasibility)
void expectNoNewFailure(const PlanResult& r, const Slacks& before, const Slacks& after) {
  for (const auto& [scenario, slacks] : before)
    for (const auto& [key, slack] : slacks) {
      if (slack < 0) continue;
      const std::string& pin = std::get<0>(key);
      const std::string instance = pin.substr(0, pin.rfind('/'));
      if (pin.find('/') != std::string::npos && !r.patched.instances.count(instance)) continue;
      const std::string where = scenario.first + " " + scenario.second + " " + describeKey(key) + ": ";
      auto found = after.at(scenario).find(key);
      if (found == after.at(scenario).end()) {
        ADD_FAILURE() << where << "OpenSTA no longer times this check on the edited netlist";
        continue;
      }
      EXPECT_GE(found->second, 0.0) << where << "met with " << ns(slack) << " ns in the start, " << ns(found->second)
                                    << " ns after the change list\n"
                                    << describe(r);
    }
}

// Slack of one pin and kind of check, worst over groups, in one scenario
double worstOf(const Slacks& slacks, const Scenario& scenario, const std::string& pin, const std::string& kind) {
  double worst = NAN;
  if (!slacks.count(scenario)) return worst;
  for (const auto& [key, slack] : slacks.at(scenario))
    if (std::get<0>(key) == pin && std::get<4>(key) == kind) worst = std::isnan(worst) ? slack : std::min(worst, slack);
  return worst;
}

// Where OpenSTA sees a check move, predicted.tsv must have its rows, and no
// row may promise more than OpenSTA gives (prediction less margin at most the
// signed-off slack, Error bounds)
void expectPredictedWhereMoved(const PlanResult& r, const Slacks& before, const Slacks& after, const std::string& pin,
                               const std::string& kind, const Scenario& scenario) {
  const double start = worstOf(before, scenario, pin, kind), edited = worstOf(after, scenario, pin, kind);
  ASSERT_FALSE(std::isnan(start) || std::isnan(edited)) << "OpenSTA has no " << kind << " check at " << pin;
  std::vector<size_t> rows;
  for (size_t i : predictedRows(r, pin, kind))
    if (r.predicted.at(i, "mode") == scenario.first && r.predicted.at(i, "corner") == scenario.second)
      rows.push_back(i);
  if (std::fabs(edited - start) > kRounding) {
    EXPECT_FALSE(rows.empty()) << "OpenSTA moves " << pin << " " << kind << " at " << scenario.first << " "
                               << scenario.second << " from " << ns(start) << " to " << ns(edited)
                               << " ns, and predicted.tsv has no row for it\n"
                               << describe(r);
  }

  for (size_t i : rows) {
    const std::string where = "predicted.tsv:" + std::to_string(r.predicted.lines[i]) + " ";
    std::string clock, edge, exception;
    ASSERT_TRUE(resolveGroup(r.exportDir, scenario.first, scenario.second, r.predicted.at(i, "group"), clock, edge,
                             exception))
        << where << "unknown group " << r.predicted.at(i, "group");
    auto found = after.at(scenario).find(SlackKey{pin, clock, edge, exception, kind});
    ASSERT_TRUE(found != after.at(scenario).end()) << where << "OpenSTA has no such slack on the edited netlist";
    const double predicted = number(r.predicted.at(i, "predicted")), margin = number(r.predicted.at(i, "margin"));
    ASSERT_FALSE(std::isnan(predicted) || std::isnan(margin)) << where << "unparsed figures";
    EXPECT_LE(predicted - margin, found->second + kRounding)
        << where << "predicted " << ns(predicted) << " less margin " << ns(margin) << " is above OpenSTA's "
        << ns(found->second);
  }
}

// With code 3 the change that removes the dead cell is left unmapped for
// timing, named by its point or by the cell
void expectUnmappedForTiming(const PlanResult& r, const std::string& point, const std::string& cell) {
  bool found = false;
  for (size_t i = 0; i < r.unmapped.rows.size(); ++i) {
    const std::string& name = r.unmapped.at(i, "point");
    if (name != point && name != cell) continue;
    found = true;
    EXPECT_EQ("TIMING", r.unmapped.at(i, "reason")) << "unmapped.tsv:" << r.unmapped.lines[i] << "\n" << describe(r);
  }
  EXPECT_TRUE(found) << "code 3, and unmapped.tsv names neither " << point << " nor " << cell << "\n" << describe(r);
}

bool removes(const PlanResult& r, const std::string& cell) { return r.changeSummary.removed.count(cell) > 0; }

// A pin that leaves its net with a removed cell changes every endpoint in the
// net's fan-out, which then has its rows at every mode, corner and check
// (Removed cells)
void expectRowsEverywhere(const PlanResult& r, const Slacks& before, const std::string& pin) {
  for (const auto& [scenario, slacks] : before)
    for (const std::string kind : {"setup", "hold"}) {
      bool seen = false;
      for (size_t i : predictedRows(r, pin, kind))
        seen = seen || (r.predicted.at(i, "mode") == scenario.first && r.predicted.at(i, "corner") == scenario.second);
      EXPECT_TRUE(seen) << "predicted.tsv has no " << kind << " row for " << pin << " at " << scenario.first << " "
                        << scenario.second << "\n"
                        << describe(r);
    }
}

const Scenario kFast{"func", "fast"};

}  // namespace

// DEAD LOGIC ON A SHORT HOLD PATH
// Moving l0_q_reg/D onto w0 leaves u_g0 with no load, and its removal takes
// u_g0/A off r_n. r_q_reg/D then misses hold at the fast corner on OpenSTA
// (+5.3 ps in the start, -15.4 ps without u_g0). The plan may keep u_g0, fix
// the hold path or leave the move unmapped, but it may not take the removal
// alone.
TEST(Removal, DeadLoadKeepsHoldMet) {
  const std::string name = "removed_load";
  PlanResult r;
  runPlan(name, r, "revised.v", {"-allow_partial"}, 120);
  if (HasFatalFailure()) return;
  if (r.run.code == 3) expectUnmappedForTiming(r, "l0_q_reg/D", "u_g0");

  Slacks before, after;
  staBeforeAndAfter(name, r, before, after);
  if (HasFatalFailure()) return;
  ASSERT_GE(worstOf(before, kFast, "r_q_reg/D", "hold"), 0.0) << "the case must start with hold met at r_q_reg/D";
  for (const auto& [scenario, slacks] : after)
    EXPECT_GE(worstOf(after, scenario, "r_q_reg/D", "hold"), 0.0)
        << "OpenSTA: r_q_reg/D misses hold at " << scenario.first << " " << scenario.second
        << " after the change list\n"
        << describe(r);
  expectNoNewFailure(r, before, after);
}

// The same plan writes the rows of r_q_reg/D wherever its change list moves
// them, and none of them promises more than OpenSTA gives
TEST(Removal, DeadLoadHoldIsPredicted) {
  const std::string name = "removed_load";
  PlanResult r;
  runPlan(name, r, "revised.v", {"-allow_partial"}, 120);
  if (HasFatalFailure()) return;
  if (r.run.code == 3) {
    expectUnmappedForTiming(r, "l0_q_reg/D", "u_g0");
    return;
  }

  Slacks before, after;
  staBeforeAndAfter(name, r, before, after);
  if (HasFatalFailure()) return;
  if (removes(r, "u_g0")) expectRowsEverywhere(r, before, "r_q_reg/D");
  for (const auto& [scenario, slacks] : before)
    for (const std::string kind : {"hold", "setup"}) {
      SCOPED_TRACE(scenario.second + " " + kind);
      expectPredictedWhereMoved(r, before, after, "r_q_reg/D", kind, scenario);
    }
  expectFeasible(r);
}

// DEAD LOGIC ON A CRITICAL PATH
// Moving l1_q_reg/D onto w1 leaves u_g1 with no load, and its removal takes
// u_g1/A off m, the net of the least setup slack (s_q_reg/D, +25.0 ps at
// slow). OpenSTA gains 63.3 ps there, so the move maps, and no row of
// s_q_reg/D may show a setup loss.
TEST(Removal, DeadLoadOnCriticalNetIsNoLoss) {
  const std::string name = "removed_load";
  PlanResult r;
  runPlan(name, r, "revised_setup.v", {}, 120);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);

  for (size_t i : predictedRows(r, "s_q_reg/D", "setup"))
    EXPECT_GE(number(r.predicted.at(i, "delta")), 0.0)
        << "predicted.tsv:" << r.predicted.lines[i] << ": a removed load reported as a loss\n"
        << describe(r);

  Slacks before, after;
  staBeforeAndAfter(name, r, before, after);
  if (HasFatalFailure()) return;
  if (removes(r, "u_g1")) expectRowsEverywhere(r, before, "s_q_reg/D");
  for (const auto& [scenario, slacks] : before)
    for (const std::string kind : {"setup", "hold"}) {
      SCOPED_TRACE(scenario.second + " " + kind);
      expectPredictedWhereMoved(r, before, after, "s_q_reg/D", kind, scenario);
    }
  expectNoNewFailure(r, before, after);
  expectFeasible(r);
}

// CASE INPUTS
TEST(Cases, RemovalTablesMatchGenerator) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  const std::string work = freshDir(testName());
  const std::string name = "removed_load";
  const std::string out = work + "/" + name;
  ToolRun result = run({tools().openroad, "-no_init", "-no_splash", "-exit", tools().cases + "/write_export.tcl"}, work,
                       600, {{"PK_CASE", caseDir(name)}, {"PK_OUT", out}, {"FLOW_HOME", tools().flowHome}});
  ASSERT_EQ(0, result.code) << result.describe();
  std::vector<std::string> files{"slow.spef", "fast.spef"};
  for (const auto& file : listDir(out + "/export")) files.push_back("export/" + file);
  EXPECT_EQ(listDir(caseDir(name) + "/export").size() + 1, files.size()) << "current.v and the generated tables";
  for (const auto& file : files) {
    ASSERT_TRUE(exists(caseDir(name) + "/" + file)) << name << "/" << file << " is not committed";
    EXPECT_EQ(readText(caseDir(name) + "/" + file), readText(out + "/" + file)) << name << "/" << file << " is stale";
  }
}
