#include <map>
#include <regex>
#include <set>
#include <sstream>

#include "checks.h"

using namespace pk;

namespace {

std::string describe(const DiffResult& r) {
  return "output in " + r.out + ", applied patch in " + r.work + "/patched.v\n" + readText(r.out + "/patch.tsv");
}

void expectEqualToRevised(const std::string& caseName, const DiffResult& r) {
  expectProve(caseDir(caseName) + "/revised.v", r.work + "/patched.v", true, r.current.top, r.work);
}

std::map<std::string, std::string> drives(const DiffResult& r) {
  std::map<std::string, std::string> pins;
  for (const auto* drive : r.patch.of("drive")) pins[drive->fields[0]] = drive->fields[1];
  return pins;
}

std::set<std::pair<std::string, std::string>> moves(const DiffResult& r) {
  std::set<std::pair<std::string, std::string>> found;
  for (const auto* move : r.patch.of("move")) found.insert({move->fields[0], move->fields[1]});
  return found;
}

// Point lines that carry a reason have no logic fix
std::vector<std::string> unfixedPoints(const DiffResult& r) {
  std::vector<std::string> lines;
  std::istringstream text(readText(r.out + "/patch.tsv"));
  std::string line;
  while (std::getline(text, line))
    if (line.rfind("point ", 0) == 0 && line.find('#') != std::string::npos) lines.push_back(line);
  return lines;
}

}  // namespace

// Rectification: the buffer that also feeds the forwarded length keeps its input
TEST(Diff, RectifySharedSink) {
  DiffResult r;
  runDiff("rectify_shared_sink", r);
  if (HasFatalFailure()) return;

  EXPECT_EQ((std::vector<std::string>{"last_q_reg/D", "par_q_reg/D", "zero_q_reg/D"}), failingOf(r, "data", "different"))
      << describe(r);
  EXPECT_EQ(3u, r.failing.rows.size()) << describe(r);
  EXPECT_TRUE(unfixedPoints(r).empty()) << describe(r);

  // Changed sinks only
  std::map<std::string, std::string> expected{{"u_eq_3/A", "0"}, {"u_len_nz/A", "0"}, {"u_len_par/A", "0"}};
  EXPECT_EQ(expected, drives(r)) << describe(r);
  EXPECT_EQ(0, r.patch.count("move")) << describe(r);
  EXPECT_EQ(0, r.summary.andNodes + r.summary.gateNodes) << describe(r);

  // Shared buffer and forwarded length untouched
  for (const std::string inst : {"u_len3_buf", "u_fwd_mux_3", "fwd_q_reg_3_", "u_len_mux_3"}) {
    EXPECT_FALSE(r.summary.touched.count(inst)) << inst << " changes pins\n" << describe(r);
    EXPECT_FALSE(r.summary.removed.count(inst)) << inst << " is removed\n" << describe(r);
  }
  ASSERT_TRUE(r.patched.instances.count("u_len3_buf")) << describe(r);
  EXPECT_EQ("len_q[3]", r.patched.instances.at("u_len3_buf").pins.at("A")) << describe(r);
  EXPECT_EQ("len_q3_buf", r.patched.instances.at("u_fwd_mux_3").pins.at("A1")) << describe(r);

  // Three pins onto a tie, no logic
  EXPECT_LE(r.summary.estimate(), 3) << describe(r);

  expectEqualToRevised("rectify_shared_sink", r);
}

// Rectification: a constant goes ahead of a move onto a net that fits as well.
// The simulation patterns cannot be chosen from the command line, so the case
// gives a net (abort) that masks the failing point and so is 0 on every
// deciding pattern, whatever the patterns are. The move onto it would also
// prove, so the outcome rests on the cost rule alone.
TEST(Diff, RectifyConstantFirst) {
  DiffResult r;
  runDiff("rectify_constant_first", r);
  if (HasFatalFailure()) return;

  EXPECT_EQ(std::vector<std::string>{"tail_q_reg/D"}, failingOf(r, "data", "different")) << describe(r);
  EXPECT_EQ(1u, r.failing.rows.size()) << describe(r);
  EXPECT_TRUE(unfixedPoints(r).empty()) << describe(r);

  EXPECT_EQ((std::map<std::string, std::string>{{"u_tail_x/B", "0"}}), drives(r)) << describe(r);
  EXPECT_TRUE(moves(r).empty()) << "a pin moves where a tie fits\n" << describe(r);
  EXPECT_FALSE(r.summary.inputNets.count("abort")) << describe(r);
  EXPECT_EQ(0, r.summary.andNodes + r.summary.gateNodes) << describe(r);
  EXPECT_LE(r.summary.estimate(), 1) << describe(r);

  expectEqualToRevised("rectify_constant_first", r);
}

// Rectification: a move onto a net that another fix of the set changes is
// built as a copy of that net's old function
TEST(Diff, RectifyMoveInFanout) {
  DiffResult r;
  runDiff("rectify_move_in_fanout", r);
  if (HasFatalFailure()) return;

  EXPECT_EQ((std::vector<std::string>{"data_q_reg_0_/D", "data_q_reg_1_/D", "data_q_reg_2_/D", "data_q_reg_3_/D",
                                      "hit_q_reg/D"}),
            failingOf(r, "data", "different"))
      << describe(r);
  EXPECT_EQ(5u, r.failing.rows.size()) << describe(r);
  EXPECT_TRUE(unfixedPoints(r).empty()) << "a point is marked\n" << describe(r);

  // Write enable moved at its root
  EXPECT_EQ((std::set<std::pair<std::string, std::string>>{{"u_wr_en/A", "bank_alt"}}), moves(r)) << describe(r);

  // Hit flag from a copy of the old enable
  auto driven = drives(r);
  ASSERT_EQ(1u, driven.size()) << describe(r);
  ASSERT_TRUE(driven.count("hit_q_reg/D")) << describe(r);
  EXPECT_EQ((std::set<std::string>{"bank_sel", "valid", "ready", "credit"}), coneInputs(r.patch, driven["hit_q_reg/D"]))
      << describe(r);
  EXPECT_FALSE(r.summary.inputNets.count("wr_en")) << "the patch reads the changed enable\n" << describe(r);
  EXPECT_EQ(3, r.summary.andNodes) << describe(r);
  EXPECT_EQ(0, r.summary.gateNodes) << describe(r);
  for (const auto& inst : r.summary.touched)
    EXPECT_TRUE(inst == "u_wr_en" || inst == "hit_q_reg") << "the patch reaches " << inst << "\n" << describe(r);

  // No loop through the moved gate
  for (const auto& net : fanoutCone(r.patched, "wr_en"))
    EXPECT_FALSE(r.summary.inputNets.count(net)) << "frontier net " << net << " lies behind u_wr_en/A\n" << describe(r);

  expectEqualToRevised("rectify_move_in_fanout", r);
}

// Rectification: a move that fits every pattern fails its proof at the timer
// wrap, and the refit reaches a set that holds
TEST(Diff, RectifyRefit) {
  DiffResult r;
  runDiff("rectify_refit", r);
  if (HasFatalFailure()) return;

  EXPECT_EQ(std::vector<std::string>{"start_q_reg/D"}, failingOf(r, "data", "different")) << describe(r);
  EXPECT_EQ(1u, r.failing.rows.size()) << describe(r);
  EXPECT_TRUE(unfixedPoints(r).empty()) << describe(r);

  // The proved patch reads the wrap
  EXPECT_TRUE(moves(r).empty()) << describe(r);
  EXPECT_FALSE(r.summary.inputNets.count("kick_d")) << "the patch reads kick_d, which misses the wrap\n" << describe(r);
  EXPECT_TRUE(r.summary.inputNets.count("timer_tc")) << describe(r);
  EXPECT_LE(r.summary.andNodes + r.summary.gateNodes, 3) << describe(r);

  // Rejection, refit, later round
  ToolRun traced = tracedDiff("rectify_refit", r);
  auto lines = linesOf(traced.err);
  int rejected = findLine(lines, std::regex(R"(^\s*rejected at)"));
  ASSERT_GE(rejected, 0) << "no proposal was rejected\n" << traced.err;
  int refitted = findLine(lines, std::regex(R"(^\s*refit [0-9]+: .*, accepted$)"), rejected + 1);
  EXPECT_GE(refitted, 0) << "no refit after the rejected proposal was accepted\n" << traced.err;
  EXPECT_GE(findLine(lines, std::regex(R"(^round 1:)"), refitted + 1), 0)
      << "the held refit ended the rounds\n" << traced.err;

  expectEqualToRevised("rectify_refit", r);
}

// Every rectification case: different before the patch, equal after it
TEST(Prove, RectifyCasesEqualAfterPatch) {
  for (const std::string name : {"rectify_shared_sink", "rectify_constant_first", "rectify_move_in_fanout",
                                 "rectify_refit"}) {
    SCOPED_TRACE(name);
    DiffResult r;
    runDiff(name, r);
    if (HasFatalFailure()) return;
    expectProve(caseDir(name) + "/revised.v", caseDir(name) + "/current.v", false, r.current.top, r.work);
    expectProve(caseDir(name) + "/revised.v", r.work + "/patched.v", true, r.current.top, r.work);
  }
}
