#include <algorithm>
#include <cmath>
#include <map>
#include <regex>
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
  return "plan output in " + r.out + "\n" + readText(r.out + "/report.txt") + readText(r.out + "/predicted.tsv");
}

struct Figures {
  double worst = INFINITY, wns = 0, tns = 0;
  int endpoints = 0;
};

struct TimingLine {
  Figures reference, predicted, judged;
  std::string text;
};

// "MODE CORNER CHECK" -> the figures of its TIMING line
void readTimingSection(const PlanResult& r, std::map<std::string, TimingLine>& lines) {
  const std::vector<std::string> report = linesOf(readText(r.out + "/report.txt"));
  const int start = findLine(report, std::regex("^TIMING$"));
  ASSERT_GE(start, 0) << "report.txt has no TIMING section";
  static const std::regex line(
      R"(^  (\S+) (\S+) (setup|hold): worst slack (\S+) -> (\S+), WNS (\S+) -> (\S+), TNS (\S+) -> (\S+), )"
      R"(less margin (\S+), (\S+), (\S+)$)");
  for (size_t i = start + 1; i < report.size() && !report[i].empty(); ++i) {
    std::smatch match;
    if (!std::regex_match(report[i], match, line)) continue;
    TimingLine entry;
    entry.text = report[i];
    entry.reference = Figures{number(match[4]), number(match[6]), number(match[8])};
    entry.predicted = Figures{number(match[5]), number(match[7]), number(match[9])};
    entry.judged = Figures{number(match[10]), number(match[11]), number(match[12])};
    for (int k = 4; k <= 12; ++k)
      EXPECT_FALSE(std::isnan(number(match[k]))) << "report.txt: figure " << match[k] << " in " << report[i];
    const std::string key = std::string(match[1]) + " " + std::string(match[2]) + " " + std::string(match[3]);
    EXPECT_FALSE(lines.count(key)) << "report.txt: two TIMING lines for " << key;
    lines[key] = entry;
  }
}

// Late checks count as setup and early ones as hold. The unit cases name the
// maximum-delay check at an output port "output".
std::string analysisOf(const std::string& check) {
  if (check == "setup" || check == "recovery" || check == "output") return "setup";
  if (check == "hold" || check == "removal") return "hold";
  return check;
}

Figures figuresOf(const std::map<std::string, double>& worstByEndpoint) {
  Figures figures;
  for (const auto& [endpoint, slack] : worstByEndpoint) {
    figures.worst = std::min(figures.worst, slack);
    if (slack < 0) figures.tns += slack;
    ++figures.endpoints;
  }
  figures.wns = std::min(0.0, figures.worst);
  return figures;
}

// Groups that still reach each net of the patched netlist: those of the start
// points (input ports and register outputs) in its fan-in, as the export's
// timing rows give them. A state that changes along the path (-through) is not
// followed, and no case of these tests has one.
std::map<std::string, std::set<std::string>> reachingGroups(const PlanResult& r, const std::string& mode,
                                                            const std::string& corner) {
  Table timing;
  std::map<std::string, std::set<std::string>> reaching;
  EXPECT_EQ("", readTable(r.exportDir + "/timing_" + mode + "_" + corner + ".tsv",
                          {"pin", "group", "rf", "minmax", "arrival", "slew", "required", "slack"}, timing));
  std::map<std::string, std::set<std::string>> groupsAt;
  for (size_t i = 0; i < timing.rows.size(); ++i) groupsAt[timing.at(i, "pin")].insert(timing.at(i, "group"));
  const auto& cells = library();
  for (const auto& [net, drivers] : r.patched.drivers())
    for (const auto& driver : drivers) {
      const size_t slash = driver.rfind('/');
      if (slash != std::string::npos) {
        auto instance = r.patched.instances.find(driver.substr(0, slash));
        if (instance == r.patched.instances.end()) continue;
        auto cell = cells.find(instance->second.cell);
        if (cell == cells.end() || !cell->second.sequential) continue;
      }
      auto groups = groupsAt.find(driver);
      if (groups == groupsAt.end()) continue;
      for (const auto& reached : fanoutCone(r.patched, net))
        reaching[reached].insert(groups->second.begin(), groups->second.end());
    }
  return reaching;
}

// The figures that the formats give for one mode, corner and check. A row of
// predicted.tsv gives the least slack over both transitions and the margin of
// the transition judged worst, which need not be the same one, so the figures
// less margin are bounded by the row's predicted slack less its margin below
// and by its predicted slack above. A reference row whose group no longer
// reaches its endpoint leaves the figures.
void expectedFigures(const PlanResult& r, const std::string& mode, const std::string& corner, const std::string& check,
                     Figures& reference, Figures& predicted, Figures& judged) {
  Table endpoints;
  ASSERT_EQ("", readTable(r.exportDir + "/endpoints_" + mode + "_" + corner + ".tsv",
                          {"pin", "group", "rf", "check", "clock", "required", "slack"}, endpoints));
  std::set<std::string> removed = r.changeSummary.removed;
  auto removedPin = [&](const std::string& pin) {
    const size_t slash = pin.rfind('/');
    return slash != std::string::npos && removed.count(pin.substr(0, slash));
  };

  const auto reaching = reachingGroups(r, mode, corner);
  std::map<std::string, double> referenceWorst, predictedWorst, judgedWorst;
  std::map<std::string, std::set<std::string>> changedGroups;  // endpoint -> groups with a predicted row
  for (size_t i = 0; i < r.predicted.rows.size(); ++i) {
    if (r.predicted.at(i, "mode") != mode || r.predicted.at(i, "corner") != corner ||
        analysisOf(r.predicted.at(i, "check")) != check)
      continue;
    const std::string endpoint = r.predicted.at(i, "endpoint");
    const double slack = number(r.predicted.at(i, "predicted"));
    const double margin = number(r.predicted.at(i, "margin"));
    changedGroups[endpoint].insert(r.predicted.at(i, "group"));
    auto lower = [](std::map<std::string, double>& worst, const std::string& key, double value) {
      auto found = worst.find(key);
      if (found == worst.end() || value < found->second) worst[key] = value;
    };
    lower(predictedWorst, endpoint, slack);
    lower(judgedWorst, endpoint, slack - margin);
  }
  for (size_t i = 0; i < endpoints.rows.size(); ++i) {
    if (analysisOf(endpoints.at(i, "check")) != check) continue;
    const std::string pin = endpoints.at(i, "pin");
    const double slack = number(endpoints.at(i, "slack"));
    ASSERT_FALSE(std::isnan(slack)) << endpoints.file << ":" << endpoints.lines[i];
    if (!referenceWorst.count(pin) || slack < referenceWorst[pin]) referenceWorst[pin] = slack;
    if (removedPin(pin)) continue;
    if (changedGroups.count(pin) && changedGroups[pin].count(endpoints.at(i, "group"))) continue;
    const auto reached = reaching.find(r.patched.netOf(pin));
    if (reached == reaching.end() || !reached->second.count(endpoints.at(i, "group"))) continue;
    for (auto* worst : {&predictedWorst, &judgedWorst})
      if (!worst->count(pin) || slack < (*worst)[pin]) (*worst)[pin] = slack;
  }
  reference = figuresOf(referenceWorst);
  predicted = figuresOf(predictedWorst);
  judged = figuresOf(judgedWorst);
}

// Each figure is printed to four decimals, and a total of N rounded slacks
// may differ from the printed sum by up to N half units.
void expectFigures(const Figures& expected, const Figures& reported, const std::string& what,
                   const std::string& line) {
  const double unit = 0.00005;
  EXPECT_NEAR(expected.worst, reported.worst, 2 * unit + 1e-9) << what << " worst slack\n" << line;
  EXPECT_NEAR(expected.wns, reported.wns, 2 * unit + 1e-9) << what << " WNS\n" << line;
  EXPECT_NEAR(expected.tns, reported.tns, (expected.endpoints + 1) * unit + 1e-9) << what << " TNS\n" << line;
}

void expectBetween(const Figures& lower, const Figures& upper, const Figures& reported, const std::string& line) {
  const double unit = 0.00005;
  const double tolerance = (upper.endpoints + 1) * unit + 1e-9;
  EXPECT_GE(reported.worst, lower.worst - 2 * unit) << "less margin worst slack\n" << line;
  EXPECT_LE(reported.worst, upper.worst + 2 * unit) << "less margin worst slack\n" << line;
  EXPECT_GE(reported.wns, lower.wns - 2 * unit) << "less margin WNS\n" << line;
  EXPECT_LE(reported.wns, upper.wns + 2 * unit) << "less margin WNS\n" << line;
  EXPECT_GE(reported.tns, lower.tns - tolerance) << "less margin TNS\n" << line;
  EXPECT_LE(reported.tns, upper.tns + tolerance) << "less margin TNS\n" << line;
}

void expectTimingSectionMatches(const PlanResult& r) {
  std::map<std::string, TimingLine> lines;
  readTimingSection(r, lines);
  if (::testing::Test::HasFatalFailure()) return;
  Table design;
  ASSERT_EQ("", readAnyTable(r.exportDir + "/design.tsv", design));
  auto keys = keyValues(design);
  std::set<std::string> expectedKeys;
  for (const auto& mode : linesOf(std::regex_replace(keys["modes"], std::regex(" +"), "\n")))
    for (const auto& corner : linesOf(std::regex_replace(keys["corners"], std::regex(" +"), "\n")))
      for (const std::string check : {"setup", "hold"}) {
        const std::string key = mode + " " + corner + " " + check;
        expectedKeys.insert(key);
        SCOPED_TRACE(key);
        ASSERT_TRUE(lines.count(key)) << "report.txt has no TIMING line for " << key << "\n" << describe(r);
        Figures reference, predicted, judged;
        expectedFigures(r, mode, corner, check, reference, predicted, judged);
        if (::testing::Test::HasFatalFailure()) return;
        const TimingLine& line = lines[key];
        expectFigures(reference, line.reference, "reference", line.text);
        expectFigures(predicted, line.predicted, "predicted", line.text);
        expectBetween(judged, predicted, line.judged, line.text);
      }
  for (const auto& [key, line] : lines) EXPECT_TRUE(expectedKeys.count(key)) << "TIMING line of no scenario: " << line.text;
}

}  // namespace

// TIMING SECTION
// e_q_reg/D fails setup by 0.4064 ns at the slow corner, and w0_q_reg to
// w3_q_reg by about 0.406 ns, which gives a TNS of -2.0306 ns. The revision
// moves the four w registers off e_d, which gains every one of them. WNS
// and TNS must therefore improve, and each figure must follow from the
// export's endpoint slacks with the rows of predicted.tsv in their place.
TEST(Report, TimingSectionCountsGains) {
  PlanResult r;
  runPlan("failing_endpoint_gain", r, "revised.v", {}, 120);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);
  std::map<std::string, TimingLine> lines;
  readTimingSection(r, lines);
  if (HasFatalFailure()) return;
  ASSERT_TRUE(lines.count("func slow setup")) << describe(r);
  const TimingLine& slow = lines["func slow setup"];
  EXPECT_NEAR(-0.4064, slow.reference.wns, 1e-9) << slow.text;
  EXPECT_NEAR(-2.0306, slow.reference.tns, 1e-9) << slow.text;
  EXPECT_GT(slow.predicted.wns, slow.reference.wns) << "every failing endpoint gains\n" << slow.text;
  EXPECT_GT(slow.predicted.tns, slow.reference.tns) << "every failing endpoint gains\n" << slow.text;
  EXPECT_GE(slow.judged.wns, slow.reference.wns) << "the change is feasible\n" << slow.text;
  EXPECT_GE(slow.judged.tns, slow.reference.tns) << "the change is feasible\n" << slow.text;
  expectTimingSectionMatches(r);
}

// The same figures on cases with hold fixes, a removed register and a new
// endpoint on a used spare flip-flop
TEST(Report, TimingSectionMatchesPredicted) {
  for (const std::string name : {"failing_endpoint_gain", "hold_fix_taken_spare", "removed_register", "r5_spare_flop",
                                 "exception_new_group"}) {
    SCOPED_TRACE(name);
    PlanResult r;
    runPlan(name, r, "revised.v", {}, 120);
    if (HasFatalFailure()) return;
    ASSERT_EQ(0, r.run.code) << describe(r);
    expectTimingSectionMatches(r);
  }
}
