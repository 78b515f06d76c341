#include "physical/timing.h"

#include <algorithm>
#include <cmath>
#include <exception>
#include <limits>
#include <map>
#include <mutex>
#include <queue>
#include <set>
#include <thread>
#include <unordered_map>
#include <unordered_set>

#include "physical/table_reader.h"

namespace pk::physical {

namespace {

// Below these a change is taken as none: a slew or delay that moves by less
// than 0.05 ps adds no error bound, so margins do not pile up through cells
// whose delay did not really change.
constexpr double kArrivalEpsilon = 1e-6;
constexpr double kDelayEpsilon = 5e-5;

// Bounds of the error model, in ns.
constexpr double kNewWireShare = 0.25, kNewWireFloor = 0.002;
constexpr double kChangedWireShare = 0.25, kChangedWireFloor = 0.001;
constexpr double kNewCellShare = 0.10, kNewCellFloor = 0.003;
constexpr double kChangedCellShare = 0.15, kChangedCellFloor = 0.001;

// Capacitance that a modeled wire may be off by, in pF: a share of the
// modeled wire plus a floor.
constexpr double kWireCapShare = 0.25, kWireCapFloor = 0.001;

// 20 to 80 percent of a single-pole response is ln(4) time constants.
constexpr double kSlewPerElmore = 1.386;

// Shared clock pin of the start points of one launching clock
constexpr int kNoStart = -2;   // no start point seen yet
constexpr int kNoShared = -1;  // an input port, another tree or a clock mux

constexpr float kNaN = std::numeric_limits<float>::quiet_NaN();
constexpr double kInfinity = std::numeric_limits<double>::infinity();

enum class ArcEdge : uint8_t { kNone, kRising, kFalling };
enum class Sense : uint8_t { kPositive, kNegative, kNon };

struct Arc {
  std::string from, to;
  Sense sense;
  ArcEdge edge;
  const TimingArc* table;
};

struct ConstraintArc {
  std::string pin, related;
  bool setup;  // else hold
  bool rising_clock;
  bool asynchronous;  // recovery or removal
  const TimingArc* table;
};

// Preset and clear arcs are left out, as the sign-off timer leaves them out
// by default, so no path runs from a reset pin through the register.
bool propagating(const std::string& type) {
  return type.empty() || type == "combinational" || type == "combinational_rise" ||
         type == "combinational_fall" || type == "rising_edge" || type == "falling_edge" ||
         type == "three_state_enable" || type == "three_state_disable";
}

std::vector<Arc> arcs_of(const LibCell* cell) {
  std::vector<Arc> arcs;
  if (!cell) return arcs;
  for (const auto& pin : cell->pins) {
    if (pin.direction != PinDirection::kOutput && pin.direction != PinDirection::kInout) continue;
    for (const auto& timing : pin.timing) {
      if (!propagating(timing.timing_type)) continue;
      Arc arc;
      arc.from = timing.related_pin;
      arc.to = pin.name;
      arc.sense = timing.timing_sense == "positive_unate"   ? Sense::kPositive
                  : timing.timing_sense == "negative_unate" ? Sense::kNegative
                                                            : Sense::kNon;
      arc.edge = timing.timing_type == "rising_edge"    ? ArcEdge::kRising
                 : timing.timing_type == "falling_edge" ? ArcEdge::kFalling
                                                        : ArcEdge::kNone;
      arc.table = &timing;
      // Latches pass D through when open; that path is cut like a register.
      if (cell->latch && arc.edge == ArcEdge::kNone && timing.timing_type.find("clear") == std::string::npos &&
          timing.timing_type.find("preset") == std::string::npos)
        continue;
      for (const auto& related : split_whitespace(timing.related_pin)) {
        arc.from = related;
        arcs.push_back(arc);
      }
    }
  }
  return arcs;
}

std::vector<ConstraintArc> constraints_of(const LibCell* cell) {
  std::vector<ConstraintArc> arcs;
  if (!cell) return arcs;
  for (const auto& pin : cell->pins) {
    if (pin.direction != PinDirection::kInput) continue;
    for (const auto& timing : pin.timing) {
      const auto& type = timing.timing_type;
      bool setup = type == "setup_rising" || type == "setup_falling" || type == "recovery_rising" ||
                   type == "recovery_falling";
      bool hold = type == "hold_rising" || type == "hold_falling" || type == "removal_rising" ||
                  type == "removal_falling";
      if (!setup && !hold) continue;
      arcs.push_back(ConstraintArc{pin.name, timing.related_pin, setup, type.find("rising") != std::string::npos,
                                   type.find("recovery") == 0 || type.find("removal") == 0, &timing});
    }
  }
  return arcs;
}

double table_lookup(const LookupTable& table, double slew, double load) {
  if (table.empty()) return 0;
  return table.lookup_slew_load(slew, load);
}

// Constraint tables are indexed by the data and clock slews in either order.
double constraint_lookup(const LookupTable& table, double data_slew, double clock_slew) {
  if (table.empty()) return 0;
  if (table.variable_1 == "related_pin_transition") return table.lookup(clock_slew, data_slew);
  return table.lookup(data_slew, clock_slew);
}

struct ArcLibrary {
  std::unordered_map<std::string, std::vector<std::vector<Arc>>> arcs;  // master, corner
  std::unordered_map<std::string, std::vector<std::vector<ConstraintArc>>> constraints;
  std::mutex lock;

  const std::vector<Arc>& get(const Design& design, const std::string& master, int corner) {
    std::lock_guard<std::mutex> guard(lock);
    auto found = arcs.find(master);
    if (found == arcs.end()) {
      std::vector<std::vector<Arc>> corners;
      for (size_t c = 0; c < design.corners.size(); ++c)
        corners.push_back(arcs_of(design.lib_cell(static_cast<int>(c), master)));
      found = arcs.emplace(master, std::move(corners)).first;
    }
    return found->second[corner];
  }
  const std::vector<ConstraintArc>& checks(const Design& design, const std::string& master, int corner) {
    std::lock_guard<std::mutex> guard(lock);
    auto found = constraints.find(master);
    if (found == constraints.end()) {
      std::vector<std::vector<ConstraintArc>> corners;
      for (size_t c = 0; c < design.corners.size(); ++c)
        corners.push_back(constraints_of(design.lib_cell(static_cast<int>(c), master)));
      found = constraints.emplace(master, std::move(corners)).first;
    }
    return found->second[corner];
  }
};

// Input pin of a driving cell's arc: the given one, or the first input pin in
// Liberty order with an arc to the output pin, as the timer takes it.
std::string drive_from_pin(const LibCell* cell, const std::vector<Arc>& arcs, const PortDrive& drive) {
  if (!drive.from_pin.empty()) return drive.from_pin;
  if (!cell) return "";
  for (const auto& pin : cell->pins)
    for (const Arc& arc : arcs)
      if (arc.from == pin.name && arc.to == drive.to_pin) return pin.name;
  return "";
}

}  // namespace

// Timing arcs of each master per corner, built on first use.
struct TimingModel::Arcs : ArcLibrary {};

// WIRE FIT
WireFit fit_wire(const Design& design, const Spef& spef, int corner) {
  const ExportData& data = design.data;
  WireFit fit;
  fit.corner = design.corners[corner];
  int routed = 0;
  std::vector<std::tuple<double, double, double, double>> samples;  // length, connections, cap, res
  for (size_t n = 0; n < data.nets.size(); ++n) {
    const ExportNet& net = data.nets[n];
    const SpefNet& parasitics = spef.nets[n];
    if (!parasitics.present || net.kind == NetKind::kSupply || net.kind == NetKind::kTie) continue;
    if (net.pins.size() < 2 || parasitics.wire_cap <= 0) continue;
    double length = net.routed_length;
    if (length >= 0) {
      ++routed;
    } else {
      std::vector<Point> points;
      for (int pin : net.pins) points.push_back(design.pin_point(pin));
      length = steiner_length(points);
    }
    if (length <= 0.5) continue;
    samples.emplace_back(length, static_cast<double>(net.pins.size() - 1), parasitics.wire_cap, parasitics.resistance);
  }
  if (samples.empty()) throw bad_input(spef.path, 0, "no net of the SPEF can be fitted against a length");

  // Least squares over length and connection count, no intercept; a
  // negative share per connection falls back to length alone.
  auto solve = [&](int column, double& per_length, double& per_connection) {
    double ll = 0, lk = 0, kk = 0, yl = 0, yk = 0;
    for (const auto& sample : samples) {
      double length = std::get<0>(sample), connections = std::get<1>(sample);
      double y = column == 2 ? std::get<2>(sample) : std::get<3>(sample);
      ll += length * length;
      lk += length * connections;
      kk += connections * connections;
      yl += y * length;
      yk += y * connections;
    }
    double determinant = ll * kk - lk * lk;
    per_connection = 0;
    per_length = yl / ll;
    if (std::fabs(determinant) > 1e-12 * ll * kk) {
      double a = (yl * kk - yk * lk) / determinant, b = (ll * yk - lk * yl) / determinant;
      if (a > 0 && b >= 0) {
        per_length = a;
        per_connection = b;
      }
    }
  };
  solve(2, fit.capacitance, fit.connection_capacitance);
  solve(3, fit.resistance, fit.connection_resistance);
  double c_error = 0, c_total = 0, r_error = 0, r_total = 0;
  for (const auto& [length, connections, cap, res] : samples) {
    c_error += std::pow(cap - fit.capacitance * length - fit.connection_capacitance * connections, 2);
    c_total += cap * cap;
    r_error += std::pow(res - fit.resistance * length - fit.connection_resistance * connections, 2);
    r_total += res * res;
  }
  fit.capacitance_residual = c_total > 0 ? std::sqrt(c_error / c_total) : 0;
  fit.resistance_residual = r_total > 0 ? std::sqrt(r_error / r_total) : 0;
  fit.nets = static_cast<int>(samples.size());
  fit.length_source = routed * 2 >= fit.nets ? "routed_length" : "pin spread";
  return fit;
}

// MODEL
TimingModel::TimingModel(const Design& design, std::vector<Spef> spefs, std::vector<WireFit> fits)
    : design_(design), spefs_(std::move(spefs)), fits_(std::move(fits)), arcs_(std::make_unique<Arcs>()) {
  const ExportData& data = design.data;
  for (const auto& scenario : data.scenarios) {
    int corner = static_cast<int>(std::find(design.corners.begin(), design.corners.end(), scenario.corner) -
                                  design.corners.begin());
    scenario_corner_.push_back(corner);
    limits_.push_back(data.constraints.at(scenario.mode));
  }
  check_port_drives();
  build_levels();
  build_reference();
  build_clock_tree();
  build_shared_pins();
}

TimingModel::~TimingModel() = default;

double TimingModel::reference_load(int corner, int net) const { return reference_load_[corner][net]; }

// A driving cell that the model can't look up would leave its port's net
// untimed, so it stops the plan instead.
void TimingModel::check_port_drives() const {
  const ExportData& data = design_.data;
  for (const auto& [mode, drives] : data.port_drives)
    for (const auto& [pin, rows] : drives)
      for (const auto& late : rows.row)
        for (const PortDrive& drive : late) {
          if (drive.cell.empty()) continue;
          for (size_t c = 0; c < design_.corners.size(); ++c) {
            const LibCell* cell = design_.lib_cell(static_cast<int>(c), drive.cell);
            std::string where = data.folder + "/ports_" + mode + ".tsv: port " + data.pins[pin].name + ": driving cell " +
                                drive.cell;
            if (!cell) throw bad_input(where + " is in no Liberty of corner " + design_.corners[c]);
            const auto& arcs = arcs_->get(design_, drive.cell, static_cast<int>(c));
            std::string from = drive_from_pin(cell, arcs, drive);
            bool found = false;
            for (const Arc& arc : arcs) found = found || (arc.from == from && arc.to == drive.to_pin);
            if (!found)
              throw bad_input(where + " has no arc from " + (from.empty() ? "any input" : from) + " to " + drive.to_pin +
                              " at corner " + design_.corners[c]);
          }
        }
}

std::string TimingModel::group_label(int scenario, int group) const {
  const Scenario& entry = design_.data.scenarios[scenario];
  if (group < 0 || group >= static_cast<int>(entry.group_ids.size())) return "-";
  return std::to_string(entry.group_ids[group]);
}

double TimingModel::fanout_limit(int scenario, const std::string& master, const std::string& port) const {
  int corner = scenario_corner_[scenario];
  double limit = limits_[scenario].max_fanout;
  if (master.empty()) return limit;
  const Library* library = design_.library(corner, master);
  if (library && !std::isnan(library->default_max_fanout))
    limit = std::isnan(limit) ? library->default_max_fanout : std::min(limit, library->default_max_fanout);
  if (const LibCell* cell = design_.lib_cell(corner, master))
    if (const LibPin* pin = cell->pin(port))
      if (!std::isnan(pin->max_fanout)) limit = std::isnan(limit) ? pin->max_fanout : std::min(limit, pin->max_fanout);
  return limit;
}

TimingModel::PortLimits TimingModel::port_limits(int scenario, int pin) const {
  const SdcLimits& sdc = limits_[scenario];
  PortLimits limits;
  limits.fanout = sdc.max_fanout;
  limits.capacitance = sdc.max_capacitance;
  limits.transition = sdc.max_transition;
  auto tighten = [](double& limit, double value) {
    if (!std::isnan(value)) limit = std::isnan(limit) ? value : std::min(limit, value);
  };
  const ExportData& data = design_.data;
  auto mode = data.port_drives.find(data.scenarios[scenario].mode);
  if (mode == data.port_drives.end()) return limits;
  auto found = mode->second.find(pin);
  if (found == mode->second.end()) return limits;

  // The timer checks a port against its driving cell in the max analysis only.
  int corner = scenario_corner_[scenario];
  for (const PortDrive& drive : found->second.row[1]) {
    if (!drive.given || drive.cell.empty()) continue;
    const Library* library = design_.library(corner, drive.cell);
    const LibCell* cell = design_.lib_cell(corner, drive.cell);
    const LibPin* output = cell ? cell->pin(drive.to_pin) : nullptr;
    tighten(limits.fanout, fanout_limit(scenario, drive.cell, drive.to_pin));
    if (output && !std::isnan(output->max_capacitance)) tighten(limits.capacitance, output->max_capacitance);
    else if (library) tighten(limits.capacitance, library->default_max_capacitance);
    if (output && !std::isnan(output->max_transition)) tighten(limits.transition, output->max_transition);
    else if (library) tighten(limits.transition, library->default_max_transition);
  }
  return limits;
}

void TimingModel::build_levels() {
  const ExportData& data = design_.data;
  size_t count = data.pins.size();
  std::vector<std::vector<int>> fanout(count);
  std::vector<int> indegree(count, 0);
  for (const auto& net : data.nets) {
    if (net.driver < 0) continue;
    for (int pin : net.pins)
      if (pin != net.driver) {
        fanout[net.driver].push_back(pin);
        ++indegree[pin];
      }
  }
  for (const auto& cell : data.cells) {
    const auto& arcs = arcs_->get(design_, cell.master, 0);
    if (arcs.empty()) continue;
    std::unordered_map<std::string, int> by_port;
    for (int pin : cell.pins) by_port[data.pins[pin].port] = pin;
    for (const auto& arc : arcs) {
      auto from = by_port.find(arc.from), to = by_port.find(arc.to);
      if (from == by_port.end() || to == by_port.end()) continue;
      fanout[from->second].push_back(to->second);
      ++indegree[to->second];
    }
  }
  level_.assign(count, 0);
  std::vector<int> ready;
  for (size_t p = 0; p < count; ++p)
    if (indegree[p] == 0) ready.push_back(static_cast<int>(p));
  size_t done = 0;
  while (!ready.empty()) {
    int pin = ready.back();
    ready.pop_back();
    ++done;
    for (int next : fanout[pin]) {
      level_[next] = std::max(level_[next], level_[pin] + 1);
      if (--indegree[next] == 0) ready.push_back(next);
    }
  }
  // Pins on a combinational loop keep the level reached so far; the
  // propagation revisits a pin whenever a fanin moves, so order only costs time.
  (void)done;
}

void TimingModel::build_reference() {
  const ExportData& data = design_.data;
  size_t corners = design_.corners.size();
  reference_load_.assign(corners, std::vector<float>(data.nets.size(), 0));
  for (size_t c = 0; c < corners; ++c) {
    for (size_t n = 0; n < data.nets.size(); ++n) {
      const ExportNet& net = data.nets[n];
      double load = 0;
      const SpefNet& parasitics = spefs_[c].nets[n];
      if (parasitics.present) {
        load = parasitics.wire_cap;
      } else {
        std::vector<Point> points;
        for (int pin : net.pins) points.push_back(design_.pin_point(pin));
        load = fits_[c].capacitance * steiner_length(points) +
               fits_[c].connection_capacitance * std::max<double>(0, net.pins.size() - 1);
      }
      for (int pin : net.pins)
        if (pin != net.driver || data.pins[pin].cell < 0) load += design_.pin_cap(static_cast<int>(c), pin);
      reference_load_[c][n] = static_cast<float>(load);
    }
  }

  // Output checks are typed late or early by which arrival their slack uses.
  endpoint_late_.resize(data.scenarios.size());
  reference_summary_.resize(data.scenarios.size());
  for (size_t s = 0; s < data.scenarios.size(); ++s) {
    const Scenario& scenario = data.scenarios[s];
    auto& late = endpoint_late_[s];
    late.resize(scenario.checks.size());
    std::unordered_map<int, double> worst[2];
    for (size_t r = 0; r < scenario.checks.size(); ++r) {
      const EndpointCheck& row = scenario.checks[r];
      bool is_late = is_late_check(row.check);
      if (row.check == Check::kOutput) {
        double best_late = 1e30, best_early = 1e30;
        for (int t = scenario.timing_first[row.pin]; t < scenario.timing_first[row.pin + 1]; ++t) {
          const PinTiming& entry = scenario.timing[t];
          if (entry.group != row.group || entry.rise != row.rise) continue;
          if (entry.late) best_late = std::fabs(row.required - entry.arrival - row.slack);
          else best_early = std::fabs(entry.arrival - row.required - row.slack);
        }
        is_late = best_late <= best_early;
      }
      late[r] = is_late ? 1 : 0;
      int kind = is_late ? 0 : 1;
      auto found = worst[kind].find(row.pin);
      if (found == worst[kind].end()) worst[kind][row.pin] = row.slack;
      else found->second = std::min(found->second, static_cast<double>(row.slack));
    }
    for (int kind = 0; kind < 2; ++kind) {
      ScenarioSummary& summary = reference_summary_[s];
      double wns = 0, tns = 0, worst_value = 1e30;
      auto& order = reference_order_[kind];
      order.resize(data.scenarios.size());
      for (const auto& [pin, slack] : worst[kind]) {
        wns = std::min(wns, slack);
        if (slack < 0) tns += slack;
        worst_value = std::min(worst_value, slack);
        order[s].emplace_back(slack, pin);
      }
      std::sort(order[s].begin(), order[s].end());
      summary.reference_wns[kind] = summary.predicted_wns[kind] = summary.wns[kind] = wns;
      summary.reference_tns[kind] = summary.predicted_tns[kind] = summary.tns[kind] = tns;
      summary.worst_reference[kind] = worst[kind].empty() ? 0 : worst_value;
      summary.worst_predicted[kind] = summary.worst_bound[kind] = summary.worst_reference[kind];
      summary.has_reference[kind] = !worst[kind].empty();
    }
  }
}

// CLOCK TREE
// A pin's parent is its net's driver, or the one clock input of a clock cell.
// A clock mux is traced through the one input that carries the output's clock
// in the mode, as case analysis leaves it. Pins behind a cell where two inputs
// carry that clock are left off every tree, because the timer's shared pin
// then depends on the path taken.
void TimingModel::build_clock_tree() {
  const ExportData& data = design_.data;
  clock_parent_.resize(data.scenarios.size());
  clock_depth_.resize(data.scenarios.size());
  for (size_t s = 0; s < data.scenarios.size(); ++s) build_clock_tree(s);
}

void TimingModel::build_clock_tree(size_t s) {
  const ExportData& data = design_.data;
  const Scenario& scenario = data.scenarios[s];
  constexpr int kUntraced = -2;
  size_t count = data.pins.size();
  std::vector<int>& parents = clock_parent_[s];
  std::vector<int>& depths = clock_depth_[s];
  parents.assign(count, -1);
  depths.assign(count, kUntraced);

  // Clocks with a row at a pin in this mode and corner
  auto clocks_at = [&](int pin) {
    std::vector<std::string> clocks;
    for (int t = scenario.timing_first[pin]; t < scenario.timing_first[pin + 1]; ++t) {
      const std::string& clock = scenario.groups[scenario.timing[t].group].clock;
      if (clock != "-" && std::find(clocks.begin(), clocks.end(), clock) == clocks.end()) clocks.push_back(clock);
    }
    return clocks;
  };

  auto on_clock_net = [&](int pin) {
    int net = data.pins[pin].net;
    return net >= 0 && data.nets[net].kind == NetKind::kClock;
  };

  // Parent of one pin: the pin itself for a root, -1 off every tree
  auto parent_of = [&](int pin) {
    const ExportPin& entry = data.pins[pin];
    if (!entry.drives()) {
      int net = entry.net;
      return net >= 0 ? data.nets[net].driver : -1;
    }
    if (entry.cell < 0) return pin;
    const MasterInfo& master = design_.master_of(entry.cell);
    std::vector<int> inputs;
    for (int other : data.cells[entry.cell].pins) {
      if (data.pins[other].drives()) continue;
      const std::string& port = data.pins[other].port;
      bool clock_input = master.clock_gate
                             ? std::find(master.clock_pins.begin(), master.clock_pins.end(), port) != master.clock_pins.end()
                             : on_clock_net(other);
      if (clock_input) inputs.push_back(other);
    }
    if (master.sequential || master.macro || inputs.empty()) return pin;
    if (inputs.size() == 1) return inputs[0];

    // Clock mux
    std::vector<std::string> out_clocks = clocks_at(pin);
    if (out_clocks.empty()) return -1;
    int carrier = -1;
    for (int input : inputs) {
      std::vector<std::string> in_clocks = clocks_at(input);
      bool carries = false;
      for (const auto& clock : out_clocks)
        if (std::find(in_clocks.begin(), in_clocks.end(), clock) != in_clocks.end()) carries = true;
      if (!carries) continue;
      if (carrier >= 0) return -1;
      carrier = input;
    }
    return carrier;
  };

  std::vector<int> chain;
  auto trace = [&](int start) {
    chain.clear();
    int pin = start;
    int depth = -1;
    while (depths[pin] == kUntraced) {
      chain.push_back(pin);
      int parent = parent_of(pin);
      if (parent == pin) {
        depth = 0;
        chain.pop_back();
        depths[pin] = 0;
        break;
      }
      // A loop in the clock network leaves the whole chain off the trees.
      if (parent < 0 || chain.size() > count) {
        depth = -1;
        break;
      }
      parents[pin] = parent;
      pin = parent;
    }
    if (depths[pin] != kUntraced) depth = depths[pin];
    for (auto it = chain.rbegin(); it != chain.rend(); ++it) {
      if (depth >= 0) ++depth;
      depths[*it] = depth;
      if (depth < 0) parents[*it] = -1;
    }
  };

  for (size_t p = 0; p < count; ++p) {
    int pin = static_cast<int>(p);
    if (data.pins[p].drives() || depths[p] != kUntraced) continue;
    if (design_.is_clock_pin(pin) || on_clock_net(pin)) trace(pin);
  }
  for (auto& depth : depths)
    if (depth == kUntraced) depth = -1;
}

// Deepest pin on the tree paths of both, kNoStart acting as no pin at all.
int TimingModel::common_clock_pin(size_t s, int first, int second) const {
  const std::vector<int>& parents = clock_parent_[s];
  const std::vector<int>& depths = clock_depth_[s];
  if (first == kNoStart) return second;
  if (second == kNoStart) return first;
  if (first < 0 || second < 0 || depths[first] < 0 || depths[second] < 0) return kNoShared;
  while (depths[first] > depths[second]) first = parents[first];
  while (depths[second] > depths[first]) second = parents[second];
  while (first != second) {
    first = parents[first];
    second = parents[second];
    if (first < 0 || second < 0) return kNoShared;
  }
  return first;
}

// SHARED CLOCK PINS
// For each timing row of the reference, the deepest clock pin shared by the
// clock paths of every start point of the row's launching clock that reaches
// the pin. Start points are gathered over every arc, so a path that a case
// analysis or exception disables only raises the shared pin.
void TimingModel::build_shared_pins() {
  const ExportData& data = design_.data;
  size_t count = data.pins.size();

  // Pins in level order
  int top = 0;
  for (int level : level_) top = std::max(top, level);
  std::vector<int> start(top + 2, 0), order(count);
  for (int level : level_) ++start[level + 1];
  for (int l = 0; l <= top; ++l) start[l + 1] += start[l];
  for (size_t p = 0; p < count; ++p) order[start[level_[p]]++] = static_cast<int>(p);

  reference_shared_.resize(data.scenarios.size());
  reference_clocked_.resize(data.scenarios.size());
  for (size_t s = 0; s < data.scenarios.size(); ++s) {
    const Scenario& scenario = data.scenarios[s];
    int corner = scenario_corner_[s];
    std::vector<int>& shared = reference_shared_[s];
    shared.assign(scenario.timing.size(), kNoShared);
    std::vector<uint8_t>& clocked = reference_clocked_[s];
    clocked.assign(scenario.timing.size(), 0);

    // Launching clock of each group as a number, -1 for unclocked
    std::unordered_map<std::string, int> clock_ids;
    std::vector<int> group_clock(scenario.groups.size(), -1);
    for (size_t g = 0; g < scenario.groups.size(); ++g) {
      const std::string& clock = scenario.groups[g].clock;
      if (clock == "-") continue;
      group_clock[g] = clock_ids.emplace(clock, static_cast<int>(clock_ids.size())).first->second;
    }

    // Shared pin of a clock at a pin so far, kNoStart where the clock has no row
    auto value_at = [&](int pin, int clock) {
      for (int t = scenario.timing_first[pin]; t < scenario.timing_first[pin + 1]; ++t)
        if (group_clock[scenario.timing[t].group] == clock) return shared[t];
      return kNoStart;
    };
    auto has_clock = [&](int pin, int clock) { return value_at(pin, clock) != kNoStart; };
    auto clocked_at = [&](int pin, int clock) {
      for (int t = scenario.timing_first[pin]; t < scenario.timing_first[pin + 1]; ++t)
        if (group_clock[scenario.timing[t].group] == clock && clocked[t]) return true;
      return false;
    };

    std::vector<int> clocks;
    for (int pin : order) {
      int first = scenario.timing_first[pin], last = scenario.timing_first[pin + 1];
      if (first == last) continue;
      const ExportPin& entry = data.pins[pin];
      clocks.clear();
      for (int t = first; t < last; ++t) {
        int clock = group_clock[scenario.timing[t].group];
        if (clock >= 0 && std::find(clocks.begin(), clocks.end(), clock) == clocks.end()) clocks.push_back(clock);
      }
      for (int clock : clocks) {
        int result = kNoStart;
        bool from_register = false;
        if (!entry.drives()) {
          int source = entry.net >= 0 ? data.nets[entry.net].driver : -1;
          result = source >= 0 ? value_at(source, clock) : kNoShared;
          from_register = source >= 0 && clocked_at(source, clock);
        } else if (entry.cell >= 0) {
          const auto& arcs = arcs_->get(design_, data.cells[entry.cell].master, corner);
          for (const Arc& arc : arcs) {
            if (arc.to != entry.port) continue;
            int input = -1;
            for (int other : data.cells[entry.cell].pins)
              if (data.pins[other].port == arc.from) input = other;
            if (input < 0 || !has_clock(input, clock)) continue;
            int reached = arc.edge != ArcEdge::kNone ? (clock_depth_[s][input] >= 0 ? input : kNoShared)
                                                     : value_at(input, clock);
            result = common_clock_pin(s, result, reached);
            from_register = from_register || arc.edge != ArcEdge::kNone || clocked_at(input, clock);
          }
        } else {
          result = kNoShared;  // input port
        }
        if (result == kNoStart) result = kNoShared;
        for (int t = first; t < last; ++t)
          if (group_clock[scenario.timing[t].group] == clock) {
            shared[t] = result;
            clocked[t] = from_register ? 1 : 0;
          }
      }
    }
  }
}

// OVERLAY
// The edited block as the timing propagation sees it: existing pins and nets
// with the edit's nets laid over them.
struct TimingModel::Overlay {
  const TimingModel& model;
  const Design& design;
  const ExportData& data;
  const Edit& edit;
  int pin_count, net_count;
  std::unordered_map<int, int> pin_net;        // pins whose net changed, to overlay net
  std::unordered_map<int, int> edit_net_of;    // existing net id to edit net index
  std::unordered_map<int, int> edit_cell_of;   // existing cell to edit cell index
  std::vector<int> new_pin_net;                // per edit pin
  std::vector<double> steiner_new, steiner_old;
  std::vector<int> pin_level;                  // per edit pin
  std::unordered_map<int, std::vector<double>> coupling_lost;  // untouched net, per corner

  Overlay(const TimingModel& model_in, const Edit& edit_in)
      : model(model_in), design(model_in.design_), data(model_in.design_.data), edit(edit_in) {
    pin_count = static_cast<int>(data.pins.size());
    net_count = static_cast<int>(data.nets.size());
    new_pin_net.assign(edit.pins.size(), -1);
    for (size_t k = 0; k < edit.cells.size(); ++k)
      if (edit.cells[k].existing >= 0) edit_cell_of[edit.cells[k].existing] = static_cast<int>(k);
    for (size_t k = 0; k < edit.nets.size(); ++k) {
      int id = net_id(static_cast<int>(k));
      if (edit.nets[k].existing >= 0) edit_net_of[edit.nets[k].existing] = static_cast<int>(k);
      for (int pin : edit.nets[k].pins) {
        if (pin < pin_count) pin_net[pin] = id;
        else new_pin_net[pin - pin_count] = id;
      }
    }
    // Existing pins that left a changed net without joining another are now
    // unconnected.
    for (const auto& net : edit.nets) {
      if (net.existing < 0) continue;
      for (int pin : data.nets[net.existing].pins)
        if (!pin_net.count(pin)) pin_net[pin] = -1;
    }
    for (const auto& net : edit.nets) {
      std::vector<Point> points;
      for (int pin : net.pins) points.push_back(point(pin));
      steiner_new.push_back(steiner_length(points));
      double old = 0;
      if (net.existing >= 0) {
        points.clear();
        for (int pin : data.nets[net.existing].pins) points.push_back(design.pin_point(pin));
        old = steiner_length(points);
      }
      steiner_old.push_back(old);
    }
    pin_level.assign(edit.pins.size(), -1);

    // Untouched neighbours lose the coupling to each rerouted net's old wire.
    size_t corners = model.spefs_.size();
    for (const auto& net : edit.nets) {
      if (net.existing < 0) continue;
      for (size_t c = 0; c < corners; ++c) {
        const auto& coupling = model.spefs_[c].coupling;
        if (coupling.empty()) continue;
        for (const auto& [neighbour, cap] : coupling[net.existing]) {
          if (edit_net_of.count(neighbour)) continue;
          auto& lost = coupling_lost[neighbour];
          lost.resize(corners, 0);
          lost[c] += cap;
        }
      }
    }

    // A loss below the wire floor is left to the rerouted net's own bound.
    for (auto entry = coupling_lost.begin(); entry != coupling_lost.end();) {
      bool material = false;
      for (double lost : entry->second) material = material || lost >= kWireCapFloor;
      entry = material ? std::next(entry) : coupling_lost.erase(entry);
    }
  }

  int net_id(int edit_index) const {
    const EditNet& net = edit.nets[edit_index];
    return net.existing >= 0 ? net.existing : net_count + edit_index;
  }
  int edit_index_of_net(int id) const {
    if (id >= net_count) return id - net_count;
    auto found = edit_net_of.find(id);
    return found == edit_net_of.end() ? -1 : found->second;
  }

  // PIN FACTS
  bool is_new(int pin) const { return pin >= pin_count; }
  const EditPin& edit_pin(int pin) const { return edit.pins[pin - pin_count]; }
  Point point(int pin) const { return is_new(pin) ? edit_pin(pin).at : design.pin_point(pin); }
  int net_of(int pin) const {
    if (is_new(pin)) return new_pin_net[pin - pin_count];
    auto found = pin_net.find(pin);
    return found == pin_net.end() ? data.pins[pin].net : found->second;
  }
  bool is_port(int pin) const { return !is_new(pin) && data.pins[pin].cell < 0; }
  int edit_cell(int pin) const {
    if (is_new(pin)) return edit_pin(pin).cell;
    int cell = data.pins[pin].cell;
    if (cell < 0) return -1;
    auto found = edit_cell_of.find(cell);
    return found == edit_cell_of.end() ? -1 : found->second;
  }
  const std::string& master(int pin) const {
    if (is_new(pin)) return edit.cells[edit_pin(pin).cell].master;
    return data.cells[data.pins[pin].cell].master;
  }
  const std::string& port(int pin) const { return is_new(pin) ? edit_pin(pin).port : data.pins[pin].port; }
  bool drives(int pin) const {
    if (is_new(pin)) return edit_pin(pin).direction == Direction::kOutput;
    return data.pins[pin].drives();
  }
  std::vector<int> cell_pins(int pin) const {
    if (is_new(pin)) return edit.cells[edit_pin(pin).cell].pins;
    return data.cells[data.pins[pin].cell].pins;
  }
  int sibling(int pin, const std::string& name) const {
    for (int other : cell_pins(pin))
      if (port(other) == name) return other;
    return -1;
  }
  double pin_cap(int corner, int pin) const {
    if (is_port(pin)) return design.pin_cap(corner, pin);
    const LibCell* cell = design.lib_cell(corner, master(pin));
    const LibPin* lib = cell ? cell->pin(port(pin)) : nullptr;
    return lib ? std::max(lib->rise_cap(), lib->fall_cap()) : 0;
  }

  // NETS
  std::vector<int> net_pins(int id) const {
    if (id < 0) return {};
    int index = edit_index_of_net(id);
    if (index >= 0) return edit.nets[index].pins;
    return data.nets[id].pins;
  }
  int driver(int id) const {
    if (id < 0) return -1;
    int index = edit_index_of_net(id);
    if (index < 0) return data.nets[id].driver;
    for (int pin : edit.nets[index].pins)
      if (drives(pin)) return pin;
    return -1;
  }
  bool tied(int id) const {
    int pin = driver(id);
    if (pin < 0 || is_port(pin)) return false;
    return design.master(master(pin)).tie;
  }
  // A rerouted net loses its whole wire, so its load is modeled afresh and
  // the start's own parasitics of that net no longer count.
  double load(int corner, int id) const {
    int index = edit_index_of_net(id);
    if (index < 0) {
      double load = model.reference_load_[corner][id];
      auto lost = coupling_lost.find(id);
      if (lost != coupling_lost.end()) load = std::max(0.0, load - lost->second[corner]);
      return load;
    }
    double load = wire_cap(corner, index);
    for (int pin : edit.nets[index].pins)
      if (!drives(pin) || is_port(pin)) load += pin_cap(corner, pin);
    return load;
  }

  // The start route's detour beyond its Steiner estimate stays with the net,
  // shrinking with the estimate where pins leave.
  double wire_length(int index) const {
    const EditNet& net = edit.nets[index];
    double length = steiner_new[index];
    if (net.existing < 0 || steiner_old[index] <= 0) return length;
    double routed = data.nets[net.existing].routed_length;
    if (routed < 0) return length;
    double detour = std::max(0.0, routed - steiner_old[index]);
    return length + detour * std::min(1.0, steiner_new[index] / steiner_old[index]);
  }
  double wire_cap(int corner, int index) const {
    const WireFit& fit = model.fits_[corner];
    double pins = static_cast<double>(edit.nets[index].pins.size());
    return fit.capacitance * wire_length(index) + fit.connection_capacitance * std::max(0.0, pins - 1);
  }

  // Capacitance by which a net's modeled load may be off: a share of a
  // modeled wire, or the whole coupling that an untouched net may keep.
  double load_uncertainty(int corner, int id) const {
    if (id < 0) return 0;
    int index = edit_index_of_net(id);
    if (index >= 0) return kWireCapShare * wire_cap(corner, index) + kWireCapFloor;
    auto lost = coupling_lost.find(id);
    return lost == coupling_lost.end() ? 0 : lost->second[corner];
  }

  // Elmore delay of one driver-to-sink segment; side branches are left out.
  double segment(int corner, const Point& from, const Point& to, double sink_cap) const {
    double length = manhattan(from, to);
    const WireFit& fit = model.fits_[corner];
    double resistance = fit.resistance * length + fit.connection_resistance;
    double capacitance = fit.capacitance * length + fit.connection_capacitance;
    return resistance * (capacitance / 2 + sink_cap);
  }

  int level(int pin) {
    if (!is_new(pin)) return model.level_[pin];
    int& value = pin_level[pin - pin_count];
    if (value >= 0) return value;
    value = 0;
    if (drives(pin)) {
      for (int other : cell_pins(pin))
        if (!drives(other)) value = std::max(value, level(other) + 1);
    } else {
      int source = driver(net_of(pin));
      if (source >= 0 && source != pin) value = level(source) + 1;
    }
    return value;
  }

  std::vector<int> fanout(int pin, int corner) const {
    std::vector<int> result;
    if (drives(pin)) {
      for (int other : net_pins(net_of(pin)))
        if (other != pin && !drives(other)) result.push_back(other);
    } else if (!is_port(pin)) {
      const auto& arcs = model.arcs_->get(design, master(pin), corner);
      for (const auto& arc : arcs)
        if (arc.from == port(pin)) {
          int to = sibling(pin, arc.to);
          if (to >= 0 && std::find(result.begin(), result.end(), to) == result.end()) result.push_back(to);
        }
    }
    return result;
  }
};

namespace {

struct Entry {
  int group;
  uint8_t rise, late;
  double arrival, slew, margin;
  bool switched = false;  // the critical path left the reference's somewhere upstream
  // Worst branch: the largest loss of any path through the pin against its
  // own reference arrival (later for max, earlier for min), with the error
  // bound summed along that branch. Unchanged paths count as no loss, so a
  // branch that is not the latest still shows at the endpoint.
  double loss = 0, loss_margin = 0;
  bool anchored = true;       // false where the pin has no reference for the group
  bool loss_switched = false; // the worst branch may start at another start point
  // Reference slack that no path of the worst branch had less of: the largest
  // pin slack met along the branch, each being the least over its paths.
  double branch_slack = -kInfinity;
  int shared = kNoStart;  // clock pin shared by every start point of the launching clock
};

// EXCEPTION STATES
// What the exception state of a path tag does at one check. The label is the
// timer's own text of each exception whose -from the path met, one after the
// other. A -through may still be pending, so it can't say that an exception
// takes effect, and the timer cuts a list after 21 names, so a cut list can't
// say that it stays out.
enum class StateAt { kNone, kFalse, kMaxDelay, kUnknown };

struct StateEffect {
  StateAt kind = StateAt::kNone;
  double delay = 0;  // kMaxDelay: the tightest maximum delay that takes effect, ns
};

struct ExceptionText {
  std::string type, analysis;  // analysis: min, max or empty for both
  double delay = NAN;          // PathDelay, ns
  bool through = false, to = false, cut = false, unread = false;
  std::string to_keyword;
  std::vector<std::string> to_names;
};

std::string unescape(const std::string& name) {
  std::string plain;
  for (size_t i = 0; i < name.size(); ++i) {
    if (name[i] == '\\' && i + 1 < name.size()) ++i;
    plain += name[i];
  }
  return plain;
}

bool read_exceptions(const std::string& label, std::vector<ExceptionText>& list) {
  std::vector<std::string> words;
  for (size_t i = 0; i < label.size();) {
    if (label[i] == ' ') {
      ++i;
      continue;
    }
    size_t end = label[i] == '{' ? label.find('}', i) : label.find(' ', i);
    if (label[i] == '{' && end == std::string::npos) return false;
    if (end == std::string::npos) end = label.size();
    else if (label[i] == '{') ++end;
    words.push_back(label.substr(i, end - i));
    i = end;
  }
  static const std::set<std::string> types = {"False", "PathDelay", "Multicycle", "Loop", "Filter", "Group"};
  for (size_t k = 0; k < words.size(); ++k) {
    const std::string& word = words[k];
    if (types.count(word)) {
      list.emplace_back();
      list.back().type = word;
      double delay = 0;
      if (word == "PathDelay" && k + 1 < words.size() && ends_with(words[k + 1], "ns") &&
          parse_double(words[k + 1].substr(0, words[k + 1].size() - 2), delay)) {
        list.back().delay = delay;
        ++k;
      }
      continue;
    }
    if (list.empty()) return false;  // a mark such as segment_start
    ExceptionText& entry = list.back();
    bool braced = k + 1 < words.size() && words[k + 1][0] == '{';
    if (word == "-min" || word == "-max") {
      entry.analysis = word.substr(1);
    } else if (word == "-from" && braced) {
      ++k;
    } else if (word == "-thru") {
      entry.through = true;
      while (k + 1 < words.size() && (words[k + 1][0] == '{' || words[k + 1] == "&&")) ++k;
    } else if ((word == "-to" || word == "-rise_to" || word == "-fall_to") && braced) {
      entry.to = true;
      entry.to_keyword = word;
      const std::string& braces = words[++k];
      std::string inner = braces.substr(1, braces.size() - 2);
      for (size_t at = 0; at <= inner.size();) {
        size_t comma = inner.find(", ", at);
        if (comma == std::string::npos) comma = inner.size();
        std::string name = inner.substr(at, comma - at);
        if (name == "...") entry.cut = true;
        else if (!name.empty()) entry.to_names.push_back(unescape(name));
        at = comma + 2;
      }
      if (entry.to_names.size() > 20) entry.cut = true;
    } else if (entry.type == "False" || entry.type == "PathDelay") {
      entry.unread = true;
    }
  }
  return true;
}

// A false path that takes effect wins over every other exception, as it does
// in the timer.
StateEffect exception_at(const std::string& label, bool late, const std::string& capture_clock,
                         const std::string& pin, const std::string& instance) {
  StateEffect effect;
  if (label == "-") return effect;
  std::vector<ExceptionText> list;
  effect.kind = StateAt::kUnknown;
  if (!read_exceptions(label, list)) return effect;
  bool unknown = false, excluded = false, bounded = false;
  double delay = kInfinity;
  for (const auto& entry : list) {
    // A path group moves no required time.
    if (entry.type == "Group") continue;

    // A setup multicycle also moves the hold check.
    bool applies = entry.analysis.empty() || (entry.analysis == "max") == late ||
                   (entry.type == "Multicycle" && entry.analysis == "max");
    if (!applies) continue;

    // The -to comes first: an exception whose whole -to list names neither the
    // capture clock, the pin nor its instance does nothing here.
    bool named = !entry.to;
    for (const auto& name : entry.to_names)
      if (name == capture_clock || name == pin || name == instance) named = true;
    if (!named) {
      if (entry.cut) unknown = true;
      continue;
    }

    if (entry.unread || entry.through || (entry.to && entry.to_keyword != "-to")) {
      unknown = true;
      continue;
    }
    if (entry.type == "False") {
      excluded = true;
    } else if (entry.type == "PathDelay" && late && entry.analysis == "max" && std::isfinite(entry.delay)) {
      bounded = true;
      delay = std::min(delay, entry.delay);
    } else {
      unknown = true;
    }
  }
  effect.kind = excluded ? StateAt::kFalse : unknown ? StateAt::kUnknown : bounded ? StateAt::kMaxDelay : StateAt::kNone;
  if (effect.kind == StateAt::kMaxDelay) effect.delay = delay;
  return effect;
}

double slack_of(const PinTiming* row) {
  return row && !std::isnan(row->slack) ? static_cast<double>(row->slack) : -kInfinity;
}

// Arrival change as a loss: later for max, earlier for min.
double as_loss(bool late, double change) { return late ? change : -change; }

}  // namespace

Judgement TimingModel::judge(const Edit& edit, bool keep_endpoints, bool trace) const {
  const ExportData& data = design_.data;
  Overlay overlay(*this, edit);
  Judgement judgement;
  for (size_t k = 0; k < edit.nets.size(); ++k) judgement.wire_length += overlay.steiner_new[k];

  size_t scenario_count = data.scenarios.size();
  std::vector<Judgement> partial(scenario_count);
  std::vector<std::exception_ptr> failures(scenario_count);

  // Levels of edit pins are computed before the threads share the overlay.
  for (size_t p = 0; p < edit.pins.size(); ++p) overlay.level(overlay.pin_count + static_cast<int>(p));

  auto run = [&](size_t s) {
    try {
      const Scenario& scenario = data.scenarios[s];
      int corner = scenario_corner_[s];
      Judgement& result = partial[s];
      result.scenarios.resize(1);
      ScenarioSummary& summary = result.scenarios[0];
      summary = reference_summary_[s];

      std::vector<TimingGroup> groups = scenario.groups;
      auto group_for = [&](const std::string& clock, char edge, const std::string& exception) {
        for (size_t g = 0; g < groups.size(); ++g)
          if (groups[g].clock == clock && groups[g].edge == edge && groups[g].exception == exception)
            return static_cast<int>(g);
        groups.push_back(TimingGroup{clock, edge, exception});
        return static_cast<int>(groups.size()) - 1;
      };

      auto reference_entries = [&](int pin) {
        std::vector<Entry> entries;
        if (overlay.is_new(pin)) return entries;
        for (int t = scenario.timing_first[pin]; t < scenario.timing_first[pin + 1]; ++t) {
          const PinTiming& row = scenario.timing[t];
          entries.push_back(Entry{row.group, row.rise, row.late, row.arrival, row.slew, 0});
          entries.back().branch_slack = slack_of(&row);
          entries.back().shared = reference_shared_[s][t];
        }
        return entries;
      };
      auto reference_row = [&](int pin, int group, int rise, int late) -> const PinTiming* {
        if (overlay.is_new(pin)) return nullptr;
        for (int t = scenario.timing_first[pin]; t < scenario.timing_first[pin + 1]; ++t) {
          const PinTiming& row = scenario.timing[t];
          if (row.group == group && row.rise == rise && row.late == late) return &row;
        }
        return nullptr;
      };
      auto row_from_register = [&](const PinTiming* row) {
        return reference_clocked_[s][row - scenario.timing.data()] != 0;
      };

      std::unordered_map<int, std::vector<Entry>> value;
      auto current = [&](int pin) -> std::vector<Entry> {
        auto found = value.find(pin);
        if (found != value.end()) return found->second;
        return reference_entries(pin);
      };

      // Cells modeled absolutely: used spares and new cells.
      auto absolute = [&](int pin) { return overlay.edit_cell(pin) >= 0; };

      // SINK PINS
      auto evaluate_sink = [&](int pin) {
        std::vector<Entry> result_entries;
        int net = overlay.net_of(pin);
        int source = overlay.driver(net);
        if (net < 0 || source < 0 || overlay.tied(net)) return result_entries;
        int index = overlay.edit_index_of_net(net);
        bool changed = index >= 0;
        bool kept = !overlay.is_new(pin) && !overlay.is_new(source) && data.pins[pin].net == net &&
                    net < overlay.net_count && data.nets[net].driver == source;
        double sink_cap = overlay.pin_cap(corner, pin);
        double model_new = overlay.segment(corner, overlay.point(source), overlay.point(pin), sink_cap);
        double model_old = kept ? overlay.segment(corner, design_.pin_point(source), design_.pin_point(pin), sink_cap) : 0;
        for (const Entry& from : current(source)) {
          double derate = from.late ? data.net_derate_late : data.net_derate_early;
          Entry entry = from;
          const PinTiming* sink_ref = kept ? reference_row(pin, from.group, from.rise, from.late) : nullptr;
          const PinTiming* source_ref = kept ? reference_row(source, from.group, from.rise, from.late) : nullptr;
          if (sink_ref && source_ref) {
            double wire = sink_ref->arrival - source_ref->arrival;
            double slew_offset = sink_ref->slew - source_ref->slew;
            double change = changed ? (model_new - model_old) * derate : 0;
            double bound = std::fabs(change) >= kDelayEpsilon ? kChangedWireShare * std::fabs(change) + kChangedWireFloor : 0;
            // The router gives every sink of a rerouted net a new wire, so the
            // whole wire is bounded as a new one.
            if (changed) bound = std::max(bound, kNewWireShare * std::max(0.0, wire + change) + kNewWireFloor);
            entry.arrival = from.arrival + wire + change;
            entry.slew = std::max(0.0, from.slew + slew_offset + kSlewPerElmore * change);
            entry.margin += bound;
            if (from.anchored) {
              entry.loss = from.loss + as_loss(from.late, change);
              entry.loss_margin = from.loss_margin + bound;
              entry.branch_slack = std::max(from.branch_slack, slack_of(sink_ref));
            } else {
              entry.loss = as_loss(from.late, entry.arrival - sink_ref->arrival);
              entry.loss_margin = entry.margin;
              entry.loss_switched = true;
              entry.branch_slack = slack_of(sink_ref);
            }
          } else {
            double wire = model_new * derate;
            entry.arrival = from.arrival + wire;
            entry.slew = std::sqrt(from.slew * from.slew + std::pow(kSlewPerElmore * wire, 2));
            entry.margin += kNewWireShare * wire + kNewWireFloor;
            // A new connection: every path through the pin is new, so its loss
            // is taken against the pin's own reference arrival.
            const PinTiming* own = reference_row(pin, from.group, from.rise, from.late);
            entry.anchored = own != nullptr;
            entry.loss = own ? as_loss(from.late, entry.arrival - own->arrival) : 0;
            entry.loss_margin = own ? entry.margin : 0;
            entry.loss_switched = true;
            entry.branch_slack = slack_of(own);
          }
          result_entries.push_back(entry);
        }
        return result_entries;
      };

      // Launch group at a register output. The clock tag's exception state
      // goes on without its clock marks. Exceptions that start at the register
      // itself show only in the output's own reference rows, so a reference
      // group of the same clock, edge and analysis is taken first.
      auto launch_group = [&](int pin, int clock_group, bool late) {
        TimingGroup launch = groups[clock_group];
        std::string state = launch.exception;
        for (const std::string mark : {"clock", "genclk"})
          if (state == mark) state.clear();
          else if (state.compare(0, mark.size() + 1, mark + " ") == 0) state.erase(0, mark.size() + 1);
        if (state.empty()) state = "-";
        int chosen = -1;
        if (!overlay.is_new(pin))
          for (int t = scenario.timing_first[pin]; t < scenario.timing_first[pin + 1]; ++t) {
            const PinTiming& row = scenario.timing[t];
            const TimingGroup& group = groups[row.group];
            if (row.late != late || group.clock != launch.clock || group.edge != launch.edge) continue;
            if (chosen < 0 || group.exception == state) chosen = row.group;
            if (group.exception == state) break;
          }
        return chosen >= 0 ? chosen : group_for(launch.clock, launch.edge, state);
      };

      // Tree pin of a clock pin after the edit. A pin on a changed net stands
      // at its new driver, and a tree path through a pin whose net or driver
      // changed gives no shared pin.
      auto clock_node = [&](int pin) {
        int node = pin;
        if (overlay.is_new(pin) || overlay.net_of(pin) != data.pins[pin].net) node = overlay.driver(overlay.net_of(pin));
        if (node < 0 || overlay.is_new(node) || clock_depth_[s][node] < 0) return kNoShared;
        for (int above = node; above >= 0; above = clock_parent_[s][above]) {
          int net = overlay.net_of(above);
          if (net != data.pins[above].net) return kNoShared;
          if (!data.pins[above].drives() && overlay.driver(net) != clock_parent_[s][above]) return kNoShared;
        }
        return node;
      };

      // DRIVER PINS
      auto evaluate_output = [&](int pin) {
        std::vector<Entry> result_entries;
        if (overlay.is_port(pin)) return reference_entries(pin);
        const auto& arcs = arcs_->get(design_, overlay.master(pin), corner);
        int net = overlay.net_of(pin);
        double load_new = net >= 0 ? overlay.load(corner, net) : 0;
        double load_ref = (!overlay.is_new(pin) && data.pins[pin].net >= 0)
                              ? reference_load_[corner][data.pins[pin].net]
                              : load_new;
        bool is_absolute = absolute(pin);
        double uncertainty = net >= 0 ? overlay.load_uncertainty(corner, net) : 0;

        // An untouched neighbour of a rerouted net keeps between none and all of
        // its start coupling to the old wire, so late arrivals take the whole
        // start load and early ones the load without that coupling.
        double load_late = load_new, load_early = load_new;
        if (net >= 0 && overlay.coupling_lost.count(net) && overlay.edit_index_of_net(net) < 0) {
          load_late = reference_load_[corner][net];
          uncertainty = 0;
        }

        struct Contribution {
          int group;
          uint8_t rise, late;
          double arrival, slew, bound, in_margin;
          bool referenced;
          double reference_arrival, reference_slew;  // this arc at the reference point
          bool switched;
          double loss = 0, loss_margin = 0;
          bool anchored = false, loss_switched = false;
          double branch_slack = -kInfinity;
          int shared = kNoStart;
        };
        std::vector<Contribution> contributions;
        for (const Arc& arc : arcs) {
          if (arc.to != overlay.port(pin)) continue;
          int input = overlay.sibling(pin, arc.from);
          if (input < 0) continue;
          for (const Entry& in : current(input)) {
            if (arc.edge == ArcEdge::kRising && !in.rise) continue;
            if (arc.edge == ArcEdge::kFalling && in.rise) continue;
            int group = in.group;
            if (arc.edge != ArcEdge::kNone) group = launch_group(pin, group, in.late);
            const PinTiming* in_ref = (!is_absolute && arc.edge == ArcEdge::kNone)
                                          ? reference_row(input, in.group, in.rise, in.late)
                                          : (!is_absolute ? reference_row(input, in.group, in.rise, in.late) : nullptr);
            for (int out_rise = 0; out_rise < 2; ++out_rise) {
              if (arc.edge == ArcEdge::kNone) {
                if (arc.sense == Sense::kPositive && out_rise != in.rise) continue;
                if (arc.sense == Sense::kNegative && out_rise == in.rise) continue;
              }
              const LookupTable& delay_table = out_rise ? arc.table->cell_rise : arc.table->cell_fall;
              const LookupTable& slew_table = out_rise ? arc.table->rise_transition : arc.table->fall_transition;
              if (delay_table.empty()) continue;
              double derate = in.late ? data.cell_derate_late : data.cell_derate_early;
              double load = in.late ? load_late : load_early;
              double delay = table_lookup(delay_table, in.slew, load) * derate;
              double slew = table_lookup(slew_table, in.slew, load);

              // Delay over the load's own uncertainty, either way
              double load_bound = 0;
              if (uncertainty > 0) {
                double above = table_lookup(delay_table, in.slew, load + uncertainty) * derate;
                double below = table_lookup(delay_table, in.slew, std::max(0.0, load - uncertainty)) * derate;
                load_bound = std::max(std::fabs(above - delay), std::fabs(delay - below));
              }
              Contribution item{group, static_cast<uint8_t>(out_rise), in.late, in.arrival + delay, slew, 0,
                                in.margin, false, 0, 0, in.switched};
              item.shared = arc.edge != ArcEdge::kNone ? clock_node(input) : in.shared;
              if (in_ref) {
                double reference_delay = table_lookup(delay_table, in_ref->slew, load_ref) * derate;
                item.referenced = true;
                item.reference_arrival = in_ref->arrival + reference_delay;
                item.reference_slew = table_lookup(slew_table, in_ref->slew, load_ref);
                double change = delay - reference_delay;
                item.bound = std::fabs(change) >= kDelayEpsilon ? kChangedCellShare * std::fabs(change) + kChangedCellFloor : 0;
                item.bound += load_bound;
                if (in.anchored) {
                  item.anchored = true;
                  item.loss = in.loss + as_loss(in.late, change);
                  item.loss_margin = in.loss_margin + item.bound;
                  item.loss_switched = in.loss_switched;
                  item.branch_slack = in.branch_slack;
                }
              } else {
                item.bound = kNewCellShare * delay + kNewCellFloor + load_bound;
              }
              contributions.push_back(item);
            }
          }
        }

        // Shared clock pins are kept per launching clock, as in the reference.
        std::map<std::string, int> shared_by_clock;
        for (const auto& item : contributions) {
          auto found = shared_by_clock.emplace(groups[item.group].clock, kNoStart).first;
          found->second = common_clock_pin(s, found->second, item.shared);
        }

        // One output entry per group, transition and analysis.
        std::map<std::tuple<int, int, int>, std::vector<const Contribution*>> keyed;
        for (const auto& item : contributions) keyed[{item.group, item.rise, item.late}].push_back(&item);
        for (const auto& [key, items] : keyed) {
          auto [group, rise, late] = key;
          const PinTiming* out_ref = is_absolute ? nullptr : reference_row(pin, group, rise, late);
          bool differential = out_ref != nullptr;
          double offset = 0;
          const Contribution* anchor_item = nullptr;
          if (differential) {
            // The timer's own arrival anchors the model: the offset carries
            // whatever the lookup misses at the reference point.
            double anchor = late ? -1e30 : 1e30;
            for (const Contribution* item : items)
              if (item->referenced && (late ? item->reference_arrival > anchor : item->reference_arrival < anchor)) {
                anchor = item->reference_arrival;
                anchor_item = item;
              }
            if (anchor_item) offset = out_ref->arrival - anchor;
            else differential = false;
          }
          Entry entry{group, static_cast<uint8_t>(rise), static_cast<uint8_t>(late), late ? -1e30 : 1e30, 0, 0};
          std::string clock = groups[group].clock;
          entry.shared = clock == "-" ? kNoShared : shared_by_clock[clock];
          if (entry.shared == kNoStart) entry.shared = kNoShared;
          double bound_edge = late ? -1e30 : 1e30;
          const Contribution* critical = nullptr;
          entry.anchored = out_ref != nullptr;
          double worst_loss = -1e30;
          for (const Contribution* item : items) {
            double arrival = item->arrival + (differential && item->referenced ? offset : 0);
            if (late ? arrival > entry.arrival : arrival < entry.arrival) {
              entry.arrival = arrival;
              critical = item;
            }
            double edge = late ? arrival + item->in_margin + item->bound : arrival - item->in_margin - item->bound;
            bound_edge = late ? std::max(bound_edge, edge) : std::min(bound_edge, edge);
            if (!out_ref) continue;
            // Worst branch
            double loss = item->loss, loss_margin = item->loss_margin, branch_slack = item->branch_slack;
            bool loss_switched = item->loss_switched;
            if (!item->anchored || !differential) {
              loss = as_loss(late, arrival - out_ref->arrival);
              loss_margin = item->in_margin + item->bound;
              loss_switched = true;
              branch_slack = slack_of(out_ref);
            }
            // The branch kept stands for both, so its slack floor is lowered
            // to what the other branch would reach with the kept loss.
            double total = loss + loss_margin;
            if (worst_loss <= -1e29) {
              entry.branch_slack = branch_slack;
            } else if (total > worst_loss) {
              entry.branch_slack = std::min(branch_slack, entry.branch_slack + (total - worst_loss));
            } else {
              entry.branch_slack = std::min(entry.branch_slack, branch_slack + (worst_loss - total));
            }
            if (total > worst_loss) {
              worst_loss = total;
              entry.loss = loss;
              entry.loss_margin = loss_margin;
              entry.loss_switched = loss_switched;
            }
          }
          if (out_ref) entry.branch_slack = std::max(entry.branch_slack, slack_of(out_ref));
          if (!critical) continue;
          entry.margin = late ? bound_edge - entry.arrival : entry.arrival - bound_edge;
          entry.switched = critical->switched || (differential && critical != anchor_item);
          if (differential && critical->referenced) entry.slew = std::max(0.0, out_ref->slew + critical->slew - critical->reference_slew);
          else entry.slew = critical->slew;
          result_entries.push_back(entry);
        }
        return result_entries;
      };

      // INPUT PORTS
      // The mode's driving cell or drive resistance at the new load, as a
      // delta on the timer's arrival and slew at the port. The timer puts the
      // driving cell's delay on the port's wires, so the net derate applies.
      auto mode_drives = data.port_drives.find(scenario.mode);
      auto port_drives = [&](int pin) -> const PortDrives* {
        if (mode_drives == data.port_drives.end()) return nullptr;
        auto found = mode_drives->second.find(pin);
        return found == mode_drives->second.end() ? nullptr : &found->second;
      };
      auto evaluate_port = [&](int pin, const PortDrives& drives) {
        std::vector<Entry> entries = reference_entries(pin);
        int net = overlay.net_of(pin);
        if (net < 0 || net != data.pins[pin].net) return entries;
        double load_new = overlay.load(corner, net);
        double load_ref = reference_load_[corner][net];
        double uncertainty = overlay.load_uncertainty(corner, net);
        double load_late = load_new, load_early = load_new;
        if (overlay.coupling_lost.count(net) && overlay.edit_index_of_net(net) < 0) {
          load_late = load_ref;
          uncertainty = 0;
        }

        for (Entry& entry : entries) {
          const PortDrive& drive = drives.row[entry.late][entry.rise];
          double load = entry.late ? load_late : load_early;
          double derate = entry.late ? data.net_derate_late : data.net_derate_early;
          bool modeled = false;
          double delay_change = 0, slew_change = 0, load_bound = 0;
          if (!drive.cell.empty()) {
            const auto& arcs = arcs_->get(design_, drive.cell, corner);
            std::string from = drive_from_pin(design_.lib_cell(corner, drive.cell), arcs, drive);
            double chosen = entry.late ? -kInfinity : kInfinity;
            for (const Arc& arc : arcs) {
              if (arc.from != from || arc.to != drive.to_pin) continue;
              const LookupTable& delay_table = entry.rise ? arc.table->cell_rise : arc.table->cell_fall;
              const LookupTable& slew_table = entry.rise ? arc.table->rise_transition : arc.table->fall_transition;
              if (delay_table.empty()) continue;
              for (int from_rise = 0; from_rise < 2; ++from_rise) {
                if (arc.edge == ArcEdge::kRising && !from_rise) continue;
                if (arc.edge == ArcEdge::kFalling && from_rise) continue;
                if (arc.edge == ArcEdge::kNone && arc.sense == Sense::kPositive && from_rise != entry.rise) continue;
                if (arc.edge == ArcEdge::kNone && arc.sense == Sense::kNegative && from_rise == entry.rise) continue;
                double input_slew = from_rise ? drive.transition_rise : drive.transition_fall;
                double delay = table_lookup(delay_table, input_slew, load) * derate;
                if (entry.late ? delay <= chosen : delay >= chosen) continue;
                chosen = delay;
                modeled = true;
                delay_change = delay - table_lookup(delay_table, input_slew, load_ref) * derate;
                slew_change = table_lookup(slew_table, input_slew, load) - table_lookup(slew_table, input_slew, load_ref);
                load_bound = 0;
                if (uncertainty > 0) {
                  double above = table_lookup(delay_table, input_slew, load + uncertainty) * derate;
                  double below = table_lookup(delay_table, input_slew, std::max(0.0, load - uncertainty)) * derate;
                  load_bound = std::max(std::fabs(above - delay), std::fabs(delay - below));
                }
              }
            }
          } else if (!std::isnan(drive.resistance)) {
            modeled = true;
            delay_change = drive.resistance * (load - load_ref) * derate;
            slew_change = drive.resistance * (load - load_ref);
            load_bound = drive.resistance * uncertainty * derate;
          }
          if (!modeled) continue;

          double bound = std::fabs(delay_change) >= kDelayEpsilon
                             ? kChangedCellShare * std::fabs(delay_change) + kChangedCellFloor
                             : 0;
          bound += load_bound;
          entry.arrival += delay_change;
          entry.slew = std::max(0.0, entry.slew + slew_change);
          entry.margin += bound;
          entry.loss += as_loss(entry.late, delay_change);
          entry.loss_margin += bound;
        }
        return entries;
      };

      // PROPAGATION
      using Item = std::pair<int, int>;  // level, pin
      std::priority_queue<Item, std::vector<Item>, std::greater<Item>> queue;
      std::unordered_set<int> queued;
      auto push = [&](int pin) {
        if (queued.insert(pin).second) queue.emplace(overlay.level(pin), pin);
      };
      for (const auto& net : edit.nets)
        for (int pin : net.pins) push(pin);
      for (const auto& cell : edit.cells)
        for (int pin : cell.pins)
          if (overlay.drives(pin)) push(pin);
      // Pins that left a changed net lose their arrivals.
      for (const auto& [pin, net] : overlay.pin_net)
        if (net < 0) push(pin);
      for (const auto& [net, lost] : overlay.coupling_lost) {
        int source = overlay.driver(net);
        if (source >= 0 && (!overlay.is_port(source) || port_drives(source))) push(source);
      }

      auto same = [](const std::vector<Entry>& a, const std::vector<Entry>& b) {
        if (a.size() != b.size()) return false;
        for (const Entry& x : a) {
          bool found = false;
          for (const Entry& y : b)
            if (x.group == y.group && x.rise == y.rise && x.late == y.late) {
              found = std::fabs(x.arrival - y.arrival) < kArrivalEpsilon && std::fabs(x.slew - y.slew) < kDelayEpsilon &&
                      std::fabs(x.margin - y.margin) < kArrivalEpsilon && std::fabs(x.loss - y.loss) < kArrivalEpsilon &&
                      std::fabs(x.loss_margin - y.loss_margin) < kArrivalEpsilon && x.anchored == y.anchored &&
                      x.shared == y.shared &&
                      (x.branch_slack == y.branch_slack || std::fabs(x.branch_slack - y.branch_slack) < kArrivalEpsilon);
              break;
            }
          if (!found) return false;
        }
        return true;
      };

      size_t evaluations = 0;
      while (!queue.empty()) {
        int pin = queue.top().second;
        queue.pop();
        queued.erase(pin);
        ++evaluations;
        std::vector<Entry> entries;
        if (overlay.is_port(pin) && overlay.drives(pin)) {
          const PortDrives* drives = port_drives(pin);
          if (!drives) continue;
          entries = evaluate_port(pin, *drives);
        } else {
          entries = overlay.drives(pin) ? evaluate_output(pin) : evaluate_sink(pin);
        }
        if (same(entries, current(pin)) && value.count(pin)) continue;
        bool unchanged = same(entries, current(pin));
        value[pin] = std::move(entries);
        if (unchanged && !overlay.is_new(pin)) continue;
        for (int next : overlay.fanout(pin, corner)) push(next);
      }

      // ENDPOINTS
      const Scenario& reference = scenario;

      // Setup, hold, recovery or removal time of a pin at a data slew, with
      // the clock pin's slew now or in the reference; NaN where Liberty has
      // no such check.
      struct Constraint {
        double value = std::numeric_limits<double>::quiet_NaN();
        int clock_pin = -1;
        bool rising_clock = true;
        bool asynchronous = false;
      };
      auto constraint_of = [&](int pin, int rise, bool late, double data_slew, bool before) {
        Constraint found;
        if (overlay.is_port(pin)) return found;
        for (const ConstraintArc& arc : arcs_->checks(design_, overlay.master(pin), corner)) {
          if (arc.pin != overlay.port(pin) || arc.setup != late) continue;
          const LookupTable& table = rise ? arc.table->rise_constraint : arc.table->fall_constraint;
          if (table.empty()) continue;
          found.clock_pin = overlay.sibling(pin, arc.related);
          found.rising_clock = arc.rising_clock;
          found.asynchronous = arc.asynchronous;
          double clock_slew = 0;
          if (found.clock_pin >= 0)
            for (const Entry& entry : before ? reference_entries(found.clock_pin) : current(found.clock_pin))
              if (entry.rise == (arc.rising_clock ? 1 : 0)) clock_slew = std::max(clock_slew, entry.slew);
          found.value = constraint_lookup(table, data_slew, clock_slew);
          break;
        }
        return found;
      };

      // Change of the required time from the setup or hold time alone.
      auto required_change = [&](int pin, const Entry& entry, const PinTiming& ref, bool late, double& bound) {
        bound = 0;
        Constraint now = constraint_of(pin, entry.rise, late, entry.slew, false);
        Constraint before = constraint_of(pin, entry.rise, late, ref.slew, true);
        if (std::isnan(now.value) || std::isnan(before.value)) return 0.0;
        double change = now.value - before.value;
        if (std::fabs(change) >= kDelayEpsilon) bound = kChangedCellShare * std::fabs(change) + kChangedCellFloor;
        return late ? -change : change;
      };

      // Late minus early arrival of a capture clock at a register's clock
      // pin, the larger of the reference and the edit.
      auto clock_spread = [&](int pin, const std::string& clock) {
        if (overlay.is_port(pin)) return 0.0;
        const LibCell* owner = design_.lib_cell(corner, overlay.master(pin));
        if (!owner) return 0.0;
        double spread = 0;
        for (const auto& candidate : owner->pins) {
          if (!candidate.clock) continue;
          int clock_pin = overlay.sibling(pin, candidate.name);
          if (clock_pin < 0) continue;
          for (bool before : {true, false})
            for (int rise = 0; rise < 2; ++rise) {
              double late_arrival = -1e30, early_arrival = 1e30;
              for (const Entry& entry : before ? reference_entries(clock_pin) : current(clock_pin)) {
                if (entry.rise != rise || (!clock.empty() && groups[entry.group].clock != clock)) continue;
                if (entry.late) late_arrival = std::max(late_arrival, entry.arrival);
                else early_arrival = std::min(early_arrival, entry.arrival);
              }
              if (late_arrival > -1e29 && early_arrival < 1e29) spread = std::max(spread, late_arrival - early_arrival);
            }
        }
        return spread;
      };
      auto capture_clock = [&](const EndpointCheck& row) {
        return row.clock >= 0 ? reference.clock_names[row.clock] : std::string();
      };

      // Shared clock pin of a row: the deepest pin of the capture clock path
      // that the clock path of every start point reaching the endpoint passes.
      auto shared_pin = [&](int pin, const EndpointCheck& row, const Entry& now, bool late) {
        std::string clock = capture_clock(row);
        if (clock.empty() || groups[row.group].clock != clock || now.shared < 0) return kNoShared;
        Constraint arc = constraint_of(pin, row.rise, late, 0, true);
        if (arc.clock_pin < 0) return kNoShared;
        return common_clock_pin(s, now.shared, clock_node(arc.clock_pin));
      };

      // Late minus early arrival of a clock at a tree pin, the smaller over
      // rise and fall, before and after the edit.
      auto least_spread = [&](int pin, const std::string& clock) {
        double least = kInfinity;
        for (bool before : {true, false})
          for (int rise = 0; rise < 2; ++rise) {
            double late_arrival = -1e30, early_arrival = 1e30;
            for (const Entry& entry : before ? reference_entries(pin) : current(pin)) {
              if (entry.rise != rise || groups[entry.group].clock != clock) continue;
              if (entry.late) late_arrival = std::max(late_arrival, entry.arrival);
              else early_arrival = std::min(early_arrival, entry.arrival);
            }
            if (late_arrival > -1e29 && early_arrival < 1e29) least = std::min(least, late_arrival - early_arrival);
          }
        return std::isfinite(least) ? std::max(0.0, least) : 0.0;
      };

      // Change of the capture clock at a register whose clock pin moved or
      // whose clock net changed. Setup captures on the early arrival and hold
      // on the late one; the slack moves with it.
      struct Capture {
        double change = 0;       // modeled slack change
        double loss = 0, loss_margin = 0;  // worst slack loss and its bound
        bool moved = false;
        bool switched = false;   // the clock path itself is new
      };
      auto capture_of = [&](int pin, const EndpointCheck& row, bool late) {
        Capture capture;
        if (overlay.is_port(pin)) return capture;
        Constraint arc = constraint_of(pin, row.rise, late, 0, true);
        if (arc.clock_pin < 0 || !value.count(arc.clock_pin)) return capture;
        std::string clock = capture_clock(row);
        double worst = -1e30;
        for (const Entry& entry : value.at(arc.clock_pin)) {
          if (entry.rise != (arc.rising_clock ? 1 : 0) || entry.late == late) continue;
          if (!clock.empty() && groups[entry.group].clock != clock) continue;
          const PinTiming* ref = reference_row(arc.clock_pin, entry.group, entry.rise, entry.late);
          if (!ref) continue;
          double loss = entry.anchored ? entry.loss : as_loss(entry.late, entry.arrival - ref->arrival);
          double bound = entry.anchored ? entry.loss_margin : entry.margin;
          if (std::fabs(entry.arrival - ref->arrival) >= kArrivalEpsilon || bound >= kArrivalEpsilon ||
              std::fabs(loss) >= kArrivalEpsilon)
            capture.moved = true;
          if (loss + bound <= worst) continue;
          worst = loss + bound;
          capture.change = -as_loss(entry.late, entry.arrival - ref->arrival);
          capture.loss = loss;
          capture.loss_margin = bound;
          capture.switched = entry.loss_switched || !entry.anchored;
        }
        return capture;
      };

      // Capture edge against launch edge, as the timer takes it by default:
      // setup at the nearest later capture edge over the common period, hold
      // one capture period before it or at the next launch edge.
      auto clock_definition = [&](const std::string& name) -> const ClockDefinition* {
        auto table = data.clocks.find(reference.mode);
        if (table == data.clocks.end()) return nullptr;
        for (const auto& clock : table->second)
          if (clock.name == name) return &clock;
        return nullptr;
      };
      auto capture_time = [&](const TimingGroup& launch, const std::string& capture_name, char capture_edge, bool late,
                              double& time) {
        const ClockDefinition* from = clock_definition(launch.clock);
        const ClockDefinition* to = clock_definition(capture_name);
        if (!from || !to || from->period <= 0 || to->period <= 0 || from->waveform.size() < 2 || to->waveform.size() < 2)
          return false;
        double first = from->waveform[launch.edge == 'r' ? 0 : 1];
        double origin = to->waveform[capture_edge == 'r' ? 0 : 1];
        double setup = 1e30, hold = -1e30;
        for (int i = 0; i < 1000; ++i) {
          double launch_time = first + i * from->period;
          double edge = origin + (std::floor((launch_time - origin) / to->period + 1e-9) + 1) * to->period;
          if (edge <= launch_time + 1e-9) edge += to->period;
          setup = std::min(setup, edge - launch_time);
          hold = std::max(hold, std::max(edge - to->period - launch_time, edge - launch_time - from->period));
          double rest = std::fmod((i + 1) * from->period, to->period);
          if (rest < 1e-6 || to->period - rest < 1e-6) break;
        }
        time = first + (late ? setup : hold);
        return true;
      };

      // Required time of a group that is new at a checked pin. A row of the
      // same exception state at the pin anchors it; without one, a register
      // pin takes it from the capture edge and its own clock arrival. An
      // exception state of the group's own, a port or an unclocked launch
      // gives none.
      struct Derived {
        bool found = false;
        bool unconstrained = false;  // a false path at every capture clock
        double required = 0, margin = 0;
        Check check = Check::kSetup;
        std::string why;
      };
      auto derive_required = [&](int pin, const Entry& entry) {
        Derived derived;
        bool late = entry.late;
        const TimingGroup& launch = groups[entry.group];
        derived.check = late ? Check::kSetup : Check::kHold;
        if (launch.clock == "-") {
          derived.why = "an unclocked launch has no required time";
          return derived;
        }
        std::string unresolved = "no required time of exception state " + launch.exception + " at this pin";
        if (overlay.is_port(pin)) {
          derived.why = launch.exception != "-" ? unresolved : "no required time of this launching clock at the port";
          return derived;
        }
        Constraint now = constraint_of(pin, entry.rise, late, entry.slew, false);
        if (std::isnan(now.value) || now.clock_pin < 0) {
          derived.why = "no setup or hold arc at this pin";
          return derived;
        }
        if (now.asynchronous) derived.check = late ? Check::kRecovery : Check::kRemoval;

        // Capture clocks and their source edge at the clock pin, from the
        // clock's own rows there.
        std::vector<const Entry*> captures;
        std::vector<Entry> clock_entries = current(now.clock_pin);
        for (const Entry& clock_entry : clock_entries)
          if (clock_entry.rise == (now.rising_clock ? 1 : 0) && clock_entry.late != late &&
              groups[clock_entry.group].clock != "-")
            captures.push_back(&clock_entry);
        if (captures.empty()) {
          derived.why = "no capture clock reaches " + data.pins[now.clock_pin].name;
          return derived;
        }
        bool clock_moved = value.count(now.clock_pin) > 0;

        // Exception states per capture clock: a false path that takes effect
        // leaves the check untimed, one that stays out leaves it plain.
        const std::string& pin_name = data.pins[pin].name;
        std::string instance = data.cells[data.pins[pin].cell].name;
        auto state_at = [&](const std::string& label, const std::string& clock) {
          return exception_at(label, late, clock, pin_name, instance).kind;
        };
        size_t excluded = 0;
        for (const Entry* capture : captures) {
          StateAt state = state_at(launch.exception, groups[capture->group].clock);
          if (state == StateAt::kUnknown) {
            derived.why = unresolved;
            return derived;
          }
          if (state == StateAt::kFalse) ++excluded;
        }
        if (excluded == captures.size()) {
          derived.unconstrained = true;
          derived.why = "false path";
          return derived;
        }

        // Anchor: a row of the same capture clock whose exception state does
        // nothing at this check
        double best = late ? 1e30 : -1e30;
        int first = reference.check_first[pin], last = reference.check_first[pin + 1];
        for (const Entry* capture : captures) {
          const TimingGroup& clock_group = groups[capture->group];
          StateEffect effect = exception_at(launch.exception, late, clock_group.clock, pin_name, instance);
          if (effect.kind == StateAt::kFalse) continue;
          const SdcLimits& sdc = limits_[s];
          double capture_at = 0;
          if (!capture_time(launch, clock_group.clock, clock_group.edge, late, capture_at)) continue;
          double required = 0, margin = 0;
          bool anchored = false;
          // A maximum delay reads only the capture latency less the uncertainty
          // off the anchor, so a capture clock that the edit moves is followed.
          bool bounded = effect.kind == StateAt::kMaxDelay;
          const PinTiming* clock_reference =
              clock_moved && bounded ? reference_row(now.clock_pin, capture->group, capture->rise, capture->late) : nullptr;

          // A row's required time carries the clock pessimism credit of its own
          // worst path, at most the whole spread at the clock pin and none where
          // every start point is a port. The new group is sure of the spread at
          // its start points' shared pin alone.
          double spread = clock_spread(pin, clock_group.clock);
          double kept_credit = 0;
          if (launch.clock == clock_group.clock && entry.shared >= 0) {
            int common = common_clock_pin(s, entry.shared, clock_node(now.clock_pin));
            if (common >= 0) kept_credit = std::min(spread, least_spread(common, clock_group.clock));
          }
          // A row of the group's own launching clock is tried first. A row of
          // another one carries the uncertainty of its own clock pair, so the
          // required time moves by the difference of the two pairs.
          for (int pass = 0; pass < 2 && !anchored; ++pass)
            for (int r = first; r < last && (!clock_moved || clock_reference) && !anchored; ++r) {
              const EndpointCheck& row = reference.checks[r];
              if (static_cast<bool>(endpoint_late_[s][r]) != late || row.rise != entry.rise) continue;
              const std::string& row_launch = groups[row.group].clock;
              if ((row_launch == launch.clock) != (pass == 0)) continue;
              if (capture_clock(row) != clock_group.clock ||
                  state_at(groups[row.group].exception, clock_group.clock) != StateAt::kNone)
                continue;
              const PinTiming* row_timing = reference_row(pin, row.group, row.rise, late);
              double row_capture = 0;
              if (!row_timing || !capture_time(groups[row.group], clock_group.clock, clock_group.edge, late, row_capture))
                continue;
              Constraint theirs = constraint_of(pin, row.rise, late, row_timing->slew, true);
              if (std::isnan(theirs.value)) continue;
              double change = now.value - theirs.value;
              if (sdc.pair_set(launch.clock, clock_group.clock, late) || sdc.pair_set(row_launch, clock_group.clock, late))
                change += sdc.uncertainty(launch.clock, clock_group.clock, late).high -
                          sdc.uncertainty(row_launch, clock_group.clock, late).low;
              change += (row_from_register(row_timing) ? spread : 0.0) - kept_credit;
              required = row.required + (capture_at - row_capture) + (late ? -change : change);
              margin = std::fabs(now.value - theirs.value) >= kDelayEpsilon
                           ? kChangedCellShare * std::fabs(now.value - theirs.value) + kChangedCellFloor
                           : 0;
              if (clock_reference) {
                required += capture->arrival - clock_reference->arrival;
                margin += capture->anchored ? capture->loss_margin : capture->margin;
              }
              anchored = true;
            }
          if (!anchored) {
            // The exported rows carry endpoint exceptions that the edge alone
            // does not show.
            if (sdc.endpoint_exceptions) {
              derived.why = "no row of its exception state at this pin, and the mode has exceptions matched at "
                            "the endpoint";
              return derived;
            }
            double latency = capture->arrival - clock_definition(clock_group.clock)->waveform[clock_group.edge == 'r' ? 0 : 1];
            required = late ? capture_at + latency - now.value - sdc.setup_uncertainty
                             : capture_at + latency + now.value + sdc.hold_uncertainty;
            margin = kNewCellShare * std::fabs(now.value) + kNewCellFloor + (capture->anchored ? capture->loss_margin : capture->margin);
          }
          if (effect.kind == StateAt::kMaxDelay) {
            // A maximum delay counts from the launch edge. With
            // -ignore_clock_latency the timer adds the launch clock's arrival,
            // and without it the capture latency less the uncertainty, which
            // the plain required time above carries. The state does not say
            // which, so neither is credited unless it is negative.
            double launch_at = clock_definition(launch.clock)->waveform[launch.edge == 'r' ? 0 : 1];
            double capture_lead = required - capture_at + now.value;
            required = launch_at + effect.delay - now.value + std::min(0.0, capture_lead);
          }
          double judged = late ? required - margin : required + margin;
          if (late ? judged < best : judged > best) {
            best = judged;
            derived.found = true;
            derived.required = required;
            derived.margin = margin;
          }
        }
        if (!derived.found) derived.why = "the launching and capture clocks have no common edge";
        return derived;
      };

      // Per kind and endpoint: the least bound (s + delta - e) and predicted
      // slack of its changed rows, and the least reference slack of the rest
      std::unordered_map<int, double> touched_worst[2], touched_predicted[2], untouched[2];
      std::set<int> dropped[2];  // pins that lost a group of the kind
      auto record = [&](EndpointResult endpoint, int kind) {
        endpoint.scenario = static_cast<int>(s);
        double judged = endpoint.is_new ? endpoint.predicted - endpoint.margin
                                        : endpoint.reference + endpoint.delta - endpoint.margin;
        if (endpoint.is_new) endpoint.feasible = judged >= 0;
        else if (endpoint.reference >= 0) endpoint.feasible = judged >= 0;
        else endpoint.feasible = endpoint.delta - endpoint.margin >= 0;
        auto least = [](std::unordered_map<int, double>& map, int pin, double value) {
          auto [found, added] = map.emplace(pin, value);
          if (!added) found->second = std::min(found->second, value);
        };
        least(touched_worst[kind], endpoint.pin, judged);
        least(touched_predicted[kind], endpoint.pin, endpoint.predicted);
        result.worst_slack = std::min(result.worst_slack, judged);
        if (endpoint.is_new) result.slack_loss += std::max(0.0, -judged);
        else result.slack_loss += std::max(0.0, -(endpoint.delta - endpoint.margin));
        if (!endpoint.feasible) {
          result.feasible = false;
          result.violations.push_back(reference.mode + " " + reference.corner + " " + check_name(endpoint.check) + " " +
                                      endpoint.name + (endpoint.is_new ? " (new)" : "") + ": predicted " +
                                      format_double(endpoint.predicted, 4) + " margin " +
                                      format_double(endpoint.margin, 4));
          if (std::isnan(judged) && result.unpredicted.empty()) result.unpredicted = result.violations.back();
        }
        result.endpoints.push_back(std::move(endpoint));
      };

      auto pin_name = [&](int pin) {
        if (!overlay.is_new(pin)) return data.pins[pin].name;
        const EditCell& cell = edit.cells[overlay.edit_pin(pin).cell];
        return cell.master + "@" + format_double(cell.at.x, 2) + "," + format_double(cell.at.y, 2) + "/" +
               overlay.edit_pin(pin).port;
      };

      // Endpoints to judge: checked pins the edit reached, and every checked
      // pin of a register whose clock pin it reached.
      std::set<int> endpoint_pins;
      for (const auto& [pin, entries] : value) {
        if (overlay.is_new(pin)) continue;
        if (reference.check_first[pin] < reference.check_first[pin + 1]) endpoint_pins.insert(pin);
        if (overlay.is_port(pin) || !design_.is_clock_pin(pin) || same(entries, reference_entries(pin))) continue;
        for (int other : data.cells[data.pins[pin].cell].pins)
          if (reference.check_first[other] < reference.check_first[other + 1]) endpoint_pins.insert(other);
      }

      for (int pin : endpoint_pins) {
        std::vector<Entry> entries = current(pin);
        int first = reference.check_first[pin], last = reference.check_first[pin + 1];
        std::set<std::tuple<int, int, int>> seen;
        std::vector<bool> row_changed(last - first, false);
        bool touched = false, lost = false;
        double worst_reference[2] = {1e30, 1e30};
        for (int r = first; r < last; ++r) {
          const EndpointCheck& row = reference.checks[r];
          bool late = endpoint_late_[s][r];
          worst_reference[late ? 0 : 1] = std::min(worst_reference[late ? 0 : 1], static_cast<double>(row.slack));
          seen.insert({row.group, row.rise, late});
          const PinTiming* ref = reference_row(pin, row.group, row.rise, late);
          const Entry* now = nullptr;
          for (const Entry& entry : entries)
            if (entry.group == row.group && entry.rise == row.rise && entry.late == late) now = &entry;
          // A group that no longer reaches the pin takes its check with it.
          if (!now) {
            row_changed[r - first] = true;
            dropped[late ? 0 : 1].insert(pin);
            lost = true;
            continue;
          }
          if (!ref) continue;
          double required_bound = 0;
          double required_shift = required_change(pin, *now, *ref, late, required_bound);
          Capture capture = capture_of(pin, row, late);
          double arrival_change = now->arrival - ref->arrival;
          double delta = (late ? required_shift - arrival_change : arrival_change - required_shift) + capture.change;
          double margin = now->margin + required_bound;
          bool branch_changed = std::fabs(now->loss) >= kArrivalEpsilon || now->loss_margin >= kArrivalEpsilon;
          if (std::fabs(delta) < kArrivalEpsilon && margin < kArrivalEpsilon && !branch_changed && !capture.moved) continue;
          double spread = clock_spread(pin, capture_clock(row));
          int shared = shared_pin(pin, row, *now, late);
          double gained = shared >= 0 ? std::max(0.0, spread - least_spread(shared, capture_clock(row))) : spread;

          // Arrivals are kept per group, not per startpoint, so the timer's
          // clock pessimism removal of the path that ends up critical is not
          // known. It can differ by up to the spread gained below the shared
          // clock pin: added in full where the modeled critical path moved,
          // and up to the gain where a slack only improves, since the
          // untouched paths keep their own slack. A new capture clock path
          // takes the whole spread.
          double capture_margin = capture.loss_margin + (capture.switched ? spread : 0);
          double floor = std::max(now->branch_slack, slack_of(ref));
          auto judge_row = [&](double start_spread, double& row_delta, double& row_margin) {
            row_delta = delta;
            row_margin = margin;
            if (now->switched) row_margin += start_spread;
            else if (delta > 0) row_margin += std::min(delta, start_spread);
            row_margin += capture_margin;

            // Worst branch: the least-slack path need not be the latest one,
            // so each changed branch is judged at its own loss. Every path of
            // the branch had at least its floor slack, so where that lies
            // above the endpoint's own the branch starts from there.
            double branch_delta = (late ? required_shift : -required_shift) - now->loss - capture.loss;
            if (std::isfinite(floor) && floor > row.slack) branch_delta += floor - row.slack;
            double branch_margin =
                now->loss_margin + required_bound + (now->loss_switched ? start_spread : 0) + capture_margin;
            if (!now->anchored) branch_delta = row_delta, branch_margin = row_margin;
            if (branch_delta - branch_margin < row_delta - row_margin) {
              row_delta = branch_delta;
              row_margin = branch_margin;
            }
          };
          double whole_delta = 0, whole_margin = 0;
          judge_row(spread, whole_delta, whole_margin);
          judge_row(gained, delta, margin);

          EndpointResult endpoint;
          endpoint.pin = pin;
          endpoint.name = data.pins[pin].name;
          endpoint.check = row.check;
          endpoint.late = late;
          endpoint.group = group_label(static_cast<int>(s), row.group);
          endpoint.reference = row.slack;
          endpoint.delta = delta;
          endpoint.margin = margin;
          endpoint.predicted = row.slack + delta;
          endpoint.shared_clock = shared >= 0;
          endpoint.margin_saved = (delta - margin) - (whole_delta - whole_margin);
          record(endpoint, late ? 0 : 1);
          row_changed[r - first] = true;
          touched = true;
        }

        // A group that reaches a checked pin for the first time is judged
        // against the pin's worst reference slack of the same check kind, with
        // a required time of its own exception state.
        for (const Entry& entry : entries) {
          if (seen.count({entry.group, entry.rise, entry.late})) continue;
          if (reference_row(pin, entry.group, entry.rise, entry.late)) continue;  // reached before, unconstrained
          int kind = entry.late ? 0 : 1;
          Derived derived = derive_required(pin, entry);
          EndpointResult endpoint;
          endpoint.pin = pin;
          endpoint.name = data.pins[pin].name;
          endpoint.late = entry.late;
          endpoint.check = derived.check;
          endpoint.group = group_label(static_cast<int>(s), entry.group);
          endpoint.margin = entry.margin + derived.margin;
          double reference_slack = 1e30;
          for (int r = first; r < last; ++r)
            if (reference.checks[r].check == derived.check)
              reference_slack = std::min(reference_slack, static_cast<double>(reference.checks[r].slack));
          if (reference_slack > 1e29) reference_slack = worst_reference[kind] < 1e29 ? worst_reference[kind] : 0;
          if (derived.unconstrained) continue;
          if (!derived.found) {
            // No slack to predict, so no row; the candidate fails on it.
            result.feasible = false;
            result.slack_loss += 1;
            result.worst_slack = std::min(result.worst_slack, -1.0);
            result.violations.push_back(reference.mode + " " + reference.corner + " " + check_name(endpoint.check) +
                                        " " + endpoint.name + " group " + endpoint.group + ": " + derived.why);
            if (result.unpredicted.empty()) result.unpredicted = result.violations.back();
            continue;
          }
          endpoint.reference = reference_slack;
          endpoint.predicted = entry.late ? derived.required - entry.arrival : entry.arrival - derived.required;
          endpoint.delta = endpoint.predicted - reference_slack;
          record(endpoint, kind);
          touched = true;
        }

        // The other rows of a changed endpoint go along unchanged, so that
        // its worst slack can be read off the results.
        if (touched || lost)
          for (int r = first; r < last; ++r) {
            if (row_changed[r - first]) continue;
            const EndpointCheck& row = reference.checks[r];
            auto [kept, added] = untouched[endpoint_late_[s][r] ? 0 : 1].emplace(pin, row.slack);
            if (!added) kept->second = std::min(kept->second, static_cast<double>(row.slack));
            EndpointResult endpoint;
            endpoint.scenario = static_cast<int>(s);
            endpoint.pin = pin;
            endpoint.name = data.pins[pin].name;
            endpoint.check = row.check;
            endpoint.late = endpoint_late_[s][r];
            endpoint.group = group_label(static_cast<int>(s), row.group);
            endpoint.reference = endpoint.predicted = row.slack;
            endpoint.changed = false;
            result.endpoints.push_back(std::move(endpoint));
          }
      }

      // New endpoints on used spare flip-flops take the capture side of a
      // current register with the same clock function.
      for (const EditRegister& reg : edit.registers) {
        const EditCell& cell = edit.cells[reg.cell];
        for (int pin : cell.pins) {
          if (overlay.drives(pin)) continue;
          const LibCell* lib = design_.lib_cell(corner, cell.master);
          const LibPin* lib_pin = lib ? lib->pin(overlay.port(pin)) : nullptr;
          if (!lib_pin || lib_pin->clock) continue;
          auto found = value.find(pin);
          if (found == value.end() || found->second.empty()) continue;
          int sibling_register = reg.sibling_pin;
          for (const Entry& entry : found->second) {
            // Setup, hold, recovery or removal time of a pin at a slew, from
            // the Liberty constraint tables and the clock pin's own slew; NaN
            // where Liberty has no such check.
            bool asynchronous = false;
            auto constraint = [&](int data_pin, int rise, double data_slew) {
              for (const ConstraintArc& arc : arcs_->checks(design_, overlay.master(data_pin), corner)) {
                if (arc.pin != overlay.port(data_pin) || arc.setup != static_cast<bool>(entry.late)) continue;
                const LookupTable& table = rise ? arc.table->rise_constraint : arc.table->fall_constraint;
                if (table.empty()) continue;
                if (data_pin == pin) asynchronous = arc.asynchronous;
                int clock_pin = overlay.sibling(data_pin, arc.related);
                double clock_slew = 0;
                if (clock_pin >= 0)
                  for (const Entry& clock_entry : current(clock_pin))
                    if (clock_entry.rise == (arc.rising_clock ? 1 : 0)) clock_slew = clock_entry.slew;
                return constraint_lookup(table, data_slew, clock_slew);
              }
              return std::numeric_limits<double>::quiet_NaN();
            };
            double own = constraint(pin, entry.rise, entry.slew);
            if (std::isnan(own)) continue;  // no check on this pin and transition

            EndpointResult endpoint;
            endpoint.pin = pin;
            endpoint.name = data.pins[pin].name;
            endpoint.late = entry.late;
            endpoint.is_new = true;
            endpoint.margin = entry.margin;
            endpoint.group = group_label(static_cast<int>(s), entry.group);
            const EndpointCheck* base = nullptr;
            int base_pin = -1;
            // The same pin of the sibling register first, then its data pin
            // for the same launching group, either transition.
            if (sibling_register >= 0) {
              int sibling_cell = data.pins[sibling_register].cell;
              for (int other : data.cells[sibling_cell].pins) {
                if (data.pins[other].port != overlay.port(pin)) continue;
                for (int r = reference.check_first[other]; r < reference.check_first[other + 1] && !base; ++r) {
                  const EndpointCheck& row = reference.checks[r];
                  if (row.group == entry.group && row.rise == entry.rise && endpoint_late_[s][r] == entry.late) {
                    base = &row;
                    base_pin = other;
                  }
                }
              }
              for (int r = reference.check_first[sibling_register];
                   r < reference.check_first[sibling_register + 1] && !base; ++r) {
                const EndpointCheck& row = reference.checks[r];
                if (row.group == entry.group && endpoint_late_[s][r] == entry.late) {
                  base = &row;
                  base_pin = sibling_register;
                }
              }
            }
            if (!base) {
              endpoint.check = entry.late ? Check::kSetup : Check::kHold;
              endpoint.predicted = -1e9;
              endpoint.feasible = false;
              record(endpoint, entry.late ? 0 : 1);
              result.violations.back() += " (no capture reference for its launching clock)";
              if (result.unpredicted.empty()) result.unpredicted = result.violations.back();
              continue;
            }
            // Clock arrival difference between the spare and the sibling.
            auto clock_arrival = [&](int data_pin) {
              int cell_pin = -1;
              const LibCell* owner = design_.lib_cell(corner, overlay.master(data_pin));
              if (owner)
                for (const auto& candidate : owner->pins)
                  if (candidate.clock) cell_pin = overlay.sibling(data_pin, candidate.name);
              double arrival = 0;
              if (cell_pin >= 0)
                for (const Entry& clock_entry : current(cell_pin))
                  if (clock_entry.rise && clock_entry.late == (entry.late ? 0 : 1)) arrival = clock_entry.arrival;
              return arrival;
            };
            const PinTiming* base_timing = reference_row(base_pin, entry.group, base->rise, entry.late);
            double theirs = base_timing ? constraint(base_pin, base->rise, base_timing->slew) : own;
            if (std::isnan(theirs)) theirs = own;
            double skew = clock_arrival(pin) - clock_arrival(base_pin);
            double required = base->required + skew + (entry.late ? -(own - theirs) : (own - theirs));
            endpoint.check = asynchronous ? (entry.late ? Check::kRecovery : Check::kRemoval) : base->check;
            endpoint.predicted = entry.late ? required - entry.arrival : entry.arrival - required;
            // The capture side is the sibling's, moved by the clock skew and
            // the difference in setup or hold time, bounded as a changed cell.
            endpoint.margin += kChangedCellShare * std::fabs(own - theirs) + kChangedCellFloor;
            record(endpoint, entry.late ? 0 : 1);
          }
        }
      }

      // BLOCK
      // Changed endpoints, those that lost a group and those of removed cells
      // replace their reference figures. The least slack left among the
      // others is the first in the reference order that none of them holds.
      std::set<int> gone;
      for (int cell : edit.removed)
        for (int pin : data.cells[cell].pins)
          if (reference.check_first[pin] < reference.check_first[pin + 1]) gone.insert(pin);
      for (int kind = 0; kind < 2; ++kind) {
        std::map<int, std::pair<double, double>> after;  // pin: predicted, bound
        for (const auto& [pin, bound] : touched_worst[kind]) {
          auto kept = untouched[kind].find(pin);
          double rest = kept == untouched[kind].end() ? 1e30 : kept->second;
          after[pin] = {std::min(touched_predicted[kind].at(pin), rest), std::min(bound, rest)};
        }
        for (int pin : dropped[kind])
          if (!after.count(pin)) {
            auto kept = untouched[kind].find(pin);
            double rest = kept == untouched[kind].end() ? 1e30 : kept->second;
            after[pin] = {rest, rest};
          }
        for (int pin : gone) after[pin] = {1e30, 1e30};

        double predicted_tns = summary.reference_tns[kind], tns = predicted_tns;
        double worst_predicted = 1e30, worst_bound = 1e30;
        for (const auto& [pin, figures] : after) {
          double before = 1e30;
          if (!overlay.is_new(pin))
            for (int r = reference.check_first[pin]; r < reference.check_first[pin + 1]; ++r)
              if ((endpoint_late_[s][r] ? 0 : 1) == kind) before = std::min(before, static_cast<double>(reference.checks[r].slack));
          if (before < 1e29) {
            predicted_tns -= std::min(0.0, before);
            tns -= std::min(0.0, before);
          }
          predicted_tns += std::min(0.0, figures.first);
          tns += std::min(0.0, figures.second);
          worst_predicted = std::min(worst_predicted, figures.first);
          worst_bound = std::min(worst_bound, figures.second);
        }
        for (const auto& [slack, pin] : reference_order_[kind][s])
          if (!after.count(pin)) {
            worst_predicted = std::min(worst_predicted, slack);
            worst_bound = std::min(worst_bound, slack);
            break;
          }
        if (worst_predicted > 1e29) worst_predicted = 0;
        if (worst_bound > 1e29) worst_bound = 0;
        summary.predicted_tns[kind] = predicted_tns;
        summary.predicted_wns[kind] = std::min(0.0, worst_predicted);
        summary.worst_predicted[kind] = worst_predicted;
        summary.tns[kind] = tns;
        summary.wns[kind] = std::min(0.0, worst_bound);
        summary.worst_bound[kind] = worst_bound;
        if (summary.wns[kind] < summary.reference_wns[kind] - 1e-9 || tns < summary.reference_tns[kind] - 1e-9) {
          result.feasible = false;
          result.violations.push_back(reference.mode + " " + reference.corner + (kind == 0 ? " setup" : " hold") +
                                      ": WNS or TNS worse than the reference");
        }
      }

      // ELECTRICAL LIMITS
      for (size_t k = 0; k < edit.nets.size(); ++k) {
        const EditNet& net = edit.nets[k];
        int id = overlay.net_id(static_cast<int>(k));
        int source = overlay.driver(id);
        // Constant nets carry no transition; their fanout is the tie cell's own business.
        if (source < 0 || overlay.tied(id)) continue;
        bool port = overlay.is_port(source);
        bool grew = net.existing < 0;
        if (!grew) {
          for (int pin : net.pins)
            if (overlay.is_new(pin) || data.pins[pin].net != net.existing) grew = true;
        }
        if (!grew) continue;
        const std::string master = port ? std::string() : overlay.master(source);
        PortLimits port_limit = port ? port_limits(static_cast<int>(s), source) : PortLimits();
        int sinks = 0;
        for (int pin : net.pins)
          if (!overlay.drives(pin)) ++sinks;
        double fanout = port ? port_limit.fanout : fanout_limit(static_cast<int>(s), master, overlay.port(source));
        if (!std::isnan(fanout) && sinks > fanout) {
          result.electrical = false;
          result.violations.push_back(reference.corner + " fanout " + std::to_string(sinks) + " over " +
                                      format_double(fanout, 0) + " on net " + net.name);
        }
        const Library* library = port ? nullptr : design_.library(corner, master);
        const LibCell* lib = port ? nullptr : design_.lib_cell(corner, master);
        const LibPin* lib_pin = lib ? lib->pin(overlay.port(source)) : nullptr;
        double max_cap = lib_pin && !std::isnan(lib_pin->max_capacitance) ? lib_pin->max_capacitance
                         : library ? library->default_max_capacitance
                                   : NAN;
        if (!std::isnan(limits_[s].max_capacitance))
          max_cap = std::isnan(max_cap) ? limits_[s].max_capacitance : std::min(max_cap, limits_[s].max_capacitance);
        if (port) max_cap = port_limit.capacitance;
        double load = overlay.load(corner, id);
        double cap_bound = overlay.load_uncertainty(corner, id);
        if (!std::isnan(max_cap) && load + cap_bound > max_cap) {
          result.electrical = false;
          result.violations.push_back(reference.corner + " capacitance " + format_double(load, 4) + " over " +
                                      format_double(max_cap, 4) + " on net " + net.name);
        }
        for (int pin : net.pins) {
          auto found = value.find(pin);
          if (found == value.end()) continue;
          double slew = 0;
          for (const Entry& entry : found->second)
            if (entry.late) slew = std::max(slew, entry.slew);
          double max_transition = NAN;
          const LibCell* owner = overlay.is_port(pin) ? nullptr : design_.lib_cell(corner, overlay.master(pin));
          const LibPin* owner_pin = owner ? owner->pin(overlay.port(pin)) : nullptr;
          const Library* owner_library = port && owner ? design_.library(corner, overlay.master(pin)) : library;
          if (owner_pin && !std::isnan(owner_pin->max_transition)) max_transition = owner_pin->max_transition;
          else if (owner_library) max_transition = owner_library->default_max_transition;
          if (!std::isnan(limits_[s].max_transition))
            max_transition = std::isnan(max_transition) ? limits_[s].max_transition
                                                        : std::min(max_transition, limits_[s].max_transition);
          if (pin == source && port) max_transition = port_limit.transition;
          double bound = kNewCellShare * slew + kNewCellFloor;
          if (!std::isnan(max_transition) && slew + bound > max_transition) {
            result.electrical = false;
            result.violations.push_back(reference.corner + " transition " + format_double(slew, 4) + " over " +
                                        format_double(max_transition, 4) + " at " + pin_name(pin));
          }
        }
      }
      if (!result.electrical) result.feasible = false;

      // STAGE TRACE
      if (trace && !result.feasible)
        for (size_t k = 0; k < edit.nets.size(); ++k) {
          int id = overlay.net_id(static_cast<int>(k));
          int source = overlay.driver(id);
          result.trace.push_back(reference.mode + " " + reference.corner + " net " + edit.nets[k].name + " length " +
                                 format_double(overlay.wire_length(static_cast<int>(k)), 1) + " um load " +
                                 format_double(overlay.load(corner, id) * 1000, 2) + " fF driver " +
                                 (source >= 0 ? pin_name(source) : std::string("none")));
          for (int pin : edit.nets[k].pins) {
            auto found = value.find(pin);
            if (found == value.end()) continue;
            const Entry* latest = nullptr;
            for (const Entry& entry : found->second)
              if (entry.late && (!latest || entry.arrival > latest->arrival)) latest = &entry;
            if (!latest) continue;
            result.trace.push_back("    " + pin_name(pin) + " group " + group_label(static_cast<int>(s), latest->group) +
                                   (latest->rise ? " rise" : " fall") + " arrival " + format_double(latest->arrival, 4) +
                                   " slew " + format_double(latest->slew, 4) + " margin " +
                                   format_double(latest->margin, 4));
          }
        }
      (void)evaluations;
    } catch (...) {
      failures[s] = std::current_exception();
    }
  };

  std::vector<std::thread> workers;
  for (size_t s = 0; s < scenario_count; ++s) workers.emplace_back(run, s);
  for (auto& worker : workers) worker.join();
  for (auto& failure : failures)
    if (failure) std::rethrow_exception(failure);

  for (auto& part : partial) {
    judgement.feasible = judgement.feasible && part.feasible;
    judgement.electrical = judgement.electrical && part.electrical;
    if (judgement.unpredicted.empty()) judgement.unpredicted = part.unpredicted;
    judgement.violations.insert(judgement.violations.end(), part.violations.begin(), part.violations.end());
    judgement.slack_loss += part.slack_loss;
    judgement.trace.insert(judgement.trace.end(), part.trace.begin(), part.trace.end());
    judgement.worst_slack = std::min(judgement.worst_slack, part.worst_slack);
    judgement.scenarios.push_back(part.scenarios[0]);
    if (keep_endpoints)
      judgement.endpoints.insert(judgement.endpoints.end(), part.endpoints.begin(), part.endpoints.end());
  }
  return judgement;
}

}  // namespace pk::physical
