#include <algorithm>
#include <cmath>
#include <map>
#include <regex>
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
         readText(r.out + "/summary.tsv");
}

std::string instanceOf(const std::string& pin) { return pin.substr(0, pin.rfind('/')); }

std::string driverOf(const Netlist& netlist, const std::string& net) {
  auto drivers = netlist.drivers();
  if (!drivers.count(net) || drivers[net].size() != 1) return "";
  return drivers[net].front();
}

std::map<std::string, std::string> reasonsByPoint(const PlanResult& r) {
  std::map<std::string, std::string> reasons;
  for (size_t i = 0; i < r.unmapped.rows.size(); ++i) reasons[r.unmapped.at(i, "point")] = r.unmapped.at(i, "reason");
  return reasons;
}

struct Box {
  double x0, y0, x1, y1;
  bool overlaps(const Box& other) const {
    const double eps = 1e-6;
    return x0 < other.x1 - eps && other.x0 < x1 - eps && y0 < other.y1 - eps && other.y0 < y1 - eps;
  }
};

// The new cell that drives a pin, with the box that changes.tcl places it in
// (lower-left corner at -at, width from the LEF size of its master)
bool newDriverOf(const PlanResult& r, const std::string& instance, const std::string& pin, std::string& cell,
                 Box& box) {
  const std::string driver = driverOf(r.patched, r.patched.instances.at(instance).pins.at(pin));
  if (driver.empty()) return false;
  cell = instanceOf(driver);
  if (!r.changeSummary.created.count(cell)) return false;
  for (const auto& change : r.changes) {
    if (change.command != "create_instance" || change.args.empty() || change.args[0] != cell) continue;
    auto at = std::find(change.args.begin(), change.args.end(), "-at");
    if (at == change.args.end() || at + 1 == change.args.end()) return false;
    std::smatch match;
    static const std::regex point(R"(^\{?\s*(\S+)\s+(\S+?)\s*\}?$)");
    if (!std::regex_match(*(at + 1), match, point)) return false;
    box.x0 = number(match[1]);
    box.y0 = number(match[2]);
    box.x1 = box.x0 + (r.patched.instances.at(cell).cell == "sg13g2_tiehi" ? 1.92 : NAN);
    box.y1 = box.y0 + 3.78;
    return !std::isnan(box.x0) && !std::isnan(box.y0);
  }
  return false;
}

// A tie-high cell of the patch at a free site within 100 um of the pin, on the
// site grid of a row, over no cell and no placement blockage
void expectNewTieHigh(const PlanResult& r, const std::string& instance, const std::string& pin, std::string& tie) {
  Box box{};
  ASSERT_TRUE(newDriverOf(r, instance, pin, tie, box))
      << instance << "/" << pin << " is not driven by a new cell placed by changes.tcl\n" << describe(r);
  EXPECT_EQ("sg13g2_tiehi", r.patched.instances.at(tie).cell) << describe(r);
  EXPECT_EQ(1u, r.changeSummary.createdMasters.count("sg13g2_tiehi")) << describe(r);

  Table cells, rows, blockages;
  ASSERT_EQ("", readAnyTable(r.exportDir + "/cells.tsv", cells));
  ASSERT_EQ("", readAnyTable(r.exportDir + "/rows.tsv", rows));
  ASSERT_EQ("", readAnyTable(r.exportDir + "/blockages.tsv", blockages));
  bool onRow = false;
  for (size_t i = 0; i < rows.rows.size(); ++i) {
    const double x = number(rows.at(i, "x")), y = number(rows.at(i, "y")), step = number(rows.at(i, "step"));
    const double sites = number(rows.at(i, "sites"));
    const double index = (box.x0 - x) / step;
    if (std::fabs(box.y0 - y) < 1e-6 && std::fabs(index - std::round(index)) < 1e-6 && index >= -1e-6 &&
        box.x1 <= x + sites * step + 1e-6)
      onRow = true;
  }
  EXPECT_TRUE(onRow) << tie << " at " << box.x0 << " " << box.y0 << " is not on the site grid of a row";

  double pinX = NAN, pinY = NAN;
  for (size_t i = 0; i < cells.rows.size(); ++i) {
    const Box other{number(cells.at(i, "x")), number(cells.at(i, "y")),
                    number(cells.at(i, "x")) + number(cells.at(i, "width")),
                    number(cells.at(i, "y")) + number(cells.at(i, "height"))};
    const std::string master = cells.at(i, "master");
    if (cells.at(i, "instance") == instance) {
      pinX = (other.x0 + other.x1) / 2;
      pinY = (other.y0 + other.y1) / 2;
    }
    if (master.rfind("sg13g2_fill", 0) == 0 || master.rfind("sg13g2_decap", 0) == 0) continue;
    EXPECT_FALSE(box.overlaps(other)) << tie << " overlaps " << cells.at(i, "instance");
  }
  for (size_t i = 0; i < blockages.rows.size(); ++i) {
    if (blockages.at(i, "kind") != "placement" && blockages.at(i, "kind") != "halo") continue;
    const Box blocked{number(blockages.at(i, "x0")), number(blockages.at(i, "y0")), number(blockages.at(i, "x1")),
                      number(blockages.at(i, "y1"))};
    EXPECT_FALSE(box.overlaps(blocked)) << tie << " lies in a blockage";
  }
  ASSERT_FALSE(std::isnan(pinX)) << instance << " is not in cells.tsv";
  EXPECT_LE(std::max(std::fabs(box.x0 - pinX), std::fabs(box.y0 - pinY)), 100.0)
      << tie << " lies outside the window around " << instance;
}

}  // namespace

// CONSTANT 1 WITHOUT A TIE-HIGH CELL
// The revision ties t_q_reg/D high. The block has tie-low cells only (the
// spares' u_spare_lo and an unused spare_tie_0), so no tie net can give the
// constant, and a new sg13g2_tiehi is placed at a free site near the pin.
TEST(TieHigh, NewCellAtFreeSite) {
  PlanResult r;
  runPlan("tie_high_new_cell", r, "revised.v", {}, 60);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);
  EXPECT_EQ(0u, r.unmapped.rows.size()) << describe(r);
  std::string tie;
  expectNewTieHigh(r, "t_q_reg", "D", tie);
  if (HasFatalFailure()) return;

  // Only the tie is new, and it counts like any added cell
  EXPECT_EQ((std::set<std::string>{tie}), r.changeSummary.created) << describe(r);
  EXPECT_EQ("1", r.summary["new_cells"]) << describe(r);
  EXPECT_GE(number(r.summary["patch_cells"]), 2.0) << "the new tie and the rewired t_q_reg\n" << describe(r);
  EXPECT_EQ("u_in", r.patched.instances.at("u_q_reg").pins.at("D")) << describe(r);
  expectFeasible(r);
}

// With -metal_only no cell may be added, so the constant is reported with
// its reason, naming the constant and the pin, and nothing is placed.
TEST(TieHigh, MetalOnlyReportsConstant) {
  PlanResult r;
  runPlan("tie_high_new_cell", r, "revised.v", {"-metal_only", "-allow_partial"}, 60);
  if (HasFatalFailure()) return;
  EXPECT_EQ(3, r.run.code) << describe(r);
  ASSERT_EQ(1u, r.unmapped.rows.size()) << describe(r);
  EXPECT_EQ("t_q_reg/D", r.unmapped.at(0, "point")) << describe(r);
  EXPECT_EQ("UNSUPPORTED", r.unmapped.at(0, "reason")) << describe(r);
  const std::string detail = r.unmapped.at(0, "detail");
  EXPECT_NE(std::string::npos, detail.find("t_q_reg/D")) << "the detail must name the pin: " << detail;
  EXPECT_TRUE(std::regex_search(detail, std::regex(R"((^|[^\w.])1($|[^\w.])|1'b1|\bhigh\b)", std::regex::icase)))
      << "the detail must name the constant 1: " << detail;
  EXPECT_TRUE(r.changeSummary.created.empty()) << describe(r);
  EXPECT_EQ("t_in", r.patched.instances.at("t_q_reg").pins.at("D")) << describe(r);
}

// The same block with every free site blocked: a tie cell has no site within
// the window, so the change is NO_SITE.
TEST(TieHigh, NoFreeSiteIsNoSite) {
  PlanResult r;
  runPlan("tie_high_no_site", r, "revised.v", {"-allow_partial"}, 60);
  if (HasFatalFailure()) return;
  EXPECT_EQ(3, r.run.code) << describe(r);
  EXPECT_EQ((std::map<std::string, std::string>{{"t_q_reg/D", "NO_SITE"}}), reasonsByPoint(r)) << describe(r);
  EXPECT_TRUE(r.changeSummary.created.empty()) << describe(r);
  EXPECT_EQ("t_in", r.patched.instances.at("t_q_reg").pins.at("D")) << describe(r);
}

// tie_high_group ties l0_q_reg/D and l1_q_reg/D high, which breaks hold at
// the dont_touch r_q_reg/D, so that component is TIMING. a_q_reg/D is tied
// high by a component of its own, and its tie cell must not go with the
// dropped one.
TEST(TieHigh, DroppedGroupLeavesOtherTie) {
  PlanResult r;
  runPlan("tie_high_group", r, "revised.v", {"-allow_partial"}, 60);
  if (HasFatalFailure()) return;
  EXPECT_EQ(3, r.run.code) << describe(r);
  EXPECT_EQ((std::map<std::string, std::string>{{"l0_q_reg/D", "TIMING"}, {"l1_q_reg/D", "TIMING"}}),
            reasonsByPoint(r))
      << describe(r);
  EXPECT_EQ("r_n", r.patched.instances.at("l0_q_reg").pins.at("D")) << describe(r);
  EXPECT_EQ("r_n", r.patched.instances.at("l1_q_reg").pins.at("D")) << describe(r);
  std::string tie;
  expectNewTieHigh(r, "a_q_reg", "D", tie);
  if (HasFatalFailure()) return;
  auto problems = structuralProblems(r.patched);
  EXPECT_TRUE(problems.empty()) << r.work << "/patched.v has " << problems.size() << " problem(s)";
  expectFeasible(r);
  expectProve(caseDir("tie_high_group") + "/revised_a.v", r.work + "/patched.v", true, r.current.top, r.work);
}

// TIE NET AT ITS FANOUT LIMIT
// The revision ties the D pins of t0_q_reg to t8_q_reg high. The one tie-high
// net, hi_n, already drives five spare inputs, so it can take three more pins
// within the fanout limit of 8, and the others need new tie cells, none of
// which may drive more than 8 pins either.
TEST(TieHigh, TieNetTakesLoadsWithinLimit) {
  PlanResult r;
  runPlan("tie_net_fanout", r, "revised.v", {}, 60);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);
  EXPECT_EQ(0u, r.unmapped.rows.size()) << describe(r);

  auto sinks = r.patched.sinks();
  std::set<std::string> tieNets;
  for (int k = 0; k < 9; ++k) {
    const std::string reg = "t" + std::to_string(k) + "_q_reg";
    const std::string net = r.patched.instances.at(reg).pins.at("D");
    const std::string driver = driverOf(r.patched, net);
    ASSERT_FALSE(driver.empty()) << reg << "/D has no single driver\n" << describe(r);
    EXPECT_EQ("sg13g2_tiehi", r.patched.instances.at(instanceOf(driver)).cell) << reg << "/D on " << driver;
    tieNets.insert(net);
  }
  for (const auto& net : tieNets)
    EXPECT_LE(sinks[net].size(), 8u) << net << " drives " << sinks[net].size() << " pins\n" << describe(r);
  EXPECT_LE(sinks["hi_n"].size(), 8u) << describe(r);
  EXPECT_FALSE(r.changeSummary.created.empty()) << "six pins at least need a new tie cell\n" << describe(r);
  for (const auto& cell : r.changeSummary.created)
    EXPECT_EQ("sg13g2_tiehi", r.patched.instances.at(cell).cell) << describe(r);
  expectFeasible(r);
}

// CASE INPUTS
TEST(Cases, TieHighTablesMatchGenerator) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  const std::string work = freshDir(testName());
  for (const std::string name : {"tie_high_new_cell", "tie_high_no_site", "tie_high_group", "tie_net_fanout"}) {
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
