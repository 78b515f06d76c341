#pragma once

#include <map>
#include <set>
#include <string>
#include <vector>

#include <gtest/gtest.h>

namespace pk {

// TOOLS AND PATHS
struct Tools {
  std::string engine;    // empty when the build has no engine target
  std::string driver;    // bin/penknife
  std::string tclDir;    // folder of the change-list package
  std::string openroad;
  std::string sta;
  std::string cases;     // tests/cases/unit
  std::string unitDir;   // tests/unit
  std::string work;
  std::string flowHome;
};
const Tools& tools();

std::string liberty(const std::string& corner);  // slow or fast
std::string techLef();
std::string cellLef();

// Empty when the tool can be run, else the reason it cannot.
std::string missingEngine();
std::string missingDriver();
std::string missingOpenroad();
std::string missingSta();
std::string missingKit();

// PROCESSES
struct ToolRun {
  int code = -1;
  bool timedOut = false;
  std::string out;
  std::string err;
  std::string command;
  std::string all() const { return out + err; }
  std::string describe() const;
};
ToolRun run(const std::vector<std::string>& argv, const std::string& cwd = "",
        int timeoutSeconds = 900,
        const std::map<std::string, std::string>& env = {});
ToolRun engine(const std::vector<std::string>& args, const std::string& cwd = "",
           int timeoutSeconds = 900);

// FILES
bool exists(const std::string& path);
std::string readText(const std::string& path);
void writeText(const std::string& path, const std::string& text);
std::string freshDir(const std::string& name);  // emptied folder under the work area
void copyTree(const std::string& from, const std::string& to);
std::vector<std::string> listDir(const std::string& path);
std::string sha256(const std::string& path);
std::map<std::string, std::string> treeHashes(const std::string& folder);
std::string testName();
std::string joinPath(const std::string& a, const std::string& b);
std::string baseName(const std::string& path);

// TABLES
struct Table {
  std::string file;
  std::vector<std::string> header;
  std::vector<std::vector<std::string>> rows;
  std::vector<int> lines;
  int column(const std::string& name) const;
  const std::string& at(size_t row, const std::string& name) const;
  std::vector<size_t> where(const std::string& name, const std::string& value) const;
};
// Empty string when the file is a valid table with exactly this header.
std::string readTable(const std::string& path, const std::vector<std::string>& header, Table& table);
std::string readAnyTable(const std::string& path, Table& table);
bool parseNumber(const std::string& text, double& value);
std::map<std::string, std::string> keyValues(const Table& table);

// LIBERTY
struct LibCell {
  std::map<std::string, std::string> direction;  // pin -> input, output, internal
  std::set<std::string> clockPins;
  std::set<std::string> asyncPins;
  bool sequential = false;
  bool tie = false;
  std::vector<std::string> outputs() const;
  std::vector<std::string> inputs() const;
};
const std::map<std::string, LibCell>& library();
bool isFillLike(const std::string& master);

// LOGIC PATCH
struct PatchRecord {
  std::string kind;
  std::vector<std::string> fields;  // after the kind
  int line = 0;
};
struct Patch {
  std::vector<PatchRecord> records;
  std::vector<const PatchRecord*> of(const std::string& kind) const;
  int count(const std::string& kind) const { return static_cast<int>(of(kind).size()); }
};
std::string readPatch(const std::string& path, Patch& patch);

// MESSAGES
// True when the text names the file (by base name) and the line number.
bool namesFileAndLine(const std::string& text, const std::string& file, int line);
bool contains(const std::string& text, const std::string& part);
std::string errorText(const ToolRun& result, const std::string& outDir);

// CASES
std::string caseDir(const std::string& name);
// Copies a case's export folder into the work area, expanding ${FLOW_HOME},
// ${CASE} and ${SHA256:path} in design.tsv. Returns the copied folder.
std::string prepareExport(const std::string& caseName, const std::string& workDir);

}  // namespace pk

#define PK_REQUIRE(reason) \
  do { const std::string pkWhy = (reason); ASSERT_TRUE(pkWhy.empty()) << pkWhy; } while (0)
