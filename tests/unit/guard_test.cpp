#include <filesystem>

#include "checks.h"

namespace fs = std::filesystem;
using namespace pk;

namespace {

// Runs guard_bench.tcl with one variant and keeps its output beside the work folder.
ToolRun guardBench(const std::string& variant) {
  const std::string work = freshDir(testName());
  ToolRun result = run({tools().openroad, "-no_init", "-no_splash", "-exit", tools().unitDir + "/tcl/guard_bench.tcl"},
                       work, 300,
                       {{"PK_TECH_LEF", techLef()},
                        {"PK_CELL_LEF", cellLef()},
                        {"PK_LIB", liberty("slow")},
                        {"PK_VERILOG", caseDir("changelist") + "/tiny.v"},
                        {"PK_TOP", "tiny"},
                        {"PK_TCL_DIR", tools().tclDir},
                        {"PK_VARIANT", variant}});
  writeText(work + "/openroad.log", result.out + result.err);
  return result;
}

// A setup whose files all exist, with one mode and one corner, for checks the
// driver makes before any session starts.
std::string routeInputs(const std::string& work) {
  for (const char* name : {"start.odb", "current.v", "tech.lef", "slow.lib", "slow.spef", "func.sdc", "changes.tcl"})
    writeText(work + "/" + name, "placeholder\n");
  writeText(work + "/setup.tcl",
            "set block(top) tiny\n"
            "set block(odb) start.odb\n"
            "set block(current) current.v\n"
            "set block(lef) tech.lef\n"
            "set block(corners) slow\n"
            "set block(lib,slow) slow.lib\n"
            "set block(spef,slow) slow.spef\n"
            "set block(modes) func\n"
            "set block(sdc,func) func.sdc\n");
  fs::create_directories(work + "/export");
  writeText(work + "/export/design.tsv", "key\tvalue\ntop\ttiny\n");
  writeText(work + "/export/pins.tsv", "pin\tinstance\tnet\tdirection\tx\ty\n");
  return work + "/setup.tcl";
}

ToolRun route(const std::string& work, const std::vector<std::string>& extra) {
  std::vector<std::string> argv{tools().driver, "route", "-setup", work + "/setup.tcl", "-db", work + "/start.odb",
                                "-changes", work + "/changes.tcl", "-out", work + "/route"};
  argv.insert(argv.end(), extra.begin(), extra.end());
  return run(argv, work, 120);
}

void expectOnlyErrorFile(const std::string& out) {
  ASSERT_TRUE(exists(out + "/error.txt"));
  EXPECT_EQ(std::vector<std::string>{"error.txt"}, listDir(out));
}

}  // namespace

// BENCH GEOMETRY
// The bench lays its wires on Metal3, whose tracks from make_tracks lie at
// 0.42 (k + 1) um, one 0.42 um step apart. clk_l is on track 20 (y 8.82 um) from
// x 9.60 to 24.96 um. A held shape reaches half the 0.20 um wire width, 0.10 um,
// past every side of its stretch.

// Reroute: a rerouted net may keep the run it had beside a guarded net in the start.
// n1 stays on the next track (21, y 9.24) from 12.00 to 16.80 um, so its run and its
// next-track run are 4.80 um both in the start and routed.
TEST(Guard, StartRunIsKept) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  ToolRun result = guardBench("kept");
  ASSERT_EQ(0, result.code) << result.describe();
  EXPECT_TRUE(contains(result.out, "Guard: 1 pair(s) of a guarded net and another net run side by side in the start"))
      << result.out;
  EXPECT_TRUE(contains(result.out, "Guard after detailed route: no pair beyond its start run\n")) << result.out;
  EXPECT_FALSE(contains(result.out, "beside n1")) << result.out;
  EXPECT_FALSE(contains(result.out, "PK route")) << "the router ran although no pair grew\n" << result.out;
  EXPECT_TRUE(contains(result.out, "PK left 0")) << result.out;
}

// Reroute: a start run may not move closer. n1 starts two tracks away (22, y 9.66)
// and is routed on the next track (21, y 9.24), both from 12.00 to 16.80 um. Its run
// stays 4.80 um, but its next-track run grows from 0.00 to 4.80 um, so the pair is
// found with 4.80 um in the start and 4.80 um routed. The held shape is x 11.90 to
// 16.90 and y 9.14 to 9.34. Routed back onto track 22, the next-track run is 0.00 um
// again and round 1 clears the pair.
TEST(Guard, StartRunMovedToNextTrackIsFound) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  ToolRun result = guardBench("moved");
  ASSERT_EQ(0, result.code) << result.describe();
  EXPECT_TRUE(contains(result.out, "Guard: 1 pair(s) of a guarded net and another net run side by side in the start"))
      << result.out;
  EXPECT_TRUE(contains(result.out, "clk_l beside n1: 4.80 um in the start, 4.80 um routed, found after detailed route"))
      << result.out;
  EXPECT_TRUE(contains(result.out, "Guard round 1 after detailed route: 1 stretch(es) held, n1 routed again")) << result.out;
  EXPECT_TRUE(contains(result.out, "PK route obstructions 1")) << result.out;
  EXPECT_TRUE(contains(result.out, "clk_l beside n1: 4.80 um in the start, 4.80 um routed, cleared in round 1"))
      << result.out;
  EXPECT_TRUE(contains(result.out, "Guard after detailed route: no pair beyond its start run after 1 round(s)"))
      << result.out;
  EXPECT_FALSE(contains(result.out, "Guard round 2")) << result.out;
  EXPECT_TRUE(contains(result.out, "PK held Metal3 11900 9140 16900 9340\n")) << result.out;
  EXPECT_TRUE(contains(result.out, "PK left 0")) << result.out;
}

// Reroute: a start run may move farther away. n1 starts on the next track (21) and
// is routed two tracks away (22), both from 12.00 to 16.80 um. Its run stays 4.80 um
// and its next-track run falls from 4.80 to 0.00 um, so no pair is found.
TEST(Guard, StartRunMovedToSecondTrackIsKept) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  ToolRun result = guardBench("farther");
  ASSERT_EQ(0, result.code) << result.describe();
  EXPECT_TRUE(contains(result.out, "Guard: 1 pair(s) of a guarded net and another net run side by side in the start"))
      << result.out;
  EXPECT_TRUE(contains(result.out, "Guard after detailed route: no pair beyond its start run\n")) << result.out;
  EXPECT_FALSE(contains(result.out, "beside n1")) << result.out;
  EXPECT_FALSE(contains(result.out, "PK route")) << "the router ran although no pair grew\n" << result.out;
  EXPECT_TRUE(contains(result.out, "PK left 0")) << result.out;
}

// Reroute: a new run on the next track is held with the wire's own width and routed
// away in round 1. n1 starts on track 22 from 12.00 to 13.92 um, a start run of
// 1.92 um two tracks away, and is routed on track 21 (y 9.24) from 12.00 to 16.80,
// 4.80 um. The held shape is x 11.90 to 16.90 and y 9.14 to 9.34.
TEST(Guard, HeldStretchClearsPair) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  ToolRun result = guardBench("cleared");
  ASSERT_EQ(0, result.code) << result.describe();
  EXPECT_TRUE(contains(result.out, "clk_l beside n1: 1.92 um in the start, 4.80 um routed, found after detailed route"))
      << result.out;
  EXPECT_TRUE(contains(result.out, "Guard round 1 after detailed route: 1 stretch(es) held, n1 routed again")) << result.out;
  EXPECT_TRUE(contains(result.out, "PK route obstructions 1")) << result.out;
  EXPECT_TRUE(contains(result.out, "clk_l beside n1: 1.92 um in the start, 1.92 um routed, cleared in round 1"))
      << result.out;
  EXPECT_FALSE(contains(result.out, "Guard round 2")) << result.out;
  EXPECT_TRUE(contains(result.out, "PK held Metal3 11900 9140 16900 9340\n")) << result.out;
  EXPECT_TRUE(contains(result.out, "PK left 0")) << result.out;
}

// Reroute: a new run two tracks below is found, held and routed away in round 1.
// n1 starts three tracks below on track 17 and is routed on track 18 (y 7.98) from
// 8.64 to 12.48 um, beside clk_l from 9.60 to 12.48, 2.88 um. Only that stretch is
// held: x 9.50 to 12.58 and y 7.88 to 8.08.
TEST(Guard, SecondTrackStretchClearsPair) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  ToolRun result = guardBench("second");
  ASSERT_EQ(0, result.code) << result.describe();
  EXPECT_TRUE(contains(result.out, "clk_l beside n1: 0.00 um in the start, 2.88 um routed, found after detailed route"))
      << result.out;
  EXPECT_TRUE(contains(result.out, "Guard round 1 after detailed route: 1 stretch(es) held, n1 routed again")) << result.out;
  EXPECT_TRUE(contains(result.out, "PK route obstructions 1")) << result.out;
  EXPECT_TRUE(contains(result.out, "clk_l beside n1: 0.00 um in the start, 0.00 um routed, cleared in round 1"))
      << result.out;
  EXPECT_FALSE(contains(result.out, "Guard round 2")) << result.out;
  EXPECT_TRUE(contains(result.out, "PK held Metal3 9500 7880 12580 8080\n")) << result.out;
  EXPECT_TRUE(contains(result.out, "PK left 0")) << result.out;
}

// Reroute: wires three tracks away are no run. n1 starts on track 23 and is routed
// there and on track 17, both from 12.00 to 16.80 um, beside clk_l all along.
TEST(Guard, ThirdTrackIsNoRun) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  ToolRun result = guardBench("third");
  ASSERT_EQ(0, result.code) << result.describe();
  EXPECT_TRUE(contains(result.out, "Guard: 0 pair(s) of a guarded net and another net run side by side in the start"))
      << result.out;
  EXPECT_TRUE(contains(result.out, "Guard after detailed route: no pair beyond its start run\n")) << result.out;
  EXPECT_FALSE(contains(result.out, "beside n1")) << result.out;
  EXPECT_FALSE(contains(result.out, "PK route")) << result.out;
}

// Reroute: a pair still beyond its start after three rounds stops route with code 1.
// n1 starts on track 23, three tracks up, so 0.00 um in the start. Routed, it has
// 12.00 to 13.92 um on track 21 (1.92 um) and two overlapping pieces on track 22,
// 12.96 to 15.84 and 14.88 to 16.80, that count once as 12.96 to 16.80 (3.84 um,
// not 4.80), for 5.76 um in all.
TEST(Guard, StubbornPairStopsWithCode1) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  ToolRun result = guardBench("stubborn");
  EXPECT_EQ(1, result.code) << result.describe();
  EXPECT_TRUE(contains(result.out, "clk_l beside n1: 0.00 um in the start, 5.76 um routed, found after detailed route"))
      << result.out;
  EXPECT_TRUE(contains(result.out, "Guard round 3 after detailed route")) << result.out;
  EXPECT_FALSE(contains(result.out, "Guard round 4")) << result.out;
  EXPECT_TRUE(contains(result.out,
                       "1 pair(s) still run beyond their start run after 3 guard rounds (detailed route):\n"
                       "  clk_l beside n1: 0.00 um in the start, 5.76 um routed\n"))
      << result.out;
  EXPECT_FALSE(contains(result.out, "PK held")) << result.out;
}

// Commands: route needs -export and stops with code 2 before any session when it is unusable
TEST(Route, ExportIsRequired) {
  PK_REQUIRE(missingDriver());
  const std::string work = freshDir(testName());
  routeInputs(work);
  ToolRun result = route(work, {});
  EXPECT_EQ(2, result.code) << result.describe();
  EXPECT_TRUE(contains(errorText(result, work + "/route"), "-export is required")) << result.describe();
  expectOnlyErrorFile(work + "/route");
}

TEST(Route, MissingExportFolderGivesCode2) {
  PK_REQUIRE(missingDriver());
  const std::string work = freshDir(testName());
  routeInputs(work);
  const std::string before = sha256(work + "/start.odb");
  ToolRun result = route(work, {"-export", work + "/no_export"});
  EXPECT_EQ(2, result.code) << result.describe();
  EXPECT_TRUE(contains(errorText(result, work + "/route"), "no_export")) << result.describe();
  expectOnlyErrorFile(work + "/route");
  EXPECT_EQ(before, sha256(work + "/start.odb"));
}

TEST(Route, ExportWithoutTimingTableGivesCode2) {
  PK_REQUIRE(missingDriver());
  const std::string work = freshDir(testName());
  routeInputs(work);
  ToolRun result = route(work, {"-export", work + "/export"});
  EXPECT_EQ(2, result.code) << result.describe();
  EXPECT_TRUE(contains(errorText(result, work + "/route"), "timing_func_slow.tsv")) << result.describe();
  expectOnlyErrorFile(work + "/route");
}
