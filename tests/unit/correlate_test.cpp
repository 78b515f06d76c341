#include <filesystem>
#include <sstream>

#include "checks.h"

namespace fs = std::filesystem;
using namespace pk;

namespace {

const std::string kSlowRun = "signoff/timing/eg_a/slow_1p08V_125C/sta.tsv";

// Copies the case into the work area, where a test may change it.
std::string prepare(const std::string& work) {
  copyTree(caseDir("correlate"), work);
  return work;
}

ToolRun correlate(const std::string& work) {
  return run({"tclsh", PK_FLOW "/correlate.tcl", work + "/plan", work + "/signoff", work + "/correlation.tsv"},
             work, 120);
}

void replace(const std::string& path, const std::string& from, const std::string& to) {
  std::string text = readText(path);
  const size_t at = text.find(from);
  ASSERT_NE(std::string::npos, at) << path << " has no '" << from << "'";
  text.replace(at, from.size(), to);
  writeText(path, text);
}

void dropLines(const std::string& path, const std::string& part) {
  std::string kept;
  std::istringstream lines(readText(path));
  for (std::string line; std::getline(lines, line);)
    if (line.find(part) == std::string::npos) kept += line + "\n";
  writeText(path, kept);
}

const std::vector<std::string> kHeader{"mode",  "corner", "endpoint", "check",  "group", "kind",  "reference",
                                       "predicted", "worst_predicted", "signed_off", "error", "margin", "within", "rerun"};

}  // namespace

TEST(Correlate, WithinMarginPasses) {
  const std::string work = prepare(freshDir(testName()));
  ToolRun result = correlate(work);
  ASSERT_EQ(0, result.code) << result.describe();
  Table table;
  ASSERT_EQ("", readTable(work + "/correlation.tsv", kHeader, table));
  ASSERT_EQ(7u, table.rows.size());
  for (size_t row = 0; row < table.rows.size(); ++row)
    EXPECT_EQ("yes", table.at(row, "within")) << table.at(row, "endpoint");

  // u_b/D: group 5 sets both the worst prediction and the bound
  std::vector<size_t> rows = table.where("endpoint", "u_b/D");
  ASSERT_EQ(2u, rows.size());
  for (size_t row : rows) {
    EXPECT_EQ("1.9500", table.at(row, "worst_predicted"));
    EXPECT_EQ("1.9200", table.at(row, "signed_off"));
    EXPECT_EQ("-0.0300", table.at(row, "error"));
    EXPECT_EQ("0.0400", table.at(row, "margin"));
  }
  EXPECT_EQ("new_group", table.at(rows[1], "kind"));
  rows = table.where("endpoint", "spare_c1_dff_0/D");
  ASSERT_EQ(1u, rows.size());
  EXPECT_EQ("new_endpoint", table.at(rows[0], "kind"));
  rows = table.where("endpoint", "out_x");
  ASSERT_EQ(1u, rows.size());
  EXPECT_EQ("1.4750", table.at(rows[0], "signed_off"));
  EXPECT_TRUE(table.where("endpoint", "u_d/D").empty());
}

TEST(Correlate, ExceededMarginGivesCode3) {
  const std::string work = prepare(freshDir(testName()));
  replace(work + "/" + kSlowRun, "0.885000\tu_a/D", "0.870000\tu_a/D");
  if (HasFatalFailure()) return;
  ToolRun result = correlate(work);
  ASSERT_EQ(3, result.code) << result.describe();
  EXPECT_TRUE(contains(result.out, "outside by 0.0100: u_a/D")) << result.out;
  Table table;
  ASSERT_EQ("", readTable(work + "/correlation.tsv", kHeader, table));
  for (size_t row = 0; row < table.rows.size(); ++row) {
    const bool exceeded = table.at(row, "endpoint") == "u_a/D" && table.at(row, "check") == "setup";
    EXPECT_EQ(exceeded ? "no" : "yes", table.at(row, "within")) << table.at(row, "endpoint");
  }
}

TEST(Correlate, MissingEndpointGivesCode1) {
  const std::string work = prepare(freshDir(testName()));
  dropLines(work + "/" + kSlowRun, "spare_c1_dff_0/D");
  ToolRun result = correlate(work);
  EXPECT_EQ(1, result.code) << result.describe();
  EXPECT_TRUE(contains(result.err, "no setup slack for spare_c1_dff_0/D")) << result.err;
  EXPECT_FALSE(exists(work + "/correlation.tsv"));
}

TEST(Correlate, UnparsedNumberGivesCode1) {
  const std::string work = prepare(freshDir(testName()));
  replace(work + "/plan/predicted.tsv", "0.0050\t0.3100", "0.0050\t0,3100");
  if (HasFatalFailure()) return;
  ToolRun result = correlate(work);
  EXPECT_EQ(1, result.code) << result.describe();
  EXPECT_TRUE(namesFileAndLine(result.err, "predicted.tsv", 3)) << result.err;
}

TEST(Correlate, MissingColumnGivesCode1) {
  const std::string work = prepare(freshDir(testName()));
  replace(work + "/plan/predicted.tsv", "\tmargin\t", "\t");
  if (HasFatalFailure()) return;
  ToolRun result = correlate(work);
  EXPECT_EQ(1, result.code) << result.describe();
  EXPECT_TRUE(namesFileAndLine(result.err, "predicted.tsv", 1)) << result.err;
}

TEST(Correlate, MissingExportGivesCode1) {
  const std::string work = prepare(freshDir(testName()));
  fs::remove(work + "/export/endpoints_eg_a_slow.tsv");
  ToolRun result = correlate(work);
  EXPECT_EQ(1, result.code) << result.describe();
  EXPECT_TRUE(contains(result.err, "endpoints_eg_a_slow.tsv")) << result.err;
}

TEST(Correlate, CutShortRunGivesCode1) {
  const std::string work = prepare(freshDir(testName()));
  replace(work + "/" + kSlowRun, "\nend\n", "\n");
  if (HasFatalFailure()) return;
  ToolRun result = correlate(work);
  EXPECT_EQ(1, result.code) << result.describe();
  EXPECT_TRUE(contains(result.err, "cut short")) << result.err;
}
