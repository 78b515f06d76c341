#include "checks.h"

#include <algorithm>
#include <cmath>
#include <filesystem>
#include <sstream>

namespace fs = std::filesystem;

namespace pk {

namespace {

std::string joinLines(const std::vector<std::string>& lines) {
  std::string text;
  for (const auto& line : lines) text += line + "\n";
  return text;
}

// Values are printed in ns; half a picosecond covers the rounding of a
// figure printed to the picosecond.
constexpr double kTolerance = 0.0005;

std::string checkKind(const std::string& check) {
  if (check == "setup" || check == "recovery" || check == "output") return "setup";
  if (check == "hold" || check == "removal") return "hold";
  return "";
}

std::set<std::string> designList(const std::string& exportDir, const std::string& key) {
  Table design;
  std::set<std::string> names;
  if (!readAnyTable(exportDir + "/design.tsv", design).empty()) return names;
  auto values = keyValues(design);
  std::istringstream words(values[key]);
  std::string word;
  while (words >> word) names.insert(word);
  return names;
}

}  // namespace

// LOGIC DIFFERENCE
void runDiff(const std::string& caseName, DiffResult& r, const std::string& revised) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingEngine());
  r.work = freshDir(testName());
  r.out = r.work + "/diff";
  fs::create_directories(r.out);

  std::string dir = caseDir(caseName);
  std::string currentPath = exists(dir + "/current.v") ? dir + "/current.v" : dir + "/export/current.v";
  std::string revisedPath = dir + "/" + revised;
  ASSERT_EQ("", readNetlist(currentPath, r.current));
  ASSERT_EQ("", readNetlist(revisedPath, r.revised));

  r.run = engine({"diff", "-liberty", liberty("slow"), "-current", currentPath, "-revised", revisedPath, "-out", r.out,
                  "-top", r.current.top},
                 r.work);
  ASSERT_EQ(0, r.run.code) << r.run.describe();

  ASSERT_EQ("", readTable(r.out + "/pairs.tsv", {"kind", "current", "revised", "method"}, r.pairs));
  ASSERT_EQ("", readTable(r.out + "/failing.tsv", {"kind", "current", "revised", "result"}, r.failing));
  static const std::set<std::string> pairKinds{"port", "register", "latch", "macro", "output"};
  static const std::set<std::string> methods{"name", "qnet", "structure", "hint", "element", "clock_tree"};
  for (size_t i = 0; i < r.pairs.rows.size(); ++i) {
    EXPECT_TRUE(pairKinds.count(r.pairs.at(i, "kind"))) << "pairs.tsv:" << r.pairs.lines[i] << ": kind";
    EXPECT_TRUE(methods.count(r.pairs.at(i, "method"))) << "pairs.tsv:" << r.pairs.lines[i] << ": method";
  }
  static const std::set<std::string> pointKinds{"data", "async", "clock", "state"};
  static const std::set<std::string> results{"different", "undecided", "added", "removed", "added, unsupported"};
  for (size_t i = 0; i < r.failing.rows.size(); ++i) {
    EXPECT_TRUE(pointKinds.count(r.failing.at(i, "kind"))) << "failing.tsv:" << r.failing.lines[i] << ": kind";
    EXPECT_TRUE(results.count(r.failing.at(i, "result"))) << "failing.tsv:" << r.failing.lines[i] << ": result";
  }
  ASSERT_EQ("", readPatch(r.out + "/patch.tsv", r.patch));

  ASSERT_EQ("", applyPatch(r.current, r.patch, r.patched, r.summary)) << "patch.tsv does not apply to the current netlist";
  auto problems = structuralProblems(r.patched);
  writeText(r.work + "/patched.v", r.patched.write());
  ASSERT_TRUE(problems.empty()) << "patched netlist " << r.work << "/patched.v:\n" << joinLines(problems);
}

void expectProve(const std::string& golden, const std::string& revised, bool expectEqual, const std::string& top,
                 const std::string& work) {
  PK_REQUIRE(missingEngine());
  ToolRun result = engine({"prove", "-liberty", liberty("slow"), "-golden", golden, "-revised", revised, "-top", top}, work);
  EXPECT_EQ(expectEqual ? 0 : 3, result.code)
      << (expectEqual ? "expected equal netlists\n" : "expected different netlists\n") << result.describe();
}

std::vector<const PatchRecord*> pointsOfKind(const Patch& patch, const std::string& kind) {
  std::vector<const PatchRecord*> found;
  for (const auto* record : patch.of("point"))
    if (record->fields[0] == kind) found.push_back(record);
  return found;
}

std::vector<std::string> failingOf(const DiffResult& r, const std::string& kind, const std::string& result) {
  std::vector<std::string> names;
  for (size_t i = 0; i < r.failing.rows.size(); ++i)
    if (r.failing.at(i, "kind") == kind && r.failing.at(i, "result") == result)
      names.push_back(kind == "state" && result == "added" ? r.failing.at(i, "revised") : r.failing.at(i, "current"));
  std::sort(names.begin(), names.end());
  return names;
}

bool paired(const DiffResult& r, const std::string& kind, const std::string& current, const std::string& revised) {
  for (size_t i = 0; i < r.pairs.rows.size(); ++i)
    if (r.pairs.at(i, "kind") == kind && r.pairs.at(i, "current") == current && r.pairs.at(i, "revised") == revised)
      return true;
  return false;
}

bool mentions(const PatchRecord& record, const std::string& part) {
  for (const auto& field : record.fields)
    if (contains(field, part)) return true;
  return false;
}

std::string literalNet(const Patch& patch, const std::string& literal) {
  bool bang = !literal.empty() && literal[0] == '!';
  std::string node = bang ? literal.substr(1) : literal;
  for (const auto* record : patch.of("input"))
    if (record->fields[0] == node) {
      bool inverted = bang != (record->fields[2] == "-");
      return (inverted ? "!" : "") + record->fields[1];
    }
  return "";
}

std::string gatePin(const PatchRecord& gate, const std::string& pin) {
  for (size_t i = 2; i < gate.fields.size(); ++i)
    if (gate.fields[i].rfind(pin + "=", 0) == 0) return gate.fields[i].substr(pin.size() + 1);
  return "";
}

std::set<std::string> coneInputs(const Patch& patch, const std::string& literal) {
  std::map<std::string, const PatchRecord*> nodes;
  for (const auto& record : patch.records)
    if (record.kind == "input" || record.kind == "and" || record.kind == "gate") nodes[record.fields[0]] = &record;

  std::set<std::string> inputs, seen;
  std::vector<std::string> stack{literal};
  while (!stack.empty()) {
    std::string node = stack.back();
    stack.pop_back();
    if (!node.empty() && node[0] == '!') node = node.substr(1);
    if (node == "0" || node == "1" || !seen.insert(node).second || !nodes.count(node)) continue;
    const PatchRecord& record = *nodes[node];
    if (record.kind == "input") {
      inputs.insert(record.fields[1]);
    } else if (record.kind == "and") {
      stack.push_back(record.fields[1]);
      stack.push_back(record.fields[2]);
    } else {
      for (size_t i = 2; i < record.fields.size(); ++i) stack.push_back(record.fields[i].substr(record.fields[i].find('=') + 1));
    }
  }
  return inputs;
}

ToolRun tracedDiff(const std::string& caseName, const DiffResult& r) {
  const std::string dir = caseDir(caseName);
  const std::string out = r.work + "/traced";
  fs::create_directories(out);
  ToolRun traced = run({tools().engine, "diff", "-liberty", liberty("slow"), "-current", dir + "/current.v", "-revised",
                        dir + "/revised.v", "-out", out, "-top", r.current.top},
                       r.work, 900, {{"PENKNIFE_DEBUG", "1"}});
  EXPECT_EQ(0, traced.code) << traced.describe();
  EXPECT_EQ(readText(r.out + "/patch.tsv"), readText(out + "/patch.tsv")) << "the traced run wrote another patch";
  return traced;
}

std::vector<std::string> linesOf(const std::string& text) {
  std::vector<std::string> lines;
  std::istringstream in(text);
  std::string line;
  while (std::getline(in, line)) lines.push_back(line);
  return lines;
}

int findLine(const std::vector<std::string>& lines, const std::regex& pattern, int from) {
  for (int i = std::max(0, from); i < static_cast<int>(lines.size()); ++i)
    if (std::regex_search(lines[i], pattern)) return i;
  return -1;
}

// PLAN
namespace {

void checkSummary(PlanResult& r) {
  ASSERT_EQ("", readTable(r.out + "/summary.tsv", {"key", "value"}, r.summaryTable));
  r.summary = keyValues(r.summaryTable);
  for (const char* key : {"failing_points", "patch_cells", "spares_used", "new_cells", "pin_moves", "removed",
                          "unmapped", "seconds"}) {
    ASSERT_TRUE(r.summary.count(key)) << "summary.tsv has no key " << key;
    double value;
    EXPECT_TRUE(parseNumber(r.summary[key], value) && value >= 0) << "summary.tsv " << key << " = " << r.summary[key];
  }
  ASSERT_TRUE(r.summary.count("proved")) << "summary.tsv has no key proved";
  const std::string& proved = r.summary["proved"];
  EXPECT_TRUE(proved == "yes" || proved == "no" || proved == "undecided") << "proved = " << proved;
}

void checkUnmapped(PlanResult& r) {
  ASSERT_EQ("", readTable(r.out + "/unmapped.tsv", {"point", "kind", "reason", "detail"}, r.unmapped));
  static const std::set<std::string> reasons{"NO_SPARE_FLOP", "GATED_CLOCK", "NO_SITE",  "METAL_ONLY", "DONT_TOUCH",
                                             "CLOCK_NET",     "MACRO",       "ELECTRICAL", "TIMING",   "ASYNC_STRUCTURE",
                                             "LOOP",          "UNDECIDED",   "UNSUPPORTED"};
  for (size_t i = 0; i < r.unmapped.rows.size(); ++i)
    EXPECT_TRUE(reasons.count(r.unmapped.at(i, "reason")))
        << "unmapped.tsv:" << r.unmapped.lines[i] << ": unknown reason " << r.unmapped.at(i, "reason");

  // A point dropped with a joint set names another point, listed with the
  // same reason and its own detail
  static const std::string joint = "accepted jointly with ";
  static const std::regex named(R"(^accepted jointly with (\S+), which is left unmapped$)");
  for (size_t i = 0; i < r.unmapped.rows.size(); ++i) {
    const std::string& detail = r.unmapped.at(i, "detail");
    if (detail.rfind(joint, 0) != 0) continue;
    const std::string where = "unmapped.tsv:" + std::to_string(r.unmapped.lines[i]) + ": ";
    std::smatch match;
    if (!std::regex_search(detail, match, named)) {
      ADD_FAILURE() << where << "not of the form 'accepted jointly with POINT, which is left unmapped': " << detail;
      continue;
    }
    const std::string point = match[1];
    EXPECT_NE(r.unmapped.at(i, "point"), point) << where << "names its own point";
    bool carried = false;
    for (size_t j = 0; j < r.unmapped.rows.size(); ++j)
      carried = carried || (r.unmapped.at(j, "point") == point && r.unmapped.at(j, "reason") == r.unmapped.at(i, "reason") &&
                            r.unmapped.at(j, "detail").rfind(joint, 0) != 0);
    EXPECT_TRUE(carried) << where << point << " is not listed with " << r.unmapped.at(i, "reason")
                         << " and a detail of its own";
  }
}

}  // namespace

void checkPredictedRows(const std::string& file, const std::string& exportDir, Table& predicted) {
  ASSERT_EQ("", readTable(file,
                          {"mode", "corner", "endpoint", "check", "group", "reference", "delta", "margin", "predicted",
                           "new"},
                          predicted));
  auto modes = designList(exportDir, "modes");
  auto corners = designList(exportDir, "corners");
  std::map<std::string, std::set<std::pair<std::string, std::string>>> checks;  // scenario -> pin, kind
  std::map<std::string, std::set<std::string>> pins;
  std::map<std::string, std::set<std::string>> groupIds;
  for (const auto& mode : modes)
    for (const auto& corner : corners) {
      Table endpoints, groups;
      ASSERT_EQ("", readAnyTable(exportDir + "/endpoints_" + mode + "_" + corner + ".tsv", endpoints));
      ASSERT_EQ("", readAnyTable(exportDir + "/groups_" + mode + "_" + corner + ".tsv", groups));
      for (size_t i = 0; i < endpoints.rows.size(); ++i) {
        checks[mode + " " + corner].insert({endpoints.at(i, "pin"), checkKind(endpoints.at(i, "check"))});
        pins[mode + " " + corner].insert(endpoints.at(i, "pin"));
      }
      for (size_t i = 0; i < groups.rows.size(); ++i) groupIds[mode + " " + corner].insert(groups.at(i, "group"));
    }

  std::string badGroup;
  for (size_t i = 0; i < predicted.rows.size(); ++i) {
    const std::string where = baseName(file) + ":" + std::to_string(predicted.lines[i]) + ": ";
    const std::string scenario = predicted.at(i, "mode") + " " + predicted.at(i, "corner");
    EXPECT_TRUE(modes.count(predicted.at(i, "mode"))) << where << "unknown mode";
    EXPECT_TRUE(corners.count(predicted.at(i, "corner"))) << where << "unknown corner";
    const std::string kind = checkKind(predicted.at(i, "check"));
    EXPECT_FALSE(kind.empty()) << where << "unknown check";
    if (badGroup.empty() && !groupIds[scenario].count(predicted.at(i, "group"))) badGroup = where + predicted.at(i, "group");
    const std::string& isNew = predicted.at(i, "new");
    ASSERT_TRUE(isNew == "0" || isNew == "1") << where << "new is " << isNew;
    double margin, value, reference, delta;
    EXPECT_TRUE(parseNumber(predicted.at(i, "margin"), margin) && margin >= 0) << where << "margin";
    EXPECT_TRUE(parseNumber(predicted.at(i, "predicted"), value) && std::fabs(value) < 100)
        << where << "predicted slack " << predicted.at(i, "predicted");
    const std::string& endpoint = predicted.at(i, "endpoint");
    if (isNew == "1") {
      EXPECT_EQ("-", predicted.at(i, "reference")) << where << "a new endpoint has no reference";
      EXPECT_EQ("-", predicted.at(i, "delta")) << where << "a new endpoint has no delta";
      EXPECT_FALSE(pins[scenario].count(endpoint)) << where << endpoint << " is an endpoint of the reference, not new";
    } else {
      ASSERT_TRUE(parseNumber(predicted.at(i, "reference"), reference)) << where << "reference";
      ASSERT_TRUE(parseNumber(predicted.at(i, "delta"), delta)) << where << "delta";
      EXPECT_NEAR(reference + delta, value, 2 * kTolerance) << where << "predicted is not reference + delta";
      EXPECT_TRUE(checks[scenario].count({endpoint, kind}))
          << where << "the reference has no " << kind << " check at " << endpoint;
    }
  }
  EXPECT_TRUE(badGroup.empty()) << "the group column must hold a group number of groups_MODE_CORNER.tsv, first bad "
                                << badGroup;
}

bool resolveGroup(const std::string& exportDir, const std::string& mode, const std::string& corner,
                  const std::string& value, std::string& clock, std::string& edge, std::string& exception) {
  Table groups;
  if (!readAnyTable(exportDir + "/groups_" + mode + "_" + corner + ".tsv", groups).empty()) return false;
  for (size_t i = 0; i < groups.rows.size(); ++i)
    if (groups.at(i, "group") == value) {
      clock = groups.at(i, "clock");
      edge = groups.at(i, "edge");
      exception = groups.at(i, "exception");
      return true;
    }
  // A CLOCK:EDGE label is read too, so that the figures can still be compared;
  // checkPredictedRows reports the label as a format error.
  auto colon = value.find(':');
  if (colon == std::string::npos) return false;
  clock = value.substr(0, colon);
  edge = value.substr(colon + 1, 1);
  exception = value.size() > colon + 2 ? value.substr(colon + 3) : "-";
  return true;
}

namespace {

void checkReport(const PlanResult& r) {
  std::string report = readText(r.out + "/report.txt");
  for (const char* section : {"INPUTS", "DIFFERENCE", "PATCH", "MAPPING", "WIRE FIT", "TIMING", "UNMAPPED", "PROOF"}) {
    bool found = false;
    std::istringstream lines(report);
    std::string line;
    while (std::getline(lines, line))
      if (line.rfind(section, 0) == 0) found = true;
    EXPECT_TRUE(found) << "report.txt has no section " << section;
  }
}

// The edit rules that every change list must keep, whatever the case.
void checkEditRules(const PlanResult& r) {
  Table cells, nets, blockages, design;
  ASSERT_EQ("", readAnyTable(r.exportDir + "/cells.tsv", cells));
  ASSERT_EQ("", readAnyTable(r.exportDir + "/nets.tsv", nets));
  ASSERT_EQ("", readAnyTable(r.exportDir + "/blockages.tsv", blockages));
  ASSERT_EQ("", readAnyTable(r.exportDir + "/design.tsv", design));
  std::set<std::string> dontTouchCells, fixedCells, dontTouchNets, clockNets;
  for (size_t i = 0; i < cells.rows.size(); ++i) {
    if (cells.at(i, "dont_touch") == "1") dontTouchCells.insert(cells.at(i, "instance"));
    if (cells.at(i, "status") == "fixed" || cells.at(i, "status") == "locked") fixedCells.insert(cells.at(i, "instance"));
  }
  for (size_t i = 0; i < nets.rows.size(); ++i) {
    if (nets.at(i, "dont_touch") == "1") dontTouchNets.insert(nets.at(i, "net"));
    if (nets.at(i, "kind") == "clock") clockNets.insert(nets.at(i, "net"));
  }

  for (const auto& c : r.changes) {
    const std::string where = "changes.tcl:" + std::to_string(c.line) + ": pk::" + c.command + " ";
    if (c.command == "connect" || c.command == "disconnect") {
      const std::string& inst = c.args[0];
      EXPECT_FALSE(dontTouchCells.count(inst) && !r.changeSummary.usedSpares.count(inst))
          << where << "rewires dont_touch cell " << inst;
      std::string net = c.command == "connect" ? c.args[2] : r.current.netOf(inst + "/" + c.args[1]);
      EXPECT_FALSE(dontTouchNets.count(net)) << where << "touches dont_touch net " << net;
      if (clockNets.count(net)) {
        std::string master = r.patched.instances.count(inst) ? r.patched.instances.at(inst).cell
                                                            : r.current.instances.count(inst) ? r.current.instances.at(inst).cell : "";
        bool clockPin = library().count(master) && library().at(master).clockPins.count(c.args[1]);
        EXPECT_TRUE(clockPin) << where << "adds or removes data sink " << inst << "/" << c.args[1] << " on clock net "
                              << net;
      }
    }
    if (c.command == "remove_instance") {
      EXPECT_FALSE(dontTouchCells.count(c.args[0])) << where << "removes dont_touch cell";
      EXPECT_FALSE(fixedCells.count(c.args[0])) << where << "removes a fixed cell";
    }
    if (c.command == "create_instance") {
      auto at = std::find(c.args.begin(), c.args.end(), "-at");
      ASSERT_TRUE(at != c.args.end() && at + 1 != c.args.end()) << where << "has no -at";
      std::istringstream xy(*(at + 1));
      double x, y;
      ASSERT_TRUE(xy >> x >> y) << where << "bad -at";
      for (size_t i = 0; i < blockages.rows.size(); ++i) {
        double x0, y0, x1, y1;
        if (!parseNumber(blockages.at(i, "x0"), x0) || !parseNumber(blockages.at(i, "y0"), y0) ||
            !parseNumber(blockages.at(i, "x1"), x1) || !parseNumber(blockages.at(i, "y1"), y1))
          continue;
        const std::string& kind = blockages.at(i, "kind");
        if (kind != "placement" && kind != "halo") continue;
        EXPECT_FALSE(x >= x0 && x < x1 && y >= y0 && y < y1) << where << "places a cell inside a " << kind << " blockage";
      }
    }
  }

  // Fanout of every changed net, against the SG13G2 Liberty limit of 8.
  for (const auto& net : r.changeSummary.changedNets) {
    if (r.patched.nets.count(net)) {
      EXPECT_LE(fanout(r.patched, net), 8) << "changed net " << net << " exceeds fanout 8";
    }
  }
}


}  // namespace

void runPlan(const std::string& caseName, PlanResult& r, const std::string& revised,
             const std::vector<std::string>& options, int timeoutSeconds) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingEngine());
  r.work = freshDir(testName());
  r.exportDir = prepareExport(caseName, r.work);
  runPlanOn(r, caseDir(caseName) + "/" + revised, options, timeoutSeconds);
}

void runPlanOn(PlanResult& r, const std::string& revisedPath, const std::vector<std::string>& options,
               int timeoutSeconds) {
  PK_REQUIRE(missingEngine());
  r.out = r.work + "/plan";
  fs::create_directories(r.out);
  ASSERT_EQ("", readNetlist(r.exportDir + "/current.v", r.current));
  ASSERT_EQ("", readNetlist(revisedPath, r.revised));
  const bool partial = std::find(options.begin(), options.end(), "-allow_partial") != options.end();

  auto before = treeHashes(r.exportDir);
  std::vector<std::string> args{"plan", "-export", r.exportDir, "-revised", revisedPath, "-out", r.out};
  args.insert(args.end(), options.begin(), options.end());
  r.run = engine(args, r.work, timeoutSeconds);
  ASSERT_FALSE(r.run.timedOut) << "plan did not finish within " << timeoutSeconds << " s\n" << r.run.describe();
  ASSERT_TRUE(r.run.code == 0 || r.run.code == 3) << r.run.describe();
  EXPECT_EQ(before, treeHashes(r.exportDir)) << "plan changed its input folder";

  if (r.run.code == 3 && !partial) {
    // Without -allow_partial, code 3 leaves the report and reasons but no change list.
    // The reasons are also shown from a second run that may leave them.
    for (const auto& name : listDir(r.out))
      EXPECT_NE("changes.tcl", name) << "plan left changes unmapped and still wrote the change list";
    std::string partialOut = r.work + "/plan_partial";
    fs::create_directories(partialOut);
    args[6] = partialOut;
    args.push_back("-allow_partial");
    engine(args, r.work, timeoutSeconds);
    FAIL() << "plan left changes unmapped (code 3)\nerror.txt: " << readText(r.out + "/error.txt")
           << "\nunmapped.tsv with -allow_partial:\n" << readText(partialOut + "/unmapped.tsv");
  }

  for (const char* file : {"patch.tsv", "changes.tcl", "report.txt", "unmapped.tsv", "predicted.tsv", "summary.tsv"})
    ASSERT_TRUE(exists(r.out + "/" + file)) << "plan exited " << r.run.code << " without writing " << file;
  checkSummary(r);
  checkUnmapped(r);
  checkPredictedRows(r.out + "/predicted.tsv", r.exportDir, r.predicted);
  checkReport(r);
  if (::testing::Test::HasFatalFailure()) return;
  ASSERT_EQ("", readPatch(r.out + "/patch.tsv", r.patch));
  ASSERT_EQ("", readChangeList(r.out + "/changes.tcl", r.changes));
  ASSERT_FALSE(r.changes.empty()) << "changes.tcl holds no command";
  EXPECT_EQ("begin", r.changes.front().command) << "changes.tcl must start with pk::begin";
  EXPECT_EQ("end", r.changes.back().command) << "changes.tcl must end with pk::end";

  ASSERT_EQ("", applyChangeList(r.current, r.changes, r.patched, r.changeSummary))
      << "changes.tcl does not replay on the current netlist";
  writeText(r.work + "/patched.v", r.patched.write());
  checkEditRules(r);

  if (r.run.code == 0 && r.unmapped.rows.empty()) {
    EXPECT_EQ("0", r.summary["unmapped"]);
    EXPECT_EQ("yes", r.summary["proved"]);
    auto problems = structuralProblems(r.patched);
    EXPECT_TRUE(problems.empty()) << r.work << "/patched.v:\n" << joinLines(problems);
    expectProve(revisedPath, r.work + "/patched.v", true, r.current.top, r.work);
  } else {
    EXPECT_EQ(3, r.run.code) << "changes left unmapped need code 3";
    EXPECT_GT(r.unmapped.rows.size(), 0u) << "code 3 and unmapped.tsv is empty";
  }
}

std::vector<size_t> predictedRows(const PlanResult& r, const std::string& endpoint, const std::string& check) {
  std::vector<size_t> rows;
  for (size_t i = 0; i < r.predicted.rows.size(); ++i)
    if (r.predicted.at(i, "endpoint") == endpoint && checkKind(r.predicted.at(i, "check")) == check) rows.push_back(i);
  return rows;
}

std::vector<std::string> unmappedReasons(const PlanResult& r) {
  std::vector<std::string> reasons;
  for (size_t i = 0; i < r.unmapped.rows.size(); ++i) reasons.push_back(r.unmapped.at(i, "reason"));
  return reasons;
}

void expectFeasible(const PlanResult& r) {
  // Per endpoint rule
  for (size_t i = 0; i < r.predicted.rows.size(); ++i) {
    const std::string where = "predicted.tsv:" + std::to_string(r.predicted.lines[i]) + " (" +
                              r.predicted.at(i, "endpoint") + " " + r.predicted.at(i, "check") + " " +
                              r.predicted.at(i, "mode") + " " + r.predicted.at(i, "corner") + "): ";
    double margin = 0, predicted = 0, reference = 0, delta = 0;
    parseNumber(r.predicted.at(i, "margin"), margin);
    parseNumber(r.predicted.at(i, "predicted"), predicted);
    if (r.predicted.at(i, "new") == "1") {
      EXPECT_GE(predicted - margin, -kTolerance) << where << "new endpoint must meet predicted - e >= 0";
    } else if (parseNumber(r.predicted.at(i, "reference"), reference) &&
               parseNumber(r.predicted.at(i, "delta"), delta)) {
      if (reference >= 0)
        EXPECT_GE(reference + delta - margin, -kTolerance) << where << "met endpoint must keep s + delta - e >= 0";
      else
        EXPECT_GE(delta - margin, -kTolerance) << where << "failing endpoint needs delta - e >= 0";
    }
  }

  // Block WNS and TNS per mode, corner and check
  for (const auto& mode : designList(r.exportDir, "modes")) {
    for (const auto& corner : designList(r.exportDir, "corners")) {
      Table endpoints;
      std::string file = r.exportDir + "/endpoints_" + mode + "_" + corner + ".tsv";
      ASSERT_EQ("", readAnyTable(file, endpoints));
      for (const std::string check : {"setup", "hold"}) {
        std::map<std::pair<std::string, std::string>, double> reference;  // pin, group
        for (size_t i = 0; i < endpoints.rows.size(); ++i) {
          double slack;
          if (checkKind(endpoints.at(i, "check")) != check || !parseNumber(endpoints.at(i, "slack"), slack)) continue;
          auto key = std::make_pair(endpoints.at(i, "pin"), endpoints.at(i, "group"));
          reference[key] = reference.count(key) ? std::min(reference[key], slack) : slack;
        }
        auto predicted = reference;
        std::vector<double> added;
        for (size_t i = 0; i < r.predicted.rows.size(); ++i) {
          if (r.predicted.at(i, "mode") != mode || r.predicted.at(i, "corner") != corner ||
              checkKind(r.predicted.at(i, "check")) != check)
            continue;
          double value, margin;
          parseNumber(r.predicted.at(i, "predicted"), value);
          parseNumber(r.predicted.at(i, "margin"), margin);
          if (r.predicted.at(i, "new") == "1")
            added.push_back(value - margin);
          else
            predicted[{r.predicted.at(i, "endpoint"), r.predicted.at(i, "group")}] = value - margin;
        }
        auto totals = [](const std::map<std::pair<std::string, std::string>, double>& slacks,
                         const std::vector<double>& extra) {
          std::map<std::string, double> worst;
          for (const auto& [key, slack] : slacks)
            worst[key.first] = worst.count(key.first) ? std::min(worst[key.first], slack) : slack;
          double wns = 0, tns = 0;
          for (const auto& [pin, slack] : worst) {
            wns = std::min(wns, slack);
            tns += std::min(0.0, slack);
          }
          for (double slack : extra) {
            wns = std::min(wns, slack);
            tns += std::min(0.0, slack);
          }
          return std::make_pair(wns, tns);
        };
        auto [refWns, refTns] = totals(reference, {});
        auto [newWns, newTns] = totals(predicted, added);
        EXPECT_GE(newWns, refWns - kTolerance) << mode << " " << corner << " " << check << ": WNS gets worse";
        EXPECT_GE(newTns, refTns - kTolerance) << mode << " " << corner << " " << check << ": TNS gets worse";
      }
    }
  }
}

}  // namespace pk
