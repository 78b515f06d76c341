#include <filesystem>
#include <set>

#include "checks.h"

namespace fs = std::filesystem;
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

// Patch cells that are buffers, spares or new cells
std::vector<std::string> addedBuffers(const PlanResult& r) {
  std::vector<std::string> buffers;
  for (const auto& cell : patchCellsOf(r))
    if (isBuffer(r.patched.instances.at(cell).cell)) buffers.push_back(cell);
  return buffers;
}

// The net that a pin reaches through added buffers, or its own net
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

// The patch cell that drives a register's D pin
std::string driverOfD(const PlanResult& r, const std::string& reg) {
  auto drivers = r.patched.drivers();
  const std::string net = r.patched.instances.at(reg).pins.at("D");
  if (!drivers.count(net) || drivers[net].size() != 1) return "";
  const std::string& pin = drivers[net].front();
  return pin.substr(0, pin.rfind('/'));
}

}  // namespace

// MOVES AGAINST THE ROOM
// en has 5 loads and room for 3. The patch adds two and2 inputs on en and
// moves w0_q_reg/D and w1_q_reg/D onto it, 4 new loads, so one buffer is added
TEST(FanoutRoom, MovesCountAgainstRoom) {
  PlanResult r;
  runPlan("fanout_room_moves", r, "revised.v", {}, 60);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);

  int moves = r.patch.count("move");
  ASSERT_EQ(2, moves) << "the logic stage must move w0_q_reg/D and w1_q_reg/D, or the case misses the rule\n"
                      << readText(r.out + "/patch.tsv");
  for (const auto* move : r.patch.of("move")) ASSERT_EQ("en", move->fields[1]) << readText(r.out + "/patch.tsv");

  EXPECT_LE(fanout(r.patched, "en"), 8) << describe(r);
  EXPECT_EQ(1u, addedBuffers(r).size()) << "one buffer for the 4 new loads\n" << describe(r);
  for (const std::string reg : {"w0_q_reg", "w1_q_reg"})
    EXPECT_EQ("en", sourceThroughBuffers(r, r.patched.instances.at(reg).pins.at("D")))
        << reg << "/D must reach en through buffers only\n" << describe(r);
  for (const auto& net : r.changeSummary.changedNets)
    if (r.patched.nets.count(net)) {
      EXPECT_LE(fanout(r.patched, net), 8) << net << "\n" << describe(r);
    }
  expectFeasible(r);
}

// SHARED COPIES
// en and its buffered copy en_b both have 8 loads. y0_q_reg and y1_q_reg,
// far apart, each get an and2 on the class of en. The uses share the room of
// the whole tree, so one buffer serves both.
TEST(FanoutRoom, CopiesShareOneBuffer) {
  PlanResult r;
  runPlan("fanout_shared_copies", r, "revised.v", {}, 60);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);

  EXPECT_EQ(8, fanout(r.current, "en"));
  EXPECT_EQ(8, fanout(r.current, "en_b"));
  EXPECT_LE(fanout(r.patched, "en"), 8) << describe(r);
  EXPECT_LE(fanout(r.patched, "en_b"), 8) << describe(r);
  EXPECT_EQ(1u, addedBuffers(r).size()) << "both uses share one buffer\n" << describe(r);
  for (const std::string reg : {"y0_q_reg", "y1_q_reg"}) {
    const std::string gate = driverOfD(r, reg);
    ASSERT_TRUE(patchCellsOf(r).count(gate)) << reg << "/D is not driven by a patch cell\n" << describe(r);
    bool reaches = false;
    for (const auto& net : inputsOf(r, gate)) {
      const std::string source = sourceThroughBuffers(r, net);
      reaches = reaches || source == "en" || source == "en_b";
    }
    EXPECT_TRUE(reaches) << gate << " reads no copy of en\n" << describe(r);
  }
  expectFeasible(r);
}

// Two pin moves onto the full tree take one buffer as well
TEST(FanoutRoom, MovedPinsOnFullCopiesShareOneBuffer) {
  PlanResult r;
  runPlan("fanout_shared_copies", r, "revised_moves.v", {}, 60);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);
  EXPECT_EQ(2, r.patch.count("move")) << readText(r.out + "/patch.tsv");
  EXPECT_LE(fanout(r.patched, "en"), 8) << describe(r);
  EXPECT_LE(fanout(r.patched, "en_b"), 8) << describe(r);
  EXPECT_EQ(1u, addedBuffers(r).size()) << describe(r);
  for (const std::string reg : {"y0_q_reg", "y1_q_reg"}) {
    const std::string source = sourceThroughBuffers(r, r.patched.instances.at(reg).pins.at("D"));
    EXPECT_TRUE(source == "en" || source == "en_b") << reg << "/D reaches " << source << "\n" << describe(r);
  }
  expectFeasible(r);
}

// SMALL COMPONENT BESIDE THE BUFFER
// en has 6 loads and room for 2. y0_q_reg's and2 is one new load, z_q_reg's
// two xor2 are two more, so a buffer is added. The and2 fits beside the
// buffer's input and stays on en. z_q_reg misses setup behind its late a_in
// and is dropped, and y0_q_reg stays mapped.
TEST(FanoutRoom, SmallComponentKeptBesideBuffer) {
  PlanResult r;
  runPlan("fanout_small_beside_buffer", r, "revised.v", {"-allow_partial"}, 60);
  if (HasFatalFailure()) return;
  EXPECT_EQ(3, r.run.code) << describe(r);

  // Two reads of en in the large component
  int reads = 0;
  for (const auto* record : r.patch.of("input"))
    if (record->fields.size() > 1 && record->fields[1] == "en") {
      for (const auto* node : r.patch.of("and"))
        for (size_t i = 1; i < node->fields.size(); ++i) {
          std::string literal = node->fields[i];
          if (!literal.empty() && literal[0] == '!') literal = literal.substr(1);
          reads += literal == record->fields[0];
        }
    }
  ASSERT_GE(reads, 3) << "the patch reads en fewer than three times, so no buffer is needed\n"
                      << readText(r.out + "/patch.tsv");

  ASSERT_EQ(1u, r.unmapped.rows.size()) << describe(r);
  EXPECT_EQ("z_q_reg/D", r.unmapped.at(0, "point")) << describe(r);
  EXPECT_EQ("TIMING", r.unmapped.at(0, "reason")) << describe(r);
  EXPECT_EQ("c1_in", r.patched.instances.at("z_q_reg").pins.at("D")) << describe(r);

  const std::string gate = driverOfD(r, "y0_q_reg");
  ASSERT_TRUE(patchCellsOf(r).count(gate)) << "y0_q_reg/D is not driven by a patch cell\n" << describe(r);
  EXPECT_TRUE(inputsOf(r, gate).count("en")) << gate << " must read en itself, beside the buffer\n" << describe(r);
  EXPECT_LE(fanout(r.patched, "en"), 8) << describe(r);
  expectFeasible(r);

  // The partial list against the revision of y0_q_reg alone
  expectProve(caseDir("fanout_small_beside_buffer") + "/revised_small.v", r.work + "/patched.v", true, r.current.top,
              r.work);
}
