#include <regex>
#include <sstream>

#include "checks.h"

using namespace pk;

namespace {

struct Bench {
  ToolRun run;
  bool complete = false;
  std::string result;
  std::string message;
  std::string before;
  std::string after;
  bool unchanged = false;
  std::map<std::string, std::string> pins;
  std::map<std::string, std::string> insts;
  std::string script;
};

// Sources the change list in a fresh OpenROAD session on the tiny design.
void replay(const std::string& changes, Bench& bench) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  const std::string work = freshDir(testName());
  bench.script = work + "/changes.tcl";
  writeText(bench.script, changes);
  bench.run = run({tools().openroad, "-no_init", "-no_splash", "-exit", tools().unitDir + "/tcl/changelist_bench.tcl"},
                  work, 300,
                  {{"PK_TECH_LEF", techLef()},
                   {"PK_CELL_LEF", cellLef()},
                   {"PK_LIB", liberty("slow")},
                   {"PK_VERILOG", caseDir("changelist") + "/tiny.v"},
                   {"PK_TOP", "tiny"},
                   {"PK_TCL_DIR", tools().tclDir},
                   {"PK_CHANGES", bench.script}});
  writeText(work + "/openroad.log", bench.run.out + bench.run.err);
  ASSERT_EQ(0, bench.run.code) << bench.run.describe();

  std::istringstream lines(bench.run.out);
  std::string line;
  bool inMessage = false;
  while (std::getline(lines, line)) {
    if (line == "PK message-end") {
      inMessage = false;
      continue;
    }
    if (inMessage) {
      bench.message += line + "\n";
      continue;
    }
    if (line.rfind("PK ", 0) != 0) continue;
    std::istringstream words(line.substr(3));
    std::string key, rest;
    words >> key;
    std::getline(words, rest);
    if (!rest.empty() && rest[0] == ' ') rest.erase(0, 1);
    if (key == "package") FAIL() << "package require penknife failed: " << rest;
    if (key == "result") bench.result = rest;
    if (key == "message-begin") inMessage = true;
    if (key == "before") bench.before = rest;
    if (key == "after") bench.after = rest;
    if (key == "unchanged") {
      bench.unchanged = rest == "1";
      bench.complete = true;
    }
    if (key == "pin" || key == "inst") {
      std::istringstream fields(rest);
      std::string name, value;
      fields >> name;
      std::getline(fields, value);
      (key == "pin" ? bench.pins : bench.insts)[name] = value.empty() ? "" : value.substr(1);
    }
  }
  ASSERT_TRUE(bench.complete) << "the bench did not finish\n" << bench.run.describe();
}

bool namesLine(const std::string& text, int line) {
  const std::string n = std::to_string(line);
  return std::regex_search(text, std::regex(R"(\bline\s*:?\s*)" + n + R"(\b|:)" + n + R"(\b)"));
}

// The change list must fail as a whole: an error naming the line and the
// object (any of the names separated by |), and a database exactly as before (instances, nets, connections,
// flags and locations).
void expectRefused(const std::string& changes, int line, const std::string& object) {
  Bench bench;
  replay(changes, bench);
  if (::testing::Test::HasFatalFailure()) return;
  EXPECT_EQ("error", bench.result) << "the change list was accepted:\n" << changes;
  EXPECT_TRUE(namesLine(bench.message, line)) << "the error does not name line " << line << ":\n" << bench.message;
  bool named = false;
  std::istringstream names(object);
  std::string name;
  while (std::getline(names, name, '|')) named = named || contains(bench.message, name);
  EXPECT_TRUE(named) << "the error does not name " << object << ":\n" << bench.message;
  EXPECT_EQ(bench.before, bench.after) << "instance, net and connection counts changed";
  EXPECT_TRUE(bench.unchanged) << "the database changed although a check failed";
}

std::string list(const std::vector<std::string>& commands, bool metalOnly = false) {
  std::string text = "package require penknife\npk::begin tiny" + std::string(metalOnly ? " -metal_only" : "") + "\n";
  for (const auto& command : commands) text += command + "\n";
  return text + "pk::end\n";
}

}  // namespace

// LEGAL CHANGE LIST
TEST(ChangeList, LegalListIsApplied) {
  Bench bench;
  replay(list({"pk::use_spare spare_nand_0",                                 // line 3
               "pk::disconnect spare_nand_0 A", "pk::disconnect spare_nand_0 B",
               "pk::connect spare_nand_0 A a", "pk::connect spare_nand_0 B b",
               "pk::create_net eco_net_1", "pk::connect spare_nand_0 Y eco_net_1",
               "pk::disconnect u_inv A", "pk::connect u_inv A eco_net_1",
               "pk::create_instance eco_cell_1 sg13g2_buf_1 -at {24.00 15.12}", "pk::create_net eco_net_2",
               "pk::connect eco_cell_1 A n1", "pk::connect eco_cell_1 X eco_net_2"}),
         bench);
  if (HasFatalFailure()) return;
  ASSERT_EQ("ok", bench.result) << bench.message << "\n" << bench.run.describe();
  EXPECT_FALSE(bench.unchanged);
  EXPECT_EQ("eco_net_1", bench.pins["u_inv/A"]);
  EXPECT_EQ("a", bench.pins["spare_nand_0/A"]);
  EXPECT_EQ("b", bench.pins["spare_nand_0/B"]);
  EXPECT_EQ("eco_net_1", bench.pins["spare_nand_0/Y"]);
  EXPECT_EQ("n1", bench.pins["eco_cell_1/A"]);
  EXPECT_EQ("eco_net_2", bench.pins["eco_cell_1/X"]);
  EXPECT_TRUE(contains(bench.insts["spare_nand_0"], "sg13g2_nand2_1 0")) << "use_spare must clear dont_touch: "
                                                                           << bench.insts["spare_nand_0"];
  EXPECT_TRUE(contains(bench.insts["eco_cell_1"], "sg13g2_buf_1")) << bench.insts["eco_cell_1"];
  // The spare's inputs and u_inv/A only change net, so the new cell's two
  // pins and the spare's output are the three new connections.
  EXPECT_EQ("13 11 25", bench.before);
  EXPECT_EQ("14 13 28", bench.after);
}

TEST(ChangeList, RefusesUnknownNetAfterLegalCommand) {
  expectRefused(list({"pk::disconnect u_inv A", "pk::connect u_inv A no_such_net"}), 4, "no_such_net");
}

// ILLEGAL COMMANDS, ONE EACH
TEST(ChangeList, RefusesUnknownInstance) {
  expectRefused(list({"pk::create_net eco_net_1", "pk::connect no_such_cell A eco_net_1"}), 4, "no_such_cell");
}

TEST(ChangeList, RefusesPinAlreadyConnected) {
  expectRefused(list({"pk::create_net eco_net_1", "pk::connect u_inv A eco_net_1"}), 4, "u_inv");
}

TEST(ChangeList, RefusesPinConnectedByEarlierCommand) {
  expectRefused(list({"pk::connect u_free B a", "pk::connect u_free B b"}), 4, "u_free");
}

TEST(ChangeList, RefusesDontTouchNet) {
  expectRefused(list({"pk::connect u_free B guard_net"}), 3, "guard_net|u_free");
}

TEST(ChangeList, RefusesDisconnectFromDontTouchNet) {
  expectRefused(list({"pk::disconnect u_free A"}), 3, "guard_net|u_free");
}

TEST(ChangeList, RefusesDontTouchCell) {
  expectRefused(list({"pk::connect u_dt B a"}), 3, "u_dt");
}

TEST(ChangeList, RefusesUnusedSpare) {
  expectRefused(list({"pk::disconnect spare_and_0 A"}), 3, "spare_and_0");
}

TEST(ChangeList, RefusesDataPinOnClockNet) {
  expectRefused(list({"pk::connect u_free B clk_l"}), 3, "clk_l|u_free");
}

TEST(ChangeList, RefusesClockPinOnDataNet) {
  expectRefused(list({"pk::create_instance eco_ff sg13g2_dfrbpq_1 -at {24.00 15.12}", "pk::connect eco_ff CLK n1"}), 4,
                "eco_ff|n1");
}

TEST(ChangeList, RefusesSecondDriver) {
  expectRefused(list({"pk::connect u_free Y n1"}), 3, "n1|u_free");
}

TEST(ChangeList, RefusesRemoveOfLoadedCell) {
  expectRefused(list({"pk::remove_instance u_nand"}), 3, "u_nand");
}

TEST(ChangeList, RefusesRemoveOfFixedCell) {
  expectRefused(list({"pk::remove_instance u_fixed"}), 3, "u_fixed");
}

TEST(ChangeList, RefusesRemoveOfNetWithPins) {
  expectRefused(list({"pk::remove_net n1"}), 3, "n1");
}

TEST(ChangeList, RefusesCreateInstanceWhenMetalOnly) {
  expectRefused(list({"pk::create_instance eco_cell_1 sg13g2_buf_1 -at {24.00 15.12}"}, true), 3, "eco_cell_1");
}

TEST(ChangeList, RefusesRemoveInstanceWhenMetalOnly) {
  expectRefused(list({"pk::remove_instance u_free"}, true), 3, "u_free");
}

TEST(ChangeList, RefusesUseSpareOnNonSpare) {
  expectRefused(list({"pk::use_spare u_free"}), 3, "u_free");
}

TEST(ChangeList, RefusesUnknownMaster) {
  expectRefused(list({"pk::create_instance eco_cell_1 sg13g2_buf_9 -at {24.00 15.12}"}), 3, "sg13g2_buf_9");
}

TEST(ChangeList, RefusesPointOutsideCore) {
  expectRefused(list({"pk::create_instance eco_cell_1 sg13g2_buf_1 -at {58.00 15.12}"}), 3, "eco_cell_1");
}

TEST(ChangeList, RefusesPointInBlockage) {
  expectRefused(list({"pk::create_instance eco_cell_1 sg13g2_buf_1 -at {44.16 26.46}"}), 3, "eco_cell_1");
}

TEST(ChangeList, RefusesExistingNetName) {
  expectRefused(list({"pk::create_net n1"}), 3, "n1");
}

TEST(ChangeList, RefusesWrongTop) {
  expectRefused("package require penknife\npk::begin not_tiny\npk::end\n", 2, "not_tiny");
}

TEST(ChangeList, ListsEveryFailedCommand) {
  Bench bench;
  replay(list({"pk::connect no_such_cell A n1", "pk::create_net eco_net_1", "pk::remove_instance u_nand"}), bench);
  if (HasFatalFailure()) return;
  EXPECT_EQ("error", bench.result);
  EXPECT_TRUE(namesLine(bench.message, 3)) << bench.message;
  EXPECT_TRUE(namesLine(bench.message, 5)) << bench.message;
  EXPECT_TRUE(contains(bench.message, "no_such_cell")) << bench.message;
  EXPECT_TRUE(contains(bench.message, "u_nand")) << bench.message;
  EXPECT_TRUE(bench.unchanged);
}
