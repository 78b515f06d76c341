#include "physical/export_data.h"

#include <algorithm>
#include <cmath>
#include <exception>
#include <fstream>
#include <limits>
#include <thread>

#include "physical/table_reader.h"

namespace pk::physical {

const char* check_name(Check check) {
  switch (check) {
    case Check::kSetup: return "setup";
    case Check::kHold: return "hold";
    case Check::kRecovery: return "recovery";
    case Check::kRemoval: return "removal";
    case Check::kOutput: return "output";
  }
  return "?";
}

bool is_late_check(Check check) { return check == Check::kSetup || check == Check::kRecovery; }

int Scenario::find_group(const std::string& clock, char edge, const std::string& exception) const {
  for (size_t i = 0; i < groups.size(); ++i)
    if (groups[i].clock == clock && groups[i].edge == edge && groups[i].exception == exception)
      return static_cast<int>(i);
  return -1;
}

int Scenario::clock_index(const std::string& name) const {
  for (size_t i = 0; i < clock_names.size(); ++i)
    if (clock_names[i] == name) return static_cast<int>(i);
  return -1;
}

std::vector<std::string> ExportData::list(const std::string& key) const {
  auto found = design.find(key);
  if (found == design.end()) return {};
  return split_whitespace(found->second);
}

int ExportData::find_cell(const std::string& name) const {
  auto found = cell_index.find(name);
  return found == cell_index.end() ? -1 : found->second;
}

int ExportData::find_pin(const std::string& name) const {
  auto found = pin_index.find(name);
  return found == pin_index.end() ? -1 : found->second;
}

int ExportData::find_net(const std::string& name) const {
  auto found = net_index.find(name);
  return found == net_index.end() ? -1 : found->second;
}

const Scenario& ExportData::scenario(const std::string& mode, const std::string& corner) const {
  for (const auto& scenario : scenarios)
    if (scenario.mode == mode && scenario.corner == corner) return scenario;
  throw Error(kExitOther, "no timing for mode " + mode + " corner " + corner);
}

namespace {

std::string join_path(const std::string& folder, const std::string& name) {
  return folder.empty() ? name : folder + "/" + name;
}

Rect read_rect(const ExportData& data, const std::string& key, const std::string& path) {
  auto values = data.list(key);
  if (values.size() != 4) throw bad_input(path, 0, "design key " + key + " needs x0 y0 x1 y1");
  double numbers[4];
  for (int i = 0; i < 4; ++i)
    if (!parse_number(values[i], numbers[i]))
      throw bad_input(path, 0, "design key " + key + ": not a number: " + values[i]);
  return Rect{numbers[0], numbers[1], numbers[2], numbers[3]};
}

void read_design(ExportData& data) {
  std::string path = join_path(data.folder, "design.tsv");
  TableReader reader(path, {"key", "value"});
  while (reader.next()) {
    std::string key = reader.text(0);
    if (data.design.count(key)) throw reader.error("key " + key + " given twice");
    data.design[key] = reader.text(1);
  }
  for (const char* key : {"top", "dbu", "die", "core", "site", "modes", "corners", "derate"})
    if (!data.design.count(key)) throw bad_input(path, 0, std::string("missing key ") + key);

  data.top = data.design["top"];
  if (!parse_number(data.design["dbu"], data.dbu) || data.dbu <= 0)
    throw bad_input(path, 0, "dbu is not a positive number");
  data.die = read_rect(data, "die", path);
  data.core = read_rect(data, "core", path);

  auto site = data.list("site");
  if (site.size() != 3 || !parse_number(site[1], data.site_width) ||
      !parse_number(site[2], data.site_height))
    throw bad_input(path, 0, "site needs a name, a width and a height");
  data.site_name = site[0];

  data.modes = data.list("modes");
  data.corners = data.list("corners");
  if (data.modes.empty() || data.corners.empty()) throw bad_input(path, 0, "no modes or no corners");

  // Two figures apply to cells and nets alike, four give cells then nets.
  auto derate = data.list("derate");
  std::vector<double> numbers;
  for (const auto& text : derate) {
    double value = 0;
    if (!parse_number(text, value) || value <= 0)
      throw bad_input(path, 0, "derate: not a positive number: " + text);
    numbers.push_back(value);
  }
  if (numbers.size() == 2) {
    data.cell_derate_late = data.net_derate_late = numbers[0];
    data.cell_derate_early = data.net_derate_early = numbers[1];
  } else if (numbers.size() == 4) {
    data.cell_derate_late = numbers[0];
    data.cell_derate_early = numbers[1];
    data.net_derate_late = numbers[2];
    data.net_derate_early = numbers[3];
  } else {
    throw bad_input(path, 0, "derate needs late and early figures (two, or four for cells then nets)");
  }

  // Constraints as the timer applied them
  for (const auto& mode : data.modes) {
    auto name = data.design.find("timer_sdc." + mode);
    if (name == data.design.end())
      throw bad_input(path, 0, "no timer_sdc." + mode + ": the export was written by an older Penknife; export again");
    if (name->second.empty() || name->second.find('/') != std::string::npos)
      throw bad_input(path, 0, "timer_sdc." + mode + " must name a file in the export folder");
    std::string sdc = join_path(data.folder, name->second);
    SdcLimits limits = read_timer_sdc(sdc, data.top);
    auto same = [](double one, double other) { return std::fabs(one - other) <= 1e-6 * std::fabs(other); };
    if (!same(limits.cell_derate_late, data.cell_derate_late) || !same(limits.cell_derate_early, data.cell_derate_early) ||
        !same(limits.net_derate_late, data.net_derate_late) || !same(limits.net_derate_early, data.net_derate_early))
      throw bad_input(sdc, 0, "the derates of mode " + mode + " differ from the export's derate " + data.design["derate"] +
                                  "; the engine applies one set of derates to every mode");
    data.constraints[mode] = limits;
  }
}

void read_cells(ExportData& data) {
  TableReader reader(join_path(data.folder, "cells.tsv"),
                     {"instance", "master", "class", "x", "y", "width", "height", "orient", "status",
                      "dont_touch"});
  static const std::vector<std::string> statuses = {"none", "placed", "firm", "locked", "fixed", "cover"};
  while (reader.next()) {
    ExportCell cell;
    cell.name = reader.text(0);
    cell.master = reader.text(1);
    cell.lef_class = reader.text(2);
    cell.x = reader.number(3);
    cell.y = reader.number(4);
    cell.width = reader.number(5);
    cell.height = reader.number(6);
    cell.orient = reader.text(7);
    cell.status = reader.text(8);
    if (std::find(statuses.begin(), statuses.end(), cell.status) == statuses.end())
      throw reader.error("unknown status " + cell.status);
    cell.dont_touch = reader.flag(9);
    if (!data.cell_index.emplace(cell.name, static_cast<int>(data.cells.size())).second)
      throw reader.error("instance " + cell.name + " listed twice");
    data.cells.push_back(std::move(cell));
  }
}

void read_nets(ExportData& data) {
  TableReader reader(join_path(data.folder, "nets.tsv"),
                     {"net", "kind", "dont_touch", "macro", "routed_length"});
  while (reader.next()) {
    ExportNet net;
    net.name = reader.text(0);
    auto kind = reader.field(1);
    if (kind == "signal") net.kind = NetKind::kSignal;
    else if (kind == "clock") net.kind = NetKind::kClock;
    else if (kind == "reset") net.kind = NetKind::kReset;
    else if (kind == "tie") net.kind = NetKind::kTie;
    else if (kind == "supply") net.kind = NetKind::kSupply;
    else throw reader.error("unknown net kind " + std::string(kind));
    net.dont_touch = reader.flag(2);
    net.macro = reader.flag(3);
    if (!reader.is_missing(4)) net.routed_length = reader.number(4);
    if (!data.net_index.emplace(net.name, static_cast<int>(data.nets.size())).second)
      throw reader.error("net " + net.name + " listed twice");
    data.nets.push_back(std::move(net));
  }
}

void read_pins(ExportData& data) {
  TableReader reader(join_path(data.folder, "pins.tsv"),
                     {"pin", "instance", "net", "direction", "x", "y"});
  while (reader.next()) {
    ExportPin pin;
    pin.name = reader.text(0);
    if (!reader.is_missing(1)) {
      pin.cell = data.find_cell(reader.text(1));
      if (pin.cell < 0) throw reader.error("unknown instance " + reader.text(1));
      const std::string& instance = data.cells[pin.cell].name;
      if (pin.name.size() <= instance.size() + 1 || pin.name.compare(0, instance.size(), instance) != 0 ||
          pin.name[instance.size()] != '/')
        throw reader.error("pin " + pin.name + " is not on instance " + instance);
      pin.port = pin.name.substr(instance.size() + 1);
    } else {
      pin.port = pin.name;
    }
    if (!reader.is_missing(2)) {
      pin.net = data.find_net(reader.text(2));
      if (pin.net < 0) throw reader.error("unknown net " + reader.text(2));
    }
    auto direction = reader.field(3);
    if (direction == "input") pin.direction = Direction::kInput;
    else if (direction == "output") pin.direction = Direction::kOutput;
    else if (direction == "inout") pin.direction = Direction::kInout;
    else throw reader.error("unknown direction " + std::string(direction));
    pin.x = reader.number(4);
    pin.y = reader.number(5);

    int index = static_cast<int>(data.pins.size());
    if (!data.pin_index.emplace(pin.name, index).second)
      throw reader.error("pin " + pin.name + " listed twice");
    if (pin.cell >= 0) data.cells[pin.cell].pins.push_back(index);
    if (pin.net >= 0) {
      ExportNet& net = data.nets[pin.net];
      net.pins.push_back(index);
      if (pin.drives()) {
        if (net.driver >= 0 && net.kind != NetKind::kSupply)
          throw reader.error("net " + net.name + " has a second driver " + pin.name);
        net.driver = index;
      }
    }
    data.pins.push_back(std::move(pin));
  }
}

void read_rows(ExportData& data) {
  TableReader reader(join_path(data.folder, "rows.tsv"),
                     {"row", "site", "x", "y", "orient", "sites", "step"});
  while (reader.next()) {
    SiteRow row;
    row.name = reader.text(0);
    row.site = reader.text(1);
    row.x = reader.number(2);
    row.y = reader.number(3);
    row.orient = reader.text(4);
    row.sites = static_cast<int>(reader.integer(5));
    row.step = reader.number(6);
    if (row.sites < 0 || row.step <= 0) throw reader.error("row needs sites >= 0 and a positive step");
    data.rows.push_back(std::move(row));
  }
}

void read_blockages(ExportData& data) {
  TableReader reader(join_path(data.folder, "blockages.tsv"),
                     {"kind", "x0", "y0", "x1", "y1", "owner"});
  while (reader.next()) {
    Blockage blockage;
    blockage.kind = reader.text(0);
    if (blockage.kind != "placement" && blockage.kind != "soft" && blockage.kind != "partial" &&
        blockage.kind != "halo")
      throw reader.error("unknown blockage kind " + blockage.kind);
    blockage.box = Rect{reader.number(1), reader.number(2), reader.number(3), reader.number(4)};
    blockage.owner = reader.text(5);
    data.blockages.push_back(std::move(blockage));
  }
}

void read_clocks(ExportData& data, const std::string& mode) {
  TableReader reader(join_path(data.folder, "clocks_" + mode + ".tsv"),
                     {"clock", "period", "waveform", "sources", "master"});
  auto& clocks = data.clocks[mode];
  while (reader.next()) {
    ClockDefinition clock;
    clock.name = reader.text(0);
    clock.period = reader.number(1);
    for (const auto& text : split_whitespace(reader.text(2))) {
      double value = 0;
      if (!parse_number(text, value)) throw reader.error("waveform: not a number: " + text);
      clock.waveform.push_back(value);
    }
    if (clock.waveform.size() != 2) throw reader.error("waveform needs a rise and a fall time");
    if (!reader.is_missing(3)) clock.sources = split_whitespace(reader.text(3));
    clock.master = reader.text(4);
    clocks.push_back(std::move(clock));
  }

  TableReader pins(join_path(data.folder, "clockpins_" + mode + ".tsv"), {"pin", "clock", "edge"});
  auto& arrivals = data.clock_pins[mode];
  while (pins.next()) {
    int pin = data.find_pin(pins.text(0));
    if (pin < 0) throw pins.error("unknown pin " + pins.text(0));
    auto edge = pins.field(2);
    if (edge != "r" && edge != "f") throw pins.error("edge must be r or f");
    arrivals[pin].push_back(ClockArrival{pins.text(1), edge[0]});
  }
}

// Returns the load of every port that has one. The model keeps one
// capacitance per pin, so it must be the same for both analyses and both
// transitions.
std::map<int, double> read_ports(ExportData& data, const std::string& mode) {
  std::string path = join_path(data.folder, "ports_" + mode + ".tsv");
  if (!std::ifstream(path))
    throw bad_input(path, 0, "no ports_" + mode + ".tsv: the export was written by an older Penknife; export again");
  TableReader reader(path, {"port", "minmax", "rf", "driving_cell", "from_pin", "to_pin", "transition_rise",
                            "transition_fall", "input_transition", "drive", "pin_load", "wire_load"});
  auto& drives = data.port_drives[mode];
  std::map<int, int> rows;
  std::map<int, double> loads;
  auto not_negative = [&](size_t column) {
    double value = reader.number(column);
    if (value < 0) throw reader.error("a negative figure");
    return value;
  };
  while (reader.next()) {
    int pin = data.find_pin(reader.text(0));
    if (pin < 0 || data.pins[pin].cell >= 0) throw reader.error("no top-level port " + reader.text(0));
    auto minmax = reader.field(1), rf = reader.field(2);
    if (minmax != "max" && minmax != "min") throw reader.error("minmax must be max or min");
    if (rf != "r" && rf != "f") throw reader.error("rf must be r or f");
    PortDrive& drive = drives[pin].row[minmax == "max" ? 1 : 0][rf == "r" ? 1 : 0];
    if (drive.given) throw reader.error("port " + reader.text(0) + " listed twice for one analysis and transition");
    drive.given = true;
    ++rows[pin];

    if (reader.is_missing(3) != reader.is_missing(5)) throw reader.error("a driving cell needs its cell and its pin");
    if (!reader.is_missing(3)) {
      drive.cell = reader.text(3);
      if (!reader.is_missing(4)) drive.from_pin = reader.text(4);
      drive.to_pin = reader.text(5);
      drive.transition_rise = not_negative(6);
      drive.transition_fall = not_negative(7);
    }
    if (!reader.is_missing(8)) not_negative(8);
    if (!reader.is_missing(9)) drive.resistance = not_negative(9);

    double load = (reader.is_missing(10) ? 0 : not_negative(10)) + (reader.is_missing(11) ? 0 : not_negative(11));
    auto seen = loads.emplace(pin, load);
    if (std::fabs(seen.first->second - load) > 1e-9)
      throw reader.error("port " + reader.text(0) + " has loads that differ between min and max or rise and fall; " +
                         "the model keeps one load per port");
  }

  // A row that is not written has no load.
  for (const auto& [pin, count] : rows)
    if (count != 4 && loads[pin] != 0)
      throw bad_input(path, 0, "port " + data.pins[pin].name + " has a load for only some analyses or transitions; " +
                                   "the model keeps one load per port");
  for (auto entry = loads.begin(); entry != loads.end();)
    entry = entry->second == 0 ? loads.erase(entry) : std::next(entry);
  return loads;
}

void read_scenario(const ExportData& data, Scenario& scenario) {
  std::string suffix = scenario.mode + "_" + scenario.corner + ".tsv";

  TableReader groups(join_path(data.folder, "groups_" + suffix), {"group", "clock", "edge", "exception"});
  while (groups.next()) {
    long id = groups.integer(0);
    auto edge = groups.field(2);
    if (edge != "r" && edge != "f" && edge != "-") throw groups.error("edge must be r, f or -");
    TimingGroup group{groups.text(1), edge[0], groups.text(3)};
    if (!scenario.group_index.emplace(id, static_cast<int>(scenario.groups.size())).second)
      throw groups.error("group " + std::to_string(id) + " listed twice");
    scenario.groups.push_back(std::move(group));
    scenario.group_ids.push_back(id);
  }

  auto group_of = [&](TableReader& reader, size_t column) {
    auto found = scenario.group_index.find(reader.integer(column));
    if (found == scenario.group_index.end()) throw reader.error("unknown group " + reader.text(column));
    return found->second;
  };
  auto pin_of = [&](TableReader& reader) {
    auto found = data.pin_index.find(std::string(reader.field(0)));
    if (found == data.pin_index.end()) throw reader.error("unknown pin " + reader.text(0));
    return found->second;
  };
  auto rise_of = [](TableReader& reader, size_t column) -> uint8_t {
    auto text = reader.field(column);
    if (text == "r") return 1;
    if (text == "f") return 0;
    throw reader.error("transition must be r or f");
  };

  TableReader timing(join_path(data.folder, "timing_" + suffix),
                     {"pin", "group", "rf", "minmax", "arrival", "slew", "required", "slack"});
  while (timing.next()) {
    PinTiming row;
    row.pin = pin_of(timing);
    row.group = group_of(timing, 1);
    row.rise = rise_of(timing, 2);
    auto minmax = timing.field(3);
    if (minmax == "max") row.late = 1;
    else if (minmax == "min") row.late = 0;
    else throw timing.error("minmax must be min or max");
    row.arrival = static_cast<float>(timing.number(4));
    row.slew = static_cast<float>(timing.number(5));
    row.required = static_cast<float>(timing.number_or_nan(6));
    row.slack = static_cast<float>(timing.number_or_nan(7));
    scenario.timing.push_back(row);
  }
  std::stable_sort(scenario.timing.begin(), scenario.timing.end(),
                   [](const PinTiming& a, const PinTiming& b) { return a.pin < b.pin; });

  TableReader endpoints(join_path(data.folder, "endpoints_" + suffix),
                        {"pin", "group", "rf", "check", "clock", "required", "slack"});
  while (endpoints.next()) {
    EndpointCheck row;
    row.pin = pin_of(endpoints);
    row.group = group_of(endpoints, 1);
    row.rise = rise_of(endpoints, 2);
    auto check = endpoints.field(3);
    if (check == "setup") row.check = Check::kSetup;
    else if (check == "hold") row.check = Check::kHold;
    else if (check == "recovery") row.check = Check::kRecovery;
    else if (check == "removal") row.check = Check::kRemoval;
    else if (check == "output") row.check = Check::kOutput;
    else throw endpoints.error("unknown check " + std::string(check));
    row.clock = -1;
    if (!endpoints.is_missing(4)) {
      std::string clock = endpoints.text(4);
      row.clock = scenario.clock_index(clock);
      if (row.clock < 0) {
        row.clock = static_cast<int>(scenario.clock_names.size());
        scenario.clock_names.push_back(clock);
      }
    }
    row.required = static_cast<float>(endpoints.number(5));
    row.slack = static_cast<float>(endpoints.number(6));
    scenario.checks.push_back(row);
  }
  std::stable_sort(scenario.checks.begin(), scenario.checks.end(),
                   [](const EndpointCheck& a, const EndpointCheck& b) { return a.pin < b.pin; });

  size_t count = data.pins.size();
  scenario.timing_first.assign(count + 1, 0);
  for (const auto& row : scenario.timing) ++scenario.timing_first[row.pin + 1];
  scenario.check_first.assign(count + 1, 0);
  for (const auto& row : scenario.checks) ++scenario.check_first[row.pin + 1];
  for (size_t i = 0; i < count; ++i) {
    scenario.timing_first[i + 1] += scenario.timing_first[i];
    scenario.check_first[i + 1] += scenario.check_first[i];
  }
}

}  // namespace

ExportData read_export(const std::string& folder, bool with_timing) {
  ExportData data;
  data.folder = folder;
  read_design(data);
  read_cells(data);
  read_nets(data);
  read_pins(data);
  read_rows(data);
  read_blockages(data);
  for (const auto& mode : data.modes) read_clocks(data, mode);
  std::map<int, double> loads;
  for (const auto& mode : data.modes) {
    std::map<int, double> mode_loads = read_ports(data, mode);
    if (mode == data.modes.front()) loads = mode_loads;
    bool same = loads.size() == mode_loads.size();
    for (const auto& [pin, load] : mode_loads)
      same = same && loads.count(pin) && std::fabs(loads[pin] - load) <= 1e-9;
    if (!same)
      throw bad_input(join_path(data.folder, "ports_" + mode + ".tsv"), 0,
                      "the port loads of mode " + mode + " differ from those of mode " + data.modes.front() +
                          "; the model keeps one load per port");
  }
  data.port_load.insert(loads.begin(), loads.end());
  if (!with_timing) return data;

  for (const auto& mode : data.modes)
    for (const auto& corner : data.corners) {
      Scenario scenario;
      scenario.mode = mode;
      scenario.corner = corner;
      data.scenarios.push_back(std::move(scenario));
    }

  // Scenarios are independent files, read four at a time.
  std::vector<std::exception_ptr> failures(data.scenarios.size());
  for (size_t start = 0; start < data.scenarios.size(); start += 4) {
    std::vector<std::thread> workers;
    for (size_t i = start; i < std::min(start + 4, data.scenarios.size()); ++i)
      workers.emplace_back([&, i] {
        try {
          read_scenario(data, data.scenarios[i]);
        } catch (...) {
          failures[i] = std::current_exception();
        }
      });
    for (auto& worker : workers) worker.join();
  }
  for (auto& failure : failures)
    if (failure) std::rethrow_exception(failure);
  return data;
}

}  // namespace pk::physical
