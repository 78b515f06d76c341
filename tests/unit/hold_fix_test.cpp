#include <cmath>
#include <map>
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

std::string driverOf(const Netlist& netlist, const std::string& net) {
  auto drivers = netlist.drivers();
  if (!drivers.count(net) || drivers[net].size() != 1) return "";
  return drivers[net].front();
}

bool isHoldFixCell(const std::string& master) {
  return master.rfind("sg13g2_dlygate", 0) == 0 || master.rfind("sg13g2_buf_", 0) == 0;
}

// The patch cell in front of a pin, or empty when the pin is not driven by one
std::string fixCellOf(const PlanResult& r, const std::string& instance, const std::string& pin) {
  const std::string net = r.patched.instances.at(instance).pins.at(pin);
  const std::string driver = driverOf(r.patched, net);
  if (driver.empty()) return "";
  const std::string cell = instanceOf(driver);
  if (!r.changeSummary.usedSpares.count(cell) && !r.changeSummary.created.count(cell)) return "";
  return cell;
}

// Every cell that changes.tcl creates names a library master
void expectCreatedCellsHaveMasters(const PlanResult& r) {
  for (const auto& change : r.changes) {
    if (change.command != "create_instance") continue;
    ASSERT_GE(change.args.size(), 2u) << "changes.tcl:" << change.line;
    EXPECT_TRUE(library().count(change.args[1]))
        << "changes.tcl:" << change.line << " creates " << change.args[0] << " of master '" << change.args[1] << "'";
  }
  for (const auto& name : r.changeSummary.created)
    EXPECT_TRUE(library().count(r.patched.instances.at(name).cell))
        << name << " has master '" << r.patched.instances.at(name).cell << "'";
}

}  // namespace

// SECOND HOLD FIX BESIDE A TAKEN SPARE
// The revision moves a_q_reg/D and b_q_reg/D onto g_in, whose minimum input
// delay leaves both about 16 ps short of hold at the fast corner. The one
// spare buffer near them, spare_buf_near, is the nearest candidate of both
// fixes. The first fix takes it, so the second must pass it over and go on to
// spare_buf_far or a free site.
TEST(HoldFix, SecondSinkPassesOverTakenSpare) {
  const std::string name = "hold_fix_taken_spare";
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingEngine());

  PlanResult r;
  runPlan(name, r, "revised.v", {}, 120);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);
  EXPECT_EQ(0u, r.unmapped.rows.size()) << describe(r);
  expectCreatedCellsHaveMasters(r);

  // One fix cell of its own in front of each D pin
  std::set<std::string> fixes;
  for (const std::string reg : {"a_q_reg", "b_q_reg"}) {
    const std::string fix = fixCellOf(r, reg, "D");
    ASSERT_FALSE(fix.empty()) << reg << "/D is not driven by a patch cell\n" << describe(r);
    EXPECT_TRUE(isHoldFixCell(r.patched.instances.at(fix).cell)) << fix << " is " << r.patched.instances.at(fix).cell;
    const auto& pins = r.patched.instances.at(fix).pins;
    ASSERT_TRUE(pins.count("A")) << describe(r);
    EXPECT_EQ("g_in", pins.at("A")) << fix << " must sit between g_in and " << reg << "\n" << describe(r);
    fixes.insert(fix);
  }
  EXPECT_EQ(2u, fixes.size()) << "a_q_reg/D and b_q_reg/D share one fix cell\n" << describe(r);
  EXPECT_EQ(1u, r.changeSummary.usedSpares.count("spare_buf_near")) << describe(r);

  // Hold of both pins within its margin at both corners
  for (const std::string pin : {"a_q_reg/D", "b_q_reg/D"}) {
    std::set<std::string> corners;
    for (size_t i : predictedRows(r, pin, "hold")) {
      corners.insert(r.predicted.at(i, "corner"));
      const double reference = number(r.predicted.at(i, "reference"));
      const double judged = (reference >= 0 ? number(r.predicted.at(i, "predicted"))
                                            : number(r.predicted.at(i, "delta"))) -
                            number(r.predicted.at(i, "margin"));
      EXPECT_GE(judged, 0.0) << "predicted.tsv:" << r.predicted.lines[i] << "\n" << describe(r);
    }
    EXPECT_EQ((std::set<std::string>{"slow", "fast"}), corners) << pin << "\n" << describe(r);
  }
  expectFeasible(r);
}

// HOLD FIX SHARED BY THE GROUPS THAT BREAK THE CHECK ALONE
// r_q_reg/D keeps +3.0 ps of hold slack at the fast corner through the short
// loop r_q_reg/Q, u_inv, u_hold_mux. The revision moves u_g0/A onto w0 and
// u_g1/A onto w1, two components that each take a load off r_n, and each
// alone breaks that check (OpenSTA: -9.2 ps and -5.4 ps). It also puts an
// and2 in front of c_q_reg/D, whose late c_in leaves it TIMING on any
// placement, so the whole set is infeasible and every component is judged
// alone.
namespace {

// The one fix cell between u_hold_mux and r_q_reg/D, or empty
std::string sharedFix(const PlanResult& r) {
  const std::string fix = fixCellOf(r, "r_q_reg", "D");
  if (fix.empty()) return "";
  const auto& pins = r.patched.instances.at(fix).pins;
  if (!pins.count("A") || driverOf(r.patched, pins.at("A")) != "u_hold_mux/X") return "";
  return fix;
}

std::map<std::string, std::string> reasonsByPoint(const PlanResult& r) {
  std::map<std::string, std::string> reasons;
  for (size_t i = 0; i < r.unmapped.rows.size(); ++i) reasons[r.unmapped.at(i, "point")] = r.unmapped.at(i, "reason");
  return reasons;
}

}  // namespace

TEST(HoldFix, EachGroupAloneBreaksOutsideCheck) {
  for (const std::string revised : {"revised_a.v", "revised_b.v"}) {
    SCOPED_TRACE(revised);
    PlanResult r;
    runPlan("hold_fix_shared", r, revised, {}, 120);
    if (HasFatalFailure()) return;
    ASSERT_EQ(0, r.run.code) << describe(r);
    EXPECT_FALSE(sharedFix(r).empty()) << "the group alone must need a fix at r_q_reg/D\n" << describe(r);
    expectFeasible(r);
  }
}

TEST(HoldFix, SecondGroupKeepsSharedFix) {
  PlanResult r;
  runPlan("hold_fix_shared", r, "revised.v", {"-allow_partial"}, 120);
  if (HasFatalFailure()) return;
  EXPECT_EQ(3, r.run.code) << describe(r);
  EXPECT_EQ((std::map<std::string, std::string>{{"c_q_reg/D", "TIMING"}}), reasonsByPoint(r)) << describe(r);
  EXPECT_EQ("c_in", r.patched.instances.at("c_q_reg").pins.at("D")) << describe(r);
  EXPECT_EQ("w0", r.patched.instances.at("u_g0").pins.at("A")) << describe(r);
  EXPECT_EQ("w1", r.patched.instances.at("u_g1").pins.at("A")) << describe(r);
  EXPECT_FALSE(sharedFix(r).empty()) << "r_q_reg/D needs one fix cell behind u_hold_mux\n" << describe(r);
  expectCreatedCellsHaveMasters(r);
  expectFeasible(r);
  expectProve(caseDir("hold_fix_shared") + "/revised_ab.v", r.work + "/patched.v", true, r.current.top, r.work);
}

// revised_late.v moves u_g0/A onto late_in, which arrives after the clock
// edge, so that component is TIMING on its own setup check at l0_q_reg/D. The
// fix at r_q_reg/D must stay with the move of u_g1/A, which breaks the check
// alone as well.
TEST(HoldFix, FixStaysWhenOtherOwnerIsDropped) {
  PlanResult r;
  runPlan("hold_fix_shared", r, "revised_late.v", {"-allow_partial"}, 120);
  if (HasFatalFailure()) return;
  EXPECT_EQ(3, r.run.code) << describe(r);
  EXPECT_EQ((std::map<std::string, std::string>{{"l0_q_reg/D", "TIMING"}}), reasonsByPoint(r)) << describe(r);
  EXPECT_EQ("r_n", r.patched.instances.at("u_g0").pins.at("A")) << describe(r);
  EXPECT_EQ("w1", r.patched.instances.at("u_g1").pins.at("A")) << describe(r);
  EXPECT_FALSE(sharedFix(r).empty()) << "r_q_reg/D needs one fix cell behind u_hold_mux\n" << describe(r);
  expectCreatedCellsHaveMasters(r);
  expectFeasible(r);
  expectProve(caseDir("hold_fix_shared") + "/revised_b.v", r.work + "/patched.v", true, r.current.top, r.work);
}
