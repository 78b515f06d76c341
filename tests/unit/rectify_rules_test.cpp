#include <algorithm>
#include <map>
#include <regex>
#include <set>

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

std::vector<std::string> unfixedPoints(const DiffResult& r) {
  std::vector<std::string> lines;
  for (const auto& line : linesOf(readText(r.out + "/patch.tsv")))
    if (line.rfind("point ", 0) == 0 && line.find('#') != std::string::npos) lines.push_back(line);
  return lines;
}

// NET SOURCES
bool sequentialCell(const std::string& cell) {
  auto found = library().find(cell);
  return found != library().end() && found->second.sequential;
}

// A net that a register, latch, macro or input port drives, or nothing does
bool launched(const Netlist& netlist, const std::string& net) {
  auto drivers = netlist.drivers();
  auto found = drivers.find(net);
  if (found == drivers.end() || found->second.empty()) return true;
  const std::string& driver = found->second.front();
  size_t slash = driver.find('/');
  if (slash == std::string::npos) return true;
  const Instance& instance = netlist.instances.at(driver.substr(0, slash));
  return sequentialCell(instance.cell) || !library().count(instance.cell);
}

// Nets in the combinational fan-in of a net, the net included, down to
// launched nets
std::set<std::string> faninCone(const Netlist& netlist, const std::string& net) {
  auto drivers = netlist.drivers();
  std::set<std::string> cone;
  std::vector<std::string> stack{net};
  while (!stack.empty()) {
    std::string next = stack.back();
    stack.pop_back();
    if (!cone.insert(next).second || launched(netlist, next)) continue;
    const std::string& driver = drivers[next].front();
    const Instance& instance = netlist.instances.at(driver.substr(0, driver.find('/')));
    const LibCell& cell = library().at(instance.cell);
    for (const auto& [pin, connected] : instance.pins)
      if (!connected.empty() && cell.direction.count(pin) && cell.direction.at(pin) == "input") stack.push_back(connected);
  }
  return cone;
}

// GREEDY TRACE
struct TracedFix {
  std::string net;
  bool copy = false;
  int pins = 0;
  double cost = 0;
};

// Greedy steps of round 0, before its first proposal
std::vector<TracedFix> greedySteps(const std::vector<std::string>& lines) {
  static const std::regex step(R"(^\s*greedy: error [0-9]+ -> [0-9]+ with (copy )?(\S+) \(([0-9]+) pins(, cost ([0-9.]+))?\))");
  std::vector<TracedFix> steps;
  int start = findLine(lines, std::regex(R"(^round 0:)"));
  for (int i = std::max(0, start); i < static_cast<int>(lines.size()); ++i) {
    if (lines[i].rfind("round 0 proposal", 0) == 0) break;
    std::smatch match;
    if (!std::regex_search(lines[i], match, step)) continue;
    TracedFix fix;
    fix.copy = match[1].matched;
    fix.net = match[2];
    fix.pins = std::stoi(match[3]);
    fix.cost = match[5].matched ? std::stod(match[5]) : fix.pins;
    steps.push_back(fix);
  }
  return steps;
}

struct TracedProposal {
  double total = 0;
  std::vector<TracedFix> fixes;
  bool accepted = false;
};

// Proposals of round 0, in the order they were tried
std::vector<TracedProposal> proposals(const std::vector<std::string>& lines) {
  static const std::regex head(R"(^round 0 proposal of [0-9]+ fixes, cost ([0-9.]+):(.*)$)");
  static const std::regex part(R"( (\S+)\(([0-9]+) pins, (new|move), ([0-9.]+)\))");
  std::vector<TracedProposal> found;
  for (size_t i = 0; i < lines.size(); ++i) {
    std::smatch match;
    if (!std::regex_search(lines[i], match, head)) continue;
    TracedProposal proposal;
    proposal.total = std::stod(match[1]);
    std::string rest = match[2];
    for (auto it = std::sregex_iterator(rest.begin(), rest.end(), part); it != std::sregex_iterator(); ++it) {
      TracedFix fix;
      fix.net = (*it)[1];
      fix.pins = std::stoi((*it)[2]);
      fix.cost = std::stod((*it)[4]);
      proposal.fixes.push_back(fix);
    }
    proposal.accepted = i + 1 < lines.size() && lines[i + 1].find("accepted at") != std::string::npos;
    found.push_back(proposal);
  }
  return found;
}

}  // namespace

// Rectification: a sink that reaches an equal register only through masking
// logic takes the tie-off with the others
TEST(Diff, RectifyMaskedSink) {
  DiffResult r;
  runDiff("rectify_masked_sink", r);
  if (HasFatalFailure()) return;

  EXPECT_EQ((std::vector<std::string>{"big_q_reg/D", "last_q_reg/D", "par_q_reg/D"}), failingOf(r, "data", "different"))
      << describe(r);
  EXPECT_EQ(3u, r.failing.rows.size()) << describe(r);
  EXPECT_TRUE(unfixedPoints(r).empty()) << describe(r);

  // Masked sink tied with the others
  std::map<std::string, std::string> expected{{"u_eq_3/A", "0"}, {"u_len_hi/A", "0"}, {"u_len_par/A", "0"}};
  EXPECT_EQ(expected, drives(r)) << describe(r);
  EXPECT_EQ(0, r.patch.count("move")) << describe(r);
  EXPECT_EQ(0, r.summary.andNodes + r.summary.gateNodes) << describe(r);
  for (const std::string inst : {"u_big", "u_busy"})
    EXPECT_FALSE(r.summary.touched.count(inst)) << inst << " changes pins\n" << describe(r);
  for (const std::string inst : {"u_len_hi", "u_big", "u_busy"})
    EXPECT_FALSE(r.summary.removed.count(inst)) << inst << " is removed\n" << describe(r);

  // Shared buffer and forwarded length untouched
  for (const std::string inst : {"u_len3_buf", "u_fwd_mux_3", "fwd_q_reg_3_", "u_len_mux_3"}) {
    EXPECT_FALSE(r.summary.touched.count(inst)) << inst << " changes pins\n" << describe(r);
    EXPECT_FALSE(r.summary.removed.count(inst)) << inst << " is removed\n" << describe(r);
  }
  ASSERT_TRUE(r.patched.instances.count("u_len3_buf")) << describe(r);
  EXPECT_EQ("len_q[3]", r.patched.instances.at("u_len3_buf").pins.at("A")) << describe(r);

  EXPECT_LE(r.summary.estimate(), 3) << describe(r);

  expectEqualToRevised("rectify_masked_sink", r);
}

// Rectification: a fix committed on one net of a signal reaches its buffered
// and inverted copies in the same greedy step
TEST(Diff, RectifyCopyTie) {
  DiffResult r;
  runDiff("rectify_copy_tie", r);
  if (HasFatalFailure()) return;

  EXPECT_EQ((std::vector<std::string>{"x_q_reg/D", "y_q_reg/D", "z_q_reg/D"}), failingOf(r, "data", "different"))
      << describe(r);
  EXPECT_EQ(3u, r.failing.rows.size()) << describe(r);
  EXPECT_TRUE(unfixedPoints(r).empty()) << describe(r);

  // Ties on every copy, 1 on the inverted one
  std::map<std::string, std::string> expected{{"u_x/S", "0"}, {"u_y/S", "0"}, {"u_z/A", "1"}};
  EXPECT_EQ(expected, drives(r)) << describe(r);
  EXPECT_EQ(0, r.patch.count("move")) << describe(r);
  EXPECT_EQ(0, r.summary.andNodes + r.summary.gateNodes) << describe(r);
  for (const std::string inst : {"u_pad_en_buf", "u_pad_en_inv", "u_st", "u_w"}) {
    EXPECT_FALSE(r.summary.touched.count(inst)) << inst << " changes pins\n" << describe(r);
    EXPECT_FALSE(r.summary.removed.count(inst)) << inst << " is removed\n" << describe(r);
  }
  EXPECT_LE(r.summary.estimate(), 3) << describe(r);

  // One step, two copies
  ToolRun traced = tracedDiff("rectify_copy_tie", r);
  auto steps = greedySteps(linesOf(traced.err));
  const std::set<std::string> signal{"pad_en", "pad_en_buf", "pad_en_n"};
  ASSERT_EQ(3u, steps.size()) << traced.err;
  EXPECT_FALSE(steps[0].copy) << traced.err;
  EXPECT_TRUE(steps[1].copy && steps[2].copy) << "the other nets of the signal are not fixed as copies\n" << traced.err;
  std::set<std::string> nets;
  for (const auto& step : steps) nets.insert(step.net);
  EXPECT_EQ(signal, nets) << traced.err;

  expectEqualToRevised("rectify_copy_tie", r);
}

// Rectification: the odd register fits every deciding pattern of the tag
// comparison, which does not read it
TEST(Diff, RectifyUnrelatedRegister) {
  DiffResult r;
  runDiff("rectify_resub_fanin", r);
  if (HasFatalFailure()) return;

  EXPECT_EQ(std::vector<std::string>{"acc_q_reg/D"}, failingOf(r, "data", "different")) << describe(r);
  EXPECT_EQ(1u, r.failing.rows.size()) << describe(r);
  EXPECT_TRUE(unfixedPoints(r).empty()) << describe(r);

  for (const auto* drive : r.patch.of("drive")) {
    std::string net = r.current.netOf(drive->fields[0]);
    if (!coneInputs(r.patch, drive->fields[1]).count("odd")) continue;
    EXPECT_TRUE(faninCone(r.current, net).count("odd"))
        << drive->fields[0] << " reads odd, which is outside the fan-in of " << net << "\n" << describe(r);
  }

  expectEqualToRevised("rectify_resub_fanin", r);
}

// Rectification: the second signal of a resubstitution, when a register or
// port drives it, lies in the fan-in of the net it fixes
TEST(Diff, RectifyResubstitutionFanIn) {
  DiffResult r;
  runDiff("rectify_resub_fanin", r);
  if (HasFatalFailure()) return;

  for (const auto* drive : r.patch.of("drive")) {
    std::string net = r.current.netOf(drive->fields[0]);
    auto inputs = coneInputs(r.patch, drive->fields[1]);
    if (!inputs.count(net)) continue;
    auto cone = faninCone(r.current, net);
    for (const auto& input : inputs) {
      if (input == net || !launched(r.current, input)) continue;
      EXPECT_TRUE(cone.count(input)) << drive->fields[0] << " joins the old " << net << " with " << input
                                     << ", a register or port output outside its fan-in\n"
                                     << describe(r);
    }
  }

  expectEqualToRevised("rectify_resub_fanin", r);
}

// Rectification: the covering set counts the second copy of the comparison
// at size 1 and goes ahead of the greedy set
TEST(Diff, RectifySharedFunction) {
  DiffResult r;
  runDiff("rectify_shared_function", r);
  if (HasFatalFailure()) return;

  auto failing = failingOf(r, "data", "different");
  EXPECT_EQ(17u, r.failing.rows.size()) << describe(r);
  EXPECT_EQ(17u, failing.size()) << describe(r);
  for (int row = 0; row < 8; ++row)
    for (int bit = 0; bit < 2; ++bit) {
      std::string pin = "row_q[" + std::to_string(row) + "][" + std::to_string(bit) + "]$_DFFE_PN0P_/D";
      EXPECT_TRUE(std::binary_search(failing.begin(), failing.end(), pin)) << "no failing point " << pin;
    }
  EXPECT_TRUE(std::binary_search(failing.begin(), failing.end(), "full_q$_DFFE_PN0P_/D")) << describe(r);
  EXPECT_TRUE(unfixedPoints(r).empty()) << describe(r);

  // Both comparison nets, one literal
  auto sinks = r.current.sinks();
  std::set<std::string> expected;
  for (const std::string net : {"row_hit", "full_hit"}) expected.insert(sinks[net].begin(), sinks[net].end());
  std::set<std::string> driven, literals;
  for (const auto& [pin, literal] : drives(r)) {
    driven.insert(pin);
    literals.insert(literal);
  }
  EXPECT_EQ(expected, driven) << describe(r);
  EXPECT_EQ(1u, literals.size()) << "the two copies take two literals\n" << describe(r);
  EXPECT_LE(r.summary.andNodes, 60) << describe(r);
  EXPECT_EQ(0, r.summary.gateNodes) << describe(r);
  EXPECT_EQ(0, r.patch.count("move")) << describe(r);
  EXPECT_EQ(0, r.patch.count("state")) << describe(r);

  // Covering set tried first and held
  ToolRun traced = tracedDiff("rectify_shared_function", r);
  auto lines = linesOf(traced.err);
  auto tried = proposals(lines);
  ASSERT_FALSE(tried.empty()) << traced.err;
  const TracedProposal& first = tried.front();
  EXPECT_TRUE(first.accepted) << traced.err;
  ASSERT_EQ(2u, first.fixes.size()) << "the first proposal is not the covering set\n" << traced.err;
  EXPECT_EQ("row_hit", first.fixes[0].net) << traced.err;
  EXPECT_EQ("full_hit", first.fixes[1].net) << traced.err;
  EXPECT_DOUBLE_EQ(1.0, first.fixes[1].cost) << "the second copy is not counted as size 1\n" << traced.err;
  EXPECT_NEAR(first.fixes[0].cost + 1, first.total, 0.01) << traced.err;

  // Greedy set with more fixes and a larger size
  auto steps = greedySteps(lines);
  double least = 0, most = 0;
  for (const auto& step : steps) {
    least += step.copy ? step.pins - 0.25 : step.cost;
    most += step.cost;
  }
  EXPECT_GT(steps.size(), 2u) << traced.err;
  EXPECT_GT(least, first.total) << traced.err;
  EXPECT_GT(2 * first.fixes[0].cost, most) << "the covering set goes first even with the copy at full size\n" << traced.err;

  expectEqualToRevised("rectify_shared_function", r);
}

// Every case of the rules above: different before the patch, equal after it
TEST(Prove, RectifyRuleCasesEqualAfterPatch) {
  for (const std::string name :
       {"rectify_masked_sink", "rectify_copy_tie", "rectify_resub_fanin", "rectify_shared_function"}) {
    SCOPED_TRACE(name);
    DiffResult r;
    runDiff(name, r);
    if (HasFatalFailure()) return;
    expectProve(caseDir(name) + "/revised.v", caseDir(name) + "/current.v", false, r.current.top, r.work);
    expectProve(caseDir(name) + "/revised.v", r.work + "/patched.v", true, r.current.top, r.work);
  }
}
