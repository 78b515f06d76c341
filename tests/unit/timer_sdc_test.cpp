#include <cmath>
#include <filesystem>
#include <sstream>

#include "checks.h"

namespace fs = std::filesystem;
using namespace pk;

namespace {

const std::string kCase = "timer_sdc";
const std::vector<std::string> kPredictedHeader{"mode",      "corner", "endpoint", "check",     "group",
                                                "reference", "delta",  "margin",   "predicted", "new"};
const std::vector<std::string> kSlackHeader{"pin", "clock", "edge", "exception", "check", "slack"};

// The engine and OpenSTA agree to about 0.5 ps on these blocks, and the
// uncertainty that a reader can miss is 100 ps.
constexpr double kTolerance = 0.003;

double number(const std::string& text) {
  double value = NAN;
  parseNumber(text, value);
  return value;
}

std::string describe(const PlanResult& r) {
  return "plan output in " + r.out + "\n" + readText(r.out + "/changes.tcl") + readText(r.out + "/unmapped.tsv");
}

std::vector<std::string> textLines(const std::string& text) {
  std::vector<std::string> lines;
  std::istringstream in(text);
  for (std::string line; std::getline(in, line);) lines.push_back(line);
  return lines;
}

// EXPORT OF THE CASE
// The block is placed from place.tsv and carries the SPEF of the case
// generator's wires. Its setup names the mode SDC as a user would, and the
// real export reads it in its own timer sessions.
struct Block {
  std::string work;
  std::string setup;
  std::string exportDir;
  std::string sdc;  // the mode SDC named by the setup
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

// Copies the case's SDC files of `variant` ("" for the top folder) into
// work/constraints and exports the block with them from work/session.
void exportBlock(Block& b, const std::string& work, const std::string& variant) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingDriver());
  b.work = work;
  const std::string netlist = caseDir(kCase) + "/current.v";
  writeWires(netlist, work + "/wires");
  if (::testing::Test::HasFatalFailure()) return;

  ToolRun database = run({tools().openroad, "-no_init", "-no_splash", "-exit", tools().unitDir + "/tcl/case_database.tcl"},
                         work, 300,
                         {{"PK_CASE", caseDir(kCase)},
                          {"PK_NETLIST", netlist},
                          {"PK_DB", work + "/start.odb"},
                          {"FLOW_HOME", tools().flowHome}});
  ASSERT_EQ(0, database.code) << database.describe();

  const std::string constraints = work + "/constraints";
  fs::create_directories(constraints);
  const std::string from = variant.empty() ? caseDir(kCase) : caseDir(kCase) + "/" + variant;
  for (const auto& name : listDir(from))
    if (fs::path(name).extension() == ".sdc") fs::copy_file(from + "/" + name, constraints + "/" + name);
  b.sdc = constraints + "/func.sdc";
  ASSERT_TRUE(exists(b.sdc)) << from << " holds no func.sdc";

  b.setup = work + "/setup.tcl";
  writeText(b.setup, "set block(top) timer_sdc\n"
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
  ToolRun result = run({tools().driver, "export", "-setup", b.setup, "-out", b.exportDir}, session, 300,
                       {{"OPENROAD_EXE", tools().openroad}});
  ASSERT_EQ(0, result.code) << result.describe();
}

// A copy of the export whose sdc_func.sdc is edited, for the bad-input cases
std::string copyExport(const Block& b, const std::string& to) {
  copyTree(b.exportDir, to);
  return to;
}

std::string timerSdcPath(const std::string& exportDir) {
  Table design;
  if (!readTable(exportDir + "/design.tsv", {"key", "value"}, design).empty()) return "";
  auto values = keyValues(design);
  if (!values.count("timer_sdc.func")) return "";
  return exportDir + "/" + values["timer_sdc.func"];
}

// OPENSTA SLACKS
// OpenSTA on the current netlist edited by changes_and.tcl, with the wires of
// the case generator and the mode SDC read from `sdcFolder`, as the export
// session read it. The worst slack of each corner and check of the
// single-cycle group at y_q_reg/D.
void staSlacks(const std::string& work, const std::string& sdc, const std::string& sdcFolder,
               std::map<std::string, double>& slacks) {
  PK_REQUIRE(missingSta());
  Netlist current, edited;
  ChangeSummary summary;
  std::vector<Change> list;
  ASSERT_EQ("", readNetlist(caseDir(kCase) + "/current.v", current));
  ASSERT_EQ("", readChangeList(caseDir(kCase) + "/changes_and.tcl", list));
  ASSERT_EQ("", applyChangeList(current, list, edited, summary));
  const std::string netlist = work + "/edited.v";
  writeText(netlist, edited.write());
  writeWires(netlist, work + "/edited");
  if (::testing::Test::HasFatalFailure()) return;

  for (const std::string corner : {"slow", "fast"}) {
    const std::string file = work + "/edited/slacks_" + corner + ".tsv";
    ToolRun sta = run({tools().sta, "-no_init", "-no_splash", "-exit", tools().unitDir + "/tcl/sta_slacks.tcl"},
                      sdcFolder, 300,
                      {{"PK_TABLES", tools().cases + "/timing_tables.tcl"},
                       {"PK_LIB", liberty(corner)},
                       {"PK_NETLIST", netlist},
                       {"PK_TOP", current.top},
                       {"PK_SPEF", work + "/edited/" + corner + ".spef"},
                       {"PK_SDC", sdc},
                       {"PK_OUT", file}});
    ASSERT_EQ(0, sta.code) << sta.describe();
    Table table;
    ASSERT_EQ("", readTable(file, kSlackHeader, table));
    for (size_t i = 0; i < table.rows.size(); ++i) {
      const std::string exception = table.at(i, "exception");
      if (table.at(i, "pin") != "y_q_reg/D" || table.at(i, "clock") != "clk" || !(exception.empty() || exception == "-"))
        continue;
      const std::string key = corner + " " + table.at(i, "check");
      const double slack = number(table.at(i, "slack"));
      slacks[key] = slacks.count(key) ? std::min(slacks[key], slack) : slack;
    }
  }
  for (const std::string key : {"slow setup", "slow hold", "fast setup", "fast hold"})
    ASSERT_TRUE(slacks.count(key)) << "OpenSTA gave no " << key << " slack of the single-cycle group at y_q_reg/D";
}

// penknife-engine time with changes_and.tcl, run in `cwd`. Returns predicted.tsv.
std::string timeChanges(const std::string& exportDir, const std::string& cwd) {
  const std::string out = cwd + "/time";
  fs::create_directories(out);
  ToolRun result = engine({"time", "-export", exportDir, "-changes", caseDir(kCase) + "/changes_and.tcl", "-out", out}, cwd);
  EXPECT_EQ(0, result.code) << result.describe();
  return out + "/predicted.tsv";
}

// The single-cycle rows of y_q_reg/D in predicted.tsv against OpenSTA
void expectSingleCycleSlacks(const std::string& exportDir, const std::string& predictedFile,
                             const std::map<std::string, double>& slacks) {
  Table predicted;
  ASSERT_EQ("", readTable(predictedFile, kPredictedHeader, predicted));
  std::set<std::string> seen;
  for (size_t i = 0; i < predicted.rows.size(); ++i) {
    if (predicted.at(i, "endpoint") != "y_q_reg/D") continue;
    std::string clock, edge, exception;
    const std::string corner = predicted.at(i, "corner");
    ASSERT_TRUE(resolveGroup(exportDir, "func", corner, predicted.at(i, "group"), clock, edge, exception))
        << "predicted.tsv:" << predicted.lines[i] << ": unknown group";
    if (exception != "-") continue;
    const std::string key = corner + " " + predicted.at(i, "check");
    seen.insert(key);
    EXPECT_NEAR(slacks.at(key), number(predicted.at(i, "predicted")), kTolerance)
        << "predicted.tsv:" << predicted.lines[i] << " " << key
        << ": OpenSTA applies a setup uncertainty of 0.15 ns and a hold uncertainty of 0.05 ns";
  }
  for (const auto& [key, slack] : slacks)
    EXPECT_TRUE(seen.count(key)) << "no " << key << " row for the single-cycle group of y_q_reg/D\n"
                                 << readText(predictedFile);
}

// PATCH SHAPES
std::set<std::string> patchCellsOf(const PlanResult& r) {
  std::set<std::string> cells = r.changeSummary.created;
  cells.insert(r.changeSummary.usedSpares.begin(), r.changeSummary.usedSpares.end());
  return cells;
}

bool isBuffer(const std::string& master) { return master.rfind("sg13g2_buf_", 0) == 0; }

// The patch cell that drives a register's D pin, or empty
std::string driverOfD(const PlanResult& r, const std::string& reg) {
  auto drivers = r.patched.drivers();
  const std::string net = r.patched.instances.at(reg).pins.at("D");
  if (!drivers.count(net) || drivers[net].size() != 1) return "";
  const std::string& pin = drivers[net].front();
  const std::string cell = pin.substr(0, pin.rfind('/'));
  return patchCellsOf(r).count(cell) ? cell : "";
}

// The net that a pin reaches through patch buffers, or its own net
std::string sourceThroughBuffers(const PlanResult& r, const std::string& net) {
  auto drivers = r.patched.drivers();
  std::string at = net;
  for (int depth = 0; depth < 4; ++depth) {
    if (!drivers.count(at) || drivers[at].size() != 1) return at;
    const std::string& driver = drivers[at].front();
    auto slash = driver.rfind('/');
    if (slash == std::string::npos) return at;
    const std::string inst = driver.substr(0, slash);
    if (!patchCellsOf(r).count(inst) || !isBuffer(r.patched.instances.at(inst).cell)) return at;
    at = r.patched.instances.at(inst).pins.at("A");
  }
  return at;
}

// revised.v with an exception matched at the endpoint in the mode: the new
// single-cycle group at y_q_reg/D gets no derived required time, so code 3
// with y_q_reg/D unmapped as TIMING and left on m. The timer does not time
// v_q_reg/D behind its false path, so the reference has no check there and its
// change maps.
void expectNoDerivedRequired(const PlanResult& r) {
  ASSERT_EQ(3, r.run.code) << describe(r);
  ASSERT_EQ(1u, r.unmapped.rows.size()) << describe(r);
  EXPECT_EQ("y_q_reg/D", r.unmapped.at(0, "point")) << describe(r);
  EXPECT_EQ("TIMING", r.unmapped.at(0, "reason")) << describe(r);
  EXPECT_TRUE(contains(r.unmapped.at(0, "detail"), "y_q_reg/D")) << describe(r);
  EXPECT_EQ("m", r.patched.instances.at("y_q_reg").pins.at("D")) << "y_q_reg/D was mapped\n" << describe(r);
  EXPECT_FALSE(driverOfD(r, "v_q_reg").empty()) << "v_q_reg/D is not driven by a patch cell\n" << describe(r);
}

// revised.v without such an exception: code 0, each register behind a patch and2
void expectBothMapped(const PlanResult& r) {
  ASSERT_EQ(0, r.run.code) << describe(r);
  for (const std::string reg : {"y_q_reg", "v_q_reg"}) {
    const std::string gate = driverOfD(r, reg);
    ASSERT_FALSE(gate.empty()) << reg << "/D is not driven by a patch cell\n" << describe(r);
    EXPECT_EQ("sg13g2_and2_1", r.patched.instances.at(gate).cell) << describe(r);
  }
}

// A plan on the export of `b`, run in its own folder under b.work
void planOn(const Block& b, const std::string& folder, const std::string& revised, PlanResult& r,
            const std::vector<std::string>& options = {}) {
  r.work = b.work + "/" + folder;
  fs::create_directories(r.work);
  r.exportDir = b.exportDir;
  runPlanOn(r, caseDir(kCase) + "/" + revised, options, 120);
}

// BAD INPUT
// Runs plan on an edited copy of the export and expects code 2 with nothing
// but error.txt written.
std::string refusedPlan(const std::string& exportDir, const std::string& work) {
  const std::string out = work + "/plan";
  fs::create_directories(out);
  auto before = treeHashes(exportDir);
  ToolRun result =
      engine({"plan", "-export", exportDir, "-revised", caseDir(kCase) + "/revised.v", "-out", out}, work, 120);
  EXPECT_EQ(2, result.code) << result.describe();
  EXPECT_EQ(std::vector<std::string>{"error.txt"}, listDir(out)) << "a refused export must leave only error.txt";
  EXPECT_EQ(before, treeHashes(exportDir)) << "plan changed its export";
  return errorText(result, out);
}

// Deletes every command of the file that starts with `name`, continuation
// lines included. Returns how many were deleted.
int removeCommands(const std::string& path, const std::string& name) {
  int removed = 0;
  bool inside = false;
  std::string text;
  for (const auto& line : textLines(readText(path))) {
    const bool starts = line.rfind(name + " ", 0) == 0 || line == name || line.rfind(name + "\\", 0) == 0;
    if (!inside && starts) ++removed;
    const bool drop = inside || starts;
    inside = drop && !line.empty() && line.back() == '\\';
    if (!drop) text += line + "\n";
  }
  writeText(path, text);
  return removed;
}

// Line number of the first line that holds the text, 0 if none
int lineOf(const std::string& path, const std::string& text) {
  auto lines = textLines(readText(path));
  for (size_t i = 0; i < lines.size(); ++i)
    if (contains(lines[i], text)) return static_cast<int>(i) + 1;
  return 0;
}

// Puts the line into the file before its line `before` (1-based), or at the
// end when `before` is 0. Returns the new line's number.
int insertLine(const std::string& path, const std::string& line, int before) {
  auto lines = textLines(readText(path));
  size_t at = before > 0 ? static_cast<size_t>(before - 1) : lines.size();
  lines.insert(lines.begin() + static_cast<long>(at), line);
  std::string text;
  for (const auto& each : lines) text += each + "\n";
  writeText(path, text);
  return static_cast<int>(at) + 1;
}

}  // namespace

// V1: THE MODE SDC READ THROUGH SOURCE AND READ_SDC
// func.sdc sets an uncertainty of 0.05 ns and sources shared.sdc through a
// variable, and shared.sdc runs read_sdc on limits.sdc, which sets a setup
// uncertainty of 0.15 ns, set_max_fanout 6 and set_false_path -to v_q_reg/D.

TEST(Export, TimerSdcWrittenForEachMode) {
  Block b;
  exportBlock(b, freshDir(testName()), "");
  if (HasFatalFailure()) return;
  const std::string path = timerSdcPath(b.exportDir);
  ASSERT_EQ(b.exportDir + "/sdc_func.sdc", path) << "design.tsv must name sdc_func.sdc under timer_sdc.func\n"
                                                 << readText(b.exportDir + "/design.tsv");
  ASSERT_TRUE(exists(path)) << path;
  const std::string text = readText(path);

  // What the timer applied, with no command that reads another file
  EXPECT_GT(lineOf(path, "current_design timer_sdc"), 0) << text;
  EXPECT_GT(lineOf(path, "set_clock_uncertainty -setup 0.150000"), 0) << text;
  EXPECT_GT(lineOf(path, "set_clock_uncertainty -hold 0.050000"), 0) << text;
  EXPECT_GT(lineOf(path, "set_max_fanout 6.000000 [current_design]"), 0) << text;
  EXPECT_GT(lineOf(path, "[get_pins {v_q_reg/D}]"), 0) << text;
  for (const std::string form : {"source", "read_sdc", "foreach", "proc "})
    for (const auto& line : textLines(text)) EXPECT_FALSE(line.rfind(form, 0) == 0) << path << ": " << line;
}

// The false path withholds every derived required time, so it is taken out of
// the export's file here. The uncertainty left is the one that the timer read
// behind read_sdc, and the false path to v_q_reg/D does not touch OpenSTA's
// slacks at y_q_reg/D.
TEST(Time, TimerSdcUncertaintyBehindReadSdc) {
  PK_REQUIRE(missingEngine());
  Block b;
  const std::string work = freshDir(testName());
  exportBlock(b, work, "");
  if (HasFatalFailure()) return;
  std::map<std::string, double> slacks;
  staSlacks(work, b.sdc, work + "/constraints", slacks);
  if (HasFatalFailure()) return;

  const std::string exportDir = copyExport(b, work + "/no_false_path/export");
  ASSERT_EQ(1, removeCommands(timerSdcPath(exportDir), "set_false_path")) << timerSdcPath(exportDir);
  const std::string predicted = timeChanges(exportDir, work + "/no_false_path");
  if (HasFailure()) return;
  expectSingleCycleSlacks(exportDir, predicted, slacks);
}

// en has 5 loads. Moving w0_q_reg/D and w1_q_reg/D onto it gives 7, within
// Liberty's 8 but over the SDC's 6, so a buffer must take them.
TEST(Plan, TimerSdcFanoutLimitBehindReadSdc) {
  Block b;
  exportBlock(b, freshDir(testName()), "");
  if (HasFatalFailure()) return;
  PlanResult r;
  planOn(b, "fanout", "revised_fanout.v", r);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);

  EXPECT_EQ(5, fanout(r.current, "en"));
  EXPECT_LE(fanout(r.patched, "en"), 6) << "set_max_fanout 6 of limits.sdc\n" << describe(r);
  for (const auto& net : r.changeSummary.changedNets)
    if (r.patched.nets.count(net)) {
      EXPECT_LE(fanout(r.patched, net), 6) << net << "\n" << describe(r);
    }
  int buffers = 0;
  for (const auto& cell : patchCellsOf(r)) buffers += isBuffer(r.patched.instances.at(cell).cell) ? 1 : 0;
  EXPECT_EQ(1, buffers) << describe(r);
  for (const std::string reg : {"w0_q_reg", "w1_q_reg"})
    EXPECT_EQ("en", sourceThroughBuffers(r, r.patched.instances.at(reg).pins.at("D")))
        << reg << "/D must reach en through buffers only\n" << describe(r);
}

// The revision gives y_q_reg/D and v_q_reg/D each a single-cycle group that
// they had no row of. With the false path in the export's file y_q_reg/D does
// not map, and without it both do.
TEST(Plan, TimerSdcFalsePathBehindReadSdc) {
  Block b;
  exportBlock(b, freshDir(testName()), "");
  if (HasFatalFailure()) return;
  PlanResult r;
  planOn(b, "false_path", "revised.v", r, {"-allow_partial"});
  if (HasFatalFailure()) return;
  expectNoDerivedRequired(r);

  Block edited = b;
  edited.exportDir = copyExport(b, b.work + "/no_false_path/export");
  ASSERT_EQ(1, removeCommands(timerSdcPath(edited.exportDir), "set_false_path"));
  PlanResult without;
  planOn(edited, "no_false_path", "revised.v", without);
  if (HasFatalFailure()) return;
  expectBothMapped(without);

  // A maximum delay without -from is matched at the endpoint too
  Block bounded = edited;
  bounded.exportDir = copyExport(edited, b.work + "/max_delay/export");
  const std::string path = timerSdcPath(bounded.exportDir);
  insertLine(path, "set_max_delay\\", lineOf(path, "set_timing_derate -early"));
  insertLine(path, "    -to [get_pins {z_q_reg/D}] 1.500000", lineOf(path, "set_timing_derate -early"));
  PlanResult limited;
  planOn(bounded, "max_delay", "revised.v", limited, {"-allow_partial"});
  if (HasFatalFailure()) return;
  expectNoDerivedRequired(limited);
}

// V2: WHERE PLAN IS STARTED
// plain/func.sdc ends with "source limits.sdc", which the export session finds
// in its own working folder. Plan and time then run from a folder without
// limits.sdc, from one with another limits.sdc, and after the setup's SDC
// files are gone.
TEST(Time, TimerSdcIndependentOfFolder) {
  PK_REQUIRE(missingEngine());
  Block b;
  const std::string work = freshDir(testName());
  const std::string session = work + "/session";
  fs::create_directories(session);
  fs::copy_file(caseDir(kCase) + "/plain/session/limits.sdc", session + "/limits.sdc");
  exportBlock(b, work, "plain");
  if (HasFatalFailure()) return;
  ASSERT_FALSE(exists(work + "/constraints/limits.sdc"));
  std::map<std::string, double> slacks;
  staSlacks(work, b.sdc, session, slacks);
  if (HasFatalFailure()) return;

  const std::string empty = work + "/empty";
  const std::string other = work + "/other";
  const std::string bare = work + "/bare";
  for (const auto& folder : {empty, other, bare}) fs::create_directories(folder);
  writeText(other + "/limits.sdc", "set_clock_uncertainty -setup 0.30 [all_clocks]\nset_max_fanout 2 [current_design]\n");

  std::map<std::string, std::string> predicted;
  std::map<std::string, PlanResult> plans;
  for (const auto& folder : {empty, other, bare}) {
    SCOPED_TRACE(folder);
    if (folder == bare) {
      fs::remove_all(work + "/constraints");
      fs::remove_all(session);
    }
    predicted[folder] = timeChanges(b.exportDir, folder);
    expectSingleCycleSlacks(b.exportDir, predicted[folder], slacks);
    PlanResult& r = plans[folder];
    r.work = folder;
    r.exportDir = b.exportDir;
    runPlanOn(r, caseDir(kCase) + "/revised_fanout.v", {}, 120);
    if (HasFatalFailure()) return;
    EXPECT_EQ(0, r.run.code) << describe(r);
    EXPECT_LE(fanout(r.patched, "en"), 6) << describe(r);
  }
  EXPECT_EQ(readText(predicted[empty]), readText(predicted[other])) << "time depends on its working folder";
  EXPECT_EQ(readText(predicted[empty]), readText(predicted[bare])) << "time reads the setup's SDC files";
  EXPECT_EQ(readText(plans[empty].out + "/changes.tcl"), readText(plans[other].out + "/changes.tcl"))
      << "plan depends on its working folder";
  EXPECT_EQ(readText(plans[empty].out + "/changes.tcl"), readText(plans[bare].out + "/changes.tcl"))
      << "plan reads the setup's SDC files";
}

// MULTI-LINE COMMANDS
// write_sdc puts each exception and clock group over several lines joined by
// backslashes, with lists of pins and clocks. v_q_reg/D sits in the middle of
// a false path's pin list, and the clock groups and a setup false path to two
// virtual clocks carry clock lists. Both false paths are read, and once they
// are taken out the rest is read or skipped with no error.
TEST(Plan, TimerSdcMultiLineCommands) {
  PK_REQUIRE(missingEngine());
  Block b;
  const std::string work = freshDir(testName());
  exportBlock(b, work, "multiline");
  if (HasFatalFailure()) return;

  // The file holds the forms this test is about
  const std::string path = timerSdcPath(b.exportDir);
  ASSERT_TRUE(exists(path)) << "design.tsv names no timer SDC of func\n" << readText(b.exportDir + "/design.tsv");
  auto lines = textLines(readText(path));
  int continued = 0;
  bool pinInside = false, clockList = false;
  for (size_t i = 1; i < lines.size(); ++i) {
    if (lines[i - 1].empty() || lines[i - 1].back() != '\\') continue;
    ++continued;
    pinInside = pinInside || (contains(lines[i], "[get_pins {v_q_reg/D}]") && lines[i].back() == '\\');
    clockList = clockList || contains(lines[i], "[get_clocks {vclk_b}]");
  }
  EXPECT_GE(continued, 8) << path;
  ASSERT_TRUE(pinInside) << path << " has no continuation line with v_q_reg/D inside a list";
  ASSERT_TRUE(clockList) << path << " has no continuation line of a clock list";

  PlanResult r;
  planOn(b, "plan", "revised.v", r, {"-allow_partial"});
  if (HasFatalFailure()) return;
  expectNoDerivedRequired(r);

  Block edited = b;
  edited.exportDir = copyExport(b, work + "/no_false_path/export");
  ASSERT_EQ(2, removeCommands(timerSdcPath(edited.exportDir), "set_false_path"));
  PlanResult without;
  planOn(edited, "no_false_path", "revised.v", without);
  if (HasFatalFailure()) return;
  expectBothMapped(without);

  std::map<std::string, double> slacks;
  staSlacks(work, b.sdc, work + "/constraints", slacks);
  if (HasFatalFailure()) return;
  const std::string predicted = timeChanges(edited.exportDir, work + "/no_false_path");
  if (HasFailure()) return;
  expectSingleCycleSlacks(edited.exportDir, predicted, slacks);
}

// COMMANDS THAT ARE SKIPPED
// Limits on ports and pins, lower limits and the listed commands carry nothing
// the engine uses. Written into the export's file, each leaves the plan as it
// was.
TEST(Plan, TimerSdcSkippedCommandsChangeNothing) {
  PK_REQUIRE(missingEngine());
  Block b;
  const std::string work = freshDir(testName());
  exportBlock(b, work, "");
  if (HasFatalFailure()) return;
  PlanResult plain;
  planOn(b, "plain", "revised_fanout.v", plain);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, plain.run.code) << describe(plain);

  Block edited = b;
  edited.exportDir = copyExport(b, work + "/edited_export");
  const std::string path = timerSdcPath(edited.exportDir);
  ASSERT_TRUE(exists(path));
  for (const std::string line :
       {"set_max_fanout 2.000000 [get_ports {run_in}]", "set_max_transition 0.010000 [get_pins {u_en/X}]",
        "set_max_capacitance 0.001000 [get_ports {m0_out}]", "set_min_fanout 1.000000 [current_design]",
        "set_min_capacitance 0.001000 [current_design]", "set_load -pin_load 0.005000 [get_ports {w0_out}]",
        "set_driving_cell -lib_cell sg13g2_buf_1 -pin {X} [get_ports {x0_in}]",
        "set_case_analysis 1 [get_ports {run_in}]", "set_disable_timing [get_cells {u_mask_4}]",
        "group_path -name inputs\\", "    -from [list [get_ports {d0_in}]\\", "           [get_ports {d1_in}]]",
        "set_max_time_borrow 0.100000 [get_clocks {clk}]", "set sta_propagate_all_clocks 1",
        "set timing_enable_preset_clear_arcs 0", "# written by hand", ""})
    insertLine(path, line, 0);

  PlanResult r;
  planOn(edited, "edited", "revised_fanout.v", r);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);
  EXPECT_EQ(readText(plain.out + "/changes.tcl"), readText(r.out + "/changes.tcl")) << describe(r);
}

// BAD INPUT
// A line of the export's SDC that the engine neither reads nor skips stops the
// plan with code 2, naming the file and line.
struct BadLine {
  std::string line;
  std::string why;
};

TEST(Plan, TimerSdcUnreadLineIsBadInput) {
  PK_REQUIRE(missingEngine());
  Block b;
  const std::string work = freshDir(testName());
  exportBlock(b, work, "");
  if (HasFatalFailure()) return;
  ASSERT_TRUE(exists(timerSdcPath(b.exportDir)));

  const std::vector<BadLine> cases{
      {"set_clock_gating_check -setup 0.100000 [current_design]", "a command not listed"},
      {"set_ideal_network [get_nets {clk_l0}]", "a command not listed"},
      {"source extra.sdc", "a command not listed"},
      {"foreach clock [all_clocks] { set_clock_uncertainty 0.3 $clock }", "a loop"},
      {"set_timing_derate -data -late 1.050000", "a derate with -data"},
      {"set_timing_derate -cell_check -late 1.050000", "a derate with -cell_check"},
      {"set_timing_derate -clock -early 0.950000", "a derate with -clock"},
      {"set_timing_derate -late -rise 1.050000", "a derate with -rise"},
      {"set_timing_derate -cell_delay -late 1.050000 [get_cells {u_en}]", "a derate on an object"},
      {"set_clock_uncertainty -setup clk", "an uncertainty without a number"},
      {"set_max_fanout [current_design]", "a limit without a number"},
      {"set_max_transition fast [current_design]", "a limit that is not a number"},
      {"set_false_path -to [get_pins {y_q_reg/D}", "unbalanced brackets"},
      {"set_false_path -to [get_pins {y_q_reg/D]", "unbalanced braces"},
  };
  for (size_t i = 0; i < cases.size(); ++i) {
    SCOPED_TRACE(cases[i].why + ": " + cases[i].line);
    const std::string folder = work + "/case" + std::to_string(i);
    const std::string exportDir = copyExport(b, folder + "/export");
    const std::string path = timerSdcPath(exportDir);
    const int line = insertLine(path, cases[i].line, lineOf(path, "set_timing_derate -late"));
    const std::string message = refusedPlan(exportDir, folder);
    EXPECT_TRUE(namesFileAndLine(message, "sdc_func.sdc", line))
        << "the error does not name sdc_func.sdc line " << line << ":\n" << message;
  }

  // A command cut off at the end of the file
  {
    const std::string folder = work + "/cut";
    const std::string exportDir = copyExport(b, folder + "/export");
    const std::string path = timerSdcPath(exportDir);
    const int line = insertLine(path, "set_false_path\\", 0);
    const std::string message = refusedPlan(exportDir, folder);
    EXPECT_TRUE(namesFileAndLine(message, "sdc_func.sdc", line))
        << "the error does not name sdc_func.sdc line " << line << ":\n" << message;
  }
}

// Derates and top that differ from the rest of the export
TEST(Plan, TimerSdcDisagreeingWithExportIsBadInput) {
  PK_REQUIRE(missingEngine());
  Block b;
  const std::string work = freshDir(testName());
  exportBlock(b, work, "");
  if (HasFatalFailure()) return;
  ASSERT_TRUE(exists(timerSdcPath(b.exportDir)));

  const std::vector<std::pair<std::string, std::string>> edits{
      {"set_timing_derate -late 1.050000", "set_timing_derate -late 1.100000"},
      {"set_timing_derate -early 0.950000", "set_timing_derate -early 0.900000"},
      {"current_design timer_sdc", "current_design other_block"},
  };
  for (size_t i = 0; i < edits.size(); ++i) {
    SCOPED_TRACE(edits[i].second);
    const std::string folder = work + "/case" + std::to_string(i);
    const std::string exportDir = copyExport(b, folder + "/export");
    const std::string path = timerSdcPath(exportDir);
    std::string text = readText(path);
    const auto at = text.find(edits[i].first + "\n");
    ASSERT_NE(std::string::npos, at) << path << " lacks " << edits[i].first;
    text.replace(at, edits[i].first.size(), edits[i].second);
    writeText(path, text);
    const std::string message = refusedPlan(exportDir, folder);
    EXPECT_TRUE(contains(message, "sdc_func.sdc")) << message;
  }
}

// An export written before the timer's SDC was part of it
TEST(Plan, ExportWithoutTimerSdcIsRefused) {
  PK_REQUIRE(missingEngine());
  Block b;
  const std::string work = freshDir(testName());
  exportBlock(b, work, "");
  if (HasFatalFailure()) return;
  const std::string path = timerSdcPath(b.exportDir);
  ASSERT_TRUE(exists(path)) << "design.tsv names no timer SDC of func";

  // The file gone, its key kept
  {
    const std::string folder = work + "/no_file";
    const std::string exportDir = copyExport(b, folder + "/export");
    fs::remove(timerSdcPath(exportDir));
    const std::string message = refusedPlan(exportDir, folder);
    EXPECT_TRUE(contains(message, "sdc_func.sdc")) << message;
    EXPECT_TRUE(contains(message, "again")) << "the error must ask for the block to be exported again:\n" << message;
  }

  // Neither file nor key, as an older export
  {
    const std::string folder = work + "/no_key";
    const std::string exportDir = copyExport(b, folder + "/export");
    fs::remove(timerSdcPath(exportDir));
    std::string design;
    for (const auto& line : textLines(readText(exportDir + "/design.tsv")))
      if (line.rfind("timer_sdc.", 0) != 0) design += line + "\n";
    writeText(exportDir + "/design.tsv", design);
    const std::string message = refusedPlan(exportDir, folder);
    EXPECT_TRUE(contains(message, "again")) << "the error must ask for the block to be exported again:\n" << message;
  }
}
