#include <cmath>
#include <filesystem>
#include <regex>
#include <tuple>

#include "checks.h"

namespace fs = std::filesystem;
using namespace pk;

namespace {

const std::string kCase = "timer_sdc";
const std::vector<std::string> kPredictedHeader{"mode",      "corner", "endpoint", "check",     "group",
                                                "reference", "delta",  "margin",   "predicted", "new"};
const std::vector<std::string> kSlackHeader{"pin", "clock", "edge", "exception", "check", "slack"};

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
  return check;
}

// EXPORT OF THE CASE
// As in the tests of the timer's SDC: the block is placed from place.tsv, its
// wires are the case generator's, and penknife export reads the SDC set of
// one variant folder through a setup.
struct Block {
  std::string work;
  std::string netlist;      // the start
  std::string exportDir;
  std::string constraints;  // the copied SDC set
  std::string sdc;          // its func.sdc
};

void writeWires(const std::string& netlist, const std::string& out) {
  ToolRun wires = run({tools().openroad, "-no_init", "-no_splash", "-exit", tools().cases + "/write_export.tcl"},
                      fs::path(out).parent_path().string(), 600,
                      {{"PK_CASE", caseDir(kCase)},
                       {"PK_OUT", out},
                       {"PK_NETLIST", netlist},
                       {"PK_WIRES_ONLY", "1"},
                       {"FLOW_HOME", tools().flowHome}});
  ASSERT_EQ(0, wires.code) << wires.describe();
}

void exportBlock(Block& b, const std::string& work, const std::string& variant,
                 const std::string& current = "current.v") {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingDriver());
  PK_REQUIRE(missingEngine());
  b.work = work;
  fs::create_directories(work);
  const std::string netlist = caseDir(kCase) + "/" + current;
  b.netlist = netlist;
  writeWires(netlist, work + "/wires");
  if (::testing::Test::HasFatalFailure()) return;

  ToolRun database = run({tools().openroad, "-no_init", "-no_splash", "-exit", tools().unitDir + "/tcl/case_database.tcl"},
                         work, 300,
                         {{"PK_CASE", caseDir(kCase)},
                          {"PK_NETLIST", netlist},
                          {"PK_DB", work + "/start.odb"},
                          {"FLOW_HOME", tools().flowHome}});
  ASSERT_EQ(0, database.code) << database.describe();

  b.constraints = work + "/constraints";
  fs::create_directories(b.constraints);
  const std::string from = variant.empty() ? caseDir(kCase) : caseDir(kCase) + "/" + variant;
  for (const auto& name : listDir(from))
    if (fs::path(name).extension() == ".sdc") fs::copy_file(from + "/" + name, b.constraints + "/" + name);
  b.sdc = b.constraints + "/func.sdc";
  ASSERT_TRUE(exists(b.sdc)) << from << " holds no func.sdc";

  const std::string setup = work + "/setup.tcl";
  writeText(setup, "set block(top) timer_sdc\n"
                   "set block(odb) " + work + "/start.odb\n"
                   "set block(current) " + netlist + "\n"
                   "set block(lef) {" + techLef() + " " + cellLef() + "}\n"
                   "set block(corners) {slow fast}\n"
                   "set block(lib,slow) " + liberty("slow") + "\n"
                   "set block(lib,fast) " + liberty("fast") + "\n"
                   "set block(spef,slow) " + work + "/wires/slow.spef\n"
                   "set block(spef,fast) " + work + "/wires/fast.spef\n"
                   "set block(modes) func\n"
                   "set block(sdc,func) " + b.sdc + "\n");

  b.exportDir = work + "/export";
  const std::string session = work + "/session";
  fs::create_directories(session);
  ToolRun result = run({tools().driver, "export", "-setup", setup, "-out", b.exportDir}, session, 300,
                       {{"OPENROAD_EXE", tools().openroad}});
  ASSERT_EQ(0, result.code) << result.describe();
}

std::string timerSdcText(const Block& b) {
  Table design;
  if (!readTable(b.exportDir + "/design.tsv", {"key", "value"}, design).empty()) return "";
  auto values = keyValues(design);
  return values.count("timer_sdc.func") ? readText(b.exportDir + "/" + values["timer_sdc.func"]) : "";
}

// OPENSTA ON AN EDITED NETLIST
// Endpoint, launching clock, edge, exception state and kind of check
using SlackKey = std::tuple<std::string, std::string, std::string, std::string, std::string>;
using Slacks = std::map<std::string, std::map<SlackKey, double>>;  // corner -> worst slack

std::string describeKey(const SlackKey& key) {
  const auto& [pin, clock, edge, exception, kind] = key;
  return pin + " " + kind + " (" + clock + " " + edge + " " + exception + ")";
}

Netlist editedBy(const Block& b, const std::string& changes) {
  Netlist current, edited;
  ChangeSummary summary;
  std::vector<Change> list;
  EXPECT_EQ("", readNetlist(b.netlist, current));
  EXPECT_EQ("", readChangeList(caseDir(kCase) + "/" + changes, list));
  EXPECT_EQ("", applyChangeList(current, list, edited, summary));
  return edited;
}

// The netlist with the generator's wires, timed at both corners on the SDC
// set of the block, read from its folder as the export session read it.
void staSlacks(const Block& b, const Netlist& netlist, const std::string& folder, Slacks& slacks) {
  PK_REQUIRE(missingSta());
  fs::create_directories(folder);
  const std::string verilog = folder + "/edited.v";
  writeText(verilog, netlist.write());
  writeWires(verilog, folder + "/wires");
  if (::testing::Test::HasFatalFailure()) return;

  for (const std::string corner : {"slow", "fast"}) {
    const std::string file = folder + "/slacks_" + corner + ".tsv";
    ToolRun sta = run({tools().sta, "-no_init", "-no_splash", "-exit", tools().unitDir + "/tcl/sta_slacks.tcl"},
                      b.constraints, 300,
                      {{"PK_TABLES", tools().cases + "/timing_tables.tcl"},
                       {"PK_LIB", liberty(corner)},
                       {"PK_NETLIST", verilog},
                       {"PK_TOP", netlist.top},
                       {"PK_SPEF", folder + "/wires/" + corner + ".spef"},
                       {"PK_SDC", b.sdc},
                       {"PK_OUT", file}});
    ASSERT_EQ(0, sta.code) << sta.describe();
    Table table;
    ASSERT_EQ("", readTable(file, kSlackHeader, table));
    ASSERT_FALSE(table.rows.empty()) << file << " holds no slack";
    for (size_t i = 0; i < table.rows.size(); ++i) {
      const std::string exception = table.at(i, "exception").empty() ? "-" : table.at(i, "exception");
      SlackKey key{table.at(i, "pin"), table.at(i, "clock"), table.at(i, "edge"), exception,
                   kindOf(table.at(i, "check"))};
      const double slack = number(table.at(i, "slack"));
      ASSERT_FALSE(std::isnan(slack)) << file << ":" << table.lines[i];
      auto& worst = slacks[corner];
      worst[key] = worst.count(key) ? std::min(worst[key], slack) : slack;
    }
  }
}

// PREDICTIONS
struct TimeRun {
  std::string out;
  ToolRun run;
  Table predicted;
};

void timeChanges(const Block& b, const std::string& changes, const std::string& folder, TimeRun& r) {
  r.out = folder + "/time";
  fs::create_directories(r.out);
  r.run = engine({"time", "-export", b.exportDir, "-changes", caseDir(kCase) + "/" + changes, "-out", r.out}, folder);
  ASSERT_EQ(0, r.run.code) << r.run.describe();
  ASSERT_EQ("", readTable(r.out + "/predicted.tsv", kPredictedHeader, r.predicted));
}

SlackKey predictedKey(const std::string& exportDir, const Table& predicted, size_t row) {
  std::string clock, edge, exception;
  EXPECT_TRUE(resolveGroup(exportDir, predicted.at(row, "mode"), predicted.at(row, "corner"),
                           predicted.at(row, "group"), clock, edge, exception))
      << predicted.file << ":" << predicted.lines[row] << ": unknown group";
  return {predicted.at(row, "endpoint"), clock, edge, exception, kindOf(predicted.at(row, "check"))};
}

// Every row of the endpoint that OpenSTA times lies within its margin of
// OpenSTA's slack, on either side. Returns how many rows were compared.
int expectWithinMargin(const std::string& exportDir, const Table& predicted, const Slacks& sta,
                       const std::string& endpoint) {
  int compared = 0;
  for (size_t i = 0; i < predicted.rows.size(); ++i) {
    if (predicted.at(i, "endpoint") != endpoint) continue;
    const std::string corner = predicted.at(i, "corner");
    const SlackKey key = predictedKey(exportDir, predicted, i);
    const std::string where =
        predicted.file + ":" + std::to_string(predicted.lines[i]) + " " + corner + " " + describeKey(key) + ": ";
    auto found = sta.at(corner).find(key);
    if (found == sta.at(corner).end()) {
      ADD_FAILURE() << where << "OpenSTA has no such slack on the edited netlist";
      continue;
    }
    const double slack = number(predicted.at(i, "predicted")), margin = number(predicted.at(i, "margin"));
    EXPECT_FALSE(std::isnan(slack) || std::isnan(margin)) << where << "unparsed figures";
    EXPECT_LE(std::fabs(slack - found->second), margin + kRounding)
        << where << "predicted " << slack << " with a margin of " << margin << ", OpenSTA " << found->second;
    ++compared;
  }
  return compared;
}

// No row of any endpoint is more optimistic than its margin allows.
void expectNoOptimism(const std::string& exportDir, const Table& predicted, const Slacks& sta) {
  for (size_t i = 0; i < predicted.rows.size(); ++i) {
    const std::string corner = predicted.at(i, "corner");
    const SlackKey key = predictedKey(exportDir, predicted, i);
    auto found = sta.at(corner).find(key);
    if (found == sta.at(corner).end()) continue;
    const double slack = number(predicted.at(i, "predicted")), margin = number(predicted.at(i, "margin"));
    EXPECT_LE(slack - margin, found->second + kRounding)
        << predicted.file << ":" << predicted.lines[i] << " " << corner << " " << describeKey(key) << ": predicted "
        << slack << " less margin " << margin << " is above OpenSTA's " << found->second;
  }
}

// Worst reference slack by endpoint, group and kind, from the export
std::map<SlackKey, double> referenceSlacks(const std::string& exportDir, const std::string& corner) {
  Table endpoints, groups;
  std::map<SlackKey, double> worst;
  EXPECT_EQ("", readTable(exportDir + "/endpoints_func_" + corner + ".tsv",
                          {"pin", "group", "rf", "check", "clock", "required", "slack"}, endpoints));
  EXPECT_EQ("", readTable(exportDir + "/groups_func_" + corner + ".tsv", {"group", "clock", "edge", "exception"},
                          groups));
  std::map<std::string, size_t> rowOf;
  for (size_t i = 0; i < groups.rows.size(); ++i) rowOf[groups.at(i, "group")] = i;
  for (size_t i = 0; i < endpoints.rows.size(); ++i) {
    auto group = rowOf.find(endpoints.at(i, "group"));
    if (group == rowOf.end()) {
      ADD_FAILURE() << endpoints.file << ":" << endpoints.lines[i] << ": unknown group";
      continue;
    }
    SlackKey key{endpoints.at(i, "pin"), groups.at(group->second, "clock"), groups.at(group->second, "edge"),
                 groups.at(group->second, "exception"), kindOf(endpoints.at(i, "check"))};
    const double slack = number(endpoints.at(i, "slack"));
    worst[key] = worst.count(key) ? std::min(worst[key], slack) : slack;
  }
  return worst;
}

// A group that predicted.tsv leaves out is claimed unchanged, so OpenSTA must
// show it no worse than the reference, and a group that only the edit brings
// to a pin must have a row.
void expectNoUnseenLoss(const std::string& exportDir, const Table& predicted, const Slacks& sta) {
  std::set<std::pair<std::string, SlackKey>> listed;
  for (size_t i = 0; i < predicted.rows.size(); ++i)
    listed.insert({predicted.at(i, "corner"), predictedKey(exportDir, predicted, i)});
  for (const auto& [corner, slacks] : sta) {
    const auto reference = referenceSlacks(exportDir, corner);
    for (const auto& [key, slack] : slacks) {
      if (listed.count({corner, key})) continue;
      const std::string where = corner + " " + describeKey(key) + ": ";
      auto before = reference.find(key);
      if (before == reference.end()) {
        ADD_FAILURE() << where << "OpenSTA times a group that the reference lacks (slack " << slack
                      << "), and predicted.tsv has no row for it";
        continue;
      }
      EXPECT_GE(slack, before->second - kRounding)
          << where << "OpenSTA's slack falls from " << before->second << " to " << slack
          << ", and predicted.tsv has no row for it";
    }
  }
}

// The rows of one endpoint and group at both corners
void expectRowsOf(const std::string& exportDir, const TimeRun& r, const std::string& endpoint,
                  const std::string& clock, const std::string& exception, const std::string& kind) {
  for (const std::string corner : {"slow", "fast"}) {
    bool seen = false;
    for (size_t i = 0; i < r.predicted.rows.size(); ++i) {
      if (r.predicted.at(i, "endpoint") != endpoint || r.predicted.at(i, "corner") != corner) continue;
      const auto& [pin, launch, edge, state, check] = predictedKey(exportDir, r.predicted, i);
      seen = seen || (launch == clock && state == exception && check == kind);
    }
    EXPECT_TRUE(seen) << "no " << corner << " " << kind << " row of the group (" << clock << " " << exception
                      << ") at " << endpoint << "\n" << readText(r.out + "/predicted.tsv");
  }
}

// FANOUT CHECK
// Pins that OpenSTA's fanout check of the mode's constraints reports as
// violated. The report always holds the worst pin, so an empty one fails.
std::set<std::string> fanoutViolations(const Block& b, const Netlist& netlist, const std::string& folder) {
  std::set<std::string> violated;
  fs::create_directories(folder);
  const std::string verilog = folder + "/checked.v";
  const std::string report = folder + "/fanout.rpt";
  writeText(verilog, netlist.write());
  ToolRun sta = run({tools().sta, "-no_init", "-no_splash", "-exit", tools().unitDir + "/tcl/sta_fanout.tcl"},
                    b.constraints, 300,
                    {{"PK_LIB", liberty("slow")},
                     {"PK_NETLIST", verilog},
                     {"PK_TOP", netlist.top},
                     {"PK_SDC", b.sdc},
                     {"PK_OUT", report}});
  EXPECT_EQ(0, sta.code) << sta.describe();
  static const std::regex row(R"(^(\S+)\s+\d+\s+\d+\s+.*\((MET|VIOLATED)\)\s*$)");
  int rows = 0;
  for (const auto& line : linesOf(readText(report))) {
    std::smatch match;
    if (!std::regex_match(line, match, row)) continue;
    ++rows;
    if (match[2] == "VIOLATED") violated.insert(match[1]);
  }
  EXPECT_GT(rows, 0) << report << " holds no fanout check\n" << readText(report);
  return violated;
}

// CAPACITANCE CHECK
// Pins that OpenSTA's capacitance check reports as violated at each corner,
// on the wires in the given folder. As with fanout, an empty report fails.
using Violations = std::map<std::string, std::map<std::string, std::string>>;  // corner -> pin -> line

Violations capacitanceViolations(const Block& b, const std::string& verilog, const std::string& wires,
                                 const std::string& folder) {
  Violations violated;
  fs::create_directories(folder);
  static const std::regex row(R"(^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\((MET|VIOLATED)\)\s*$)");
  for (const std::string corner : {"slow", "fast"}) {
    const std::string report = folder + "/capacitance_" + corner + ".rpt";
    ToolRun sta = run({tools().sta, "-no_init", "-no_splash", "-exit", tools().unitDir + "/tcl/sta_capacitance.tcl"},
                      b.constraints, 300,
                      {{"PK_LIB", liberty(corner)},
                       {"PK_NETLIST", verilog},
                       {"PK_TOP", kCase},
                       {"PK_SPEF", wires + "/" + corner + ".spef"},
                       {"PK_SDC", b.sdc},
                       {"PK_OUT", report}});
    EXPECT_EQ(0, sta.code) << sta.describe();
    int rows = 0;
    for (const auto& line : linesOf(readText(report))) {
      std::smatch match;
      if (!std::regex_match(line, match, row)) continue;
      ++rows;
      if (match[2] == "VIOLATED") violated[corner][match[1]] = line;
    }
    EXPECT_GT(rows, 0) << report << " holds no capacitance check\n" << readText(report);
  }
  return violated;
}

// TIMING SECTION
struct Figures {
  double worst = NAN, wns = NAN, tns = NAN;
};

// "CORNER CHECK" of mode func -> reference and predicted figures
void readTimingLines(const std::string& out, std::map<std::string, std::pair<Figures, Figures>>& figures) {
  const std::vector<std::string> report = linesOf(readText(out + "/report.txt"));
  const int start = findLine(report, std::regex("^TIMING$"));
  ASSERT_GE(start, 0) << "report.txt has no TIMING section";
  static const std::regex line(
      R"(^\s*func (\S+) (setup|hold): worst slack (\S+) -> (\S+), WNS (\S+) -> (\S+), TNS (\S+) -> (\S+), .*$)");
  for (size_t i = start + 1; i < report.size() && !report[i].empty(); ++i) {
    std::smatch match;
    if (!std::regex_match(report[i], match, line)) continue;
    figures[std::string(match[1]) + " " + std::string(match[2])] = {
        Figures{number(match[3]), number(match[5]), number(match[7])},
        Figures{number(match[4]), number(match[6]), number(match[8])}};
  }
}

// WNS and TNS over endpoints, each at its worst over groups
Figures staFigures(const std::map<SlackKey, double>& slacks, const std::string& kind) {
  std::map<std::string, double> worst;
  for (const auto& [key, slack] : slacks) {
    if (std::get<4>(key) != kind) continue;
    const std::string& pin = std::get<0>(key);
    worst[pin] = worst.count(pin) ? std::min(worst[pin], slack) : slack;
  }
  Figures figures{INFINITY, 0, 0};
  for (const auto& [pin, slack] : worst) {
    figures.worst = std::min(figures.worst, slack);
    if (slack < 0) figures.tns += slack;
  }
  figures.wns = std::min(0.0, figures.worst);
  return figures;
}

std::string describe(const PlanResult& r) {
  return "plan output in " + r.out + "\n" + readText(r.out + "/changes.tcl") + readText(r.out + "/unmapped.tsv");
}

void planOn(const Block& b, const std::string& folder, const std::string& revised, PlanResult& r,
            const std::vector<std::string>& options = {}) {
  r.work = b.work + "/" + folder;
  fs::create_directories(r.work);
  r.exportDir = b.exportDir;
  runPlanOn(r, caseDir(kCase) + "/" + revised, options, 120);
}

// Rows of the endpoint that OpenSTA times on the edited netlist. A row that
// it does not time fails.
int timedBySta(const std::string& exportDir, const Table& predicted, const Slacks& sta, const std::string& endpoint) {
  int timed = 0;
  for (size_t i = 0; i < predicted.rows.size(); ++i) {
    if (predicted.at(i, "endpoint") != endpoint) continue;
    const std::string corner = predicted.at(i, "corner");
    const SlackKey key = predictedKey(exportDir, predicted, i);
    if (sta.at(corner).count(key)) {
      ++timed;
      continue;
    }
    ADD_FAILURE() << predicted.file << ":" << predicted.lines[i] << " " << corner << " " << describeKey(key)
                  << ": OpenSTA has no such slack on the edited netlist";
  }
  return timed;
}

// A plan that puts new loads on a port net over a limit either gives them
// to a patch buffer on that net, or leaves the points ELECTRICAL.
void expectBufferedOrElectrical(const PlanResult& r, const std::string& port) {
  if (r.run.code == 3) {
    for (size_t i = 0; i < r.unmapped.rows.size(); ++i)
      EXPECT_EQ("ELECTRICAL", r.unmapped.at(i, "reason"))
          << r.unmapped.file << ":" << r.unmapped.lines[i] << "\n" << describe(r);
    return;
  }
  std::set<std::string> cells = r.changeSummary.created;
  cells.insert(r.changeSummary.usedSpares.begin(), r.changeSummary.usedSpares.end());
  int buffers = 0;
  for (const auto& cell : cells) {
    const auto& instance = r.patched.instances.at(cell);
    if (instance.cell.rfind("sg13g2_buf_", 0) == 0 && instance.pins.count("A") && instance.pins.at("A") == port)
      ++buffers;
  }
  EXPECT_GT(buffers, 0) << "code 0 without a patch buffer on " << port << "\n" << describe(r);
}

// Neither OpenSTA's fanout check nor its capacitance check on the patched
// netlist, with its own wires, finds a violation that the start lacks.
void expectNoNewLimitViolation(const Block& b, const PlanResult& r) {
  const auto fanoutBefore = fanoutViolations(b, r.current, r.work + "/fanout_start");
  const auto fanoutAfter = fanoutViolations(b, r.patched, r.work + "/fanout_patched");
  for (const auto& pin : fanoutAfter)
    EXPECT_TRUE(fanoutBefore.count(pin)) << "OpenSTA's fanout check finds a new violation at " << pin << "\n"
                                         << readText(r.work + "/fanout_patched/fanout.rpt") << describe(r);

  const std::string folder = r.work + "/capacitance_patched";
  fs::create_directories(folder);
  writeText(folder + "/patched.v", r.patched.write());
  writeWires(folder + "/patched.v", folder + "/wires");
  if (::testing::Test::HasFatalFailure()) return;
  auto capacitanceBefore = capacitanceViolations(b, b.netlist, b.work + "/wires", r.work + "/capacitance_start");
  auto capacitanceAfter = capacitanceViolations(b, folder + "/patched.v", folder + "/wires", folder);
  for (const auto& [corner, pins] : capacitanceAfter)
    for (const auto& [pin, line] : pins)
      EXPECT_TRUE(capacitanceBefore[corner].count(pin))
          << "OpenSTA's capacitance check at " << corner << " finds a new violation\n" << line << "\n" << describe(r);
}

}  // namespace

// AB1: INTER-CLOCK UNCERTAINTY OF A NEW GROUP
// The AND in front of z_q_reg/D brings the vclk group of r_in to a pin whose
// only rows are of clk. The timer applies the vclk to clk uncertainty (0.5 ns
// setup, 0.3 ns hold) to the new group, where the clk rows carry 0.05 ns.
TEST(Time, ClockPairUncertaintyOnNewGroupAgainstSta) {
  Block b;
  const std::string work = freshDir(testName());
  exportBlock(b, work, "clock_pair");
  if (HasFatalFailure()) return;
  EXPECT_TRUE(contains(timerSdcText(b), "_from [get_clocks {vclk}]")) << "the export holds no clock pair uncertainty";

  TimeRun r;
  timeChanges(b, "changes_and_z.tcl", work, r);
  if (HasFatalFailure()) return;
  Slacks sta;
  staSlacks(b, editedBy(b, "changes_and_z.tcl"), work + "/edited", sta);
  if (HasFatalFailure()) return;

  expectRowsOf(b.exportDir, r, "z_q_reg/D", "vclk", "-", "setup");
  expectRowsOf(b.exportDir, r, "z_q_reg/D", "vclk", "-", "hold");
  EXPECT_GT(expectWithinMargin(b.exportDir, r.predicted, sta, "z_q_reg/D"), 0);
  expectNoOptimism(b.exportDir, r.predicted, sta);
  expectNoUnseenLoss(b.exportDir, r.predicted, sta);
}

// AB2: A PATH GROUP IN THE MODE
// group_path -from s_in and r_in puts a Group entry into the exception state
// of every path from them. It moves no required time, so the revision maps as
// it does without it and the new group at y_q_reg/D is timed.
TEST(Plan, PathGroupLeavesNewGroupsMapped) {
  Block b;
  const std::string work = freshDir(testName());
  exportBlock(b, work, "path_group");
  if (HasFatalFailure()) return;
  ASSERT_TRUE(contains(timerSdcText(b), "group_path")) << "the export holds no group_path";

  PlanResult r;
  planOn(b, "plan", "revised.v", r, {"-allow_partial"});
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);
  for (const std::string reg : {"y_q_reg", "v_q_reg"})
    EXPECT_NE(r.current.instances.at(reg).pins.at("D"), r.patched.instances.at(reg).pins.at("D"))
        << reg << "/D was not mapped\n" << describe(r);
}

TEST(Time, PathGroupNewGroupAgainstSta) {
  Block b;
  const std::string work = freshDir(testName());
  exportBlock(b, work, "path_group");
  if (HasFatalFailure()) return;

  TimeRun r;
  timeChanges(b, "changes_and.tcl", work, r);
  if (HasFatalFailure()) return;
  Slacks sta;
  staSlacks(b, editedBy(b, "changes_and.tcl"), work + "/edited", sta);
  if (HasFatalFailure()) return;

  for (const std::string kind : {"setup", "hold"})
    expectRowsOf(b.exportDir, r, "y_q_reg/D", "clk", "Group -from {r_in, s_in}", kind);
  EXPECT_GT(expectWithinMargin(b.exportDir, r.predicted, sta, "y_q_reg/D"), 0);
  expectNoOptimism(b.exportDir, r.predicted, sta);
  expectNoUnseenLoss(b.exportDir, r.predicted, sta);
}

// AB3: THE DESIGN FANOUT LIMIT ON A PORT NET
// rst_n drives the six reset pins, and limits.sdc sets set_max_fanout 6. The
// revision makes z_q_reg sample s_in & rst_n, so the AND must not read rst_n
// itself. Either a buffer takes the load or the point is left ELECTRICAL.
TEST(Plan, InputPortNetKeepsDesignFanout) {
  Block b;
  const std::string work = freshDir(testName());
  exportBlock(b, work, "");
  if (HasFatalFailure()) return;

  PlanResult r;
  planOn(b, "plan", "revised_reset_and.v", r, {"-allow_partial"});
  if (HasFatalFailure()) return;
  EXPECT_EQ(6, fanout(r.current, "rst_n"));
  if (r.run.code == 3) {
    for (size_t i = 0; i < r.unmapped.rows.size(); ++i)
      EXPECT_EQ("ELECTRICAL", r.unmapped.at(i, "reason")) << describe(r);
  }

  const Netlist patched = r.patched;
  for (const auto& [port, direction] : patched.ports)
    if (direction == "input" && r.changeSummary.changedNets.count(port)) {
      EXPECT_LE(fanout(patched, port), 6) << "set_max_fanout 6 of limits.sdc on input port net " << port << "\n"
                                          << describe(r);
    }
  EXPECT_LE(fanout(patched, "rst_n"), 6) << describe(r);

  const auto before = fanoutViolations(b, r.current, work + "/fanout_start");
  const auto after = fanoutViolations(b, patched, work + "/fanout_patched");
  for (const auto& pin : after)
    EXPECT_TRUE(before.count(pin)) << "OpenSTA's fanout check finds a new violation at " << pin << "\n" << describe(r);
}

// AB4: DRIVING CELL OF AN INPUT
// The AND's B pin joins s_in, whose other load is z_q_reg/D. Behind a driving
// cell the port's delay and slew grow with the load, so z_q_reg/D loses slack.
TEST(Time, DrivingCellOfInputAgainstSta) {
  const std::string work = freshDir(testName());
  for (const std::string variant : {"drive_buf1", "drive_buf4"}) {
    SCOPED_TRACE(variant);
    Block b;
    exportBlock(b, work + "/" + variant, variant);
    if (HasFatalFailure()) return;

    TimeRun r;
    timeChanges(b, "changes_and.tcl", b.work, r);
    if (HasFatalFailure()) return;
    Slacks sta;
    staSlacks(b, editedBy(b, "changes_and.tcl"), b.work + "/edited", sta);
    if (HasFatalFailure()) return;

    expectRowsOf(b.exportDir, r, "z_q_reg/D", "clk", "-", "setup");
    EXPECT_GT(expectWithinMargin(b.exportDir, r.predicted, sta, "z_q_reg/D"), 0);
    EXPECT_GT(expectWithinMargin(b.exportDir, r.predicted, sta, "y_q_reg/D"), 0);
    expectNoOptimism(b.exportDir, r.predicted, sta);
  expectNoUnseenLoss(b.exportDir, r.predicted, sta);
  }
}

// AB4: LOAD ON AN OUTPUT
// spare_buf_0 goes between z_q_reg/Q and z_out, which carries 50 fF. The
// buffer drives that load, and z_q_reg/Q is relieved of it.
TEST(Time, OutputPortLoadAgainstSta) {
  Block b;
  const std::string work = freshDir(testName());
  exportBlock(b, work, "port_load");
  if (HasFatalFailure()) return;

  TimeRun r;
  timeChanges(b, "changes_out_buf.tcl", work, r);
  if (HasFatalFailure()) return;
  Slacks sta;
  staSlacks(b, editedBy(b, "changes_out_buf.tcl"), work + "/edited", sta);
  if (HasFatalFailure()) return;

  expectRowsOf(b.exportDir, r, "z_out", "clk", "-", "setup");
  expectRowsOf(b.exportDir, r, "z_out", "clk", "-", "hold");
  EXPECT_GT(expectWithinMargin(b.exportDir, r.predicted, sta, "z_out"), 0);
  expectNoOptimism(b.exportDir, r.predicted, sta);
  expectNoUnseenLoss(b.exportDir, r.predicted, sta);
}

// AB5: A FAILING GROUP TAKEN OFF ITS PIN
// z_q_reg/D is the only failing setup endpoint, on the s_in path. The revision
// makes it sample r_in, so the clk group leaves the pin and nothing fails.
TEST(Plan, RemovedFailingGroupLeavesTimingFigures) {
  Block b;
  const std::string work = freshDir(testName());
  exportBlock(b, work, "late_input");
  if (HasFatalFailure()) return;

  PlanResult r;
  planOn(b, "plan", "revised_r_in.v", r);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);

  Slacks sta;
  staSlacks(b, r.patched, work + "/patched", sta);
  if (HasFatalFailure()) return;
  std::map<std::string, std::pair<Figures, Figures>> lines;
  readTimingLines(r.out, lines);
  if (HasFatalFailure()) return;

  for (const std::string corner : {"slow", "fast"}) {
    const std::string key = corner + " setup";
    ASSERT_TRUE(lines.count(key)) << "report.txt has no TIMING line for func " << key;
    const auto& [reference, predicted] = lines[key];
    const Figures signoff = staFigures(sta.at(corner), "setup");
    EXPECT_LT(reference.tns, 0) << "func " << key << ": the start must fail at z_q_reg/D";
    EXPECT_NEAR(signoff.wns, predicted.wns, kRounding) << "func " << key << " WNS, OpenSTA on the patched netlist";
    EXPECT_NEAR(signoff.tns, predicted.tns, kRounding) << "func " << key << " TNS, OpenSTA on the patched netlist";
    EXPECT_GT(predicted.worst, 0) << "func " << key << ": the removed group still counts in the worst slack";
  }
}

// AC1: A NEW GROUP WITHOUT THE ANCHOR'S PESSIMISM CREDIT
// In current_en_q.v z_q_reg samples en_q, whose register shares clk_l0 with
// it, so the timer removes the clock reconvergence pessimism of that branch
// from the clk rows at z_q_reg/D. The move onto r_in brings the vclk group,
// launched by a virtual clock and so without that credit, anchored on them.
TEST(Time, AnchoredNewGroupWithoutPessimismCreditAgainstSta) {
  Block b;
  const std::string work = freshDir(testName());
  exportBlock(b, work, "clock_pair", "current_en_q.v");
  if (HasFatalFailure()) return;
  for (const std::string corner : {"slow", "fast"}) {
    bool anchor = false;
    for (const auto& [key, slack] : referenceSlacks(b.exportDir, corner))
      anchor = anchor || (std::get<0>(key) == "z_q_reg/D" && std::get<1>(key) == "clk");
    ASSERT_TRUE(anchor) << "the " << corner << " export has no clk row at z_q_reg/D to anchor on";
  }

  TimeRun r;
  timeChanges(b, "changes_z_r_in.tcl", work, r);
  if (HasFatalFailure()) return;
  Slacks sta;
  staSlacks(b, editedBy(b, "changes_z_r_in.tcl"), work + "/edited", sta);
  if (HasFatalFailure()) return;

  expectRowsOf(b.exportDir, r, "z_q_reg/D", "vclk", "-", "setup");
  expectRowsOf(b.exportDir, r, "z_q_reg/D", "vclk", "-", "hold");
  EXPECT_GE(timedBySta(b.exportDir, r.predicted, sta, "z_q_reg/D"), 4);
  expectNoOptimism(b.exportDir, r.predicted, sta);
  expectNoUnseenLoss(b.exportDir, r.predicted, sta);
}

// AC2: THE DRIVING CELL'S FANOUT LIMIT ON AN INPUT NET
// Behind set_driving_cell the timer holds rst_n to the fanout limit of
// sg13g2_buf_1 (8), with no design limit in the mode. rst_n drives six reset
// pins, and the revision adds the AND in front of y_q_reg and the D pins of
// v_q_reg and w0_q_reg.
TEST(Plan, DrivingCellFanoutLimitOnInputNet) {
  Block b;
  const std::string work = freshDir(testName());
  exportBlock(b, work, "drive_buf1");
  if (HasFatalFailure()) return;
  ASSERT_TRUE(contains(timerSdcText(b), "set_driving_cell")) << "the export holds no driving cell";

  PlanResult r;
  planOn(b, "plan", "revised_reset_fanout.v", r, {"-allow_partial"});
  if (HasFatalFailure()) return;
  EXPECT_EQ(6, fanout(r.current, "rst_n"));
  expectBufferedOrElectrical(r, "rst_n");
  expectNoNewLimitViolation(b, r);
}

// AC2: THE DRIVING CELL'S CAPACITANCE LIMIT ON AN INPUT NET
// s_in carries set_load 0.295 behind sg13g2_buf_1, whose X pin allows 0.3 pF.
// The start is just within it, and one more input pin on s_in is over.
TEST(Plan, DrivingCellCapacitanceLimitOnInputNet) {
  Block b;
  const std::string work = freshDir(testName());
  exportBlock(b, work, "drive_load");
  if (HasFatalFailure()) return;
  const std::string timerSdc = timerSdcText(b);
  ASSERT_TRUE(contains(timerSdc, "set_driving_cell") && contains(timerSdc, "set_load"))
      << "the export holds no driving cell or port load";

  PlanResult r;
  planOn(b, "plan", "revised_s_in_and.v", r, {"-allow_partial"});
  if (HasFatalFailure()) return;
  expectBufferedOrElectrical(r, "s_in");
  expectNoNewLimitViolation(b, r);
}
