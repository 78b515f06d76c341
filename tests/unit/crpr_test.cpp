#include <cmath>
#include <filesystem>
#include <iomanip>
#include <sstream>

#include "checks.h"

namespace fs = std::filesystem;
using namespace pk;

namespace {

const std::vector<std::string> kPredictedHeader{"mode",      "corner", "endpoint", "check",     "group",
                                                "reference", "delta",  "margin",   "predicted", "new"};
const std::vector<std::string> kCases{"crpr_shared_leaf", "crpr_shared_root", "crpr_shared_port",
                                      "crpr_shared_mux", "crpr_shared_mux_case"};

double number(const std::string& text) {
  double value = NAN;
  parseNumber(text, value);
  return value;
}

// Margin expected at cap_reg/D at the slow corner, in ns. The spread term and
// the band of the other rows are derived in each case's README.
struct Expected {
  double spreadTerm;
  double otherLow, otherHigh;
};

struct Row {
  std::string check;
  double predicted, margin;
  int line;
};

struct CaseRun {
  std::string work;
  std::string out;
  std::vector<Row> slowRows;  // cap_reg/D at the slow corner
  std::string predictedText;
};

void runCase(const std::string& caseName, CaseRun& r) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingEngine());
  r.work = freshDir(testName());
  const std::string exportDir = prepareExport(caseName, r.work);
  r.out = r.work + "/time";
  fs::create_directories(r.out);
  ToolRun result = engine(
      {"time", "-export", exportDir, "-changes", caseDir(caseName) + "/changes_move.tcl", "-out", r.out}, r.work);
  ASSERT_EQ(0, result.code) << result.describe();

  Table predicted;
  ASSERT_EQ("", readTable(r.out + "/predicted.tsv", kPredictedHeader, predicted));
  r.predictedText = readText(r.out + "/predicted.tsv");
  for (size_t i = 0; i < predicted.rows.size(); ++i) {
    if (predicted.at(i, "endpoint") != "cap_reg/D" || predicted.at(i, "corner") != "slow") continue;
    r.slowRows.push_back({predicted.at(i, "check"), number(predicted.at(i, "predicted")),
                          number(predicted.at(i, "margin")), predicted.lines[i]});
  }
}

// Setup rows lie inside the band. Hold rows gain slack here, so only the top
// of the band is held against them.
void expectMargins(const CaseRun& r, const Expected& expected) {
  bool setup = false, hold = false;
  const double low = expected.spreadTerm + expected.otherLow;
  const double high = expected.spreadTerm + expected.otherHigh;
  std::ostringstream band;
  band << std::fixed << std::setprecision(4) << "spread term " << expected.spreadTerm << " ns plus other rows of "
       << expected.otherLow << " to " << expected.otherHigh << " ns";
  for (const Row& row : r.slowRows) {
    const std::string where = "predicted.tsv:" + std::to_string(row.line) + " cap_reg/D " + row.check + " slow: ";
    ASSERT_FALSE(std::isnan(row.margin)) << where << "unparsed margin";
    if (row.check == "setup") {
      setup = true;
      EXPECT_GE(row.margin, low) << where << band.str();
      EXPECT_LE(row.margin, high) << where << band.str();
    } else if (row.check == "hold") {
      hold = true;
      EXPECT_LE(row.margin, high) << where << band.str();
    }
  }
  EXPECT_TRUE(setup && hold) << "no setup or hold row for cap_reg/D at the slow corner\n" << r.predictedText;
}

// OpenSTA on the moved netlist, with the wires of the case generator: the
// slow setup and hold slacks of cap_reg/D, worst over transitions.
void staSlacks(const std::string& caseName, const std::string& clock, const std::string& work,
               std::map<std::string, double>& slacks) {
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingSta());
  Netlist current, edited;
  ChangeSummary summary;
  std::vector<Change> list;
  ASSERT_EQ("", readNetlist(caseDir(caseName) + "/export/current.v", current));
  ASSERT_EQ("", readChangeList(caseDir(caseName) + "/changes_move.tcl", list));
  ASSERT_EQ("", applyChangeList(current, list, edited, summary));
  const std::string netlist = work + "/edited.v";
  writeText(netlist, edited.write());

  ToolRun wires = run({tools().openroad, "-no_init", "-no_splash", "-exit", tools().cases + "/write_export.tcl"}, work,
                      600,
                      {{"PK_CASE", caseDir(caseName)},
                       {"PK_OUT", work + "/edited"},
                       {"PK_NETLIST", netlist},
                       {"PK_WIRES_ONLY", "1"},
                       {"FLOW_HOME", tools().flowHome}});
  ASSERT_EQ(0, wires.code) << wires.describe();

  const std::string file = work + "/edited/slacks_slow.tsv";
  ToolRun sta = run({tools().sta, "-no_init", "-no_splash", "-exit", tools().unitDir + "/tcl/sta_slacks.tcl"}, work,
                    300,
                    {{"PK_TABLES", tools().cases + "/timing_tables.tcl"},
                     {"PK_LIB", liberty("slow")},
                     {"PK_NETLIST", netlist},
                     {"PK_TOP", current.top},
                     {"PK_SPEF", work + "/edited/slow.spef"},
                     {"PK_SDC", caseDir(caseName) + "/func.sdc"},
                     {"PK_OUT", file}});
  ASSERT_EQ(0, sta.code) << sta.describe();
  Table table;
  ASSERT_EQ("", readTable(file, {"pin", "clock", "edge", "exception", "check", "slack"}, table));
  for (size_t i = 0; i < table.rows.size(); ++i) {
    if (table.at(i, "pin") != "cap_reg/D" || table.at(i, "clock") != clock || table.at(i, "edge") != "r") continue;
    const std::string check = table.at(i, "check");
    double slack = number(table.at(i, "slack"));
    slacks[check] = slacks.count(check) ? std::min(slacks[check], slack) : slack;
  }
  ASSERT_TRUE(slacks.count("setup") && slacks.count("hold")) << file << " lacks cap_reg/D";
}

// The tighter margin must still cover the signed-off slack, so that a shared
// pin taken too deep shows as optimism.
void expectNoOptimism(const std::string& caseName, const std::string& clock, const CaseRun& r) {
  std::map<std::string, double> slacks;
  staSlacks(caseName, clock, r.work, slacks);
  if (::testing::Test::HasFatalFailure()) return;
  for (const Row& row : r.slowRows) {
    if (!slacks.count(row.check)) continue;
    EXPECT_LE(row.predicted - row.margin, slacks[row.check] + 0.001)
        << "predicted.tsv:" << row.line << " cap_reg/D " << row.check << " slow: predicted " << row.predicted
        << " less margin " << row.margin << " is above OpenSTA's " << slacks[row.check];
  }
}

void checkCase(const std::string& caseName, const Expected& expected, const std::string& clock = "clk") {
  CaseRun r;
  runCase(caseName, r);
  if (::testing::Test::HasFatalFailure()) return;
  expectMargins(r, expected);
  expectNoOptimism(caseName, clock, r);
}

}  // namespace

// New start point on the capture register's own leaf buffer
TEST(Time, CrprSharedLeaf) {
  checkCase("crpr_shared_leaf", {0.0517 - 0.0509, 0.0168, 0.0252});
}

// New start point whose clock leaves the capture path at the trunk
TEST(Time, CrprSharedRoot) {
  checkCase("crpr_shared_root", {0.0517 - 0.0203, 0.0205, 0.0267});
}

// Input port as the new start point keeps the whole spread
TEST(Time, CrprSharedInputPort) {
  checkCase("crpr_shared_port", {0.0517, 0.0014, 0.0075});
}

// Capture clock through a clock mux keeps the whole spread
TEST(Time, CrprSharedClockMux) {
  checkCase("crpr_shared_mux", {0.0691, 0.0164, 0.0247});
}

// Clock mux between two clock ports, its select held by case analysis
TEST(Time, CrprSharedMuxCaseAnalysis) {
  checkCase("crpr_shared_mux_case", {0.0658 - 0.0590, 0.0164, 0.0246}, "clk_b");
}

TEST(Time, CrprSharedTablesMatchGenerator) {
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
