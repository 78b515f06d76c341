#include <algorithm>
#include <filesystem>
#include <iterator>
#include <map>
#include <regex>
#include <set>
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

const std::string kTouchN1 = "pk::begin\npk::connect u_inv A n1\npk::end\n";

// The platform's density fill rules, as the flow uses them
std::string fillRules() { return tools().flowHome + "/platforms/ihp-sg13g2/fill.json"; }

// Builds the start of a route_bench.tcl case in the work folder: the placed and
// wired tiny block (start.odb, applied.odb), a setup, an export that guards one
// net, a change list (by default one that touches n1), and a stand-in for
// openroad that runs the bench in place of route.tcl and the real openroad for
// every other script. The stand-in lists the script of every call in
// openroad.txt, so a test can count sessions and extractions.
std::string prepareRoute(const std::string& work, const std::string& variant, const GuardedPin& guarded,
                         const std::string& changes = kTouchN1) {
  const std::string bench = tools().unitDir + "/tcl/route_bench.tcl";
  writeText(work + "/changes.tcl", changes);
  ToolRun prepared = run({tools().openroad, "-no_init", "-no_splash", "-exit", bench}, work, 300,
                         {{"PK_TECH_LEF", techLef()},
                          {"PK_CELL_LEF", cellLef()},
                          {"PK_LIB", liberty("slow")},
                          {"PK_VERILOG", caseDir("changelist") + "/tiny.v"},
                          {"PK_TOP", "tiny"},
                          {"PK_VARIANT", variant},
                          {"PK_BENCH_STEP", "prepare"},
                          {"PK_BENCH_DIR", work},
                          {"PK_TCL_DIR", tools().tclDir},
                          {"PK_FILL_RULES", fillRules()}});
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

  const std::string path = work + "/openroad";
  writeText(path,
            "#!/bin/sh\n"
            "for last; do :; done\n"
            "echo \"$last\" >> '" + work + "/openroad.txt'\n"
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

std::string join(const std::vector<std::string>& lines) {
  std::string text;
  for (const std::string& line : lines) text += (text.empty() ? "" : "\n  ") + line;
  return text;
}

// Scripts that the stand-in openroad was started on, by file name
std::vector<std::string> openroadCalls(const std::string& work) {
  std::vector<std::string> scripts;
  for (const std::string& line : textLines(readText(work + "/openroad.txt"))) scripts.push_back(baseName(line));
  return scripts;
}

// Lines of a log that the guard writes, every one starting with Guard
std::vector<std::string> guardLines(const std::string& log) {
  std::vector<std::string> lines;
  for (const std::string& line : textLines(log))
    if (line.rfind("Guard", 0) == 0) lines.push_back(line);
  return lines;
}

// dont_touch flags and pins of a saved block, read by the bench, with its
// count of held shapes last
std::vector<std::string> blockFacts(const std::string& work, const std::string& database) {
  const std::string bench = tools().unitDir + "/tcl/route_bench.tcl";
  ToolRun listed = run({tools().openroad, "-no_init", "-no_splash", "-exit", bench}, work, 300,
                       {{"PK_VARIANT", "pair_beside"},
                        {"PK_BENCH_STEP", "flags"},
                        {"PK_BENCH_DB", database},
                        {"PK_BENCH_DIR", work}});
  std::vector<std::string> facts;
  for (const std::string& line : textLines(listed.out))
    if (line.rfind("PK ", 0) == 0) facts.push_back(line.substr(3));
  if (listed.code != 0 || facts.empty() || facts.back().rfind("obstructions ", 0) != 0)
    ADD_FAILURE() << "the bench could not read " << database << "\n" << listed.describe();
  return facts;
}

// Metal fill of a saved block, read by the bench: the fill count of each layer
// and every fill box nearer to a net shape of its layer than the filler space
struct FillFacts {
  std::map<std::string, int> counts;
  std::vector<std::string> near;
};

FillFacts fillFacts(const std::string& work, const std::string& database) {
  const std::string bench = tools().unitDir + "/tcl/route_bench.tcl";
  ToolRun listed = run({tools().openroad, "-no_init", "-no_splash", "-exit", bench}, work, 300,
                       {{"PK_VARIANT", "metal_fill"},
                        {"PK_BENCH_STEP", "fill"},
                        {"PK_BENCH_DB", database},
                        {"PK_BENCH_DIR", work}});
  FillFacts facts;
  std::smatch match;
  bool finished = false;
  for (const std::string& line : textLines(listed.out)) {
    if (std::regex_match(line, match, std::regex("PK fills (\\S+) ([0-9]+)")))
      facts.counts[match[1]] = std::stoi(match[2]);
    else if (line.rfind("PK fill near net: ", 0) == 0)
      facts.near.push_back(line.substr(18));
    else if (std::regex_match(line, match, std::regex("PK fill near net shapes: ([0-9]+)")))
      finished = std::stoul(match[1].str()) == facts.near.size();
  }
  if (listed.code != 0 || !finished)
    ADD_FAILURE() << "the bench could not check the fill of " << database << "\n" << listed.describe();
  return facts;
}

// The FILLS count that a DEF file declares, or -1 without the section
int defFillCount(const std::string& def) {
  std::smatch match;
  const std::string text = readText(def);
  if (!std::regex_search(text, match, std::regex("\nFILLS ([0-9]+) ;"))) return -1;
  return std::stoi(match[1]);
}

int total(const std::map<std::string, int>& counts) {
  int sum = 0;
  for (const auto& [layer, count] : counts) sum += count;
  return sum;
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

// ROUTING WITHOUT THE GUARD
// Reroute (routing without the guard): the detailed route lays n1 on
// guard_net's next track (4.80 um beside it, none in the start), and the next
// route lays it back on track 12. Guarded, the first check makes guard round 1,
// which hands over to a second session, and the pair is cleared there. This
// shows that the bench gives the guard a round to make.
TEST(Route, PairBesideGuardedNetMakesGuardRound) {
  PK_REQUIRE(missingDriver());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingKit());
  const std::string work = freshDir(testName());
  PK_REQUIRE(prepareRoute(work, "pair_beside", kGuardNet));
  ToolRun result = routeCase(work);
  EXPECT_EQ(0, result.code) << result.describe();

  const std::string out = work + "/route";
  const std::string log = readText(out + "/route.log");
  EXPECT_TRUE(contains(log, "Guard round 1 after detailed route: 1 stretch(es) held, n1 routed again\n")) << log;
  EXPECT_TRUE(contains(log, "Guard after detailed route: no pair beyond its start run after 1 round(s)\n")) << log;
  const std::vector<std::string> calls = openroadCalls(work);
  EXPECT_EQ(2, std::count(calls.begin(), calls.end(), "route.tcl")) << readText(work + "/openroad.txt");
  EXPECT_TRUE(hasResults(out)) << listDir(out).size();
}

// Reroute (routing without the guard): the same case with -no_guard. The one
// detailed route keeps n1 beside guard_net, no pair is measured, nothing is
// extracted or held, and the route ends with code 0 in one session. route.log
// has the guard's off line, ahead of the global route, and no other guard line.
TEST(Route, NoGuardRoutesInOneSession) {
  PK_REQUIRE(missingDriver());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingKit());
  const std::string work = freshDir(testName());
  PK_REQUIRE(prepareRoute(work, "pair_beside", kGuardNet));
  ToolRun result = routeCase(work, {"-no_guard"});
  EXPECT_EQ(0, result.code) << result.describe();

  const std::string out = work + "/route";
  const std::string log = readText(out + "/route.log");
  EXPECT_EQ(std::vector<std::string>{"Guard: off (-no_guard)"}, guardLines(log)) << log;
  const size_t off = log.find("Guard: off (-no_guard)\n");
  const size_t global = log.find("PK global_route");
  ASSERT_NE(std::string::npos, global) << log;
  EXPECT_LT(off, global) << "the off line does not stand where the guard's first lines would\n" << log;
  EXPECT_TRUE(contains(log, "PK detailed route 0: 0 violation(s), 0 obstruction(s)\n")) << log;
  EXPECT_FALSE(contains(log, "PK detailed route 1")) << log;
  EXPECT_EQ(std::vector<std::string>{"route.tcl"}, openroadCalls(work))
      << "more than one session, or an extraction\n" << readText(work + "/openroad.txt");

  EXPECT_FALSE(exists(out + "/error.txt")) << readText(out + "/error.txt");
  EXPECT_EQ((std::vector<std::string>{"route.log", "routed.def", "routed.gds", "routed.odb", "routed.v"}), listDir(out));
  const std::vector<std::string> facts = blockFacts(work, out + "/routed.odb");
  ASSERT_FALSE(facts.empty());
  EXPECT_EQ("obstructions 0", facts.back());
}

// Reroute (routing without the guard, limits): with -no_guard, antennas are
// repaired as with the guard. Round 1 takes the violations from 2 to 1 and round
// 2 from 1 to 0, each route keeps n1 beside guard_net, and all of it runs in one
// session with code 0.
TEST(Route, NoGuardRepairsAntennasInOneSession) {
  PK_REQUIRE(missingDriver());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingKit());
  const std::string work = freshDir(testName());
  PK_REQUIRE(prepareRoute(work, "pair_beside_antennas_reduced", kGuardNet));
  ToolRun result = routeCase(work, {"-no_guard"});
  EXPECT_EQ(0, result.code) << result.describe();

  const std::string out = work + "/route";
  const std::string log = readText(out + "/route.log");
  EXPECT_EQ(std::vector<std::string>{"Guard: off (-no_guard)"}, guardLines(log)) << log;
  EXPECT_EQ(1u, occurrences(log, antennaLine(1, 2, 1))) << log;
  EXPECT_EQ(1u, occurrences(log, antennaLine(2, 1, 0))) << log;
  EXPECT_EQ(2u, occurrences(log, std::regex("Antenna round [0-9]+: "))) << log;
  EXPECT_EQ(3u, occurrences(log, std::regex("PK detailed route [0-9]+: 0 violation\\(s\\), 0 obstruction\\(s\\)\n")))
      << log;
  EXPECT_EQ(std::vector<std::string>{"route.tcl"}, openroadCalls(work)) << readText(work + "/openroad.txt");
  EXPECT_FALSE(exists(out + "/error.txt")) << readText(out + "/error.txt");
  EXPECT_TRUE(hasResults(out)) << listDir(out).size();
}

// Reroute (routing without the guard, limits): an antenna round that leaves the
// 2 violations it found stops route with code 1, never 3, and keeps route.log
// beside error.txt.
TEST(Route, NoGuardAntennaRoundNotReducedGivesCode1) {
  PK_REQUIRE(missingDriver());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingKit());
  const std::string work = freshDir(testName());
  PK_REQUIRE(prepareRoute(work, "pair_beside_antennas_not_reduced", kGuardNet));
  ToolRun result = routeCase(work, {"-no_guard"});
  EXPECT_EQ(1, result.code) << result.describe();

  const std::string out = work + "/route";
  const std::string log = readText(out + "/route.log");
  EXPECT_EQ(std::vector<std::string>{"Guard: off (-no_guard)"}, guardLines(log)) << log;
  EXPECT_EQ(1u, occurrences(log, antennaLine(1, 2, 2))) << log;
  EXPECT_FALSE(contains(log, "PK repair_antennas 2")) << log;
  EXPECT_EQ(std::vector<std::string>{"route.tcl"}, openroadCalls(work)) << readText(work + "/openroad.txt");
  EXPECT_TRUE(contains(readText(out + "/error.txt"), "antenna round 1")) << readText(out + "/error.txt");
  EXPECT_EQ((std::vector<std::string>{"error.txt", "route.log"}), listDir(out));
}

// Reroute (routing without the guard, check and rounds): the first detailed
// route stops with DRT-1231 on q_reg/CLK, so clk_l, guarded in the export, loses
// its wire and is routed again. Guarded, this gives code 3
// (Route.LostWireIsNamedFirst). With -no_guard the route ends with code 0 in one
// session and logs no lost wire.
TEST(Route, NoGuardLostWireGivesCode0) {
  PK_REQUIRE(missingDriver());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingKit());
  const std::string work = freshDir(testName());
  PK_REQUIRE(prepareRoute(work, "wire_lost", kClockLeaf));
  ToolRun result = routeCase(work, {"-no_guard"});
  EXPECT_EQ(0, result.code) << result.describe();

  const std::string out = work + "/route";
  const std::string log = readText(out + "/route.log");
  EXPECT_EQ(std::vector<std::string>{"Guard: off (-no_guard)"}, guardLines(log)) << log;
  EXPECT_TRUE(contains(log, "PK detailed route 1: 0 violation(s), 0 obstruction(s)\n"))
      << "the route was not run again after DRT-1231\n" << log;
  EXPECT_FALSE(contains(log, "lost their wire")) << log;
  EXPECT_EQ(std::vector<std::string>{"route.tcl"}, openroadCalls(work)) << readText(work + "/openroad.txt");
  EXPECT_FALSE(exists(out + "/error.txt")) << readText(out + "/error.txt");
  EXPECT_TRUE(hasResults(out)) << listDir(out).size();
}

// Reroute (routing without the guard, export errors): the export is still
// checked with -no_guard. Without timing_func_slow.tsv the driver stops with
// code 2 before any session starts, and only error.txt is written.
TEST(Route, NoGuardExportWithoutTimingTableGivesCode2) {
  PK_REQUIRE(missingDriver());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingKit());
  const std::string work = freshDir(testName());
  PK_REQUIRE(prepareRoute(work, "pair_beside", kGuardNet));
  fs::remove(work + "/export/timing_func_slow.tsv");
  const std::string before = sha256(work + "/applied.odb");
  ToolRun result = routeCase(work, {"-no_guard"});
  EXPECT_EQ(2, result.code) << result.describe();

  const std::string out = work + "/route";
  EXPECT_TRUE(contains(readText(out + "/error.txt"), "timing_func_slow.tsv")) << readText(out + "/error.txt");
  EXPECT_EQ(std::vector<std::string>{"error.txt"}, listDir(out));
  EXPECT_FALSE(exists(work + "/openroad.txt")) << "a session was started\n" << readText(work + "/openroad.txt");
  EXPECT_EQ(before, sha256(work + "/applied.odb"));
}

// Reroute (routing without the guard, export errors): an export of another top
// stops the route session with code 2 before anything is routed, with -no_guard
// as without it.
TEST(Route, NoGuardExportOfOtherTopGivesCode2) {
  PK_REQUIRE(missingDriver());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingKit());
  const std::string work = freshDir(testName());
  PK_REQUIRE(prepareRoute(work, "pair_beside", kGuardNet));
  writeText(work + "/export/design.tsv", "key\tvalue\ntop\tother\n");
  const std::string before = sha256(work + "/applied.odb");
  ToolRun result = routeCase(work, {"-no_guard"});
  EXPECT_EQ(2, result.code) << result.describe();

  const std::string out = work + "/route";
  EXPECT_TRUE(contains(readText(out + "/error.txt"), "design.tsv")) << readText(out + "/error.txt");
  EXPECT_FALSE(hasResults(out)) << listDir(out).size();
  EXPECT_FALSE(exists(work + "/routes.txt")) << "the stand-in router was called";
  EXPECT_EQ(before, sha256(work + "/applied.odb"));
}

// Reroute (routing without the guard, export errors): a slack that is not a
// number stops the route session with code 2, naming the table and its line.
TEST(Route, NoGuardUnparsableSlackGivesCode2) {
  PK_REQUIRE(missingDriver());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingKit());
  const std::string work = freshDir(testName());
  PK_REQUIRE(prepareRoute(work, "pair_beside", kGuardNet));
  writeText(work + "/export/timing_func_slow.tsv",
            "pin\tgroup\trf\tminmax\tarrival\tslew\trequired\tslack\n"
            "u_free/A\tclk\trise\tmax\t1.0000\t0.1000\t0.9900\tslow\n");
  ToolRun result = routeCase(work, {"-no_guard"});
  EXPECT_EQ(2, result.code) << result.describe();

  const std::string out = work + "/route";
  const std::string error = readText(out + "/error.txt");
  EXPECT_TRUE(namesFileAndLine(error, "timing_func_slow.tsv", 2)) << error;
  EXPECT_FALSE(hasResults(out)) << listDir(out).size();
  EXPECT_FALSE(exists(work + "/routes.txt")) << "the stand-in router was called";
}

// Commands: an option that route does not know still gives code 2 before any
// session, and error.txt names it.
TEST(Route, UnknownOptionGivesCode2) {
  PK_REQUIRE(missingDriver());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingKit());
  const std::string work = freshDir(testName());
  PK_REQUIRE(prepareRoute(work, "pair_beside", kGuardNet));
  ToolRun result = routeCase(work, {"-no_guards"});
  EXPECT_EQ(2, result.code) << result.describe();

  const std::string out = work + "/route";
  EXPECT_TRUE(contains(readText(out + "/error.txt"), "-no_guards")) << readText(out + "/error.txt");
  EXPECT_EQ(std::vector<std::string>{"error.txt"}, listDir(out));
  EXPECT_FALSE(exists(work + "/openroad.txt")) << "a session was started\n" << readText(work + "/openroad.txt");
}

// DONT_TOUCH CELLS IN THE INCREMENTAL GLOBAL ROUTE
// Reroute, Spares (used spare): spare_and_0 is used as a gate of n1 and tie_hi,
// so its inputs leave tie_lo (dont_touch) and one joins tie_hi. The touched nets
// are n1, tie_hi and tie_lo, and the unused spare spare_ff_0 (dont_touch) holds
// the first pin of both tie nets (D and RESET_B). Route takes these pins off
// their nets around the incremental global route and must connect both again
// before spare_ff_0 is dont_touch once more, or OpenDB refuses the second pin
// (ODB-0369). The route ends with code 0, and routed.odb has every pin on its
// applied net and every dont_touch flag of the applied block.
TEST(Route, DontTouchCellHoldingFirstPinsOfTwoTouchedNets) {
  PK_REQUIRE(missingDriver());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingKit());
  const std::string work = freshDir(testName());
  PK_REQUIRE(prepareRoute(work, "dont_touch_first_pins", kGuardNet,
                          "pk::begin tiny\n"
                          "pk::use_spare spare_and_0\n"
                          "pk::disconnect spare_and_0 A\n"
                          "pk::disconnect spare_and_0 B\n"
                          "pk::connect spare_and_0 A n1\n"
                          "pk::connect spare_and_0 B tie_hi\n"
                          "pk::end\n"));
  const std::string prepared = readText(work + "/prepare.log");
  ASSERT_TRUE(contains(prepared, "PK first pin of tie_lo: spare_ff_0/D\n")) << prepared;
  ASSERT_TRUE(contains(prepared, "PK first pin of tie_hi: spare_ff_0/RESET_B\n")) << prepared;
  const std::vector<std::string> applied = blockFacts(work, work + "/applied.odb");
  for (const std::string fact : {"inst spare_ff_0 dont_touch 1", "inst spare_and_0 dont_touch 0",
                                  "net tie_lo dont_touch 1", "net tie_hi dont_touch 0", "pin spare_and_0/A n1",
                                  "pin spare_and_0/B tie_hi"})
    ASSERT_NE(applied.end(), std::find(applied.begin(), applied.end(), fact)) << "the applied block lacks " << fact;

  ToolRun result = routeCase(work);
  EXPECT_EQ(0, result.code) << result.describe();
  const std::string out = work + "/route";
  const std::string log = readText(out + "/route.log");
  EXPECT_FALSE(contains(log, "ODB-0369")) << log;
  ASSERT_TRUE(exists(out + "/routed.odb")) << listDir(out).size();

  const std::vector<std::string> routed = blockFacts(work, out + "/routed.odb");
  const std::set<std::string> before(applied.begin(), applied.end());
  const std::set<std::string> after(routed.begin(), routed.end());
  std::vector<std::string> lost;
  std::vector<std::string> gained;
  std::set_difference(before.begin(), before.end(), after.begin(), after.end(), std::back_inserter(lost));
  std::set_difference(after.begin(), after.end(), before.begin(), before.end(), std::back_inserter(gained));
  EXPECT_TRUE(lost.empty() && gained.empty()) << "applied only:\n  " << join(lost) << "\nrouted only:\n  " << join(gained);
}

// METAL FILL
// The start of metal_fill carries the platform's density fill on Metal1 to
// TopMetal2, laid around the start wires. The stand-in router lays n1 on Metal3
// track 33 (y 14.28 um, x 12.00 to 16.80 um), across a Metal3 fill box of the
// start, which the prepare step shows by checking that route against the
// start's fill. Route names the rules in the setup (block(fill_rules)).
namespace {

const std::string kFillRulesKey = "fill_rules";

std::string putBackLine(int routed, int start) {
  return "Metal fill: " + std::to_string(routed) + " shape(s) put back with " + fillRules() + ", " +
         std::to_string(start) + " in the start\n";
}

void addFillRules(const std::string& work, const std::string& rules = fillRules()) {
  writeText(work + "/setup.tcl", readText(work + "/setup.tcl") + "set block(" + kFillRulesKey + ") " + rules + "\n");
}

}  // namespace

// Reroute: every detailed route sees a block without fill, and the result has
// fill again on every layer that had it in the start, none of it nearer to a
// wire or via of a net than the kit's filler space (0.42 um on Metal1 to
// Metal5, 3.00 um on TopMetal1 and TopMetal2). routed.def carries the same
// fill.
TEST(Route, MetalFillTakenOutAndPutBack) {
  PK_REQUIRE(missingDriver());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingKit());
  const std::string work = freshDir(testName());
  PK_REQUIRE(prepareRoute(work, "metal_fill", kGuardNet));
  const std::string prepared = readText(work + "/prepare.log");
  std::smatch match;
  ASSERT_TRUE(std::regex_search(prepared, match, std::regex("PK fill near the first route: ([0-9]+)\n"))) << prepared;
  ASSERT_LT(0, std::stoi(match[1])) << "the stand-in route crosses no fill of the start\n" << prepared;
  const FillFacts start = fillFacts(work, work + "/applied.odb");
  ASSERT_FALSE(start.counts.empty()) << "the applied block has no fill";
  ASSERT_TRUE(start.near.empty()) << "the start's fill is too near its wires:\n  " << join(start.near);

  addFillRules(work);
  ToolRun result = routeCase(work);
  EXPECT_EQ(0, result.code) << result.describe();

  const std::string out = work + "/route";
  const std::string log = readText(out + "/route.log");
  const std::string removed = "Metal fill: " + std::to_string(total(start.counts)) + " shape(s) removed\n";
  EXPECT_EQ(1u, occurrences(log, std::regex("Metal fill: [0-9]+ shape\\(s\\) removed"))) << log;
  EXPECT_TRUE(contains(log, removed)) << log;
  const size_t guard = log.find("Guard: ");
  ASSERT_NE(std::string::npos, guard) << log;
  EXPECT_LT(log.find(removed), guard) << "the fill was removed after the guard's start figures\n" << log;
  EXPECT_EQ(1u, occurrences(log, std::regex("PK fill seen by detailed route [0-9]+: "))) << log;
  EXPECT_TRUE(contains(log, "PK fill seen by detailed route 0: 0\n")) << "the router saw the start's fill\n" << log;
  EXPECT_FALSE(exists(out + "/error.txt")) << readText(out + "/error.txt");
  ASSERT_TRUE(exists(out + "/routed.odb")) << listDir(out).size();

  const FillFacts routed = fillFacts(work, out + "/routed.odb");
  for (const auto& [layer, count] : start.counts)
    EXPECT_LT(0, routed.counts.count(layer) ? routed.counts.at(layer) : 0) << layer << " has no fill after route";
  EXPECT_TRUE(routed.near.empty()) << "fill too near net shapes:\n  " << join(routed.near);
  EXPECT_EQ(total(routed.counts), defFillCount(out + "/routed.def")) << "routed.def and routed.odb differ in fill";
  EXPECT_EQ(1u, occurrences(log, std::regex("Metal fill: [0-9]+ shape\\(s\\) put back"))) << log;
  EXPECT_TRUE(contains(log, putBackLine(total(routed.counts), total(start.counts)))) << log;
}

// Reroute: the same fill with a guard round between two routes. The first
// route lays n1 beside guard_net (Route.PairBesideGuardedNetMakesGuardRound),
// and the second, in the next session, across the start's fill. Neither route
// sees fill, and the fill is put back once, on the result.
TEST(Route, MetalFillStaysOutAcrossGuardRound) {
  PK_REQUIRE(missingDriver());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingKit());
  const std::string work = freshDir(testName());
  PK_REQUIRE(prepareRoute(work, "metal_fill_guard_round", kGuardNet));
  const FillFacts start = fillFacts(work, work + "/applied.odb");
  ASSERT_FALSE(start.counts.empty()) << "the applied block has no fill";

  addFillRules(work);
  ToolRun result = routeCase(work);
  EXPECT_EQ(0, result.code) << result.describe();

  const std::string out = work + "/route";
  const std::string log = readText(out + "/route.log");
  EXPECT_TRUE(contains(log, "Guard round 1 after detailed route: 1 stretch(es) held, n1 routed again\n")) << log;
  EXPECT_TRUE(contains(log, "PK fill seen by detailed route 0: 0\n")) << log;
  EXPECT_TRUE(contains(log, "PK fill seen by detailed route 1: 0\n")) << log;
  const std::vector<std::string> calls = openroadCalls(work);
  EXPECT_EQ(2, std::count(calls.begin(), calls.end(), "route.tcl")) << readText(work + "/openroad.txt");
  EXPECT_EQ(1u, occurrences(log, std::regex("Metal fill: [0-9]+ shape\\(s\\) removed"))) << log;
  ASSERT_TRUE(exists(out + "/routed.odb")) << listDir(out).size();

  const FillFacts routed = fillFacts(work, out + "/routed.odb");
  for (const auto& [layer, count] : start.counts)
    EXPECT_LT(0, routed.counts.count(layer) ? routed.counts.at(layer) : 0) << layer << " has no fill after route";
  EXPECT_TRUE(routed.near.empty()) << "fill too near net shapes:\n  " << join(routed.near);
  EXPECT_EQ(1u, occurrences(log, std::regex("Metal fill: [0-9]+ shape\\(s\\) put back"))) << log;
  const size_t putBack = log.find(putBackLine(total(routed.counts), total(start.counts)));
  ASSERT_NE(std::string::npos, putBack) << "the second session lost the start's count\n" << log;
  EXPECT_LT(log.find("PK detailed route 1: "), putBack) << "the fill was put back before the last route\n" << log;
}

// Reroute, Bad input: a block with metal fill and a setup that names no fill
// rules is refused with code 2 in the first session, before the fill is taken
// out or the guard starts. error.txt names the key, and route.log, kept beside
// it as after any failed route, shows no global or detailed route. The applied
// and start databases are unchanged.
TEST(Route, MetalFillWithoutRulesGivesCode2) {
  PK_REQUIRE(missingDriver());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingKit());
  const std::string work = freshDir(testName());
  PK_REQUIRE(prepareRoute(work, "metal_fill", kGuardNet));
  const std::string applied = sha256(work + "/applied.odb");
  const std::string start = sha256(work + "/start.odb");
  ToolRun result = routeCase(work);
  EXPECT_EQ(2, result.code) << result.describe();

  const std::string out = work + "/route";
  const std::string error = readText(out + "/error.txt");
  EXPECT_TRUE(contains(error, kFillRulesKey)) << error;
  EXPECT_EQ((std::vector<std::string>{"error.txt", "route.log"}), listDir(out));
  const std::string log = readText(out + "/route.log");
  EXPECT_FALSE(contains(log, "Metal fill: ")) << log;
  EXPECT_TRUE(guardLines(log).empty()) << log;
  EXPECT_FALSE(contains(log, "PK global_route")) << log;
  EXPECT_FALSE(exists(work + "/routes.txt")) << "the stand-in router was called";
  EXPECT_EQ(applied, sha256(work + "/applied.odb"));
  EXPECT_EQ(start, sha256(work + "/start.odb"));
}

// Reroute, Metal-only option: a -metal_only change list puts back no fill
// cell, but the metal fill goes out and comes back as without it.
TEST(Route, MetalFillPutBackWithMetalOnly) {
  PK_REQUIRE(missingDriver());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingKit());
  const std::string work = freshDir(testName());
  PK_REQUIRE(prepareRoute(work, "metal_fill", kGuardNet, "pk::begin tiny -metal_only\npk::connect u_inv A n1\npk::end\n"));
  const FillFacts start = fillFacts(work, work + "/applied.odb");
  ASSERT_FALSE(start.counts.empty()) << "the applied block has no fill";
  addFillRules(work);
  ToolRun result = routeCase(work);
  EXPECT_EQ(0, result.code) << result.describe();

  const std::string out = work + "/route";
  const std::string log = readText(out + "/route.log");
  EXPECT_FALSE(contains(log, "Restored ")) << "fill cells were put back with -metal_only\n" << log;
  EXPECT_TRUE(contains(log, "PK fill seen by detailed route 0: 0\n")) << log;
  ASSERT_TRUE(exists(out + "/routed.odb")) << listDir(out).size();
  const FillFacts routed = fillFacts(work, out + "/routed.odb");
  for (const auto& [layer, count] : start.counts)
    EXPECT_LT(0, routed.counts.count(layer) ? routed.counts.at(layer) : 0) << layer << " has no fill after route";
  EXPECT_TRUE(routed.near.empty()) << "fill too near net shapes:\n  " << join(routed.near);
  EXPECT_TRUE(contains(log, putBackLine(total(routed.counts), total(start.counts)))) << log;
}

// Reroute: fill_rules given for a start without metal fill is not used. The
// route of pair_beside ends with code 0 as without the key, with no fill in
// routed.odb and no metal fill line in route.log.
TEST(Route, FillRulesWithoutMetalFillUnused) {
  PK_REQUIRE(missingDriver());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingKit());
  const std::string work = freshDir(testName());
  PK_REQUIRE(prepareRoute(work, "pair_beside", kGuardNet));
  addFillRules(work);
  ToolRun result = routeCase(work);
  EXPECT_EQ(0, result.code) << result.describe();

  const std::string out = work + "/route";
  const std::string log = readText(out + "/route.log");
  EXPECT_FALSE(contains(log, "Metal fill: ")) << log;
  ASSERT_TRUE(exists(out + "/routed.odb")) << listDir(out).size();
  const FillFacts routed = fillFacts(work, out + "/routed.odb");
  EXPECT_TRUE(routed.counts.empty()) << total(routed.counts) << " fill shape(s) laid";
}

// Reroute: rules that fill no layer make density_fill lay nothing where the
// start had fill, and route stops with code 1 after routing. It writes no
// result and keeps route.log beside error.txt.
TEST(Route, MetalFillRulesLayingNothingGivesCode1) {
  PK_REQUIRE(missingDriver());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingKit());
  const std::string work = freshDir(testName());
  PK_REQUIRE(prepareRoute(work, "metal_fill", kGuardNet));
  writeText(work + "/no_layers.json", "{\n  \"layers\": {},\n  \"outline\": {\"layer\": 39, \"datatype\": 4}\n}\n");
  addFillRules(work, work + "/no_layers.json");
  const std::string applied = sha256(work + "/applied.odb");
  ToolRun result = routeCase(work);
  EXPECT_EQ(1, result.code) << result.describe();

  const std::string out = work + "/route";
  const std::string log = readText(out + "/route.log");
  EXPECT_TRUE(contains(log, "PK detailed route 0: ")) << log;
  EXPECT_TRUE(contains(readText(out + "/error.txt"), "density_fill")) << readText(out + "/error.txt");
  EXPECT_EQ((std::vector<std::string>{"error.txt", "route.log"}), listDir(out));
  EXPECT_EQ(applied, sha256(work + "/applied.odb"));
}
