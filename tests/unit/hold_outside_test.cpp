#include <cmath>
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

std::string instanceOf(const std::string& pin) { return pin.substr(0, pin.rfind('/')); }

// The single driver of a net as INSTANCE/PIN, or empty
std::string driverOf(const Netlist& netlist, const std::string& net) {
  auto drivers = netlist.drivers();
  if (!drivers.count(net) || drivers[net].size() != 1) return "";
  return drivers[net].front();
}

bool isHoldFixCell(const std::string& master) {
  return master.rfind("sg13g2_dlygate", 0) == 0 || master.rfind("sg13g2_buf_", 0) == 0;
}

std::map<std::string, std::string> reasonsByPoint(const PlanResult& r) {
  std::map<std::string, std::string> reasons;
  for (size_t i = 0; i < r.unmapped.rows.size(); ++i) reasons[r.unmapped.at(i, "point")] = r.unmapped.at(i, "reason");
  return reasons;
}

}  // namespace

// HOLD FIX OUTSIDE THE PATCH
// The revision ties l0_q_reg/D and l1_q_reg/D low, which takes both far loads
// off r_n. u_inv then speeds up by about 18 ps at the fast corner, and the
// short loop r_q_reg/Q, u_inv, u_hold_mux into r_q_reg/D, which kept 8 ps of
// hold slack, fails. r_q_reg/D is not a point of the patch, so its fix comes
// from the rule for data pins outside it.
TEST(HoldOutside, FixInFrontOfUntouchedDataPin) {
  const std::string name = "hold_fix_outside";
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingEngine());

  PlanResult r;
  runPlan(name, r, "revised.v", {}, 60);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);
  EXPECT_TRUE(reasonsByPoint(r).empty()) << describe(r);

  // Patch cell in front of r_q_reg/D
  const std::string fix = instanceOf(driverOf(r.patched, r.patched.instances.at("r_q_reg").pins.at("D")));
  ASSERT_TRUE(r.changeSummary.usedSpares.count(fix) || r.changeSummary.created.count(fix))
      << "r_q_reg/D is not driven by a patch cell\n" << describe(r);
  EXPECT_TRUE(isHoldFixCell(r.patched.instances.at(fix).cell)) << fix << " is " << r.patched.instances.at(fix).cell;
  const auto& fixPins = r.patched.instances.at(fix).pins;
  ASSERT_TRUE(fixPins.count("A")) << describe(r);
  EXPECT_EQ("u_hold_mux/X", driverOf(r.patched, fixPins.at("A"))) << "the fix must sit between u_hold_mux and r_q_reg\n"
                                                                << describe(r);

  // The loads are tied, not moved
  for (const std::string reg : {"l0_q_reg", "l1_q_reg"}) {
    const std::string driver = driverOf(r.patched, r.patched.instances.at(reg).pins.at("D"));
    ASSERT_FALSE(driver.empty()) << reg << "/D has no single driver\n" << describe(r);
    EXPECT_TRUE(library().at(r.patched.instances.at(instanceOf(driver)).cell).tie) << reg << "/D on " << driver;
  }

  // Hold at r_q_reg/D predicted at both corners, each within its margin
  std::set<std::string> corners;
  for (size_t i : predictedRows(r, "r_q_reg/D", "hold")) {
    corners.insert(r.predicted.at(i, "corner"));
    EXPECT_GE(number(r.predicted.at(i, "predicted")) - number(r.predicted.at(i, "margin")), 0.0)
        << "row " << i << "\n" << describe(r);
  }
  EXPECT_EQ((std::set<std::string>{"slow", "fast"}), corners) << describe(r);
  expectFeasible(r);
}

// Same case with r_q_reg dont_touch. The fix would move r_q_reg/D, which the
// edit rules forbid, so the tie that breaks hold there can't be mapped.
TEST(HoldOutside, DontTouchRegisterGetsNoFix) {
  const std::string name = "hold_fix_outside_dont_touch";
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingEngine());

  PlanResult r;
  runPlan(name, r, "revised.v", {"-allow_partial"}, 60);
  if (HasFatalFailure()) return;
  EXPECT_EQ(3, r.run.code) << describe(r);
  auto reasons = reasonsByPoint(r);
  EXPECT_FALSE(reasons.empty()) << describe(r);
  for (const auto& [point, reason] : reasons) EXPECT_EQ("TIMING", reason) << point << "\n" << describe(r);
  EXPECT_EQ("r_d", r.patched.instances.at("r_q_reg").pins.at("D")) << describe(r);
  EXPECT_EQ("u_hold_mux/X", driverOf(r.patched, "r_d")) << describe(r);
  expectFeasible(r);
}
