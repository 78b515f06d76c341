#include "logic/diff.h"

#include <algorithm>
#include <functional>
#include <set>

#include "core/util.h"

namespace pk::logic {

namespace {

constexpr long kUnpaired = -1000000000;

const char* element_kind_name(ElementKind kind) {
  switch (kind) {
    case ElementKind::kRegister: return "register";
    case ElementKind::kLatch: return "latch";
    case ElementKind::kMacro: return "macro";
  }
  return "?";
}

}  // namespace

Diff::Diff(const Netlist& current_netlist, const Netlist& revised_netlist, const DiffOptions& options_in)
    : options(options_in),
      current(current_netlist, options_in.spare_pattern, true),
      revised(revised_netlist, options_in.spare_pattern, true) {}

// Latches open in the same phase that feed each other form a combinational
// loop, which the cut model can't represent.
void check_latch_loops(const Side& side) {
  std::map<Lit, std::vector<int>> by_enable;
  for (size_t e = 0; e < side.elements.size(); ++e)
    if (side.elements[e].kind == ElementKind::kLatch) by_enable[side.elements[e].clock].push_back(static_cast<int>(e));
  for (const auto& group : by_enable) {
    std::set<int> members(group.second.begin(), group.second.end());
    std::map<int, int> state;  // 1 on the stack, 2 done
    std::function<int(int)> visit = [&](int e) -> int {
      state[e] = 1;
      for (int source : side.elements[e].fanin) {
        if (source < 0 || !members.count(source)) continue;
        if (state[source] == 1) return source;
        if (state[source] == 0) {
          int found = visit(source);
          if (found >= 0) return found;
        }
      }
      state[e] = 2;
      return -1;
    };
    for (int e : group.second) {
      if (state[e]) continue;
      int found = visit(e);
      if (found >= 0) {
        const Instance& latch = side.netlist.instances[side.elements[found].instance];
        throw bad_input(side.netlist.file, latch.line, "latch loop through " + latch.name + ", open in one phase");
      }
    }
  }
}

void Diff::run() {
  pair_ports();
  pair_elements();
  pair_by_structure();
  assign_inputs();
  check_latch_loops(current);
  check_latch_loops(revised);
  simulation.reset(new Simulation(aig, options.words, options.seed));
  prover.reset(new Prover(aig));
  pair_outputs();
  compare();
}

// PAIRING
void Diff::pair_ports() {
  const Netlist& a = current.netlist;
  const Netlist& b = revised.netlist;
  std::vector<std::string> problems;
  for (const auto& port : a.ports) {
    int other = b.find_port(port.name);
    if (other < 0) problems.push_back("port " + port.name + " is missing from the revised netlist");
    else if (b.ports[other].direction != port.direction) problems.push_back("port " + port.name + " changes direction");
  }
  for (const auto& port : b.ports)
    if (a.find_port(port.name) < 0) problems.push_back("port " + port.name + " is new in the revised netlist");
  if (!problems.empty()) {
    std::string message = "top ports differ:";
    for (size_t i = 0; i < problems.size() && i < 10; ++i) message += "\n  " + problems[i];
    throw bad_input(b.file, 0, message);
  }
  for (const auto& port : a.ports) pairs.push_back(Pair{"port", port.name, port.name, "name"});
}

void Diff::pair_elements() {
  auto link = [&](int c, int r, const std::string& method) {
    current.elements[c].partner = r;
    revised.elements[r].partner = c;
    current.elements[c].method = method;
    revised.elements[r].method = method;
  };
  auto compatible = [&](int c, int r) {
    const Element& x = current.elements[c];
    const Element& y = revised.elements[r];
    if (x.partner >= 0 || y.partner >= 0 || x.kind != y.kind) return false;
    if (x.kind == ElementKind::kMacro)
      return current.netlist.instances[x.instance].master == revised.netlist.instances[y.instance].master;
    return true;
  };

  // Exact instance names, then hints
  std::map<std::string, int> revised_names;
  for (size_t r = 0; r < revised.elements.size(); ++r)
    revised_names[revised.netlist.instances[revised.elements[r].instance].name] = static_cast<int>(r);
  for (size_t c = 0; c < current.elements.size(); ++c) {
    const std::string& name = current.netlist.instances[current.elements[c].instance].name;
    auto hint = options.register_hints.find(name);
    auto found = revised_names.find(hint != options.register_hints.end() ? hint->second : name);
    if (found != revised_names.end() && compatible(static_cast<int>(c), found->second))
      link(static_cast<int>(c), found->second, hint != options.register_hints.end() ? "hint" : "name");
  }

  // Stripped names and output nets, where unique on both sides
  std::map<std::string, std::vector<int>> current_keys, revised_keys;
  for (size_t c = 0; c < current.elements.size(); ++c)
    for (size_t k = 1; k < current.elements[c].keys.size(); ++k) current_keys[current.elements[c].keys[k]].push_back(static_cast<int>(c));
  for (size_t r = 0; r < revised.elements.size(); ++r)
    for (size_t k = 1; k < revised.elements[r].keys.size(); ++k) revised_keys[revised.elements[r].keys[k]].push_back(static_cast<int>(r));
  for (size_t c = 0; c < current.elements.size(); ++c) {
    if (current.elements[c].partner >= 0 || current.elements[c].kind == ElementKind::kMacro) continue;
    const auto& keys = current.elements[c].keys;
    for (size_t k = 1; k < keys.size(); ++k) {
      auto mine = current_keys.find(keys[k]);
      auto theirs = revised_keys.find(keys[k]);
      if (theirs == revised_keys.end()) continue;
      std::set<int> a(mine->second.begin(), mine->second.end()), b(theirs->second.begin(), theirs->second.end());
      if (a.size() != 1 || b.size() != 1) continue;
      int r = *b.begin();
      if (!compatible(static_cast<int>(c), r)) continue;
      link(static_cast<int>(c), r, k >= current.elements[c].first_net_key ? "qnet" : "name");
      break;
    }
  }
}

void Diff::pair_by_structure() {
  // Ports are numbered by their revised index on both sides.
  std::vector<int> current_port_id(current.netlist.ports.size(), -1);
  for (size_t p = 0; p < current.netlist.ports.size(); ++p)
    current_port_id[p] = revised.netlist.find_port(current.netlist.ports[p].name);

  auto neighbour_id = [&](bool is_current, int id) -> long {
    if (id <= -2) {
      int port = -2 - id;
      return -2 - (is_current ? current_port_id[port] : port);
    }
    const Element& element = is_current ? current.elements[id] : revised.elements[id];
    if (is_current) return element.partner >= 0 ? id : kUnpaired;
    return element.partner >= 0 ? element.partner : kUnpaired;
  };
  auto clock_source = [&](bool is_current, const Element& element) -> long {
    const Side& side = is_current ? current : revised;
    if (element.clock_pins.empty()) return -1;
    int net = side.netlist.instances[element.instance].connections[element.clock_pins[0]].net;
    // Walk back through single-input cells to the source.
    for (int guard = 0; net >= 0 && guard < 256; ++guard) {
      if (side.port_of_net[net] >= 0) {
        int port = side.port_of_net[net];
        return -2 - (is_current ? current_port_id[port] : port);
      }
      const Net& entry = side.netlist.nets[net];
      if (entry.drivers.empty() || entry.drivers[0].instance < 0) return -1;
      const Instance& driver = side.netlist.instances[entry.drivers[0].instance];
      int next = -1;
      for (const auto& connection : driver.connections)
        if (connection.direction == PinDirection::kInput && connection.net >= 0 && side.clock_net[connection.net]) {
          next = connection.net;
          break;
        }
      net = next;
    }
    return -1;
  };
  // Paired neighbours as one set of ids, fan-in apart from fan-out.
  auto neighbours = [&](bool is_current, int index) {
    const Element& element = is_current ? current.elements[index] : revised.elements[index];
    std::vector<long> ids;
    for (int id : element.fanin) {
      long value = neighbour_id(is_current, id);
      if (value != kUnpaired) ids.push_back(2 * value);
    }
    for (int id : element.fanout) {
      long value = neighbour_id(is_current, id);
      if (value != kUnpaired) ids.push_back(2 * value + 1);
    }
    std::sort(ids.begin(), ids.end());
    ids.erase(std::unique(ids.begin(), ids.end()), ids.end());
    return ids;
  };

  // Best match by the share of paired neighbours, taken only where it is
  // mutual, unique and at least half.
  for (int round = 0; round < 16; ++round) {
    std::map<long, std::vector<int>> holders;  // neighbour id -> unpaired current elements
    std::vector<std::vector<long>> current_sets(current.elements.size());
    std::vector<long> current_clock(current.elements.size());
    for (size_t c = 0; c < current.elements.size(); ++c) {
      if (current.elements[c].partner >= 0 || current.elements[c].kind == ElementKind::kMacro) continue;
      current_sets[c] = neighbours(true, static_cast<int>(c));
      current_clock[c] = clock_source(true, current.elements[c]);
      for (long id : current_sets[c]) holders[id].push_back(static_cast<int>(c));
    }
    struct Match {
      int other = -1;
      double score = 0;
      bool unique = true;
    };
    std::vector<Match> best_for_revised(revised.elements.size()), best_for_current(current.elements.size());
    for (size_t r = 0; r < revised.elements.size(); ++r) {
      const Element& element = revised.elements[r];
      if (element.partner >= 0 || element.kind == ElementKind::kMacro) continue;
      std::vector<long> mine = neighbours(false, static_cast<int>(r));
      long clock = clock_source(false, element);
      std::map<int, int> overlap;
      for (long id : mine) {
        auto found = holders.find(id);
        if (found == holders.end()) continue;
        for (int c : found->second) ++overlap[c];
      }
      for (const auto& entry : overlap) {
        int c = entry.first;
        if (current.elements[c].kind != element.kind || current_clock[c] != clock) continue;
        double score = double(entry.second) / double(mine.size() + current_sets[c].size() - entry.second);
        auto update = [&](Match& match, int other) {
          if (score > match.score + 1e-9) match = Match{other, score, true};
          else if (std::abs(score - match.score) <= 1e-9) match.unique = false;
        };
        update(best_for_revised[r], c);
        update(best_for_current[c], static_cast<int>(r));
      }
    }
    int added = 0;
    for (size_t r = 0; r < revised.elements.size(); ++r) {
      const Match& match = best_for_revised[r];
      if (match.other < 0 || !match.unique || match.score < 0.5) continue;
      const Match& back = best_for_current[match.other];
      if (back.other != static_cast<int>(r) || !back.unique) continue;
      current.elements[match.other].partner = static_cast<int>(r);
      revised.elements[r].partner = match.other;
      current.elements[match.other].method = revised.elements[r].method = "structure";
      ++added;
    }
    if (!added) break;
  }

  for (size_t c = 0; c < current.elements.size(); ++c) {
    const Element& element = current.elements[c];
    if (element.partner < 0) continue;
    pairs.push_back(Pair{element_kind_name(element.kind), current.netlist.instances[element.instance].name,
                         revised.netlist.instances[revised.elements[element.partner].instance].name, element.method});
  }
}

// AIG
void Diff::assign_inputs() {
  for (const auto& port : current.netlist.ports)
    if (port.direction == PinDirection::kInput) port_inputs_[port.name] = aig.add_input();
  current_state_.assign(current.elements.size(), kNoLit);
  revised_state_.assign(revised.elements.size(), kNoLit);
  for (size_t c = 0; c < current.elements.size(); ++c) {
    if (current.elements[c].kind == ElementKind::kMacro) continue;
    current_state_[c] = aig.add_input();
    if (current.elements[c].partner >= 0) revised_state_[current.elements[c].partner] = current_state_[c];
  }
  for (size_t r = 0; r < revised.elements.size(); ++r) {
    if (revised.elements[r].kind == ElementKind::kMacro || revised_state_[r] != kNoLit) continue;
    revised_state_[r] = aig.add_input();
    added_state[static_cast<int>(r)] = revised_state_[r];
  }

  auto build_side = [&](Side& side, bool is_current) {
    auto& states = is_current ? current_state_ : revised_state_;
    auto element_output = [&](int e, int c) -> Lit {
      Element& element = side.elements[e];
      const Instance& instance = side.netlist.instances[element.instance];
      const Connection& connection = instance.connections[c];
      if (element.kind == ElementKind::kMacro || !instance.cell || instance.cell->sequential.empty()) {
        int owner = is_current ? e : element.partner;
        if (owner < 0) return aig.add_input();
        auto key = std::make_pair(owner, connection.pin);
        auto found = macro_inputs_.find(key);
        if (found != macro_inputs_.end()) return found->second;
        return macro_inputs_[key] = aig.add_input();
      }
      const LibCell& cell = *instance.cell;
      const LibPin& pin = cell.pins[connection.library_pin];
      const Sequential& state = cell.sequential[0];
      std::vector<Lit> values;
      for (const auto& variable : pin.function.variables())
        values.push_back(variable == state.state ? states[e]
                         : variable == state.state_inverted ? negate(states[e])
                                                            : kFalse);
      element.state = states[e];
      return expression_literal(aig, pin.function, values);
    };
    auto port_input = [&](int p) { return port_inputs_[side.netlist.ports[p].name]; };
    side.build(aig, element_output, port_input);

    // Clock functions
    for (auto& element : side.elements) {
      const Instance& instance = side.netlist.instances[element.instance];
      if (element.clock_pins.empty()) continue;
      if (instance.cell && !instance.cell->sequential.empty() && !instance.cell->sequential[0].clocked_on.empty()) {
        const BoolExpr& clock = instance.cell->sequential[0].clocked_on;
        std::vector<Lit> values;
        for (const auto& variable : clock.variables()) {
          int net = instance.net(variable);
          values.push_back(net < 0 ? kFalse : side.net_literal[net]);
        }
        element.clock = expression_literal(aig, clock, values);
      } else {
        int net = instance.connections[element.clock_pins[0]].net;
        element.clock = net < 0 ? kFalse : side.net_literal[net];
      }
    }
  };
  build_side(current, true);
  build_side(revised, false);
}

void Diff::pair_outputs() {
  // Ports and element pins
  std::map<std::string, int> revised_by_key;
  auto key_of = [&](const Side& side, const PseudoOutput& output, bool is_current) -> std::string {
    if (output.port >= 0) return "port:" + output.pin;
    if (output.element < 0) return "";
    int id = is_current ? output.element : side.elements[output.element].partner;
    if (id < 0 || (is_current && side.elements[output.element].partner < 0)) return "";
    return "element:" + std::to_string(id) + ":" + output.pin;
  };
  for (size_t r = 0; r < revised.outputs.size(); ++r) {
    std::string key = key_of(revised, revised.outputs[r], false);
    if (!key.empty()) revised_by_key[key] = static_cast<int>(r);
  }
  for (size_t c = 0; c < current.outputs.size(); ++c) {
    std::string key = key_of(current, current.outputs[c], true);
    auto found = revised_by_key.find(key);
    if (key.empty() || found == revised_by_key.end()) continue;
    current.outputs[c].partner = found->second;
    revised.outputs[found->second].partner = static_cast<int>(c);
  }

  // Clock-network cells: by name, by equal compared inputs, then by the
  // registers they clock
  auto cells_of = [](const Side& side) {
    std::map<int, std::vector<int>> cells;  // instance -> output indices
    for (size_t o = 0; o < side.outputs.size(); ++o)
      if (side.outputs[o].port < 0 && side.outputs[o].element < 0) cells[side.outputs[o].instance].push_back(static_cast<int>(o));
    return cells;
  };
  std::map<int, std::vector<int>> current_cells = cells_of(current), revised_cells = cells_of(revised);
  std::map<int, int> cell_partner;  // current instance -> revised instance
  std::set<int> revised_taken;
  auto function_of = [](const Side& side, int instance) {
    const Instance& cell = side.netlist.instances[instance];
    for (const auto& connection : cell.connections)
      if (connection.direction == PinDirection::kOutput && cell.cell) return cell.cell->pins[connection.library_pin].function_text;
    return std::string();
  };
  for (const auto& entry : current_cells) {
    int other = revised.netlist.find_instance(current.netlist.instances[entry.first].name);
    if (other >= 0 && revised_cells.count(other) && function_of(current, entry.first) == function_of(revised, other)) {
      cell_partner[entry.first] = other;
      revised_taken.insert(other);
    }
  }
  auto inputs_key = [&](const Side& side, int instance, const std::vector<int>& outputs) {
    std::string key = function_of(side, instance);
    std::vector<std::pair<std::string, Lit>> pins;
    for (int o : outputs) pins.push_back({side.outputs[o].pin, side.outputs[o].literal});
    std::sort(pins.begin(), pins.end());
    for (const auto& pin : pins) key += ":" + pin.first + "=" + std::to_string(pin.second);
    return key;
  };
  {
    std::map<std::string, std::vector<int>> mine, theirs;
    for (const auto& entry : current_cells)
      if (!cell_partner.count(entry.first)) mine[inputs_key(current, entry.first, entry.second)].push_back(entry.first);
    for (const auto& entry : revised_cells)
      if (!revised_taken.count(entry.first)) theirs[inputs_key(revised, entry.first, entry.second)].push_back(entry.first);
    for (const auto& entry : mine) {
      auto found = theirs.find(entry.first);
      if (entry.second.size() != 1 || found == theirs.end() || found->second.size() != 1) continue;
      cell_partner[entry.second[0]] = found->second[0];
      revised_taken.insert(found->second[0]);
    }
  }
  auto downstream = [&](const Side& side, int instance, bool is_current) {
    std::set<int> result;
    std::vector<int> stack;
    std::set<int> seen;
    for (const auto& connection : side.netlist.instances[instance].connections)
      if (connection.direction == PinDirection::kOutput && connection.net >= 0) stack.push_back(connection.net);
    while (!stack.empty() && seen.size() < 100000) {
      int net = stack.back();
      stack.pop_back();
      if (!seen.insert(net).second) continue;
      for (const auto& load : side.netlist.nets[net].loads) {
        if (load.instance < 0) continue;
        int e = side.element_of[load.instance];
        if (e >= 0) {
          int id = is_current ? (side.elements[e].partner >= 0 ? e : -1) : side.elements[e].partner;
          if (id >= 0) result.insert(id);
          continue;
        }
        if (!side.clock_cell[load.instance]) continue;
        for (const auto& connection : side.netlist.instances[load.instance].connections)
          if (connection.direction == PinDirection::kOutput && connection.net >= 0) stack.push_back(connection.net);
      }
    }
    return result;
  };
  {
    std::map<int, std::set<int>> mine, theirs;
    for (const auto& entry : current_cells)
      if (!cell_partner.count(entry.first)) mine[entry.first] = downstream(current, entry.first, true);
    for (const auto& entry : revised_cells)
      if (!revised_taken.count(entry.first)) theirs[entry.first] = downstream(revised, entry.first, false);
    auto share = [](const std::set<int>& a, const std::set<int>& b) {
      size_t both = 0;
      for (int x : a) both += b.count(x);
      size_t either = a.size() + b.size() - both;
      return either ? double(both) / double(either) : 0.0;
    };
    for (const auto& [cell, set] : mine) {
      int best = -1;
      double best_share = 0;
      bool unique = true;
      for (const auto& [other, other_set] : theirs) {
        if (function_of(current, cell) != function_of(revised, other)) continue;
        double value = share(set, other_set);
        if (value > best_share + 1e-9) {
          best_share = value;
          best = other;
          unique = true;
        } else if (value > 0 && std::abs(value - best_share) <= 1e-9) {
          unique = false;
        }
      }
      if (best < 0 || !unique || best_share < 0.5 || revised_taken.count(best)) continue;
      // Mutual: no other current cell shares more with it
      bool mutual = true;
      for (const auto& [rival, rival_set] : mine)
        if (rival != cell && share(rival_set, theirs[best]) > best_share + 1e-9) mutual = false;
      if (!mutual) continue;
      cell_partner[cell] = best;
      revised_taken.insert(best);
    }
  }
  for (const auto& [cell, other] : cell_partner)
    for (int c : current_cells[cell])
      for (int r : revised_cells[other])
        if (current.outputs[c].pin == revised.outputs[r].pin) {
          current.outputs[c].partner = r;
          revised.outputs[r].partner = c;
        }

  for (const auto& output : current.outputs)
    if (output.partner < 0 && (output.element < 0 || current.elements[output.element].partner >= 0)) ++unpaired_current_outputs;
  for (const auto& output : revised.outputs)
    if (output.partner < 0 && (output.element < 0 || revised.elements[output.element].partner >= 0)) ++unpaired_revised_outputs;
}

// PROOF
// Counterexamples wait in a batch, so that the simulation stays consistent
// between resimulations.
void Diff::add_counterexample() {
  pending_.push_back(prover->counterexample());
  if (pending_.size() < 16) return;
  simulation->update();
  for (const auto& pattern : pending_) simulation->set_pattern(next_pattern_slot(), pattern);
  pending_.clear();
  simulation->resimulate();
  current_net_index_.clear();
  indexed_nodes_ = 0;
}

Verdict Diff::prove(Lit a, Lit b, int conflict_limit) {
  if (a == b) return Verdict::kEqual;
  simulation->update();
  if (!simulation->equal(a, b)) return Verdict::kDifferent;
  auto key = std::make_pair(static_cast<int>(std::min(a, b)), std::max(a, b));
  auto found = proofs_.find(key);
  if (found != proofs_.end()) return found->second;
  Verdict verdict = prover->equal(a, b, conflict_limit < 0 ? options.conflict_limit : conflict_limit);
  if (verdict == Verdict::kDifferent) add_counterexample();
  // An undecided result under a lower limit may still be decided later.
  if (verdict != Verdict::kUndecided || conflict_limit < 0) proofs_[key] = verdict;
  return verdict;
}

void Diff::compare() {
  for (size_t c = 0; c < current.outputs.size(); ++c) {
    const PseudoOutput& output = current.outputs[c];
    if (output.partner < 0) continue;
    const PseudoOutput& other = revised.outputs[output.partner];
    Verdict verdict = prove(output.literal, other.literal);
    if (verdict == Verdict::kEqual) continue;
    if (verdict == Verdict::kUndecided) ++undecided;
    FailingPoint point;
    point.kind = output.kind;
    point.current_output = static_cast<int>(c);
    point.revised_output = output.partner;
    point.current_element = output.element;
    point.revised_element = other.element;
    point.name = output.name;
    point.verdict = verdict;
    failing.push_back(point);
  }
  // Clock functions of paired elements
  for (size_t c = 0; c < current.elements.size(); ++c) {
    const Element& element = current.elements[c];
    if (element.partner < 0) continue;
    const Element& other = revised.elements[element.partner];
    if (element.clock == kNoLit || other.clock == kNoLit) continue;
    Verdict verdict = prove(element.clock, other.clock);
    if (verdict == Verdict::kEqual) continue;
    if (verdict == Verdict::kUndecided) ++undecided;
    FailingPoint point;
    point.kind = PointKind::kClock;
    point.current_element = static_cast<int>(c);
    point.revised_element = element.partner;
    const Instance& instance = current.netlist.instances[element.instance];
    point.name = instance.name + "/" + instance.connections[element.clock_pins[0]].pin;
    point.verdict = verdict;
    failing.push_back(point);
  }
  // Added and removed state
  for (size_t r = 0; r < revised.elements.size(); ++r) {
    if (revised.elements[r].partner >= 0) continue;
    if (revised.elements[r].kind == ElementKind::kLatch) {
      const Instance& latch = revised.netlist.instances[revised.elements[r].instance];
      throw bad_input(revised.netlist.file, latch.line, "latch " + latch.name + " has no partner in the current netlist");
    }
    FailingPoint point;
    point.kind = PointKind::kState;
    point.revised_element = static_cast<int>(r);
    point.name = revised.netlist.instances[revised.elements[r].instance].name;
    point.note = revised.elements[r].kind == ElementKind::kRegister ? "added" : "added, unsupported";
    failing.push_back(point);
  }
  for (size_t c = 0; c < current.elements.size(); ++c) {
    if (current.elements[c].partner >= 0) continue;
    FailingPoint point;
    point.kind = PointKind::kState;
    point.current_element = static_cast<int>(c);
    point.name = current.netlist.instances[current.elements[c].instance].name;
    point.note = "removed";
    failing.push_back(point);
  }
}

void Diff::refine() {
  simulation->update();
  pending_.push_back(prover->counterexample());
  for (const auto& pattern : pending_) simulation->set_pattern(next_pattern_slot(), pattern);
  pending_.clear();
  simulation->resimulate();
  current_net_index_.clear();
  indexed_nodes_ = 0;
}

// Counterexamples go round the pattern slots, past the sampled differing
// patterns, which stay for the whole logic stage.
int Diff::pattern_slot(int written) const {
  int slots = options.words * 64;
  return written < slots ? written : kept_patterns_ + (written - kept_patterns_) % (slots - kept_patterns_);
}

int Diff::next_pattern_slot() {
  return pattern_slot(counterexamples_++);
}

int Diff::sample_differences(const std::vector<std::pair<Lit, Lit>>& pairs, int count,
                             const std::vector<char>& preferred) {
  if (pairs.empty()) return 0;
  simulation->update();
  int slots = options.words * 64, limit = slots * 3 / 4;
  count = std::min(count, limit / 2);
  int found = 0;
  uint64_t state = options.seed * 7919ull + 17;
  auto next = [&]() {
    state = state * 6364136223846793005ull + 1442695040888963407ull;
    return state >> 33;
  };
  std::vector<std::vector<bool>> sampled;
  std::vector<size_t> sampled_pair;
  for (int attempt = 0; attempt < 2 * count && found < count; ++attempt) {
    size_t index = next() % pairs.size();
    const auto& pair = pairs[index];
    prover->shuffle_phases(state);
    Verdict verdict = prover->equal(pair.first, pair.second, options.conflict_limit);
    if (verdict != Verdict::kDifferent) continue;
    sampled.push_back(prover->counterexample());
    sampled_pair.push_back(index);
    ++found;
  }

  // Neighbours: each sampled pattern with one input of its pair's cone
  // flipped, one that makes the pair equal where there is one. The logic
  // that makes a difference observable (a valid, a state, a queue select) is
  // seldom active on random patterns, so without these a tie that hides the
  // difference looks free of side effects.
  struct Cone {
    std::vector<uint32_t> inputs, ands;  // nodes, ands in topological order
    std::vector<uint32_t> near;          // preferred inputs
  };
  std::map<size_t, Cone> cones;
  std::vector<uint64_t> lanes(aig.size(), 0);
  std::vector<std::vector<bool>> neighbours;
  equal_neighbours = 0;
  observable_neighbours = 0;
  flipped_inputs.clear();
  auto lane_of = [&](Lit lit) { return complemented(lit) ? ~lanes[node_of(lit)] : lanes[node_of(lit)]; };
  for (size_t i = 0; i < sampled.size(); ++i) {
    const auto& pair = pairs[sampled_pair[i]];
    Cone& cone = cones[sampled_pair[i]];
    if (cone.inputs.empty()) {
      std::vector<char> seen(aig.size(), 0);
      std::vector<uint32_t> stack{node_of(pair.first), node_of(pair.second)};
      while (!stack.empty()) {
        uint32_t node = stack.back();
        stack.pop_back();
        if (node == 0 || seen[node]) continue;
        seen[node] = 1;
        if (aig.is_input(node)) {
          cone.inputs.push_back(node);
        } else {
          cone.ands.push_back(node);
          stack.push_back(node_of(aig.fanin0(node)));
          stack.push_back(node_of(aig.fanin1(node)));
        }
      }
      std::sort(cone.ands.begin(), cone.ands.end());
      for (uint32_t node : cone.inputs) {
        size_t index = static_cast<size_t>(aig.input_index(node));
        if (index < preferred.size() && preferred[index]) cone.near.push_back(node);
      }
    }
    if (cone.inputs.empty()) continue;
    // 64 flips at once, one a lane, on top of an optional first flip
    const std::vector<bool>& pattern = sampled[i];
    auto equal_lanes = [&](uint32_t first, std::vector<uint32_t>& flips) {
      for (uint32_t node : cone.inputs) {
        size_t index = static_cast<size_t>(aig.input_index(node));
        lanes[node] = index < pattern.size() && pattern[index] ? ~0ull : 0;
      }
      if (first) lanes[first] = ~lanes[first];
      for (int lane = 0; lane < 64; ++lane) {
        const auto& from = lane < 32 && !cone.near.empty() ? cone.near : cone.inputs;
        flips[lane] = from[next() % from.size()];
        lanes[flips[lane]] ^= uint64_t(1) << lane;
      }
      for (uint32_t node : cone.ands) lanes[node] = lane_of(aig.fanin0(node)) & lane_of(aig.fanin1(node));
      return ~(lane_of(pair.first) ^ lane_of(pair.second));
    };
    std::vector<uint32_t> flips(64), second(64);
    uint64_t equal = equal_lanes(0, flips);
    if (equal) ++equal_neighbours;

    // A flip that makes the pair equal and that a second flip makes differ
    // again, so the difference is still observable there (not a valid
    // cleared or a queue deselected).
    uint32_t chosen = 0, fallback = 0;
    int offset = static_cast<int>(next() % 64), tried = 0;
    for (int pass = 0; pass < 2 && !chosen; ++pass) {
      uint64_t mask = pass == 0 && !cone.near.empty() ? equal & 0xffffffffull : equal;
      for (int k = 0; k < 64 && !chosen && tried < 8; ++k) {
        int lane = (offset + k) % 64;
        if (!(mask & (uint64_t(1) << lane))) continue;
        uint32_t flip = flips[lane];
        if (!fallback) fallback = flip;
        ++tried;
        uint64_t differ = ~equal_lanes(flip, second);
        for (int j = 0; j < 64; ++j)
          if (second[j] == flip) differ &= ~(uint64_t(1) << j);
        if (differ) chosen = flip;
      }
    }
    if (chosen) ++observable_neighbours;
    if (!chosen) chosen = fallback ? fallback : flips[0];
    std::vector<bool> neighbour = pattern;
    size_t flip = static_cast<size_t>(aig.input_index(chosen));
    flipped_inputs.push_back(static_cast<int>(flip));
    if (flip < neighbour.size()) neighbour[flip] = !neighbour[flip];
    neighbours.push_back(std::move(neighbour));
  }

  // Earlier patterns, oldest first: the kept slots, then the counterexamples
  // still in the slots that go round, then the batch not yet written
  std::vector<std::vector<bool>> earlier;
  int rotating = std::min(counterexamples_ - kept_patterns_, slots - kept_patterns_);
  for (int slot = 0; slot < kept_patterns_; ++slot) earlier.push_back(simulation->pattern(slot));
  for (int written = counterexamples_ - rotating; written < counterexamples_; ++written)
    earlier.push_back(simulation->pattern(pattern_slot(written)));
  for (auto& pattern : pending_) earlier.push_back(std::move(pattern));
  pending_.clear();
  earlier_patterns = static_cast<int>(earlier.size());

  // Kept slots: samples and neighbours first, the earlier patterns in the
  // room left. The earlier patterns that don't fit go round with later
  // counterexamples, so that many rare differences can't push out neighbours.
  int slot = 0;
  sampled_written_.clear();
  neighbours_written_.clear();
  earlier_written_.clear();
  for (const auto& pattern : sampled) {
    simulation->set_pattern(slot, pattern);
    sampled_written_.push_back(simulation->pattern(slot++));
  }
  for (const auto& pattern : neighbours) {
    simulation->set_pattern(slot, pattern);
    neighbours_written_.push_back(simulation->pattern(slot++));
  }
  size_t fit = std::min(earlier.size(), static_cast<size_t>(std::max(0, limit - slot)));
  for (size_t i = 0; i < fit; ++i) {
    simulation->set_pattern(slot, earlier[i]);
    earlier_written_.push_back(simulation->pattern(slot++));
  }
  kept_patterns_ = slot;
  counterexamples_ = slot;
  for (size_t i = fit; i < earlier.size(); ++i) {
    int next = next_pattern_slot();
    simulation->set_pattern(next, earlier[i]);
    earlier_written_.push_back(simulation->pattern(next));
  }
  simulation->resimulate();
  current_net_index_.clear();
  indexed_nodes_ = 0;
  return found;
}

Diff::KeptContent Diff::kept_content() const {
  std::set<std::vector<bool>> kept;
  for (int slot = 0; slot < kept_patterns_; ++slot) kept.insert(simulation->pattern(slot));
  auto found = [&](const std::vector<std::vector<bool>>& patterns) {
    return static_cast<int>(std::count_if(patterns.begin(), patterns.end(),
                                          [&](const std::vector<bool>& pattern) { return kept.count(pattern) > 0; }));
  };
  KeptContent content;
  content.sampled = found(sampled_written_);
  content.sampled_of = static_cast<int>(sampled_written_.size());
  content.neighbours = found(neighbours_written_);
  content.neighbours_of = static_cast<int>(neighbours_written_.size());
  content.earlier = found(earlier_written_);
  content.earlier_of = static_cast<int>(earlier_written_.size());
  return content;
}

// NET COPIES
void Diff::index_current_nets() {
  simulation->update();
  if (indexed_nodes_ == aig.size() && !current_net_index_.empty()) return;
  current_net_index_.clear();
  for (size_t n = 0; n < current.netlist.nets.size(); ++n) {
    const Net& net = current.netlist.nets[n];
    if (net.removed || net.constant >= 0 || current.clock_net[n]) continue;
    if (net.drivers.empty() && current.port_of_net[n] < 0) continue;
    Lit lit = current.net_literal[n];
    if (lit == kNoLit || node_of(lit) == 0) continue;
    bool flipped = false;
    current_net_index_.emplace(simulation->key(node_of(lit), flipped), static_cast<int>(n));
  }
  indexed_nodes_ = aig.size();
}

std::vector<Copy> Diff::simulated_copies(Lit literal) {
  std::vector<Copy> candidates;
  if (node_of(literal) == 0) return candidates;
  index_current_nets();
  bool flipped = false;
  uint64_t key = simulation->key(node_of(literal), flipped);
  auto range = current_net_index_.equal_range(key);
  for (auto it = range.first; it != range.second; ++it) {
    Lit net_lit = current.net_literal[it->second];
    if (simulation->equal(net_lit, literal)) candidates.push_back(Copy{it->second, false});
    else if (simulation->equal(negate(net_lit), literal)) candidates.push_back(Copy{it->second, true});
  }
  // The very node first (no proof needed), then plain polarity, then light load
  std::sort(candidates.begin(), candidates.end(), [&](const Copy& a, const Copy& b) {
    bool same_a = node_of(current.net_literal[a.net]) == node_of(literal);
    bool same_b = node_of(current.net_literal[b.net]) == node_of(literal);
    if (same_a != same_b) return same_a;
    if (a.inverted != b.inverted) return !a.inverted;
    size_t la = current.netlist.nets[a.net].loads.size(), lb = current.netlist.nets[b.net].loads.size();
    if (la != lb) return la < lb;
    return a.net < b.net;
  });
  return candidates;
}

// STRUCTURE THROUGH BUFFERS AND INVERTER PAIRS
uint64_t Diff::structural_key(const Side& side, int net, bool& inverted) {
  inverted = false;
  // Through buffers and inverters
  for (int guard = 0; net >= 0 && guard < 1000; ++guard) {
    const Net& entry = side.netlist.nets[net];
    if (entry.drivers.empty() || entry.drivers[0].instance < 0) break;
    const Instance& driver = side.netlist.instances[entry.drivers[0].instance];
    bool buffer = driver.assign || (driver.cell && driver.cell->buffer);
    bool inverter = driver.cell && driver.cell->inverter;
    if (!buffer && !inverter) break;
    if (inverter) inverted = !inverted;
    int next = -1;
    for (const auto& connection : driver.connections)
      if (connection.direction == PinDirection::kInput) next = connection.net;
    net = next;
  }
  auto cached = structural_cache_.find(std::make_pair(&side, net));
  if (cached != structural_cache_.end()) {
    inverted ^= cached->second.second;
    return cached->second.first;
  }
  std::vector<uint64_t> key;
  bool base_inverted = false;
  bool is_current = &side == &current;
  if (net < 0) {
    key = {0};
  } else if (side.netlist.nets[net].constant >= 0) {
    key = {1, static_cast<uint64_t>(side.netlist.nets[net].constant)};
  } else if (side.port_of_net[net] >= 0) {
    key = {2, static_cast<uint64_t>(revised.netlist.find_port(side.netlist.ports[side.port_of_net[net]].name))};
  } else {
    const Net& entry = side.netlist.nets[net];
    const Terminal driver = entry.drivers.empty() ? Terminal{} : entry.drivers[0];
    int element = driver.instance >= 0 ? side.element_of[driver.instance] : -1;
    if (driver.instance < 0) {
      key = {3, static_cast<uint64_t>(is_current), static_cast<uint64_t>(net)};
    } else if (element >= 0) {
      int id = is_current ? element : side.elements[element].partner;
      if (id < 0) key = {4, static_cast<uint64_t>(is_current), static_cast<uint64_t>(element)};
      else key = {5, static_cast<uint64_t>(id), std::hash<std::string>()(side.netlist.connection(driver).pin)};
    } else {
      const Instance& instance = side.netlist.instances[driver.instance];
      const LibPin* output = side.netlist.library_pin(driver);
      if (!output || output->function.empty() || output->function.variables().size() > 6) {
        key = {6, static_cast<uint64_t>(is_current), static_cast<uint64_t>(net)};
      } else {
        std::vector<std::string> variables = output->function.variables();
        std::sort(variables.begin(), variables.end());
        key = {7, output->function.truth_table(variables)};
        for (const auto& variable : variables) {
          bool child_inverted = false;
          uint64_t child = structural_key(side, instance.net(variable), child_inverted);
          key.push_back(child * 2 + (child_inverted ? 1 : 0));
        }
      }
    }
  }
  auto found = structural_ids_.find(key);
  uint64_t id;
  if (found == structural_ids_.end()) {
    id = structural_ids_.size() + 1;
    structural_ids_[key] = id;
  } else {
    id = found->second;
  }
  structural_cache_[std::make_pair(&side, net)] = std::make_pair(id, base_inverted);
  return id;
}

// SUMMARY AND PROOF
std::string summary_line(const Diff& diff) {
  int counts[4] = {0, 0, 0, 0};
  for (const auto& point : diff.failing) ++counts[static_cast<int>(point.kind)];
  int paired = 0;
  for (const auto& element : diff.current.elements)
    if (element.partner >= 0) ++paired;
  return "elements " + std::to_string(diff.current.elements.size()) + " current, " +
         std::to_string(diff.revised.elements.size()) + " revised, " + std::to_string(paired) +
         " paired; failing data " + std::to_string(counts[0]) + ", async " + std::to_string(counts[1]) +
         ", clock " + std::to_string(counts[2]) + ", state " + std::to_string(counts[3]) + "; undecided " +
         std::to_string(diff.undecided) + "; SAT calls " + std::to_string(diff.prover->calls());
}

Proof prove_netlists(const Netlist& golden, const Netlist& revised, const DiffOptions& options) {
  Diff diff(golden, revised, options);
  diff.run();
  Proof proof;
  for (const auto& point : diff.failing) {
    std::string verdict = point.verdict == Verdict::kUndecided ? "undecided" : "different";
    if (point.kind == PointKind::kState) verdict = point.note;
    proof.lines.push_back(std::string(point_kind_name(point.kind)) + " " + point.name + " " + verdict);
    if (point.verdict == Verdict::kUndecided && point.kind != PointKind::kState) proof.undecided = true;
    else proof.equal = false;
  }
  for (const auto& output : diff.current.outputs)
    if (output.partner < 0 && (output.element < 0 || diff.current.elements[output.element].partner >= 0)) {
      proof.lines.push_back("unpaired " + output.name + " golden");
      proof.equal = false;
    }
  for (const auto& output : diff.revised.outputs)
    if (output.partner < 0 && (output.element < 0 || diff.revised.elements[output.element].partner >= 0)) {
      proof.lines.push_back("unpaired " + output.name + " revised");
      proof.equal = false;
    }
  int compared = 0;
  for (const auto& output : diff.current.outputs)
    if (output.partner >= 0) ++compared;
  proof.lines.push_back("compared " + std::to_string(compared) + " pseudo-outputs, " + summary_line(diff));
  return proof;
}


// TABLES
std::string pairs_text(const Diff& diff) {
  std::vector<std::vector<std::string>> rows;
  for (const auto& pair : diff.pairs) rows.push_back({pair.kind, pair.current, pair.revised, pair.method});
  for (const auto& output : diff.current.outputs) {
    if (output.partner < 0 || output.port >= 0) continue;
    rows.push_back({"output", output.name, diff.revised.outputs[output.partner].name,
                    output.element >= 0 ? "element" : "clock_tree"});
  }
  return tsv_text({"kind", "current", "revised", "method"}, rows);
}

std::string failing_text(const Diff& diff) {
  std::vector<std::vector<std::string>> rows;
  for (const auto& point : diff.failing) {
    std::string current_name = "-", revised_name = "-";
    if (point.current_output >= 0) current_name = diff.current.outputs[point.current_output].name;
    else if (point.current_element >= 0) current_name = diff.current.netlist.instances[diff.current.elements[point.current_element].instance].name;
    if (point.revised_output >= 0) revised_name = diff.revised.outputs[point.revised_output].name;
    else if (point.revised_element >= 0) revised_name = diff.revised.netlist.instances[diff.revised.elements[point.revised_element].instance].name;
    std::string result = point.kind == PointKind::kState ? point.note
                         : point.verdict == Verdict::kUndecided ? "undecided"
                                                                : "different";
    rows.push_back({point_kind_name(point.kind), current_name, revised_name, result});
  }
  return tsv_text({"kind", "current", "revised", "result"}, rows);
}

}  // namespace pk::logic
