#include <filesystem>
#include <set>

#include "checks.h"

using namespace pk;
namespace fs = std::filesystem;

namespace {

std::string describe(const PlanResult& r) {
  return "plan output in " + r.out + "\n" + readText(r.out + "/patch.tsv") + readText(r.out + "/changes.tcl") +
         readText(r.out + "/unmapped.tsv");
}

std::set<std::string> loadsOf(const Netlist& netlist, const std::string& net) {
  auto sinks = netlist.sinks();
  if (!sinks.count(net)) return {};
  return {sinks[net].begin(), sinks[net].end()};
}

// The patch cell on r_q_reg/D and the nets of its inputs
void expectPatchAndOnData(const PlanResult& r) {
  const std::string net = r.patched.instances.at("r_q_reg").pins.at("D");
  auto drivers = r.patched.drivers();
  ASSERT_TRUE(drivers.count(net) && drivers[net].size() == 1) << "r_q_reg/D on " << net << "\n" << describe(r);
  const std::string driver = drivers[net].front();
  const std::string cell = driver.substr(0, driver.rfind('/'));
  EXPECT_TRUE(r.changeSummary.created.count(cell) || r.changeSummary.usedSpares.count(cell))
      << "r_q_reg/D is driven by " << driver << ", no patch cell\n" << describe(r);
  const Instance& instance = r.patched.instances.at(cell);
  EXPECT_EQ(0u, instance.cell.rfind("sg13g2_and2_", 0)) << cell << " is " << instance.cell << "\n" << describe(r);
  std::set<std::string> inputs;
  for (const auto& [pin, connected] : instance.pins)
    if (library().count(instance.cell) && library().at(instance.cell).direction.count(pin) &&
        library().at(instance.cell).direction.at(pin) == "input")
      inputs.insert(connected);
  EXPECT_EQ((std::set<std::string>{"a_in", "s_in"}), inputs) << describe(r);
}

void expectNoLoadGained(const PlanResult& r, const std::string& net) {
  auto before = loadsOf(r.current, net);
  for (const auto& load : loadsOf(r.patched, net)) EXPECT_TRUE(before.count(load)) << load << " joins " << net << "\n" << describe(r);
  for (const auto& [pin, connected] : r.changeSummary.connects)
    EXPECT_NE(net, connected) << pin << " joins the dont_touch net " << net << "\n" << describe(r);
}

}  // namespace

// DONT_TOUCH SIDE INPUT
// The side input of u_side is on the dont_touch t_out, so the fix moves down
// to r_q_reg/D and maps on the spare and2
TEST(Plan, DontTouchSideInputFixedBelow) {
  PlanResult r;
  runPlan("dont_touch_side_input", r, "revised.v", {}, 60);
  if (HasFatalFailure()) return;
  EXPECT_EQ(0, r.run.code) << describe(r);
  EXPECT_TRUE(r.unmapped.rows.empty()) << describe(r);
  expectPatchAndOnData(r);
  expectNoLoadGained(r, "t_out");
  if (r.patched.instances.count("u_side")) {
    EXPECT_EQ(r.current.instances.at("u_side").pins, r.patched.instances.at("u_side").pins) << describe(r);
  }
}

// The logic stage alone knows no dont_touch net and keeps the cheaper move
TEST(Diff, DontTouchUnknownToDiff) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingEngine());
  const std::string dir = caseDir("dont_touch_side_input");
  const std::string work = freshDir(testName());
  const std::string out = work + "/diff";
  fs::create_directories(out);
  ToolRun result = engine({"diff", "-liberty", liberty("slow"), "-current", dir + "/export/current.v", "-revised",
                           dir + "/revised.v", "-out", out},
                          work, 60);
  ASSERT_EQ(0, result.code) << result.describe();
  Patch patch;
  ASSERT_EQ("", readPatch(out + "/patch.tsv", patch));
  const std::string text = readText(out + "/patch.tsv");
  ASSERT_EQ(1, patch.count("move")) << text;
  EXPECT_EQ((std::vector<std::string>{"u_side/B", "s_in"}), patch.of("move").front()->fields) << text;
  EXPECT_EQ(0, patch.count("drive")) << text;
}

// r_d is dont_touch as well, so no pin on the way to the point may be rewired
TEST(Plan, DontTouchDataNetReported) {
  PlanResult r;
  runPlan("dont_touch_data_net", r, "revised.v", {"-allow_partial"}, 60);
  if (HasFatalFailure()) return;
  EXPECT_EQ(3, r.run.code) << describe(r);
  EXPECT_EQ(1u, r.unmapped.rows.size()) << describe(r);
  if (r.unmapped.rows.size() == 1) {
    EXPECT_EQ("r_q_reg/D", r.unmapped.at(0, "point")) << describe(r);
    EXPECT_EQ("DONT_TOUCH", r.unmapped.at(0, "reason")) << describe(r);
    const std::string detail = r.unmapped.at(0, "detail");
    EXPECT_TRUE(contains(detail, "r_d")) << "the detail does not name r_d: " << detail;
    EXPECT_FALSE(contains(detail, "t_out")) << "the detail names t_out: " << detail;
  }
  EXPECT_TRUE(r.changeSummary.created.empty()) << describe(r);
  EXPECT_TRUE(r.changeSummary.usedSpares.empty()) << describe(r);
  EXPECT_TRUE(r.changeSummary.rewired.empty()) << describe(r);
  EXPECT_TRUE(r.changeSummary.removed.empty()) << describe(r);
  EXPECT_EQ(loadsOf(r.current, "t_out"), loadsOf(r.patched, "t_out")) << describe(r);
  EXPECT_EQ(loadsOf(r.current, "r_d"), loadsOf(r.patched, "r_d")) << describe(r);
}

// u_side itself is dont_touch: the fix moves down to r_q_reg/D, and u_side,
// left without a load, stays as it is
TEST(Plan, DontTouchSideCellFixedBelow) {
  PlanResult r;
  runPlan("dont_touch_side_cell", r, "revised.v", {"-allow_partial"}, 60);
  if (HasFatalFailure()) return;
  for (size_t i = 0; i < r.unmapped.rows.size(); ++i)
    EXPECT_NE("r_q_reg/D", r.unmapped.at(i, "point")) << describe(r);
  expectPatchAndOnData(r);
  ASSERT_TRUE(r.patched.instances.count("u_side")) << "the dont_touch u_side is removed\n" << describe(r);
  EXPECT_EQ(r.current.instances.at("u_side").pins, r.patched.instances.at("u_side").pins) << describe(r);
  expectProve(caseDir("dont_touch_side_cell") + "/revised.v", r.work + "/patched.v", true, r.current.top, r.work);
  EXPECT_EQ(0, r.run.code) << "nothing the revision needs is left unmapped\n" << describe(r);
  EXPECT_TRUE(r.unmapped.rows.empty()) << describe(r);
}

// The cheapest tie is on the one sink of the dont_touch mode, which gives no
// candidate, so the three data pins below take it
TEST(Plan, DontTouchNetGivesNoCandidate) {
  PlanResult r;
  runPlan("dont_touch_net_candidate", r, "revised.v", {}, 60);
  if (HasFatalFailure()) return;
  EXPECT_EQ(0, r.run.code) << describe(r);
  EXPECT_TRUE(r.unmapped.rows.empty()) << describe(r);
  auto drivers = r.patched.drivers();
  for (const std::string reg : {"p_q_reg_0_", "p_q_reg_1_", "p_q_reg_2_"}) {
    const std::string net = r.patched.instances.at(reg).pins.at("D");
    ASSERT_TRUE(drivers.count(net) && drivers[net].size() == 1) << reg << "/D on " << net << "\n" << describe(r);
    const std::string driver = drivers[net].front();
    const std::string cell = driver.substr(0, driver.rfind('/'));
    ASSERT_TRUE(r.patched.instances.count(cell)) << reg << "/D driven by " << driver << "\n" << describe(r);
    EXPECT_EQ("sg13g2_tielo", r.patched.instances.at(cell).cell) << reg << "/D driven by " << driver << "\n"
                                                                  << describe(r);
  }
  expectNoLoadGained(r, "mode");
  EXPECT_EQ(r.current.instances.at("u_mode_out").pins, r.patched.instances.at("u_mode_out").pins) << describe(r);
}
