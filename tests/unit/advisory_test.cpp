#include <cmath>
#include <filesystem>
#include <sstream>
#include <tuple>

#include "checks.h"

namespace fs = std::filesystem;
using namespace pk;

namespace {

// Both figures are printed to a tenth of a picosecond.
constexpr double kRounding = 0.00015;

double number(const std::string& text) {
  double value = NAN;
  parseNumber(text, value);
  return value;
}

std::string describe(const PlanResult& r) {
  return "plan output in " + r.out + "\n" + readText(r.out + "/changes.tcl") + readText(r.out + "/unmapped.tsv");
}

// REPORT SECTIONS
// Lines of a section of report.txt, from its heading to the next heading,
// blank lines left out. False when the section is missing.
bool sectionLines(const std::string& report, const std::string& name, std::vector<std::string>& lines) {
  lines.clear();
  bool inside = false, found = false;
  for (const auto& line : linesOf(report)) {
    bool heading = !line.empty() && line[0] != ' ' && line.find_first_not_of("ABCDEFGHIJKLMNOPQRSTUVWXYZ ") ==
                                                          std::string::npos;
    if (heading) {
      inside = line == name;
      found = found || inside;
      continue;
    }
    if (inside && line.find_first_not_of(' ') != std::string::npos) lines.push_back(line);
  }
  return found;
}

std::vector<std::string> headings(const std::string& report) {
  std::vector<std::string> names;
  for (const auto& line : linesOf(report))
    if (!line.empty() && line[0] != ' ' &&
        line.find_first_not_of("ABCDEFGHIJKLMNOPQRSTUVWXYZ ") == std::string::npos)
      names.push_back(line);
  return names;
}

struct AdvisoryLine {
  std::string endpoint, mode, corner, check;
  std::string reference;  // "-" for an endpoint that the reference lacks
  double predicted = NAN, margin = NAN;
  std::string text;
};

using CheckKey = std::tuple<std::string, std::string, std::string, std::string>;  // endpoint, mode, corner, check

// ENDPOINT  MODE CORNER CHECK  reference R  predicted P  margin M, or none
void readAdvisory(const PlanResult& r, std::vector<AdvisoryLine>& advisory) {
  advisory.clear();
  const std::string report = readText(r.out + "/report.txt");
  auto names = headings(report);
  auto timing = std::find(names.begin(), names.end(), "TIMING");
  auto section = std::find(names.begin(), names.end(), "ADVISORY");
  ASSERT_NE(names.end(), section) << "report.txt has no section ADVISORY";
  ASSERT_NE(names.end(), timing) << "report.txt has no section TIMING";
  EXPECT_EQ(section, timing + 1) << "ADVISORY must follow TIMING";
  std::vector<std::string> lines;
  sectionLines(report, "ADVISORY", lines);
  ASSERT_FALSE(lines.empty()) << "the ADVISORY section is empty, not none";
  if (lines.size() == 1 && lines[0].find_first_not_of(' ') == lines[0].find("none")) {
    EXPECT_EQ("none", lines[0].substr(lines[0].find_first_not_of(' ')));
    return;
  }
  for (const auto& line : lines) {
    std::istringstream words(line);
    std::vector<std::string> fields;
    for (std::string word; words >> word;) fields.push_back(word);
    ASSERT_EQ(10u, fields.size()) << "unparsed ADVISORY line: " << line;
    ASSERT_EQ("reference", fields[4]) << line;
    ASSERT_EQ("predicted", fields[6]) << line;
    ASSERT_EQ("margin", fields[8]) << line;
    AdvisoryLine entry{fields[0], fields[1], fields[2], fields[3], fields[5], number(fields[7]), number(fields[9]), line};
    ASSERT_FALSE(std::isnan(entry.predicted) || std::isnan(entry.margin)) << "unparsed figures: " << line;
    if (entry.reference != "-") {
      ASSERT_FALSE(std::isnan(number(entry.reference))) << "unparsed reference: " << line;
    }
    advisory.push_back(entry);
  }
}

// The rule of Feasibility for one row of predicted.tsv
bool breaksRule(const PlanResult& r, size_t i) {
  double predicted = number(r.predicted.at(i, "predicted")), margin = number(r.predicted.at(i, "margin"));
  if (r.predicted.at(i, "new") == "1") return predicted - margin < 0;
  double reference = number(r.predicted.at(i, "reference")), delta = number(r.predicted.at(i, "delta"));
  return reference >= 0 ? reference + delta - margin < 0 : delta - margin < 0;
}

// Checks of predicted.tsv that the ADVISORY section must list: predicted to
// fail or breaking the rule at some group. Each maps to its worst row.
std::map<CheckKey, size_t> expectedAdvisory(const PlanResult& r) {
  std::map<CheckKey, size_t> worst;
  std::set<CheckKey> listed;
  for (size_t i = 0; i < r.predicted.rows.size(); ++i) {
    CheckKey key{r.predicted.at(i, "endpoint"), r.predicted.at(i, "mode"), r.predicted.at(i, "corner"),
                 r.predicted.at(i, "check")};
    double bound = number(r.predicted.at(i, "predicted")) - number(r.predicted.at(i, "margin"));
    auto found = worst.find(key);
    if (found == worst.end() ||
        bound < number(r.predicted.at(found->second, "predicted")) - number(r.predicted.at(found->second, "margin")))
      worst[key] = i;
    if (number(r.predicted.at(i, "predicted")) < 0 || breaksRule(r, i)) listed.insert(key);
  }
  std::map<CheckKey, size_t> expected;
  for (const auto& key : listed) expected[key] = worst[key];
  return expected;
}

// The ADVISORY lines are exactly the checks that predicted.tsv shows
// failing or breaking the rule, one each, worst first, and summary.tsv
// counts them.
void expectAdvisoryMatches(const PlanResult& r, bool figures = false) {
  std::vector<AdvisoryLine> advisory;
  readAdvisory(r, advisory);
  if (::testing::Test::HasFatalFailure()) return;
  auto expected = expectedAdvisory(r);

  std::set<CheckKey> seen;
  double previous = -INFINITY;
  for (const auto& line : advisory) {
    CheckKey key{line.endpoint, line.mode, line.corner, line.check};
    EXPECT_TRUE(seen.insert(key).second) << "listed twice: " << line.text;
    auto found = expected.find(key);
    EXPECT_NE(expected.end(), found) << "predicted.tsv shows this check meeting the rule with slack >= 0: "
                                     << line.text;
    EXPECT_GE(line.predicted - line.margin, previous - kRounding) << "not worst first: " << line.text;
    previous = line.predicted - line.margin;
    if (found == expected.end() || !figures) continue;
    const size_t row = found->second;
    const std::string where = "predicted.tsv:" + std::to_string(r.predicted.lines[row]) + " against " + line.text;
    if (r.predicted.at(row, "new") == "1")
      EXPECT_EQ("-", line.reference) << where;
    else
      EXPECT_NEAR(number(r.predicted.at(row, "reference")), number(line.reference), kRounding) << where;
    EXPECT_NEAR(number(r.predicted.at(row, "predicted")), line.predicted, kRounding) << where;
    EXPECT_NEAR(number(r.predicted.at(row, "margin")), line.margin, kRounding) << where;
  }
  for (const auto& [key, row] : expected)
    EXPECT_TRUE(seen.count(key)) << "predicted.tsv:" << r.predicted.lines[row] << " fails or breaks the rule and is "
                                 << "not in ADVISORY";

  ASSERT_TRUE(r.summary.count("advisory_checks")) << "summary.tsv has no key advisory_checks";
  EXPECT_EQ(std::to_string(advisory.size()), r.summary.at("advisory_checks"));
}

void expectNoAdvisory(const std::string& out) {
  const std::string report = readText(out + "/report.txt");
  auto names = headings(report);
  EXPECT_EQ(names.end(), std::find(names.begin(), names.end(), "ADVISORY"))
      << "ADVISORY written without -timing_advisory";
  Table summary;
  ASSERT_EQ("", readTable(out + "/summary.tsv", {"key", "value"}, summary));
  EXPECT_FALSE(keyValues(summary).count("advisory_checks")) << "advisory_checks written without -timing_advisory";
}

bool listed(const std::vector<AdvisoryLine>& advisory, const std::string& endpoint, const std::string& corner,
            const std::string& check) {
  for (const auto& line : advisory)
    if (line.endpoint == endpoint && line.corner == corner && line.check == check) return true;
  return false;
}

// A plan whose outcome is checked here rather than by runPlan
struct PlanRun {
  std::string work;
  std::string out;
  ToolRun run;
};

void runPlanOnly(const std::string& caseName, const std::vector<std::string>& options, const std::string& folder,
                 PlanRun& r) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingEngine());
  r.work = freshDir(testName() + "." + folder);
  const std::string exportDir = prepareExport(caseName, r.work);
  r.out = r.work + "/plan";
  fs::create_directories(r.out);
  std::vector<std::string> args{"plan", "-export", exportDir, "-revised", caseDir(caseName) + "/revised.v",
                                "-out", r.out};
  args.insert(args.end(), options.begin(), options.end());
  r.run = engine(args, r.work, 120);
  ASSERT_FALSE(r.run.timedOut) << r.run.describe();
}

std::set<std::string> reasonSet(const PlanResult& r) {
  auto reasons = unmappedReasons(r);
  return {reasons.begin(), reasons.end()};
}

}  // namespace

// ONE COMPONENT ON ADVICE
// The AND in front of the failing e_q_reg/D only breaks the timing rule, so
// the option maps it and lists its checks
TEST(Advisory, FailingEndpointMapped) {
  PlanRun strict;
  runPlanOnly("r8_failing_endpoint", {}, "strict", strict);
  if (HasFatalFailure()) return;
  EXPECT_EQ(3, strict.run.code) << strict.run.describe();
  expectNoAdvisory(strict.out);

  PlanResult r;
  runPlan("r8_failing_endpoint", r, "revised.v", {"-timing_advisory"}, 120);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);
  EXPECT_EQ("0", r.summary["unmapped"]);
  EXPECT_EQ("yes", r.summary["proved"]);
  EXPECT_TRUE(r.unmapped.rows.empty()) << describe(r);
  EXPECT_NE("e_d", r.patched.instances.at("e_q_reg").pins.at("D")) << "the AND was not written\n" << describe(r);

  std::vector<AdvisoryLine> advisory;
  readAdvisory(r, advisory);
  if (HasFatalFailure()) return;
  EXPECT_TRUE(listed(advisory, "e_q_reg/D", "slow", "setup")) << readText(r.out + "/report.txt");
  expectAdvisoryMatches(r);
}

// The engine as the driver calls it, with and without the option
TEST(Advisory, DriverPassesOption) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingEngine());
  PK_REQUIRE(missingDriver());
  const std::string name = "r8_failing_endpoint";
  const std::string work = freshDir(testName());
  const std::string exportDir = prepareExport(name, work);
  std::map<std::string, std::string> env{{"PENKNIFE_ENGINE", tools().engine}};

  ToolRun strict = run({tools().driver, "plan", "-export", exportDir, "-revised", caseDir(name) + "/revised.v", "-out",
                        work + "/strict"},
                       work, 120, env);
  EXPECT_EQ(3, strict.code) << strict.describe();
  EXPECT_FALSE(exists(work + "/strict/changes.tcl"));
  expectNoAdvisory(work + "/strict");

  ToolRun advised = run({tools().driver, "plan", "-export", exportDir, "-revised", caseDir(name) + "/revised.v",
                         "-out", work + "/advised", "-timing_advisory"},
                        work, 120, env);
  ASSERT_EQ(0, advised.code) << advised.describe() << readText(work + "/advised/error.txt");
  EXPECT_TRUE(exists(work + "/advised/changes.tcl"));
  Table summary;
  ASSERT_EQ("", readTable(work + "/advised/summary.tsv", {"key", "value"}, summary));
  auto values = keyValues(summary);
  EXPECT_EQ("yes", values["proved"]);
  EXPECT_EQ("0", values["unmapped"]);
  double count = number(values["advisory_checks"]);
  EXPECT_GE(count, 1) << "advisory_checks = " << values["advisory_checks"];
  std::vector<std::string> lines;
  EXPECT_TRUE(sectionLines(readText(work + "/advised/report.txt"), "ADVISORY", lines));
  EXPECT_EQ(count, static_cast<double>(lines.size()));
}

// The single-cycle group at y_q_reg/D misses by 0.1 ns wherever the AND is
// placed, and it has a prediction, so the option maps it
TEST(Advisory, NewGroupWithRequiredTimeMapped) {
  PlanResult r;
  runPlan("t2_new_group_required", r, "revised.v", {"-timing_advisory"}, 120);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);
  EXPECT_NE("m", r.patched.instances.at("y_q_reg").pins.at("D")) << "the AND was not written\n" << describe(r);
  std::vector<AdvisoryLine> advisory;
  readAdvisory(r, advisory);
  if (HasFatalFailure()) return;
  EXPECT_TRUE(listed(advisory, "y_q_reg/D", "slow", "setup")) << readText(r.out + "/report.txt");
  expectAdvisoryMatches(r);
}

// HARD RULES UNDER THE OPTION
// The AND alone meets every timing check but loads nets past the SDC
// capacitance limit, so it stays ELECTRICAL
TEST(Advisory, ElectricalLimitStaysHard) {
  for (const bool advised : {false, true}) {
    SCOPED_TRACE(advised ? "with -timing_advisory" : "without the option");
    std::vector<std::string> options{"-allow_partial"};
    if (advised) options.push_back("-timing_advisory");
    PlanResult r;
    runPlan("advisory_capacitance", r, "revised.v", options, 120);
    if (HasFatalFailure()) return;
    EXPECT_EQ(3, r.run.code) << describe(r);
    EXPECT_EQ(std::set<std::string>{"ELECTRICAL"}, reasonSet(r)) << describe(r);
    EXPECT_EQ("e_d", r.patched.instances.at("e_q_reg").pins.at("D")) << "the AND was written\n" << describe(r);
    bool capacitance = false;
    for (size_t i = 0; i < r.unmapped.rows.size(); ++i)
      capacitance = capacitance || contains(r.unmapped.at(i, "detail"), "capacitance");
    EXPECT_TRUE(capacitance) << "no unmapped row names the capacitance limit\n" << describe(r);
    if (advised) {
      std::vector<AdvisoryLine> advisory;
      readAdvisory(r, advisory);
      if (HasFatalFailure()) return;
      EXPECT_TRUE(advisory.empty()) << "an unmapped component has no advisory lines";
    } else {
      expectNoAdvisory(r.out);
    }
  }
}

// The new single-cycle group at y_q_reg/D gets no required time where the
// mode has an exception matched at the endpoint, so it has no prediction and
// stays TIMING. The false path to z_q_reg/D is added to the timer's
// constraints of sdc_source_eval.
TEST(Advisory, NoRequiredTimeStaysHard) {
  PK_REQUIRE(missingKit());
  PlanResult r;
  r.work = freshDir(testName());
  r.exportDir = prepareExport("sdc_source_eval", r.work);
  const std::string sdc = r.exportDir + "/sdc_func.sdc";
  ASSERT_TRUE(exists(sdc));
  writeText(sdc, readText(sdc) + "set_false_path\\\n    -to [get_pins {z_q_reg/D}]\n");
  runPlanOn(r, caseDir("sdc_source_eval") + "/revised.v", {"-allow_partial", "-timing_advisory"}, 120);
  if (HasFatalFailure()) return;
  EXPECT_EQ(3, r.run.code) << describe(r);
  EXPECT_EQ(std::set<std::string>{"TIMING"}, reasonSet(r)) << describe(r);
  bool named = false;
  for (size_t i = 0; i < r.unmapped.rows.size(); ++i) {
    const std::string& detail = r.unmapped.at(i, "detail");
    named = named || contains(detail, "y_q_reg/D");
  }
  EXPECT_TRUE(named) << "no unmapped row names y_q_reg/D\n" << describe(r);
  EXPECT_EQ("m", r.patched.instances.at("y_q_reg").pins.at("D")) << "the change was mapped\n" << describe(r);
  std::vector<AdvisoryLine> advisory;
  readAdvisory(r, advisory);
  if (HasFatalFailure()) return;
  EXPECT_TRUE(advisory.empty()) << "an unmapped component has no advisory lines";
  EXPECT_EQ("0", r.summary["advisory_checks"]);
}

// ENDPOINTS WITHIN THE RULE
// Moving the four w*_q_reg/D loads off e_d gains e_q_reg/D more than its
// margin, so the patch is feasible, but the endpoint still fails
TEST(Advisory, FailingEndpointWithinRuleListed) {
  PlanResult plain;
  runPlan("failing_endpoint_gain", plain, "revised.v", {}, 120);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, plain.run.code) << describe(plain);
  expectFeasible(plain);
  expectNoAdvisory(plain.out);

  // Feasible, and predicted below zero
  bool failing = false;
  for (size_t i : predictedRows(plain, "e_q_reg/D", "setup")) {
    if (plain.predicted.at(i, "corner") != "slow") continue;
    EXPECT_LT(number(plain.predicted.at(i, "reference")), 0) << "predicted.tsv:" << plain.predicted.lines[i];
    EXPECT_GE(number(plain.predicted.at(i, "delta")) - number(plain.predicted.at(i, "margin")), 0)
        << "predicted.tsv:" << plain.predicted.lines[i];
    failing = failing || number(plain.predicted.at(i, "predicted")) < 0;
  }
  ASSERT_TRUE(failing) << "e_q_reg/D is not predicted to fail at the slow corner, so the case misses the rule";

  PlanResult r;
  runPlan("failing_endpoint_gain", r, "revised.v", {"-timing_advisory"}, 120);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);
  EXPECT_EQ(readText(plain.out + "/changes.tcl"), readText(r.out + "/changes.tcl"))
      << "the option changed a feasible plan";
  std::vector<AdvisoryLine> advisory;
  readAdvisory(r, advisory);
  if (HasFatalFailure()) return;
  EXPECT_TRUE(listed(advisory, "e_q_reg/D", "slow", "setup")) << readText(r.out + "/report.txt");
  for (const auto& line : advisory)
    EXPECT_EQ("e_q_reg/D", line.endpoint) << "only e_q_reg/D is predicted to fail: " << line.text;
  expectAdvisoryMatches(r);
}

// The figures of each ADVISORY line are those of its worst group in
// predicted.tsv
TEST(Advisory, FiguresMatchPredicted) {
  for (const std::string name : {"r8_failing_endpoint", "t2_new_group_required", "failing_endpoint_gain"}) {
    SCOPED_TRACE(name);
    PlanResult r;
    runPlan(name, r, "revised.v", {"-timing_advisory"}, 120);
    if (HasFatalFailure()) return;
    ASSERT_EQ(0, r.run.code) << describe(r);
    expectAdvisoryMatches(r, true);
  }
}

// SECOND PLAN
// The first plan maps x_q_reg/D on advice through the late par. The second
// plan opens u_par and meets, with as many points unmapped and fewer
// advisory lines, so it is kept.
TEST(Advisory, SecondPlanKeptWithFewerAdvisoryLines) {
  PlanResult r;
  runPlan("late_frontier_gate", r, "revised.v", {"-timing_advisory"}, 120);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);

  std::set<std::string> read;
  std::set<std::string> patchCells = r.changeSummary.created;
  patchCells.insert(r.changeSummary.usedSpares.begin(), r.changeSummary.usedSpares.end());
  for (const auto& [pin, net] : r.changeSummary.connects)
    if (patchCells.count(pin.substr(0, pin.rfind('/')))) read.insert(net);
  EXPECT_TRUE(read.count("a") && read.count("b")) << "the patch does not read a and b through a copy of u_par\n"
                                                  << describe(r);
  for (const std::string late : {"par", "par_h0", "par_late"})
    EXPECT_FALSE(read.count(late)) << "the patch reads the late net " << late << "\n" << describe(r);
  std::vector<AdvisoryLine> advisory;
  readAdvisory(r, advisory);
  if (HasFatalFailure()) return;
  EXPECT_TRUE(advisory.empty()) << readText(r.out + "/report.txt");
  EXPECT_EQ("0", r.summary["advisory_checks"]);
  expectFeasible(r);
}

// With under 0.5 ns to gain, u_par stays closed, the second plan has nothing
// better, and the first is kept on advice
TEST(Advisory, FirstPlanKeptWhenGateStaysClosed) {
  PlanResult r;
  runPlan("late_frontier_gate_small_gain", r, "revised.v", {"-timing_advisory"}, 120);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, r.run.code) << describe(r);
  EXPECT_EQ("0", r.summary["unmapped"]);
  std::vector<AdvisoryLine> advisory;
  readAdvisory(r, advisory);
  if (HasFatalFailure()) return;
  EXPECT_TRUE(listed(advisory, "x_q_reg/D", "slow", "setup")) << readText(r.out + "/report.txt");
  expectAdvisoryMatches(r);
}
