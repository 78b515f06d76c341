#include "physical/plan.h"

#include <lemon/list_graph.h>
#include <lemon/network_simplex.h>

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cmath>
#include <functional>
#include <map>
#include <numeric>
#include <queue>
#include <set>
#include <sstream>
#include <tuple>

#include "core/util.h"

namespace pk::physical {

namespace {

constexpr double kNewCellPenalty = 150;  // um of wire a new cell must save over a spare
constexpr double kMapNewCellPenalty = 1e-3;
constexpr int kSpareCandidates = 12;
constexpr int kHoldCandidates = 8;
constexpr int kMaxJudgements = 2000;
constexpr double kImproveSeconds = 240;
constexpr double kRetrySeconds = 30;         // per component placed again in drop_infeasible
constexpr double kRetryTotalSeconds = 120;
constexpr int kRetryJudgements = 60;

std::string fixed(double value, int digits) {
  char text[64];
  std::snprintf(text, sizeof(text), "%.*f", digits, value);
  return text;
}

const char* const kHoldMasters[] = {"sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd3_1", "sg13g2_buf_1"};

struct PinRef {
  int pin = -1;   // existing pin
  int cell = -1;  // placed cell, for pins of new cells
  std::string port;
  bool operator<(const PinRef& other) const {
    return std::tie(pin, cell, port) < std::tie(other.pin, other.cell, other.port);
  }
};

struct NetKey {
  int existing = -1;
  int fresh = -1;
};

struct Connection {
  PinRef pin;
  NetKey net;
};

// A pin that needs a constant which no tie net or tie cell can give
struct Untied {
  int component = -1;
  int value = 0;
  Point at;
};

struct ConnectionPlan {
  std::vector<std::string> new_nets;
  std::vector<Connection> connects;
  std::vector<std::pair<int, std::string>> problems;  // component, what it lacks
  std::vector<int> disconnects;  // existing pins, in order
  std::vector<int> disconnect_outputs;  // spare outputs left on a loaded net
  std::vector<Untied> untied;
};

struct Sink {
  int pin = -1;  // existing input pin or output port
  Signal signal;
  int component = -1;
  std::string point, kind;  // for the report
  bool move = false;
  bool port = false;       // an output port: the driving cell takes the port's net
  std::string unmapped;    // reason the logic stage gave for the point
  int line = 0;
  bool outside = false;    // a pin outside the patch, moved behind a hold fix
};

struct PlacedCell {
  std::string role;  // logic, register, hold, tie
  int cell_class = -1;
  int component = -1;
  std::vector<Signal> inputs;  // logic and hold: by function input
  int state = -1;              // register
  Signal data, reset, set;     // register
  int spare = -1;
  std::string master;
  Point at, corner;
  bool fresh = false;
  std::string name;
  Point estimate;
  bool dropped = false;
  int sink = -1;  // hold: the sink it delays
  int value = -1;  // tie: the constant it drives
  std::vector<int> owners;  // hold fix outside the patch: one component of each group that keeps it
  bool removal = false;     // hold fix that the removals need, kept whatever the components do
};

// What the change list does to the dead logic, in order
struct RemovalStep {
  enum Kind { kDisconnect, kRemoveCell, kRemoveNet };
  Kind kind = kRemoveCell;
  int id = -1;  // pin, cell or net
};

struct RemovalPlan {
  std::vector<RemovalStep> steps;
  std::vector<int> cells;  // removed, in the order of the list
  std::vector<int> kept;   // listed as dead, but still driving a load
};

struct Component {
  Point centroid;
  int weight = 0;
  std::vector<int> roots;
  std::string point, kind;
  bool unmapped = false;
  std::string reason, detail;
  int origin = -1;  // the component of its joint set that was left unmapped first
  double window = 0;
};

struct Score {
  int violations = 0;
  int fresh = 0;
  double loss = 0;
  double length = 0;
  bool better(const Score& other) const {
    if (violations != other.violations) return violations < other.violations;
    if (fresh != other.fresh) return fresh < other.fresh;
    if (std::fabs(loss - other.loss) > 1e-6) return loss < other.loss;
    return length < other.length - 1e-3;
  }
};

std::string register_port(const MasterInfo& master, bool inverted);
bool register_pins(const Design& design, int spare_cell, std::string& data, std::string& clear, std::string& preset);

class Planner {
 public:
  Planner(const PlanOptions& options, const Design& design, const TimingModel& model, const Patch& patch,
          PlanResult& result)
      : options_(options), design_(design), data_(design.data), model_(model), patch_(patch), result_(result),
        sites_(design) {}

  void run(ChangeList& out);

 private:
  // SETUP
  void read_spares();
  void build_classes();
  void resolve_records();
  void build_components();
  void map_components();
  void map_registers();
  void buffer_ports();
  void check_dont_touch();
  void reuse_buffers();
  void buffer_wide_outputs();
  void build_groups();

  // PLACEMENT
  std::vector<int> copies_of(const Signal& signal) const;
  bool below_patch(int copy) const;
  bool copy_usable(int named, int copy) const;
  int fanout_room(int net) const;
  double driver_fanout_limit(int driver) const;
  void split_full_nets();
  void estimate_positions();
  std::vector<std::pair<int, double>> spare_candidates(int cell, double window) const;
  bool fresh_candidate(int cell, double window, Point& corner) const;
  void assign();
  using Clock = std::chrono::steady_clock;
  void improve();
  bool improve_component(Clock::time_point deadline, int judgement_limit);
  void fix_hold();
  int hold_class();
  bool place_hold(int index, Score before, const std::function<Score()>& evaluate);
  bool acceptable(const Judgement& judgement) const;
  void drop_infeasible();
  std::string tie_master(int value) const;
  int tie_limit(const std::string& master) const;
  void add_tie_cells();
  void prune_tie_cells();

  // CONNECTIONS
  ConnectionPlan connections() const;
  void take_over_nets(ConnectionPlan& plan, std::map<std::pair<int, std::string>, NetKey>& output_net) const;
  void cone_nets(int cell, std::set<int>& seen, std::set<int>& nets, bool buffered = true) const;
  Edit to_edit(const ConnectionPlan& plan) const;
  bool new_net_over_fanout(const Edit& edit) const;
  Judgement judge(bool keep);
  void trace_component(int component);
  Score score(const Judgement& judgement) const;
  void emit(const ConnectionPlan& plan, ChangeList& out);
  void list_dependent_points();

  // REMOVALS
  RemovalPlan removal_plan(const ConnectionPlan& plan) const;
  std::vector<std::string> removal_breaks(const Judgement& judgement, const std::set<std::string>& known) const;
  void judge_removals();

  // HELPERS
  int pin_of(int cell, const std::string& port) const;
  Point source_point(const Signal& signal) const;
  int net_for(const Signal& signal, const Point& consumer) const;
  int tie_net(int value, const Point& consumer) const;
  std::string master_of(const PlacedCell& cell) const;
  std::vector<std::string> input_pins(const PlacedCell& cell) const;
  void unmap(int component, const std::string& reason, const std::string& detail);
  std::string first_point(int component) const;
  std::string fresh_name(const std::string& prefix, std::set<std::string>& used, int& counter) const;
  // What the connection plan takes in: every mapped component, or the one in focus.
  bool live_component(int component) const {
    return !components_[component].unmapped && (focus_ < 0 || group_[component] == group_[focus_]) &&
           (held_.empty() || !held_[component]);
  }
  bool live_cell(int cell) const {
    const PlacedCell& entry = cells_[cell];
    if (entry.dropped || (entry.spare < 0 && !entry.fresh)) return false;
    if (entry.removal) return true;
    if (entry.owners.empty()) return live_component(entry.component);
    return std::any_of(entry.owners.begin(), entry.owners.end(), [&](int owner) { return live_component(owner); });
  }
  // False once the component of the cell, or every owner of a shared fix, is unmapped.
  bool kept(const PlacedCell& cell) const {
    if (cell.removal) return true;
    if (cell.owners.empty()) return !components_[cell.component].unmapped;
    return std::any_of(cell.owners.begin(), cell.owners.end(), [&](int owner) { return !components_[owner].unmapped; });
  }
  double sink_weight(int pin) const;
  std::pair<bool, bool> register_uses(int state) const;  // plain and inverted output used

  const PlanOptions& options_;
  const Design& design_;
  const ExportData& data_;
  const TimingModel& model_;
  const Patch& patch_;
  PlanResult& result_;
  std::set<std::string> removed_names_;  // instances the change list removes
  SiteMap sites_;

  std::vector<Spare> spares_;
  std::vector<bool> spare_taken_;
  std::vector<CellClass> classes_;
  std::map<std::string, int> class_index_;
  std::vector<int> node_component_;
  std::vector<Component> components_;
  std::vector<Sink> sinks_;
  std::vector<PlacedCell> cells_;
  std::map<int, int> state_cell_;  // patch state to placed register
  std::map<int, std::string> state_unmapped_;  // patch state to the logic stage's reason
  std::vector<std::pair<std::string, std::string>> state_point_;  // per patch state: point and kind
  std::vector<std::string> removals_;
  std::vector<std::string> kept_removals_;  // removals that still drive a load after the list
  std::set<int> timing_kept_;  // dead cells kept in place because their removal breaks a check
  bool removals_judged_ = false;  // judgements take the removed cells out
  std::vector<std::pair<int, int>> tie_nets_;  // net, value
  std::set<int> reused_outputs_;  // nets of buffers whose input moved onto the patch
  std::vector<char> redriven_;     // per pin: driven or moved by a patch record
  mutable std::map<int, int> added_loads_;
  std::chrono::steady_clock::time_point start_ = std::chrono::steady_clock::now();
  int focus_ = -1;
  std::map<std::string, int> chosen_copy_;  // frontier net to the copy a swap chose
  std::vector<bool> held_;  // components kept out while others are judged
  std::vector<bool> settled_;  // per component: its swaps ran to the end within the budget
  std::vector<int> group_;  // per component: components accepted jointly share a group
};

// HELPERS
int Planner::pin_of(int cell, const std::string& port) const {
  for (int pin : data_.cells[cell].pins)
    if (data_.pins[pin].port == port) return pin;
  return -1;
}

void Planner::unmap(int component, const std::string& reason, const std::string& detail) {
  if (components_[component].unmapped) return;
  auto drop = [&](int member, const std::string& text) {
    Component& entry = components_[member];
    entry.unmapped = true;
    entry.reason = reason;
    entry.detail = text;
    entry.origin = component;
    for (auto& cell : cells_)
      if (!kept(cell)) cell.dropped = true;
  };
  drop(component, detail);

  // The logic stage proved the records of a point only together, so a part
  // of them is never written. Every other member names the first point of
  // this one, which carries the reason itself.
  if (group_.empty()) return;
  std::string partner = first_point(component);
  if (partner.empty()) partner = "another record";
  for (size_t other = 0; other < components_.size(); ++other)
    if (group_[other] == group_[component] && !components_[other].unmapped)
      drop(static_cast<int>(other), "accepted jointly with " + partner + ", which is left unmapped");
}

// The first point that the report lists for a component
std::string Planner::first_point(int component) const {
  if (!components_[component].point.empty()) return components_[component].point;
  for (const auto& sink : sinks_)
    if (sink.component == component && !sink.point.empty()) return sink.point;
  for (size_t state = 0; state < patch_.states.size(); ++state)
    if (node_component_[literal_node(patch_.states[state].output)] == component && !state_point_[state].first.empty())
      return state_point_[state].first;
  return "";
}

std::string Planner::fresh_name(const std::string& prefix, std::set<std::string>& used, int& counter) const {
  while (true) {
    std::string name = prefix + std::to_string(++counter);
    if (data_.find_net(name) < 0 && data_.find_cell(name) < 0 && used.insert(name).second) return name;
  }
}

double Planner::sink_weight(int pin) const {
  double worst = 1e9;
  for (const auto& scenario : data_.scenarios)
    for (int t = scenario.timing_first[pin]; t < scenario.timing_first[pin + 1]; ++t)
      if (!std::isnan(scenario.timing[t].slack)) worst = std::min(worst, static_cast<double>(scenario.timing[t].slack));
  if (worst > 1e8) return 1;
  return 1 + 4 * std::exp(-std::max(0.0, worst) / 0.1);
}

std::string Planner::master_of(const PlacedCell& cell) const {
  if (cell.spare >= 0) return data_.cells[spares_[cell.spare].cell].master;
  return cell.master;
}

std::vector<std::string> Planner::input_pins(const PlacedCell& cell) const {
  const MasterInfo& master = design_.master(master_of(cell));
  if (cell.role == "logic" && cell.cell_class >= 0 && !classes_[cell.cell_class].pin_names.empty() &&
      cell.spare < 0 && classes_[cell.cell_class].key.rfind("gate:", 0) == 0)
    return classes_[cell.cell_class].pin_names;
  return master.inputs;
}

std::pair<bool, bool> Planner::register_uses(int state) const {
  std::pair<bool, bool> uses{false, false};
  auto look = [&](const Signal& signal) {
    if (signal.kind != Signal::kRegister || signal.state != state) return;
    (signal.inverted ? uses.second : uses.first) = true;
  };
  for (const auto& sink : sinks_) look(sink.signal);
  for (const auto& cell : cells_) {
    if (cell.dropped) continue;
    for (const auto& input : cell.inputs) look(input);
    look(cell.data);
    look(cell.reset);
    look(cell.set);
  }
  return uses;
}

// Components whose records fix one point, or that share a point through a
// sink, are accepted and dropped as one.
void Planner::build_groups() {
  std::vector<int> parent(components_.size());
  std::iota(parent.begin(), parent.end(), 0);
  std::function<int(int)> find = [&](int x) { return parent[x] == x ? x : parent[x] = find(parent[x]); };
  std::map<std::string, int> point_component;
  auto join = [&](const std::string& point, int component) {
    if (point.empty()) return;
    auto found = point_component.emplace(point, component).first;
    parent[find(component)] = find(found->second);
  };
  for (const auto& sink : sinks_) join(sink.point, sink.component);
  for (size_t c = 0; c < components_.size(); ++c) join(components_[c].point, static_cast<int>(c));
  group_.resize(components_.size());
  for (size_t c = 0; c < components_.size(); ++c) group_[c] = find(static_cast<int>(c));
}

// SETUP
void Planner::read_spares() {
  spares_ = find_spares(design_, options_.spare_pattern);
  spare_taken_.assign(spares_.size(), false);
  for (size_t c = 0; c < data_.cells.size(); ++c) {
    const MasterInfo& master = design_.master_of(static_cast<int>(c));
    if (!master.tie) continue;
    for (int pin : data_.cells[c].pins) {
      int value = 0;
      if (data_.pins[pin].drives() && data_.pins[pin].net >= 0 && net_is_tied(design_, data_.pins[pin].net, &value))
        tie_nets_.emplace_back(data_.pins[pin].net, value);
    }
  }
}

void Planner::build_classes() {
  auto add = [&](const std::string& key, const MasterInfo& master) -> int {
    auto found = class_index_.find(key);
    if (found != class_index_.end()) return found->second;
    CellClass entry;
    entry.key = key;
    entry.inputs = static_cast<int>(master.inputs.size());
    entry.function = master.function;
    entry.inverter = master.inverter;
    entry.buffer = master.buffer;
    entry.pin_names = master.inputs;
    class_index_[key] = static_cast<int>(classes_.size());
    classes_.push_back(entry);
    return static_cast<int>(classes_.size()) - 1;
  };
  for (const auto& spare : spares_) {
    const MasterInfo& master = design_.master_of(spare.cell);
    if (!master.single_output) continue;
    add(spare.function_key, master);
  }
  if (!options_.metal_only) {
    for (const auto& name : design_.placeable_masters()) {
      const MasterInfo& master = design_.master(name);
      if (!master.single_output) continue;
      int index = add(function_key(master), master);
      CellClass& entry = classes_[index];
      const MasterInfo* current = entry.new_master.empty() ? nullptr : &design_.master(entry.new_master);
      if (!current || master.cell->area < current->cell->area) entry.new_master = name;
      entry.stronger.push_back(name);
    }
    for (auto& entry : classes_) {
      auto area = [&](const std::string& name) { return design_.master(name).cell->area; };
      std::sort(entry.stronger.begin(), entry.stronger.end(),
                [&](const std::string& a, const std::string& b) { return area(a) < area(b); });
      entry.stronger.erase(std::remove(entry.stronger.begin(), entry.stronger.end(), entry.new_master),
                           entry.stronger.end());
    }
  }
  // Kept gates match spares of the same function, pin for pin.
  for (const auto& node : patch_.nodes) {
    if (node.kind != PatchNode::kGate) continue;
    const MasterInfo& master = design_.master(node.cell);
    if (!master.in_liberty) throw bad_input(patch_.path, node.line, "unknown cell " + node.cell);
    std::string key = "gate:" + node.cell;
    if (class_index_.count(key)) continue;
    CellClass entry;
    entry.key = key;
    entry.inputs = static_cast<int>(master.inputs.size());
    entry.function = master.function;
    entry.pin_names = master.inputs;
    entry.inverter = master.inverter;
    entry.buffer = master.buffer;
    if (!options_.metal_only && master.single_output) entry.new_master = node.cell;
    class_index_[key] = static_cast<int>(classes_.size());
    classes_.push_back(entry);
  }
}

void Planner::resolve_records() {
  // Each record's point, for the report.
  std::map<std::string, int> record_point;
  for (size_t p = 0; p < patch_.points.size(); ++p)
    for (const auto& text : patch_.points[p].records) {
      auto words = split_whitespace(text);
      if (words.size() >= 2) record_point[words[0] + " " + words[1]] = static_cast<int>(p);
    }
  auto point_of = [&](const std::string& kind, const std::string& name) {
    auto found = record_point.find(kind + " " + name);
    if (found == record_point.end()) return std::make_pair(name, std::string("patch"));
    const PatchPoint& point = patch_.points[found->second];
    return std::make_pair(point.name, point.kind);
  };
  auto reason_of = [&](const std::string& kind, const std::string& name) {
    auto found = record_point.find(kind + " " + name);
    return found == record_point.end() ? std::string() : patch_.points[found->second].unmapped;
  };

  for (const auto& node : patch_.nodes)
    if (node.kind == PatchNode::kInput && data_.find_net(node.net) < 0)
      throw bad_input(patch_.path, node.line, "frontier net " + node.net + " is not in the export");

  redriven_.assign(data_.pins.size(), 0);
  for (const auto& drive : patch_.drives) {
    int pin = data_.find_pin(drive.pin);
    if (pin < 0) throw bad_input(patch_.path, drive.line, "pin " + drive.pin + " is not in the export");
    redriven_[pin] = 1;
    Sink sink;
    sink.pin = pin;
    sink.line = drive.line;
    sink.port = data_.pins[pin].cell < 0;
    std::tie(sink.point, sink.kind) = point_of("drive", drive.pin);
    sink.unmapped = reason_of("drive", drive.pin);
    sinks_.push_back(sink);
  }
  for (const auto& move : patch_.moves) {
    int pin = data_.find_pin(move.pin);
    if (pin < 0) throw bad_input(patch_.path, move.line, "pin " + move.pin + " is not in the export");
    if (data_.find_net(move.net) < 0) throw bad_input(patch_.path, move.line, "net " + move.net + " is not in the export");
    redriven_[pin] = 1;
    Sink sink;
    sink.pin = pin;
    sink.move = true;
    sink.signal.kind = Signal::kNet;
    sink.signal.net = move.net;
    sink.line = move.line;
    std::tie(sink.point, sink.kind) = point_of("move", move.pin);
    sink.unmapped = reason_of("move", move.pin);
    sinks_.push_back(sink);
  }
  for (size_t s = 0; s < patch_.states.size(); ++s) {
    const PatchState& state = patch_.states[s];
    int clock = data_.find_pin(state.clock_pin);
    if (clock < 0) throw bad_input(patch_.path, state.line, "clock pin " + state.clock_pin + " is not in the export");
    std::string reason = reason_of("state", state.name);
    if (!reason.empty()) state_unmapped_[static_cast<int>(s)] = reason;
    state_point_.push_back(point_of("state", state.name));
  }
  for (size_t i = 0; i < patch_.removes.size(); ++i)
    if (data_.find_cell(patch_.removes[i]) < 0)
      throw bad_input(patch_.path, patch_.remove_lines[i], "instance " + patch_.removes[i] + " is not in the export");
}

void Planner::build_components() {
  size_t count = patch_.nodes.size();
  std::vector<int> parent(count);
  std::iota(parent.begin(), parent.end(), 0);
  std::function<int(int)> find = [&](int x) { return parent[x] == x ? x : parent[x] = find(parent[x]); };
  auto joinable = [&](int node) {
    auto kind = patch_.nodes[node].kind;
    return kind == PatchNode::kAnd || kind == PatchNode::kGate || kind == PatchNode::kRegister;
  };
  auto unite = [&](int a, int b) {
    if (joinable(a) && joinable(b)) parent[find(a)] = find(b);
  };
  for (size_t n = 0; n < count; ++n) {
    const PatchNode& node = patch_.nodes[n];
    if (node.kind == PatchNode::kAnd) {
      unite(static_cast<int>(n), literal_node(node.left));
      unite(static_cast<int>(n), literal_node(node.right));
    } else if (node.kind == PatchNode::kGate) {
      for (const auto& [pin, literal] : node.pins) unite(static_cast<int>(n), literal_node(literal));
    } else if (node.kind == PatchNode::kRegister) {
      const PatchState& state = patch_.states[node.state];
      for (int literal : {state.data, state.reset, state.set}) unite(static_cast<int>(n), literal_node(literal));
    }
  }

  node_component_.assign(count, -1);
  std::map<int, int> root_component;
  auto component_of_node = [&](int node) {
    if (!joinable(node)) {
      components_.emplace_back();
      return static_cast<int>(components_.size()) - 1;
    }
    int root = find(node);
    auto found = root_component.find(root);
    if (found != root_component.end()) return found->second;
    components_.emplace_back();
    root_component[root] = static_cast<int>(components_.size()) - 1;
    return static_cast<int>(components_.size()) - 1;
  };
  for (size_t n = 0; n < count; ++n)
    if (joinable(static_cast<int>(n))) node_component_[n] = component_of_node(static_cast<int>(n));

  auto add_point = [&](int component, const Point& at) {
    Component& entry = components_[component];
    entry.centroid.x = (entry.centroid.x * entry.weight + at.x) / (entry.weight + 1);
    entry.centroid.y = (entry.centroid.y * entry.weight + at.y) / (entry.weight + 1);
    ++entry.weight;
  };
  auto add_leaves = [&](int component, int literal) {
    std::set<int> seen;
    std::function<void(int)> walk = [&](int node) {
      if (!seen.insert(node).second) return;
      const PatchNode& entry = patch_.nodes[node];
      if (entry.kind == PatchNode::kInput) {
        int net = data_.find_net(entry.net);
        int driver = data_.nets[net].driver;
        if (driver >= 0) add_point(component, design_.pin_point(driver));
      } else if (entry.kind == PatchNode::kAnd) {
        walk(literal_node(entry.left));
        walk(literal_node(entry.right));
      } else if (entry.kind == PatchNode::kGate) {
        for (const auto& [pin, value] : entry.pins) walk(literal_node(value));
      }
    };
    walk(literal_node(literal));
  };

  // Drives: a sink of an AND, gate or register node joins its component.
  size_t drive_index = 0;
  for (auto& sink : sinks_) {
    if (sink.move) {
      sink.component = static_cast<int>(components_.size());
      components_.emplace_back();
      add_point(sink.component, design_.pin_point(sink.pin));
      int net = data_.find_net(sink.signal.net);
      if (data_.nets[net].driver >= 0) add_point(sink.component, design_.pin_point(data_.nets[net].driver));
      components_[sink.component].point = sink.point;
      components_[sink.component].kind = sink.kind;
      continue;
    }
    const PatchDrive& drive = patch_.drives[drive_index++];
    int node = literal_node(drive.literal);
    sink.component = joinable(node) ? node_component_[node] : component_of_node(node);
    components_[sink.component].roots.push_back(drive.literal);
    add_point(sink.component, design_.pin_point(sink.pin));
    add_leaves(sink.component, drive.literal);
    if (components_[sink.component].point.empty()) {
      components_[sink.component].point = sink.point;
      components_[sink.component].kind = sink.kind;
    }
  }
  for (size_t s = 0; s < patch_.states.size(); ++s) {
    const PatchState& state = patch_.states[s];
    int node = literal_node(state.output);
    int component = node_component_[node];
    for (int literal : {state.data, state.reset, state.set})
      if (literal_node(literal) != 0) {
        components_[component].roots.push_back(literal);
        add_leaves(component, literal);
      }
    int clock = data_.find_pin(state.clock_pin);
    add_point(component, design_.pin_point(clock));
    if (components_[component].point.empty()) {
      components_[component].point = state.name;
      components_[component].kind = "state";
    }
  }
  for (const auto& point : patch_.points)
    for (auto& component : components_)
      if (component.point == point.name) component.kind = point.kind;
}

void Planner::map_components() {
  std::vector<int> claimed(classes_.size(), 0);

  // States that no spare flip-flop of their clock can give inverted
  std::set<int> plain_states;
  for (size_t s = 0; s < patch_.states.size(); ++s) {
    std::string key = clock_function_key(design_, data_.find_pin(patch_.states[s].clock_pin));
    bool inverted = false;
    for (const auto& spare : spares_)
      if (spare.flip_flop && !spare.blocked && spare.clock_key == key &&
          !register_port(design_.master_of(spare.cell), true).empty())
        inverted = true;
    if (!inverted) plain_states.insert(static_cast<int>(s));
  }

  for (size_t c = 0; c < components_.size(); ++c) {
    Component& component = components_[c];
    if (component.roots.empty() || component.unmapped) continue;
    int undefined = -1;
    std::set<int> seen;
    std::function<void(int)> walk = [&](int node) {
      if (undefined >= 0 || !seen.insert(node).second) return;
      if (patch_.undefined.count(node)) undefined = node;
      const PatchNode& entry = patch_.nodes[node];
      if (entry.kind == PatchNode::kAnd) {
        walk(literal_node(entry.left));
        walk(literal_node(entry.right));
      }
      for (const auto& [pin, literal] : entry.pins) walk(literal_node(literal));
    };
    for (int root : component.roots) walk(literal_node(root));
    if (undefined >= 0) {
      unmap(static_cast<int>(c), "UNSUPPORTED",
            "uses node " + std::to_string(undefined) + ", which an unmapped point was to define");
      continue;
    }
    MappedPatch mapped;
    for (double window : {options_.window, options_.window_max}) {
      std::vector<CellClass> classes = classes_;
      for (auto& entry : classes) entry.available = 0;
      for (size_t s = 0; s < spares_.size(); ++s) {
        if (spare_taken_[s] || spares_[s].blocked) continue;
        if (manhattan(spares_[s].at, component.centroid) > window) continue;
        auto found = class_index_.find(spares_[s].function_key);
        if (found != class_index_.end()) ++classes[found->second].available;
        for (auto& entry : classes)
          if (entry.key.rfind("gate:", 0) == 0 &&
              function_key(design_.master(entry.key.substr(5))) == spares_[s].function_key)
            ++entry.available;
      }
      for (size_t k = 0; k < classes.size(); ++k) classes[k].available = std::max(0, classes[k].available - claimed[k]);
      // Where no free site may make up for it, a function used more often
      // than its spares nearby gets dearer until the cover fits.
      for (int attempt = 0; attempt < 8; ++attempt) {
        mapped = map_patch(patch_, classes, component.roots, node_component_, kMapNewCellPenalty, plain_states);
        std::vector<int> uses(classes.size(), 0);
        for (const auto& item : mapped.cells) ++uses[item.cell_class];
        bool over = false;
        for (size_t k = 0; k < classes.size(); ++k)
          if (classes[k].new_master.empty() && uses[k] > classes[k].available) {
            classes[k].penalty *= 2;
            over = true;
          }
        if (!over) break;
        if (attempt == 7) mapped.problems.push_back("more cells of one function than spares within reach");
      }
      component.window = window;
      if (mapped.problems.empty()) break;
    }
    if (!mapped.problems.empty()) {
      unmap(static_cast<int>(c), options_.metal_only ? "METAL_ONLY" : "NO_SITE", mapped.problems[0]);
      continue;
    }
    int offset = static_cast<int>(cells_.size());
    for (const auto& item : mapped.cells) {
      PlacedCell cell;
      cell.role = "logic";
      cell.cell_class = item.cell_class;
      cell.component = static_cast<int>(c);
      cell.inputs = item.inputs;
      for (auto& input : cell.inputs)
        if (input.kind == Signal::kCell) input.cell += offset;
      cells_.push_back(cell);
      ++claimed[item.cell_class];
    }
    auto fix = [&](Signal signal) {
      if (signal.kind == Signal::kCell) signal.cell += offset;
      return signal;
    };
    size_t drive_index = 0;
    for (auto& sink : sinks_) {
      if (sink.move) continue;
      const PatchDrive& drive = patch_.drives[drive_index++];
      if (sink.component != static_cast<int>(c)) continue;
      sink.signal = fix(mapped.literal_signal.at(drive.literal));
    }
    for (size_t s = 0; s < patch_.states.size(); ++s) {
      const PatchState& state = patch_.states[s];
      if (node_component_[literal_node(state.output)] != static_cast<int>(c)) continue;
      PlacedCell reg;
      reg.role = "register";
      reg.state = static_cast<int>(s);
      reg.component = static_cast<int>(c);
      auto signal_of = [&](int literal) {
        if (literal_node(literal) == 0) {
          Signal constant;
          constant.kind = Signal::kConstant;
          constant.value = literal;
          return constant;
        }
        return fix(mapped.literal_signal.at(literal));
      };
      reg.data = signal_of(state.data);
      reg.reset = signal_of(state.reset);
      reg.set = signal_of(state.set);
      state_cell_[static_cast<int>(s)] = static_cast<int>(cells_.size());
      cells_.push_back(reg);
    }
  }
}

// Register pins of a spare flip-flop master: data, active-low clear and
// preset, each empty when the master lacks it. False when the next state is
// not plainly D with the other inputs at their ties.
bool register_pins(const Design& design, int spare_cell, std::string& data, std::string& clear, std::string& preset) {
  const ExportData& export_data = design.data;
  const MasterInfo& master = design.master_of(spare_cell);
  if (!master.cell || master.cell->sequential.empty()) return false;
  const Sequential& state = master.cell->sequential[0];
  data.clear();
  clear.clear();
  preset.clear();
  if (state.next_state.empty()) return false;
  auto single_variable = [](const BoolExpr& expr, bool& active_low) -> std::string {
    if (expr.empty() || expr.variables().size() != 1) return "";
    uint64_t table = expr.truth_table(expr.variables());
    active_low = table == 0x1;
    return table == 0x1 || table == 0x2 ? expr.variables()[0] : "";
  };
  bool low = false;
  if (!state.clear.empty()) {
    clear = single_variable(state.clear, low);
    if (clear.empty() || !low) return false;
  }
  if (!state.preset.empty()) {
    preset = single_variable(state.preset, low);
    if (preset.empty() || !low) return false;
  }
  // The next state must be D once every other input sits at its tie value.
  const auto& variables = state.next_state.variables();
  for (const auto& name : variables) {
    if (name != "D") continue;
    data = name;
  }
  if (data.empty()) return false;
  std::vector<uint64_t> values;
  for (const auto& name : variables) {
    if (name == data) {
      values.push_back(0xAAAAAAAAAAAAAAAAull);
      continue;
    }
    int pin = -1;
    for (int candidate : export_data.cells[spare_cell].pins)
      if (export_data.pins[candidate].port == name) pin = candidate;
    int value = 0;
    if (pin < 0 || !net_is_tied(design, export_data.pins[pin].net, &value)) return false;
    values.push_back(value ? ~0ull : 0ull);
  }
  return state.next_state.evaluate(values) == 0xAAAAAAAAAAAAAAAAull;
}

// Output of a flip-flop master that carries the state or its complement.
std::string register_port(const MasterInfo& master, bool inverted) {
  if (!master.cell || master.cell->sequential.empty()) return "";
  const Sequential& state = master.cell->sequential[0];
  const std::string& wanted = inverted ? state.state_inverted : state.state;
  for (const auto& name : master.outputs) {
    const LibPin* pin = master.cell->pin(name);
    if (!pin || pin->function.empty()) continue;
    if (pin->function.variables().size() == 1 && pin->function.variables()[0] == wanted &&
        pin->function.nodes()[pin->function.root()].kind == BoolExpr::kVar)
      return name;
  }
  return "";
}

void Planner::map_registers() {
  // A register needs at least one spare flip-flop of its clock function in reach.
  for (auto& cell : cells_) {
    if (cell.role != "register" || cell.dropped) continue;
    const PatchState& state = patch_.states[cell.state];
    int clock = data_.find_pin(state.clock_pin);
    std::string key = clock_function_key(design_, clock);
    bool any = false;
    for (size_t s = 0; s < spares_.size() && !any; ++s) {
      if (!spares_[s].flip_flop || spares_[s].blocked || spares_[s].clock_key != key) continue;
      std::string data, clear, preset;
      if (!register_pins(design_, spares_[s].cell, data, clear, preset)) continue;
      if (cell.reset.kind != Signal::kConstant && clear.empty()) continue;
      if (cell.set.kind != Signal::kConstant && preset.empty()) continue;
      if (cell.reset.kind == Signal::kConstant && cell.reset.value == 0) continue;
      if (cell.set.kind == Signal::kConstant && cell.set.value == 0) continue;
      any = manhattan(spares_[s].at, components_[cell.component].centroid) <= options_.window_max;
    }
    if (!any) unmap(cell.component, "NO_SPARE_FLOP", "no free spare flip-flop clocked like " + state.clock_pin +
                                                          " within " + fixed(options_.window_max, 0) + " um");
  }
}

// An output port takes the net of the cell that drives it. A port fed by a
// current net, a register or a cell already on another port gets a buffer.
void Planner::buffer_ports() {
  int buffer_class = -1;
  for (size_t k = 0; k < classes_.size(); ++k)
    if (classes_[k].buffer && classes_[k].key.rfind("gate:", 0) != 0) buffer_class = static_cast<int>(k);
  std::set<std::pair<int, int>> claimed;  // cell or register, output polarity
  for (auto& sink : sinks_) {
    if (!sink.port || components_[sink.component].unmapped) continue;
    if (sink.signal.kind == Signal::kCell && claimed.insert({sink.signal.cell, 0}).second) continue;
    if (sink.signal.kind == Signal::kRegister && state_cell_.count(sink.signal.state) &&
        claimed.insert({state_cell_.at(sink.signal.state), sink.signal.inverted ? 1 : 0}).second)
      continue;
    if (buffer_class < 0) {
      unmap(sink.component, options_.metal_only ? "METAL_ONLY" : "NO_SITE",
            "output port " + data_.pins[sink.pin].name + " needs a buffer and none is free");
      continue;
    }
    PlacedCell buffer;
    buffer.role = "logic";
    buffer.cell_class = buffer_class;
    buffer.component = sink.component;
    buffer.inputs = {sink.signal};
    cells_.push_back(buffer);
    sink.signal = Signal();
    sink.signal.kind = Signal::kCell;
    sink.signal.cell = static_cast<int>(cells_.size()) - 1;
    claimed.insert({sink.signal.cell, 0});
  }
}

// A frontier net that is dont_touch takes no new load. A copy of it that is
// not dont_touch serves instead, else the point is left unmapped.
void Planner::check_dont_touch() {
  auto usable = [&](const Signal& signal) {
    if (signal.kind != Signal::kNet) return true;
    int net = data_.find_net(signal.net);
    if (net < 0) return true;
    for (int copy : copies_of(signal)) {
      const ExportNet& entry = data_.nets[copy];
      if (!entry.dont_touch && entry.kind == data_.nets[net].kind && entry.driver >= 0) return true;
    }
    return false;
  };
  auto check = [&](const Signal& signal, int component) {
    if (components_[component].unmapped || usable(signal)) return;
    unmap(component, "DONT_TOUCH", "net " + signal.net + " is dont_touch and no copy of it may take a load");
  };
  for (const auto& cell : cells_) {
    if (cell.dropped) continue;
    for (const auto& input : cell.inputs) check(input, cell.component);
    for (const Signal* signal : {&cell.data, &cell.reset, &cell.set}) check(*signal, cell.component);
  }
  for (const auto& sink : sinks_)
    if (!sink.move) check(sink.signal, sink.component);
}

// Where every copy of a frontier net is already at its fanout limit, a
// buffer takes over the new loads and enough of the least critical old ones.
void Planner::split_full_nets() {
  int buffer_class = -1;
  for (size_t k = 0; k < classes_.size(); ++k)
    if (classes_[k].buffer && classes_[k].key.rfind("gate:", 0) != 0) buffer_class = static_cast<int>(k);
  std::set<int> patch_pins;
  for (const auto& sink : sinks_) patch_pins.insert(sink.pin);

  // New loads by named net: placed cell inputs, sinks and pin moves. A use
  // is kept by index, since the buffers appended to cells_ move its entries.
  struct Use {
    int component;
    int cell = -1, input = -1;  // input of a placed cell; -1 to -3 for data, reset and set
    int sink = -1;
  };
  auto signal_of = [&](const Use& use) -> Signal& {
    if (use.sink >= 0) return sinks_[use.sink].signal;
    PlacedCell& cell = cells_[use.cell];
    if (use.input >= 0) return cell.inputs[use.input];
    return use.input == -1 ? cell.data : use.input == -2 ? cell.reset : cell.set;
  };
  std::map<std::string, std::vector<Use>> uses;
  for (size_t c = 0; c < cells_.size(); ++c) {
    const PlacedCell& cell = cells_[c];
    if (cell.dropped) continue;
    for (size_t j = 0; j < cell.inputs.size(); ++j)
      if (cell.inputs[j].kind == Signal::kNet)
        uses[cell.inputs[j].net].push_back(Use{cell.component, static_cast<int>(c), static_cast<int>(j)});
    int which = -1;
    for (const Signal* signal : {&cell.data, &cell.reset, &cell.set}) {
      if (signal->kind == Signal::kNet) uses[signal->net].push_back(Use{cell.component, static_cast<int>(c), which});
      --which;
    }
  }
  for (size_t i = 0; i < sinks_.size(); ++i) {
    const Sink& sink = sinks_[i];
    if (!components_[sink.component].unmapped && sink.signal.kind == Signal::kNet)
      uses[sink.signal.net].push_back(Use{sink.component, -1, -1, static_cast<int>(i)});
  }

  // Named nets whose usable copies meet share one pool, because net_for
  // spreads the loads of both over the same copies.
  std::map<int, int> parent;
  std::function<int(int)> find = [&](int x) {
    auto found = parent.emplace(x, x).first;
    return found->second == x ? x : found->second = find(found->second);
  };
  std::map<std::string, std::set<int>> usable;
  for (const auto& [name, list] : uses) {
    int named = data_.find_net(name);
    std::set<int>& copies = usable[name];
    for (const auto& use : list)
      for (int copy : copies_of(signal_of(use)))
        if (copy_usable(named, copy)) copies.insert(copy);
    find(named);
    for (int copy : copies) parent[find(copy)] = find(named);
  }
  std::map<int, std::vector<std::string>> pools;
  for (const auto& [name, list] : uses) pools[find(data_.find_net(name))].push_back(name);

  // A pin that a patch record drives or moves leaves its net only when the
  // record's component is accepted, so it frees fanout for that component's
  // group alone. Another group may be judged or dropped without it.
  std::map<int, int> freeing;  // pin to the component of its record
  for (const auto& sink : sinks_)
    if (redriven_[sink.pin] && !data_.pins[sink.pin].drives()) freeing.emplace(sink.pin, sink.component);
  auto leaving = [&](int net, const std::set<int>& groups) {
    int count = 0;
    for (int pin : data_.nets[net].pins) {
      auto found = freeing.find(pin);
      if (found != freeing.end() && !components_[found->second].unmapped && groups.count(group_[found->second]))
        ++count;
    }
    return count;
  };

  std::vector<Sink> moved_sinks;
  for (const auto& [root, names] : pools) {
    std::set<int> nets;
    std::vector<Use> list;
    for (const auto& name : names) {
      nets.insert(usable[name].begin(), usable[name].end());
      for (const Use& use : uses[name])
        if (!components_[use.component].unmapped) list.push_back(use);
    }
    if (list.empty()) continue;
    int room = 0;
    for (int copy : nets) room += std::max(0, fanout_room(copy));

    // Demand by group: its new loads less what its own freed pins add
    std::map<int, int> loads;
    for (const Use& use : list) ++loads[group_[use.component]];
    std::vector<std::pair<int, int>> demand;  // loads less freed fanout, group
    int needed = 0;
    for (const auto& [group, count] : loads) {
      int freed = 0;
      for (int copy : nets) {
        int base = fanout_room(copy);
        freed += std::max(0, base + leaving(copy, {group})) - std::max(0, base);
      }
      demand.emplace_back(std::max(0, count - freed), group);
      needed += demand.back().first;
    }
    if (needed <= room) continue;

    // Groups whose demand fits beside the buffer's own input keep their loads
    // on the net, the smallest first. Only the others share the buffer, so a
    // small component is not dropped along with a large one.
    std::sort(demand.begin(), demand.end());
    std::set<int> direct;
    int kept = 0;
    for (const auto& [count, group] : demand) {
      if (kept + count > room - 1) break;
      kept += count;
      direct.insert(group);
    }
    std::vector<Use> buffered;
    std::set<int> sharing, shared_groups;
    for (const Use& use : list)
      if (!direct.count(group_[use.component])) {
        buffered.push_back(use);
        sharing.insert(use.component);
        shared_groups.insert(group_[use.component]);
      }
    int component = buffered[0].component;

    // Buffer host: the named net, else its usable copy with the most room
    Signal probe = signal_of(buffered[0]);
    const std::string name = probe.net;
    int named = data_.find_net(name);
    int net = copy_usable(named, named) ? named : -1;
    bool all_dont_touch = true;
    for (int copy : copies_of(probe)) {
      if (!data_.nets[copy].dont_touch) all_dont_touch = false;
      if (net == named || !copy_usable(named, copy)) continue;
      if (net < 0 || fanout_room(copy) + leaving(copy, shared_groups) > fanout_room(net) + leaving(net, shared_groups))
        net = copy;
    }
    if (net < 0 && all_dont_touch) {
      for (int each : sharing)
        unmap(each, "DONT_TOUCH", "net " + name + " is at its fanout limit and every copy of it is dont_touch");
      continue;
    }
    if (net < 0) {
      for (int each : sharing)
        unmap(each, "ELECTRICAL", "net " + name + " is at its fanout limit and no copy of it may take a buffer");
      continue;
    }
    if (net != named) {
      probe.net = data_.nets[net].name;
      probe.copies.clear();
    }
    const std::string host = data_.nets[net].name;
    if (buffer_class < 0) {
      for (int each : sharing)
        unmap(each, options_.metal_only ? "METAL_ONLY" : "ELECTRICAL",
              "net " + host + " is at its fanout limit and no buffer is free");
      continue;
    }
    int overflow = std::max(1, 1 - (fanout_room(net) + leaving(net, shared_groups)));

    // The old loads with the most slack move behind the buffer.
    std::vector<std::pair<double, int>> candidates;
    for (int pin : data_.nets[net].pins) {
      const ExportPin& entry = data_.pins[pin];
      if (entry.drives() || entry.cell < 0 || patch_pins.count(pin) || data_.cells[entry.cell].dont_touch ||
          design_.is_clock_pin(pin))
        continue;
      double slack = 1e9;
      for (const auto& scenario : data_.scenarios)
        for (int t = scenario.timing_first[pin]; t < scenario.timing_first[pin + 1]; ++t)
          if (!std::isnan(scenario.timing[t].slack)) slack = std::min(slack, static_cast<double>(scenario.timing[t].slack));
      candidates.emplace_back(-slack, pin);
    }
    std::sort(candidates.begin(), candidates.end());
    if (static_cast<int>(candidates.size()) < overflow) {
      for (int each : sharing)
        unmap(each, "ELECTRICAL", "net " + host + " is at its fanout limit with no load free to move");
      continue;
    }

    PlacedCell buffer;
    buffer.role = "logic";
    buffer.cell_class = buffer_class;
    buffer.component = component;
    buffer.inputs = {probe};
    cells_.push_back(buffer);
    Signal output;
    output.kind = Signal::kCell;
    output.cell = static_cast<int>(cells_.size()) - 1;
    // Components that share the buffer are judged and dropped together. A
    // moved pin is now driven by the buffer, so it is no longer a pin move.
    for (const Use& use : buffered) {
      signal_of(use) = output;
      if (use.sink >= 0) sinks_[use.sink].move = false;
      int from = group_[use.component], to = group_[component];
      if (from != to)
        for (auto& group : group_)
          if (group == from) group = to;
    }
    for (int i = 0; i < overflow; ++i) {
      Sink sink;
      sink.pin = candidates[i].second;
      sink.signal = output;
      sink.component = component;
      sink.point = components_[component].point;
      sink.kind = components_[component].kind;
      moved_sinks.push_back(sink);
    }
  }
  sinks_.insert(sinks_.end(), moved_sinks.begin(), moved_sinks.end());
}

// A buffer whose every load is a sink of one patch signal keeps its loads and
// takes the signal at its own input instead. One cell is rewired where each
// load would be, and the buffer tree keeps the fanout that repair gave it.
void Planner::reuse_buffers() {
  for (bool changed = true; changed;) {
    changed = false;
    std::map<int, std::vector<size_t>> by_net;
    for (size_t i = 0; i < sinks_.size(); ++i) {
      const Sink& sink = sinks_[i];
      if (sink.move || sink.port || components_[sink.component].unmapped) continue;
      if (sink.signal.kind != Signal::kCell && sink.signal.kind != Signal::kRegister) continue;
      int net = data_.pins[sink.pin].net;
      if (net >= 0) by_net[net].push_back(i);
    }
    std::vector<size_t> dropped;
    for (const auto& [net, list] : by_net) {
      const ExportNet& entry = data_.nets[net];
      if (list.size() < 2 || list.size() + 1 != entry.pins.size()) continue;
      if (entry.dont_touch || entry.kind == NetKind::kClock || entry.driver < 0) continue;
      int cell = data_.pins[entry.driver].cell;
      if (cell < 0 || data_.cells[cell].dont_touch || data_.cells[cell].status == "fixed") continue;
      const MasterInfo& master = design_.master_of(cell);
      if (!master.buffer || master.inputs.empty()) continue;
      const Sink& first = sinks_[list[0]];
      bool same = std::all_of(list.begin(), list.end(), [&](size_t i) {
        return sinks_[i].signal == first.signal && sinks_[i].component == first.component;
      });
      int input = pin_of(cell, master.inputs[0]);
      if (!same || input < 0 || data_.pins[input].net < 0) continue;
      if (data_.nets[data_.pins[input].net].kind == NetKind::kClock) continue;

      // The patch must not read what the buffer drives. Its frontier nets
      // keep off the buffer's output when they pick a copy (net_for).
      int driver = -1;
      if (first.signal.kind == Signal::kCell) driver = first.signal.cell;
      else if (state_cell_.count(first.signal.state)) driver = state_cell_.at(first.signal.state);
      if (driver < 0) continue;
      std::set<int> seen, read;
      cone_nets(driver, seen, read, false);
      if (read.count(net)) continue;

      Sink sink = first;
      sink.pin = input;
      dropped.insert(dropped.end(), list.begin(), list.end());
      sinks_.push_back(sink);
      reused_outputs_.insert(net);
      removals_.erase(std::remove(removals_.begin(), removals_.end(), data_.cells[cell].name), removals_.end());
      changed = true;
    }
    std::sort(dropped.begin(), dropped.end(), std::greater<size_t>());
    for (size_t i : dropped) sinks_.erase(sinks_.begin() + static_cast<long>(i));
  }
}

// A patch output with more loads than its fanout limit drives buffers, each
// taking a cluster of nearby loads, found by halving the loads along their
// wider spread until each part fits. Loads inside the patch count at the
// centre of their component, since they are not placed yet. Where the
// buffers are still more than the limit, they are the loads of another
// level, clustered the same way, until the output takes them all.
void Planner::buffer_wide_outputs() {
  int buffer_class = -1;
  for (size_t k = 0; k < classes_.size(); ++k)
    if (classes_[k].buffer && classes_[k].key.rfind("gate:", 0) != 0 && !classes_[k].new_master.empty())
      buffer_class = static_cast<int>(k);

  struct Load {
    int sink = -1;            // index into sinks_
    int cell = -1, input = -1;  // else an input of a placed cell; -1 to -3 for data, reset and set
    Point at;
  };
  std::map<int, std::vector<Load>> loads;  // by driving placed cell
  for (size_t i = 0; i < sinks_.size(); ++i) {
    const Sink& sink = sinks_[i];
    if (sink.move || sink.port || components_[sink.component].unmapped || sink.signal.kind != Signal::kCell) continue;
    loads[sink.signal.cell].push_back(Load{static_cast<int>(i), -1, -1, design_.pin_point(sink.pin)});
  }
  for (size_t c = 0; c < cells_.size(); ++c) {
    const PlacedCell& cell = cells_[c];
    if (cell.dropped || components_[cell.component].unmapped) continue;
    const Point& centre = components_[cell.component].centroid;
    for (size_t j = 0; j < cell.inputs.size(); ++j)
      if (cell.inputs[j].kind == Signal::kCell)
        loads[cell.inputs[j].cell].push_back(Load{-1, static_cast<int>(c), static_cast<int>(j), centre});
    int which = -1;
    for (const Signal* signal : {&cell.data, &cell.reset, &cell.set}) {
      if (signal->kind == Signal::kCell) loads[signal->cell].push_back(Load{-1, static_cast<int>(c), which, centre});
      --which;
    }
  }
  auto connect = [&](const Load& load, const Signal& signal) {
    if (load.sink >= 0) {
      sinks_[load.sink].signal = signal;
      return;
    }
    PlacedCell& cell = cells_[load.cell];
    if (load.input >= 0) cell.inputs[load.input] = signal;
    else (load.input == -1 ? cell.data : load.input == -2 ? cell.reset : cell.set) = signal;
  };

  for (auto& [driver, list] : loads) {
    const int component = cells_[driver].component;
    const int driver_class = cells_[driver].cell_class;
    std::string master = driver_class >= 0 ? classes_[driver_class].new_master : "";
    if (master.empty() && driver_class >= 0)
      for (const auto& spare : spares_)
        if (spare.function_key == classes_[driver_class].key) master = data_.cells[spare.cell].master;
    if (master.empty() || design_.master(master).outputs.empty()) continue;
    double limit = 1e9;
    for (size_t s = 0; s < data_.scenarios.size(); ++s) {
      double value = model_.fanout_limit(static_cast<int>(s), master, design_.master(master).outputs[0]);
      if (!std::isnan(value)) limit = std::min(limit, value);
    }
    int capacity = static_cast<int>(std::min(limit, 1e6));
    if (static_cast<int>(list.size()) <= capacity) continue;
    if (buffer_class < 0) {
      unmap(component, options_.metal_only ? "METAL_ONLY" : "ELECTRICAL",
            std::to_string(list.size()) + " loads on one patch output and no buffer may be placed");
      continue;
    }
    if (capacity < 2) continue;  // no tree narrows it, the timing model's limit check reports it

    std::vector<std::vector<Load>> parts;
    std::function<void(std::vector<Load>)> halve = [&](std::vector<Load> part) {
      if (static_cast<int>(part.size()) <= capacity) {
        parts.push_back(std::move(part));
        return;
      }
      double x0 = 1e30, x1 = -1e30, y0 = 1e30, y1 = -1e30;
      for (const Load& load : part) {
        x0 = std::min(x0, load.at.x), x1 = std::max(x1, load.at.x);
        y0 = std::min(y0, load.at.y), y1 = std::max(y1, load.at.y);
      }
      bool by_x = x1 - x0 >= y1 - y0;
      std::stable_sort(part.begin(), part.end(),
                       [&](const Load& a, const Load& b) { return by_x ? a.at.x < b.at.x : a.at.y < b.at.y; });
      long middle = static_cast<long>(part.size() / 2);
      halve(std::vector<Load>(part.begin(), part.begin() + middle));
      halve(std::vector<Load>(part.begin() + middle, part.end()));
    };

    // Levels from the loads up. Every buffer reads the output until the
    // next level takes it.
    Signal source;
    source.kind = Signal::kCell;
    source.cell = driver;
    std::vector<Load> level = list;
    while (static_cast<int>(level.size()) > capacity) {
      parts.clear();
      halve(level);
      std::vector<Load> next;
      for (const auto& part : parts) {
        PlacedCell buffer;
        buffer.role = "logic";
        buffer.cell_class = buffer_class;
        buffer.component = component;
        buffer.inputs = {source};
        cells_.push_back(buffer);
        Signal output;
        output.kind = Signal::kCell;
        output.cell = static_cast<int>(cells_.size()) - 1;
        Point centre{0, 0};
        for (const Load& load : part) {
          connect(load, output);
          centre.x += load.at.x / static_cast<double>(part.size());
          centre.y += load.at.y / static_cast<double>(part.size());
        }
        next.push_back(Load{-1, output.cell, 0, centre});
      }
      level = std::move(next);
    }
  }
}

// PLACEMENT
Point Planner::source_point(const Signal& signal) const {
  switch (signal.kind) {
    case Signal::kNet: {
      auto chosen = chosen_copy_.find(signal.net);
      int net = chosen != chosen_copy_.end() ? chosen->second : data_.find_net(signal.net);
      if (net >= 0 && data_.nets[net].driver >= 0) return design_.pin_point(data_.nets[net].driver);
      break;
    }
    case Signal::kCell: return cells_[signal.cell].estimate;
    case Signal::kRegister: {
      auto found = state_cell_.find(signal.state);
      if (found != state_cell_.end()) return cells_[found->second].estimate;
      break;
    }
    default: break;
  }
  return Point{NAN, NAN};
}

void Planner::estimate_positions() {
  for (auto& cell : cells_) cell.estimate = components_[cell.component].centroid;
  for (int iteration = 0; iteration < 30; ++iteration) {
    std::vector<Point> sum(cells_.size());
    std::vector<double> weight(cells_.size(), 0);
    auto add = [&](int cell, const Point& at, double w) {
      if (std::isnan(at.x)) return;
      sum[cell].x += at.x * w;
      sum[cell].y += at.y * w;
      weight[cell] += w;
    };
    auto link = [&](int cell, const Signal& signal) {
      Point at = source_point(signal);
      add(cell, at, 1);
      if (signal.kind == Signal::kCell) add(signal.cell, cells_[cell].estimate, 1);
      if (signal.kind == Signal::kRegister && state_cell_.count(signal.state))
        add(state_cell_.at(signal.state), cells_[cell].estimate, 1);
    };
    for (size_t c = 0; c < cells_.size(); ++c) {
      const PlacedCell& cell = cells_[c];
      if (cell.spare >= 0 || cell.fresh) add(static_cast<int>(c), cell.at, 1000);
      for (const auto& input : cell.inputs) link(static_cast<int>(c), input);
      if (cell.role == "register") {
        for (const Signal* signal : {&cell.data, &cell.reset, &cell.set}) link(static_cast<int>(c), *signal);
        add(static_cast<int>(c), design_.pin_point(data_.find_pin(patch_.states[cell.state].clock_pin)), 1);
      }
    }
    for (const auto& sink : sinks_) {
      if (sink.signal.kind == Signal::kCell) add(sink.signal.cell, design_.pin_point(sink.pin), sink_weight(sink.pin));
      if (sink.signal.kind == Signal::kRegister && state_cell_.count(sink.signal.state))
        add(state_cell_.at(sink.signal.state), design_.pin_point(sink.pin), sink_weight(sink.pin));
    }
    for (size_t c = 0; c < cells_.size(); ++c)
      if (weight[c] > 0) cells_[c].estimate = Point{sum[c].x / weight[c], sum[c].y / weight[c]};
  }
}

std::vector<std::pair<int, double>> Planner::spare_candidates(int index, double window) const {
  const PlacedCell& cell = cells_[index];
  std::vector<std::pair<int, double>> found;
  std::string key;
  if (cell.role == "logic" || cell.role == "hold") {
    const CellClass& entry = classes_[cell.cell_class];
    key = entry.key.rfind("gate:", 0) == 0 ? function_key(design_.master(entry.key.substr(5))) : entry.key;
  }
  std::string clock_key;
  if (cell.role == "register")
    clock_key = clock_function_key(design_, data_.find_pin(patch_.states[cell.state].clock_pin));
  for (size_t s = 0; s < spares_.size(); ++s) {
    const Spare& spare = spares_[s];
    if (spare.blocked) continue;
    double distance = manhattan(spare.at, cell.estimate);
    if (distance > window) continue;
    if (cell.role == "register") {
      if (!spare.flip_flop || spare.clock_key != clock_key) continue;
      std::string data, clear, preset;
      if (!register_pins(design_, spare.cell, data, clear, preset)) continue;
      if (cell.reset.kind != Signal::kConstant && clear.empty()) continue;
      if (cell.set.kind != Signal::kConstant && preset.empty()) continue;
      const MasterInfo& master = design_.master_of(spare.cell);
      auto uses = register_uses(cell.state);
      if ((uses.first && register_port(master, false).empty()) || (uses.second && register_port(master, true).empty()))
        continue;
    } else if (spare.function_key != key) {
      continue;
    }
    found.emplace_back(static_cast<int>(s), distance);
  }
  std::sort(found.begin(), found.end(), [](const auto& a, const auto& b) { return a.second < b.second; });
  return found;
}

bool Planner::fresh_candidate(int index, double window, Point& corner) const {
  const PlacedCell& cell = cells_[index];
  if (options_.metal_only || cell.role == "register" || cell.role == "tie") return false;
  std::string master = cell.role == "hold" && !cell.master.empty() ? cell.master : classes_[cell.cell_class].new_master;
  if (master.empty()) return false;
  return sites_.find(design_.master(master).width, cell.estimate, window, corner);
}

void Planner::assign() {
  estimate_positions();

  // Candidate spares and sites for every live cell; the window widens once.
  struct Option {
    int cell, spare;
    double cost;
    Point corner;
  };
  std::vector<Option> options;
  std::vector<int> live;
  for (size_t c = 0; c < cells_.size(); ++c) {
    PlacedCell& cell = cells_[c];
    if (cell.dropped) continue;
    bool any = false;
    for (double window : {options_.window, options_.window_max}) {
      auto spares = spare_candidates(static_cast<int>(c), window);
      int taken = 0;
      for (const auto& [spare, distance] : spares) {
        if (spare_taken_[spare]) continue;
        if (++taken > kSpareCandidates * 2) break;
        options.push_back(Option{static_cast<int>(c), spare, distance, Point{}});
        any = true;
      }
      Point corner;
      if (fresh_candidate(static_cast<int>(c), window, corner)) {
        const MasterInfo& master = design_.master(classes_[cell.cell_class].new_master);
        Point center{corner.x + master.width / 2, corner.y + master.height / 2};
        options.push_back(Option{static_cast<int>(c), -1, manhattan(center, cell.estimate) + kNewCellPenalty, corner});
        any = true;
      }
      if (any) break;
    }
    if (!any) {
      std::string reason = cell.role == "register" ? "NO_SPARE_FLOP" : options_.metal_only ? "METAL_ONLY" : "NO_SITE";
      unmap(cell.component, reason, "no spare or free site within " + fixed(options_.window_max, 0) + " um");
      continue;
    }
    live.push_back(static_cast<int>(c));
  }

  // Wire cost of a candidate: distance to every connection, weighted by the
  // slack of the sinks it drives.
  auto wire_cost = [&](int c, const Point& at) {
    const PlacedCell& cell = cells_[c];
    double cost = 0;
    auto from = [&](const Signal& signal) {
      Point source = source_point(signal);
      if (!std::isnan(source.x)) cost += manhattan(source, at);
    };
    for (const auto& input : cell.inputs) from(input);
    if (cell.role == "register")
      for (const Signal* signal : {&cell.data, &cell.reset, &cell.set}) from(*signal);
    for (const auto& sink : sinks_) {
      bool drives = (sink.signal.kind == Signal::kCell && sink.signal.cell == c) ||
                    (sink.signal.kind == Signal::kRegister && cell.role == "register" && sink.signal.state == cell.state);
      if (drives) cost += manhattan(design_.pin_point(sink.pin), at) * sink_weight(sink.pin);
    }
    for (size_t other = 0; other < cells_.size(); ++other)
      for (const auto& input : cells_[other].inputs)
        if (input.kind == Signal::kCell && input.cell == c) cost += manhattan(cells_[other].estimate, at);
    return cost;
  };

  // MIN-COST MATCHING
  lemon::ListDigraph graph;
  auto source = graph.addNode(), target = graph.addNode();
  std::map<int, lemon::ListDigraph::Node> cell_node, spare_node;
  lemon::ListDigraph::ArcMap<long> capacity(graph), cost(graph);
  std::vector<std::pair<lemon::ListDigraph::Arc, int>> option_arcs;
  for (int c : live) {
    auto node = graph.addNode();
    cell_node[c] = node;
    auto arc = graph.addArc(source, node);
    capacity[arc] = 1;
    cost[arc] = 0;
    // Leaving a cell out is allowed at a price no placement reaches.
    auto skip = graph.addArc(node, target);
    capacity[skip] = 1;
    cost[skip] = 1000000000L;
  }
  for (size_t o = 0; o < options.size(); ++o) {
    const Option& option = options[o];
    if (!cell_node.count(option.cell)) continue;
    lemon::ListDigraph::Node to;
    if (option.spare >= 0) {
      auto found = spare_node.find(option.spare);
      if (found == spare_node.end()) {
        to = graph.addNode();
        spare_node[option.spare] = to;
        auto arc = graph.addArc(to, target);
        capacity[arc] = 1;
        cost[arc] = 0;
      } else {
        to = found->second;
      }
    } else {
      to = graph.addNode();
      auto arc = graph.addArc(to, target);
      capacity[arc] = 1;
      cost[arc] = 0;
    }
    Point at = option.spare >= 0 ? spares_[option.spare].at : option.corner;
    double value = wire_cost(option.cell, at) + (option.spare < 0 ? kNewCellPenalty : 0);
    auto arc = graph.addArc(cell_node[option.cell], to);
    capacity[arc] = 1;
    cost[arc] = static_cast<long>(std::llround(value * 100));
    option_arcs.emplace_back(arc, static_cast<int>(o));
  }
  lemon::NetworkSimplex<lemon::ListDigraph, long, long> solver(graph);
  solver.upperMap(capacity).costMap(cost).stSupply(source, target, static_cast<long>(live.size()));
  if (solver.run() != lemon::NetworkSimplex<lemon::ListDigraph, long, long>::OPTIMAL)
    throw Error(kExitOther, "placement matching found no solution");

  std::set<int> placed;
  for (const auto& [arc, o] : option_arcs) {
    if (solver.flow(arc) <= 0) continue;
    const Option& option = options[o];
    PlacedCell& cell = cells_[option.cell];
    placed.insert(option.cell);
    if (option.spare >= 0) {
      cell.spare = option.spare;
      spare_taken_[option.spare] = true;
      cell.at = spares_[option.spare].at;
      cell.fresh = false;
    } else {
      cell.master = classes_[cell.cell_class].new_master;
      const MasterInfo& master = design_.master(cell.master);
      Point corner = option.corner;
      // Sites are claimed in order; a later cell looks again if its site went.
      Point again;
      if (!sites_.find(master.width, Point{corner.x + master.width / 2, corner.y + master.height / 2}, 1e-3, again) &&
          !sites_.find(master.width, cell.estimate, options_.window_max, corner)) {
        unmap(cell.component, "NO_SITE", "free sites near the patch are all taken");
        continue;
      }
      sites_.reserve(corner, master.width);
      cell.corner = corner;
      cell.at = Point{corner.x + master.width / 2, corner.y + master.height / 2};
      cell.fresh = true;
    }
  }
  for (int c : live)
    if (!placed.count(c) && !cells_[c].dropped)
      unmap(cells_[c].component,
            cells_[c].role == "register" ? "NO_SPARE_FLOP" : options_.metal_only ? "METAL_ONLY" : "NO_SITE",
            "every spare within reach went to another cell");
}

// CONNECTIONS
int Planner::tie_net(int value, const Point& consumer) const {
  int best = -1;
  double best_distance = 1e30;
  for (const auto& [net, tie_value] : tie_nets_) {
    if (tie_value != value || data_.nets[net].dont_touch) continue;
    auto added = added_loads_.find(net);
    if (fanout_room(net) - (added == added_loads_.end() ? 0 : added->second) <= 0) continue;
    int driver = data_.nets[net].driver;
    double distance = driver >= 0 ? manhattan(design_.pin_point(driver), consumer) : 1e20;
    if (distance < best_distance) {
      best_distance = distance;
      best = net;
    }
  }
  return best;
}

// Nets of the same value as a frontier net: its buffer tree and the copies
// that the logic stage listed.
std::vector<int> Planner::copies_of(const Signal& signal) const {
  std::vector<int> copies;
  auto add_tree = [&](int start) {
    int root = start;
    std::set<int> seen;
    while (seen.insert(root).second) {
      int driver = data_.nets[root].driver;
      if (driver < 0 || data_.pins[driver].cell < 0) break;
      const MasterInfo& master = design_.master_of(data_.pins[driver].cell);
      if (!master.buffer) break;
      int input = pin_of(data_.pins[driver].cell, master.inputs[0]);
      if (input < 0 || data_.pins[input].net < 0) break;
      root = data_.pins[input].net;
    }
    size_t first = copies.size();
    if (std::find(copies.begin(), copies.end(), root) == copies.end()) copies.push_back(root);
    for (size_t i = first; i < copies.size() && copies.size() < 64; ++i)
      for (int pin : data_.nets[copies[i]].pins) {
        if (data_.pins[pin].drives() || data_.pins[pin].cell < 0) continue;
        const MasterInfo& master = design_.master_of(data_.pins[pin].cell);
        if (!master.buffer || master.outputs.empty()) continue;
        int output = pin_of(data_.pins[pin].cell, master.outputs[0]);
        int next = output >= 0 ? data_.pins[output].net : -1;
        if (next >= 0 && std::find(copies.begin(), copies.end(), next) == copies.end()) copies.push_back(next);
      }
  };
  int net = data_.find_net(signal.net);
  if (net >= 0) add_tree(net);
  for (const auto& name : signal.copies) {
    int copy = data_.find_net(name);
    if (copy >= 0) add_tree(copy);
  }
  return copies;
}

int Planner::fanout_room(int net) const {
  const ExportNet& entry = data_.nets[net];
  if (entry.driver < 0) return 1 << 20;
  double limit = driver_fanout_limit(entry.driver);
  if (std::isnan(limit)) limit = 1e9;
  return static_cast<int>(std::min(limit, 1e6)) - (static_cast<int>(entry.pins.size()) - 1);
}

// Tightest fanout limit of a driver pin over the scenarios, NaN where none is
// set. An input port has the mode's own and its driving cell's.
double Planner::driver_fanout_limit(int driver) const {
  int cell = data_.pins[driver].cell;
  double limit = NAN;
  for (size_t s = 0; s < data_.scenarios.size(); ++s) {
    double value = cell < 0 ? model_.port_limits(static_cast<int>(s), driver).fanout
                            : model_.fanout_limit(static_cast<int>(s), data_.cells[cell].master, data_.pins[driver].port);
    if (!std::isnan(value)) limit = std::isnan(limit) ? value : std::min(limit, value);
  }
  return limit;
}

// A copy below a buffer whose input a patch record drives or moves, or below
// a buffer that now carries a patch signal, no longer has the value, and
// reading it would close a loop through that buffer.
bool Planner::below_patch(int copy) const {
  std::set<int> seen;
  for (int at = copy; seen.insert(at).second;) {
    if (reused_outputs_.count(at)) return true;
    int driver = data_.nets[at].driver;
    if (driver < 0 || data_.pins[driver].cell < 0) return false;
    const MasterInfo& master = design_.master_of(data_.pins[driver].cell);
    if (!master.buffer) return false;
    int input = pin_of(data_.pins[driver].cell, master.inputs[0]);
    if (input < 0 || data_.pins[input].net < 0) return false;
    if (redriven_[input]) return true;
    at = data_.pins[input].net;
  }
  return false;
}

// A copy that may take a load in place of the named net
bool Planner::copy_usable(int named, int copy) const {
  const ExportNet& entry = data_.nets[copy];
  if (entry.dont_touch || entry.kind != data_.nets[named].kind || entry.driver < 0 || reused_outputs_.count(copy))
    return false;
  return copy == named || !below_patch(copy);
}

// A frontier net or one of its buffered copies: the nearest copy that keeps
// within its fanout limit, else the named net itself. A dont_touch net takes
// no new load, so -1 where every copy is dont_touch.
int Planner::net_for(const Signal& signal, const Point& consumer) const {
  int net = data_.find_net(signal.net);
  if (net < 0) return -1;
  std::vector<int> copies = copies_of(signal);
  const ExportNet& named = data_.nets[net];
  int best = named.dont_touch ? -1 : net;
  double best_score = 1e30;
  for (int copy : copies) {
    const ExportNet& entry = data_.nets[copy];
    if (!copy_usable(net, copy)) continue;
    int sinks = static_cast<int>(entry.pins.size()) - 1;
    auto added = added_loads_.find(copy);
    if (added != added_loads_.end()) sinks += added->second;
    double limit = driver_fanout_limit(entry.driver);
    if (std::isnan(limit)) limit = 1e9;
    // The named net is kept unless it is full or a judged swap chose another
    // copy; the logic stage chose it.
    double score = copy == net ? 0 : 1e3 + manhattan(design_.pin_point(entry.driver), consumer);
    auto chosen = chosen_copy_.find(signal.net);
    if (chosen != chosen_copy_.end() && chosen->second == copy) score = -1;
    if (sinks + 1 > limit) score += 1e6;
    if (score < best_score) {
      best_score = score;
      best = copy;
    }
  }
  return best;
}

ConnectionPlan Planner::connections() const {
  ConnectionPlan plan;
  added_loads_.clear();
  std::map<std::pair<int, std::string>, NetKey> output_net;  // placed cell and output pin
  auto output_of = [&](int c, const std::string& port) -> NetKey {
    auto key = std::make_pair(c, port);
    auto found = output_net.find(key);
    if (found != output_net.end()) return found->second;
    NetKey net;
    const PlacedCell& cell = cells_[c];
    if (cell.spare >= 0) {
      int pin = pin_of(spares_[cell.spare].cell, port);
      int current = pin >= 0 ? data_.pins[pin].net : -1;
      // A spare output on a net of its own keeps that net.
      if (current >= 0 && data_.nets[current].pins.size() == 1 && !data_.nets[current].dont_touch) {
        net.existing = current;
        output_net[key] = net;
        return net;
      }
      if (current >= 0) plan.disconnect_outputs.push_back(pin);
    }
    net.fresh = static_cast<int>(plan.new_nets.size());
    plan.new_nets.push_back("");
    output_net[key] = net;
    PinRef ref;
    if (cell.spare >= 0) ref.pin = pin_of(spares_[cell.spare].cell, port);
    else ref.cell = c, ref.port = port;
    plan.connects.push_back(Connection{ref, net});
    return net;
  };
  auto register_output = [&](int c, bool inverted) -> NetKey {
    std::string port = register_port(design_.master(master_of(cells_[c])), inverted);
    if (port.empty()) return NetKey{};
    return output_of(c, port);
  };
  auto untied_text = [&](int value, const std::string& where) {
    return "needs a constant " + std::to_string(value) + " at " + where + " and no tie net of that value can take it" +
           (options_.metal_only ? ", while -metal_only places no tie cell" : "");
  };

  // New tie cells serve only their own group, each within its fanout limit.
  std::map<int, int> tie_loads;
  auto tie_cell = [&](int value, const Point& consumer, int component) {
    int best = -1;
    double best_distance = 1e30;
    for (size_t c = 0; c < cells_.size(); ++c) {
      const PlacedCell& cell = cells_[c];
      if (cell.role != "tie" || cell.value != value || group_[cell.component] != group_[component] ||
          !live_cell(static_cast<int>(c)) || tie_loads[static_cast<int>(c)] >= tie_limit(cell.master))
        continue;
      double distance = manhattan(cell.at, consumer);
      if (distance < best_distance) {
        best_distance = distance;
        best = static_cast<int>(c);
      }
    }
    return best;
  };
  auto resolve = [&](const Signal& signal, const Point& consumer, int tied_value, int component,
                     bool& keep) -> NetKey {
    NetKey key;
    keep = false;
    switch (signal.kind) {
      case Signal::kNet: key.existing = net_for(signal, consumer); break;
      case Signal::kCell: {
        const PlacedCell& cell = cells_[signal.cell];
        const MasterInfo& master = design_.master(master_of(cell));
        key = output_of(signal.cell, master.outputs[0]);
        break;
      }
      case Signal::kRegister: {
        auto found = state_cell_.find(signal.state);
        if (found != state_cell_.end()) key = register_output(found->second, signal.inverted);
        break;
      }
      case Signal::kConstant:
        if (tied_value == signal.value) {
          keep = true;
          break;
        }
        key.existing = tie_net(signal.value, consumer);
        if (key.existing < 0) {
          int tie = tie_cell(signal.value, consumer, component);
          if (tie >= 0) {
            ++tie_loads[tie];
            key = output_of(tie, design_.master(cells_[tie].master).outputs[0]);
          } else {
            plan.untied.push_back(Untied{component, signal.value, consumer});
          }
        }
        break;
      default: break;
    }
    if (key.existing >= 0) ++added_loads_[key.existing];
    return key;
  };

  // Output ports: the driving cell's output joins the port's net, and the
  // old driver moves with the net's other loads onto a new net.
  for (const auto& sink : sinks_) {
    if (!sink.port || !live_component(sink.component)) continue;
    int index = -1;
    std::string output;
    if (sink.signal.kind == Signal::kCell) {
      index = sink.signal.cell;
      output = design_.master(master_of(cells_[index])).outputs[0];
    } else if (sink.signal.kind == Signal::kRegister && state_cell_.count(sink.signal.state)) {
      index = state_cell_.at(sink.signal.state);
      if (live_cell(index)) output = register_port(design_.master(master_of(cells_[index])), sink.signal.inverted);
    }
    if (index < 0 || !live_cell(index) || output.empty()) continue;
    const PlacedCell& cell = cells_[index];
    int net = data_.pins[sink.pin].net;
    NetKey key;
    key.existing = net;
    output_net[{index, output}] = key;
    PinRef ref;
    if (cell.spare >= 0) {
      ref.pin = pin_of(spares_[cell.spare].cell, output);
      if (data_.pins[ref.pin].net >= 0) plan.disconnect_outputs.push_back(ref.pin);
    } else {
      ref.cell = index;
      ref.port = output;
    }
    plan.connects.push_back(Connection{ref, key});
    int old_driver = data_.nets[net].driver;
    plan.disconnects.push_back(old_driver);
    std::vector<int> others;
    for (int pin : data_.nets[net].pins)
      if (pin != old_driver && pin != sink.pin) others.push_back(pin);
    if (others.empty()) continue;
    NetKey moved;
    moved.fresh = static_cast<int>(plan.new_nets.size());
    plan.new_nets.push_back("");
    plan.connects.push_back(Connection{PinRef{old_driver, -1, ""}, moved});
    for (int pin : others) {
      plan.disconnects.push_back(pin);
      plan.connects.push_back(Connection{PinRef{pin, -1, ""}, moved});
    }
  }

  take_over_nets(plan, output_net);

  // Inputs of placed cells.
  for (size_t c = 0; c < cells_.size(); ++c) {
    const PlacedCell& cell = cells_[c];
    if (!live_cell(static_cast<int>(c))) continue;
    std::vector<std::pair<std::string, const Signal*>> wanted;
    if (cell.role == "register") {
      std::string data, clear, preset;
      register_pins(design_, spares_[cell.spare].cell, data, clear, preset);
      wanted.emplace_back(data, &cell.data);
      if (!clear.empty()) wanted.emplace_back(clear, &cell.reset);
      if (!preset.empty()) wanted.emplace_back(preset, &cell.set);
    } else {
      auto pins = input_pins(cell);
      for (size_t j = 0; j < pins.size() && j < cell.inputs.size(); ++j) wanted.emplace_back(pins[j], &cell.inputs[j]);
    }
    for (const auto& [port, signal] : wanted) {
      PinRef ref;
      int tied = -1;
      if (cell.spare >= 0) {
        ref.pin = pin_of(spares_[cell.spare].cell, port);
        int value = 0;
        if (ref.pin >= 0 && net_is_tied(design_, data_.pins[ref.pin].net, &value)) tied = value;
      } else {
        ref.cell = static_cast<int>(c);
        ref.port = port;
      }
      bool keep = false;
      NetKey key = resolve(*signal, cell.at, tied, cell.component, keep);
      if (keep) continue;
      if (key.existing < 0 && key.fresh < 0) {
        plan.problems.emplace_back(cell.component, signal->kind == Signal::kConstant
                                                       ? untied_text(signal->value, "input " + port + " of a " + master_of(cell))
                                                       : "no net for input " + port + " (no output of that polarity)");
        continue;
      }
      if (ref.pin >= 0 && data_.pins[ref.pin].net >= 0) plan.disconnects.push_back(ref.pin);
      plan.connects.push_back(Connection{ref, key});
    }
  }

  // Sinks: existing pins onto their new nets.
  for (const auto& sink : sinks_) {
    if (sink.port || !(sink.outside ? live_cell(sink.signal.cell) : live_component(sink.component))) continue;
    bool keep = false;
    NetKey key = resolve(sink.signal, design_.pin_point(sink.pin), -1, sink.component, keep);
    if (keep) continue;
    if (key.existing < 0 && key.fresh < 0) {
      plan.problems.emplace_back(sink.component, sink.signal.kind == Signal::kConstant
                                                     ? untied_text(sink.signal.value, data_.pins[sink.pin].name)
                                                     : "no net for " + data_.pins[sink.pin].name);
      continue;
    }
    if (key.existing >= 0 && key.existing == data_.pins[sink.pin].net) continue;
    if (data_.pins[sink.pin].net >= 0) plan.disconnects.push_back(sink.pin);
    PinRef ref;
    ref.pin = sink.pin;
    plan.connects.push_back(Connection{ref, key});
  }
  return plan;
}

// Nets that the cone of a placed cell may read, buffered copies included
void Planner::cone_nets(int c, std::set<int>& seen, std::set<int>& nets, bool buffered) const {
  if (!seen.insert(c).second) return;
  const PlacedCell& cell = cells_[c];
  std::vector<const Signal*> inputs;
  for (const auto& input : cell.inputs) inputs.push_back(&input);
  if (cell.role == "register")
    for (const Signal* signal : {&cell.data, &cell.reset, &cell.set}) inputs.push_back(signal);
  for (const Signal* signal : inputs) {
    if (signal->kind == Signal::kCell) cone_nets(signal->cell, seen, nets, buffered);
    if (signal->kind != Signal::kNet) continue;
    for (const std::string& name : signal->copies) nets.insert(data_.find_net(name));
    nets.insert(data_.find_net(signal->net));
    if (buffered)
      for (int copy : copies_of(*signal)) nets.insert(copy);
  }
}

// A placed cell that drives most loads of an existing net takes the net over
// where that rewires fewer cells than moving each load. The old driver goes
// onto a new net with the loads that keep the old value, or is removed when
// the patch lists it as dead logic.
void Planner::take_over_nets(ConnectionPlan& plan, std::map<std::pair<int, std::string>, NetKey>& output_net) const {
  auto output_pin = [&](const Signal& signal) -> std::pair<int, std::string> {
    int index = -1;
    std::string port;
    if (signal.kind == Signal::kCell) {
      index = signal.cell;
      port = design_.master(master_of(cells_[index])).outputs[0];
    } else if (signal.kind == Signal::kRegister && state_cell_.count(signal.state)) {
      index = state_cell_.at(signal.state);
      if (live_cell(index)) port = register_port(design_.master(master_of(cells_[index])), signal.inverted);
    }
    if (index < 0 || !live_cell(index) || port.empty()) return {-1, ""};
    return {index, port};
  };

  std::map<int, std::vector<const Sink*>> by_net;
  for (const auto& sink : sinks_) {
    if (!live_component(sink.component) || sink.port || sink.move || sink.outside) continue;
    int net = data_.pins[sink.pin].net;
    if (net >= 0) by_net[net].push_back(&sink);
  }
  std::set<int> removable;
  for (const auto& name : removals_) removable.insert(data_.find_cell(name));

  for (const auto& [net, list] : by_net) {
    const ExportNet& entry = data_.nets[net];
    if (entry.dont_touch || entry.kind == NetKind::kClock || entry.kind == NetKind::kTie || entry.driver < 0) continue;
    int old_driver = entry.driver;
    int old_cell = data_.pins[old_driver].cell;
    if (old_cell < 0 || data_.cells[old_cell].dont_touch) continue;

    std::map<std::pair<int, std::string>, int> votes;
    for (const Sink* sink : list) {
      auto key = output_pin(sink->signal);
      if (key.first >= 0) ++votes[key];
    }
    if (votes.empty()) continue;
    auto winner = std::max_element(votes.begin(), votes.end(),
                                   [](const auto& a, const auto& b) { return a.second < b.second; })->first;
    if (output_net.count(winner)) continue;

    // Cells rewired either way
    std::set<int> patch_pins, moved_cells, kept_cells;
    for (const Sink* sink : list) {
      patch_pins.insert(sink->pin);
      moved_cells.insert(data_.pins[sink->pin].cell);
      if (output_pin(sink->signal) != winner) kept_cells.insert(data_.pins[sink->pin].cell);
    }
    std::vector<int> others;
    bool movable = true;
    for (int pin : entry.pins) {
      if (pin == old_driver || patch_pins.count(pin)) continue;
      int cell = data_.pins[pin].cell;
      if (cell < 0 || data_.cells[cell].dont_touch || design_.is_clock_pin(pin)) movable = false;
      others.push_back(pin);
      if (cell >= 0) kept_cells.insert(cell);
    }
    if (!movable) continue;
    bool dead = others.empty() && removable.count(old_cell);
    if (!dead) kept_cells.insert(old_cell);
    if (kept_cells.size() >= moved_cells.size()) continue;

    std::set<int> seen, read;
    cone_nets(winner.first, seen, read);
    if (read.count(net)) continue;

    NetKey key;
    key.existing = net;
    output_net[winner] = key;
    const PlacedCell& cell = cells_[winner.first];
    PinRef ref;
    if (cell.spare >= 0) {
      ref.pin = pin_of(spares_[cell.spare].cell, winner.second);
      if (data_.pins[ref.pin].net >= 0) plan.disconnect_outputs.push_back(ref.pin);
    } else {
      ref.cell = winner.first;
      ref.port = winner.second;
    }
    plan.disconnects.push_back(old_driver);
    plan.connects.push_back(Connection{ref, key});
    if (others.empty()) continue;
    NetKey moved;
    moved.fresh = static_cast<int>(plan.new_nets.size());
    plan.new_nets.push_back("");
    plan.connects.push_back(Connection{PinRef{old_driver, -1, ""}, moved});
    for (int pin : others) {
      plan.disconnects.push_back(pin);
      plan.connects.push_back(Connection{PinRef{pin, -1, ""}, moved});
    }
  }
}

Edit Planner::to_edit(const ConnectionPlan& plan) const {
  Edit edit;
  int pin_count = static_cast<int>(data_.pins.size());
  std::map<int, int> edit_cell_of;  // placed cell to edit cell
  std::map<std::pair<int, std::string>, int> new_pin;
  for (size_t c = 0; c < cells_.size(); ++c) {
    const PlacedCell& cell = cells_[c];
    if (!live_cell(static_cast<int>(c))) continue;
    EditCell entry;
    entry.master = master_of(cell);
    entry.at = cell.at;
    int index = static_cast<int>(edit.cells.size());
    if (cell.spare >= 0) {
      entry.existing = spares_[cell.spare].cell;
      entry.pins = data_.cells[entry.existing].pins;
    } else {
      const MasterInfo& master = design_.master(entry.master);
      for (const auto& port : master.inputs) {
        new_pin[{static_cast<int>(c), port}] = pin_count + static_cast<int>(edit.pins.size());
        entry.pins.push_back(pin_count + static_cast<int>(edit.pins.size()));
        edit.pins.push_back(EditPin{index, port, Direction::kInput, cell.at});
      }
      for (const auto& port : master.outputs) {
        new_pin[{static_cast<int>(c), port}] = pin_count + static_cast<int>(edit.pins.size());
        entry.pins.push_back(pin_count + static_cast<int>(edit.pins.size()));
        edit.pins.push_back(EditPin{index, port, Direction::kOutput, cell.at});
      }
    }
    edit_cell_of[static_cast<int>(c)] = index;
    edit.cells.push_back(entry);
    if (cell.role == "register") edit.registers.push_back(EditRegister{index, capture_sibling(design_, entry.existing)});
  }
  auto overlay_pin = [&](const PinRef& ref) {
    if (ref.pin >= 0) return ref.pin;
    auto found = new_pin.find({ref.cell, ref.port});
    return found == new_pin.end() ? -1 : found->second;
  };

  std::map<int, std::set<int>> existing_pins;  // affected existing nets
  std::map<int, std::vector<int>> fresh_pins;
  auto touch = [&](int net) {
    if (!existing_pins.count(net)) existing_pins[net] = std::set<int>(data_.nets[net].pins.begin(), data_.nets[net].pins.end());
  };
  for (int pin : plan.disconnects) {
    int net = data_.pins[pin].net;
    if (net < 0) continue;
    touch(net);
    existing_pins[net].erase(pin);
  }
  for (int pin : plan.disconnect_outputs) {
    int net = data_.pins[pin].net;
    touch(net);
    existing_pins[net].erase(pin);
  }

  // Every pin of a removed cell leaves its net, which is a load delta there
  // like a pin moved off it.
  if (removals_judged_)
    for (int cell : removal_plan(plan).cells) {
      edit.removed.push_back(cell);
      for (int pin : data_.cells[cell].pins) {
        int net = data_.pins[pin].net;
        if (net < 0) continue;
        touch(net);
        existing_pins[net].erase(pin);
      }
    }

  for (const auto& connection : plan.connects) {
    int pin = overlay_pin(connection.pin);
    if (pin < 0) continue;
    if (connection.net.existing >= 0) {
      touch(connection.net.existing);
      existing_pins[connection.net.existing].insert(pin);
    } else if (connection.net.fresh >= 0) {
      fresh_pins[connection.net.fresh].push_back(pin);
    }
  }
  for (const auto& [net, pins] : existing_pins)
    edit.nets.push_back(EditNet{net, data_.nets[net].name, std::vector<int>(pins.begin(), pins.end())});
  for (const auto& [index, pins] : fresh_pins)
    edit.nets.push_back(EditNet{-1, "new net " + std::to_string(index), pins});
  return edit;
}

bool Planner::new_net_over_fanout(const Edit& edit) const {
  int pin_count = static_cast<int>(data_.pins.size());
  for (const auto& net : edit.nets) {
    if (net.existing >= 0) continue;
    int driver = -1, sinks = 0;
    for (int pin : net.pins) {
      bool drives = pin < pin_count ? data_.pins[pin].drives()
                                    : edit.pins[pin - pin_count].direction == Direction::kOutput;
      if (drives) driver = pin;
      else ++sinks;
    }
    if (driver < 0 || (driver < pin_count && data_.pins[driver].cell < 0)) continue;
    const std::string& master = driver < pin_count ? data_.cells[data_.pins[driver].cell].master
                                                   : edit.cells[edit.pins[driver - pin_count].cell].master;
    const std::string& port = driver < pin_count ? data_.pins[driver].port : edit.pins[driver - pin_count].port;
    for (size_t s = 0; s < data_.scenarios.size(); ++s) {
      double limit = model_.fanout_limit(static_cast<int>(s), master, port);
      if (!std::isnan(limit) && sinks > limit) return true;
    }
  }
  return false;
}

Judgement Planner::judge(bool keep) {
  ++result_.judgements;
  return model_.judge(to_edit(connections()), keep);
}

Score Planner::score(const Judgement& judgement) const {
  Score value;
  value.violations = static_cast<int>(judgement.violations.size());
  for (size_t c = 0; c < cells_.size(); ++c)
    if (live_cell(static_cast<int>(c)) && cells_[c].fresh) ++value.fresh;
  value.loss = judgement.slack_loss;
  value.length = judgement.wire_length;
  return value;
}

// Local swaps, one component at a time with the others left out, so that a
// judgement covers only the cone that the component touches.
void Planner::improve() {
  settled_.assign(components_.size(), true);
  for (size_t k = 0; k < components_.size(); ++k) {
    if (components_[k].unmapped) continue;
    focus_ = static_cast<int>(k);
    settled_[k] = improve_component(start_ + std::chrono::duration_cast<Clock::duration>(
                                                 std::chrono::duration<double>(kImproveSeconds)),
                                    kMaxJudgements);
    focus_ = -1;
  }
}

// False when the budget ran out before the swaps came to an end.
bool Planner::improve_component(Clock::time_point deadline, int judgement_limit) {
  // Moving cells can't bring a new net back within its fanout limit, and
  // every swap of such a component would be judged for nothing.
  if (new_net_over_fanout(to_edit(connections()))) return true;
  Judgement current = judge(false);
  Score best = score(current);
  auto spent = [&] { return result_.judgements >= judgement_limit || Clock::now() > deadline; };
  bool cut = false;
  bool moved = true;
  for (int round = 0; round < 3 && moved && best.violations + best.loss > 0; ++round) {
    moved = false;

    for (size_t c = 0; c < cells_.size(); ++c) {
      PlacedCell& cell = cells_[c];
      if (!live_cell(static_cast<int>(c))) continue;
      if (spent()) return false;
      PlacedCell saved = cell;
      int saved_spare = cell.spare;

      // Other spares of the function, nearest first, then a free site.
      auto spares = spare_candidates(static_cast<int>(c), components_[cell.component].window);
      int tried = 0;
      for (const auto& [spare, distance] : spares) {
        if (spare_taken_[spare]) continue;
        if (++tried > kSpareCandidates) break;
        if (cell.fresh) sites_.release(cell.corner, design_.master(cell.master).width);
        if (cell.spare >= 0) spare_taken_[cell.spare] = false;
        cell.spare = spare;
        cell.fresh = false;
        cell.at = spares_[spare].at;
        spare_taken_[spare] = true;
        Score trial = score(judge(false));
        if (trial.better(best)) {
          best = trial;
          saved = cell;
          saved_spare = spare;
          moved = true;
        } else {
          spare_taken_[spare] = false;
          cell = saved;
          if (saved_spare >= 0) spare_taken_[saved_spare] = true;
          if (cell.fresh) sites_.reserve(cell.corner, design_.master(cell.master).width);
        }
      }
      // A new cell that still leaves a violation tries the stronger masters
      // of its function, at a site near its own.
      if (cell.fresh && best.violations > 0 && cell.role == "logic")
        for (const auto& master : classes_[cell.cell_class].stronger) {
          PlacedCell before = cell;
          const MasterInfo& info = design_.master(master);
          sites_.release(cell.corner, design_.master(cell.master).width);
          Point corner;
          if (!sites_.find(info.width, cell.at, components_[cell.component].window, corner)) {
            sites_.reserve(cell.corner, design_.master(cell.master).width);
            continue;
          }
          cell.master = master;
          cell.corner = corner;
          cell.at = Point{corner.x + info.width / 2, corner.y + info.height / 2};
          sites_.reserve(corner, info.width);
          Score trial = score(judge(false));
          if (trial.better(best)) {
            best = trial;
            moved = true;
            saved = cell;
          } else {
            sites_.release(corner, info.width);
            cell = before;
            sites_.reserve(cell.corner, design_.master(cell.master).width);
          }
        }

      Point corner;
      if (!cell.fresh && fresh_candidate(static_cast<int>(c), components_[cell.component].window, corner) &&
          best.violations > 0) {
        if (cell.spare >= 0) spare_taken_[cell.spare] = false;
        std::string master = cell.role == "hold" && !cell.master.empty() ? cell.master : classes_[cell.cell_class].new_master;
        const MasterInfo& info = design_.master(master);
        cell.spare = -1;
        cell.fresh = true;
        cell.master = master;
        cell.corner = corner;
        cell.at = Point{corner.x + info.width / 2, corner.y + info.height / 2};
        sites_.reserve(corner, info.width);
        Score trial = score(judge(false));
        if (trial.better(best)) {
          best = trial;
          moved = true;
        } else {
          sites_.release(corner, info.width);
          cell = saved;
          if (cell.spare >= 0) spare_taken_[cell.spare] = true;
        }
      }
    }

    // Other copies of each frontier net, while a violation is left. A copy
    // higher in a buffer tree can arrive much earlier than the named net.
    std::map<std::string, Signal> frontier;
    for (size_t c = 0; c < cells_.size(); ++c) {
      const PlacedCell& cell = cells_[c];
      if (!live_cell(static_cast<int>(c))) continue;
      for (const auto& input : cell.inputs)
        if (input.kind == Signal::kNet) frontier.emplace(input.net, input);
      for (const Signal* signal : {&cell.data, &cell.reset, &cell.set})
        if (signal->kind == Signal::kNet) frontier.emplace(signal->net, *signal);
    }
    for (const auto& [name, signal] : frontier) {
      if (best.violations == 0) break;
      std::vector<int> copies = copies_of(signal);
      if (copies.size() < 2) continue;
      auto previous = chosen_copy_.find(name);
      int kept = previous == chosen_copy_.end() ? data_.find_net(name) : previous->second;
      int tried = 0;
      for (int copy : copies) {
        if (copy == kept || ++tried > kSpareCandidates) continue;
        if (spent()) {
          cut = true;
          break;
        }
        chosen_copy_[name] = copy;
        Score trial = score(judge(false));
        if (trial.better(best)) {
          best = trial;
          kept = copy;
          moved = true;
        }
      }
      if (kept == data_.find_net(name)) chosen_copy_.erase(name);
      else chosen_copy_[name] = kept;
    }
  }
  return !cut;
}

// Hold fixes: a delay cell in front of each sink whose hold check the patch
// breaks, judged with the rest at every corner.
void Planner::fix_hold() {
  Judgement current = judge(true);
  if (current.feasible) return;
  Score best = score(current);
  std::set<int> failing, hold_checks;
  for (const auto& endpoint : current.endpoints)
    if (!endpoint.feasible && !endpoint.late && endpoint.pin < static_cast<int>(data_.pins.size())) {
      failing.insert(endpoint.pin);
      if (endpoint.check == Check::kHold) hold_checks.insert(endpoint.pin);
    }

  // A data pin outside the patch may fail hold only with several components
  // together, so its fix is judged with the whole patch. It belongs to every
  // group that alone breaks the check, or where none does to the group that
  // alone brings it lowest, and stays while any owner is accepted.
  std::set<std::string> removed(removals_.begin(), removals_.end());
  auto movable = [&](int pin) {
    const ExportPin& entry = data_.pins[pin];
    if (entry.cell < 0 || entry.net < 0 || redriven_[pin] || !hold_checks.count(pin)) return false;
    const ExportNet& net = data_.nets[entry.net];
    return !data_.cells[entry.cell].dont_touch && !removed.count(data_.cells[entry.cell].name) &&
           !net.dont_touch && net.kind == NetKind::kSignal && !design_.is_clock_pin(pin);
  };
  std::map<int, int> owner;  // pin to the group that alone brings it lowest
  std::map<int, std::set<int>> breakers;  // pin to the groups that alone break it
  bool owners_found = false;
  auto find_owners = [&] {
    owners_found = true;
    std::map<int, double> lowest;
    for (size_t c = 0; c < components_.size(); ++c) {
      if (components_[c].unmapped || group_[c] != static_cast<int>(c)) continue;
      focus_ = static_cast<int>(c);
      Judgement alone = judge(true);
      for (const auto& endpoint : alone.endpoints) {
        if (!endpoint.changed || endpoint.late || !hold_checks.count(endpoint.pin)) continue;
        if (!endpoint.feasible) breakers[endpoint.pin].insert(static_cast<int>(c));
        double judged = endpoint.predicted - endpoint.margin;
        auto found = lowest.find(endpoint.pin);
        if (found != lowest.end() && found->second <= judged) continue;
        lowest[endpoint.pin] = judged;
        owner[endpoint.pin] = static_cast<int>(c);
      }
    }
    focus_ = -1;
  };

  // Pins outside the patch come last, since a fix at a sink may already
  // have mended their check.
  std::vector<int> later;
  auto fix_pin = [&](int pin, bool outside_pass) {
    // The sink may be a patch sink or the data pin of a used spare flip-flop.
    int sink_index = -1;
    for (size_t s = 0; s < sinks_.size(); ++s)
      if (sinks_[s].pin == pin && !components_[sinks_[s].component].unmapped) sink_index = static_cast<int>(s);
    int register_index = -1;
    for (size_t c = 0; c < cells_.size(); ++c)
      if (cells_[c].role == "register" && !cells_[c].dropped && cells_[c].spare >= 0 &&
          pin_of(spares_[cells_[c].spare].cell, data_.pins[pin].port) == pin)
        register_index = static_cast<int>(c);
    bool outside = sink_index < 0 && register_index < 0;
    if (outside && !outside_pass) {
      later.push_back(pin);
      return;
    }
    if (outside && !movable(pin)) return;

    Signal* target = nullptr;
    int component = -1;
    std::vector<int> owners;
    Signal outside_net;
    if (outside) {
      if (!owners_found) find_owners();
      auto found = owner.find(pin);
      if (found == owner.end()) return;
      const std::set<int>& alone = breakers[pin];
      owners = alone.empty() ? std::vector<int>{found->second} : std::vector<int>(alone.begin(), alone.end());
      component = owners[0];
      outside_net.kind = Signal::kNet;
      outside_net.net = data_.nets[data_.pins[pin].net].name;
      target = &outside_net;
    } else if (sink_index >= 0) {
      target = &sinks_[sink_index].signal;
      component = sinks_[sink_index].component;
    } else {
      PlacedCell& reg = cells_[register_index];
      std::string port = data_.pins[pin].port;
      std::string data, clear, preset;
      register_pins(design_, spares_[reg.spare].cell, data, clear, preset);
      target = port == data ? &reg.data : port == clear ? &reg.reset : &reg.set;
      component = reg.component;
    }
    Signal original = *target;
    int buffer_class = hold_class();
    if (buffer_class < 0) return;

    PlacedCell hold;
    hold.role = "hold";
    hold.cell_class = buffer_class;
    hold.component = component;
    hold.inputs = {original};
    hold.estimate = design_.pin_point(pin);
    hold.sink = pin;
    hold.owners = owners;
    int index = static_cast<int>(cells_.size());
    cells_.push_back(hold);
    Signal delayed;
    delayed.kind = Signal::kCell;
    delayed.cell = index;
    // Pointers into cells_ moved with the push; find the target again. The
    // pin outside the patch becomes a sink of its own, which follows the
    // delay cell and is left out with it.
    if (outside) {
      Sink moved;
      moved.pin = pin;
      moved.component = component;
      moved.outside = true;
      moved.signal = delayed;
      sinks_.push_back(moved);
      target = &sinks_.back().signal;
    } else if (sink_index >= 0) target = &sinks_[sink_index].signal;
    else {
      PlacedCell& reg = cells_[register_index];
      std::string data, clear, preset;
      register_pins(design_, spares_[reg.spare].cell, data, clear, preset);
      std::string port = data_.pins[pin].port;
      target = port == data ? &reg.data : port == clear ? &reg.reset : &reg.set;
    }
    *target = delayed;

    // The component without the delay cell is what a trial must beat, or
    // the whole patch for a pin outside it.
    focus_ = outside ? -1 : component;
    cells_[index].dropped = true;
    if (!outside) *target = original;
    best = score(judge(false));
    cells_[index].dropped = false;
    *target = delayed;
    bool kept = place_hold(index, best, [&] { return score(judge(false)); });
    focus_ = -1;
    if (!kept) {
      cells_[index].dropped = true;
      if (!outside) *target = original;
    }
  };
  for (int pin : failing) fix_pin(pin, false);
  if (later.empty()) return;
  if (later.size() < failing.size()) {
    hold_checks.clear();
    for (const auto& endpoint : judge(true).endpoints)
      if (!endpoint.feasible && !endpoint.late && endpoint.check == Check::kHold) hold_checks.insert(endpoint.pin);
  }
  for (int pin : later) fix_pin(pin, true);
}

// Class of delay cells: the buffer function, added from the delay masters
// where no spare or master gave it one; -1 where the library has none.
int Planner::hold_class() {
  int found = -1;
  for (size_t k = 0; k < classes_.size(); ++k)
    if (classes_[k].buffer && classes_[k].key.rfind("gate:", 0) != 0) found = static_cast<int>(k);
  if (found >= 0) return found;
  for (const char* name : kHoldMasters) {
    const MasterInfo& master = design_.master(name);
    if (!master.in_liberty || !master.buffer) continue;
    CellClass entry;
    entry.key = function_key(master);
    entry.inputs = 1;
    entry.function = master.function;
    entry.buffer = true;
    entry.pin_names = master.inputs;
    class_index_[entry.key] = static_cast<int>(classes_.size());
    classes_.push_back(entry);
    return static_cast<int>(classes_.size()) - 1;
  }
  return -1;
}

// Tries a delay cell on the nearest free spares and at free sites near its
// sink, and keeps the trial that leaves the fewest violations if it leaves
// fewer than before. False when none does; the caller then drops the cell.
bool Planner::place_hold(int index, Score before, const std::function<Score()>& evaluate) {
  struct Trial {
    int spare;
    std::string master;
    Point corner;
  };
  std::vector<Trial> trials;
  int count = 0;
  for (const auto& [spare, distance] : spare_candidates(index, options_.window_max)) {
    if (spare_taken_[spare]) continue;
    if (++count > kHoldCandidates) break;
    trials.push_back(Trial{spare, "", Point{}});
  }
  if (!options_.metal_only)
    for (const char* name : kHoldMasters) {
      const MasterInfo& master = design_.master(name);
      Point corner;
      if (master.in_liberty && sites_.find(master.width, cells_[index].estimate, options_.window_max, corner))
        trials.push_back(Trial{-1, name, corner});
    }

  bool kept = false;
  Score best = before;
  Trial chosen{-1, "", Point{}};
  for (const auto& trial : trials) {
    PlacedCell& cell = cells_[index];
    if (trial.spare >= 0) {
      cell.spare = trial.spare;
      cell.fresh = false;
      cell.at = spares_[trial.spare].at;
      spare_taken_[trial.spare] = true;
    } else {
      const MasterInfo& master = design_.master(trial.master);
      cell.spare = -1;
      cell.fresh = true;
      cell.master = trial.master;
      cell.corner = trial.corner;
      cell.at = Point{trial.corner.x + master.width / 2, trial.corner.y + master.height / 2};
    }
    Score value = evaluate();
    if (trial.spare >= 0) spare_taken_[trial.spare] = false;
    if (value.violations < best.violations || (value.violations == best.violations && kept && value.better(best))) {
      best = value;
      chosen = trial;
      kept = true;
    }
  }
  if (!kept) return false;
  PlacedCell& cell = cells_[index];
  if (chosen.spare >= 0) {
    cell.spare = chosen.spare;
    cell.fresh = false;
    cell.at = spares_[chosen.spare].at;
    spare_taken_[chosen.spare] = true;
  } else {
    const MasterInfo& master = design_.master(chosen.master);
    cell.spare = -1;
    cell.fresh = true;
    cell.master = chosen.master;
    cell.corner = chosen.corner;
    cell.at = Point{chosen.corner.x + master.width / 2, chosen.corner.y + master.height / 2};
    sites_.reserve(chosen.corner, master.width);
  }
  return true;
}

// CONSTANTS
// The smallest tie cell of the library that drives the value, empty if none
std::string Planner::tie_master(int value) const {
  std::string best;
  double best_area = 1e30;
  for (const auto& library : design_.libraries.libraries.at(design_.corners[0]))
    for (const auto& cell : library->cells) {
      if (!cell.tie || cell.dont_use) continue;
      const MasterInfo& master = design_.master(cell.name);
      if (master.outputs.size() != 1 || master.width <= 0) continue;
      const LibPin* output = cell.pin(master.outputs[0]);
      if (!output || output->function.empty()) continue;
      bool high = output->function.nodes()[output->function.root()].kind == BoolExpr::kConst1;
      bool everywhere = std::all_of(master.corner_cells.begin(), master.corner_cells.end(),
                                    [](const LibCell* corner_cell) { return corner_cell != nullptr; });
      if (high != (value == 1) || !everywhere || cell.area >= best_area) continue;
      best = cell.name;
      best_area = cell.area;
    }
  return best;
}

int Planner::tie_limit(const std::string& master) const {
  double limit = 1e6;
  for (size_t s = 0; s < data_.scenarios.size(); ++s) {
    double value = model_.fanout_limit(static_cast<int>(s), master, design_.master(master).outputs[0]);
    if (!std::isnan(value)) limit = std::min(limit, value);
  }
  return std::max(1, static_cast<int>(limit));
}

// Pins that need a constant no tie net can take get new tie cells of their
// own group, at free sites near them. Placements change a spare's tied
// inputs, so this runs again after each placement step.
void Planner::add_tie_cells() {
  if (options_.metal_only) return;
  ConnectionPlan plan = connections();
  std::map<std::pair<int, int>, std::vector<Untied>> needs;  // group and value
  for (const auto& load : plan.untied)
    if (!components_[load.component].unmapped) needs[{group_[load.component], load.value}].push_back(load);

  for (auto& [key, loads] : needs) {
    int value = key.second;
    int component = loads[0].component;
    std::string name = tie_master(value);
    if (name.empty()) {
      unmap(component, "UNSUPPORTED", "needs a constant " + std::to_string(value) + " and the library has no tie cell for it");
      continue;
    }
    const MasterInfo& master = design_.master(name);
    int limit = tie_limit(name);

    // Parts of at most the fanout limit, taken along the wider spread
    double x0 = 1e30, x1 = -1e30, y0 = 1e30, y1 = -1e30;
    for (const auto& load : loads) {
      x0 = std::min(x0, load.at.x), x1 = std::max(x1, load.at.x);
      y0 = std::min(y0, load.at.y), y1 = std::max(y1, load.at.y);
    }
    bool by_x = x1 - x0 >= y1 - y0;
    std::stable_sort(loads.begin(), loads.end(),
                     [&](const Untied& a, const Untied& b) { return by_x ? a.at.x < b.at.x : a.at.y < b.at.y; });
    for (size_t first = 0; first < loads.size(); first += limit) {
      size_t last = std::min(loads.size(), first + limit);
      Point center{0, 0};
      for (size_t i = first; i < last; ++i) center.x += loads[i].at.x, center.y += loads[i].at.y;
      center.x /= static_cast<double>(last - first);
      center.y /= static_cast<double>(last - first);
      Point corner;
      if (!sites_.find(master.width, center, options_.window_max, corner)) {
        unmap(component, "NO_SITE",
              "no free site within " + fixed(options_.window_max, 0) + " um for a tie cell of value " + std::to_string(value));
        break;
      }
      sites_.reserve(corner, master.width);
      PlacedCell tie;
      tie.role = "tie";
      tie.value = value;
      tie.component = component;
      tie.master = name;
      tie.fresh = true;
      tie.corner = corner;
      tie.at = Point{corner.x + master.width / 2, corner.y + master.height / 2};
      tie.estimate = center;
      cells_.push_back(tie);
    }
  }
}

// A tie cell whose pins all found a tie since is not placed.
void Planner::prune_tie_cells() {
  ConnectionPlan plan = connections();
  std::set<int> used;
  for (const auto& connection : plan.connects)
    if (connection.pin.cell >= 0) used.insert(connection.pin.cell);
  for (size_t c = 0; c < cells_.size(); ++c) {
    PlacedCell& cell = cells_[c];
    if (cell.role != "tie" || cell.dropped || used.count(static_cast<int>(c))) continue;
    cell.dropped = true;
    sites_.release(cell.corner, design_.master(cell.master).width);
  }
}

// The violation that gives the reason: a limit where a limit is broken, and
// with -timing_advisory the check without a prediction that held it back.
std::string first_violation(const Judgement& judgement, bool advisory = false) {
  for (const auto& violation : judgement.violations)
    if (!judgement.electrical && (violation.find(" fanout ") != std::string::npos ||
                                  violation.find(" capacitance ") != std::string::npos ||
                                  violation.find(" transition ") != std::string::npos))
      return violation;
  if (advisory && !judgement.unpredicted.empty()) return judgement.unpredicted;
  return judgement.violations.empty() ? "" : judgement.violations[0];
}

// PENKNIFE_PLAN_TRACE=1 prints each infeasible component's cells and stages.
bool tracing() {
  static const bool enabled = std::getenv("PENKNIFE_PLAN_TRACE") != nullptr;
  return enabled;
}

void Planner::trace_component(int component) {
  std::fprintf(stderr, "plan trace: component %d\n", component);
  for (size_t c = 0; c < cells_.size(); ++c) {
    const PlacedCell& cell = cells_[c];
    if (cell.component != component || !live_cell(static_cast<int>(c))) continue;
    std::string place = cell.fresh ? "site" : "spare " + data_.cells[spares_[cell.spare].cell].name;
    std::fprintf(stderr, "  cell %zu %s %s at %.2f %.2f, estimate %.2f %.2f, %.1f um away\n", c,
                 master_of(cell).c_str(), place.c_str(), cell.at.x, cell.at.y, cell.estimate.x, cell.estimate.y,
                 manhattan(cell.at, cell.estimate));
  }
  Judgement traced = model_.judge(to_edit(connections()), false, true);
  for (const auto& line : traced.trace) std::fprintf(stderr, "  %s\n", line.c_str());
  for (const auto& violation : traced.violations) std::fprintf(stderr, "  violation %s\n", violation.c_str());
}

// With -timing_advisory a judgement that fails only on predicted slack is
// kept. A broken limit or a check without a prediction still drops it.
bool Planner::acceptable(const Judgement& judgement) const {
  if (judgement.feasible) return true;
  return options_.timing_advisory && judgement.electrical && judgement.unpredicted.empty();
}

// Components that stay infeasible are judged one at a time and left out.
void Planner::drop_infeasible() {
  Judgement whole = judge(false);
  if (whole.feasible) return;
  Clock::time_point retry_end = Clock::now() + std::chrono::duration_cast<Clock::duration>(
                                                   std::chrono::duration<double>(kRetryTotalSeconds));
  auto retry = [&] {
    auto deadline = std::min(retry_end, Clock::now() + std::chrono::duration_cast<Clock::duration>(
                                                            std::chrono::duration<double>(kRetrySeconds)));
    improve_component(deadline, result_.judgements + kRetryJudgements);
  };
  auto unsettled = [&](size_t c) { return c < settled_.size() && !settled_[c]; };

  // Taken on advice as a whole, but a component whose swaps ran out of time
  // is placed again first.
  if (acceptable(whole)) {
    bool retried = false;
    for (size_t c = 0; c < components_.size() && Clock::now() < retry_end; ++c) {
      if (components_[c].unmapped || !unsettled(c)) continue;
      focus_ = static_cast<int>(c);
      if (!judge(false).feasible) {
        retry();
        retried = true;
      }
      focus_ = -1;
    }
    if (!retried || acceptable(judge(false))) return;
  }

  bool released = false;
  for (size_t c = 0; c < components_.size(); ++c) {
    if (components_[c].unmapped) continue;
    focus_ = static_cast<int>(c);
    Judgement alone = judge(false);

    // A component placed while a dropped one held the spares near it, or
    // whose swaps ran out of time, is placed again before it is given up.
    if (!alone.feasible && (released || unsettled(c)) && Clock::now() < retry_end) {
      retry();
      alone = judge(false);
    }
    if (!alone.feasible && tracing()) trace_component(static_cast<int>(c));
    focus_ = -1;
    if (acceptable(alone)) continue;
    unmap(static_cast<int>(c), alone.electrical ? "TIMING" : "ELECTRICAL",
          first_violation(alone, options_.timing_advisory));

    // The spares of the component and of those accepted with it come free.
    // A delay cell that fix_hold left out may still name a spare that another
    // cell took since, so only a spare that no live cell holds is released.
    std::set<int> held;
    for (size_t k = 0; k < cells_.size(); ++k)
      if (live_cell(static_cast<int>(k)) && cells_[k].spare >= 0) held.insert(cells_[k].spare);
    for (auto& cell : cells_)
      if (!kept(cell) && cell.spare >= 0) {
        if (!held.count(cell.spare)) spare_taken_[cell.spare] = false;
        cell.spare = -1;
        released = true;
      }
  }

  // Components feasible alone can still fail together (WNS, TNS or a shared
  // endpoint). They are then taken in order, each kept only if the set stays
  // acceptable.
  if (acceptable(judge(false))) return;
  held_.assign(components_.size(), true);
  for (size_t c = 0; c < components_.size(); ++c) {
    if (components_[c].unmapped || group_[c] != static_cast<int>(c)) continue;
    for (size_t other = 0; other < components_.size(); ++other)
      if (group_[other] == group_[c]) held_[other] = false;
    Judgement together = judge(false);
    if (acceptable(together)) continue;
    std::string detail = "with the changes before it: " + first_violation(together, options_.timing_advisory);
    unmap(static_cast<int>(c), together.electrical ? "TIMING" : "ELECTRICAL", detail);
  }
  held_.clear();
}

// Failing points downstream of the records of an unmapped component keep
// their current value there, whatever the rest of the list does, so they are
// listed with that component. A mapped component that reads a net below such
// a record, or the register of an unmapped one, passes it on.
void Planner::list_dependent_points() {
  std::vector<int> source(components_.size(), -1);  // the unmapped component it depends on
  std::vector<int> pin_source(data_.pins.size(), -1);
  std::vector<int> net_source(data_.nets.size(), -1);
  std::map<std::string, int> reached;  // endpoint pin or register instance to its source
  std::vector<int> queue;

  auto seed = [&](int component, int origin) {
    source[component] = origin;
    for (const auto& sink : sinks_)
      if (sink.component == component && !sink.outside && pin_source[sink.pin] < 0) {
        pin_source[sink.pin] = origin;
        queue.push_back(sink.pin);
      }
  };
  for (size_t c = 0; c < components_.size(); ++c)
    if (components_[c].unmapped) seed(static_cast<int>(c), static_cast<int>(c));
  if (queue.empty()) return;

  auto origin_of = [&](const Signal& signal) {
    if (signal.kind == Signal::kRegister) {
      auto found = state_cell_.find(signal.state);
      return found == state_cell_.end() ? -1 : source[cells_[found->second].component];
    }
    if (signal.kind != Signal::kNet) return -1;
    int net = data_.find_net(signal.net);
    if (net >= 0 && net_source[net] >= 0) return net_source[net];
    for (const auto& name : signal.copies) {
      int copy = data_.find_net(name);
      if (copy >= 0 && net_source[copy] >= 0) return net_source[copy];
    }
    return -1;
  };

  for (bool grown = true; grown;) {
    // Forward through combinational cells, up to register, latch and macro
    // pins and output ports
    while (!queue.empty()) {
      int pin = queue.back();
      queue.pop_back();
      int origin = pin_source[pin];
      const ExportPin& entry = data_.pins[pin];
      if (entry.cell < 0) {
        reached.emplace(entry.name, origin);
        continue;
      }
      const MasterInfo& master = design_.master_of(entry.cell);
      if (!master.combinational) {
        reached.emplace(entry.name, origin);
        reached.emplace(data_.cells[entry.cell].name, origin);
        continue;
      }
      for (int output : data_.cells[entry.cell].pins) {
        int net = data_.pins[output].net;
        if (!data_.pins[output].drives() || net < 0 || net_source[net] >= 0) continue;
        net_source[net] = origin;
        for (int load : data_.nets[net].pins)
          if (load != output && pin_source[load] < 0) {
            pin_source[load] = origin;
            queue.push_back(load);
          }
      }
    }

    grown = false;
    for (size_t c = 0; c < components_.size(); ++c) {
      if (source[c] >= 0) continue;
      int origin = -1;
      for (const auto& cell : cells_) {
        if (cell.component != static_cast<int>(c) || cell.dropped) continue;
        for (const auto& input : cell.inputs) origin = std::max(origin, origin_of(input));
        for (const Signal* signal : {&cell.data, &cell.reset, &cell.set}) origin = std::max(origin, origin_of(*signal));
      }
      for (const auto& sink : sinks_)
        if (sink.component == static_cast<int>(c)) origin = std::max(origin, origin_of(sink.signal));
      if (origin < 0) continue;
      seed(static_cast<int>(c), origin);
      grown = true;
    }
  }

  // A removal that the list keeps because it still drives a load depends on
  // the component whose records would have taken that load, found through
  // the dead logic below it.
  std::map<int, int> sink_source;
  for (const auto& sink : sinks_)
    if (!sink.outside && source[sink.component] >= 0) sink_source.emplace(sink.pin, source[sink.component]);
  std::set<std::string> removable(removals_.begin(), removals_.end());
  for (const auto& name : kept_removals_) {
    int origin = -1;
    std::vector<int> cells{data_.find_cell(name)};
    std::set<int> seen(cells.begin(), cells.end());
    for (size_t i = 0; i < cells.size() && origin < 0; ++i)
      for (int output : data_.cells[cells[i]].pins) {
        int net = data_.pins[output].net;
        if (!data_.pins[output].drives() || net < 0) continue;
        for (int load : data_.nets[net].pins) {
          auto found = sink_source.find(load);
          if (found != sink_source.end() && origin < 0) origin = found->second;
          int cell = data_.pins[load].cell;
          if (load == output || cell < 0 || seen.count(cell)) continue;
          if (design_.master_of(cell).combinational || removable.count(data_.cells[cell].name)) {
            seen.insert(cell);
            cells.push_back(cell);
          }
        }
      }
    if (origin >= 0) reached.emplace(name, origin);
  }

  std::set<std::string> listed;
  for (const auto& row : result_.unmapped) listed.insert(row.point);
  for (const auto& point : patch_.points) {
    auto found = reached.find(point.name);
    if (found == reached.end() || !listed.insert(point.name).second) continue;
    const Component& component = components_[found->second];
    std::string name = component.point.empty() ? "component " + std::to_string(found->second) : component.point;
    result_.unmapped.push_back(UnmappedRow{point.name, point.kind.empty() ? "patch" : point.kind, component.reason,
                                           "reads the fixes of " + name + ", which is left unmapped"});
  }
}

// REMOVALS
// A removal takes the cell's input pins off their nets, so a chain of dead
// logic goes from its loads back to its drivers. Cells kept for timing stay,
// and so does the logic that only they load.
RemovalPlan Planner::removal_plan(const ConnectionPlan& plan) const {
  RemovalPlan result;
  if (options_.metal_only) return result;
  std::set<int> disconnected(plan.disconnects.begin(), plan.disconnects.end());
  std::set<int> outputs_off(plan.disconnect_outputs.begin(), plan.disconnect_outputs.end());
  std::set<int> connected;  // cells that the plan connects a pin of
  for (const auto& connection : plan.connects)
    if (connection.pin.pin >= 0 && data_.pins[connection.pin.pin].cell >= 0)
      connected.insert(data_.pins[connection.pin.pin].cell);
  std::map<int, int> pins_after;  // net to pin count once the plan is applied
  auto count = [&](int net) -> int& {
    auto found = pins_after.find(net);
    if (found != pins_after.end()) return found->second;
    int pins = static_cast<int>(data_.nets[net].pins.size());
    for (int pin : disconnected)
      if (data_.pins[pin].net == net) --pins;
    for (int pin : outputs_off)
      if (data_.pins[pin].net == net && !disconnected.count(pin)) --pins;
    for (const auto& connection : plan.connects)
      if (connection.net.existing == net) ++pins;
    return pins_after[net] = pins;
  };
  auto on_net = [&](int pin) { return data_.pins[pin].net >= 0 && !disconnected.count(pin) && !outputs_off.count(pin); };

  std::set<int> removed;
  auto remove = [&](int cell) {
    result.steps.push_back(RemovalStep{RemovalStep::kRemoveCell, cell});
    result.cells.push_back(cell);
    removed.insert(cell);
    for (int pin : data_.cells[cell].pins) {
      if (!on_net(pin)) continue;
      int& pins = count(data_.pins[pin].net);
      if (--pins == 0) result.steps.push_back(RemovalStep{RemovalStep::kRemoveNet, data_.pins[pin].net});
    }
  };

  std::vector<int> pending;
  for (const auto& name : removals_) {
    int cell = data_.find_cell(name);
    if (!timing_kept_.count(cell)) pending.push_back(cell);
  }
  for (bool progress = true; progress && !pending.empty();) {
    progress = false;
    std::vector<int> kept;
    for (int cell : pending) {
      bool free = !connected.count(cell);
      for (int pin : data_.cells[cell].pins)
        if (data_.pins[pin].drives() && on_net(pin) && count(data_.pins[pin].net) > 1) free = false;
      if (!free) {
        kept.push_back(cell);
        continue;
      }
      remove(cell);
      progress = true;
    }
    pending = kept;
  }

  // Dead logic on a loop through a removed register never frees itself from
  // its loads. The largest set whose every load lies inside it loses its
  // inner connections first and is then removed whole.
  std::set<int> closed(pending.begin(), pending.end());
  auto outside_load = [&](int cell) {
    for (int pin : data_.cells[cell].pins) {
      if (!data_.pins[pin].drives() || !on_net(pin)) continue;
      int net = data_.pins[pin].net;
      for (int other : data_.nets[net].pins) {
        int owner = data_.pins[other].cell;
        if (other != pin && on_net(other) && !removed.count(owner) && !closed.count(owner)) return true;
      }
      for (const auto& connection : plan.connects)
        if (connection.net.existing == net) return true;
    }
    return false;
  };
  for (bool shrinking = true; shrinking;) {
    shrinking = false;
    for (auto it = closed.begin(); it != closed.end();)
      if (outside_load(*it)) {
        it = closed.erase(it);
        shrinking = true;
      } else {
        ++it;
      }
  }
  for (int cell : closed)
    for (int pin : data_.cells[cell].pins) {
      if (data_.pins[pin].drives() || !on_net(pin)) continue;
      int driver = data_.nets[data_.pins[pin].net].driver;
      if (driver < 0 || !closed.count(data_.pins[driver].cell)) continue;
      result.steps.push_back(RemovalStep{RemovalStep::kDisconnect, pin});
      --count(data_.pins[pin].net);
      disconnected.insert(pin);
    }
  for (int cell : closed) remove(cell);
  for (int cell : pending)
    if (!closed.count(cell)) result.kept.push_back(cell);
  return result;
}

// One check per endpoint, mode, corner and kind: the violation text without
// its figures. A broken limit keeps its corner, kind and net or pin.
std::string violation_key(const std::string& violation) {
  size_t figures = violation.find(": predicted ");
  if (figures != std::string::npos) return violation.substr(0, figures);
  if (violation.find(" over ") == std::string::npos) return violation;
  auto words = split_whitespace(violation);
  size_t object = violation.rfind(" on net ");
  if (object == std::string::npos) object = violation.rfind(" at ");
  return words[0] + " " + words[1] + (object == std::string::npos ? "" : violation.substr(object));
}

// Checks that the judgement breaks and `known` does not hold, the first
// violation of each
std::vector<std::string> Planner::removal_breaks(const Judgement& judgement, const std::set<std::string>& known) const {
  std::vector<std::string> broken;
  std::set<std::string> seen;
  for (const auto& violation : judgement.violations) {
    std::string key = violation_key(violation);
    if (!known.count(key) && seen.insert(key).second) broken.push_back(violation);
  }
  return broken;
}

// Removed cells are judged once the components are settled, since which
// cells go follows from which components are accepted. A data pin whose hold
// check the removals break gets a delay cell, and a dead cell whose removal
// still breaks a check stays in place.
void Planner::judge_removals() {
  if (options_.metal_only) return;
  removals_judged_ = true;
  if (removal_plan(connections()).cells.empty()) return;
  removals_judged_ = false;
  std::set<std::string> known;
  for (const auto& violation : judge(false).violations) known.insert(violation_key(violation));
  removals_judged_ = true;

  Judgement with = judge(true);
  std::vector<std::string> broken = removal_breaks(with, known);
  if (broken.empty()) return;
  auto evaluate = [&] {
    Judgement judgement = judge(false);
    Score value = score(judgement);
    value.violations = static_cast<int>(removal_breaks(judgement, known).size());
    return value;
  };

  // HOLD FIXES
  int owner = -1;
  for (size_t c = 0; c < components_.size() && owner < 0; ++c)
    if (!components_[c].unmapped) owner = static_cast<int>(c);
  std::set<int> removed;
  for (int cell : removal_plan(connections()).cells) removed.insert(cell);
  std::set<int> fixed_pins;
  for (const auto& sink : sinks_) fixed_pins.insert(sink.pin);
  for (const auto& cell : cells_)
    if (cell.role == "register" && !cell.dropped && cell.spare >= 0)
      for (int pin : data_.cells[spares_[cell.spare].cell].pins) fixed_pins.insert(pin);
  std::set<int> hold_pins;
  for (const auto& endpoint : with.endpoints) {
    if (endpoint.feasible || endpoint.late || endpoint.check != Check::kHold) continue;
    if (endpoint.pin >= static_cast<int>(data_.pins.size()) || fixed_pins.count(endpoint.pin)) continue;
    const Scenario& scenario = data_.scenarios[endpoint.scenario];
    std::string key = scenario.mode + " " + scenario.corner + " " + check_name(endpoint.check) + " " + endpoint.name;
    if (known.count(key)) continue;
    const ExportPin& pin = data_.pins[endpoint.pin];
    if (pin.cell < 0 || pin.net < 0 || redriven_[endpoint.pin] || removed.count(pin.cell)) continue;
    const ExportNet& net = data_.nets[pin.net];
    if (data_.cells[pin.cell].dont_touch || net.dont_touch || net.kind != NetKind::kSignal ||
        design_.is_clock_pin(endpoint.pin))
      continue;
    hold_pins.insert(endpoint.pin);
  }
  std::vector<int> fixes;
  int buffer_class = hold_pins.empty() ? -1 : hold_class();
  for (int pin : hold_pins) {
    if (owner < 0 || buffer_class < 0) break;
    Score before = evaluate();
    if (before.violations == 0) break;
    PlacedCell hold;
    hold.role = "hold";
    hold.cell_class = buffer_class;
    hold.component = owner;
    hold.removal = true;
    Signal source;
    source.kind = Signal::kNet;
    source.net = data_.nets[data_.pins[pin].net].name;
    hold.inputs = {source};
    hold.estimate = design_.pin_point(pin);
    hold.sink = pin;
    int index = static_cast<int>(cells_.size());
    cells_.push_back(hold);
    Sink moved;
    moved.pin = pin;
    moved.component = owner;
    moved.outside = true;
    moved.signal.kind = Signal::kCell;
    moved.signal.cell = index;
    sinks_.push_back(moved);
    if (place_hold(index, before, evaluate) && connections().problems.empty()) {
      fixes.push_back(index);
      continue;
    }
    cells_[index].dropped = true;
  }

  auto take_out = [&](int index) {
    PlacedCell& cell = cells_[index];
    cell.dropped = true;
    if (cell.spare >= 0) spare_taken_[cell.spare] = false;
    if (cell.fresh) sites_.release(cell.corner, design_.master(cell.master).width);
  };
  auto put_back = [&](int index) {
    PlacedCell& cell = cells_[index];
    cell.dropped = false;
    if (cell.spare >= 0) spare_taken_[cell.spare] = true;
    if (cell.fresh) sites_.reserve(cell.corner, design_.master(cell.master).width);
  };

  // DEAD CELLS KEPT IN PLACE
  // Cells whose pins sit on a net whose driver stays, the one removed last
  // first, so that a kept cell holds as little logic as it can.
  broken = removal_breaks(judge(false), known);
  RemovalPlan removal = removal_plan(connections());
  std::set<int> gone(removal.cells.begin(), removal.cells.end());
  std::vector<int> boundary;
  for (auto it = removal.cells.rbegin(); it != removal.cells.rend(); ++it)
    for (int pin : data_.cells[*it].pins) {
      int net = data_.pins[pin].net;
      if (net < 0 || data_.pins[pin].drives()) continue;
      int driver = data_.nets[net].driver;
      if (driver >= 0 && (data_.pins[driver].cell < 0 || !gone.count(data_.pins[driver].cell))) {
        boundary.push_back(*it);
        break;
      }
    }
  std::vector<std::pair<int, std::string>> kept;  // cell, the check that keeping it mended
  for (int cell : boundary) {
    if (broken.empty()) break;
    std::vector<int> now = removal_plan(connections()).cells;
    if (std::find(now.begin(), now.end(), cell) == now.end()) continue;
    timing_kept_.insert(cell);
    std::vector<std::string> trial = removal_breaks(judge(false), known);
    if (trial.size() >= broken.size()) {
      timing_kept_.erase(cell);
      continue;
    }
    std::string mended = broken[0];
    for (const auto& violation : broken)
      if (std::none_of(trial.begin(), trial.end(), [&](const std::string& other) {
            return violation_key(other) == violation_key(violation);
          })) {
        mended = violation;
        break;
      }
    kept.emplace_back(cell, mended);
    broken = trial;
  }

  // Hold fixes that the kept cells made needless
  for (int index : fixes) {
    take_out(index);
    std::vector<std::string> trial = removal_breaks(judge(false), known);
    if (trial.size() <= broken.size()) broken = trial;
    else put_back(index);
  }

  // Every dead cell in place leaves the patch as the components were judged.
  if (!broken.empty()) {
    for (int index : fixes)
      if (!cells_[index].dropped) take_out(index);
    for (int cell : removal_plan(connections()).cells) {
      timing_kept_.insert(cell);
      kept.emplace_back(cell, broken[0]);
    }
  }
  for (const auto& [cell, violation] : kept)
    result_.warnings.push_back("kept " + data_.cells[cell].name + ": its removal breaks " + violation);
}

// CHANGE LIST
void Planner::emit(const ConnectionPlan& plan, ChangeList& out) {
  std::set<std::string> used;
  int net_counter = 0, cell_counter = 0;
  std::vector<std::string> net_names(plan.new_nets.size());
  for (auto& name : net_names) name = fresh_name("eco_net_", used, net_counter);
  for (auto& cell : cells_) {
    if (cell.dropped) continue;
    if (cell.fresh) cell.name = fresh_name("eco_cell_", used, cell_counter);
    else if (cell.spare >= 0) cell.name = data_.cells[spares_[cell.spare].cell].name;
  }
  auto net_name = [&](const NetKey& key) {
    return key.existing >= 0 ? data_.nets[key.existing].name : net_names[key.fresh];
  };
  auto instance_and_port = [&](const PinRef& ref) -> std::pair<std::string, std::string> {
    if (ref.pin >= 0) {
      const ExportPin& pin = data_.pins[ref.pin];
      return {pin.cell >= 0 ? data_.cells[pin.cell].name : "", pin.port};
    }
    return {cells_[ref.cell].name, ref.port};
  };

  out.begin(data_.top, options_.metal_only);
  for (const auto& name : net_names) out.create_net(name);
  for (const auto& cell : cells_)
    if (!cell.dropped && cell.fresh) out.create_instance(cell.name, cell.master, cell.corner.x, cell.corner.y);
  for (const auto& cell : cells_) {
    if (cell.dropped || cell.spare < 0) continue;
    out.use_spare(cell.name);
    // The proof pairs a used spare flip-flop with the revised register named here.
    if (cell.role == "register") out.commands.back().comment = patch_.states[cell.state].name;
  }
  for (int pin : plan.disconnect_outputs) {
    auto [instance, port] = instance_and_port(PinRef{pin, -1, ""});
    out.disconnect(instance, port);
  }
  std::set<int> disconnected;
  for (int pin : plan.disconnects) {
    if (!disconnected.insert(pin).second) continue;
    auto [instance, port] = instance_and_port(PinRef{pin, -1, ""});
    if (instance.empty()) continue;
    out.disconnect(instance, port);
  }
  for (const auto& connection : plan.connects) {
    auto [instance, port] = instance_and_port(connection.pin);
    if (instance.empty()) continue;
    out.connect(instance, port, net_name(connection.net));
  }

  std::map<int, int> pins_after;  // net to pin count once the plan is applied
  auto count = [&](int net) -> int& {
    auto found = pins_after.find(net);
    if (found != pins_after.end()) return found->second;
    int pins = static_cast<int>(data_.nets[net].pins.size());
    for (int pin : disconnected)
      if (data_.pins[pin].net == net) --pins;
    for (int pin : plan.disconnect_outputs)
      if (data_.pins[pin].net == net && !disconnected.count(pin)) --pins;
    for (const auto& connection : plan.connects)
      if (connection.net.existing == net) ++pins;
    return pins_after[net] = pins;
  };
  auto on_net = [&](int pin) {
    return data_.pins[pin].net >= 0 && !disconnected.count(pin) &&
           std::find(plan.disconnect_outputs.begin(), plan.disconnect_outputs.end(), pin) ==
               plan.disconnect_outputs.end();
  };

  // Removed cells go last.
  RemovalPlan removal = removal_plan(plan);
  std::set<int> removed_cells(removal.cells.begin(), removal.cells.end());
  for (const auto& step : removal.steps) {
    if (step.kind == RemovalStep::kDisconnect) {
      const ExportPin& pin = data_.pins[step.id];
      out.disconnect(data_.cells[pin.cell].name, pin.port);
    } else if (step.kind == RemovalStep::kRemoveCell) {
      out.remove_instance(data_.cells[step.id].name);
      removed_names_.insert(data_.cells[step.id].name);
      ++result_.removed;
    } else {
      out.remove_net(data_.nets[step.id].name);
    }
  }

  // Dead logic that still has a load is left in place. With every component
  // mapped the netlists are equal either way, so it is only a warning.
  for (int cell : removal.kept) {
    result_.warnings.push_back("kept " + data_.cells[cell].name + ": it still drives a load after the patch");
    kept_removals_.push_back(data_.cells[cell].name);
  }

  // Dead dont_touch cells stay in place with their fan-in. A tie cell whose
  // spares were used is no dead logic and is not listed.
  for (size_t cell = 0; cell < data_.cells.size(); ++cell) {
    if (!data_.cells[cell].dont_touch || removed_cells.count(static_cast<int>(cell))) continue;
    if (design_.master_of(static_cast<int>(cell)).tie) continue;
    bool loaded_before = false, loaded_after = false;
    for (int pin : data_.cells[cell].pins) {
      int net = data_.pins[pin].net;
      if (!data_.pins[pin].drives() || net < 0) continue;
      if (data_.nets[net].pins.size() > 1) loaded_before = true;
      int left = on_net(pin) ? count(net) : 0;
      for (int other : data_.nets[net].pins)
        if (on_net(other) && removed_cells.count(data_.pins[other].cell)) --left;
      if (left > 1) loaded_after = true;
    }
    if (loaded_before && !loaded_after)
      result_.warnings.push_back("kept " + data_.cells[cell].name + ": dont_touch, left with no load by the patch");
  }
  out.end();

  // COUNTS
  std::set<int> rewired;  // existing cells with a pin on another net
  for (int pin : plan.disconnects)
    if (data_.pins[pin].cell >= 0) rewired.insert(data_.pins[pin].cell);
  for (const auto& connection : plan.connects)
    if (connection.pin.pin >= 0 && data_.pins[connection.pin.pin].cell >= 0) rewired.insert(data_.pins[connection.pin.pin].cell);
  for (const auto& cell : cells_) {
    if (cell.dropped) continue;
    if (cell.spare >= 0) {
      ++result_.spares_used;
      rewired.insert(spares_[cell.spare].cell);
    }
    if (cell.fresh) ++result_.new_cells;
  }
  for (int cell : removed_cells) rewired.erase(cell);
  result_.patch_cells = static_cast<int>(rewired.size()) + result_.new_cells;
  for (const auto& sink : sinks_)
    if (sink.move && !components_[sink.component].unmapped) ++result_.pin_moves;
}

void Planner::run(ChangeList& out) {
  result_.window = options_.window;
  read_spares();
  build_classes();
  resolve_records();
  build_components();
  build_groups();

  // The logic stage's own verdicts come first.
  for (auto& sink : sinks_)
    if (!sink.unmapped.empty()) {
      auto words = split_whitespace(sink.unmapped);
      unmap(sink.component, words[0], trim(sink.unmapped.substr(words[0].size())));
    }
  for (const auto& [state, reason] : state_unmapped_) {
    auto words = split_whitespace(reason);
    unmap(node_component_[literal_node(patch_.states[state].output)], words[0], trim(reason.substr(words[0].size())));
  }

  // EDIT RULES
  for (auto& sink : sinks_) {
    const ExportPin& pin = data_.pins[sink.pin];
    int net = pin.net;
    if (pin.cell >= 0 && data_.cells[pin.cell].dont_touch)
      unmap(sink.component, "DONT_TOUCH", "instance " + data_.cells[pin.cell].name + " is dont_touch");
    else if (net >= 0 && data_.nets[net].dont_touch)
      unmap(sink.component, "DONT_TOUCH", "net " + data_.nets[net].name + " is dont_touch");
    else if (pin.cell >= 0 && design_.master_of(pin.cell).macro && pin.drives())
      unmap(sink.component, "MACRO", "pin " + pin.name + " is a macro output");
    else if (pin.cell >= 0 && design_.is_clock_pin(sink.pin) && !sink.move)
      unmap(sink.component, "CLOCK_NET", "pin " + pin.name + " is a clock pin");
    else if (net >= 0 && data_.nets[net].kind == NetKind::kClock && !design_.is_clock_pin(sink.pin))
      unmap(sink.component, "CLOCK_NET", "pin " + pin.name + " would leave clock net " + data_.nets[net].name);
    else if (pin.cell < 0 && pin.direction != Direction::kOutput)
      throw bad_input(patch_.path, sink.line, "port " + pin.name + " is not an output");
    else if (pin.cell < 0 && (net < 0 || data_.nets[net].driver < 0 || data_.pins[data_.nets[net].driver].cell < 0))
      unmap(sink.component, "UNSUPPORTED", "output port " + pin.name + " is not driven by a cell");
    if (sink.move) {
      int target = data_.find_net(sink.signal.net);
      if (data_.nets[target].dont_touch)
        unmap(sink.component, "DONT_TOUCH", "net " + sink.signal.net + " is dont_touch");
      else if (data_.nets[target].kind == NetKind::kClock && !design_.is_clock_pin(sink.pin))
        unmap(sink.component, "CLOCK_NET", "data pin " + pin.name + " onto clock net " + sink.signal.net);
      else if (data_.nets[target].kind != NetKind::kClock && design_.is_clock_pin(sink.pin))
        unmap(sink.component, "CLOCK_NET", "clock pin " + pin.name + " onto data net " + sink.signal.net);
    }
  }
  for (size_t i = 0; i < patch_.removes.size(); ++i) {
    const std::string& name = patch_.removes[i];
    int cell = data_.find_cell(name);
    if (options_.metal_only) continue;  // left in place, its inputs as they are
    if (design_.master_of(cell).macro)
      result_.unmapped.push_back(UnmappedRow{name, "patch", "MACRO", "a macro is never removed"});
    else if (data_.cells[cell].dont_touch)
      result_.unmapped.push_back(UnmappedRow{name, "patch", "DONT_TOUCH", "instance is dont_touch, kept"});
    else if (data_.cells[cell].status == "fixed")
      result_.unmapped.push_back(UnmappedRow{name, "patch", "UNSUPPORTED", "fixed instance, kept"});
    else
      removals_.push_back(name);
  }

  map_components();
  map_registers();
  reuse_buffers();
  buffer_ports();
  split_full_nets();
  buffer_wide_outputs();
  check_dont_touch();
  assign();
  add_tie_cells();
  improve();
  add_tie_cells();
  fix_hold();
  drop_infeasible();
  add_tie_cells();
  prune_tie_cells();

  ConnectionPlan plan = connections();
  while (!plan.problems.empty()) {
    for (const auto& [component, problem] : plan.problems) unmap(component, "UNSUPPORTED", problem);
    plan = connections();
  }
  judge_removals();
  plan = connections();
  emit(plan, out);
  Judgement final_judgement = model_.judge(to_edit(plan), true);
  ++result_.judgements;

  // REPORT
  // Checks of removed cells no longer exist, so they are not predicted
  result_.endpoints = final_judgement.endpoints;
  result_.endpoints.erase(std::remove_if(result_.endpoints.begin(), result_.endpoints.end(),
                                         [&](const EndpointResult& endpoint) {
                                           return removed_names_.count(
                                                      endpoint.name.substr(0, endpoint.name.rfind('/'))) > 0;
                                         }),
                          result_.endpoints.end());
  result_.scenarios = final_judgement.scenarios;
  result_.violations = final_judgement.violations;
  result_.feasible = final_judgement.feasible;

  // Checks left to close: changed rows predicted below zero or breaking the
  // feasibility rule, the worst group of each endpoint, scenario and check.
  result_.advisory = options_.timing_advisory;
  if (options_.timing_advisory) {
    std::map<std::tuple<int, std::string, int>, std::pair<EndpointResult, bool>> worst;
    for (const auto& row : result_.endpoints) {
      if (!row.changed) continue;
      auto key = std::make_tuple(row.scenario, row.name, static_cast<int>(row.check));
      auto found = worst.find(key);
      if (found == worst.end()) {
        worst.emplace(key, std::make_pair(row, !row.feasible));
        continue;
      }
      auto& [kept, breaks] = found->second;
      breaks = breaks || !row.feasible;
      if (row.predicted - row.margin < kept.predicted - kept.margin) kept = row;
    }
    // A group's figures as predicted.tsv gives them, the least over both transitions
    std::map<std::tuple<int, std::string, int, bool, std::string>, std::pair<double, double>> least;
    for (const auto& row : result_.endpoints) {
      auto key = std::make_tuple(row.scenario, row.name, static_cast<int>(row.check), row.late, row.group);
      auto [found, added] = least.emplace(key, std::make_pair(row.predicted, row.is_new ? 1e30 : row.reference));
      if (added) continue;
      found->second.first = std::min(found->second.first, static_cast<double>(row.predicted));
      if (!row.is_new) found->second.second = std::min(found->second.second, static_cast<double>(row.reference));
    }
    for (auto [key, entry] : worst) {
      EndpointResult& row = entry.first;
      const auto& group = least.at(std::make_tuple(row.scenario, row.name, static_cast<int>(row.check), row.late, row.group));
      row.predicted = group.first;
      if (!row.is_new) {
        row.reference = group.second;
        row.delta = row.predicted - row.reference;
      }
      if (entry.second || row.predicted < 0) result_.advisory_checks.push_back(row);
    }
    std::stable_sort(result_.advisory_checks.begin(), result_.advisory_checks.end(),
                     [](const EndpointResult& a, const EndpointResult& b) {
                       return a.predicted - a.margin < b.predicted - b.margin;
                     });
  }
  for (const auto& scenario : data_.scenarios) result_.scenario_names.push_back(scenario.mode + " " + scenario.corner);
  // One row for each point of an unmapped component.
  std::set<std::string> listed;
  auto list = [&](const Component& component, const std::string& point, const std::string& kind) {
    if (point.empty() || !listed.insert(point).second) return;
    result_.unmapped.push_back(UnmappedRow{point, kind.empty() ? "patch" : kind, component.reason, component.detail});
  };
  // The component left unmapped first goes ahead of the rest of its joint
  // set, so that a point both share carries the reason itself.
  for (bool first : {true, false})
    for (size_t c = 0; c < components_.size(); ++c) {
      const Component& component = components_[c];
      if (!component.unmapped || (component.origin == static_cast<int>(c)) != first) continue;
      list(component, component.point, component.kind);
      for (const auto& sink : sinks_)
        if (sink.component == static_cast<int>(c)) list(component, sink.point, sink.kind);
      for (size_t state = 0; state < patch_.states.size(); ++state)
        if (node_component_[literal_node(patch_.states[state].output)] == static_cast<int>(c))
          list(component, state_point_[state].first, state_point_[state].second);
    }
  // A point the logic stage gave up on may have left no record at all.
  for (const auto& point : patch_.points) {
    if (point.unmapped.empty()) continue;
    bool listed = std::any_of(result_.unmapped.begin(), result_.unmapped.end(),
                              [&](const UnmappedRow& row) { return row.point == point.name; });
    auto words = split_whitespace(point.unmapped);
    if (!listed)
      result_.unmapped.push_back(UnmappedRow{point.name, point.kind, words[0], trim(point.unmapped.substr(words[0].size()))});
  }
  // Points accepted jointly come first without records of their own and
  // share the fate of the point that carries the records.
  std::vector<const PatchPoint*> waiting;
  for (const auto& point : patch_.points) {
    if (point.records.empty() && point.unmapped.empty()) {
      waiting.push_back(&point);
      continue;
    }
    auto found = std::find_if(result_.unmapped.begin(), result_.unmapped.end(),
                              [&](const UnmappedRow& row) { return row.point == point.name; });
    if (found != result_.unmapped.end()) {
      UnmappedRow shared = *found;
      if (shared.detail.rfind("accepted jointly with ", 0) != 0)
        shared.detail = "accepted jointly with " + shared.point + ", which is left unmapped";
      for (const PatchPoint* other : waiting)
        if (listed.insert(other->name).second)
          result_.unmapped.push_back(UnmappedRow{other->name, other->kind, shared.reason, shared.detail});
    }
    waiting.clear();
  }

  list_dependent_points();

  for (size_t c = 0; c < cells_.size(); ++c) {
    if (!live_cell(static_cast<int>(c))) continue;
    const PlacedCell& cell = cells_[c];
    MappingRow row;
    row.cell = cell.name;
    row.function = cell.role == "register" ? "register " + patch_.states[cell.state].name
                   : cell.role == "hold"   ? "hold fix for " + data_.pins[cell.sink].name
                   : cell.role == "tie"    ? "constant " + std::to_string(cell.value)
                                           : classes_[cell.cell_class].key;
    row.placement = cell.fresh ? "site " + fixed(cell.corner.x, 2) + " " + fixed(cell.corner.y, 2)
                               : "spare " + data_.cells[spares_[cell.spare].cell].master;
    row.distance = manhattan(cell.at, cell.estimate);
    row.detail = "component " + std::to_string(cell.component);
    result_.mapping.push_back(row);
  }
  for (const auto& point : patch_.points) {
    result_.patch_lines.push_back(point.kind + " " + point.name);
    for (const auto& text : point.records) result_.patch_lines.push_back("  " + text);
  }
}

}  // namespace

namespace {

constexpr double kLevel = 0.2;  // ns for one AND level, about a gate and its wire at slow

// Late arrival of a net at its driver, on the row of least slack over every
// scenario; 0 without a driver or a timed row.
double net_arrival(const Design& design, int net) {
  const ExportData& data = design.data;
  int driver = net >= 0 ? data.nets[net].driver : -1;
  double least = 1e30, value = 0;
  for (const auto& scenario : data.scenarios) {
    if (driver < 0) break;
    for (int t = scenario.timing_first[driver]; t < scenario.timing_first[driver + 1]; ++t) {
      const PinTiming& row = scenario.timing[t];
      if (!row.late) continue;
      double slack = std::isnan(row.slack) ? 1e29 : row.slack;
      if (slack < least) {
        least = slack;
        value = row.arrival;
      }
    }
  }
  return value;
}

// Trees of AND nodes are rebuilt so that their latest inputs join last, with
// the arrival of each frontier net on its least-slack path. A tree ends where
// a node is complemented, shared, or feeds a kept gate or a register's reset
// or set, whose structure stays as the logic stage wrote it.
void balance(Patch& patch, const Design& design) {
  const ExportData& data = design.data;
  size_t count = patch.nodes.size();
  std::vector<int> references(count, 0);
  std::vector<bool> root(count, false), kept(count, false);
  auto refer = [&](int literal, bool as_root) {
    int node = literal_node(literal);
    if (node >= static_cast<int>(count)) return;
    ++references[node];
    if (as_root || literal_complement(literal)) root[node] = true;
  };
  for (const auto& node : patch.nodes) {
    if (node.kind == PatchNode::kAnd) {
      refer(node.left, false);
      refer(node.right, false);
    } else if (node.kind == PatchNode::kGate) {
      for (const auto& [pin, literal] : node.pins) refer(literal, true);
    }
  }
  for (const auto& drive : patch.drives) refer(drive.literal, true);
  for (const auto& state : patch.states)
    for (int literal : {state.data, state.reset, state.set}) refer(literal, true);

  // Cones of kept gates and of reset and set literals
  std::function<void(int)> keep = [&](int node) {
    if (node >= static_cast<int>(count) || kept[node]) return;
    kept[node] = true;
    const PatchNode& entry = patch.nodes[node];
    if (entry.kind == PatchNode::kAnd) {
      keep(literal_node(entry.left));
      keep(literal_node(entry.right));
    }
    for (const auto& [pin, literal] : entry.pins) keep(literal_node(literal));
  };
  for (size_t n = 0; n < count; ++n)
    if (patch.nodes[n].kind == PatchNode::kGate) keep(static_cast<int>(n));
  for (const auto& state : patch.states)
    for (int literal : {state.reset, state.set}) keep(literal_node(literal));

  std::vector<double> arrival(count, -1);
  std::function<double(int)> arrival_of = [&](int node) -> double {
    if (node >= static_cast<int>(arrival.size())) return 0;
    if (arrival[node] >= 0) return arrival[node];
    const PatchNode& entry = patch.nodes[node];
    double value = 0;
    if (entry.kind == PatchNode::kInput) {
      value = net_arrival(design, data.find_net(entry.net));
    } else if (entry.kind == PatchNode::kAnd) {
      value = std::max(arrival_of(literal_node(entry.left)), arrival_of(literal_node(entry.right))) + kLevel;
    } else if (entry.kind == PatchNode::kGate) {
      for (const auto& [pin, literal] : entry.pins) value = std::max(value, arrival_of(literal_node(literal)) + kLevel);
    }
    arrival[node] = value;
    return value;
  };

  for (size_t n = 0; n < count; ++n) {
    PatchNode& top = patch.nodes[n];
    if (top.kind != PatchNode::kAnd || kept[n] || (references[n] == 1 && !root[n])) continue;
    std::vector<int> leaves;
    std::function<void(int)> collect = [&](int literal) {
      int node = literal_node(literal);
      const PatchNode& entry = patch.nodes[node];
      if (!literal_complement(literal) && entry.kind == PatchNode::kAnd && references[node] == 1 && !root[node] &&
          !kept[node]) {
        collect(entry.left);
        collect(entry.right);
        return;
      }
      if (std::find(leaves.begin(), leaves.end(), literal) == leaves.end()) leaves.push_back(literal);
    };
    collect(top.left);
    collect(top.right);
    if (leaves.size() <= 2) continue;

    using Item = std::pair<double, int>;  // arrival, literal
    std::priority_queue<Item, std::vector<Item>, std::greater<Item>> ready;
    for (int literal : leaves) ready.emplace(arrival_of(literal_node(literal)), literal);
    while (ready.size() > 2) {
      auto [first_arrival, first] = ready.top();
      ready.pop();
      auto [second_arrival, second] = ready.top();
      ready.pop();
      PatchNode joined;
      joined.kind = PatchNode::kAnd;
      joined.left = first;
      joined.right = second;
      patch.nodes.push_back(joined);
      int node = static_cast<int>(patch.nodes.size()) - 1;
      arrival.push_back(std::max(first_arrival, second_arrival) + kLevel);
      references.push_back(1);
      root.push_back(false);
      kept.push_back(false);
      ready.emplace(arrival.back(), make_literal(node, false));
    }
    PatchNode& rebuilt = patch.nodes[n];
    rebuilt.left = ready.top().second;
    ready.pop();
    rebuilt.right = ready.top().second;
    arrival[n] = -1;
  }
}

// LATE FRONTIER NETS
int pin_of_cell(const ExportData& data, int cell, const std::string& port) {
  for (int pin : data.cells[cell].pins)
    if (data.pins[pin].port == port) return pin;
  return -1;
}

// Earliest net of a buffer tree, found by walking up through buffers to the
// root and back down. A buffer whose input pin the patch drives or moves, or
// that the patch removes, ends the walk.
int earliest_copy(const Design& design, int net, const std::set<std::string>& patched_pins,
                  const std::set<int>& removed_cells) {
  const ExportData& data = design.data;
  auto passable = [&](int cell, int input) {
    return !removed_cells.count(cell) && !patched_pins.count(data.pins[input].name);
  };
  int root = net;
  std::set<int> seen{net};
  for (;;) {
    int driver = data.nets[root].driver;
    if (driver < 0 || data.pins[driver].cell < 0) break;
    int cell = data.pins[driver].cell;
    const MasterInfo& master = design.master_of(cell);
    if (!master.buffer || master.inputs.empty()) break;
    int input = pin_of_cell(data, cell, master.inputs[0]);
    if (input < 0 || data.pins[input].net < 0 || !passable(cell, input)) break;
    root = data.pins[input].net;
    if (!seen.insert(root).second) break;
  }

  std::vector<int> tree{root};
  for (size_t i = 0; i < tree.size() && tree.size() < 64; ++i)
    for (int pin : data.nets[tree[i]].pins) {
      int cell = data.pins[pin].cell;
      if (data.pins[pin].drives() || cell < 0 || !passable(cell, pin)) continue;
      const MasterInfo& master = design.master_of(cell);
      if (!master.buffer || master.outputs.empty()) continue;
      int output = pin_of_cell(data, cell, master.outputs[0]);
      int next = output >= 0 ? data.pins[output].net : -1;
      if (next >= 0 && std::find(tree.begin(), tree.end(), next) == tree.end()) tree.push_back(next);
    }

  int best = net;
  double best_arrival = net_arrival(design, net);
  for (int copy : tree) {
    const ExportNet& entry = data.nets[copy];
    if (entry.dont_touch || entry.kind != NetKind::kSignal || entry.driver < 0) continue;
    double arrival = net_arrival(design, copy);
    if (arrival < best_arrival) {
      best = copy;
      best_arrival = arrival;
    }
  }
  return best;
}

// A frontier net that arrives much later than the inputs of the gate driving
// it is replaced by that gate's function over the earliest copies of its
// inputs, up to kExpandDepth gates deep. The count of nets replaced is
// returned. Kept gates and reset and set cones are left as they are.
int expand_late_inputs(Patch& patch, const Design& design) {
  constexpr double kExpandGain = 0.3;  // ns a replaced net must gain
  constexpr int kExpandDepth = 3;
  const ExportData& data = design.data;
  std::set<std::string> patched_pins;
  for (const auto& drive : patch.drives) patched_pins.insert(drive.pin);
  for (const auto& move : patch.moves) patched_pins.insert(move.pin);
  std::set<int> removed_cells;
  for (const auto& name : patch.removes) removed_cells.insert(data.find_cell(name));

  size_t count = patch.nodes.size();
  std::vector<bool> kept(count, false);
  std::function<void(int)> keep = [&](int node) {
    if (node >= static_cast<int>(count) || kept[node]) return;
    kept[node] = true;
    const PatchNode& entry = patch.nodes[node];
    if (entry.kind == PatchNode::kAnd) {
      keep(literal_node(entry.left));
      keep(literal_node(entry.right));
    }
    for (const auto& [pin, literal] : entry.pins) keep(literal_node(literal));
  };
  for (size_t n = 0; n < count; ++n)
    if (patch.nodes[n].kind == PatchNode::kGate) keep(static_cast<int>(n));
  for (const auto& state : patch.states)
    for (int literal : {state.reset, state.set}) keep(literal_node(literal));

  // Literal builders with constants folded
  auto add_and = [&](int a, int b) {
    if (a == 0 || b == 0 || a == (b ^ 1)) return 0;
    if (a == 1 || a == b) return b;
    if (b == 1) return a;
    PatchNode node;
    node.kind = PatchNode::kAnd;
    node.left = a;
    node.right = b;
    patch.nodes.push_back(node);
    return make_literal(static_cast<int>(patch.nodes.size()) - 1, false);
  };
  auto add_or = [&](int a, int b) { return add_and(a ^ 1, b ^ 1) ^ 1; };
  std::vector<int> variables;
  std::function<int(uint64_t, int)> build = [&](uint64_t table, int vars) -> int {
    uint64_t mask = (1ull << (1u << vars)) - 1;
    table &= mask;
    if (table == 0) return 0;
    if (table == mask) return 1;
    int half = 1 << (vars - 1);
    uint64_t low = table & ((1ull << half) - 1), high = (table >> half) & ((1ull << half) - 1);
    if (low == high) return build(low, vars - 1);
    int x = variables[vars - 1];
    int one = build(high, vars - 1);
    int zero = build(low, vars - 1);
    return add_or(add_and(x, one), add_and(x ^ 1, zero));
  };

  std::vector<int> depth(count, 0);
  std::map<int, int> replaced;  // node, literal now standing for it
  for (size_t n = 0; n < patch.nodes.size(); ++n) {
    depth.resize(patch.nodes.size(), kExpandDepth);
    PatchNode entry = patch.nodes[n];
    if (entry.kind != PatchNode::kInput || (n < count && kept[n]) || depth[n] >= kExpandDepth) continue;
    int net = data.find_net(entry.net);
    if (net < 0) continue;
    net = earliest_copy(design, net, patched_pins, removed_cells);
    int driver = data.nets[net].driver;
    if (driver < 0 || data.pins[driver].cell < 0) continue;
    int cell = data.pins[driver].cell;
    const MasterInfo& master = design.master_of(cell);
    if (removed_cells.count(cell) || !master.single_output || !master.combinational || master.buffer ||
        master.inputs.empty() || master.inputs.size() > 4)
      continue;
    double now = net_arrival(design, net);
    std::vector<int> sources;
    double latest = 0;
    for (const auto& port : master.inputs) {
      int pin = pin_of_cell(data, cell, port);
      if (pin < 0 || data.pins[pin].net < 0) break;
      int source = earliest_copy(design, data.pins[pin].net, patched_pins, removed_cells);
      const ExportNet& copy = data.nets[source];
      if (copy.dont_touch || copy.kind != NetKind::kSignal || copy.driver < 0) break;
      sources.push_back(source);
      latest = std::max(latest, net_arrival(design, source));
    }
    if (sources.size() != master.inputs.size() || latest + kLevel > now - kExpandGain) continue;

    variables.clear();
    for (int source : sources) {
      PatchNode input;
      input.kind = PatchNode::kInput;
      input.net = data.nets[source].name;
      input.line = entry.line;
      patch.nodes.push_back(input);
      depth.resize(patch.nodes.size(), kExpandDepth);
      depth.back() = depth[n] + 1;
      variables.push_back(make_literal(static_cast<int>(patch.nodes.size()) - 1, false));
    }
    int vars = static_cast<int>(sources.size());
    uint64_t table = master.function ^ (entry.complement ? ~0ull : 0ull);
    replaced[static_cast<int>(n)] = build(table, vars);
  }
  if (replaced.empty()) return 0;

  // Every reference to a replaced node follows it, through later replacements
  std::function<int(int)> resolve = [&](int literal) -> int {
    auto found = replaced.find(literal_node(literal));
    if (found == replaced.end()) return literal;
    return resolve(found->second) ^ (literal & 1);
  };
  for (auto& node : patch.nodes) {
    if (node.kind == PatchNode::kAnd) {
      node.left = resolve(node.left);
      node.right = resolve(node.right);
    }
    for (auto& pin : node.pins) pin.second = resolve(pin.second);
  }
  for (auto& drive : patch.drives) drive.literal = resolve(drive.literal);
  for (auto& state : patch.states) state.data = resolve(state.data);
  return static_cast<int>(replaced.size());
}

}  // namespace

void plan_patch(const PlanOptions& options, const Design& design, const TimingModel& model, const Patch& patch,
                ChangeList& out, PlanResult& result) {
  // Frontier nodes read a copy that may take a load, of either polarity,
  // before the mapper picks its cover.
  Patch usable = patch;
  auto touchable = [&](const std::string& name) {
    int net = design.data.find_net(name);
    return net < 0 || !design.data.nets[net].dont_touch;
  };
  for (auto& node : usable.nodes) {
    if (node.kind != PatchNode::kInput) continue;
    node.copies.erase(std::remove_if(node.copies.begin(), node.copies.end(),
                                     [&](const auto& copy) { return !touchable(copy.first); }),
                      node.copies.end());
    if (touchable(node.net) || node.copies.empty()) continue;
    auto same = std::find_if(node.copies.begin(), node.copies.end(),
                             [&](const auto& copy) { return copy.second == node.complement; });
    auto chosen = same != node.copies.end() ? same : node.copies.begin();
    node.net = chosen->first;
    node.complement = chosen->second;
    node.copies.erase(chosen);
  }
  Patch expanded = usable;
  balance(usable, design);
  PlanResult initial = result;
  ChangeList initial_out = out;
  {
    Planner planner(options, design, model, usable, result);
    planner.run(out);
  }

  // Where timing left a change unmapped, or mapped it on advice only, late
  // frontier nets are read through copies of their driving gates and the plan
  // is made again. The second plan is kept only if it leaves fewer points
  // unmapped, or as many and fewer checks to close.
  bool timing = std::any_of(result.unmapped.begin(), result.unmapped.end(),
                            [](const UnmappedRow& row) { return row.reason == "TIMING"; });
  if (!timing && !(options.timing_advisory && !result.feasible)) return;
  int replaced = expand_late_inputs(expanded, design);
  if (replaced == 0) return;
  balance(expanded, design);
  PlanResult second = initial;
  ChangeList second_out = initial_out;
  Planner planner(options, design, model, expanded, second);
  planner.run(second_out);
  bool fewer = second.unmapped.size() < result.unmapped.size() ||
               (second.unmapped.size() == result.unmapped.size() &&
                second.advisory_checks.size() < result.advisory_checks.size());
  if (!fewer) return;
  second.warnings.push_back(std::to_string(replaced) + " late frontier nets read through copies of their driving gates");
  second.judgements += result.judgements;
  result = second;
  out = second_out;
}

}  // namespace pk::physical
