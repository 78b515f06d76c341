#include <filesystem>
#include <sstream>

#include "checks.h"

namespace fs = std::filesystem;
using namespace pk;

namespace {

// Runs one session of guard_bench.tcl in the work folder and keeps its output
// there. A resumed session goes on from what the last one handed over.
ToolRun benchSession(const std::string& work, const std::string& variant, int session) {
  std::map<std::string, std::string> environment{{"PK_TECH_LEF", techLef()},
                                                 {"PK_CELL_LEF", cellLef()},
                                                 {"PK_LIB", liberty("slow")},
                                                 {"PK_VERILOG", caseDir("changelist") + "/tiny.v"},
                                                 {"PK_TOP", "tiny"},
                                                 {"PK_TCL_DIR", tools().tclDir},
                                                 {"PK_VARIANT", variant}};
  if (session > 1) environment["PK_RESUME"] = "1";
  ToolRun result = run({tools().openroad, "-no_init", "-no_splash", "-exit", tools().unitDir + "/tcl/guard_bench.tcl"},
                       work, 300, environment);
  writeText(work + "/openroad." + std::to_string(session) + ".log", result.out + result.err);
  return result;
}

ToolRun guardBench(const std::string& variant) {
  return benchSession(freshDir(testName()), variant, 1);
}

// A stand-in for openroad that plays the route sessions. The first ends with
// code 10 after a guard round. The next one writes every result and then gives
// the guard up (code 3) or fails (code 1).
std::string standInOpenroad(const std::string& work, int lastCode) {
  const std::string message = lastCode == 3
      ? "routed, but the guard was given up; clk_l beside n1: 1.92 um in the start, 4.80 um routed"
      : "detailed_route left 2 DRC violation(s)";
  const std::string path = work + "/openroad";
  writeText(path,
            "#!/bin/sh\n"
            "if [ -z \"$PK_RESUME\" ]; then\n"
            "  echo 'Guard round 1 after detailed route: 1 stretch(es) held, n1 routed again'\n"
            "  echo held > \"$PK_OUT/guard.odb\"\n"
            "  echo held > \"$PK_OUT/guard_state.tcl\"\n"
            "  exit 10\n"
            "fi\n"
            "for name in routed.odb routed.def routed.gds routed.v; do echo routed > \"$PK_OUT/$name\"; done\n"
            "echo 'Error: " + message + "'\n"
            "echo '" + message + "' > \"$PK_ERROR\"\n"
            "exit " + std::to_string(lastCode) + "\n");
  fs::permissions(path, fs::perms::owner_all);
  return path;
}

// A stand-in for openroad whose every session asks for another (code 10). Each
// session adds its PK_RESUME and PK_GIVE_UP to sessions.txt. The session with
// PK_GIVE_UP set writes every result and ends with lastCode.
std::string askingOpenroad(const std::string& work, int lastCode) {
  const std::string path = work + "/openroad";
  writeText(path,
            "#!/bin/sh\n"
            "echo \"${PK_RESUME:-none} ${PK_GIVE_UP:-none}\" >> '" + work + "/sessions.txt'\n"
            "echo 'PK session output'\n"
            "echo held > \"$PK_OUT/guard.odb\"\n"
            "echo held > \"$PK_OUT/guard_state.tcl\"\n"
            "if [ -n \"$PK_GIVE_UP\" ]; then\n"
            "  for name in routed.odb routed.def routed.gds routed.v; do echo routed > \"$PK_OUT/$name\"; done\n"
            "  echo \"routed, but the guard was given up; route asked for more than $PK_GIVE_UP sessions\" > \"$PK_ERROR\"\n"
            "  exit " + std::to_string(lastCode) + "\n"
            "fi\n"
            "exit 10\n");
  fs::permissions(path, fs::perms::owner_all);
  return path;
}

std::vector<std::string> textLines(const std::string& text) {
  std::vector<std::string> lines;
  std::stringstream stream(text);
  for (std::string line; std::getline(stream, line);) lines.push_back(line);
  return lines;
}

size_t occurrences(const std::string& text, const std::string& part) {
  size_t count = 0;
  for (size_t at = text.find(part); at != std::string::npos; at = text.find(part, at + part.size())) ++count;
  return count;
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

ToolRun route(const std::string& work, const std::vector<std::string>& extra,
              const std::map<std::string, std::string>& environment = {}) {
  std::vector<std::string> argv{tools().driver, "route", "-setup", work + "/setup.tcl", "-db", work + "/start.odb",
                                "-changes", work + "/changes.tcl", "-out", work + "/route"};
  argv.insert(argv.end(), extra.begin(), extra.end());
  return run(argv, work, 120, environment);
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

// Reroute: a pair still beyond its start after three rounds gives the guard up.
// n1 starts on track 23, three tracks up, so 0.00 um in the start. Routed, it has
// 12.00 to 13.92 um on track 21 (1.92 um) and two overlapping pieces on track 22,
// 12.96 to 15.84 and 14.88 to 16.80, that count once as 12.96 to 16.80 (3.84 um,
// not 4.80), for 5.76 um in all. Each round holds three stretches: x 11.90 to
// 14.02 on track 21 (y 9.14 to 9.34), and x 12.86 to 15.94 and 14.78 to 16.90
// on track 22 (y 9.56 to 9.76). The stand-in router lays the same wire in every
// round, so the shapes of rounds 1 to 3 add up to nine, and all nine go.
// The later check, as after an antenna round, sees n1 without its track 21
// piece. The pair is measured again there (3.84 um) and no round is made, so
// the pair is named at 3.84 um, the run of the result.
TEST(Guard, StubbornPairIsGivenUp) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  ToolRun result = guardBench("stubborn");
  EXPECT_EQ(3, result.code) << result.describe();
  EXPECT_TRUE(contains(result.out, "clk_l beside n1: 0.00 um in the start, 5.76 um routed, found after detailed route"))
      << result.out;
  EXPECT_TRUE(contains(result.out, "PK holding Metal3 11900 9140 14020 9340,Metal3 12860 9560 15940 9760,"
                                   "Metal3 14780 9560 16900 9760\n"))
      << result.out;
  EXPECT_TRUE(contains(result.out, "Guard round 3 after detailed route: 3 stretch(es) held, n1 routed again"))
      << result.out;
  EXPECT_TRUE(contains(result.out, "PK route obstructions 9\n")) << result.out;
  EXPECT_TRUE(contains(result.out, "Guard given up: 1 pair(s) still run beyond their start run after 3 guard rounds "
                                   "(detailed route)\n"
                                   "  clk_l beside n1: 0.00 um in the start, 5.76 um routed\n"))
      << result.out;
  EXPECT_FALSE(contains(result.out, "Guard round 4")) << result.out;

  // Given up: shapes removed
  EXPECT_TRUE(contains(result.out, "Guard: 9 held stretch(es) removed")) << result.out;
  EXPECT_TRUE(contains(result.out, "PK held \n")) << "held shapes left after the guard was given up\n" << result.out;
  EXPECT_TRUE(contains(result.out, "PK left 0")) << result.out;

  // Later check: measured again, no round
  EXPECT_FALSE(contains(result.out, "not checked")) << result.out;
  EXPECT_TRUE(contains(result.out, "Guard after antenna round 1: given up, 1 pair(s) beyond their start run"))
      << result.out;
  EXPECT_TRUE(contains(result.out, "  clk_l beside n1: 0.00 um in the start, 3.84 um routed\nPK later check 1\n"))
      << "the later check must name the pair at its run on the later route\n" << result.out;
  EXPECT_FALSE(contains(result.out, "found after antenna round 1")) << result.out;
  EXPECT_FALSE(contains(result.out, "Guard round 1 after antenna round 1")) << result.out;
  EXPECT_TRUE(contains(result.out, "PK held after later check 0\n")) << "a round was made after the give-up\n"
                                                                      << result.out;

  // Pairs of the result named at the end
  EXPECT_TRUE(contains(result.out,
                       "PK unmet\n"
                       "1 pair(s) still run beyond their start run after 3 guard rounds (detailed route):\n"
                       "  clk_l beside n1: 0.00 um in the start, 3.84 um routed\n"))
      << result.out;
  const size_t end = result.out.find("PK unmet");
  EXPECT_FALSE(end != std::string::npos && contains(result.out.substr(end), "5.76 um routed"))
      << "the end names the run of a route that is not the result\n" << result.out;
}

// Reroute: a round whose detailed route leaves a violation while a stretch is
// held gives the guard up. Session 1 finds n1 at 1.92 um in the start and 4.80 um
// routed on track 21, holds x 11.90 to 16.90 and y 9.14 to 9.34, and hands over
// (code 10). In session 2 the stand-in router lays n1 on track 23, three tracks
// up (0.00 um), and reports one violation beside the held shape, so the guard is
// given up with the pair at 0.00 um, the shape is removed and session 2 hands
// over again. Session 3 routes without the shape, clean, and lays n1 back on
// track 21 from 12.00 to 16.80. Its check measures the pair again (4.80 um, all
// of it on the next track), makes no round and ends with code 3 naming the pair
// at 4.80 um, the run of the result.
TEST(Guard, ViolationWithHeldStretchGivesGuardUp) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  const std::string work = freshDir(testName());

  ToolRun first = benchSession(work, "violation", 1);
  ASSERT_EQ(10, first.code) << first.describe();
  EXPECT_TRUE(contains(first.out, "clk_l beside n1: 1.92 um in the start, 4.80 um routed, found after detailed route"))
      << first.out;
  EXPECT_TRUE(contains(first.out, "Guard round 1 after detailed route: 1 stretch(es) held, n1 routed again"))
      << first.out;

  ToolRun second = benchSession(work, "violation", 2);
  EXPECT_EQ(10, second.code) << "no further route asked for\n" << second.describe();
  EXPECT_TRUE(contains(second.out, "PK detailed route: 1 violation(s), 1 obstruction(s)")) << second.out;
  EXPECT_TRUE(contains(second.out,
                       "Guard given up: detailed_route left 1 DRC violation(s) with 1 stretch(es) held\n"
                       "  clk_l beside n1: 1.92 um in the start, 0.00 um routed\n"))
      << second.out;
  EXPECT_TRUE(contains(second.out, "Guard: 1 held stretch(es) removed")) << second.out;
  EXPECT_FALSE(contains(second.out, "Guard round 2")) << second.out;
  ASSERT_EQ(10, second.code);

  ToolRun third = benchSession(work, "violation", 3);
  EXPECT_EQ(3, third.code) << third.describe();
  EXPECT_TRUE(contains(third.out, "PK detailed route: 0 violation(s), 0 obstruction(s)"))
      << "the further route still had held shapes\n" << third.out;
  EXPECT_FALSE(contains(third.out, "not checked")) << third.out;
  EXPECT_TRUE(contains(third.out,
                       "Guard after detailed route: given up, 1 pair(s) beyond their start run, no round made\n"
                       "  clk_l beside n1: 1.92 um in the start, 4.80 um routed\n"))
      << "the last route must be measured\n" << third.out;
  EXPECT_FALSE(contains(third.out, "found after detailed route")) << third.out;
  EXPECT_FALSE(contains(third.out, "Guard round")) << third.out;
  EXPECT_TRUE(contains(third.out, "PK left 0")) << third.out;
  EXPECT_TRUE(contains(third.out,
                       "PK unmet\n"
                       "detailed_route left 1 DRC violation(s) with 1 stretch(es) held:\n"
                       "  clk_l beside n1: 1.92 um in the start, 4.80 um routed\n"))
      << third.out;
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

// Commands: route on code 3 keeps all its results beside error.txt, and a route
// that fails keeps route.log. The sessions are played by a stand-in for openroad
// (OPENROAD_EXE), so only the driver is under test here.
TEST(Route, GivenUpGuardKeepsResults) {
  PK_REQUIRE(missingDriver());
  const std::string work = freshDir(testName());
  routeInputs(work);
  writeText(work + "/export/timing_func_slow.tsv", "pin\tgroup\trf\tminmax\tarrival\tslew\trequired\tslack\n");
  const std::string before = sha256(work + "/start.odb");
  ToolRun result = route(work, {"-export", work + "/export"}, {{"OPENROAD_EXE", standInOpenroad(work, 3)}});
  EXPECT_EQ(3, result.code) << result.describe();
  const std::string out = work + "/route";
  EXPECT_EQ((std::vector<std::string>{"error.txt", "route.log", "routed.def", "routed.gds", "routed.odb", "routed.v"}),
            listDir(out));
  EXPECT_TRUE(contains(readText(out + "/error.txt"), "clk_l beside n1: 1.92 um in the start, 4.80 um routed"))
      << readText(out + "/error.txt");
  const std::string log = readText(out + "/route.log");
  EXPECT_TRUE(contains(log, "Guard round 1 after detailed route")) << "route.log lacks the first session\n" << log;
  EXPECT_TRUE(contains(log, "Error: routed, but the guard was given up")) << "route.log lacks the second session\n" << log;
  EXPECT_EQ(before, sha256(work + "/start.odb"));
  EXPECT_EQ((std::vector<std::string>{"changes.tcl", "current.v", "export", "func.sdc", "openroad", "route", "setup.tcl",
                                      "slow.lib", "slow.spef", "start.odb", "tech.lef"}),
            listDir(work));
}

TEST(Route, FailedRouteKeepsLog) {
  PK_REQUIRE(missingDriver());
  const std::string work = freshDir(testName());
  routeInputs(work);
  writeText(work + "/export/timing_func_slow.tsv", "pin\tgroup\trf\tminmax\tarrival\tslew\trequired\tslack\n");
  ToolRun result = route(work, {"-export", work + "/export"}, {{"OPENROAD_EXE", standInOpenroad(work, 1)}});
  EXPECT_EQ(1, result.code) << result.describe();
  const std::string out = work + "/route";
  EXPECT_EQ((std::vector<std::string>{"error.txt", "route.log"}), listDir(out));
  EXPECT_TRUE(contains(readText(out + "/error.txt"), "detailed_route left 2 DRC violation(s)"))
      << readText(out + "/error.txt");
  const std::string log = readText(out + "/route.log");
  EXPECT_TRUE(contains(log, "Guard round 1 after detailed route")) << log;
  EXPECT_TRUE(contains(log, "Error: detailed_route left 2 DRC violation(s)")) << log;
}

// Reroute (limits): a route within the guard's limits needs at most 66 sessions.
// With a stand-in for openroad whose every session asks for another, the driver
// starts a 67th, and only that one is told to give the guard up past 66 sessions.
// Its code 3 keeps the results, route.log with all 67 sessions and error.txt, and
// nothing of the guard's state.
TEST(Route, SessionLimitGivesGuardUp) {
  PK_REQUIRE(missingDriver());
  const std::string work = freshDir(testName());
  routeInputs(work);
  writeText(work + "/export/timing_func_slow.tsv", "pin\tgroup\trf\tminmax\tarrival\tslew\trequired\tslack\n");
  ToolRun result = route(work, {"-export", work + "/export"}, {{"OPENROAD_EXE", askingOpenroad(work, 3)}});
  EXPECT_EQ(3, result.code) << result.describe();

  std::vector<std::string> expected{"none none"};
  expected.insert(expected.end(), 65, "1 none");
  expected.push_back("1 66");
  EXPECT_EQ(expected, textLines(readText(work + "/sessions.txt")));

  const std::string out = work + "/route";
  EXPECT_EQ((std::vector<std::string>{"error.txt", "route.log", "routed.def", "routed.gds", "routed.odb", "routed.v"}),
            listDir(out));
  EXPECT_TRUE(contains(readText(out + "/error.txt"), "route asked for more than 66 sessions")) << readText(out + "/error.txt");
  EXPECT_EQ(67u, occurrences(readText(out + "/route.log"), "PK session output\n"));
}

// Reroute (limits): if the 67th session also asks for another, no further session
// starts. Route fails with code 1 and keeps only error.txt and route.log.
TEST(Route, SessionBeyondLimitGivesCode1) {
  PK_REQUIRE(missingDriver());
  const std::string work = freshDir(testName());
  routeInputs(work);
  writeText(work + "/export/timing_func_slow.tsv", "pin\tgroup\trf\tminmax\tarrival\tslew\trequired\tslack\n");
  ToolRun result = route(work, {"-export", work + "/export"}, {{"OPENROAD_EXE", askingOpenroad(work, 10)}});
  EXPECT_EQ(1, result.code) << result.describe();
  EXPECT_EQ(67u, textLines(readText(work + "/sessions.txt")).size());
  const std::string out = work + "/route";
  EXPECT_EQ((std::vector<std::string>{"error.txt", "route.log"}), listDir(out));
  EXPECT_FALSE(readText(out + "/error.txt").empty());
  EXPECT_EQ(67u, occurrences(readText(out + "/route.log"), "PK session output\n"));
}
