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
const std::vector<std::string> kCases{"reroute_detour", "reroute_neighbour", "reroute_sink"};

double number(const std::string& text) {
  double value = NAN;
  parseNumber(text, value);
  return value;
}

struct Row {
  double delta, margin;
  int line;
};

// predicted.tsv rows keyed by "endpoint check corner"
struct TimeRun {
  std::map<std::string, Row> rows;
  std::string text;

  const Row* find(const std::string& endpoint, const std::string& check, const std::string& corner) const {
    auto found = rows.find(endpoint + " " + check + " " + corner);
    return found == rows.end() ? nullptr : &found->second;
  }
};

void runTime(const std::string& caseName, TimeRun& r) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingEngine());
  const std::string work = freshDir(testName());
  const std::string exportDir = prepareExport(caseName, work);
  const std::string out = work + "/time";
  fs::create_directories(out);
  ToolRun result = engine(
      {"time", "-export", exportDir, "-changes", caseDir(caseName) + "/changes_move.tcl", "-out", out}, work);
  ASSERT_EQ(0, result.code) << result.describe();

  Table predicted;
  ASSERT_EQ("", readTable(out + "/predicted.tsv", kPredictedHeader, predicted));
  r.text = readText(out + "/predicted.tsv");
  for (size_t i = 0; i < predicted.rows.size(); ++i) {
    const std::string key =
        predicted.at(i, "endpoint") + " " + predicted.at(i, "check") + " " + predicted.at(i, "corner");
    ASSERT_EQ(0u, r.rows.count(key)) << "predicted.tsv:" << predicted.lines[i] << " second row for " << key;
    r.rows[key] = {number(predicted.at(i, "delta")), number(predicted.at(i, "margin")), predicted.lines[i]};
  }
}

// Figures in ns, bands derived in the case README
void expectWithin(const TimeRun& r, const std::string& endpoint, const std::string& check, const std::string& corner,
                  const std::string& what, double low, double high) {
  const Row* row = r.find(endpoint, check, corner);
  ASSERT_NE(nullptr, row) << "no " << check << " row for " << endpoint << " at " << corner << "\n" << r.text;
  const double value = what == "delta" ? row->delta : row->margin;
  const std::string where =
      "predicted.tsv:" + std::to_string(row->line) + " " + endpoint + " " + check + " " + corner + " " + what;
  EXPECT_GE(value, low) << where;
  EXPECT_LE(value, high) << where;
}

}  // namespace

// Load of a rerouted net whose start route detours
TEST(Time, RerouteDetourLoad) {
  TimeRun r;
  runTime("reroute_detour", r);
  if (::testing::Test::HasFatalFailure()) return;
  expectWithin(r, "mid_reg/D", "setup", "slow", "delta", 0.078, 0.090);
  expectWithin(r, "mid_reg/D", "setup", "fast", "delta", 0.022, 0.029);
  expectWithin(r, "mid_reg/D", "setup", "slow", "margin", 0.0181, 1.0);
}

// Untouched neighbour loses its coupling to the rerouted net
TEST(Time, RerouteNeighbourLosesCoupling) {
  TimeRun r;
  runTime("reroute_neighbour", r);
  if (::testing::Test::HasFatalFailure()) return;

  // No setup row at either corner
  for (const std::string corner : {"slow", "fast"}) {
    const Row* setup = r.find("quiet_reg/D", "setup", corner);
    if (!setup) continue;
    ADD_FAILURE() << std::setprecision(4) << "predicted.tsv:" << setup->line << " quiet_reg/D setup " << corner
                  << " has delta " << setup->delta << " and margin " << setup->margin
                  << ", where late arrivals through u_quiet take the whole start load";
  }

  // Hold with the load less the coupling
  expectWithin(r, "quiet_reg/D", "hold", "slow", "delta", -0.0108, -0.0068);
  expectWithin(r, "quiet_reg/D", "hold", "fast", "delta", -0.0046, -0.0006);
  expectWithin(r, "quiet_reg/D", "hold", "slow", "margin", 0.0023, 0.0043);
  expectWithin(r, "quiet_reg/D", "hold", "fast", "margin", 0.0014, 0.0034);

  // Below 1 fF at both corners, so faint keeps its load
  for (const auto& [key, row] : r.rows)
    EXPECT_NE(0u, key.rfind("faint_reg/D ", 0)) << "predicted.tsv:" << row.line << " " << key;
}

// Far sink of a rerouted net bounded on its whole wire delay
TEST(Time, RerouteSinkAsNewWire) {
  TimeRun r;
  runTime("reroute_sink", r);
  if (::testing::Test::HasFatalFailure()) return;
  struct Corner {
    std::string name;
    double wire;  // timer's wire delay from u_drv/X to far_reg/D, worst transition
  };
  for (const Corner& corner : {Corner{"slow", 0.0336}, Corner{"fast", 0.0216}}) {
    const Row* far = r.find("far_reg/D", "setup", corner.name);
    const Row* near = r.find("near_reg/D", "setup", corner.name);
    ASSERT_TRUE(far && near) << "no setup rows for far_reg/D and near_reg/D at " << corner.name << "\n" << r.text;
    const double row = 0.25 * corner.wire + 0.002;
    EXPECT_GE(far->margin, row) << "predicted.tsv:" << far->line << " far_reg/D setup " << corner.name;

    // Both paths share the driver rows, so the margins differ by the wire rows.
    const double expected = 0.25 * corner.wire;
    EXPECT_NEAR(far->margin - near->margin, expected, 0.0015)
        << "predicted.tsv:" << far->line << " and " << near->line << " " << corner.name;
  }
}

TEST(Time, RerouteTablesMatchGenerator) {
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
