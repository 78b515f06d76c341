#pragma once

#include <regex>
#include <set>
#include <string>
#include <vector>

#include "harness.h"
#include "netlist.h"

namespace pk {

// LOGIC DIFFERENCE
struct DiffResult {
  std::string work;
  std::string out;
  ToolRun run;
  Patch patch;
  Table pairs;
  Table failing;
  Netlist current;
  Netlist revised;
  Netlist patched;
  PatchSummary summary;
};

// Runs penknife-engine diff on a case folder holding current.v and revised.v,
// reads its outputs and applies patch.tsv to the current netlist. Records
// fatal failures; callers return on HasFatalFailure().
void runDiff(const std::string& caseName, DiffResult& result, const std::string& revised = "revised.v");

// Fails unless penknife-engine prove says the two netlists are equal (code 0),
// or different (code 3) when expectEqual is false.
void expectProve(const std::string& golden, const std::string& revised, bool expectEqual, const std::string& top,
                 const std::string& work);

std::vector<const PatchRecord*> pointsOfKind(const Patch& patch, const std::string& kind);
// Sorted current pins or instances of failing.tsv rows (revised names for added state).
std::vector<std::string> failingOf(const DiffResult& r, const std::string& kind, const std::string& result);
bool paired(const DiffResult& r, const std::string& kind, const std::string& current, const std::string& revised);
bool mentions(const PatchRecord& record, const std::string& part);
// The frontier net a literal stands for ("!net" for its complement), or empty
// when the literal is a logic node.
std::string literalNet(const Patch& patch, const std::string& literal);
std::string gatePin(const PatchRecord& gate, const std::string& pin);
// Frontier nets under a literal, through the and and gate records.
std::set<std::string> coneInputs(const Patch& patch, const std::string& literal);

// The same diff again with PENKNIFE_DEBUG set, which traces the rounds,
// proposals and refits on standard error. Its patch must be the one the test
// checked, so that the trace speaks for it.
ToolRun tracedDiff(const std::string& caseName, const DiffResult& result);
std::vector<std::string> linesOf(const std::string& text);
// First line at or after `from` that matches, or -1
int findLine(const std::vector<std::string>& lines, const std::regex& pattern, int from = 0);

// PLAN
struct PlanResult {
  std::string work;
  std::string exportDir;
  std::string out;
  ToolRun run;
  Patch patch;
  Table summaryTable;
  std::map<std::string, std::string> summary;
  Table unmapped;
  Table predicted;
  std::vector<Change> changes;
  Netlist current;
  Netlist revised;
  Netlist patched;
  ChangeSummary changeSummary;
};

// Runs penknife-engine plan on a case's export with the given revised netlist
// and checks every output against the formats. Code 3 without -allow_partial
// fails the test. With code 0 it also replays changes.tcl on the current
// netlist and proves the result equal to the revised netlist. A plan that
// runs past the timeout is killed and fails the test.
void runPlan(const std::string& caseName, PlanResult& result, const std::string& revised = "revised.v",
             const std::vector<std::string>& options = {}, int timeoutSeconds = 900);
// The same checks for a plan run in result.work on the export folder
// result.exportDir, written there by penknife export, say.
void runPlanOn(PlanResult& result, const std::string& revisedPath, const std::vector<std::string>& options = {},
               int timeoutSeconds = 900);

// The layout of predicted.tsv, and every row against the export: a known
// mode, corner and group, a reference check for an old endpoint and none for
// a new one.
void checkPredictedRows(const std::string& file, const std::string& exportDir, Table& predicted);
bool resolveGroup(const std::string& exportDir, const std::string& mode, const std::string& corner,
                  const std::string& value, std::string& clock, std::string& edge, std::string& exception);

// The feasibility rule of the specification, row by row of predicted.tsv.
void expectFeasible(const PlanResult& result);
std::vector<size_t> predictedRows(const PlanResult& result, const std::string& endpoint, const std::string& check);
std::vector<std::string> unmappedReasons(const PlanResult& result);

}  // namespace pk
