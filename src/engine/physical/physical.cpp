#include "physical/physical.h"

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cmath>
#include <exception>
#include <fstream>
#include <iostream>
#include <map>
#include <set>
#include <sstream>
#include <thread>

#include "core/util.h"
#include "physical/design.h"
#include "physical/export_data.h"
#include "physical/plan.h"
#include "physical/spares.h"
#include "physical/spef.h"
#include "physical/timing.h"

namespace pk {

namespace {

using namespace physical;

std::string fixed(double value, int digits) {
  char text[64];
  std::snprintf(text, sizeof(text), "%.*f", digits, value);
  return text;
}

std::string figure(double value) { return fixed(value, 4); }

double seconds_since(std::chrono::steady_clock::time_point start) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

void log(const std::string& text) { std::cerr << "penknife-engine: " << text << "\n"; }

// Everything the timing model needs, read from one export folder.
struct Block {
  ExportData data;
  std::unique_ptr<Design> design;
  std::unique_ptr<TimingModel> model;
};

void load_block(Block& block, const std::string& folder, const LibrarySet& libraries) {
  auto start = std::chrono::steady_clock::now();
  block.data = read_export(folder, true);
  log("read export tables of " + std::to_string(block.data.cells.size()) + " cells in " +
      format_double(seconds_since(start), 3) + " s");
  for (const auto& [mode, limits] : block.data.constraints) {
    auto limit = [](double value) { return std::isnan(value) ? std::string("-") : format_double(value, 4); };
    log("mode " + mode + ": uncertainty setup " + format_double(limits.setup_uncertainty, 4) + " ns, hold " +
        format_double(limits.hold_uncertainty, 4) + " ns, limits fanout " + limit(limits.max_fanout) +
        ", transition " + limit(limits.max_transition) + ", capacitance " + limit(limits.max_capacitance) +
        (limits.endpoint_exceptions ? ", exceptions at the endpoint" : ", no exception at the endpoint"));
  }
  block.design = std::make_unique<Design>(block.data, libraries);

  size_t corners = block.data.corners.size();
  std::vector<Spef> spefs(corners);
  std::vector<std::exception_ptr> failures(corners);
  std::vector<std::thread> workers;
  for (size_t c = 0; c < corners; ++c)
    workers.emplace_back([&, c] {
      try {
        auto files = block.data.list("spef." + block.data.corners[c]);
        if (files.size() != 1)
          throw bad_input(folder + "/design.tsv", 0, "corner " + block.data.corners[c] + " needs exactly one SPEF");
        spefs[c] = read_spef(files[0], block.data);
        spefs[c].corner = block.data.corners[c];
      } catch (...) {
        failures[c] = std::current_exception();
      }
    });
  for (auto& worker : workers) worker.join();
  for (auto& failure : failures)
    if (failure) std::rethrow_exception(failure);

  std::vector<WireFit> fits;
  for (size_t c = 0; c < corners; ++c) {
    fits.push_back(fit_wire(*block.design, spefs[c], static_cast<int>(c)));
    const WireFit& fit = fits.back();
    log("wire fit " + fit.corner + ": " + format_double(fit.resistance * 1000, 4) + " Ohm/um, " +
        format_double(fit.capacitance * 1000, 5) + " fF/um over " + std::to_string(fit.nets) + " nets");
  }
  block.model = std::make_unique<TimingModel>(*block.design, std::move(spefs), std::move(fits));
  log("timing model ready in " + format_double(seconds_since(start), 3) + " s");
}

// PREDICTED TIMING
// One row per endpoint, check and timing group in each scenario: the worst
// slack over both transitions before and after, with the margin of the
// transition that is judged worst.
std::vector<EndpointResult> worst_rows(const std::vector<EndpointResult>& endpoints) {
  struct Worst {
    EndpointResult row;
    double judged = 1e30, reference = 1e30, predicted = 1e30;
    bool changed = false;
  };
  std::map<std::tuple<int, std::string, int, bool, std::string>, Worst> worst;
  for (const auto& row : endpoints) {
    Worst& entry = worst[std::make_tuple(row.scenario, row.name, static_cast<int>(row.check), row.late, row.group)];
    double judged = row.predicted - row.margin;
    if (judged < entry.judged) {
      entry.judged = judged;
      entry.row = row;
    }
    if (!row.is_new) entry.reference = std::min(entry.reference, row.reference);
    entry.predicted = std::min(entry.predicted, row.predicted);
    entry.changed = entry.changed || row.changed;
  }
  std::vector<EndpointResult> rows;
  for (auto& [key, entry] : worst) {
    if (!entry.changed) continue;
    EndpointResult row = entry.row;
    row.predicted = entry.predicted;
    if (!row.is_new) {
      row.reference = entry.reference;
      row.delta = entry.predicted - entry.reference;
    }
    rows.push_back(row);
  }
  return rows;
}

void write_predicted(const std::string& path, const std::vector<std::string>& scenario_names,
                     const std::vector<EndpointResult>& endpoints) {
  std::vector<std::vector<std::string>> rows;
  for (const auto& row : worst_rows(endpoints)) {
    auto words = split_whitespace(scenario_names.at(row.scenario));
    rows.push_back({words.at(0), words.at(1), row.name, check_name(row.check), row.group,
                    row.is_new ? "-" : fixed(row.reference, 4), row.is_new ? "-" : fixed(row.delta, 4),
                    fixed(row.margin, 4), fixed(row.predicted, 4), row.is_new ? "1" : "0"});
  }
  write_tsv(path, {"mode", "corner", "endpoint", "check", "group", "reference", "delta", "margin", "predicted", "new"},
            rows);
}


}  // namespace

// PLAN
int run_physical(const PlanOptions& options, const Netlist& current, const Netlist& revised,
                 const LibrarySet& libraries, const std::string& patch_tsv_path, ChangeList& out,
                 PlanResult* result) {
  auto start = std::chrono::steady_clock::now();
  Block block;
  load_block(block, options.export_dir, libraries);
  const ExportData& data = block.data;

  // The export and the current netlist must name the same instances.
  int missing = 0;
  std::string first;
  for (const auto& instance : current.instances) {
    if (instance.removed || instance.assign) continue;
    if (data.find_cell(instance.name) < 0) {
      if (first.empty()) first = instance.name;
      ++missing;
    }
  }
  if (missing > 0)
    throw bad_input(options.export_dir + "/cells.tsv", 0,
                    std::to_string(missing) + " instances of " + current.file + " are not in the export, first " + first);
  (void)revised;

  Patch patch = read_patch(patch_tsv_path);
  PlanResult local;
  PlanResult& plan = result ? *result : local;
  plan.fits = block.model->fits();
  plan_patch(options, *block.design, *block.model, patch, out, plan);
  log("physical stage: " + std::to_string(plan.spares_used) + " spares, " + std::to_string(plan.new_cells) +
      " new cells, " + std::to_string(plan.unmapped.size()) + " unmapped, " + std::to_string(plan.judgements) +
      " timing judgements in " + format_double(seconds_since(start), 3) + " s");

  PlanFacts facts;
  for (const auto& [key, value] : data.design)
    if (starts_with(key, "source.")) facts.inputs.emplace_back(key.substr(7), value);
  facts.inputs.emplace_back(options.revised, file_exists(options.revised) ? sha256_file(options.revised) : "-");
  facts.inputs.emplace_back(patch_tsv_path, sha256_file(patch_tsv_path));
  std::map<std::string, int> kinds;
  for (const auto& point : patch.points) ++kinds[point.kind];
  facts.failing_points = static_cast<int>(patch.points.size());
  std::ifstream in(patch_tsv_path);
  std::string line;
  while (std::getline(in, line))
    if (starts_with(line, "# ")) facts.difference.push_back(line.substr(2));
  for (const auto& [kind, count] : kinds) facts.difference.push_back(kind + " points: " + std::to_string(count));
  facts.seconds = seconds_since(start);
  bool unmapped = !plan.unmapped.empty();
  // With changes left unmapped the netlists are not made equal. The proof of
  // a partial list fills the PROOF section later.
  if (unmapped) facts.proved = "no";
  if (unmapped && !options.allow_partial) {
    facts.proof.push_back("not run on the whole patch, since " + std::to_string(plan.unmapped.size()) +
                          (plan.unmapped.size() == 1 ? " change is" : " changes are") + " left unmapped");
  }
  if (!options.out_dir.empty()) write_plan_outputs(options.out_dir, plan, facts);
  return unmapped ? kExitNotEqual : kExitDone;
}

int run_physical(const PlanOptions& options, const Netlist& current, const Netlist& revised,
                 const LibrarySet& libraries, const std::string& patch_tsv_path, ChangeList& out) {
  return run_physical(options, current, revised, libraries, patch_tsv_path, out, nullptr);
}

// OUTPUTS
void write_plan_outputs(const std::string& out_dir, const PlanResult& result, const PlanFacts& facts) {
  make_directory(out_dir);

  std::vector<std::vector<std::string>> unmapped;
  for (const auto& row : result.unmapped)
    unmapped.push_back({row.point, row.kind, row.reason, row.detail.empty() ? "-" : row.detail});
  write_tsv(out_dir + "/unmapped.tsv", {"point", "kind", "reason", "detail"}, unmapped);
  write_predicted(out_dir + "/predicted.tsv", result.scenario_names, result.endpoints);

  std::vector<std::vector<std::string>> summary = {
      {"failing_points", std::to_string(facts.failing_points)},
      {"patch_cells", std::to_string(result.patch_cells)},
      {"spares_used", std::to_string(result.spares_used)},
      {"new_cells", std::to_string(result.new_cells)},
      {"pin_moves", std::to_string(result.pin_moves)},
      {"removed", std::to_string(result.removed)},
      {"unmapped", std::to_string(result.unmapped.size())},
      {"proved", facts.proved},
      {"seconds", fixed(facts.seconds, 1)},
  };
  if (result.advisory) summary.push_back({"advisory_checks", std::to_string(result.advisory_checks.size())});
  write_tsv(out_dir + "/summary.tsv", {"key", "value"}, summary);

  std::ostringstream report;
  report << "INPUTS\n";
  for (const auto& [file, hash] : facts.inputs) report << "  " << file << "  " << hash << "\n";
  report << "\nDIFFERENCE\n";
  for (const auto& line : facts.difference) report << "  " << line << "\n";
  report << "\nPATCH\n";
  for (const auto& line : result.patch_lines) report << "  " << line << "\n";
  report << "\nMAPPING\n";
  report << "  " << result.spares_used << " spares, " << result.new_cells << " new cells, " << result.pin_moves
         << " pin moves, " << result.removed << " removed, " << result.patch_cells << " cells counted\n";
  for (const auto& row : result.mapping)
    report << "  " << row.cell << "  " << row.function << "  " << row.placement << "  " << fixed(row.distance, 1)
           << " um from its estimate\n";
  for (const auto& warning : result.warnings) report << "  warning: " << warning << "\n";
  report << "\nWIRE FIT\n";
  for (const auto& fit : result.fits)
    report << "  " << fit.corner << "  R " << fixed(fit.resistance * 1000, 3) << " Ohm/um + "
           << fixed(fit.connection_resistance * 1000, 2) << " Ohm per connection (residual "
           << fixed(fit.resistance_residual * 100, 1) << "%)  C " << fixed(fit.capacitance * 1000, 4) << " fF/um + "
           << fixed(fit.connection_capacitance * 1000, 3) << " fF per connection (residual "
           << fixed(fit.capacitance_residual * 100, 1) << "%)  " << fit.nets << " nets against " << fit.length_source
           << "\n";
  report << "\nTIMING\n";
  report << "  mode corner check: worst slack, WNS and TNS, reference -> predicted, then less margin (ns)\n";
  for (size_t s = 0; s < result.scenarios.size(); ++s) {
    const ScenarioSummary& summary = result.scenarios[s];
    for (int kind = 0; kind < 2; ++kind) {
      if (!summary.has_reference[kind]) continue;
      report << "  " << result.scenario_names[s] << (kind == 0 ? " setup" : " hold") << ": worst slack "
             << figure(summary.worst_reference[kind]) << " -> " << figure(summary.worst_predicted[kind]) << ", WNS "
             << figure(summary.reference_wns[kind]) << " -> " << figure(summary.predicted_wns[kind]) << ", TNS "
             << figure(summary.reference_tns[kind]) << " -> " << figure(summary.predicted_tns[kind])
             << ", less margin " << figure(summary.worst_bound[kind]) << ", " << figure(summary.wns[kind]) << ", "
             << figure(summary.tns[kind]) << "\n";
    }
  }
  std::vector<EndpointResult> changed_rows = worst_rows(result.endpoints);
  report << "  " << changed_rows.size() << " changed endpoint checks, "
         << (result.feasible ? "every one feasible" : "some not feasible") << "\n";
  int shared = 0;
  double saved = 0;
  for (const auto& row : changed_rows)
    if (row.shared_clock) {
      ++shared;
      saved += row.margin_saved;
    }
  report << "  " << shared << " of them with a shared clock pin, saving "
         << fixed(shared ? saved / shared * 1000 : 0.0, 1) << " ps of margin on average\n";
  for (const auto& violation : result.violations) report << "  " << violation << "\n";
  if (result.advisory) {
    report << "\nADVISORY\n";
    if (result.advisory_checks.empty()) report << "  none\n";
    for (const auto& row : result.advisory_checks)
      report << "  " << row.name << "  " << result.scenario_names.at(row.scenario) << " " << check_name(row.check)
             << "  reference " << (row.is_new ? "-" : fixed(row.reference, 4)) << "  predicted "
             << fixed(row.predicted, 4) << "  margin " << fixed(row.margin, 4) << "\n";
  }
  report << "\nUNMAPPED\n";
  if (result.unmapped.empty()) report << "  none\n";
  for (const auto& row : result.unmapped)
    report << "  " << row.point << "  " << row.kind << "  " << row.reason << "  " << row.detail << "\n";
  if (!facts.proof.empty()) {
    report << "\nPROOF\n";
    for (const auto& line : facts.proof) report << "  " << line << "\n";
  }
  write_file(out_dir + "/report.txt", report.str());
}

void set_report_proof(const std::string& out_dir, const std::vector<std::string>& lines) {
  std::string path = out_dir + "/report.txt";
  std::string text = read_file(path);
  size_t section = text.rfind("\nPROOF\n");
  if (section == std::string::npos) section = text.size();
  text.erase(section);
  text += "\nPROOF\n";
  for (const auto& line : lines) text += "  " + line + "\n";
  write_file(path, text);
}

void set_summary(const std::string& out_dir, const std::string& key, const std::string& value) {
  std::string path = out_dir + "/summary.tsv";
  TsvTable table = read_tsv(path, {"key", "value"});
  bool found = false;
  for (auto& row : table.rows)
    if (row[0] == key) {
      row[1] = value;
      found = true;
    }
  if (!found) throw Error(kExitOther, path + ": no key " + key);
  write_tsv(path, table.header, table.rows);
}

// TIME
int run_time(const std::string& export_dir, const std::string& changes_path, const std::string& out_dir) {
  ExportData header = read_export(export_dir, false);
  LibrarySet libraries;
  for (const auto& corner : header.corners) {
    auto files = header.list("lib." + corner);
    if (files.empty()) throw bad_input(export_dir + "/design.tsv", 0, "no Liberty for corner " + corner);
    for (const auto& file : files) libraries.add(corner, file);
  }
  ChangeList changes = read_changes(changes_path);

  Block block;
  load_block(block, export_dir, libraries);
  const ExportData& data = block.data;
  const Design& design = *block.design;

  // Replay the change list on the export's connectivity.
  Edit edit;
  int pin_count = static_cast<int>(data.pins.size());
  std::map<std::string, int> edit_cell;        // instance to edit cell
  std::map<std::string, int> new_net;          // created net to index
  std::map<int, int> pin_net;                  // existing pin to net id (-1 unconnected)
  std::map<std::pair<int, std::string>, int> new_pin_net;  // edit cell pin to net id
  std::set<int> touched_nets;
  int net_count = static_cast<int>(data.nets.size());
  auto net_id = [&](const std::string& name, int line) {
    auto found = new_net.find(name);
    if (found != new_net.end()) return net_count + found->second;
    int net = data.find_net(name);
    if (net < 0) throw bad_input(changes_path, line, "unknown net " + name);
    return net;
  };
  auto existing_pin = [&](const std::string& instance, const std::string& port) {
    return data.find_pin(instance + "/" + port);
  };
  for (size_t i = 0; i < changes.commands.size(); ++i) {
    const Change& change = changes.commands[i];
    int line = static_cast<int>(i) + 1;
    switch (change.kind) {
      case Change::kCreateInstance: {
        const MasterInfo& master = design.master(change.master);
        if (!master.in_liberty) throw bad_input(changes_path, line, "unknown master " + change.master);
        EditCell cell;
        cell.master = change.master;
        cell.at = Point{change.x + master.width / 2, change.y + master.height / 2};
        int index = static_cast<int>(edit.cells.size());
        for (const auto& port : master.inputs) {
          cell.pins.push_back(pin_count + static_cast<int>(edit.pins.size()));
          edit.pins.push_back(EditPin{index, port, Direction::kInput, cell.at});
        }
        for (const auto& port : master.outputs) {
          cell.pins.push_back(pin_count + static_cast<int>(edit.pins.size()));
          edit.pins.push_back(EditPin{index, port, Direction::kOutput, cell.at});
        }
        edit_cell[change.instance] = index;
        edit.cells.push_back(cell);
        break;
      }
      case Change::kUseSpare: {
        int cell = data.find_cell(change.instance);
        if (cell < 0) throw bad_input(changes_path, line, "unknown instance " + change.instance);
        EditCell entry;
        entry.existing = cell;
        entry.master = data.cells[cell].master;
        entry.at = Point{data.cells[cell].center_x(), data.cells[cell].center_y()};
        entry.pins = data.cells[cell].pins;
        edit_cell[change.instance] = static_cast<int>(edit.cells.size());
        edit.cells.push_back(entry);
        break;
      }
      case Change::kCreateNet:
        new_net[change.net] = static_cast<int>(new_net.size());
        break;
      case Change::kConnect:
      case Change::kDisconnect: {
        int target = change.kind == Change::kConnect ? net_id(change.net, line) : -1;
        int pin = existing_pin(change.instance, change.pin);
        if (pin >= 0) {
          int before = pin_net.count(pin) ? pin_net[pin] : data.pins[pin].net;
          if (before >= 0 && before < net_count) touched_nets.insert(before);
          pin_net[pin] = target;
        } else {
          auto found = edit_cell.find(change.instance);
          if (found == edit_cell.end() || edit.cells[found->second].existing >= 0)
            throw bad_input(changes_path, line, "unknown pin " + change.instance + "/" + change.pin);
          new_pin_net[{found->second, change.pin}] = target;
        }
        if (target >= 0 && target < net_count) touched_nets.insert(target);
        break;
      }
      case Change::kRemoveInstance: {
        int cell = data.find_cell(change.instance);
        if (cell < 0) throw bad_input(changes_path, line, "unknown instance " + change.instance);
        for (int pin : data.cells[cell].pins) {
          int before = pin_net.count(pin) ? pin_net[pin] : data.pins[pin].net;
          if (before >= 0 && before < net_count) touched_nets.insert(before);
          pin_net[pin] = -1;
        }
        break;
      }
      default:
        break;
    }
  }

  std::map<int, std::vector<int>> members;
  for (int net : touched_nets)
    for (int pin : data.nets[net].pins)
      if (!pin_net.count(pin)) members[net].push_back(pin);
  for (const auto& [pin, net] : pin_net)
    if (net >= 0) members[net].push_back(pin);
  for (const auto& [key, net] : new_pin_net) {
    if (net < 0) continue;
    const EditCell& cell = edit.cells[key.first];
    for (int pin : cell.pins)
      if (edit.pins[pin - pin_count].port == key.second) members[net].push_back(pin);
  }
  for (const auto& [net, pins] : members) {
    EditNet entry;
    entry.existing = net < net_count ? net : -1;
    entry.name = net < net_count ? data.nets[net].name : "created net";
    entry.pins = pins;
    edit.nets.push_back(entry);
  }
  for (const auto& [net, index] : new_net)
    if (!members.count(net_count + index)) edit.nets.push_back(EditNet{-1, net, {}});
  // Nets whose pins all left stay listed so that their sinks lose arrivals.
  for (int net : touched_nets)
    if (!members.count(net)) edit.nets.push_back(EditNet{net, data.nets[net].name, {}});

  for (size_t k = 0; k < edit.cells.size(); ++k) {
    const EditCell& cell = edit.cells[k];
    if (cell.existing >= 0 && design.master(cell.master).flip_flop)
      edit.registers.push_back(EditRegister{static_cast<int>(k), capture_sibling(design, cell.existing)});
  }

  Judgement judgement = block.model->judge(edit, true);
  make_directory(out_dir);
  std::vector<std::string> names;
  for (const auto& scenario : data.scenarios) names.push_back(scenario.mode + " " + scenario.corner);
  write_predicted(out_dir + "/predicted.tsv", names, judgement.endpoints);
  for (const auto& violation : judgement.violations) std::cout << violation << "\n";
  std::cout << worst_rows(judgement.endpoints).size() << " changed endpoint checks, "
            << (judgement.feasible ? "every one feasible" : "some not feasible") << "\n";
  return kExitDone;
}

}  // namespace pk
