#include <algorithm>
#include <filesystem>
#include <regex>
#include <sstream>

#include "checks.h"

namespace fs = std::filesystem;
using namespace pk;

namespace {

// Guarded net of a case, through the one timing row of its export
struct GuardedPin {
  std::string pin;
  std::string instance;
  std::string net;
  std::string minmax;
};

const GuardedPin kGuardNet{"u_free/A", "u_free", "guard_net", "max"};
const GuardedPin kClockLeaf{"q_reg/CLK", "q_reg", "clk_l", "min"};

// Builds the start of a route_bench.tcl case in the work folder: the placed and
// wired tiny block (start.odb, applied.odb), a setup, an export that guards one
// net, a change list that touches n1, and a stand-in for openroad that runs the
// bench in place of route.tcl and the real openroad for every other script.
std::string prepareRoute(const std::string& work, const std::string& variant, const GuardedPin& guarded) {
  const std::string bench = tools().unitDir + "/tcl/route_bench.tcl";
  ToolRun prepared = run({tools().openroad, "-no_init", "-no_splash", "-exit", bench}, work, 300,
                         {{"PK_TECH_LEF", techLef()},
                          {"PK_CELL_LEF", cellLef()},
                          {"PK_LIB", liberty("slow")},
                          {"PK_VERILOG", caseDir("changelist") + "/tiny.v"},
                          {"PK_TOP", "tiny"},
                          {"PK_VARIANT", variant},
                          {"PK_BENCH_STEP", "prepare"},
                          {"PK_BENCH_DIR", work}});
  writeText(work + "/prepare.log", prepared.out + prepared.err);
  if (prepared.code != 0) return "the bench could not build the start\n" + prepared.describe();

  writeText(work + "/slow.spef", "placeholder\n");
  writeText(work + "/func.sdc", "placeholder\n");
  writeText(work + "/setup.tcl",
            "set block(top) tiny\n"
            "set block(odb) " + work + "/start.odb\n"
            "set block(current) " + caseDir("changelist") + "/tiny.v\n"
            "set block(lef) {" + techLef() + " " + cellLef() + "}\n"
            "set block(corners) slow\n"
            "set block(lib,slow) " + liberty("slow") + "\n"
            "set block(spef,slow) " + work + "/slow.spef\n"
            "set block(modes) func\n"
            "set block(sdc,func) " + work + "/func.sdc\n");
  fs::create_directories(work + "/export");
  writeText(work + "/export/design.tsv", "key\tvalue\ntop\ttiny\n");
  writeText(work + "/export/pins.tsv", "pin\tinstance\tnet\tdirection\tx\ty\n" + guarded.pin + "\t" + guarded.instance +
                                           "\t" + guarded.net + "\tinput\t20.0000\t8.0000\n");
  writeText(work + "/export/timing_func_slow.tsv",
            "pin\tgroup\trf\tminmax\tarrival\tslew\trequired\tslack\n" + guarded.pin + "\tclk\trise\t" + guarded.minmax +
                "\t1.0000\t0.1000\t0.9900\t-0.0100\n");
  writeText(work + "/changes.tcl", "pk::begin\npk::connect u_inv A n1\npk::end\n");

  const std::string path = work + "/openroad";
  writeText(path,
            "#!/bin/sh\n"
            "for last; do :; done\n"
            "case \"$last\" in\n"
            "  */route.tcl)\n"
            "    PK_ROUTE_SCRIPT=\"$last\" PK_BENCH_STEP=route PK_VARIANT='" + variant + "' PK_BENCH_DIR='" + work +
                "' exec '" + tools().openroad + "' -no_init -no_splash -exit '" + bench + "' ;;\n"
            "esac\n"
            "exec '" + tools().openroad + "' \"$@\"\n");
  fs::permissions(path, fs::perms::owner_all);
  return "";
}

// Runs route through the driver on a prepared case, every session included,
// with any further options of route after the required ones
ToolRun routeCase(const std::string& work, const std::vector<std::string>& options = {}) {
  std::vector<std::string> command{tools().driver, "route", "-setup", work + "/setup.tcl", "-db", work + "/applied.odb",
                                    "-changes", work + "/changes.tcl", "-export", work + "/export", "-out",
                                    work + "/route"};
  command.insert(command.end(), options.begin(), options.end());
  return run(command, work, 600, {{"OPENROAD_EXE", work + "/openroad"}, {"FLOW_HOME", tools().flowHome}});
}

std::vector<std::string> textLines(const std::string& text) {
  std::vector<std::string> lines;
  std::stringstream stream(text);
  for (std::string line; std::getline(stream, line);) lines.push_back(line);
  return lines;
}

// The last lines of a log, as many as asked
std::vector<std::string> lastLines(const std::string& text, size_t count) {
  std::vector<std::string> lines = textLines(text);
  while (!lines.empty() && lines.back().find_first_not_of(" \t\r") == std::string::npos) lines.pop_back();
  if (lines.size() > count) lines.erase(lines.begin(), lines.end() - count);
  return lines;
}

size_t occurrences(const std::string& text, const std::regex& pattern) {
  return std::distance(std::sregex_iterator(text.begin(), text.end(), pattern), std::sregex_iterator());
}

std::regex antennaLine(int round, int before, int after) {
  return std::regex("Antenna round " + std::to_string(round) + ": " + std::to_string(before) + " violation\\(s\\) before, " +
                    std::to_string(after) + " after\n");
}

const std::vector<std::string> kResults{"routed.def", "routed.gds", "routed.odb", "routed.v"};

bool hasResults(const std::string& out) {
  for (const std::string& name : kResults)
    if (!exists(out + "/" + name)) return false;
  return true;
}

}  // namespace

// BENCH GEOMETRY
// guard_net (not a clock net) or clk_l (a clock net) is guarded on Metal3 track
// 20, y 8.82 um, from x 9.70 to 24.90 um, and touched n1 starts on track 12,
// beside no guarded net. The stand-in router lays the case's next route in every
// call, counted across sessions. The stand-in check_antennas reports the count
// that the case gives for the number of repair_antennas calls made so far, so
// every check of the same block finds the same violations.

// ANTENNA ROUNDS ACROSS SESSIONS
// Reroute (limits, check and rounds, log): the detailed route and antenna round 1
// leave n1 on track 12, and round 1 takes the violations from 3 to 2. Round 2
// repairs, and its route lays n1 on guard_net's next track (4.80 um), so its
// check makes guard round 1 and the session hands over. The next session routes
// n1 back onto track 12, which clears the pair, and that is round 2's last check.
// Round 2 found 2 violations and leaves 2, so route stops with code 1 after
// logging the round, and round 3 is never started.
TEST(Route, AntennaRoundAcrossSessionsNotReducedGivesCode1) {
  PK_REQUIRE(missingDriver());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingKit());
  const std::string work = freshDir(testName());
  PK_REQUIRE(prepareRoute(work, "antenna_not_reduced", kGuardNet));
  ToolRun result = routeCase(work);
  EXPECT_EQ(1, result.code) << result.describe();

  const std::string out = work + "/route";
  const std::string log = readText(out + "/route.log");
  ASSERT_TRUE(contains(log, "Guard round 1 after antenna round 2: 1 stretch(es) held, n1 routed again\n")) << log;
  EXPECT_EQ(1u, occurrences(log, antennaLine(1, 3, 2))) << log;
  EXPECT_EQ(1u, occurrences(log, antennaLine(2, 2, 2))) << "round 2 was not judged against the count it found\n" << log;
  const size_t checked = log.find("Guard after antenna round 2: no pair beyond its start run after 1 round(s)\n");
  const size_t judged = log.find("Antenna round 2: ");
  ASSERT_NE(std::string::npos, checked) << log;
  EXPECT_LT(checked, judged) << "round 2 was judged before its last check\n" << log;
  EXPECT_FALSE(contains(log, "PK repair_antennas 3")) << "round 3 was started after round 2 left its count\n" << log;
  EXPECT_FALSE(contains(log, "Antenna round 3")) << log;

  const std::string error = readText(out + "/error.txt");
  EXPECT_TRUE(contains(error, "antenna round 2")) << "error.txt does not name the round\n" << error;
  EXPECT_EQ((std::vector<std::string>{"error.txt", "route.log"}), listDir(out));
}

// Reroute (limits, log): the same route, but round 2 leaves 1 violation, so it
// is judged with the count it found and route goes on. Round 3 clears the last
// violation and route ends with code 0. Every round's line is logged once.
TEST(Route, AntennaRoundAcrossSessionsReducedIsLogged) {
  PK_REQUIRE(missingDriver());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingKit());
  const std::string work = freshDir(testName());
  PK_REQUIRE(prepareRoute(work, "antenna_reduced", kGuardNet));
  ToolRun result = routeCase(work);
  EXPECT_EQ(0, result.code) << result.describe();

  const std::string out = work + "/route";
  const std::string log = readText(out + "/route.log");
  ASSERT_TRUE(contains(log, "Guard round 1 after antenna round 2: 1 stretch(es) held, n1 routed again\n")) << log;
  EXPECT_EQ(1u, occurrences(log, antennaLine(1, 3, 2))) << log;
  EXPECT_EQ(1u, occurrences(log, antennaLine(2, 2, 1))) << "round 2, which made a guard round, is not logged\n" << log;
  EXPECT_EQ(1u, occurrences(log, antennaLine(3, 1, 0))) << log;
  EXPECT_EQ(3u, occurrences(log, std::regex("Antenna round [0-9]+: "))) << log;
  EXPECT_FALSE(exists(out + "/error.txt"));
  EXPECT_TRUE(hasResults(out)) << listDir(out).size();
}

// Reroute (limits, check and rounds, log): the detailed route lays n1 on
// guard_net's next track, and guard round 1 holds it (x 11.90 to 16.90, y 9.14
// to 9.34) and clears the pair. The shape stays held into antenna round 1, which
// finds 3 violations. Its route leaves a DRC violation 0.66 um from the shape, so
// n1 is released and the round is routed again in the next session, whose check
// is the round's last. That route leaves 3 antenna violations, so route stops
// with code 1 after logging round 1, and round 2 is never started.
TEST(Route, AntennaRoundAcrossReleaseNotReducedGivesCode1) {
  PK_REQUIRE(missingDriver());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingKit());
  const std::string work = freshDir(testName());
  PK_REQUIRE(prepareRoute(work, "antenna_release_not_reduced", kGuardNet));
  ToolRun result = routeCase(work);
  EXPECT_EQ(1, result.code) << result.describe();

  const std::string out = work + "/route";
  const std::string log = readText(out + "/route.log");
  ASSERT_TRUE(contains(log, "Guard round 1 after detailed route: 1 stretch(es) held, n1 routed again\n")) << log;
  ASSERT_TRUE(contains(log, "Guard: detailed_route left 1 DRC violation(s) beside held stretches of n1, 1 held "
                            "stretch(es) removed, routing again\n"))
      << log;
  EXPECT_EQ(1u, occurrences(log, antennaLine(1, 3, 3))) << "round 1 was not judged against the count it found\n" << log;
  const size_t checked = log.find("Guard after antenna round 1: no pair beyond its start run\n");
  const size_t judged = log.find("Antenna round 1: ");
  ASSERT_NE(std::string::npos, checked) << log;
  EXPECT_LT(checked, judged) << "round 1 was judged before its last check\n" << log;
  EXPECT_FALSE(contains(log, "PK repair_antennas 2")) << "round 2 was started after round 1 left its count\n" << log;

  const std::string error = readText(out + "/error.txt");
  EXPECT_TRUE(contains(error, "antenna round 1")) << "error.txt does not name the round\n" << error;
  EXPECT_EQ((std::vector<std::string>{"error.txt", "route.log"}), listDir(out));
}

// CODE 3 WITHOUT A GIVE-UP
// Reroute (check and rounds, log): n1 is routed on Metal3 midway between clk_l's
// next two tracks and on Metal4 along clk_l, so clk_l gains and the gain names no
// net. It acts unheld, no round is made and the guard is not given up. The first
// line names the unheld gain, the gain follows under its heading, and neither
// error.txt nor route.log says that the guard was given up.
TEST(Route, UnheldGainIsNamedFirst) {
  PK_REQUIRE(missingDriver());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingKit());
  const std::string work = freshDir(testName());
  PK_REQUIRE(prepareRoute(work, "unnamed_gain", kClockLeaf));
  ToolRun result = routeCase(work);
  EXPECT_EQ(3, result.code) << result.describe();

  const std::string out = work + "/route";
  EXPECT_TRUE(hasResults(out)) << listDir(out).size();
  const std::string log = readText(out + "/route.log");
  EXPECT_TRUE(contains(log, "Guard after detailed route: 0 pair(s) and 1 gain(s) act unheld\n")) << log;
  EXPECT_FALSE(contains(log, "Guard round")) << log;
  EXPECT_FALSE(contains(log, "given up")) << log;

  const std::string error = readText(out + "/error.txt");
  const std::vector<std::string> lines = textLines(error);
  ASSERT_EQ(4u, lines.size()) << error;
  EXPECT_EQ("penknife route: routed, but 0 pair(s) and 1 gain(s) act unheld", lines[0]) << error;
  EXPECT_EQ("0 pair(s) and 1 gain(s) act unheld after detailed route:", lines[1]) << error;
  EXPECT_TRUE(std::regex_match(lines[2], std::regex("  clk_l [0-9]+\\.[0-9]{4} fF in the start, [0-9]+\\.[0-9]{4} fF "
                                                    "routed, named: none")))
      << lines[2];
  EXPECT_EQ("exit code 3", lines[3]) << error;
  EXPECT_EQ((std::vector<std::string>{"routed, but 0 pair(s) and 1 gain(s) act unheld", lines[1], lines[2]}),
            lastLines(log, 3))
      << "route.log does not close with the lines of error.txt\n" << log;
}

// Reroute (check and rounds, log): the first detailed route stops with DRT-1231
// on q_reg/CLK, so the guarded clk_l loses its wire and is routed again as it
// was. Nothing else acts, and the first line names the lost wire, followed by
// clk_l and its pin under their heading.
TEST(Route, LostWireIsNamedFirst) {
  PK_REQUIRE(missingDriver());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingKit());
  const std::string work = freshDir(testName());
  PK_REQUIRE(prepareRoute(work, "wire_lost", kClockLeaf));
  ToolRun result = routeCase(work);
  EXPECT_EQ(3, result.code) << result.describe();

  const std::string out = work + "/route";
  EXPECT_TRUE(hasResults(out)) << listDir(out).size();
  const std::string log = readText(out + "/route.log");
  EXPECT_TRUE(contains(log, "Guard: clk_l lost its wire to DRT-1231 on q_reg/CLK, routed again\n")) << log;
  EXPECT_FALSE(contains(log, "act unheld")) << log;
  EXPECT_FALSE(contains(log, "given up")) << log;

  const std::vector<std::string> closing{"routed, but 1 guarded net(s) lost their wire to DRT-1231",
                                         "1 guarded net(s) lost their wire to DRT-1231:", "  clk_l (pin q_reg/CLK)"};
  const std::string error = readText(out + "/error.txt");
  EXPECT_EQ((std::vector<std::string>{"penknife route: " + closing[0], closing[1], closing[2], "exit code 3"}),
            textLines(error))
      << error;
  EXPECT_EQ(closing, lastLines(log, 3)) << "route.log does not close with the lines of error.txt\n" << log;
}

// Reroute (check and rounds, log): clk_l loses its wire to DRT-1231 as above, and
// the route that follows lays n1 where it gives clk_l a gain that names no net.
// The first line names the unheld gain and adds the lost wire, and the lines of
// the unheld gain come ahead of those of the lost wire.
TEST(Route, UnheldGainAndLostWireAreNamedFirst) {
  PK_REQUIRE(missingDriver());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingKit());
  const std::string work = freshDir(testName());
  PK_REQUIRE(prepareRoute(work, "unnamed_gain_wire_lost", kClockLeaf));
  ToolRun result = routeCase(work);
  EXPECT_EQ(3, result.code) << result.describe();

  const std::string out = work + "/route";
  EXPECT_TRUE(hasResults(out)) << listDir(out).size();
  const std::string log = readText(out + "/route.log");
  EXPECT_FALSE(contains(log, "given up")) << log;

  const std::string error = readText(out + "/error.txt");
  const std::vector<std::string> lines = textLines(error);
  ASSERT_EQ(6u, lines.size()) << error;
  const std::string first =
      "routed, but 0 pair(s) and 1 gain(s) act unheld, and 1 guarded net(s) lost their wire to DRT-1231";
  EXPECT_EQ("penknife route: " + first, lines[0]) << error;
  EXPECT_EQ("0 pair(s) and 1 gain(s) act unheld after detailed route:", lines[1]) << error;
  EXPECT_TRUE(std::regex_match(lines[2], std::regex("  clk_l [0-9]+\\.[0-9]{4} fF in the start, [0-9]+\\.[0-9]{4} fF "
                                                    "routed, named: none")))
      << lines[2];
  EXPECT_EQ("1 guarded net(s) lost their wire to DRT-1231:", lines[3]) << error;
  EXPECT_EQ("  clk_l (pin q_reg/CLK)", lines[4]) << error;
  EXPECT_EQ("exit code 3", lines[5]) << error;
  EXPECT_EQ((std::vector<std::string>{first, lines[1], lines[2], lines[3], lines[4]}),
            lastLines(log, 5))
      << "route.log does not close with the lines of error.txt\n" << log;
}

// Reroute (check and rounds, log): n1 is laid on guard_net's next track in every
// route, so the pair still acts after round 3 and the guard is given up in the
// fourth session. The first line still says so, the reason of the Guard given up
// line follows with a colon, and then the pair and its gain in either order.
TEST(Route, GivenUpGuardIsNamedFirst) {
  PK_REQUIRE(missingDriver());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingKit());
  const std::string work = freshDir(testName());
  PK_REQUIRE(prepareRoute(work, "given_up", kGuardNet));
  ToolRun result = routeCase(work);
  EXPECT_EQ(3, result.code) << result.describe();

  const std::string out = work + "/route";
  EXPECT_TRUE(hasResults(out)) << listDir(out).size();
  const std::string reason = "1 pair(s) still run beyond their start run after 3 guard rounds (detailed route)";
  const std::string log = readText(out + "/route.log");
  EXPECT_TRUE(contains(log, "Guard given up: " + reason + "\n")) << log;

  const std::string error = readText(out + "/error.txt");
  const std::vector<std::string> lines = textLines(error);
  ASSERT_EQ(5u, lines.size()) << error;
  EXPECT_EQ("penknife route: routed, but the guard was given up", lines[0]) << error;
  EXPECT_EQ(reason + ":", lines[1]) << error;
  std::vector<std::string> listed{lines[2], lines[3]};
  std::sort(listed.begin(), listed.end());
  EXPECT_EQ("  guard_net beside n1: 0.00 um in the start, 4.80 um routed", listed[1]) << error;
  EXPECT_TRUE(std::regex_match(listed[0], std::regex("  guard_net [0-9]+\\.[0-9]{4} fF in the start, "
                                                     "[0-9]+\\.[0-9]{4} fF routed, named: n1")))
      << listed[0];
  EXPECT_EQ("exit code 3", lines[4]) << error;
  EXPECT_EQ((std::vector<std::string>{"routed, but the guard was given up", lines[1], lines[2], lines[3]}),
            lastLines(log, 4))
      << "route.log does not close with the lines of error.txt\n" << log;
}
