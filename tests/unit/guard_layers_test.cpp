#include <algorithm>
#include <cstdio>
#include <filesystem>
#include <regex>
#include <sstream>

#include "checks.h"

namespace fs = std::filesystem;
using namespace pk;

namespace {

std::string platformRules() { return tools().flowHome + "/platforms/ihp-sg13g2/rcx_patterns.rules"; }

std::string missingRules() {
  if (!exists(platformRules())) return "the platform has no " + platformRules();
  return "";
}

// Runs one session of guard_layers_bench.tcl in the work folder. A resumed
// session goes on from what the last one handed over.
ToolRun layersSession(const std::string& work, const std::string& variant, int session,
                      const std::string& rules = platformRules(),
                      const std::map<std::string, std::string>& extra = {}) {
  std::map<std::string, std::string> environment{{"PK_TECH_LEF", techLef()},
                                                 {"PK_CELL_LEF", cellLef()},
                                                 {"PK_LIB", liberty("slow")},
                                                 {"PK_VERILOG", caseDir("changelist") + "/tiny.v"},
                                                 {"PK_TOP", "tiny"},
                                                 {"PK_TCL_DIR", tools().tclDir},
                                                 {"PK_RULES", rules},
                                                 {"PK_VARIANT", variant}};
  if (session > 1) environment["PK_RESUME"] = "1";
  environment.insert(extra.begin(), extra.end());
  ToolRun result = run({tools().openroad, "-no_init", "-no_splash", "-exit",
                        tools().unitDir + "/tcl/guard_layers_bench.tcl"},
                       work, 300, environment);
  writeText(work + "/openroad." + std::to_string(session) + ".log", result.out + result.err);
  return result;
}

ToolRun layersBench(const std::string& variant) { return layersSession(freshDir(testName()), variant, 1); }

// The boxes the bench printed after its label, one line, comma-separated
std::vector<std::string> printedBoxes(const std::string& out, const std::string& label) {
  std::vector<std::string> boxes;
  const size_t at = out.find(label);
  if (at == std::string::npos) return boxes;
  const size_t end = out.find('\n', at);
  std::stringstream line(out.substr(at + label.size(), end - at - label.size()));
  for (std::string box; std::getline(line, box, ',');)
    if (!box.empty()) boxes.push_back(box);
  std::sort(boxes.begin(), boxes.end());
  return boxes;
}

struct Gain {
  bool found = false;
  double start = 0;
  double routed = 0;
  std::vector<std::string> named;
};

// The first gain line of a guarded net after the given stage, with its
// named nets sorted
Gain gainLine(const std::string& out, const std::string& net, const std::string& after) {
  Gain gain;
  const std::regex pattern("Guard: " + net + " ([0-9]+\\.[0-9]{4}) fF in the start, ([0-9]+\\.[0-9]{4}) fF routed after " +
                           after + ", named: ([^\n]*)\n");
  std::smatch match;
  if (!std::regex_search(out, match, pattern)) return gain;
  gain.found = true;
  gain.start = std::stod(match[1]);
  gain.routed = std::stod(match[2]);
  const std::string names = match[3];
  for (size_t from = 0; from <= names.size();) {
    size_t comma = names.find(", ", from);
    if (comma == std::string::npos) comma = names.size();
    gain.named.push_back(names.substr(from, comma - from));
    from = comma + 2;
  }
  std::sort(gain.named.begin(), gain.named.end());
  return gain;
}

// Total capacitance in fF of one net of a SPEF file, read from its D_NET line
// in the file's C_UNIT. Negative when the net or the unit is not found.
double spefTotal(const std::string& path, const std::string& net) {
  std::stringstream text(readText(path));
  double unit = -1;
  std::string key = "*" + net;
  for (std::string line; std::getline(text, line);) {
    std::stringstream fields(line);
    std::string first, second, third;
    fields >> first >> second >> third;
    if (first == "*C_UNIT") {
      if (third == "PF") unit = 1000 * std::stod(second);
      if (third == "FF") unit = std::stod(second);
    } else if (second == net && first.size() > 1 && first[0] == '*' && std::isdigit(first[1])) {
      key = first;
    } else if (first == "*D_NET" && second == key && unit > 0) {
      return std::stod(third) * unit;
    }
  }
  return -1;
}

// Extracts a database the bench saved, outside the route step, and returns
// what extract_spef.tcl printed
ToolRun extractSpef(const std::string& work, const std::string& database, const std::string& spef) {
  ToolRun result = run({tools().openroad, "-no_init", "-no_splash", "-exit", tools().unitDir + "/tcl/extract_spef.tcl"},
                       work, 300, {{"PK_DB", work + "/" + database}, {"PK_RULES", platformRules()},
                                   {"PK_SPEF", work + "/" + spef}});
  writeText(work + "/" + spef + ".log", result.out + result.err);
  return result;
}

// The lines that follow the first line equal to heading, sorted, as many as asked
std::vector<std::string> linesAfter(const std::string& out, const std::string& heading, size_t count) {
  std::vector<std::string> lines;
  const size_t at = out.find(heading + "\n");
  if (at == std::string::npos) return lines;
  std::stringstream text(out.substr(at + heading.size() + 1));
  for (std::string line; lines.size() < count && std::getline(text, line);) lines.push_back(line);
  std::sort(lines.begin(), lines.end());
  return lines;
}

// The end line of a gain, as route names it when it ends with code 3
std::string gainEntry(const std::string& net, const Gain& gain, const std::string& names) {
  char figures[96];
  std::snprintf(figures, sizeof figures, "  %s %.4f fF in the start, %.4f fF routed, named: ", net.c_str(), gain.start,
                gain.routed);
  return figures + names;
}

// Runs sessions of a variant until one ends with a code other than 10, at most
// the given number, and returns every session's run
std::vector<ToolRun> routeSessions(const std::string& work, const std::string& variant, int most) {
  std::vector<ToolRun> sessions;
  for (int session = 1; session <= most; ++session) {
    sessions.push_back(layersSession(work, variant, session));
    if (sessions.back().code != 10) break;
  }
  return sessions;
}

// A box on the Metal2 track k, x 0.48 (k + 1) um, across clk_l from y 8.62 to 9.02 um
std::string metal2Piece(int track) {
  const int x = 480 * (track + 1);
  return "Metal2 " + std::to_string(x - 100) + " 8620 " + std::to_string(x + 100) + " 9020";
}

}  // namespace

// BENCH GEOMETRY
// The guarded net (clk_l, a clock net, or guard_net, which is not) lies on
// Metal3 track 20, y 8.82 um, from x 9.70 to 24.90 um. Metal3 tracks are 0.42 um
// apart, and Metal2 and Metal4 tracks lie at x 0.48 (k + 1) um, so Metal2 track
// 19 (9.60) misses the guarded wire, track 20 (10.08) is within one step of its
// left end, and track 50 (24.48) of its right end. Every layer's default wire
// width is 0.20 um and the Metal2 minimum spacing 0.21 um. The capacitance is
// extracted with the platform's rcx_patterns.rules.

// CROSSINGS BY LAYER
// Reroute (runs and crossings): n1 starts with two Metal2 segments through one
// point on track 24 (one crossing), a Metal2 segment that ends on the guarded
// centre line on track 28 (one), a Metal2 segment on track 18 that passes
// beyond the guarded wire's end, and one on track 34 that stops 0.01 um short of
// it (none). On Metal4 it crosses on track 24, starts on the centre line on
// track 30, and crosses at x 24.90, the guarded wire's own end point, which
// makes three.
// The start thus has five crossings. Routed, n1 keeps only track 24 on Metal2
// and adds Metal4 track 40, and a 1.92 um piece on the next track makes the pair
// exceed, so the pair is named with both layers, Metal2 before Metal4.
TEST(Guard, CrossingsCountedByLayer) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingRules());
  ToolRun result = layersBench("counted");
  ASSERT_EQ(0, result.code) << result.describe();
  EXPECT_TRUE(contains(result.out, "Guard: 5 crossing(s) of a guarded net by another net in the start\n")) << result.out;
  EXPECT_TRUE(contains(result.out,
                       "Guard: clk_l beside n1: 0.00 um in the start, 1.92 um routed, crossed on Metal2 1 time(s) "
                       "against 2, crossed on Metal4 4 time(s) against 3, found after detailed route\n"))
      << result.out;

  // Rerouted with Metal2 track 24 alone
  EXPECT_TRUE(contains(result.out,
                       "Guard: clk_l beside n1: 0.00 um in the start, 0.00 um routed, crossed on Metal2 1 time(s) "
                       "against 2, crossed on Metal4 0 time(s) against 3, cleared in round 1\n"))
      << result.out;
}

// PAIRS BEYOND THEIR START
// Reroute (runs and crossings): n1 runs 4.80 um two tracks away in the start and
// is routed 2.88 um on the next track. Its run is shorter, but its next-track
// run grows from 0.00 um, so the pair exceeds. The stretch is held from x 11.90
// to 14.98 and y 9.14 to 9.34.
TEST(Guard, ShorterRunOnNextTrackExceeds) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingRules());
  ToolRun result = layersBench("closer");
  ASSERT_EQ(0, result.code) << result.describe();
  EXPECT_TRUE(contains(result.out, "Guard: clk_l beside n1: 4.80 um in the start, 2.88 um routed, found after detailed route\n"))
      << result.out;
  EXPECT_EQ(std::vector<std::string>{"Metal3 11900 9140 14980 9340"}, printedBoxes(result.out, "PK holding "))
      << result.out;
  EXPECT_TRUE(contains(result.out, "Guard: clk_l beside n1: 4.80 um in the start, 4.80 um routed, cleared in round 1\n"))
      << result.out;
}

// Reroute (runs and crossings): n1 runs 1.92 um on the next track in the start and
// is routed 4.80 um two tracks away. Its next-track run falls to 0.00 um, but its
// run is longer, so the pair exceeds, and the stretch is held on track 22 from
// x 11.90 to 16.90 and y 9.56 to 9.76.
TEST(Guard, LongerRunFartherAwayExceeds) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingRules());
  ToolRun result = layersBench("longer");
  ASSERT_EQ(0, result.code) << result.describe();
  EXPECT_TRUE(contains(result.out, "Guard: clk_l beside n1: 1.92 um in the start, 4.80 um routed, found after detailed route\n"))
      << result.out;
  EXPECT_EQ(std::vector<std::string>{"Metal3 11900 9560 16900 9760"}, printedBoxes(result.out, "PK holding "))
      << result.out;
  EXPECT_TRUE(contains(result.out, "Guard: clk_l beside n1: 1.92 um in the start, 1.92 um routed, cleared in round 1\n"))
      << result.out;
}

// CAPACITANCE
// Reroute (capacitance): the start and routed figures of a gain are clk_l's total
// capacitance as OpenRCX gives it with the platform's rules and model 0, here
// read from the D_NET line of a SPEF that a separate session writes from the
// databases the bench saved. The SPEF is rounded to six figures, so 0.0002 fF
// is allowed beside the guard's rounding to 0.0001 fF.
TEST(Guard, GainFiguresAreExtractedCapacitance) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingRules());
  const std::string work = freshDir(testName());
  ToolRun result = layersSession(work, "named", 1);
  ASSERT_EQ(0, result.code) << result.describe();
  EXPECT_TRUE(contains(result.out, "Guard: start capacitance of 1 guarded net(s) extracted\n")) << result.out;
  const Gain gain = gainLine(result.out, "clk_l", "detailed route");
  ASSERT_TRUE(gain.found) << result.out;
  EXPECT_GT(gain.routed, gain.start) << result.out;

  for (const auto& [database, figure] : {std::pair<std::string, double>{"start.odb", gain.start},
                                         std::pair<std::string, double>{"routed.odb", gain.routed}}) {
    const std::string spef = database.substr(0, database.find('.')) + ".spef";
    ToolRun extraction = extractSpef(work, database, spef);
    ASSERT_EQ(0, extraction.code) << extraction.describe();
    const double total = spefTotal(work + "/" + spef, "clk_l");
    ASSERT_GT(total, 0) << "no D_NET of clk_l in " << spef;
    EXPECT_NEAR(total, figure, 0.0002) << database;
  }
}

// Reroute (capacitance): no database that the bench holds or saves after the
// guard's extractions carries parasitics. The same count on the database that
// extract_spef.tcl extracted in its own session must find them.
TEST(Guard, ExtractedParasiticsAreNotSaved) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingRules());
  const std::string work = freshDir(testName());
  ToolRun result = layersSession(work, "named", 1);
  ASSERT_EQ(0, result.code) << result.describe();
  ASSERT_TRUE(contains(result.out, "fF routed after detailed route")) << "no check extracted the block\n" << result.out;
  EXPECT_TRUE(contains(result.out, "PK parasitics after prepare 0 0 0\n")) << result.out;
  EXPECT_TRUE(contains(result.out, "PK parasitics after check 0 0 0\n")) << result.out;
  EXPECT_TRUE(contains(result.out, "PK parasitics in guard.odb 0 0 0\n")) << result.out;
  EXPECT_TRUE(contains(result.out, "PK parasitics in result.odb 0 0 0\n")) << result.out;

  // Count seen to work
  ToolRun extraction = extractSpef(work, "routed.odb", "routed.spef");
  ASSERT_EQ(0, extraction.code) << extraction.describe();
  std::smatch counts;
  ASSERT_TRUE(std::regex_search(extraction.out, counts, std::regex("PK parasitics ([0-9]+) ([0-9]+) ([0-9]+)\n")))
      << extraction.out;
  EXPECT_GT(std::stoi(counts[1]), 0) << extraction.out;
  EXPECT_GT(std::stoi(counts[2]), 0) << extraction.out;
  EXPECT_GT(std::stoi(counts[3]), 0) << extraction.out;
}

// Reroute (capacitance, nets that are held, log): n1 is routed on Metal3 midway
// between clk_l's next two tracks, 1.5 steps away, and on Metal4 along clk_l
// against Metal4's preferred direction. Neither is a run or a crossing, so the
// gain that the first wire gives clk_l names no net. Such a gain acts unheld: it
// makes no round, is not left to the router, and the result still has it, so
// route ends with code 3 naming it.
TEST(Guard, GainNamingNoNetIsLeft) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingRules());
  ToolRun result = layersBench("unnamed");
  EXPECT_EQ(3, result.code) << result.describe();
  const Gain gain = gainLine(result.out, "clk_l", "detailed route");
  ASSERT_TRUE(gain.found) << result.out;
  EXPECT_EQ(std::vector<std::string>{"none"}, gain.named) << result.out;
  EXPECT_FALSE(contains(result.out, "beside n1")) << result.out;
  EXPECT_TRUE(contains(result.out, "Guard after detailed route: 0 pair(s) and 1 gain(s) act unheld\n")) << result.out;
  EXPECT_FALSE(contains(result.out, "left to the router")) << result.out;
  EXPECT_FALSE(contains(result.out, "Guard round")) << result.out;
  EXPECT_FALSE(contains(result.out, "Guard given up")) << result.out;
  EXPECT_TRUE(contains(result.out, "PK unmet\n0 pair(s) and 1 gain(s) act unheld after detailed route:\n" +
                                       gainEntry("clk_l", gain, "none") + "\n"))
      << result.out;
}

// Reroute (check and rounds, log): n1 keeps its new 4.80 um on the next track
// through three rounds, and clk_l keeps its gain. The guard is given up with the
// pair and the gain that names the touched n1, each on a line of its own indented
// by two spaces, in either order, and the same lines end the route.
TEST(Guard, GivenUpNamesGainOfTouchedNet) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingRules());
  ToolRun result = layersBench("stubborn");
  EXPECT_EQ(3, result.code) << result.describe();
  const Gain gain = gainLine(result.out, "clk_l", "detailed route round 3");
  ASSERT_TRUE(gain.found) << result.out;
  EXPECT_EQ(std::vector<std::string>{"n1"}, gain.named) << result.out;
  EXPECT_FALSE(contains(result.out, "Guard round 4")) << result.out;

  char figures[96];
  std::snprintf(figures, sizeof figures, "  clk_l %.4f fF in the start, %.4f fF routed, named: n1", gain.start,
                gain.routed);
  std::vector<std::string> expected{"  clk_l beside n1: 0.00 um in the start, 4.80 um routed", figures};
  std::sort(expected.begin(), expected.end());
  for (const std::string& heading : {std::string("Guard given up: "), std::string("PK unmet\n")}) {
    const size_t at = result.out.find(heading);
    ASSERT_NE(std::string::npos, at) << heading << "\n" << result.out;
    std::stringstream text(result.out.substr(at));
    std::string line;
    std::getline(text, line);
    if (heading == "PK unmet\n") std::getline(text, line);
    std::vector<std::string> listed(2);
    std::getline(text, listed[0]);
    std::getline(text, listed[1]);
    std::sort(listed.begin(), listed.end());
    EXPECT_EQ(expected, listed) << heading << "\n" << result.out;
  }
}

// Reroute (capacitance): a rules file that OpenRCX can't use stops the guard
// before any wire is destroyed, with code 1.
TEST(Guard, BadRulesStopRoute) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  const std::string work = freshDir(testName());
  writeText(work + "/broken.rules", "Extraction Rules for OpenRCX\n\nLayerCount seven\n");
  ToolRun result = layersSession(work, "named", 1, work + "/broken.rules");
  EXPECT_EQ(1, result.code) << result.describe();
  EXPECT_TRUE(contains(result.out, "Error: ")) << result.out;
  EXPECT_FALSE(contains(result.out, "Guard: start capacitance")) << result.out;
  EXPECT_FALSE(contains(result.out, "PK parasitics")) << "the bench went on past the start figures\n" << result.out;
}

// Reroute (runs and crossings, nets that are held): guard_net is guarded too and
// moves from two tracks away onto clk_l's next track. Two guarded nets make no
// pair, so both gains name no net. Both act unheld, no round is made, and route
// ends with code 3 naming the two gains.
TEST(Guard, GuardedNetsMakeNoPair) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingRules());
  ToolRun result = layersBench("guarded_pair");
  EXPECT_EQ(3, result.code) << result.describe();
  EXPECT_TRUE(contains(result.out, "Guard: start capacitance of 2 guarded net(s) extracted\n")) << result.out;
  EXPECT_TRUE(contains(result.out, "Guard: 0 pair(s) of a guarded net and another net run side by side in the start\n"))
      << result.out;
  std::vector<std::string> expected;
  for (const char* net : {"clk_l", "guard_net"}) {
    const Gain gain = gainLine(result.out, net, "detailed route");
    ASSERT_TRUE(gain.found) << net << "\n" << result.out;
    EXPECT_EQ(std::vector<std::string>{"none"}, gain.named) << result.out;
    expected.push_back(gainEntry(net, gain, "none"));
  }
  std::sort(expected.begin(), expected.end());
  EXPECT_FALSE(contains(result.out, " beside ")) << result.out;
  EXPECT_TRUE(contains(result.out, "Guard after detailed route: 0 pair(s) and 2 gain(s) act unheld\n")) << result.out;
  EXPECT_FALSE(contains(result.out, "left to the router")) << result.out;
  EXPECT_FALSE(contains(result.out, "Guard round")) << result.out;
  EXPECT_EQ(expected, linesAfter(result.out, "0 pair(s) and 2 gain(s) act unheld after detailed route:", 2))
      << result.out;
}

// WHICH NETS A GAIN NAMES
// Reroute (capacitance): clk_l gains. n1 adds a Metal2 crossing and a 9.60 um
// run on the next track, q shrinks from 10.00 to 2.00 um two tracks away, y keeps
// its 4.80 um two tracks below, and b leaves the next track for track 25, five
// tracks away. The gain names n1 and q, since their figures changed in either
// direction, and neither y, which is unchanged, nor b, which no longer runs
// beside clk_l. q is not touched and clk_l is a clock net, so only n1 is routed
// again.
TEST(Guard, GainNamesChangedNeighbours) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingRules());
  ToolRun result = layersBench("named");
  ASSERT_EQ(0, result.code) << result.describe();
  EXPECT_TRUE(contains(result.out, "Guard: 3 pair(s) of a guarded net and another net run side by side in the start\n"))
      << result.out;
  const Gain gain = gainLine(result.out, "clk_l", "detailed route");
  ASSERT_TRUE(gain.found) << result.out;
  EXPECT_EQ((std::vector<std::string>{"n1", "q (router)"}), gain.named) << result.out;
  EXPECT_TRUE(contains(result.out,
                       "Guard: clk_l beside n1: 0.00 um in the start, 9.60 um routed, crossed on Metal2 2 time(s) "
                       "against 1, found after detailed route\n"))
      << result.out;
  EXPECT_FALSE(contains(result.out, "beside q")) << result.out;
  EXPECT_TRUE(contains(result.out, "Guard round 1 after detailed route: ")) << result.out;
  EXPECT_TRUE(contains(result.out, " stretch(es) held, n1 routed again\n")) << result.out;
  EXPECT_TRUE(contains(result.out, "PK wires b wire,clk_l wire,n1 none,q wire,y wire\n")) << result.out;
}

// WHICH PAIRS ACT
// Reroute (nets that are held): guard_net is not a clock net. y is not touched,
// and the router moved its 4.80 um from two tracks away onto the next track.
// guard_net gains and names y, so the pair acts. y's stretch is held (x 11.90 to
// 16.90, y 9.14 to 9.34) and y loses its wire. Laid back two tracks away, y
// gives guard_net its start capacitance again, which is no gain, and round 1
// clears the pair.
TEST(Guard, GainActsOnUntouchedNet) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingRules());
  ToolRun result = layersBench("router");
  ASSERT_EQ(0, result.code) << result.describe();
  const Gain gain = gainLine(result.out, "guard_net", "detailed route");
  ASSERT_TRUE(gain.found) << result.out;
  EXPECT_EQ(std::vector<std::string>{"y (router)"}, gain.named) << result.out;
  EXPECT_TRUE(contains(result.out, "Guard: guard_net beside y: 4.80 um in the start, 4.80 um routed, found after detailed route\n"))
      << result.out;
  EXPECT_TRUE(contains(result.out, "Guard round 1 after detailed route: 1 stretch(es) held, y routed again\n")) << result.out;
  EXPECT_EQ(std::vector<std::string>{"Metal3 11900 9140 16900 9340"}, printedBoxes(result.out, "PK holding "))
      << result.out;
  EXPECT_TRUE(contains(result.out, "PK wires guard_net wire,y none\n")) << result.out;
  EXPECT_TRUE(contains(result.out, "Guard: guard_net beside y: 4.80 um in the start, 4.80 um routed, cleared in round 1\n"))
      << result.out;
  EXPECT_FALSE(contains(result.out, "fF routed after detailed route round 1")) << "the start capacitance is no gain\n"
                                                                              << result.out;
  EXPECT_FALSE(contains(result.out, "left to the router")) << result.out;
}

// Reroute (nets that are held): clk_l is a clock net. Touched n1 and untouched y
// both grow from 1.92 um two tracks away to 4.80 um on the next track, and the
// gain names both. Only n1 acts and is routed again. y's pair is logged as left
// to the router, in the first check and after round 1, and y keeps its wire.
TEST(Guard, ClockGainActsOnTouchedNetsOnly) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingRules());
  ToolRun result = layersBench("clock");
  ASSERT_EQ(0, result.code) << result.describe();
  const Gain gain = gainLine(result.out, "clk_l", "detailed route");
  ASSERT_TRUE(gain.found) << result.out;
  EXPECT_EQ((std::vector<std::string>{"n1", "y (router)"}), gain.named) << result.out;
  EXPECT_TRUE(contains(result.out, "Guard: clk_l beside n1: 1.92 um in the start, 4.80 um routed, found after detailed route\n"))
      << result.out;
  EXPECT_TRUE(contains(result.out,
                       "Guard: clk_l beside y: 1.92 um in the start, 4.80 um routed, left to the router after detailed route\n"))
      << result.out;
  EXPECT_FALSE(contains(result.out, "beside y: 1.92 um in the start, 4.80 um routed, found")) << result.out;
  EXPECT_TRUE(contains(result.out, "Guard round 1 after detailed route: 1 stretch(es) held, n1 routed again\n")) << result.out;
  EXPECT_TRUE(contains(result.out, "PK wires clk_l wire,n1 none,y wire\n")) << result.out;
  EXPECT_TRUE(contains(result.out,
                       "Guard: clk_l beside y: 1.92 um in the start, 4.80 um routed, left to the router after detailed "
                       "route round 1\n"))
      << result.out;
  EXPECT_TRUE(contains(result.out, "Guard after detailed route: no pair beyond its start run after 1 round(s)\n"))
      << result.out;
  EXPECT_TRUE(contains(result.out, "Guard after detailed route: 1 pair(s) and ")) << result.out;
  EXPECT_FALSE(contains(result.out, "Guard round 2")) << result.out;
}

// Reroute (nets that are held): guard_net is not a clock net. Untouched y grows
// from 1.92 to 4.80 um two tracks away, while q's 10.00 um on the next track goes,
// so guard_net loses capacitance and nothing gains. y's longer run is logged as
// left to the router, no round is made and y keeps its wire.
TEST(Guard, UntouchedLongerRunAloneIsLogged) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingRules());
  ToolRun result = layersBench("alone");
  ASSERT_EQ(0, result.code) << result.describe();
  EXPECT_TRUE(contains(result.out, "Guard: start capacitance of 1 guarded net(s) extracted\n")) << result.out;
  EXPECT_FALSE(contains(result.out, "fF routed")) << result.out;
  EXPECT_TRUE(contains(result.out,
                       "Guard: guard_net beside y: 1.92 um in the start, 4.80 um routed, left to the router after "
                       "detailed route\n"))
      << result.out;
  EXPECT_FALSE(contains(result.out, "beside q")) << result.out;
  EXPECT_TRUE(contains(result.out, "Guard after detailed route: no pair beyond its start run\n")) << result.out;
  EXPECT_TRUE(contains(result.out, "Guard after detailed route: 1 pair(s) and 0 gain(s) left to the router\n"))
      << result.out;
  EXPECT_FALSE(contains(result.out, "Guard round")) << result.out;
  EXPECT_FALSE(contains(result.out, "PK round")) << result.out;
}

// Reroute (runs and crossings, nets that are held): touched n1 leaves Metal3 track
// 12, eight tracks away, and crosses guard_net on Metal2, while q's 10.00 um on
// the next track goes. guard_net loses capacitance, so the new crossing acts
// nowhere: no pair is named and no round is made.
TEST(Guard, CrossingWithoutGainDoesNotAct) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingRules());
  ToolRun result = layersBench("crossing");
  ASSERT_EQ(0, result.code) << result.describe();
  EXPECT_TRUE(contains(result.out, "Guard: start capacitance of 1 guarded net(s) extracted\n")) << result.out;
  EXPECT_FALSE(contains(result.out, "fF routed")) << result.out;
  EXPECT_FALSE(contains(result.out, "beside n1")) << result.out;
  EXPECT_TRUE(contains(result.out, "Guard after detailed route: no pair beyond its start run\n")) << result.out;
  EXPECT_FALSE(contains(result.out, "Guard round")) << result.out;
}

// WHAT A ROUND HOLDS FOR A CROSSING
// Reroute (check and rounds): touched n1 comes from Metal3 track 12 and crosses
// clk_l on Metal2 track 24 (x 12.00) with a segment that ends on clk_l's centre
// line. clk_l gains and names n1, so the crossing is held. Pieces lie on Metal2
// tracks 21 to 39: track 20 is within one step of clk_l's left end, and track 40
// is sixteen tracks from the crossing. Each piece is 0.20 um wide and runs from
// y 8.62 to 9.02, clk_l's 0.20 um and 0.10 um on either side. The piece on track
// 24 is clipped at the segment's end plus 0.10 um, y 8.92. Pieces are left out
// where shapes of nets that are not routed again come within 0.21 um: q's wire
// at x 12.30 from y 9.00 (track 25), b's Via2_XX at x 14.40, y 9.30 (track 29),
// y's wire from y 9.30 (track 32) and a power strap from y 9.15 (track 36).
// q's wire also comes within 0.21 um of the crossing piece, which is placed all
// the same. n1's own Metal2 wire on track 26 leaves its piece in place.
TEST(Guard, CrossingHeldAcrossGuardedSegment) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingRules());
  ToolRun result = layersBench("band");
  ASSERT_EQ(0, result.code) << result.describe();
  EXPECT_TRUE(contains(result.out, "Guard: 0 crossing(s) of a guarded net by another net in the start\n")) << result.out;
  const Gain gain = gainLine(result.out, "clk_l", "detailed route");
  ASSERT_TRUE(gain.found) << result.out;
  EXPECT_EQ(std::vector<std::string>{"n1"}, gain.named) << result.out;
  EXPECT_TRUE(contains(result.out,
                       "Guard: clk_l beside n1: 0.00 um in the start, 0.00 um routed, crossed on Metal2 1 time(s) "
                       "against 0, found after detailed route\n"))
      << result.out;

  std::vector<std::string> expected;
  for (int track = 21; track <= 39; ++track) {
    if (track == 24 || track == 25 || track == 29 || track == 32 || track == 36) continue;
    expected.push_back(metal2Piece(track));
  }
  expected.push_back("Metal2 11900 8620 12100 8920");
  std::sort(expected.begin(), expected.end());
  EXPECT_EQ(expected, printedBoxes(result.out, "PK holding ")) << result.out;

  EXPECT_TRUE(contains(result.out, "PK wires b wire,clk_l wire,n1 none,q wire,y wire\n")) << result.out;
  EXPECT_TRUE(contains(result.out, "Guard: clk_l beside n1: 0.00 um in the start, 0.00 um routed, cleared in round 1\n"))
      << result.out;
  EXPECT_TRUE(contains(result.out, "PK left 0\n")) << result.out;
}

// Reroute (check and rounds): n1 comes from Metal3 track 12 and crosses clk_l,
// here from x 4.90 to 40.10 um, on Metal4 track 40 (x 19.68). The pieces lie on
// Metal4 tracks 25 to 55, fifteen on either side of the crossing, all full
// height from y 8.62 to 9.02, since the crossing segment runs on past clk_l.
TEST(Guard, CrossingFromAboveHeldFifteenTracksEachSide) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingRules());
  ToolRun result = layersBench("above");
  ASSERT_EQ(0, result.code) << result.describe();
  EXPECT_TRUE(contains(result.out,
                       "Guard: clk_l beside n1: 0.00 um in the start, 0.00 um routed, crossed on Metal4 1 time(s) "
                       "against 0, found after detailed route\n"))
      << result.out;
  std::vector<std::string> expected;
  for (int track = 25; track <= 55; ++track) {
    const int x = 480 * (track + 1);
    expected.push_back("Metal4 " + std::to_string(x - 100) + " 8620 " + std::to_string(x + 100) + " 9020");
  }
  std::sort(expected.begin(), expected.end());
  EXPECT_EQ(expected, printedBoxes(result.out, "PK holding ")) << result.out;
  EXPECT_TRUE(contains(result.out, "Guard: clk_l beside n1: 0.00 um in the start, 0.00 um routed, cleared in round 1\n"))
      << result.out;
}

// Reroute (log): H of a round counts held run stretches and held crossings. The
// round of the crossing case holds one crossing, in fifteen pieces, and no run
// stretch, so H is 1.
TEST(Guard, RoundCountsCrossingsNotPieces) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingRules());
  ToolRun result = layersBench("band");
  ASSERT_EQ(0, result.code) << result.describe();
  ASSERT_TRUE(contains(result.out, "PK round 1 obstructions 15\n")) << result.out;
  EXPECT_TRUE(contains(result.out, "Guard round 1 after detailed route: 1 stretch(es) held, n1 routed again\n"))
      << result.out;
}

// HELD SHAPES OF UNTOUCHED NETS GO FIRST
// Reroute (nets that are held): guard_net gains from touched n1 and from
// untouched y, both new on the next track (x 12.00 to 16.80 and 18.00 to 22.80),
// so round 1 holds a stretch of each and hands over. In session 2 the stand-in
// router leaves one violation while both shapes are held. y's shape goes, and
// session 2 hands over again without counting a round. Session 3 routes clean
// with n1's shape alone, y back on the next track. n1's pair clears, y's pair and
// the gain that names only y are left to the router, and the check is still that
// of round 1.
TEST(Guard, UntouchedShapesGoFirstOnViolation) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingRules());
  const std::string work = freshDir(testName());

  ToolRun first = layersSession(work, "untouched_first", 1);
  ASSERT_EQ(10, first.code) << first.describe();
  Gain gain = gainLine(first.out, "guard_net", "detailed route");
  ASSERT_TRUE(gain.found) << first.out;
  EXPECT_EQ((std::vector<std::string>{"n1", "y (router)"}), gain.named) << first.out;
  EXPECT_TRUE(contains(first.out, "Guard round 1 after detailed route: 2 stretch(es) held, n1, y routed again\n"))
      << first.out;
  EXPECT_EQ((std::vector<std::string>{"Metal3 11900 9140 16900 9340", "Metal3 17900 9140 22900 9340"}),
            printedBoxes(first.out, "PK round "))
      << first.out;

  ToolRun second = layersSession(work, "untouched_first", 2);
  ASSERT_EQ(10, second.code) << second.describe();
  EXPECT_TRUE(contains(second.out, "PK detailed route: 1 violation(s), 2 obstruction(s)\n")) << second.out;
  EXPECT_TRUE(contains(second.out, "Guard: 1 held stretch(es) of nets not touched removed (y), routing again\n"))
      << second.out;
  EXPECT_EQ(std::vector<std::string>{"Metal3 11900 9140 16900 9340"}, printedBoxes(second.out, "PK after release "))
      << second.out;
  EXPECT_FALSE(contains(second.out, "Guard given up")) << second.out;
  EXPECT_FALSE(contains(second.out, "Guard round")) << second.out;

  ToolRun third = layersSession(work, "untouched_first", 3);
  EXPECT_EQ(0, third.code) << third.describe();
  EXPECT_TRUE(contains(third.out, "PK detailed route: 0 violation(s), 1 obstruction(s)\n")) << third.out;
  gain = gainLine(third.out, "guard_net", "detailed route round 1");
  ASSERT_TRUE(gain.found) << third.out;
  EXPECT_EQ(std::vector<std::string>{"y (router)"}, gain.named) << third.out;
  EXPECT_TRUE(contains(third.out, "Guard: guard_net beside n1: 0.00 um in the start, 0.00 um routed, cleared in round 1\n"))
      << third.out;
  EXPECT_TRUE(contains(third.out,
                       "Guard: guard_net beside y: 4.80 um in the start, 4.80 um routed, left to the router after "
                       "detailed route round 1\n"))
      << third.out;
  EXPECT_FALSE(contains(third.out, "beside y: 4.80 um in the start, 4.80 um routed, found")) << third.out;
  EXPECT_FALSE(contains(third.out, "still beyond")) << third.out;
  EXPECT_TRUE(contains(third.out, "Guard after detailed route: no pair beyond its start run after 1 round(s)\n"))
      << third.out;
  EXPECT_TRUE(contains(third.out, "Guard after detailed route: 1 pair(s) and 1 gain(s) left to the router\n"))
      << third.out;
  EXPECT_FALSE(contains(third.out, "Guard round")) << third.out;
  EXPECT_FALSE(contains(third.out, "Guard given up")) << third.out;
  EXPECT_TRUE(contains(third.out, "PK left 0\n")) << third.out;
}

// WHAT ACTS UNHELD
// Bench geometry of these cases: Metal3 track k lies at y 0.42 (k + 1) um, so
// guard_net on track 20 has its next tracks at y 9.24 (21) and 9.66 (22). Each
// session is one session of the route step, and the stand-in router's report
// places its one violation where the case says.

// Reroute (capacitance, nets that are held): in the first check clk_l gains from
// n1's wires along it on Metal4 and 1.5 track steps away on Metal3, which name no
// net, while n1 moves from two tracks beside guard_net (Metal3 track 32) onto its
// next track (31, y 13.44). The pair acts and round 1 holds x 11.90 to 16.90, y 13.34
// to 13.54. The round's route lays n1 back on track 32 alone, so the result has
// neither the gain nor the pair, and route ends with code 0.
TEST(Guard, UnnamedGainClearedByLaterRound) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingRules());
  const std::string work = freshDir(testName());
  const std::vector<ToolRun> sessions = routeSessions(work, "unnamed_cleared", 3);
  ASSERT_EQ(2u, sessions.size()) << sessions.back().describe();

  const ToolRun& first = sessions[0];
  const Gain gain = gainLine(first.out, "clk_l", "detailed route");
  ASSERT_TRUE(gain.found) << first.out;
  EXPECT_EQ(std::vector<std::string>{"none"}, gain.named) << first.out;
  EXPECT_TRUE(contains(first.out, "Guard: guard_net beside n1: 4.80 um in the start, 4.80 um routed, found after detailed route\n"))
      << first.out;
  EXPECT_TRUE(contains(first.out, "Guard round 1 after detailed route: 1 stretch(es) held, n1 routed again\n")) << first.out;
  EXPECT_EQ(std::vector<std::string>{"Metal3 11900 13340 16900 13540"}, printedBoxes(first.out, "PK round "))
      << first.out;

  const ToolRun& second = sessions[1];
  EXPECT_EQ(0, second.code) << second.describe();
  EXPECT_FALSE(gainLine(second.out, "clk_l", "detailed route round 1").found) << second.out;
  EXPECT_TRUE(contains(second.out, "Guard after detailed route: no pair beyond its start run after 1 round(s)\n"))
      << second.out;
  EXPECT_FALSE(contains(second.out, "act unheld")) << second.out;
  EXPECT_FALSE(contains(second.out, "PK unmet")) << second.out;
  EXPECT_TRUE(contains(second.out, "PK left 0\n")) << second.out;
}

// Reroute (nets that are held, check and rounds, log): touched n1 moves from
// track 12 onto guard_net's next track, x 12.00 to 16.80, and round 1 holds it
// (x 11.90 to 16.90, y 9.14 to 9.34). With the shape held the round's route
// leaves one violation at x 14.00 to 14.20, y 10.00 to 10.20, 0.66 um from the
// shape, so n1 is released and the block is routed again without it. That route
// lays n1 on the next track again. The pair and the gain that names n1 act
// unheld: n1 is named "(released)", no round is made and n1 keeps its wire, and
// route ends with code 3 naming both.
TEST(Guard, ReleasedTouchedNetActsUnheld) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingRules());
  const std::string work = freshDir(testName());
  const std::vector<ToolRun> sessions = routeSessions(work, "released_acting", 4);
  ASSERT_EQ(3u, sessions.size()) << sessions.back().describe();

  const ToolRun& first = sessions[0];
  EXPECT_TRUE(contains(first.out, "Guard: guard_net beside n1: 0.00 um in the start, 4.80 um routed, found after detailed route\n"))
      << first.out;
  EXPECT_EQ(std::vector<std::string>{"Metal3 11900 9140 16900 9340"}, printedBoxes(first.out, "PK round "))
      << first.out;

  const ToolRun& second = sessions[1];
  EXPECT_TRUE(contains(second.out, "PK detailed route 1: 1 violation(s), 1 obstruction(s)\n")) << second.out;
  EXPECT_TRUE(contains(second.out,
                       "Guard: detailed_route left 1 DRC violation(s) beside held stretches of n1, 1 held stretch(es) "
                       "removed, routing again\n"))
      << second.out;
  EXPECT_TRUE(contains(second.out, "PK after release \n")) << second.out;
  EXPECT_FALSE(contains(second.out, "Guard given up")) << second.out;

  const ToolRun& third = sessions[2];
  EXPECT_EQ(3, third.code) << third.describe();
  EXPECT_TRUE(contains(third.out, "PK detailed route 2: 0 violation(s), 0 obstruction(s)\n")) << third.out;
  const Gain gain = gainLine(third.out, "guard_net", "detailed route round 1");
  ASSERT_TRUE(gain.found) << third.out;
  EXPECT_EQ(std::vector<std::string>{"n1 (released)"}, gain.named) << third.out;
  const std::string pair = "  guard_net beside n1: 0.00 um in the start, 4.80 um routed";
  EXPECT_TRUE(contains(third.out, "Guard:" + pair.substr(1) + ", released and acting after detailed route round 1\n"))
      << third.out;
  EXPECT_FALSE(contains(third.out, "cleared in round 1")) << third.out;
  EXPECT_FALSE(contains(third.out, "Guard round")) << "a released net was held again\n" << third.out;
  EXPECT_FALSE(contains(third.out, "PK round")) << third.out;
  EXPECT_FALSE(contains(third.out, "left to the router")) << third.out;
  EXPECT_FALSE(contains(third.out, "Guard given up")) << third.out;
  EXPECT_TRUE(contains(third.out, "Guard after detailed route: 1 pair(s) and 1 gain(s) act unheld\n")) << third.out;
  std::vector<std::string> expected{pair, gainEntry("guard_net", gain, "n1 (released)")};
  std::sort(expected.begin(), expected.end());
  EXPECT_EQ(expected, linesAfter(third.out, "1 pair(s) and 1 gain(s) act unheld after detailed route round 1:", 2))
      << third.out;
  EXPECT_TRUE(contains(third.out, "PK unmet\n1 pair(s) and 1 gain(s) act unheld after detailed route round 1:\n"))
      << third.out;
}

// Reroute (nets that are held): the same release, but the route after it lays n1
// back on track 12, away from guard_net. Nothing acts on the result, so the
// released net gives no code 3.
TEST(Guard, ReleasedTouchedNetRoutedAwayGivesCode0) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingRules());
  const std::string work = freshDir(testName());
  const std::vector<ToolRun> sessions = routeSessions(work, "released_away", 4);
  ASSERT_EQ(3u, sessions.size()) << sessions.back().describe();
  EXPECT_TRUE(contains(sessions[1].out, "beside held stretches of n1, 1 held stretch(es) removed, routing again\n"))
      << sessions[1].out;

  const ToolRun& third = sessions[2];
  EXPECT_EQ(0, third.code) << third.describe();
  EXPECT_FALSE(contains(third.out, "fF routed after")) << third.out;
  EXPECT_FALSE(contains(third.out, "released and acting")) << third.out;
  EXPECT_FALSE(contains(third.out, "act unheld")) << third.out;
  EXPECT_TRUE(contains(third.out, "Guard after detailed route: no pair beyond its start run after 1 round(s)\n"))
      << third.out;
  EXPECT_FALSE(contains(third.out, "PK unmet")) << third.out;
}

// Reroute (nets that are held, check and rounds): touched n1 (x 10.00 to 12.00) and
// q (x 20.00 to 24.00) both move from track 12 onto guard_net's next track, and
// round 1 holds both stretches. The round's route leaves one violation at x 10.50
// to 10.70, y 10.00 to 10.20, within 2 um of n1's shape and 9.2 um from q's, so
// only n1 is released. The next route lays n1 on the next track again and q two
// tracks away (y 9.66). q's pair acts and is held in round 2 (y 9.56 to 9.76) with
// q's shape of round 1 kept. n1's pair acts unheld, so no shape of n1 is added
// and n1 keeps its wire. Round 2's route lays q back on track 12: q's pair
// clears, and the result names n1 alone, with code 3.
TEST(Guard, UnheldPairBesideHeldPair) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingRules());
  const std::string work = freshDir(testName());
  const std::vector<ToolRun> sessions = routeSessions(work, "unheld_beside_held", 5);
  ASSERT_EQ(4u, sessions.size()) << sessions.back().describe();

  EXPECT_TRUE(contains(sessions[0].out, "Guard round 1 after detailed route: 2 stretch(es) held, n1, q routed again\n"))
      << sessions[0].out;
  EXPECT_EQ((std::vector<std::string>{"Metal3 19900 9140 24100 9340", "Metal3 9900 9140 12100 9340"}),
            printedBoxes(sessions[0].out, "PK round "))
      << sessions[0].out;
  EXPECT_TRUE(contains(sessions[1].out, "beside held stretches of n1, 1 held stretch(es) removed, routing again\n"))
      << sessions[1].out;
  EXPECT_EQ(std::vector<std::string>{"Metal3 19900 9140 24100 9340"}, printedBoxes(sessions[1].out, "PK after release "))
      << sessions[1].out;

  const ToolRun& third = sessions[2];
  EXPECT_EQ(10, third.code) << third.describe();
  Gain gain = gainLine(third.out, "guard_net", "detailed route round 1");
  ASSERT_TRUE(gain.found) << third.out;
  EXPECT_EQ((std::vector<std::string>{"n1 (released)", "q"}), gain.named) << third.out;
  EXPECT_TRUE(contains(third.out,
                       "Guard: guard_net beside n1: 0.00 um in the start, 2.00 um routed, released and acting after "
                       "detailed route round 1\n"))
      << third.out;
  EXPECT_TRUE(contains(third.out, "Guard round 2 after detailed route: 1 stretch(es) held, q routed again\n"))
      << third.out;
  EXPECT_EQ((std::vector<std::string>{"Metal3 19900 9140 24100 9340", "Metal3 19900 9560 24100 9760"}),
            printedBoxes(third.out, "PK round "))
      << third.out;
  EXPECT_TRUE(contains(third.out, "PK wires guard_net wire,n1 wire,q none\n")) << third.out;

  const ToolRun& fourth = sessions[3];
  EXPECT_EQ(3, fourth.code) << fourth.describe();
  gain = gainLine(fourth.out, "guard_net", "detailed route round 2");
  ASSERT_TRUE(gain.found) << fourth.out;
  EXPECT_EQ(std::vector<std::string>{"n1 (released)"}, gain.named) << fourth.out;
  EXPECT_TRUE(contains(fourth.out, "Guard: guard_net beside q: 0.00 um in the start, 0.00 um routed, cleared in round 2\n"))
      << fourth.out;
  EXPECT_FALSE(contains(fourth.out, "Guard round 3")) << fourth.out;
  std::vector<std::string> expected{"  guard_net beside n1: 0.00 um in the start, 2.00 um routed",
                                    gainEntry("guard_net", gain, "n1 (released)")};
  std::sort(expected.begin(), expected.end());
  EXPECT_EQ(expected, linesAfter(fourth.out, "1 pair(s) and 1 gain(s) act unheld after detailed route round 2:", 2))
      << fourth.out;
  const size_t end = fourth.out.find("PK unmet\n");
  ASSERT_NE(std::string::npos, end) << fourth.out;
  EXPECT_FALSE(contains(fourth.out.substr(end), "beside q")) << "the end names the held net\n" << fourth.out;
  EXPECT_FALSE(contains(fourth.out.substr(end), ", q")) << "the end names the held net\n" << fourth.out;
}

// Reroute (check and rounds): the same two stretches are held in round 1 and the
// round's route releases n1 for a violation beside its shape. The route that
// follows, with q's shape held and no check in between, leaves a violation at
// x 22.00 to 22.20, y 10.00 to 10.20, beside q's shape. The release near
// violations was already made since the last check, so the guard is given up
// instead of a second release. The shape goes, the block is routed once more
// without it, and route ends with code 3.
TEST(Guard, SecondReleaseNearViolationsGivesGuardUp) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingRules());
  const std::string work = freshDir(testName());
  const std::vector<ToolRun> sessions = routeSessions(work, "second_release", 5);
  ASSERT_EQ(4u, sessions.size()) << sessions.back().describe();
  EXPECT_TRUE(contains(sessions[1].out, "beside held stretches of n1, 1 held stretch(es) removed, routing again\n"))
      << sessions[1].out;

  const ToolRun& third = sessions[2];
  EXPECT_EQ(10, third.code) << third.describe();
  EXPECT_TRUE(contains(third.out, "PK detailed route 2: 1 violation(s), 1 obstruction(s)\n")) << third.out;
  EXPECT_FALSE(contains(third.out, "beside held stretches")) << "a second release was made\n" << third.out;
  EXPECT_TRUE(contains(third.out, "Guard given up: ")) << third.out;
  EXPECT_TRUE(contains(third.out, "Guard: 1 held stretch(es) removed\n")) << third.out;
  EXPECT_TRUE(contains(third.out, "PK after release \n")) << third.out;
  EXPECT_FALSE(contains(third.out, "Guard round")) << third.out;

  const ToolRun& fourth = sessions[3];
  EXPECT_EQ(3, fourth.code) << fourth.describe();
  EXPECT_TRUE(contains(fourth.out, "PK detailed route 3: 0 violation(s), 0 obstruction(s)\n")) << fourth.out;
  EXPECT_TRUE(contains(fourth.out,
                       "Guard after detailed route: given up, 0 pair(s) beyond their start run, no round made\n"))
      << fourth.out;
  EXPECT_FALSE(contains(fourth.out, "Guard round")) << fourth.out;
  EXPECT_TRUE(contains(fourth.out, "PK unmet\n")) << fourth.out;
}

// Reroute (check and rounds, log): the first detailed route stops with DRT-1231
// on q_reg/CLK, a pin of the guarded clk_l. clk_l loses its wire, which is logged,
// and the route is run again and lays clk_l as it was. Nothing else acts, and
// route ends with code 3 naming clk_l and the pin.
TEST(Guard, GuardedNetLosesWireToDrt1231) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingRules());
  ToolRun result = layersBench("wire_lost");
  EXPECT_EQ(3, result.code) << result.describe();
  EXPECT_TRUE(contains(result.out, "Pin q_reg/CLK does not have access point")) << result.out;
  EXPECT_TRUE(contains(result.out, "Guard: clk_l lost its wire to DRT-1231 on q_reg/CLK, routed again\n")) << result.out;
  EXPECT_TRUE(contains(result.out, "PK detailed route 1: ")) << "the route was not run again\n" << result.out;
  EXPECT_FALSE(contains(result.out, "fF routed after")) << result.out;
  EXPECT_FALSE(contains(result.out, "Guard given up")) << result.out;
  EXPECT_TRUE(contains(result.out, "PK unmet\n1 guarded net(s) lost their wire to DRT-1231:\n  clk_l (pin q_reg/CLK)\n"))
      << result.out;
}

// Reroute (check and rounds): the same failure on u_inv/A, a pin of n1, which is
// not guarded. n1 loses its wire and the route is run again, with no guard line
// and code 0.
TEST(Guard, Drt1231OnUnguardedNetIsNotReported) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingRules());
  ToolRun result = layersBench("wire_lost_unguarded");
  EXPECT_EQ(0, result.code) << result.describe();
  EXPECT_TRUE(contains(result.out, "Pin u_inv/A does not have access point")) << result.out;
  EXPECT_TRUE(contains(result.out, "PK detailed route 1: ")) << "the route was not run again\n" << result.out;
  EXPECT_FALSE(contains(result.out, "lost its wire")) << result.out;
  EXPECT_FALSE(contains(result.out, "lost their wire")) << result.out;
  EXPECT_FALSE(contains(result.out, "PK unmet")) << result.out;
}

// Reroute (limits): session 1 holds n1's new stretch on guard_net's next track in
// round 1 and hands over. Session 2 is the driver's last one (PK_GIVE_UP set to 66,
// as the driver sets it past 66 sessions). It gives the guard up before it routes,
// so its detailed route sees no held shape. Its check names the pair and the gain
// of the result and makes no round, and route ends with code 3.
TEST(Guard, GiveUpSessionRemovesHeldShapes) {
  PK_REQUIRE(missingKit());
  PK_REQUIRE(missingOpenroad());
  PK_REQUIRE(missingRules());
  const std::string work = freshDir(testName());
  ToolRun first = layersSession(work, "give_up_session", 1);
  ASSERT_EQ(10, first.code) << first.describe();
  EXPECT_EQ(std::vector<std::string>{"Metal3 11900 9140 16900 9340"}, printedBoxes(first.out, "PK round "))
      << first.out;

  ToolRun second = layersSession(work, "give_up_session", 2, platformRules(), {{"PK_GIVE_UP", "66"}});
  EXPECT_EQ(3, second.code) << second.describe();
  const size_t given = second.out.find("Guard given up: route asked for more than 66 sessions\n");
  const size_t routed = second.out.find("PK detailed route 1: ");
  ASSERT_NE(std::string::npos, given) << second.out;
  ASSERT_NE(std::string::npos, routed) << second.out;
  EXPECT_LT(given, routed) << "the guard was given up after the route\n" << second.out;
  EXPECT_TRUE(contains(second.out, "PK holding \n")) << second.out;
  EXPECT_TRUE(contains(second.out, "PK detailed route 1: 0 violation(s), 0 obstruction(s)\n")) << second.out;
  EXPECT_TRUE(contains(second.out,
                       "Guard after detailed route: given up, 1 pair(s) beyond their start run, no round made\n"))
      << second.out;
  EXPECT_FALSE(contains(second.out, "Guard round")) << second.out;
  EXPECT_TRUE(contains(second.out, "PK left 0\n")) << second.out;
  EXPECT_TRUE(contains(second.out, "PK unmet\nroute asked for more than 66 sessions")) << second.out;
  const size_t end = second.out.find("PK unmet\n");
  ASSERT_NE(std::string::npos, end);
  EXPECT_TRUE(contains(second.out.substr(end), "  guard_net beside n1: 0.00 um in the start, 4.80 um routed\n"))
      << second.out;
}

// Reroute (capacitance): route stops with code 1 when the platform's rules file
// can't be read. FLOW_HOME names a flow whose ihp-sg13g2 platform has no
// rcx_patterns.rules, and the database is left as it was.
TEST(Route, UnreadableRulesGiveCode1) {
  PK_REQUIRE(missingDriver());
  PK_REQUIRE(missingOpenroad());
  const std::string work = freshDir(testName());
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
  writeText(work + "/export/timing_func_slow.tsv", "pin\tgroup\trf\tminmax\tarrival\tslew\trequired\tslack\n");
  fs::create_directories(work + "/flow/platforms/ihp-sg13g2");
  const std::string before = sha256(work + "/start.odb");

  ToolRun result = run({tools().driver, "route", "-setup", work + "/setup.tcl", "-db", work + "/start.odb", "-changes",
                        work + "/changes.tcl", "-export", work + "/export", "-out", work + "/route"},
                       work, 120, {{"FLOW_HOME", work + "/flow"}});
  EXPECT_EQ(1, result.code) << result.describe();
  const std::string error = errorText(result, work + "/route");
  EXPECT_TRUE(contains(error, "rcx_patterns.rules")) << error;
  EXPECT_TRUE(contains(error, "exit code 1")) << error;
  for (const char* name : {"routed.odb", "routed.def", "routed.gds", "routed.v"})
    EXPECT_FALSE(exists(work + "/route/" + name)) << name;
  EXPECT_EQ(before, sha256(work + "/start.odb"));
}
