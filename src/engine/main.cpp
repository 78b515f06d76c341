#include <dirent.h>
#include <unistd.h>

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <iostream>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "core/changes.h"
#include "core/liberty.h"
#include "core/netlist.h"
#include "core/options.h"
#include "core/util.h"
#include "logic/diff.h"
#include "logic/patch_apply.h"
#include "logic/rectify.h"
#include "physical/physical.h"
#include "physical/plan.h"
#include "physical/table_reader.h"

using namespace pk;

namespace {

// COMMAND LINE
struct Arguments {
  std::string command;
  std::map<std::string, std::vector<std::string>> values;
  std::map<std::string, bool> flags;

  bool has(const std::string& name) const { return values.count(name) || flags.count(name); }
  std::string one(const std::string& name, const std::string& fallback = "") const {
    auto found = values.find(name);
    if (found == values.end() || found->second.empty()) return fallback;
    if (found->second.size() > 1) throw bad_input("option " + name + " given more than once");
    return found->second[0];
  }
  std::string required(const std::string& name) const {
    std::string value = one(name);
    if (value.empty()) throw bad_input(command + ": missing option " + name);
    return value;
  }
  const std::vector<std::string>& many(const std::string& name) const {
    static const std::vector<std::string> none;
    auto found = values.find(name);
    return found == values.end() ? none : found->second;
  }
};

const std::map<std::string, std::vector<std::string>> kValueOptions = {
    {"diff", {"-liberty", "-current", "-revised", "-out", "-top", "-spare_pattern", "-seed", "-conflicts"}},
    {"prove", {"-liberty", "-golden", "-revised", "-top", "-spare_pattern", "-seed", "-conflicts"}},
    {"plan", {"-export", "-revised", "-out", "-spare_pattern", "-window", "-seed", "-conflicts"}},
    {"time", {"-export", "-changes", "-out"}},
};
const std::map<std::string, std::vector<std::string>> kFlagOptions = {
    {"diff", {"-metal_only"}},
    {"prove", {}},
    {"plan", {"-metal_only", "-allow_partial", "-timing_advisory"}},
    {"time", {}},
};

Arguments parse(int argc, char** argv) {
  Arguments arguments;
  if (argc < 2) throw bad_input("usage: penknife-engine diff|prove|plan|time OPTIONS");
  arguments.command = argv[1];
  auto values = kValueOptions.find(arguments.command);
  if (values == kValueOptions.end()) throw bad_input("unknown command " + arguments.command);
  const auto& flags = kFlagOptions.at(arguments.command);
  std::string open;
  for (int i = 2; i < argc; ++i) {
    std::string word = argv[i];
    bool is_option = word.size() > 1 && word[0] == '-' && !std::isdigit(static_cast<unsigned char>(word[1]));
    if (is_option) {
      if (std::find(flags.begin(), flags.end(), word) != flags.end()) {
        arguments.flags[word] = true;
        open.clear();
      } else if (std::find(values->second.begin(), values->second.end(), word) != values->second.end()) {
        open = word;
        arguments.values[open];
      } else {
        throw bad_input(arguments.command + ": unknown option " + word);
      }
      continue;
    }
    if (open.empty()) throw bad_input(arguments.command + ": stray argument " + word);
    arguments.values[open].push_back(word);
    // Only -liberty takes a list.
    if (open != "-liberty") open.clear();
  }
  return arguments;
}

int integer_option(const Arguments& arguments, const std::string& name, int fallback) {
  std::string text = arguments.one(name);
  if (text.empty()) return fallback;
  long value = 0;
  if (!parse_long(text, value) || value < 0) throw bad_input(name + ": not a count: " + text);
  return static_cast<int>(value);
}

std::string join_lines(const std::vector<std::string>& lines) {
  std::string text;
  for (size_t i = 0; i < lines.size() && i < 20; ++i) text += (i ? "\n  " : "") + lines[i];
  return text;
}

double seconds_since(std::chrono::steady_clock::time_point start) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

void log(const std::string& text) { std::cerr << "penknife-engine: " << text << std::endl; }

// A staging folder and the files in it; it holds no subfolders.
void remove_folder(const std::string& path) {
  if (DIR* folder = opendir(path.c_str())) {
    while (dirent* entry = readdir(folder)) {
      std::string name = entry->d_name;
      if (name != "." && name != "..") std::remove((path + "/" + name).c_str());
    }
    closedir(folder);
  }
  rmdir(path.c_str());
}

// OUTPUT FOLDER
// Outputs are written only when the whole command succeeds; a failure leaves
// error.txt alone in the folder.
class Outputs {
 public:
  explicit Outputs(std::string folder) : folder_(std::move(folder)) {}
  void add(const std::string& name, const std::string& text) { files_.emplace_back(name, text); }
  void write() const {
    make_directory(folder_);
    std::remove((folder_ + "/error.txt").c_str());
    for (const auto& file : files_) write_file(folder_ + "/" + file.first, file.second);
  }
  void fail(const std::string& message, const std::vector<std::string>& stale) const {
    if (folder_.empty()) return;
    make_directory(folder_);
    for (const auto& name : stale) std::remove((folder_ + "/" + name).c_str());
    write_file(folder_ + "/error.txt", message + "\n");
  }

 private:
  std::string folder_;
  std::vector<std::pair<std::string, std::string>> files_;
};

const std::vector<std::string> kPlanFiles = {"patch.tsv",   "changes.tcl",   "report.txt",  "unmapped.tsv",
                                             "predicted.tsv", "summary.tsv", "pairs.tsv", "failing.tsv"};
// What plan keeps beside error.txt when it leaves changes unmapped.
const std::vector<std::string> kUnmappedFiles = {"report.txt", "unmapped.tsv", "predicted.tsv", "summary.tsv"};

Netlist load_netlist(const std::string& path, const std::string& top, const LibrarySet& libraries) {
  Netlist netlist = read_verilog(path, top);
  netlist.link(libraries);
  return netlist;
}

logic::DiffOptions diff_options(const Arguments& arguments) {
  logic::DiffOptions options;
  options.seed = static_cast<unsigned>(integer_option(arguments, "-seed", 1));
  options.conflict_limit = integer_option(arguments, "-conflicts", 20000);
  options.spare_pattern = arguments.one("-spare_pattern");
  return options;
}

// A partial change list is proved at the points it fixes and at every point
// that was equal before: only the points it leaves unmapped may still fail.
logic::Proof prove_partial(const Netlist& patched, const Netlist& revised, const logic::DiffOptions& options,
                           const std::set<std::string>& left) {
  logic::Diff diff(patched, revised, options);
  diff.run();
  logic::Proof proof;
  auto is_left = [&](const std::string& name) {
    return left.count(name) || left.count(name.substr(0, name.rfind('/')));
  };
  for (const auto& point : diff.failing) {
    std::string verdict = point.verdict == logic::Verdict::kUndecided ? "undecided" : "different";
    if (point.kind == logic::PointKind::kState) verdict = point.note;
    bool allowed = is_left(point.name);
    proof.lines.push_back(std::string(logic::point_kind_name(point.kind)) + " " + point.name + " " + verdict +
                          (allowed ? ", left unmapped" : ""));
    if (allowed) continue;
    if (point.verdict == logic::Verdict::kUndecided && point.kind != logic::PointKind::kState) proof.undecided = true;
    else proof.equal = false;
  }
  for (const auto* side : {&diff.current, &diff.revised})
    for (const auto& output : side->outputs)
      if (output.partner < 0 && (output.element < 0 || side->elements[output.element].partner >= 0)) {
        bool allowed = is_left(output.name);
        proof.lines.push_back("unpaired " + output.name + (side == &diff.current ? " golden" : " revised") +
                              (allowed ? ", left unmapped" : ""));
        if (!allowed) proof.equal = false;
      }
  int compared = 0;
  for (const auto& output : diff.current.outputs)
    if (output.partner >= 0) ++compared;
  proof.lines.push_back("compared " + std::to_string(compared) + " pseudo-outputs, " + logic::summary_line(diff) +
                        ", " + std::to_string(left.size()) + " points left unmapped");
  return proof;
}

// COMMANDS
int run_diff(const Arguments& arguments) {
  auto start = std::chrono::steady_clock::now();
  Outputs outputs(arguments.required("-out"));
  try {
    LibrarySet libraries;
    if (arguments.many("-liberty").empty()) throw bad_input("diff: missing option -liberty");
    for (const auto& path : arguments.many("-liberty")) libraries.add("default", path);
    std::string top = arguments.one("-top");
    Netlist current = load_netlist(arguments.required("-current"), top, libraries);
    Netlist revised = load_netlist(arguments.required("-revised"), top.empty() ? current.top : top, libraries);
    log("read " + std::to_string(current.live_instances()) + " current and " +
        std::to_string(revised.live_instances()) + " revised instances in " + format_double(seconds_since(start), 3) + " s");

    logic::Diff diff(current, revised, diff_options(arguments));
    diff.run();
    log(logic::summary_line(diff) + " in " + format_double(seconds_since(start), 3) + " s");

    logic::RectifyOptions rectify_options;
    rectify_options.metal_only = arguments.has("-metal_only");
    logic::Rectifier rectifier(diff, rectify_options);
    rectifier.run();
    const auto& summary = rectifier.summary();
    log("patch: " + std::to_string(summary.rectification_pins) + " rectification pins, " +
        std::to_string(summary.nodes) + " nodes, " + std::to_string(summary.pin_moves) + " pin moves, " +
        std::to_string(summary.removed) + " removed, " + std::to_string(summary.fallback_points) +
        " points fixed at their own pin, " + std::to_string(summary.evaluations) + " candidate evaluations, in " +
        format_double(seconds_since(start), 3) + " s");

    outputs.add("pairs.tsv", logic::pairs_text(diff));
    outputs.add("failing.tsv", logic::failing_text(diff));
    outputs.add("patch.tsv", rectifier.text());

    // Self-check: the patch built with plain cells must make the netlists equal.
    int unmapped = 0;
    for (const auto& point : rectifier.points())
      if (!point.unmapped.empty()) ++unmapped;
    if (unmapped == 0) {
      Netlist patched = current;
      logic::apply_patch(rectifier.text(), patched, libraries);
      logic::Proof proof = logic::prove_netlists(patched, revised, diff_options(arguments));
      if (proof.undecided && proof.equal)
        throw Error(kExitUndecided, "proof of the patch undecided:\n  " + join_lines(proof.lines));
      if (!proof.equal) throw Error(kExitOther, "the patch does not make the netlists equal:\n  " + join_lines(proof.lines));
      log("patch proved: " + proof.lines.back());
    } else {
      log("patch not proved: " + std::to_string(unmapped) + " points have no logic fix");
    }
    if (diff.undecided > 0)
      throw Error(kExitUndecided, std::to_string(diff.undecided) + " proofs undecided within " +
                                      std::to_string(diff.options.conflict_limit) + " conflicts; see failing points");
    outputs.write();
    return kExitDone;
  } catch (const Error& error) {
    outputs.fail(error.what(), {"pairs.tsv", "failing.tsv", "patch.tsv"});
    throw;
  }
}

int run_prove(const Arguments& arguments) {
  LibrarySet libraries;
  if (arguments.many("-liberty").empty()) throw bad_input("prove: missing option -liberty");
  for (const auto& path : arguments.many("-liberty")) libraries.add("default", path);
  std::string top = arguments.one("-top");
  Netlist golden = load_netlist(arguments.required("-golden"), top, libraries);
  Netlist revised = load_netlist(arguments.required("-revised"), top.empty() ? golden.top : top, libraries);
  logic::Proof proof = logic::prove_netlists(golden, revised, diff_options(arguments));
  for (const auto& line : proof.lines) std::cout << line << "\n";
  if (!proof.equal) {
    std::cout << "not equal\n";
    return kExitNotEqual;
  }
  if (proof.undecided) {
    std::cout << "undecided\n";
    return kExitUndecided;
  }
  std::cout << "equal\n";
  return kExitDone;
}

int run_plan(const Arguments& arguments) {
  auto start = std::chrono::steady_clock::now();
  PlanOptions options;
  options.export_dir = arguments.required("-export");
  options.revised = arguments.required("-revised");
  options.out_dir = arguments.required("-out");
  options.metal_only = arguments.has("-metal_only");
  options.allow_partial = arguments.has("-allow_partial");
  options.timing_advisory = arguments.has("-timing_advisory");
  options.spare_pattern = arguments.one("-spare_pattern");
  options.seed = static_cast<unsigned>(integer_option(arguments, "-seed", 1));
  options.conflict_limit = integer_option(arguments, "-conflicts", 20000);
  if (!arguments.one("-window").empty()) {
    double window = 0;
    if (!parse_double(arguments.one("-window"), window) || window <= 0)
      throw bad_input("-window: not a length: " + arguments.one("-window"));
    options.window = window;
    options.window_max = 2 * window;
  }
  Outputs outputs(options.out_dir);
  std::string staged;
  std::vector<std::string> kept;  // outputs that stay beside error.txt
  try {
    // Liberty of every corner, from the export
    TsvTable design = read_tsv(options.export_dir + "/design.tsv", {"key", "value"});
    LibrarySet libraries;
    std::string top;
    std::vector<std::string> corners;
    for (size_t row = 0; row < design.rows.size(); ++row) {
      const std::string& key = design.rows[row][0];
      if (key == "top") top = design.rows[row][1];
      if (key == "corners") corners = split_whitespace(design.rows[row][1]);
      if (key == "spare_pattern" && options.spare_pattern.empty() && design.rows[row][1] != "-")
        options.spare_pattern = design.rows[row][1];
    }
    if (corners.empty()) throw bad_input(design.file, 0, "no corners");
    for (const auto& corner : corners) {
      bool found = false;
      for (size_t row = 0; row < design.rows.size(); ++row)
        if (design.rows[row][0] == "lib." + corner) {
          for (const auto& path : split_whitespace(design.rows[row][1])) libraries.add(corner, path);
          found = true;
        }
      if (!found) throw bad_input(design.file, 0, "no Liberty for corner " + corner);
    }
    Netlist current = load_netlist(options.export_dir + "/current.v", top, libraries);
    Netlist revised = load_netlist(options.revised, current.top, libraries);
    log("read netlists and Liberty in " + format_double(seconds_since(start), 3) + " s");

    // Logic
    logic::DiffOptions logic_options;
    logic_options.seed = options.seed;
    logic_options.conflict_limit = options.conflict_limit;
    logic_options.spare_pattern = options.spare_pattern;
    logic::Diff diff(current, revised, logic_options);
    diff.run();
    log(logic::summary_line(diff) + " in " + format_double(seconds_since(start), 3) + " s");
    if (diff.undecided > 0)
      throw Error(kExitUndecided, std::to_string(diff.undecided) + " proofs of the difference undecided within " +
                                      std::to_string(options.conflict_limit) + " conflicts");
    logic::RectifyOptions rectify_options;
    rectify_options.metal_only = options.metal_only;
    // Pins that no fix may rewire
    {
      physical::TableReader nets(options.export_dir + "/nets.tsv", {"net", "kind", "dont_touch", "macro", "routed_length"});
      while (nets.next())
        if (nets.flag(2)) rectify_options.dont_touch_nets.insert(nets.text(0));
      physical::TableReader cells(options.export_dir + "/cells.tsv", {"instance", "master", "class", "x", "y", "width",
                                                                       "height", "orient", "status", "dont_touch"});
      while (cells.next())
        if (cells.flag(9)) rectify_options.dont_touch_cells.insert(cells.text(0));
    }
    logic::Rectifier rectifier(diff, rectify_options);
    rectifier.run();
    double logic_seconds = seconds_since(start);
    log("logic stage done in " + format_double(logic_seconds, 3) + " s");
    // Everything is staged and moved into the output folder only after the
    // final proof.
    std::string staging = options.out_dir + "/.staging";
    make_directory(staging);
    staged = staging;
    std::string patch_path = staging + "/patch.tsv";
    write_file(patch_path, rectifier.text());
    write_file(staging + "/pairs.tsv", logic::pairs_text(diff));
    write_file(staging + "/failing.tsv", logic::failing_text(diff));

    // Physical
    ChangeList changes;
    PlanOptions physical_options = options;
    physical_options.out_dir = staging;
    physical::PlanResult plan;
    int code = run_physical(physical_options, current, revised, libraries, patch_path, changes, &plan);
    if (code != kExitDone && code != kExitNotEqual) throw Error(code, "physical stage stopped with code " + std::to_string(code));
    bool partial = code == kExitNotEqual;
    if (partial && !options.allow_partial) {
      // The report, the reasons, the summary and the predicted timing stay
      // so that the owner sees every reason.
      std::string rows = read_file(staging + "/unmapped.tsv");
      set_summary(staging, "seconds", format_double(seconds_since(start), 4));
      for (const auto& name : kUnmappedFiles)
        std::rename((staging + "/" + name).c_str(), (options.out_dir + "/" + name).c_str());
      kept = kUnmappedFiles;
      throw Error(kExitNotEqual, "changes left unmapped (give -allow_partial to write them anyway):\n" + rows);
    }

    // Final proof of the patched netlist
    Netlist patched = current;
    apply_changes(changes, patched, libraries);
    logic::DiffOptions proof_options = logic_options;
    for (const auto& change : changes.commands)
      if (change.kind == Change::kUseSpare)
        for (const auto& word : split_whitespace(change.comment))
          if (revised.find_instance(word) >= 0) proof_options.register_hints[change.instance] = word;
    std::set<std::string> left;
    if (partial) {
      std::set<std::string> failing;
      for (const auto& point : diff.failing) failing.insert(point.name);
      for (const auto& row : plan.unmapped)
        if (failing.count(row.point)) left.insert(row.point);
    }
    logic::Proof proof = partial ? prove_partial(patched, revised, proof_options, left)
                                 : logic::prove_netlists(patched, revised, proof_options);
    std::string verdict = proof.equal ? (proof.undecided ? "undecided" : "yes") : "no";
    std::vector<std::string> lines = proof.lines;
    lines.push_back(std::string(partial ? "partial list at the points it fixes and the points equal before: "
                                        : "patched netlist against the revised one: ") +
                    (proof.equal ? (proof.undecided ? "undecided" : "equal") : "not equal"));
    std::string section = "\nPROOF\n";
    for (const auto& line : lines) section += "  " + line + "\n";
    log("final proof: " + verdict);
    if (!proof.equal) throw Error(kExitNotEqual, "patched netlist is not equal to the revised one:" + section);
    if (proof.undecided) throw Error(kExitUndecided, "final proof undecided:" + section);

    set_report_proof(staging, lines);
    set_summary(staging, "proved", verdict);
    set_summary(staging, "seconds", format_double(seconds_since(start), 4));
    changes.write(staging + "/changes.tcl");
    for (const auto& name : kPlanFiles)
      if (file_exists(staging + "/" + name))
        std::rename((staging + "/" + name).c_str(), (options.out_dir + "/" + name).c_str());
    std::remove((options.out_dir + "/error.txt").c_str());
    remove_folder(staging);
    log("plan done in " + format_double(seconds_since(start), 3) + " s");
    return partial ? kExitNotEqual : kExitDone;
  } catch (const Error& error) {
    if (!staged.empty()) remove_folder(staged);
    std::vector<std::string> stale;
    for (const auto& name : kPlanFiles)
      if (std::find(kept.begin(), kept.end(), name) == kept.end()) stale.push_back(name);
    outputs.fail(error.what(), stale);
    throw;
  }
}

int run_time_command(const Arguments& arguments) {
  return run_time(arguments.required("-export"), arguments.required("-changes"), arguments.required("-out"));
}

}  // namespace

int main(int argc, char** argv) {
  try {
    Arguments arguments = parse(argc, argv);
    if (arguments.command == "diff") return run_diff(arguments);
    if (arguments.command == "prove") return run_prove(arguments);
    if (arguments.command == "plan") return run_plan(arguments);
    return run_time_command(arguments);
  } catch (const Error& error) {
    std::cerr << "penknife-engine: " << error.what() << std::endl;
    return error.code();
  } catch (const std::exception& error) {
    std::cerr << "penknife-engine: internal error: " << error.what() << std::endl;
    return kExitOther;
  }
}
