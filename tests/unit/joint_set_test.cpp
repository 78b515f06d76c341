#include <map>
#include <regex>

#include "checks.h"

using namespace pk;

namespace {

std::string describe(const PlanResult& r) {
  return "plan output in " + r.out + "\n" + readText(r.out + "/patch.tsv") + readText(r.out + "/changes.tcl") +
         readText(r.out + "/unmapped.tsv");
}

std::map<std::string, size_t> rowsByPoint(const PlanResult& r) {
  std::map<std::string, size_t> rows;
  for (size_t i = 0; i < r.unmapped.rows.size(); ++i) rows[r.unmapped.at(i, "point")] = i;
  return rows;
}

}  // namespace

// JOINT SET
// The move onto the full net e is left unmapped first, and the AND that the
// logic stage proved with it goes too. The point that carries the move names
// e, and the point without records names that point.
TEST(Plan, JointSetFirstUnmappedCarriesReason) {
  PlanResult r;
  runPlan("joint_set_reason", r, "revised.v", {"-allow_partial"}, 60);
  if (HasFatalFailure()) return;
  EXPECT_EQ(3, r.run.code) << describe(r);

  // Shape of the patch
  bool move = false;
  for (const auto* record : r.patch.of("move")) move = move || (record->fields[0] == "u_ab/B" && record->fields[1] == "e");
  ASSERT_TRUE(move) << "the logic stage no longer moves u_ab/B onto e, so the case does not reach the rule\n"
                    << describe(r);
  ASSERT_GE(r.patch.count("drive"), 1) << describe(r);

  // Reasons and details
  auto rows = rowsByPoint(r);
  EXPECT_EQ(2u, r.unmapped.rows.size()) << describe(r);
  for (const auto& [point, row] : rows) EXPECT_EQ("ELECTRICAL", r.unmapped.at(row, "reason")) << point << "\n" << describe(r);
  if (rows.count("s_q_reg/D")) {
    const std::string own = r.unmapped.at(rows["s_q_reg/D"], "detail");
    EXPECT_NE(0u, own.rfind("accepted jointly with", 0)) << "s_q_reg/D does not carry its own detail\n" << describe(r);
    EXPECT_TRUE(std::regex_search(own, std::regex(R"((^|\s)e(\s|,|$))")))
        << "the detail does not name e: " << own << "\n" << describe(r);
  } else {
    ADD_FAILURE() << "s_q_reg/D is not listed\n" << describe(r);
  }
  if (rows.count("r_q_reg/D")) {
    EXPECT_EQ("accepted jointly with s_q_reg/D, which is left unmapped", r.unmapped.at(rows["r_q_reg/D"], "detail"))
        << describe(r);
  } else {
    ADD_FAILURE() << "r_q_reg/D is not listed\n" << describe(r);
  }

  // Nothing of the set written
  EXPECT_TRUE(r.changeSummary.created.empty()) << describe(r);
  EXPECT_TRUE(r.changeSummary.usedSpares.empty()) << describe(r);
  EXPECT_TRUE(r.changeSummary.rewired.empty()) << describe(r);
  EXPECT_TRUE(r.changeSummary.removed.empty()) << describe(r);
  EXPECT_EQ(8, fanout(r.patched, "e")) << describe(r);
  expectProve(r.exportDir + "/current.v", r.work + "/patched.v", true, r.current.top, r.work);
}
