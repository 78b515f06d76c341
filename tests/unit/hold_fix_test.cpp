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
