#include <algorithm>
#include <atomic>
#include <filesystem>
#include <regex>
#include <set>
#include <thread>

#include "checks.h"

using namespace pk;

namespace {

std::set<std::string> pointNames(const Patch& patch, const std::string& kind) {
  std::set<std::string> names;
  for (const auto* point : pointsOfKind(patch, kind)) names.insert(point->fields[1]);
  return names;
}

std::string describe(const DiffResult& r) {
  return "output in " + r.out + ", applied patch in " + r.work + "/patched.v\n" + readText(r.out + "/patch.tsv");
}

void expectEqualToRevised(const std::string& caseName, const DiffResult& r) {
  expectProve(caseDir(caseName) + "/revised.v", r.work + "/patched.v", true, r.current.top, r.work);
}

// Current nets whose sinks the drive records take over, each with its sink pins
std::map<std::string, std::set<std::string>> drivenNets(const DiffResult& r) {
  std::map<std::string, std::set<std::string>> nets;
  for (const auto* drive : r.patch.of("drive")) nets[r.current.netOf(drive->fields[0])].insert(drive->fields[0]);
  return nets;
}

std::set<std::string> sinksOf(const DiffResult& r, const std::string& net) {
  auto sinks = r.current.sinks();
  return std::set<std::string>(sinks[net].begin(), sinks[net].end());
}

// The count that the diff log gives, or -1 when the log has none
long loggedEvaluations(const ToolRun& run) {
  static const std::regex count(R"re(([0-9]+) candidate evaluations)re");
  std::smatch match;
  std::string text = run.all();
  return std::regex_search(text, match, count) ? std::stol(match[1]) : -1;
}

}  // namespace

// R1: the named register keeps its partner, one failing point, one cell of logic
TEST(Diff, R1NamedRegister) {
  DiffResult r;
  runDiff("r1_named_register", r);
  if (HasFatalFailure()) return;

  EXPECT_EQ(1u, r.failing.rows.size()) << "failing.tsv rows\n" << describe(r);
  EXPECT_EQ(std::vector<std::string>{"grant_q_reg_3_/D"}, failingOf(r, "data", "different"));
  for (const std::string reg : {"grant_q_reg_0_", "grant_q_reg_1_", "grant_q_reg_2_", "grant_q_reg_3_", "busy_q_reg",
                                "last_q_reg"})
    EXPECT_TRUE(paired(r, "register", reg, reg)) << reg << " keeps its partner";
  auto points = pointsOfKind(r.patch, "data");
  ASSERT_EQ(1u, points.size()) << describe(r);
  EXPECT_TRUE(mentions(*points[0], "grant_q_reg_3_")) << describe(r);
  EXPECT_EQ(1u, r.patch.of("point").size()) << describe(r);

  EXPECT_EQ(1, r.summary.andNodes + r.summary.gateNodes) << describe(r);
  EXPECT_EQ(0, r.patch.count("state")) << "a named register with a new next state is not added state";
  EXPECT_EQ(0, r.patch.count("output"));
  for (const auto& inst : r.summary.removed)
    EXPECT_EQ("u_grant_d_3", inst) << "only the old gate of grant_q[3] may go";
  for (const auto& inst : r.summary.touched)
    EXPECT_TRUE(inst == "grant_q_reg_3_" || inst == "u_grant_d_3") << "the patch reaches " << inst;
  EXPECT_LE(r.summary.estimate(), 2) << describe(r);

  expectEqualToRevised("r1_named_register", r);
}

// R4: one gate on the shared enable instead of eight rewired muxes
TEST(Diff, R4InvertedEnable) {
  DiffResult r;
  runDiff("r4_inverted_enable", r);
  if (HasFatalFailure()) return;

  EXPECT_EQ(8u, r.failing.rows.size()) << describe(r);
  EXPECT_EQ(8u, failingOf(r, "data", "different").size()) << describe(r);
  EXPECT_EQ(8u, pointsOfKind(r.patch, "data").size()) << describe(r);
  EXPECT_LE(r.summary.andNodes + r.summary.gateNodes, 1) << describe(r);
  for (const auto& inst : r.summary.touched)
    EXPECT_EQ(std::string::npos, inst.find("u_data_mux_")) << "mux " << inst << " changes net\n" << describe(r);
  EXPECT_EQ(1, r.summary.estimate()) << "one-cell patch expected\n" << describe(r);

  expectEqualToRevised("r4_inverted_enable", r);
}

// R4: a comparator moved to other header bits, fixed only by all four pin moves together
TEST(Diff, R4MovedComparator) {
  DiffResult r;
  runDiff("r4_moved_comparator", r);
  if (HasFatalFailure()) return;

  EXPECT_EQ(1u, r.failing.rows.size()) << describe(r);
  EXPECT_EQ(std::vector<std::string>{"match_q_reg/D"}, failingOf(r, "data", "different"));
  auto points = pointsOfKind(r.patch, "data");
  ASSERT_EQ(1u, points.size()) << describe(r);
  EXPECT_TRUE(mentions(*points[0], "match_q_reg")) << describe(r);

  EXPECT_EQ(0, r.summary.andNodes + r.summary.gateNodes) << "no new logic is needed\n" << describe(r);
  std::set<std::pair<std::string, std::string>> moves;
  for (const auto* move : r.patch.of("move")) moves.insert({move->fields[0], move->fields[1]});
  std::set<std::pair<std::string, std::string>> expected{
      {"u_eq_0/A", "hdr[8]"}, {"u_eq_1/A", "hdr[9]"}, {"u_eq_2/A", "hdr[10]"}, {"u_eq_3/A", "hdr[11]"}};
  EXPECT_EQ(expected, moves) << describe(r);
  EXPECT_EQ(4, r.summary.estimate()) << describe(r);

  expectEqualToRevised("r4_moved_comparator", r);
}

// R6: a gated domain reset is seen at the RESET_B pins and copied gate for gate
TEST(Diff, R6ResetCondition) {
  DiffResult r;
  runDiff("r6_reset_condition", r);
  if (HasFatalFailure()) return;

  EXPECT_EQ(4u, r.failing.rows.size()) << describe(r);
  EXPECT_EQ((std::vector<std::string>{"eg_q_reg_0_/RESET_B", "eg_q_reg_1_/RESET_B", "eg_q_reg_2_/RESET_B",
                                      "eg_q_reg_3_/RESET_B"}),
            failingOf(r, "async", "different"));
  auto points = pointNames(r.patch, "async");
  EXPECT_EQ(4u, points.size()) << describe(r);
  for (int i = 0; i < 4; ++i) {
    bool found = false;
    for (const auto& name : points) found = found || contains(name, "eg_q_reg_" + std::to_string(i) + "_");
    EXPECT_TRUE(found) << "no async point for eg_q_reg_" << i << "_\n" << describe(r);
  }
  EXPECT_TRUE(pointsOfKind(r.patch, "data").empty()) << describe(r);

  EXPECT_EQ(0, r.summary.andNodes) << "an async point is copied structurally, not as AND nodes\n" << describe(r);
  auto gates = r.patch.of("gate");
  ASSERT_EQ(1u, gates.size()) << describe(r);
  EXPECT_EQ("sg13g2_nor2b_1", gates[0]->fields[1]);
  EXPECT_EQ("dropped", literalNet(r.patch, gatePin(*gates[0], "A"))) << describe(r);
  std::string reset = literalNet(r.patch, gatePin(*gates[0], "B_N"));
  EXPECT_TRUE(reset == "rst_sync_n" || reset == "rst_eg_n") << "B_N reads " << reset << "\n" << describe(r);

  expectEqualToRevised("r6_reset_condition", r);
}

// R6: the clock-mux select is a pseudo-output of kind async
TEST(Diff, R6ClockSelect) {
  DiffResult r;
  runDiff("r6_clock_select", r);
  if (HasFatalFailure()) return;

  auto asyncRows = failingOf(r, "async", "different");
  EXPECT_NE(asyncRows.end(), std::find(asyncRows.begin(), asyncRows.end(), "u_clk_mux/S"))
      << "failing.tsv has no async row for u_clk_mux/S\n" << describe(r);
  bool selectPoint = false;
  for (const auto* point : pointsOfKind(r.patch, "async")) selectPoint = selectPoint || mentions(*point, "u_clk_mux");
  EXPECT_TRUE(selectPoint) << "no async point on the select of u_clk_mux\n" << describe(r);
  EXPECT_EQ(0, r.summary.andNodes) << describe(r);
  auto gates = r.patch.of("gate");
  ASSERT_EQ(1u, gates.size()) << describe(r);
  EXPECT_EQ("sg13g2_nor2b_1", gates[0]->fields[1]);
  EXPECT_EQ("held", literalNet(r.patch, gatePin(*gates[0], "A"))) << describe(r);
  EXPECT_EQ("sel_q", literalNet(r.patch, gatePin(*gates[0], "B_N"))) << describe(r);

  expectProve(caseDir("r6_clock_select") + "/revised.v", caseDir("r6_clock_select") + "/current.v", false,
              r.current.top, r.work);
  expectEqualToRevised("r6_clock_select", r);
}

// S1: a reset never takes a Boolean-equal net that can glitch
TEST(Diff, S1ResetGlitch) {
  DiffResult r;
  runDiff("s1_reset_glitch", r);
  if (HasFatalFailure()) return;

  EXPECT_EQ(8u, failingOf(r, "async", "different").size()) << describe(r);
  EXPECT_EQ(8u, pointsOfKind(r.patch, "async").size()) << describe(r);
  EXPECT_EQ(0, r.summary.andNodes) << describe(r);
  for (const auto& net : r.summary.inputNets) {
    EXPECT_NE("mix_n", net) << "the reset patch reads the glitching net mix_n\n" << describe(r);
    EXPECT_NE("k_n", net) << describe(r);
    EXPECT_TRUE(net == "rst_sync_n" || net == "rst_eg_n" || net == "dropped")
        << "frontier net " << net << " does not match the revised reset structurally\n" << describe(r);
  }
  bool nor = false;
  for (const auto* gate : r.patch.of("gate")) nor = nor || gate->fields[1] == "sg13g2_nor2_1";
  EXPECT_TRUE(nor) << "the revised nor2 is not copied\n" << describe(r);

  expectEqualToRevised("s1_reset_glitch", r);
}

// S4: the net in the fanout of a rectification pin never closes a loop
TEST(Diff, S4FrontierLoop) {
  DiffResult r;
  runDiff("s4_frontier_loop", r);
  if (HasFatalFailure()) return;

  EXPECT_EQ(2u, r.failing.rows.size()) << describe(r);
  EXPECT_EQ((std::vector<std::string>{"r1_q_reg/D", "r2_q_reg/D"}), failingOf(r, "data", "different"));
  EXPECT_EQ(2u, pointsOfKind(r.patch, "data").size()) << describe(r);
  EXPECT_LE(r.summary.estimate(), 2) << describe(r);

  expectEqualToRevised("s4_frontier_loop", r);
}

// Rectification: two copies of a comparator are fixed at their outputs, not at 65 register pins
TEST(Diff, RectifyConvergingComparator) {
  DiffResult r;
  runDiff("rectify_converging_comparator", r);
  if (HasFatalFailure()) return;

  auto failing = failingOf(r, "data", "different");
  EXPECT_EQ(65u, r.failing.rows.size()) << describe(r);
  EXPECT_EQ(65u, failing.size()) << describe(r);
  for (int row = 0; row < 32; ++row)
    for (int bit = 0; bit < 2; ++bit) {
      std::string pin = "row_q[" + std::to_string(row) + "][" + std::to_string(bit) + "]$_DFFE_PN0P_/D";
      EXPECT_TRUE(std::binary_search(failing.begin(), failing.end(), pin)) << "no failing point " << pin;
    }
  EXPECT_TRUE(std::binary_search(failing.begin(), failing.end(), "commit_q$_DFFE_PN0P_/D")) << describe(r);
  EXPECT_EQ(65u, pointsOfKind(r.patch, "data").size()) << describe(r);

  auto driven = drivenNets(r);
  std::set<std::string> nets;
  for (const auto& [net, pins] : driven) nets.insert(net);
  EXPECT_EQ((std::set<std::string>{"row_hit", "commit_hit"}), nets) << describe(r);
  for (const std::string net : {"row_hit", "commit_hit"})
    EXPECT_EQ(sinksOf(r, net), driven[net]) << "not every sink of " << net << " is driven\n" << describe(r);
  std::set<std::string> literals;
  for (const auto* drive : r.patch.of("drive")) literals.insert(drive->fields[1]);
  EXPECT_EQ(1u, literals.size()) << "both copies take one comparison\n" << describe(r);

  EXPECT_LE(r.summary.andNodes, 80) << describe(r);
  EXPECT_EQ(0, r.summary.gateNodes) << describe(r);
  EXPECT_EQ(0, r.patch.count("move")) << describe(r);
  EXPECT_EQ(0, r.patch.count("state")) << describe(r);

  expectEqualToRevised("rectify_converging_comparator", r);
}

// Rectification: two comparisons that each settle their own rows are taken in one set
TEST(Diff, RectifyCoveringSet) {
  DiffResult r;
  runDiff("rectify_covering_set", r);
  if (HasFatalFailure()) return;

  auto failing = failingOf(r, "data", "different");
  EXPECT_EQ(48u, r.failing.rows.size()) << describe(r);
  EXPECT_EQ(48u, failing.size()) << describe(r);
  for (int bit = 0; bit < 2; ++bit) {
    for (int row = 0; row < 16; ++row) {
      std::string pin = "row_q[" + std::to_string(row) + "][" + std::to_string(bit) + "]$_DFFE_PN0P_/D";
      EXPECT_TRUE(std::binary_search(failing.begin(), failing.end(), pin)) << "no failing point " << pin;
    }
    for (int row = 0; row < 8; ++row) {
      std::string pin = "drop_q[" + std::to_string(row) + "][" + std::to_string(bit) + "]$_DFFE_PN0P_/D";
      EXPECT_TRUE(std::binary_search(failing.begin(), failing.end(), pin)) << "no failing point " << pin;
    }
  }
  EXPECT_EQ(48u, pointsOfKind(r.patch, "data").size()) << describe(r);

  auto driven = drivenNets(r);
  std::set<std::string> nets;
  for (const auto& [net, pins] : driven) nets.insert(net);
  EXPECT_EQ((std::set<std::string>{"row_hit", "drop_hit"}), nets) << describe(r);
  for (const std::string net : {"row_hit", "drop_hit"})
    EXPECT_EQ(sinksOf(r, net), driven[net]) << "not every sink of " << net << " is driven\n" << describe(r);

  EXPECT_LE(r.summary.andNodes, 128) << describe(r);
  EXPECT_EQ(0, r.summary.gateNodes) << describe(r);
  EXPECT_EQ(0, r.patch.count("move")) << describe(r);
  EXPECT_EQ(0, r.patch.count("state")) << describe(r);

  expectEqualToRevised("rectify_covering_set", r);
}

// Rectification: the same patch alone and on a loaded machine, within the work budget
TEST(Diff, RectifyRepeatable) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingEngine());
  const std::string work = freshDir(testName());
  const std::string dir = caseDir("rectify_converging_comparator");
  auto diff = [&](const std::string& name) {
    std::string out = work + "/" + name;
    std::filesystem::create_directories(out);
    return engine({"diff", "-liberty", liberty("slow"), "-current", dir + "/current.v", "-revised", dir + "/revised.v",
                   "-out", out, "-top", "rectify_converging_comparator"},
                  work);
  };

  ToolRun alone = diff("alone");
  ASSERT_EQ(0, alone.code) << alone.describe();

  // Two runs at once beside two busy threads
  std::atomic<bool> stop{false};
  std::vector<std::thread> busy;
  for (int i = 0; i < 2; ++i)
    busy.emplace_back([&stop]() {
      volatile unsigned long spin = 0;
      while (!stop.load(std::memory_order_relaxed)) ++spin;
    });
  ToolRun first, second;
  std::thread other([&]() { first = diff("loaded_1"); });
  second = diff("loaded_2");
  other.join();
  stop = true;
  for (auto& thread : busy) thread.join();
  ASSERT_EQ(0, first.code) << first.describe();
  ASSERT_EQ(0, second.code) << second.describe();

  const std::string patch = readText(work + "/alone/patch.tsv");
  ASSERT_FALSE(patch.empty()) << "no patch.tsv in " << work << "/alone";
  EXPECT_EQ(patch, readText(work + "/loaded_1/patch.tsv")) << "patch.tsv differs under load, see " << work;
  EXPECT_EQ(patch, readText(work + "/loaded_2/patch.tsv")) << "patch.tsv differs under load, see " << work;

  long evaluations = loggedEvaluations(alone);
  ASSERT_GE(evaluations, 0) << "the diff log gives no candidate evaluations\n" << alone.describe();
  EXPECT_LT(evaluations, 40000) << alone.describe();
  EXPECT_EQ(evaluations, loggedEvaluations(first)) << first.describe();
  EXPECT_EQ(evaluations, loggedEvaluations(second)) << second.describe();
}

// Every logic case: the current netlist differs from the revised one
TEST(Prove, LogicCasesDifferBeforeThePatch) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingEngine());
  const std::string work = freshDir(testName());
  for (const std::string name : {"r1_named_register", "r4_inverted_enable", "r4_moved_comparator",
                                 "r6_reset_condition", "s1_reset_glitch", "s4_frontier_loop",
                                 "rectify_converging_comparator", "rectify_covering_set"}) {
    Netlist current;
    ASSERT_EQ("", readNetlist(caseDir(name) + "/current.v", current));
    SCOPED_TRACE(name);
    expectProve(caseDir(name) + "/revised.v", caseDir(name) + "/current.v", false, current.top, work);
  }
}

// Every logic case: a netlist equals itself
TEST(Prove, NetlistEqualsItself) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingEngine());
  const std::string work = freshDir(testName());
  for (const std::string name : {"r1_named_register", "r6_clock_select", "s1_reset_glitch"}) {
    Netlist current;
    ASSERT_EQ("", readNetlist(caseDir(name) + "/current.v", current));
    SCOPED_TRACE(name);
    expectProve(caseDir(name) + "/current.v", caseDir(name) + "/current.v", true, current.top, work);
  }
}
