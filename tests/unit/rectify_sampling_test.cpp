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

void expectDifferentThenEqual(const std::string& caseName, const DiffResult& r) {
  expectProve(caseDir(caseName) + "/revised.v", caseDir(caseName) + "/current.v", false, r.current.top, r.work);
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

// SAMPLING TRACE
struct Sampling {
  bool found = false;
  long written = -1;  // patterns written before sampling
  long sampled = 0;
  long equal = 0;       // neighbours that make their point equal
  long observable = 0;  // of those, neighbours that a second flip makes differ again
  long kept = 0;
  std::map<std::string, long> flips;  // input flipped, by neighbour
};

Sampling sampling(const std::vector<std::string>& lines) {
  static const std::regex written(R"(^patterns written before sampling ([0-9]+)$)");
  static const std::regex counts(
      R"(^sampled ([0-9]+) differing patterns, ([0-9]+) neighbours equal, ([0-9]+) observable, ([0-9]+) patterns kept$)");
  static const std::regex flip(R"( (\S+)x([0-9]+))");
  Sampling result;
  for (const auto& line : lines) {
    std::smatch match;
    if (std::regex_search(line, match, written)) {
      result.written = std::stol(match[1]);
    } else if (std::regex_search(line, match, counts)) {
      result.found = true;
      result.sampled = std::stol(match[1]);
      result.equal = std::stol(match[2]);
      result.observable = std::stol(match[3]);
      result.kept = std::stol(match[4]);
    } else if (line.rfind("neighbour flips:", 0) == 0) {
      std::string rest = line.substr(16);
      for (auto it = std::sregex_iterator(rest.begin(), rest.end(), flip); it != std::sregex_iterator(); ++it)
        result.flips[(*it)[1]] += std::stol((*it)[2]);
    }
  }
  return result;
}

// GREEDY TRACE
struct Step {
  int round = -1;
  std::string net;
  bool copy = false;
  double cost = 0;
};

std::vector<Step> greedySteps(const std::vector<std::string>& lines) {
  static const std::regex round(R"(^round ([0-9]+):)");
  static const std::regex step(R"(^\s*greedy: error [0-9]+ -> [0-9]+ with (copy )?(\S+) \([0-9]+ pins(, cost ([0-9.]+))?\))");
  std::vector<Step> steps;
  int current = -1;
  for (const auto& line : lines) {
    std::smatch match;
    if (std::regex_search(line, match, round)) current = std::stoi(match[1]);
    if (!std::regex_search(line, match, step)) continue;
    Step found;
    found.round = current;
    found.copy = match[1].matched;
    found.net = match[2];
    found.cost = match[4].matched ? std::stod(match[4]) : 0;
    steps.push_back(found);
  }
  return steps;
}

// Round 0 proposals in the order they were tried: total and acceptance
std::vector<std::pair<double, bool>> firstRoundProposals(const std::vector<std::string>& lines) {
  static const std::regex head(R"(^round 0 proposal of [0-9]+ fixes, cost ([0-9.]+):)");
  std::vector<std::pair<double, bool>> found;
  for (size_t i = 0; i < lines.size(); ++i) {
    std::smatch match;
    if (!std::regex_search(lines[i], match, head)) continue;
    bool accepted = i + 1 < lines.size() && lines[i + 1].find("accepted at") != std::string::npos;
    found.push_back({std::stod(match[1]), accepted});
  }
  return found;
}

// The rules of the sampling that hold for every case
void expectKeptPatterns(const Sampling& s, const std::string& trace) {
  ASSERT_TRUE(s.found) << "the trace gives no line of sampled patterns, neighbours and kept patterns\n" << trace;
  ASSERT_GE(s.written, 0) << "the trace gives no count of patterns written before sampling\n" << trace;
  EXPECT_EQ(1024, s.sampled) << trace;
  EXPECT_LE(s.equal, s.sampled) << trace;
  EXPECT_LE(s.observable, s.equal) << trace;
  EXPECT_LE(s.kept, 3072) << "more patterns kept than the 3,072 slots, which leave 1,024 for counterexamples\n" << trace;
  EXPECT_GE(s.kept, std::min(s.written + 2 * s.sampled, 3072L))
      << "the samples, their neighbours or the patterns written before are not all kept\n" << trace;
  long neighbours = 0;
  for (const auto& [input, count] : s.flips) neighbours += count;
  EXPECT_EQ(s.sampled, neighbours) << "not one neighbour for each sampled pattern\n" << trace;
}

}  // namespace

// Rectification: a tie of the write enable's valid term would hide the
// difference on every sampled pattern, and the neighbours show what it breaks
TEST(Diff, RectifyMaskingTie) {
  DiffResult r;
  runDiff("rectify_masking_tie", r);
  if (HasFatalFailure()) return;

  auto failing = failingOf(r, "data", "different");
  EXPECT_EQ(16u, r.failing.rows.size()) << describe(r);
  EXPECT_EQ(16u, failing.size()) << describe(r);
  for (int bit = 0; bit < 16; ++bit) {
    std::string pin = "rows[" + std::to_string(bit) + "]$_DFFE_PN0P_/D";
    EXPECT_TRUE(std::binary_search(failing.begin(), failing.end(), pin)) << "no failing point " << pin;
  }
  EXPECT_TRUE(unfixedPoints(r).empty()) << describe(r);

  // Fixes inside the comparators
  std::set<std::string> comparators = faninCone(r.current, "last_word");
  for (const auto& net : faninCone(r.current, "room")) comparators.insert(net);
  const std::set<std::string> enableTerms{"u_decode.valid", "last_word", "room", "u_wr.wr"};
  auto sinks = r.current.sinks();
  auto driven = drives(r);
  for (const auto& term : enableTerms)
    for (const auto& sink : sinks[term])
      EXPECT_FALSE(driven.count(sink)) << "the sink " << sink << " of " << term << " is driven\n" << describe(r);
  for (const auto& [pin, literal] : driven) {
    std::string net = r.current.netOf(pin);
    EXPECT_TRUE(comparators.count(net) && !enableTerms.count(net))
        << pin << " on " << net << " lies outside the comparators\n" << describe(r);
  }
  for (const auto* move : r.patch.of("move"))
    EXPECT_TRUE(comparators.count(r.current.netOf(move->fields[0]))) << move->fields[0] << "\n" << describe(r);
  EXPECT_LE(r.summary.andNodes + r.summary.gateNodes, 4) << describe(r);

  // Neighbours counted, none of the enable terms taken
  ToolRun traced = tracedDiff("rectify_masking_tie", r);
  auto lines = linesOf(traced.err);
  Sampling s = sampling(lines);
  expectKeptPatterns(s, traced.err);
  EXPECT_EQ(s.sampled, s.equal) << "a sampled pattern has no neighbour that makes its point equal\n" << traced.err;
  EXPECT_GT(s.observable, 0) << traced.err;
  for (const auto& step : greedySteps(lines))
    EXPECT_FALSE(enableTerms.count(step.net)) << "round " << step.round << " takes " << step.net << "\n" << traced.err;

  expectDifferentThenEqual("rectify_masking_tie", r);
}

// Rectification: the two dropped bits of a length field are tied on every
// copy, 0 on the plain ones and 1 on the inverted ones, in round 0
TEST(Diff, RectifySharedConstant) {
  DiffResult r;
  runDiff("rectify_shared_constant", r);
  if (HasFatalFailure()) return;

  EXPECT_EQ((std::vector<std::string>{"x_q_reg_0_/D", "x_q_reg_1_/D", "y_q_reg_0_/D", "y_q_reg_1_/D", "zero_q_reg/D"}),
            failingOf(r, "data", "different"))
      << describe(r);
  EXPECT_EQ(5u, r.failing.rows.size()) << describe(r);
  EXPECT_TRUE(unfixedPoints(r).empty()) << describe(r);

  std::map<std::string, std::string> expected{{"u_x_0/S", "0"}, {"u_x_1/S", "0"},    {"u_y_0/S", "0"},
                                              {"u_y_1/S", "0"}, {"u_zero_a/A", "1"}, {"u_zero_b/A", "1"}};
  EXPECT_EQ(expected, drives(r)) << describe(r);
  EXPECT_EQ(0, r.patch.count("move")) << describe(r);
  EXPECT_EQ(0, r.summary.andNodes + r.summary.gateNodes) << describe(r);
  for (const std::string inst : {"u_len5_buf", "u_len4_buf", "u_len_inv_5", "u_len_inv_4", "u_zero", "u_fwd_mux_5",
                                 "u_fwd_mux_4", "u_status_mux_1", "u_status_mux_0"}) {
    EXPECT_FALSE(r.summary.touched.count(inst)) << inst << " changes pins\n" << describe(r);
    EXPECT_FALSE(r.summary.removed.count(inst)) << inst << " is removed\n" << describe(r);
  }
  EXPECT_LE(r.summary.estimate(), 6) << describe(r);

  // First proposal holds
  ToolRun traced = tracedDiff("rectify_shared_constant", r);
  auto lines = linesOf(traced.err);
  auto tried = firstRoundProposals(lines);
  ASSERT_FALSE(tried.empty()) << traced.err;
  EXPECT_TRUE(tried.front().second) << "the first proposal of round 0 is rejected\n" << traced.err;
  EXPECT_NEAR(4.5, tried.front().first, 0.01) << traced.err;
  EXPECT_LT(findLine(lines, std::regex(R"(^round 1:)")), 0) << "the ties were not accepted in round 0\n" << traced.err;
  expectKeptPatterns(sampling(lines), traced.err);

  expectDifferentThenEqual("rectify_shared_constant", r);
}

// Rectification: the tie of one copy ranks below a move on an inner net, the
// three copies together above it, and the ties are committed first
TEST(Diff, RectifyGroupRanking) {
  DiffResult r;
  runDiff("rectify_group_rank", r);
  if (HasFatalFailure()) return;

  EXPECT_EQ((std::vector<std::string>{"p1_q_reg/D", "p2_q_reg/D", "p3_q_reg/D"}), failingOf(r, "data", "different"))
      << describe(r);
  EXPECT_EQ(3u, r.failing.rows.size()) << describe(r);
  EXPECT_TRUE(unfixedPoints(r).empty()) << describe(r);

  std::map<std::string, std::string> expected{{"u_p1/S", "0"}, {"u_p2_sel/S", "0"}, {"u_p3/S", "1"}};
  EXPECT_EQ(expected, drives(r)) << describe(r);
  EXPECT_EQ(0, r.patch.count("move")) << "a pin moves off the inner net alt\n" << describe(r);
  EXPECT_EQ(0, r.summary.andNodes + r.summary.gateNodes) << describe(r);
  for (const std::string inst : {"u_alt", "u_mode_buf", "u_mode_inv", "u_st", "u_w", "k_q_reg"}) {
    EXPECT_FALSE(r.summary.touched.count(inst)) << inst << " changes pins\n" << describe(r);
    EXPECT_FALSE(r.summary.removed.count(inst)) << inst << " is removed\n" << describe(r);
  }
  EXPECT_LE(r.summary.estimate(), 3) << describe(r);

  // One tie, then its two copies
  ToolRun traced = tracedDiff("rectify_group_rank", r);
  auto lines = linesOf(traced.err);
  std::vector<Step> steps;
  for (const auto& step : greedySteps(lines))
    if (step.round == 0) steps.push_back(step);
  const std::set<std::string> signal{"mode", "mode_buf", "mode_n"};
  ASSERT_EQ(3u, steps.size()) << traced.err;
  EXPECT_FALSE(steps[0].copy) << traced.err;
  EXPECT_TRUE(signal.count(steps[0].net)) << "the greedy starts with " << steps[0].net << "\n" << traced.err;
  EXPECT_DOUBLE_EQ(0.75, steps[0].cost) << traced.err;
  EXPECT_TRUE(steps[1].copy && steps[2].copy) << traced.err;
  std::set<std::string> nets;
  for (const auto& step : steps) nets.insert(step.net);
  EXPECT_EQ(signal, nets) << traced.err;
  auto tried = firstRoundProposals(lines);
  ASSERT_FALSE(tried.empty()) << traced.err;
  EXPECT_TRUE(tried.front().second) << traced.err;
  EXPECT_NEAR(2.25, tried.front().first, 0.01) << traced.err;
  expectKeptPatterns(sampling(lines), traced.err);

  expectDifferentThenEqual("rectify_group_rank", r);
}

// Rectification: a paired register in the fixed net's own fan-in joins the
// old function in a resubstitution
TEST(Diff, RectifyResubstitutionOwnRegister) {
  DiffResult r;
  runDiff("rectify_resub_own_register", r);
  if (HasFatalFailure()) return;

  EXPECT_EQ(std::vector<std::string>{"acc_q_reg/D"}, failingOf(r, "data", "different")) << describe(r);
  EXPECT_EQ(1u, r.failing.rows.size()) << describe(r);
  EXPECT_TRUE(unfixedPoints(r).empty()) << describe(r);

  auto driven = drives(r);
  ASSERT_EQ(1u, driven.size()) << describe(r);
  const std::string pin = driven.begin()->first;
  const std::string net = r.current.netOf(pin);
  auto inputs = coneInputs(r.patch, driven.begin()->second);
  EXPECT_TRUE(inputs.count("r[0]")) << pin << " does not read r[0]\n" << describe(r);
  EXPECT_TRUE(inputs.count("acc_d") || (inputs.count("en") && inputs.count("parity")))
      << pin << " does not join the old function of acc_d with r[0]\n" << describe(r);
  auto cone = faninCone(r.current, net);
  for (const auto& input : inputs)
    EXPECT_TRUE(cone.count(input)) << pin << " reads " << input << ", outside the fan-in of " << net << "\n"
                                   << describe(r);
  EXPECT_EQ(0, r.patch.count("move")) << describe(r);
  EXPECT_LE(r.summary.andNodes, 2) << "the patch rebuilds the revised parity\n" << describe(r);
  EXPECT_EQ(0, r.summary.gateNodes) << describe(r);
  for (const std::string inst : {"u_x01", "u_x23", "u_x45", "u_x0123", "u_parity"})
    EXPECT_FALSE(r.summary.removed.count(inst)) << inst << " is removed\n" << describe(r);

  expectDifferentThenEqual("rectify_resub_own_register", r);
}

// Rectification: where no flip makes the point equal the neighbour is the
// first flip drawn, and where no equal flip is observable it is the first
// flip that makes the point equal
TEST(Diff, RectifyNeighbourFallback) {
  DiffResult r;
  runDiff("rectify_neighbour_fallback", r);
  if (HasFatalFailure()) return;

  EXPECT_EQ((std::vector<std::string>{"p_q_reg/D", "q_q_reg/D"}), failingOf(r, "data", "different")) << describe(r);
  EXPECT_TRUE(unfixedPoints(r).empty()) << describe(r);
  EXPECT_LE(r.summary.andNodes + r.summary.gateNodes, 2) << describe(r);

  ToolRun traced = tracedDiff("rectify_neighbour_fallback", r);
  Sampling s = sampling(linesOf(traced.err));
  expectKeptPatterns(s, traced.err);
  EXPECT_GT(s.equal, 0) << "no sampled pattern of q_q has its equal neighbour\n" << traced.err;
  EXPECT_LT(s.equal, s.sampled) << "a flip of a or b makes p_q equal\n" << traced.err;
  EXPECT_EQ(0, s.observable) << "a neighbour of q_q is counted observable\n" << traced.err;
  EXPECT_EQ(s.equal, s.flips["c"]) << "a neighbour of q_q flips another input than c\n" << traced.err;
  EXPECT_EQ(0, s.flips["d"]) << traced.err;
  EXPECT_EQ(s.sampled - s.equal, s.flips["a"] + s.flips["b"]) << traced.err;

  expectDifferentThenEqual("rectify_neighbour_fallback", r);
}

// KEPT SLOTS
namespace {

struct KeptAtEnd {
  bool found = false;
  long sampled = 0, sampledOf = 0;
  long neighbours = 0, neighboursOf = 0;
  long earlier = 0, earlierOf = 0;
};

// The trace line that counts, by content, which patterns lie in the kept
// slots once the rounds are over
KeptAtEnd keptAtEnd(const std::vector<std::string>& lines) {
  static const std::regex line(
      R"(^kept slots at the end: ([0-9]+) of ([0-9]+) sampled, ([0-9]+) of ([0-9]+) neighbours, ([0-9]+) of ([0-9]+) earlier patterns$)");
  KeptAtEnd result;
  for (const auto& text : lines) {
    std::smatch match;
    if (!std::regex_search(text, match, line)) continue;
    result.found = true;
    result.sampled = std::stol(match[1]);
    result.sampledOf = std::stol(match[2]);
    result.neighbours = std::stol(match[3]);
    result.neighboursOf = std::stol(match[4]);
    result.earlier = std::stol(match[5]);
    result.earlierOf = std::stol(match[6]);
  }
  return result;
}

}  // namespace

// Rectification: 1,100 rare differences write more patterns before the
// sampling than the kept slots leave beside the samples and neighbours, and
// the samples and neighbours still keep their slots
TEST(Diff, RectifyKeptPatternsFirst) {
  DiffResult r;
  runDiff("rectify_kept_patterns", r);
  if (HasFatalFailure()) return;

  auto failing = failingOf(r, "data", "different");
  EXPECT_EQ(1100u, failing.size()) << describe(r);
  EXPECT_EQ(1100u, r.failing.rows.size()) << describe(r);
  EXPECT_TRUE(unfixedPoints(r).empty()) << describe(r);
  EXPECT_LE(r.summary.andNodes + r.summary.gateNodes, 4) << describe(r);

  ToolRun traced = tracedDiff("rectify_kept_patterns", r);
  auto lines = linesOf(traced.err);
  Sampling s = sampling(lines);
  expectKeptPatterns(s, traced.err);

  // Samples and neighbours first, earlier patterns in the room left
  KeptAtEnd kept = keptAtEnd(lines);
  ASSERT_TRUE(kept.found) << "the trace gives no line of the patterns found in the kept slots at the end\n"
                          << traced.err;
  const long room = 3072 - 2 * s.sampled;
  ASSERT_GT(kept.earlierOf, room) << "the case no longer writes more patterns before the sampling than the kept "
                                     "slots leave, so it does not reach the rule\n"
                                  << traced.err;
  EXPECT_EQ(s.sampled, kept.sampledOf) << traced.err;
  EXPECT_EQ(s.sampled, kept.neighboursOf) << traced.err;
  EXPECT_EQ(kept.sampledOf, kept.sampled) << "sampled patterns outside the kept slots\n" << traced.err;
  EXPECT_EQ(kept.neighboursOf, kept.neighbours) << "neighbours outside the kept slots\n" << traced.err;
  EXPECT_GE(kept.earlier, room) << "the room beside the samples and neighbours is not filled with earlier patterns\n"
                                << traced.err;
  EXPECT_LT(kept.earlier, kept.earlierOf) << "every earlier pattern kept, more than the slots hold\n" << traced.err;

  expectDifferentThenEqual("rectify_kept_patterns", r);
}
