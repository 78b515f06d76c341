#include <cmath>
#include <filesystem>
#include <set>

#include "checks.h"

namespace fs = std::filesystem;
using namespace pk;

namespace {

double number(const std::string& text) {
  double value = NAN;
  parseNumber(text, value);
  return value;
}

std::string describe(const PlanResult& r) {
  return "plan output in " + r.out + "\n" + readText(r.out + "/changes.tcl") + readText(r.out + "/unmapped.tsv");
}

// Slow setup row of an endpoint after a hand-written change list, from
// penknife-engine time in its own folder
struct SetupRow {
  double reference = NAN, delta = NAN, margin = NAN, predicted = NAN;
  bool meetsRule() const { return reference >= 0 ? predicted - margin >= 0 : delta - margin >= 0; }
};

SetupRow slowSetup(const std::string& caseName, const std::string& changes, const std::string& endpoint) {
  SetupRow row;
  const std::string work = freshDir(testName() + "." + changes.substr(0, changes.rfind('.')));
  const std::string exportDir = prepareExport(caseName, work);
  const std::string out = work + "/time";
  fs::create_directories(out);
  ToolRun result = engine({"time", "-export", exportDir, "-changes", caseDir(caseName) + "/" + changes, "-out", out},
                          work, 60);
  EXPECT_EQ(0, result.code) << result.describe();
  Table predicted;
  checkPredictedRows(out + "/predicted.tsv", exportDir, predicted);
  for (size_t i = 0; i < predicted.rows.size(); ++i)
    if (predicted.at(i, "endpoint") == endpoint && predicted.at(i, "corner") == "slow" &&
        predicted.at(i, "check") == "setup" &&
        (std::isnan(row.predicted) || number(predicted.at(i, "predicted")) < row.predicted))
      row = {number(predicted.at(i, "reference")), number(predicted.at(i, "delta")),
             number(predicted.at(i, "margin")), number(predicted.at(i, "predicted"))};
  EXPECT_FALSE(std::isnan(row.predicted)) << "no slow setup row for " << endpoint << " after " << changes;
  return row;
}

// The spare whose output drives a register's D pin
std::string spareOnD(const PlanResult& r, const std::string& reg) {
  const std::string net = r.patched.instances.at(reg).pins.at("D");
  auto drivers = r.patched.drivers();
  if (!drivers.count(net) || drivers[net].size() != 1) return "";
  const std::string& pin = drivers[net].front();
  const std::string inst = pin.substr(0, pin.rfind('/'));
  return r.changeSummary.usedSpares.count(inst) ? inst : "";
}

std::map<std::string, std::string> reasonsByPoint(const PlanResult& r) {
  std::map<std::string, std::string> reasons;
  for (size_t i = 0; i < r.unmapped.rows.size(); ++i) reasons[r.unmapped.at(i, "point")] = r.unmapped.at(i, "reason");
  return reasons;
}

}  // namespace

// RETRY AFTER A DROP
// a_q_reg/D fails already, so its and2 is infeasible on any spare, and the
// matching gives it spare_and_near beside it. b_q_reg's and2 then sits on
// spare_and_far, where it misses setup. Once a_q_reg/D is dropped,
// spare_and_near is free and b_q_reg/D is mapped there.
TEST(DropRetry, ComponentTakesSparesOfDroppedOne) {
  const std::string name = "retry_after_drop";
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingEngine());

  // The spares from the timing alone
  SetupRow far = slowSetup(name, "changes_far.tcl", "b_q_reg/D");
  SetupRow near = slowSetup(name, "changes_near.tcl", "b_q_reg/D");
  SetupRow taken = slowSetup(name, "changes_a_near.tcl", "a_q_reg/D");
  EXPECT_FALSE(far.meetsRule()) << "b_q_reg/D must miss with its and2 on spare_and_far";
  EXPECT_TRUE(near.meetsRule()) << "b_q_reg/D must meet with its and2 on spare_and_near";
  EXPECT_LT(taken.reference, 0) << "a_q_reg/D must fail in the reference";
  EXPECT_FALSE(taken.meetsRule()) << "a_q_reg/D must stay infeasible on spare_and_near";
  if (HasFailure()) return;

  PlanResult r;
  runPlan(name, r, "revised.v", {"-allow_partial"}, 60);
  if (HasFatalFailure()) return;
  EXPECT_EQ(3, r.run.code) << describe(r);
  auto reasons = reasonsByPoint(r);
  EXPECT_EQ((std::map<std::string, std::string>{{"a_q_reg/D", "TIMING"}}), reasons) << describe(r);
  EXPECT_EQ("spare_and_near", spareOnD(r, "b_q_reg")) << describe(r);
  EXPECT_EQ("a_in", r.patched.instances.at("a_q_reg").pins.at("D")) << describe(r);
  expectFeasible(r);
  expectProve(caseDir(name) + "/revised_b.v", r.work + "/patched.v", true, r.current.top, r.work);
}

// A group drop frees every spare of the group. a2_q_reg's and2 reads en
// behind the split buffer together with a1_q_reg's, so the two are accepted
// as one. a2_q_reg/D meets alone on spare_and_near, the spare that
// b_q_reg/D needs, while a1_q_reg/D fails already. Dropping a1_q_reg/D drops
// a2_q_reg/D with it, and its spare_and_near goes to b_q_reg/D.
TEST(DropRetry, GroupDropFreesSparesOfEveryMember) {
  const std::string name = "retry_after_group_drop";
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingEngine());

  SetupRow far = slowSetup(name, "changes_far.tcl", "b_q_reg/D");
  SetupRow own = slowSetup(name, "changes_a1.tcl", "b_q_reg/D");
  SetupRow near = slowSetup(name, "changes_near.tcl", "b_q_reg/D");
  EXPECT_FALSE(far.meetsRule()) << "b_q_reg/D must miss with its and2 on spare_and_far";
  EXPECT_FALSE(own.meetsRule()) << "b_q_reg/D must miss with its and2 on spare_and_a1";
  EXPECT_TRUE(near.meetsRule()) << "b_q_reg/D must meet with its and2 on spare_and_near";
  if (HasFailure()) return;

  // a2_q_reg/D alone takes spare_and_near and the spare buffer
  PlanResult alone;
  runPlan(name, alone, "revised_a2.v", {}, 60);
  if (HasFatalFailure()) return;
  ASSERT_EQ(0, alone.run.code) << describe(alone);
  EXPECT_EQ("spare_and_near", spareOnD(alone, "a2_q_reg")) << describe(alone);
  EXPECT_TRUE(alone.changeSummary.usedSpares.count("spare_buf_0")) << "en is full, so a2_q_reg's and2 needs a buffer\n"
                                                                   << describe(alone);

  PlanResult r;
  runPlan(name, r, "revised.v", {"-allow_partial"}, 60);
  if (HasFatalFailure()) return;
  EXPECT_EQ(3, r.run.code) << describe(r);
  auto reasons = reasonsByPoint(r);
  EXPECT_EQ((std::map<std::string, std::string>{{"a1_q_reg/D", "TIMING"}, {"a2_q_reg/D", "TIMING"}}), reasons)
      << describe(r);
  EXPECT_EQ("spare_and_near", spareOnD(r, "b_q_reg")) << describe(r);
  EXPECT_EQ("e2_in", r.patched.instances.at("a2_q_reg").pins.at("D")) << describe(r);
  EXPECT_EQ(8, fanout(r.patched, "en")) << describe(r);
  expectFeasible(r);
  expectProve(caseDir(name) + "/revised_b.v", r.work + "/patched.v", true, r.current.top, r.work);
}

// CASE INPUTS
namespace {

void expectTablesMatchGenerator(const std::vector<std::string>& names) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  const std::string work = freshDir(testName());
  for (const std::string& name : names) {
    SCOPED_TRACE(name);
    const std::string out = work + "/" + name;
    ToolRun result = run({tools().openroad, "-no_init", "-no_splash", "-exit", tools().cases + "/write_export.tcl"},
                         work, 600, {{"PK_CASE", caseDir(name)}, {"PK_OUT", out}, {"FLOW_HOME", tools().flowHome}});
    ASSERT_EQ(0, result.code) << result.describe();
    std::vector<std::string> files{"slow.spef", "fast.spef"};
    for (const auto& file : listDir(out + "/export")) files.push_back("export/" + file);
    EXPECT_EQ(18u, files.size()) << "one mode, two corners";
    for (const auto& file : files) {
      ASSERT_TRUE(exists(caseDir(name) + "/" + file)) << name << "/" << file << " is not committed";
      EXPECT_EQ(readText(caseDir(name) + "/" + file), readText(out + "/" + file)) << name << "/" << file << " is stale";
    }
  }
}

}  // namespace

// One test per few cases, so that each stays well within its time
TEST(Cases, AdvisoryTablesMatchGenerator) {
  expectTablesMatchGenerator({"advisory_capacitance", "failing_endpoint_gain"});
}

TEST(Cases, FanoutRoomTablesMatchGenerator) {
  expectTablesMatchGenerator({"fanout_room_moves", "fanout_shared_copies", "fanout_small_beside_buffer"});
}

TEST(Cases, DropRetryTablesMatchGenerator) {
  expectTablesMatchGenerator({"retry_after_drop", "retry_after_group_drop"});
}

TEST(Cases, FanoutGroupTablesMatchGenerator) {
  expectTablesMatchGenerator({"fanout_freed_pin", "dont_touch_port_copy"});
}

TEST(Cases, LogicFixTablesMatchGenerator) {
  expectTablesMatchGenerator({"joint_set_reason", "dont_touch_side_input", "dont_touch_data_net", "dont_touch_side_cell",
                              "dont_touch_net_candidate"});
}

TEST(Cases, InvertedStateTablesMatchGenerator) { expectTablesMatchGenerator({"inverted_state_output"}); }

TEST(Cases, BufferTreeTablesMatchGenerator) {
  expectTablesMatchGenerator({"buffer_tree_output", "buffer_tree_one_level", "buffer_tree_metal_only"});
}
