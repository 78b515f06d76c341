#include <set>
#include <string>
#include <vector>

#include "checks.h"

using namespace pk;

namespace {

const std::string kCase = "inverted_state_output";

std::string describe(const PlanResult& r) {
  return "plan output in " + r.out + "\n" + readText(r.out + "/changes.tcl") + readText(r.out + "/unmapped.tsv");
}

std::string instanceOf(const std::string& instancePin) { return instancePin.substr(0, instancePin.rfind('/')); }

// INSTANCE/PIN that drives the net, looking back through buffers, or empty
std::string sourceOf(const Netlist& netlist, std::string net) {
  auto drivers = netlist.drivers();
  for (int depth = 0; depth < 8; ++depth) {
    if (!drivers.count(net) || drivers[net].size() != 1) return "";
    const std::string driver = drivers[net].front();
    if (driver.find('/') == std::string::npos) return driver;
    const Instance& inst = netlist.instances.at(instanceOf(driver));
    if (inst.cell.rfind("sg13g2_buf_", 0) != 0) return driver;
    net = inst.pins.at("A");
  }
  return "";
}

bool tiedHigh(const Netlist& netlist, const std::string& net) {
  const std::string source = sourceOf(netlist, net);
  return !source.empty() && source.find('/') != std::string::npos &&
         netlist.instances.at(instanceOf(source)).cell == "sg13g2_tiehi";
}

std::vector<std::string> usedSpareFlops(const PlanResult& r) {
  std::vector<std::string> flops;
  for (const auto& spare : r.changeSummary.usedSpares)
    if (library().at(r.patched.instances.at(spare).cell).sequential) flops.push_back(spare);
  return flops;
}

// Inverters that the change list puts to work, new or spare
std::vector<std::string> addedInverters(const PlanResult& r) {
  std::set<std::string> cells = r.changeSummary.created;
  cells.insert(r.changeSummary.usedSpares.begin(), r.changeSummary.usedSpares.end());
  std::vector<std::string> inverters;
  for (const auto& cell : cells)
    if (r.patched.instances.count(cell) && r.patched.instances.at(cell).cell.rfind("sg13g2_inv_", 0) == 0)
      inverters.push_back(cell);
  return inverters;
}

// Inverters whose input comes from the net, directly or through buffers
std::vector<std::string> invertersOn(const Netlist& netlist, const std::string& net) {
  std::vector<std::string> found;
  auto drivers = netlist.drivers();
  for (const auto& [name, inst] : netlist.instances) {
    if (inst.cell.rfind("sg13g2_inv_", 0) != 0 || !inst.pins.count("A")) continue;
    const std::string source = sourceOf(netlist, inst.pins.at("A"));
    if (!source.empty() && drivers.count(net) && drivers[net].size() == 1 && source == drivers[net].front())
      found.push_back(name);
  }
  return found;
}

void expectMappedAndProved(const PlanResult& r) {
  EXPECT_EQ(0, r.run.code) << describe(r);
  EXPECT_EQ("yes", r.summary.at("proved")) << "the plan's own proof\n" << describe(r);
  EXPECT_TRUE(r.unmapped.rows.empty()) << describe(r);
  for (const auto& master : r.changeSummary.createdMasters)
    EXPECT_FALSE(library().at(master).sequential) << "added state must use a spare flip-flop, not a new " << master;
}

}  // namespace

// SPARE FLIP-FLOPS WITHOUT AN INVERTED OUTPUT
// t_q_reg is read in both senses and every clk_a spare flip-flop has Q alone,
// so its inverted sense comes from an inverter on the spare's Q. The Q_N spare
// on clk_b has another clock function and must not be taken.
TEST(Plan, AddedStateInvertedOutputFromInverter) {
  PlanResult r;
  runPlan(kCase, r, "revised.v", {}, 120);
  if (HasFatalFailure()) return;
  expectMappedAndProved(r);

  auto flops = usedSpareFlops(r);
  ASSERT_EQ(1u, flops.size()) << describe(r);
  const std::string host = flops.front();
  EXPECT_TRUE(host == "spare_ffa_0" || host == "spare_ffa_1") << "t_q_reg is on " << host << "\n" << describe(r);
  const Instance& flop = r.patched.instances.at(host);
  ASSERT_FALSE(flop.pins.at("Q").empty()) << host << "/Q is left open\n" << describe(r);

  auto inverters = addedInverters(r);
  ASSERT_EQ(1u, inverters.size()) << "one inverter in the cover\n" << describe(r);
  EXPECT_EQ(host + "/Q", sourceOf(r.patched, r.patched.instances.at(inverters.front()).pins.at("A")))
      << inverters.front() << " is not fed by the spare's Q\n" << describe(r);
  EXPECT_EQ(inverters.front() + "/Y", sourceOf(r.patched, "flag_b")) << describe(r);
  expectFeasible(r);
}

// An added state read only in its plain sense gets no inverter, alone or
// beside one whose inverted sense the patch reads
TEST(Plan, AddedStatePlainOutputTakesNoInverter) {
  {
    SCOPED_TRACE("revised_plain_only.v");
    PlanResult r;
    runPlan(kCase, r, "revised_plain_only.v", {}, 120);
    if (HasFatalFailure()) return;
    expectMappedAndProved(r);
    auto flops = usedSpareFlops(r);
    ASSERT_EQ(1u, flops.size()) << describe(r);
    EXPECT_NE("spare_ffb_0", flops.front()) << describe(r);
    EXPECT_TRUE(addedInverters(r).empty()) << "u_q_reg is read plain only\n" << describe(r);
  }

  SCOPED_TRACE("revised_plain.v");
  PlanResult r;
  runPlan(kCase, r, "revised_plain.v", {}, 120);
  if (HasFatalFailure()) return;
  expectMappedAndProved(r);

  // t_q_reg has the domain reset, u_q_reg has RESET_B tied high
  auto flops = usedSpareFlops(r);
  ASSERT_EQ(2u, flops.size()) << describe(r);
  std::string inverted, plain;
  for (const auto& flop : flops) {
    EXPECT_NE("spare_ffb_0", flop) << describe(r);
    (tiedHigh(r.patched, r.patched.instances.at(flop).pins.at("RESET_B")) ? plain : inverted) = flop;
  }
  ASSERT_FALSE(inverted.empty() || plain.empty()) << "no spare with each reset\n" << describe(r);

  const std::string plainQ = r.patched.instances.at(plain).pins.at("Q");
  ASSERT_FALSE(plainQ.empty()) << plain << "/Q is left open\n" << describe(r);
  EXPECT_TRUE(invertersOn(r.patched, plainQ).empty()) << "an inverter reads " << plain << "/Q\n" << describe(r);

  auto inverters = addedInverters(r);
  ASSERT_EQ(1u, inverters.size()) << describe(r);
  EXPECT_EQ(inverted + "/Q", sourceOf(r.patched, r.patched.instances.at(inverters.front()).pins.at("A")))
      << describe(r);
  EXPECT_EQ(inverters.front() + "/Y", sourceOf(r.patched, "flag_a")) << describe(r);
  expectFeasible(r);
}

// SPARE FLIP-FLOP WITH AN INVERTED OUTPUT
// s_q_reg on clk_b has the dfrbp spare, whose Q_N gives its inverted sense
// without an inverter. t_q_reg on clk_a still needs one.
TEST(Plan, AddedStateInvertedOutputFromSpareQN) {
  PlanResult r;
  runPlan(kCase, r, "revised_spare_qn.v", {}, 120);
  if (HasFatalFailure()) return;
  expectMappedAndProved(r);

  auto flops = usedSpareFlops(r);
  ASSERT_EQ(2u, flops.size()) << describe(r);
  ASSERT_TRUE(r.changeSummary.usedSpares.count("spare_ffb_0")) << describe(r);
  const Instance& qnSpare = r.patched.instances.at("spare_ffb_0");
  EXPECT_EQ("spare_ffb_0/Q_N", sourceOf(r.patched, "flag_d")) << describe(r);
  if (!qnSpare.pins.at("Q").empty()) {
    EXPECT_TRUE(invertersOn(r.patched, qnSpare.pins.at("Q")).empty()) << "an inverter reads spare_ffb_0/Q\n"
                                                                       << describe(r);
  }

  std::string other = flops.front() == "spare_ffb_0" ? flops.back() : flops.front();
  EXPECT_TRUE(other == "spare_ffa_0" || other == "spare_ffa_1") << "t_q_reg is on " << other << "\n" << describe(r);
  auto inverters = addedInverters(r);
  ASSERT_EQ(1u, inverters.size()) << "only t_q_reg needs an inverter\n" << describe(r);
  EXPECT_EQ(other + "/Q", sourceOf(r.patched, r.patched.instances.at(inverters.front()).pins.at("A"))) << describe(r);
  EXPECT_EQ(inverters.front() + "/Y", sourceOf(r.patched, "flag_b")) << describe(r);
  expectFeasible(r);
}
