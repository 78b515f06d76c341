#include <filesystem>
#include <functional>
#include <sstream>

#include "checks.h"

namespace fs = std::filesystem;
using namespace pk;

namespace {

// Every reader test breaks one file of a valid case and expects code 2.
const char* kBase = "r5_spare_flop";

struct Broken {
  std::string work;
  std::string exportDir;
  std::string out;
  std::string revised;
  std::map<std::string, std::string> before;
};

void prepare(Broken& s) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingEngine());
  s.work = freshDir(testName());
  s.exportDir = prepareExport(kBase, s.work);
  s.out = s.work + "/plan";
  fs::create_directories(s.out);
  s.revised = s.work + "/revised.v";
  fs::copy_file(caseDir(kBase) + "/revised.v", s.revised);
}

// Rewrites line `number` (1-based) of a file.
void editLine(const std::string& path, int number, const std::function<std::string(const std::string&)>& edit) {
  std::istringstream in(readText(path));
  std::ostringstream out;
  std::string line;
  int at = 0;
  while (std::getline(in, line)) {
    ++at;
    out << (at == number ? edit(line) : line) << "\n";
  }
  ASSERT_GE(at, number) << path << " has fewer than " << number << " lines";
  writeText(path, out.str());
}

std::vector<std::string> fields(const std::string& line) {
  std::vector<std::string> parts;
  std::stringstream in(line);
  std::string part;
  while (std::getline(in, part, '\t')) parts.push_back(part);
  return parts;
}

std::string joinTabs(const std::vector<std::string>& parts) {
  std::string line;
  for (size_t i = 0; i < parts.size(); ++i) line += (i ? "\t" : "") + parts[i];
  return line;
}

int lineOf(const std::string& path, const std::string& part) {
  std::istringstream in(readText(path));
  std::string line;
  int at = 0;
  while (std::getline(in, line)) {
    ++at;
    if (contains(line, part)) return at;
  }
  return 0;
}

ToolRun plan(Broken& s) {
  s.before = treeHashes(s.exportDir);
  auto revisedBefore = sha256(s.revised);
  ToolRun result = engine({"plan", "-export", s.exportDir, "-revised", s.revised, "-out", s.out}, s.work);
  EXPECT_EQ(revisedBefore, sha256(s.revised)) << "plan changed the revised netlist";
  return result;
}

// Code 2, a message naming the file and line (and the object where given),
// nothing but error.txt in the output folder, and every input as it was.
void expectRejected(const Broken& s, const ToolRun& result, const std::string& file, int line,
                    const std::string& object = "") {
  EXPECT_EQ(2, result.code) << result.describe();
  std::string message = errorText(result, s.out);
  if (line > 0) {
    EXPECT_TRUE(namesFileAndLine(message, file, line))
        << "message does not name " << baseName(file) << " line " << line << ":\n" << message;
  } else {
    EXPECT_TRUE(contains(message, baseName(file))) << "message does not name " << baseName(file) << ":\n" << message;
  }
  if (!object.empty()) {
    EXPECT_TRUE(contains(message, object)) << "message does not name " << object << ":\n" << message;
  }
  for (const auto& name : listDir(s.out)) EXPECT_EQ("error.txt", name) << "a failed command wrote " << name;
  EXPECT_EQ(s.before, treeHashes(s.exportDir)) << "a failed command changed its inputs";
}

}  // namespace

// EXPORT TABLE READERS
TEST(Reader, BaseCaseIsAccepted) {
  Broken s;
  prepare(s);
  if (HasFatalFailure()) return;
  ToolRun result = plan(s);
  EXPECT_TRUE(result.code == 0 || result.code == 3) << "the unbroken base case must be read\n" << result.describe();
}

TEST(Reader, WrongHeader) {
  Broken s;
  prepare(s);
  if (HasFatalFailure()) return;
  editLine(s.exportDir + "/cells.tsv", 1, [](const std::string& line) {
    auto parts = fields(line);
    parts.back() = "donttouch";
    return joinTabs(parts);
  });
  expectRejected(s, plan(s), "cells.tsv", 1);
}

TEST(Reader, WrongHeaderOrder) {
  Broken s;
  prepare(s);
  if (HasFatalFailure()) return;
  editLine(s.exportDir + "/nets.tsv", 1, [](const std::string& line) {
    auto parts = fields(line);
    std::swap(parts[1], parts[2]);
    return joinTabs(parts);
  });
  expectRejected(s, plan(s), "nets.tsv", 1);
}

TEST(Reader, WrongFieldCount) {
  Broken s;
  prepare(s);
  if (HasFatalFailure()) return;
  editLine(s.exportDir + "/pins.tsv", 3, [](const std::string& line) {
    auto parts = fields(line);
    parts.pop_back();
    return joinTabs(parts);
  });
  expectRejected(s, plan(s), "pins.tsv", 3);
}

TEST(Reader, ExtraField) {
  Broken s;
  prepare(s);
  if (HasFatalFailure()) return;
  editLine(s.exportDir + "/rows.tsv", 2, [](const std::string& line) { return line + "\t0"; });
  expectRejected(s, plan(s), "rows.tsv", 2);
}

TEST(Reader, UnparsableCoordinate) {
  Broken s;
  prepare(s);
  if (HasFatalFailure()) return;
  editLine(s.exportDir + "/cells.tsv", 4, [](const std::string& line) {
    auto parts = fields(line);
    parts[3] = "1O.56";
    return joinTabs(parts);
  });
  expectRejected(s, plan(s), "cells.tsv", 4);
}

TEST(Reader, UnparsableArrival) {
  Broken s;
  prepare(s);
  if (HasFatalFailure()) return;
  editLine(s.exportDir + "/timing_func_slow.tsv", 5, [](const std::string& line) {
    auto parts = fields(line);
    parts[4] = "0.1x";
    return joinTabs(parts);
  });
  expectRejected(s, plan(s), "timing_func_slow.tsv", 5);
}

TEST(Reader, UnparsableSlack) {
  Broken s;
  prepare(s);
  if (HasFatalFailure()) return;
  editLine(s.exportDir + "/endpoints_func_slow.tsv", 2, [](const std::string& line) {
    auto parts = fields(line);
    parts.back() = "slack";
    return joinTabs(parts);
  });
  expectRejected(s, plan(s), "endpoints_func_slow.tsv", 2);
}

TEST(Reader, MissingTable) {
  Broken s;
  prepare(s);
  if (HasFatalFailure()) return;
  fs::remove(s.exportDir + "/nets.tsv");
  expectRejected(s, plan(s), "nets.tsv", 0);
}

TEST(Reader, MissingSpef) {
  Broken s;
  prepare(s);
  if (HasFatalFailure()) return;
  const std::string design = s.exportDir + "/design.tsv";
  int line = lineOf(design, "spef.slow");
  ASSERT_GT(line, 0);
  editLine(design, line, [&](const std::string&) { return "spef.slow\t" + s.work + "/absent_slow.spef"; });
  expectRejected(s, plan(s), "absent_slow.spef", 0);
}

TEST(Reader, MissingRevisedNetlist) {
  Broken s;
  prepare(s);
  if (HasFatalFailure()) return;
  fs::remove(s.revised);
  s.before = treeHashes(s.exportDir);
  ToolRun result = engine({"plan", "-export", s.exportDir, "-revised", s.revised, "-out", s.out}, s.work);
  expectRejected(s, result, "revised.v", 0);
}

// NETLIST READERS
TEST(Reader, UnknownCellInCurrent) {
  Broken s;
  prepare(s);
  if (HasFatalFailure()) return;
  const std::string current = s.exportDir + "/current.v";
  int line = lineOf(current, "sg13g2_dfrbpq_1 ");
  ASSERT_GT(line, 0);
  editLine(current, line, [](const std::string& text) {
    std::string edited = text;
    edited.replace(edited.find("sg13g2_dfrbpq_1"), 15, "sg13g2_dfrbpq_9");
    return edited;
  });
  expectRejected(s, plan(s), "current.v", line, "sg13g2_dfrbpq_9");
}

TEST(Reader, UnknownCellInRevised) {
  Broken s;
  prepare(s);
  if (HasFatalFailure()) return;
  int line = lineOf(s.revised, "sg13g2_dfrbpq_1 ");
  ASSERT_GT(line, 0);
  editLine(s.revised, line, [](const std::string& text) {
    std::string edited = text;
    edited.replace(edited.find("sg13g2_dfrbpq_1"), 15, "sg13g2_nand7_1");
    return edited;
  });
  expectRejected(s, plan(s), "revised.v", line, "sg13g2_nand7_1");
}

TEST(Reader, RevisedPortsDiffer) {
  Broken s;
  prepare(s);
  if (HasFatalFailure()) return;
  std::string text = readText(s.revised);
  auto header = text.find(");");
  ASSERT_NE(std::string::npos, header);
  text.insert(header, ", spare_port");
  text.insert(text.find(";", header + 2) + 1, "\n  input spare_port;");
  writeText(s.revised, text);
  ToolRun result = plan(s);
  EXPECT_EQ(2, result.code) << "a revised netlist with other top ports must stop the run\n" << result.describe();
  std::string message = errorText(result, s.out);
  EXPECT_TRUE(contains(message, "spare_port")) << message;
}

TEST(Reader, RevisedAddsLatch) {
  Broken s;
  prepare(s);
  if (HasFatalFailure()) return;
  std::string text = readText(s.revised);
  auto end = text.rfind("endmodule");
  ASSERT_NE(std::string::npos, end);
  Netlist revised;
  ASSERT_EQ("", readNetlist(s.revised, revised));
  std::string clock, data;
  for (const auto& [name, inst] : revised.instances)
    if (inst.pins.count("CLK") && inst.pins.count("Q") && !inst.pins.at("Q").empty()) {
      clock = inst.pins.at("CLK");
      data = inst.pins.at("Q");
    }
  ASSERT_FALSE(clock.empty());
  text.insert(end, "  sg13g2_dlhq_1 added_latch (.D(" + data + "), .GATE(" + clock + "), .Q(added_latch_q));\n");
  writeText(s.revised, text);
  ToolRun result = plan(s);
  EXPECT_EQ(2, result.code) << "a latch that the current netlist lacks must stop the run\n" << result.describe();
  EXPECT_TRUE(contains(errorText(result, s.out), "added_latch")) << errorText(result, s.out);
}

TEST(Reader, MultipleDrivers) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingEngine());
  const std::string work = freshDir(testName());
  const std::string revised = work + "/revised.v";
  std::string text = readText(caseDir("r1_named_register") + "/revised.v");
  auto end = text.rfind("endmodule");
  text.insert(end, "  sg13g2_inv_1 second_driver (.A(req[0]), .Y(_01_));\n");
  writeText(revised, text);
  const std::string out = work + "/diff";
  fs::create_directories(out);
  ToolRun result = engine({"diff", "-liberty", liberty("slow"), "-current", caseDir("r1_named_register") + "/current.v",
                       "-revised", revised, "-out", out, "-top", "r1_named_register"},
                      work);
  EXPECT_EQ(2, result.code) << result.describe();
  std::string message = errorText(result, out);
  EXPECT_TRUE(contains(message, "revised.v")) << message;
  EXPECT_TRUE(contains(message, "_01_") || contains(message, "second_driver")) << message;
  for (const auto& name : listDir(out)) EXPECT_EQ("error.txt", name) << "a failed command wrote " << name;
}

TEST(Reader, DiffUnknownCell) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingEngine());
  const std::string work = freshDir(testName());
  const std::string current = work + "/current.v";
  std::string text = readText(caseDir("r4_inverted_enable") + "/current.v");
  text.replace(text.find("sg13g2_nor2b_1"), 14, "sg13g2_nor2x_1");
  writeText(current, text);
  int line = lineOf(current, "sg13g2_nor2x_1");
  const std::string out = work + "/diff";
  fs::create_directories(out);
  ToolRun result = engine({"diff", "-liberty", liberty("slow"), "-current", current, "-revised",
                       caseDir("r4_inverted_enable") + "/revised.v", "-out", out, "-top", "r4_inverted_enable"},
                      work);
  EXPECT_EQ(2, result.code) << result.describe();
  std::string message = errorText(result, out);
  EXPECT_TRUE(namesFileAndLine(message, current, line)) << message;
  EXPECT_TRUE(contains(message, "sg13g2_nor2x_1")) << message;
  for (const auto& name : listDir(out)) EXPECT_EQ("error.txt", name) << "a failed command wrote " << name;
}

TEST(Reader, DiffMissingRevised) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingEngine());
  const std::string work = freshDir(testName());
  const std::string out = work + "/diff";
  fs::create_directories(out);
  ToolRun result = engine({"diff", "-liberty", liberty("slow"), "-current", caseDir("r1_named_register") + "/current.v",
                       "-revised", work + "/no_such_revised.v", "-out", out},
                      work);
  EXPECT_EQ(2, result.code) << result.describe();
  EXPECT_TRUE(contains(errorText(result, out), "no_such_revised.v")) << errorText(result, out);
}

// PROOF
TEST(Prove, DifferentNetlistsGiveCode3) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingEngine());
  const std::string work = freshDir(testName());
  expectProve(caseDir("r1_named_register") + "/current.v", caseDir("r1_named_register") + "/revised.v", false,
              "r1_named_register", work);
}

TEST(Prove, MissingNetlistGivesCode2) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingEngine());
  const std::string work = freshDir(testName());
  ToolRun result = engine({"prove", "-liberty", liberty("slow"), "-golden", caseDir("r1_named_register") + "/current.v",
                       "-revised", work + "/absent.v"},
                      work);
  EXPECT_EQ(2, result.code) << result.describe();
  EXPECT_TRUE(contains(result.all(), "absent.v")) << result.all();
}
