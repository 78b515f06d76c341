#include <filesystem>
#include <regex>
#include <sstream>

#include "checks.h"

namespace fs = std::filesystem;
using namespace pk;

namespace {

struct Count {
  std::map<std::string, int> totals;
  std::map<std::string, std::string> cells;
  std::vector<std::string> unparsed;
};

// Writes one database of the tiny design; variant is start, fill_only or patched.
void writeDatabase(const std::string& work, const std::string& variant, const std::string& path,
                   const std::string& top = "tiny") {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  std::string verilog = caseDir("changelist") + "/tiny.v";
  if (top != "tiny") {
    std::string text = readText(verilog);
    text.replace(text.find("module tiny "), 12, "module " + top + " ");
    verilog = work + "/" + top + ".v";
    writeText(verilog, text);
  }
  ToolRun result = run({tools().openroad, "-no_init", "-no_splash", "-exit", tools().unitDir + "/tcl/count_bench.tcl"},
                   work, 300,
                   {{"PK_TECH_LEF", techLef()},
                    {"PK_CELL_LEF", cellLef()},
                    {"PK_LIB", liberty("slow")},
                    {"PK_VERILOG", verilog},
                    {"PK_TOP", top},
                    {"PK_VARIANT", variant},
                    {"PK_DB", path}});
  ASSERT_EQ(0, result.code) << result.describe();
  ASSERT_TRUE(contains(result.out, "PK written " + variant)) << result.describe();
  ASSERT_TRUE(exists(path));
}

void parseCount(const std::string& text, Count& count) {
  std::istringstream lines(text);
  std::string line;
  std::regex total(R"(^(added|rewired|counted|removed|diodes)\s+([0-9]+)\s*$)");
  std::regex cell(R"(^cell\s+(\S+)\s+(added|rewired)\s*$)");
  std::smatch m;
  while (std::getline(lines, line)) {
    if (std::regex_match(line, m, total))
      count.totals[m[1]] = std::stoi(m[2]);
    else if (std::regex_match(line, m, cell))
      count.cells[m[1]] = m[2];
    else if (!line.empty())
      count.unparsed.push_back(line);
  }
}

ToolRun counter(const std::vector<std::string>& args, const std::string& work) {
  std::vector<std::string> argv{tools().driver, "count"};
  argv.insert(argv.end(), args.begin(), args.end());
  return run(argv, work, 600);
}

void expectTotals(const Count& count, int added, int rewired, int removed, int diodes) {
  for (const char* key : {"added", "rewired", "counted", "removed", "diodes"})
    ASSERT_TRUE(count.totals.count(key)) << "the count has no line " << key;
  EXPECT_EQ(added, count.totals.at("added"));
  EXPECT_EQ(rewired, count.totals.at("rewired"));
  EXPECT_EQ(added + rewired, count.totals.at("counted"));
  EXPECT_EQ(removed, count.totals.at("removed"));
  EXPECT_EQ(diodes, count.totals.at("diodes"));
}

}  // namespace

TEST(Count, SameDatabaseCountsNothing) {
  PK_REQUIRE(missingDriver());
  const std::string work = freshDir(testName());
  writeDatabase(work, "start", work + "/start.odb");
  if (HasFatalFailure()) return;
  ToolRun result = counter({"-start", work + "/start.odb", "-patched", work + "/start.odb"}, work);
  ASSERT_EQ(0, result.code) << result.describe();
  Count count;
  parseCount(result.out, count);
  EXPECT_TRUE(count.unparsed.empty()) << "unparsed line: " << count.unparsed.front();
  expectTotals(count, 0, 0, 0, 0);
  EXPECT_TRUE(count.cells.empty());
}

// R3: fill added on every free site changes no count
TEST(Count, FillOnlyCountsNothing) {
  PK_REQUIRE(missingDriver());
  const std::string work = freshDir(testName());
  writeDatabase(work, "start", work + "/start.odb");
  writeDatabase(work, "fill_only", work + "/fill_only.odb");
  if (HasFatalFailure()) return;
  ToolRun result = counter({"-start", work + "/start.odb", "-patched", work + "/fill_only.odb"}, work);
  ASSERT_EQ(0, result.code) << result.describe();
  Count count;
  parseCount(result.out, count);
  EXPECT_TRUE(count.unparsed.empty()) << "unparsed line: " << count.unparsed.front();
  expectTotals(count, 0, 0, 0, 0);
  EXPECT_TRUE(count.cells.empty()) << count.cells.size() << " cells listed, first " << count.cells.begin()->first;
}

TEST(Count, AddedRewiredRemovedAndDiodes) {
  PK_REQUIRE(missingDriver());
  const std::string work = freshDir(testName());
  writeDatabase(work, "start", work + "/start.odb");
  writeDatabase(work, "patched", work + "/patched.odb");
  if (HasFatalFailure()) return;
  ToolRun result = counter({"-start", work + "/start.odb", "-patched", work + "/patched.odb"}, work);
  ASSERT_EQ(0, result.code) << result.describe();
  Count count;
  parseCount(result.out, count);
  EXPECT_TRUE(count.unparsed.empty()) << "unparsed line: " << count.unparsed.front();
  expectTotals(count, 1, 2, 1, 1);
  std::map<std::string, std::string> expected{
      {"eco_and", "added"}, {"u_inv", "rewired"}, {"spare_nand_0", "rewired"}};
  EXPECT_EQ(expected, count.cells);
}

TEST(Count, WritesToFile) {
  PK_REQUIRE(missingDriver());
  const std::string work = freshDir(testName());
  writeDatabase(work, "start", work + "/start.odb");
  writeDatabase(work, "patched", work + "/patched.odb");
  if (HasFatalFailure()) return;
  const std::string file = work + "/count.txt";
  ToolRun result = counter({"-start", work + "/start.odb", "-patched", work + "/patched.odb", "-out", file}, work);
  ASSERT_EQ(0, result.code) << result.describe();
  ASSERT_TRUE(exists(file));
  Count count;
  parseCount(readText(file), count);
  expectTotals(count, 1, 2, 1, 1);
}

TEST(Count, MissingDatabaseGivesCode2) {
  PK_REQUIRE(missingDriver());
  const std::string work = freshDir(testName());
  writeDatabase(work, "start", work + "/start.odb");
  if (HasFatalFailure()) return;
  ToolRun result = counter({"-start", work + "/start.odb", "-patched", work + "/absent.odb"}, work);
  EXPECT_EQ(2, result.code) << result.describe();
  EXPECT_TRUE(contains(result.all(), "absent.odb")) << result.all();
}

TEST(Count, UnreadableDatabaseGivesCode2) {
  PK_REQUIRE(missingDriver());
  const std::string work = freshDir(testName());
  writeDatabase(work, "start", work + "/start.odb");
  if (HasFatalFailure()) return;
  writeText(work + "/text.odb", "not a database\n");
  ToolRun result = counter({"-start", work + "/text.odb", "-patched", work + "/start.odb"}, work);
  EXPECT_EQ(2, result.code) << result.describe();
  EXPECT_TRUE(contains(result.all(), "text.odb")) << result.all();
}

TEST(Count, DifferentTopsGiveCode2) {
  PK_REQUIRE(missingDriver());
  const std::string work = freshDir(testName());
  writeDatabase(work, "start", work + "/start.odb");
  writeDatabase(work, "start", work + "/other.odb", "tiny_other");
  if (HasFatalFailure()) return;
  ToolRun result = counter({"-start", work + "/start.odb", "-patched", work + "/other.odb"}, work);
  EXPECT_EQ(2, result.code) << result.describe();
  EXPECT_TRUE(contains(result.all(), "tiny_other")) << result.all();
}
