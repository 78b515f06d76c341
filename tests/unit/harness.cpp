#include "harness.h"

#include <fcntl.h>
#include <poll.h>
#include <signal.h>
#include <sys/stat.h>
#include <sys/wait.h>
#include <unistd.h>

#include <algorithm>
#include <chrono>
#include <cstdlib>
#include <cstring>
#include <filesystem>
#include <fstream>
#include <mutex>
#include <regex>
#include <sstream>

namespace fs = std::filesystem;

namespace pk {

// TOOLS AND PATHS
const Tools& tools() {
  static Tools t = [] {
    Tools v;
    v.engine = PK_ENGINE;
    v.driver = PK_DRIVER;
    v.tclDir = PK_TCL_DIR;
    v.openroad = PK_OPENROAD;
    v.sta = PK_STA;
    v.cases = PK_CASES;
    v.unitDir = PK_UNIT_DIR;
    v.work = PK_WORK;
    // A build or checkout other than this one can be tested by naming its tools.
    if (const char* path = std::getenv("PENKNIFE_ENGINE")) v.engine = path;
    if (const char* path = std::getenv("PENKNIFE_DRIVER")) v.driver = path;
    if (const char* path = std::getenv("PENKNIFE_TCL_DIR")) v.tclDir = path;
    const char* flow = std::getenv("FLOW_HOME");
    v.flowHome = flow && *flow ? flow : PK_FLOW_HOME;
    return v;
  }();
  return t;
}

std::string liberty(const std::string& corner) {
  const std::string name = corner == "fast" ? "sg13g2_stdcell_fast_1p32V_m40C.lib"
                                            : "sg13g2_stdcell_slow_1p08V_125C.lib";
  return tools().flowHome + "/platforms/ihp-sg13g2/lib/" + name;
}
std::string techLef() { return tools().flowHome + "/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"; }
std::string cellLef() { return tools().flowHome + "/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"; }

static bool executable(const std::string& path) {
  return !path.empty() && access(path.c_str(), X_OK) == 0 && fs::is_regular_file(path);
}

std::string missingEngine() {
  if (tools().engine.empty())
    return "the build has no CMake target penknife-engine, so the engine cannot be run";
  if (!executable(tools().engine))
    return "penknife-engine was not built: " + tools().engine;
  return "";
}
std::string missingDriver() {
  return executable(tools().driver) ? "" : "the driver is missing or not executable: " + tools().driver;
}
std::string missingOpenroad() {
  return executable(tools().openroad) ? "" : "openroad was not found at configure time";
}
std::string missingSta() {
  return executable(tools().sta) ? "" : "OpenSTA (sta) was not found at configure time";
}
std::string missingKit() {
  if (tools().flowHome.empty()) return "FLOW_HOME is not set";
  for (const auto& path : {liberty("slow"), liberty("fast"), techLef(), cellLef()})
    if (!fs::exists(path)) return "kit file missing: " + path;
  return "";
}

// PROCESSES
std::string ToolRun::describe() const {
  std::ostringstream text;
  text << "command: " << command << "\nexit code: " << code << (timedOut ? " (timed out)" : "")
       << "\n--- stdout (tail)\n" << out.substr(out.size() > 4000 ? out.size() - 4000 : 0)
       << "\n--- stderr (tail)\n" << err.substr(err.size() > 4000 ? err.size() - 4000 : 0);
  return text.str();
}

ToolRun run(const std::vector<std::string>& argv, const std::string& cwd, int timeoutSeconds,
        const std::map<std::string, std::string>& env) {
  ToolRun result;
  for (const auto& word : argv) result.command += (result.command.empty() ? "" : " ") + word;
  if (argv.empty()) return result;

  int outPipe[2], errPipe[2];
  if (pipe(outPipe) != 0 || pipe(errPipe) != 0) {
    result.err = "pipe failed";
    return result;
  }
  pid_t pid = fork();
  if (pid == 0) {
    setpgid(0, 0);
    dup2(outPipe[1], 1);
    dup2(errPipe[1], 2);
    close(outPipe[0]);
    close(errPipe[0]);
    int devnull = open("/dev/null", O_RDONLY);
    if (devnull >= 0) dup2(devnull, 0);
    if (!cwd.empty() && chdir(cwd.c_str()) != 0) _exit(127);
    for (const auto& [key, value] : env) setenv(key.c_str(), value.c_str(), 1);
    std::vector<char*> args;
    for (const auto& word : argv) args.push_back(const_cast<char*>(word.c_str()));
    args.push_back(nullptr);
    execvp(args[0], args.data());
    std::fprintf(stderr, "cannot execute %s: %s\n", args[0], std::strerror(errno));
    _exit(127);
  }
  close(outPipe[1]);
  close(errPipe[1]);

  const auto deadline = std::chrono::steady_clock::now() + std::chrono::seconds(timeoutSeconds);
  pollfd fds[2] = {{outPipe[0], POLLIN, 0}, {errPipe[0], POLLIN, 0}};
  int open = 2;
  char buffer[65536];
  while (open > 0) {
    auto left = std::chrono::duration_cast<std::chrono::milliseconds>(
                    deadline - std::chrono::steady_clock::now()).count();
    if (left <= 0) {
      result.timedOut = true;
      kill(-pid, SIGKILL);
      break;
    }
    int ready = poll(fds, 2, static_cast<int>(std::min<long long>(left, 1000)));
    if (ready < 0 && errno != EINTR) break;
    for (int i = 0; i < 2; ++i) {
      if (fds[i].fd < 0 || !(fds[i].revents & (POLLIN | POLLHUP | POLLERR))) continue;
      ssize_t count = read(fds[i].fd, buffer, sizeof buffer);
      if (count > 0) {
        (i == 0 ? result.out : result.err).append(buffer, count);
      } else {
        close(fds[i].fd);
        fds[i].fd = -1;
        --open;
      }
    }
  }
  for (auto& fd : fds)
    if (fd.fd >= 0) close(fd.fd);
  int status = 0;
  waitpid(pid, &status, 0);
  if (result.timedOut)
    result.code = -1;
  else if (WIFEXITED(status))
    result.code = WEXITSTATUS(status);
  else
    result.code = 128 + WTERMSIG(status);
  return result;
}

ToolRun engine(const std::vector<std::string>& args, const std::string& cwd, int timeoutSeconds) {
  std::vector<std::string> argv{tools().engine};
  argv.insert(argv.end(), args.begin(), args.end());
  return run(argv, cwd, timeoutSeconds);
}

// FILES
bool exists(const std::string& path) { return fs::exists(path); }

std::string readText(const std::string& path) {
  std::ifstream in(path, std::ios::binary);
  std::ostringstream text;
  text << in.rdbuf();
  return text.str();
}

void writeText(const std::string& path, const std::string& text) {
  fs::create_directories(fs::path(path).parent_path());
  std::ofstream out(path, std::ios::binary);
  out << text;
}

std::string testName() {
  const auto* info = ::testing::UnitTest::GetInstance()->current_test_info();
  if (!info) return "none";
  return std::string(info->test_suite_name()) + "." + info->name();
}

std::string freshDir(const std::string& name) {
  const std::string path = tools().work + "/" + name;
  std::error_code ignored;
  fs::remove_all(path, ignored);
  fs::create_directories(path);
  return path;
}

void copyTree(const std::string& from, const std::string& to) {
  fs::create_directories(to);
  fs::copy(from, to, fs::copy_options::recursive | fs::copy_options::overwrite_existing);
}

std::vector<std::string> listDir(const std::string& path) {
  std::vector<std::string> names;
  if (!fs::is_directory(path)) return names;
  for (const auto& entry : fs::directory_iterator(path)) names.push_back(entry.path().filename());
  std::sort(names.begin(), names.end());
  return names;
}

std::string sha256(const std::string& path) {
  ToolRun result = run({"sha256sum", path}, "", 60);
  if (result.code != 0) return "unreadable";
  return result.out.substr(0, result.out.find(' '));
}

std::map<std::string, std::string> treeHashes(const std::string& folder) {
  std::map<std::string, std::string> hashes;
  if (!fs::exists(folder)) return hashes;
  for (const auto& entry : fs::recursive_directory_iterator(folder))
    if (entry.is_regular_file()) hashes[entry.path()] = std::to_string(std::hash<std::string>{}(readText(entry.path())));
  return hashes;
}

std::string joinPath(const std::string& a, const std::string& b) { return (fs::path(a) / b).string(); }
std::string baseName(const std::string& path) { return fs::path(path).filename(); }

// TABLES
static std::vector<std::string> splitTabs(const std::string& line) {
  std::vector<std::string> fields;
  size_t start = 0;
  while (true) {
    size_t tab = line.find('\t', start);
    fields.push_back(line.substr(start, tab == std::string::npos ? std::string::npos : tab - start));
    if (tab == std::string::npos) break;
    start = tab + 1;
  }
  return fields;
}

int Table::column(const std::string& name) const {
  for (size_t i = 0; i < header.size(); ++i)
    if (header[i] == name) return static_cast<int>(i);
  return -1;
}

const std::string& Table::at(size_t row, const std::string& name) const {
  static const std::string none;
  int index = column(name);
  if (index < 0 || row >= rows.size() || index >= static_cast<int>(rows[row].size())) return none;
  return rows[row][index];
}

std::vector<size_t> Table::where(const std::string& name, const std::string& value) const {
  std::vector<size_t> found;
  for (size_t i = 0; i < rows.size(); ++i)
    if (at(i, name) == value) found.push_back(i);
  return found;
}

std::string readAnyTable(const std::string& path, Table& table) {
  table = Table{};
  table.file = path;
  if (!fs::exists(path)) return path + ": missing";
  std::istringstream in(readText(path));
  std::string line;
  int number = 0;
  while (std::getline(in, line)) {
    ++number;
    if (!line.empty() && line.back() == '\r') return path + ":" + std::to_string(number) + ": carriage return";
    if (number == 1) {
      table.header = splitTabs(line);
      continue;
    }
    if (line.empty()) return path + ":" + std::to_string(number) + ": empty line";
    auto fields = splitTabs(line);
    if (fields.size() != table.header.size())
      return path + ":" + std::to_string(number) + ": " + std::to_string(fields.size()) +
             " fields where the header has " + std::to_string(table.header.size());
    table.rows.push_back(fields);
    table.lines.push_back(number);
  }
  if (number == 0) return path + ": empty file, no header";
  return "";
}

std::string readTable(const std::string& path, const std::vector<std::string>& header, Table& table) {
  std::string error = readAnyTable(path, table);
  if (!error.empty()) return error;
  if (table.header != header) {
    std::string expected, found;
    for (const auto& h : header) expected += h + " ";
    for (const auto& h : table.header) found += h + " ";
    return path + ":1: header is '" + found + "', the formats give '" + expected + "'";
  }
  return "";
}

bool parseNumber(const std::string& text, double& value) {
  if (text.empty()) return false;
  char* end = nullptr;
  value = std::strtod(text.c_str(), &end);
  return end && *end == '\0';
}

std::map<std::string, std::string> keyValues(const Table& table) {
  std::map<std::string, std::string> values;
  for (size_t i = 0; i < table.rows.size(); ++i) values[table.at(i, "key")] = table.at(i, "value");
  return values;
}

// LIBERTY
std::vector<std::string> LibCell::outputs() const {
  std::vector<std::string> pins;
  for (const auto& [pin, dir] : direction)
    if (dir == "output") pins.push_back(pin);
  return pins;
}
std::vector<std::string> LibCell::inputs() const {
  std::vector<std::string> pins;
  for (const auto& [pin, dir] : direction)
    if (dir == "input") pins.push_back(pin);
  return pins;
}

// A light reader of the slow Liberty: cell names, pin directions, clock and
// asynchronous pins, and whether a cell holds state.
const std::map<std::string, LibCell>& library() {
  static std::map<std::string, LibCell> cells;
  static std::once_flag once;
  std::call_once(once, [] {
    std::string text = readText(liberty("slow"));
    std::regex cellStart(R"re(\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\))re");
    std::vector<std::pair<size_t, std::string>> starts;
    for (auto it = std::sregex_iterator(text.begin(), text.end(), cellStart); it != std::sregex_iterator(); ++it)
      starts.emplace_back(it->position(), (*it)[1]);
    std::regex pinStart(R"re(\n\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{)re");
    std::regex dirRe(R"re(direction\s*:\s*"?(input|output|inout|internal))re");
    std::regex clockRe(R"re(\bclock\s*:\s*"?true)re");
    for (size_t i = 0; i < starts.size(); ++i) {
      size_t end = i + 1 < starts.size() ? starts[i + 1].first : text.size();
      std::string body = text.substr(starts[i].first, end - starts[i].first);
      LibCell cell;
      cell.sequential = std::regex_search(body, std::regex(R"(\n\s*(ff|latch)\s*\()"));
      std::vector<std::pair<size_t, std::string>> pins;
      for (auto it = std::sregex_iterator(body.begin(), body.end(), pinStart); it != std::sregex_iterator(); ++it)
        pins.emplace_back(it->position(), (*it)[1]);
      for (size_t p = 0; p < pins.size(); ++p) {
        size_t pinEnd = p + 1 < pins.size() ? pins[p + 1].first : body.size();
        std::string pinBody = body.substr(pins[p].first, std::min<size_t>(pinEnd - pins[p].first, 800));
        std::smatch m;
        if (std::regex_search(pinBody, m, dirRe)) cell.direction[pins[p].second] = m[1];
        if (std::regex_search(pinBody, clockRe)) cell.clockPins.insert(pins[p].second);
      }
      for (const auto& [pin, dir] : cell.direction)
        if (dir == "input" && (pin == "RESET_B" || pin == "SET_B")) cell.asyncPins.insert(pin);
      cell.tie = starts[i].second == "sg13g2_tiehi" || starts[i].second == "sg13g2_tielo";
      cells[starts[i].second] = cell;
    }
  });
  return cells;
}

bool isFillLike(const std::string& master) {
  return master.rfind("sg13g2_fill_", 0) == 0 || master.rfind("sg13g2_decap_", 0) == 0;
}

// LOGIC PATCH
std::vector<const PatchRecord*> Patch::of(const std::string& kind) const {
  std::vector<const PatchRecord*> found;
  for (const auto& record : records)
    if (record.kind == kind) found.push_back(&record);
  return found;
}

static bool isLiteral(const std::string& text) {
  return std::regex_match(text, std::regex(R"(!?[0-9]+)"));
}

std::string readPatch(const std::string& path, Patch& patch) {
  patch = Patch{};
  if (!fs::exists(path)) return path + ": missing";
  std::istringstream in(readText(path));
  std::string line;
  int number = 0;
  const std::map<std::string, int> arity{{"input", 3}, {"and", 3},   {"drive", 2}, {"move", 2},
                                         {"state", 5}, {"output", 2}, {"remove", 1}, {"point", 2}};
  while (std::getline(in, line)) {
    ++number;
    auto hash = line.find('#');
    if (hash != std::string::npos) line = line.substr(0, hash);
    std::istringstream words(line);
    PatchRecord record;
    record.line = number;
    if (!(words >> record.kind)) continue;
    std::string word;
    while (words >> word) record.fields.push_back(word);
    const std::string where = path + ":" + std::to_string(number) + ": ";
    if (record.kind == "gate") {
      if (record.fields.size() < 3) return where + "gate needs a node, a cell and pins";
      for (size_t i = 2; i < record.fields.size(); ++i) {
        auto eq = record.fields[i].find('=');
        if (eq == std::string::npos || !isLiteral(record.fields[i].substr(eq + 1)))
          return where + "gate pin '" + record.fields[i] + "' is not PIN=LIT";
      }
    } else {
      auto known = arity.find(record.kind);
      if (known == arity.end()) return where + "unknown record '" + record.kind + "'";
      if (static_cast<int>(record.fields.size()) != known->second)
        return where + record.kind + " has " + std::to_string(record.fields.size()) + " fields, expected " +
               std::to_string(known->second);
    }
    if (record.kind == "input" && record.fields[2] != "+" && record.fields[2] != "-")
      return where + "input polarity must be + or -";
    if (record.kind == "and" && !(isLiteral(record.fields[1]) && isLiteral(record.fields[2])))
      return where + "and inputs must be literals";
    if (record.kind == "drive" && !isLiteral(record.fields[1])) return where + "drive needs a literal";
    if (record.kind == "state")
      for (int i = 2; i < 5; ++i)
        if (!isLiteral(record.fields[i])) return where + "state D, reset and set must be literals";
    if (record.kind == "output" && !isLiteral(record.fields[1])) return where + "output needs a literal";
    if (record.kind == "point") {
      static const std::set<std::string> kinds{"data", "async", "clock", "state"};
      if (!kinds.count(record.fields[0])) return where + "unknown point kind '" + record.fields[0] + "'";
    }
    patch.records.push_back(record);
  }
  return "";
}

// MESSAGES
bool contains(const std::string& text, const std::string& part) { return text.find(part) != std::string::npos; }

bool namesFileAndLine(const std::string& text, const std::string& file, int line) {
  const std::string name = baseName(file);
  if (!contains(text, name)) return false;
  const std::string n = std::to_string(line);
  std::regex lineRe("(" + std::regex_replace(name, std::regex(R"([.^$|()\[\]{}*+?\\])"), R"(\$&)") +
                    R"([:,]\s*(line\s*)?)" + n + R"(\b)|\bline\s*:?\s*)" + n + R"(\b)");
  return std::regex_search(text, lineRe);
}

std::string errorText(const ToolRun& result, const std::string& outDir) {
  std::string text = result.out + "\n" + result.err;
  if (!outDir.empty() && fs::exists(outDir + "/error.txt")) text += "\n" + readText(outDir + "/error.txt");
  return text;
}

// CASES
std::string caseDir(const std::string& name) { return tools().cases + "/" + name; }

std::string prepareExport(const std::string& caseName, const std::string& workDir) {
  const std::string source = caseDir(caseName) + "/export";
  const std::string target = workDir + "/export";
  copyTree(source, target);
  std::string design = readText(target + "/design.tsv");
  auto replaceAll = [&](const std::string& from, const std::string& to) {
    for (size_t at = design.find(from); at != std::string::npos; at = design.find(from, at + to.size()))
      design.replace(at, from.size(), to);
  };
  replaceAll("${FLOW_HOME}", tools().flowHome);
  replaceAll("${CASE}", caseDir(caseName));
  std::regex hashRe(R"(\$\{SHA256:([^}]+)\})");
  std::smatch m;
  while (std::regex_search(design, m, hashRe)) {
    std::string digests;
    std::istringstream paths(m[1].str());
    std::string path;
    while (paths >> path) digests += (digests.empty() ? "" : " ") + sha256(path);
    design.replace(m.position(), m.length(), digests);
  }
  writeText(target + "/design.tsv", design);
  return target;
}

}  // namespace pk
