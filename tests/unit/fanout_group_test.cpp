#include <set>

#include "checks.h"

using namespace pk;

namespace {

std::string describe(const PlanResult& r) {
  return "plan output in " + r.out + "\n" + readText(r.out + "/changes.tcl") + readText(r.out + "/unmapped.tsv");
}

std::set<std::string> patchCellsOf(const PlanResult& r) {
  std::set<std::string> cells = r.changeSummary.created;
  cells.insert(r.changeSummary.usedSpares.begin(), r.changeSummary.usedSpares.end());
  return cells;
}

bool isBuffer(const std::string& master) { return master.rfind("sg13g2_buf_", 0) == 0; }

std::vector<std::string> addedBuffers(const PlanResult& r) {
  std::vector<std::string> buffers;
  for (const auto& cell : patchCellsOf(r))
    if (isBuffer(r.patched.instances.at(cell).cell)) buffers.push_back(cell);
  return buffers;
}

// The net that a pin reaches through added buffers, and how many it passed
std::string sourceThroughBuffers(const PlanResult& r, const std::string& net, int* passed = nullptr) {
  auto drivers = r.patched.drivers();
  std::string at = net;
  if (passed) *passed = 0;
  for (int depth = 0; depth < 4; ++depth) {
    if (!drivers.count(at) || drivers[at].size() != 1) return at;
    const std::string& driver = drivers[at].front();
    auto slash = driver.rfind('/');
    if (slash == std::string::npos) return at;
    const std::string inst = driver.substr(0, slash);
    if (!patchCellsOf(r).count(inst) || !isBuffer(r.patched.instances.at(inst).cell)) return at;
    at = r.patched.instances.at(inst).pins.at("A");
    if (passed) ++*passed;
  }
  return at;
}

std::set<std::string> inputsOf(const PlanResult& r, const std::string& cell) {
  std::set<std::string> nets;
  const Instance& inst = r.patched.instances.at(cell);
  for (const auto& [pin, net] : inst.pins) {
    const auto& directions = library().at(inst.cell).direction;
    auto direction = directions.find(pin);
    if (direction != directions.end() && direction->second == "input") nets.insert(net);
  }
  return nets;
}

// The patch cell that drives a register pin, or empty
std::string patchDriverOf(const PlanResult& r, const std::string& reg, const std::string& pin) {
  auto drivers = r.patched.drivers();
  const std::string net = r.patched.instances.at(reg).pins.at(pin);
  if (!drivers.count(net) || drivers[net].size() != 1) return "";
  const std::string& driver = drivers[net].front();
  const std::string inst = driver.substr(0, driver.rfind('/'));
  return patchCellsOf(r).count(inst) ? inst : "";
}

// Nets that the patch cells behind a net read, added buffers excepted
std::set<std::string> patchConeInputs(const PlanResult& r, const std::string& net) {
  auto drivers = r.patched.drivers();
  std::set<std::string> inputs, seen;
  std::vector<std::string> pending{net};
  while (!pending.empty()) {
    const std::string at = pending.back();
    pending.pop_back();
    if (!seen.insert(at).second || !drivers.count(at) || drivers[at].size() != 1) continue;
    const std::string& driver = drivers[at].front();
    const std::string inst = driver.substr(0, driver.rfind('/'));
    if (!patchCellsOf(r).count(inst)) continue;
    for (const auto& input : inputsOf(r, inst)) {
      if (!isBuffer(r.patched.instances.at(inst).cell)) inputs.insert(input);
      pending.push_back(input);
    }
  }
  return inputs;
}

std::map<std::string, std::string> reasonsByPoint(const PlanResult& r) {
  std::map<std::string, std::string> reasons;
  for (size_t i = 0; i < r.unmapped.rows.size(); ++i) reasons[r.unmapped.at(i, "point")] = r.unmapped.at(i, "reason");
  return reasons;
}

// y0_q_reg/D reaches en through its and2 and at least one added buffer, or
// through buffers alone for a move
void expectBufferedFromEn(const PlanResult& r, bool move) {
  int passed = 0;
  if (move) {
    EXPECT_EQ("en", sourceThroughBuffers(r, r.patched.instances.at("y0_q_reg").pins.at("D"), &passed))
        << "y0_q_reg/D must reach en through added buffers only\n" << describe(r);
  } else {
    const std::string gate = patchDriverOf(r, "y0_q_reg", "D");
    ASSERT_FALSE(gate.empty()) << "y0_q_reg/D is not driven by a patch cell\n" << describe(r);
    bool reaches = false;
    for (const auto& net : inputsOf(r, gate)) {
      int through = 0;
      if (sourceThroughBuffers(r, net, &through) == "en") {
        reaches = true;
        passed = through;
      }
    }
    ASSERT_TRUE(reaches) << gate << " reads no copy of en\n" << describe(r);
  }
  EXPECT_GE(passed, 1) << "en has no free fanout for another component's freed pin, so a buffer is needed\n"
                       << describe(r);
  EXPECT_EQ(1u, addedBuffers(r).size()) << describe(r);
  EXPECT_LE(fanout(r.patched, "en"), 8) << describe(r);
  for (const auto& net : r.changeSummary.changedNets)
    if (r.patched.nets.count(net)) {
      EXPECT_LE(fanout(r.patched, net), 8) << net << "\n" << describe(r);
    }
}

}  // namespace

// FREED PIN OF ANOTHER COMPONENT
// en is full. A's and2 drives p_q_reg/D off en, B's and2 reads en, and C
// misses setup, so each component is judged alone. A's freed pin frees
// fanout for A's group only, so B gets a buffer and stays mapped.
TEST(FanoutGroup, FreedPinOfOtherComponentNotCounted) {
  const std::string name = "fanout_freed_pin";
  PlanResult r;
  runPlan(name, r, "revised.v", {"-allow_partial"}, 60);
  if (HasFatalFailure()) return;
  EXPECT_EQ(3, r.run.code) << describe(r);
  EXPECT_EQ(8, fanout(r.current, "en"));
  EXPECT_EQ((std::map<std::string, std::string>{{"z_q_reg/D", "TIMING"}}), reasonsByPoint(r)) << describe(r);
  EXPECT_EQ("c1_in", r.patched.instances.at("z_q_reg").pins.at("D")) << describe(r);
  EXPECT_FALSE(patchDriverOf(r, "p_q_reg", "D").empty()) << "A was not mapped\n" << describe(r);
  expectBufferedFromEn(r, false);
  expectFeasible(r);
  expectProve(caseDir(name) + "/revised_ab.v", r.work + "/patched.v", true, r.current.top, r.work);
}

// The same with B as a pin move onto en
TEST(FanoutGroup, MoveBesideFreedPinTakesBuffer) {
  const std::string name = "fanout_freed_pin";
  PlanResult r;
  runPlan(name, r, "revised_move.v", {"-allow_partial"}, 60);
  if (HasFatalFailure()) return;
  EXPECT_EQ(3, r.run.code) << describe(r);
  EXPECT_EQ((std::map<std::string, std::string>{{"z_q_reg/D", "TIMING"}}), reasonsByPoint(r)) << describe(r);
  EXPECT_FALSE(patchDriverOf(r, "p_q_reg", "D").empty()) << "A was not mapped\n" << describe(r);
  expectBufferedFromEn(r, true);
  expectFeasible(r);
  expectProve(caseDir(name) + "/revised_ab_move.v", r.work + "/patched.v", true, r.current.top, r.work);
}

// A reads the late a_in and is dropped, so its pin stays on en, and B
// still needs the buffer
TEST(FanoutGroup, FreedPinOfDroppedComponentStays) {
  const std::string name = "fanout_freed_pin";
  PlanResult r;
  runPlan(name, r, "revised_late.v", {"-allow_partial"}, 60);
  if (HasFatalFailure()) return;
  EXPECT_EQ(3, r.run.code) << describe(r);
  EXPECT_EQ((std::map<std::string, std::string>{{"p_q_reg/D", "TIMING"}}), reasonsByPoint(r)) << describe(r);
  EXPECT_EQ("en", sourceThroughBuffers(r, r.patched.instances.at("p_q_reg").pins.at("D")))
      << "p_q_reg/D must stay on en or behind the buffer\n" << describe(r);
  expectBufferedFromEn(r, false);
  expectFeasible(r);
  expectProve(caseDir(name) + "/revised_b.v", r.work + "/patched.v", true, r.current.top, r.work);
}

// SPLIT BUFFER ON A DONT_TOUCH PORT
// cfg_en is a dont_touch port whose only copy cfg_en_b is full. The buffer
// hangs off cfg_en_b, and neither the reset gate of r_q_reg nor the gate of
// s_q_reg, which reads the same frontier net, is reported as DONT_TOUCH.
TEST(FanoutGroup, BufferOnUsableCopyOfDontTouchPort) {
  const std::string name = "dont_touch_port_copy";
  for (const std::string revised : {"revised_r.v", "revised.v"}) {
    SCOPED_TRACE(revised);
    PlanResult r;
    runPlan(name, r, revised, {}, 60);
    if (HasFatalFailure()) return;
    ASSERT_EQ(0, r.run.code) << describe(r);
    EXPECT_TRUE(r.unmapped.rows.empty()) << describe(r);
    EXPECT_EQ(1, fanout(r.current, "cfg_en"));
    EXPECT_EQ(8, fanout(r.current, "cfg_en_b"));

    auto buffers = addedBuffers(r);
    ASSERT_EQ(1u, buffers.size()) << describe(r);
    EXPECT_EQ("cfg_en_b", r.patched.instances.at(buffers[0]).pins.at("A")) << describe(r);
    EXPECT_EQ(1, fanout(r.patched, "cfg_en")) << "cfg_en is dont_touch and gains no load\n" << describe(r);
    EXPECT_LE(fanout(r.patched, "cfg_en_b"), 8) << describe(r);

    const std::string copy = r.patched.instances.at(buffers[0]).pins.at("X");
    std::vector<std::pair<std::string, std::string>> reads{{"r_q_reg", "RESET_B"}};
    if (revised == "revised.v") reads.push_back({"s_q_reg", "D"});
    for (const auto& [reg, pin] : reads) {
      ASSERT_FALSE(patchDriverOf(r, reg, pin).empty()) << reg << "/" << pin << " is not driven by a patch cell\n"
                                                       << describe(r);
      auto cone = patchConeInputs(r, r.patched.instances.at(reg).pins.at(pin));
      EXPECT_TRUE(cone.count(copy)) << reg << "/" << pin << " does not read the buffer on cfg_en_b\n" << describe(r);
      EXPECT_FALSE(cone.count("cfg_en")) << reg << "/" << pin << " reads cfg_en\n" << describe(r);
    }
    expectFeasible(r);
  }
}
