#include "logic/rectify.h"

#include <algorithm>
#include <chrono>
#include <cstdlib>
#include <iostream>
#include <functional>
#include <limits>
#include <queue>
#include <set>
#include <unordered_set>
#include <sstream>
#include <tuple>

#include "core/util.h"

namespace pk::logic {

namespace {

// Without -mpopcnt the builtin is a library call, and candidate scoring
// makes one for every word of every point.
int popcount(uint64_t x) {
  x = x - ((x >> 1) & 0x5555555555555555ull);
  x = (x & 0x3333333333333333ull) + ((x >> 2) & 0x3333333333333333ull);
  x = (x + (x >> 4)) & 0x0f0f0f0f0f0f0f0full;
  return static_cast<int>((x * 0x0101010101010101ull) >> 56);
}

// PENKNIFE_DEBUG=1 traces the rectification rounds on standard error.
bool tracing() {
  static const bool enabled = std::getenv("PENKNIFE_DEBUG") != nullptr;
  return enabled;
}

// PENKNIFE_DEBUG_NETS lists nets, separated by commas, whose candidates are traced.
bool traced(const std::string& net) {
  static const std::set<std::string> names = [] {
    std::set<std::string> result;
    const char* text = std::getenv("PENKNIFE_DEBUG_NETS");
    std::string item;
    for (const char* c = text ? text : ""; ; ++c) {
      if (*c == ',' || *c == 0) {
        if (!item.empty()) result.insert(item);
        item.clear();
        if (*c == 0) break;
      } else {
        item += *c;
      }
    }
    return result;
  }();
  return names.count(net) > 0;
}

// Word-parallel evaluation of a cell function over `words` words.
void evaluate_words(const BoolExpr& expression, const std::vector<const uint64_t*>& inputs, int words,
                    uint64_t* out, std::vector<uint64_t>& scratch) {
  const auto& nodes = expression.nodes();
  scratch.resize(nodes.size() * size_t(words));
  for (size_t i = 0; i < nodes.size(); ++i) {
    uint64_t* value = &scratch[i * words];
    const auto& node = nodes[i];
    switch (node.kind) {
      case BoolExpr::kConst0: std::fill(value, value + words, 0); break;
      case BoolExpr::kConst1: std::fill(value, value + words, ~0ull); break;
      case BoolExpr::kVar: std::copy(inputs[node.left], inputs[node.left] + words, value); break;
      case BoolExpr::kNot: {
        const uint64_t* a = &scratch[size_t(node.left) * words];
        for (int w = 0; w < words; ++w) value[w] = ~a[w];
        break;
      }
      default: {
        const uint64_t* a = &scratch[size_t(node.left) * words];
        const uint64_t* b = &scratch[size_t(node.right) * words];
        if (node.kind == BoolExpr::kAnd)
          for (int w = 0; w < words; ++w) value[w] = a[w] & b[w];
        else if (node.kind == BoolExpr::kOr)
          for (int w = 0; w < words; ++w) value[w] = a[w] | b[w];
        else
          for (int w = 0; w < words; ++w) value[w] = a[w] ^ b[w];
      }
    }
  }
  const uint64_t* root = &scratch[size_t(expression.root()) * words];
  std::copy(root, root + words, out);
}

}  // namespace

Rectifier::Rectifier(Diff& diff, const RectifyOptions& options)
    : diff_(diff), options_(options), current_(diff.current), words_(diff.options.words) {
  const Netlist& netlist = current_.netlist;
  forbidden_.assign(netlist.nets.size(), 0);
  dont_touch_net_.assign(netlist.nets.size(), 0);
  dont_touch_cell_.assign(netlist.instances.size(), 0);
  for (const auto& name : options.dont_touch_nets) {
    int net = netlist.find_net(name);
    if (net >= 0) dont_touch_net_[net] = 1;
  }
  for (const auto& name : options.dont_touch_cells) {
    int instance = netlist.find_instance(name);
    if (instance >= 0) dont_touch_cell_[instance] = 1;
  }
}

// EDIT RULES
bool Rectifier::dont_touch_net(int net) const {
  return net >= 0 && static_cast<size_t>(net) < dont_touch_net_.size() && dont_touch_net_[net];
}

// Driving a pin takes it off its net, so a pin of a dont_touch net or cell
// is never driven by a fix.
bool Rectifier::dont_touch_pin(const Terminal& pin) const {
  const Netlist& netlist = current_.netlist;
  if (pin.instance < 0) return pin.index >= 0 && dont_touch_net(netlist.ports[pin.index].net);
  if (static_cast<size_t>(pin.instance) < dont_touch_cell_.size() && dont_touch_cell_[pin.instance]) return true;
  return dont_touch_net(netlist.instances[pin.instance].connections[pin.index].net);
}

// WINDOW
void Rectifier::build_window() {
  const Netlist& netlist = current_.netlist;
  data_points_.clear();
  for (size_t i = 0; i < diff_.failing.size(); ++i) {
    const FailingPoint& point = diff_.failing[i];
    if (point.kind == PointKind::kData && point.current_output >= 0 && point.revised_output >= 0)
      data_points_.push_back(static_cast<int>(i));
  }
  in_window_.assign(netlist.instances.size(), 0);
  position_.assign(netlist.instances.size(), -1);
  for (size_t i = 0; i < current_.order.size(); ++i) position_[current_.order[i]] = static_cast<int>(i);

  std::vector<int> stack;
  point_net_.clear();
  for (int index : data_points_) {
    int net = current_.outputs[diff_.failing[index].current_output].net;
    point_net_.push_back(net);
    if (net >= 0) stack.push_back(net);
  }
  std::vector<char> seen(netlist.nets.size(), 0);
  while (!stack.empty()) {
    int net = stack.back();
    stack.pop_back();
    if (seen[net]) continue;
    seen[net] = 1;
    for (const auto& driver : netlist.nets[net].drivers) {
      if (driver.instance < 0 || !current_.is_combinational(driver.instance) || current_.clock_cell[driver.instance])
        continue;
      if (in_window_[driver.instance]) continue;
      in_window_[driver.instance] = 1;
      for (const auto& connection : netlist.instances[driver.instance].connections)
        if (connection.direction == PinDirection::kInput && connection.net >= 0) stack.push_back(connection.net);
    }
  }
  // The fan-out of the window, so that outputs already equal stay so
  {
    std::vector<int> grow;
    for (size_t i = 0; i < in_window_.size(); ++i)
      if (in_window_[i] == 1)
        for (const auto& connection : netlist.instances[i].connections)
          if (connection.direction == PinDirection::kOutput && connection.net >= 0) grow.push_back(connection.net);
    std::vector<char> reached(netlist.nets.size(), 0);
    size_t added = 0;
    while (!grow.empty() && added < 50000) {
      int net = grow.back();
      grow.pop_back();
      if (reached[net]) continue;
      reached[net] = 1;
      for (int load : current_.fanout_cells()[net]) {
        if (in_window_[load] || current_.clock_cell[load]) continue;
        in_window_[load] = 2;
        ++added;
        for (const auto& connection : netlist.instances[load].connections)
          if (connection.direction == PinDirection::kOutput && connection.net >= 0) grow.push_back(connection.net);
      }
    }
  }
  window_order_.clear();
  for (int index : current_.order)
    if (in_window_[index]) window_order_.push_back(index);

  // Net slots
  net_slot_.assign(netlist.nets.size(), -1);
  base_.clear();
  auto slot = [&](int net) {
    if (net < 0 || net_slot_[net] >= 0) return;
    net_slot_[net] = static_cast<int>(base_.size());
    base_.emplace_back(words_);
  };
  for (int index : window_order_)
    for (const auto& connection : netlist.instances[index].connections) slot(connection.net);
  for (int net : point_net_) slot(net);
  protected_.clear();
  {
    std::set<int> failing_outputs;
    for (int index : data_points_) failing_outputs.insert(diff_.failing[index].current_output);
    for (size_t o = 0; o < current_.outputs.size(); ++o) {
      const PseudoOutput& output = current_.outputs[o];
      if (output.partner < 0 || output.net < 0 || failing_outputs.count(static_cast<int>(o))) continue;
      const Net& net = netlist.nets[output.net];
      if (net.drivers.empty() || net.drivers[0].instance < 0 || !in_window_[net.drivers[0].instance]) continue;
      slot(output.net);
      protected_.push_back(output.net);
    }
  }
  points_of_slot_.assign(base_.size(), {});
  for (size_t p = 0; p < point_net_.size(); ++p)
    if (point_net_[p] >= 0) points_of_slot_[net_slot_[point_net_[p]]].push_back(static_cast<int>(p));
  protected_slot_.assign(base_.size(), 0);
  for (int net : protected_) protected_slot_[net_slot_[net]] = 1;

  // Window cells whose output reaches an equal pseudo-output
  shared_.assign(netlist.instances.size(), 0);
  {
    std::vector<int> stack(protected_.begin(), protected_.end());
    std::vector<char> seen(netlist.nets.size(), 0);
    while (!stack.empty()) {
      int net = stack.back();
      stack.pop_back();
      if (seen[net]) continue;
      seen[net] = 1;
      for (const auto& driver : netlist.nets[net].drivers) {
        if (driver.instance < 0 || !in_window_[driver.instance] || shared_[driver.instance]) continue;
        shared_[driver.instance] = 1;
        for (const auto& connection : netlist.instances[driver.instance].connections)
          if (connection.direction == PinDirection::kInput && connection.net >= 0) stack.push_back(connection.net);
      }
    }
  }
  fanout_stamp_.assign(netlist.nets.size(), 0);
  support_.assign(netlist.nets.size(), 0);
  window_nets_.clear();
  for (size_t n = 0; n < netlist.nets.size(); ++n)
    if (net_slot_[n] >= 0 && netlist.nets[n].constant < 0) window_nets_.push_back(static_cast<int>(n));
}

void Rectifier::load_words(std::vector<uint64_t>& words, int net) const {
  Lit lit = current_.net_literal[net];
  for (int w = 0; w < words_; ++w) words[w] = diff_.simulation->word(lit, w);
}

// Evaluates the window with pin overrides into value_, recording the slots
// that changed. The caller restores them from base_. Only the fan-out of the
// overridden pins is visited, in topological order.
void Rectifier::evaluate(const std::map<std::pair<int, int>, const uint64_t*>& given, std::vector<int>& touched) {
  const Netlist& netlist = current_.netlist;
  std::map<std::pair<int, int>, const uint64_t*> overrides = given;
  for (const auto& entry : committed_) overrides.emplace(entry.first, entry.second.data());
  static thread_local std::vector<uint64_t> scratch;
  std::vector<char> dirty(base_.size(), 0);
  queued_.resize(netlist.instances.size(), 0);
  std::priority_queue<std::pair<int, int>, std::vector<std::pair<int, int>>, std::greater<>> queue;  // position, instance
  auto push = [&](int index) {
    if (!in_window_[index] || queued_[index]) return;
    queued_[index] = 1;
    queue.emplace(position_[index], index);
  };
  for (const auto& entry : overrides) push(entry.first.first);

  std::vector<const uint64_t*> inputs;
  std::vector<uint64_t> result(words_);
  static const std::vector<uint64_t> zero(4096, 0);
  while (!queue.empty()) {
    int index = queue.top().second;
    queue.pop();
    queued_[index] = 0;
    const Instance& instance = netlist.instances[index];
    auto pin_words = [&](int c) -> const uint64_t* {
      auto found = overrides.find(std::make_pair(index, c));
      if (found != overrides.end()) return found->second;
      int net = instance.connections[c].net;
      return net < 0 ? zero.data() : value_[net_slot_[net]].data();
    };
    for (size_t c = 0; c < instance.connections.size(); ++c) {
      const Connection& connection = instance.connections[c];
      if (connection.direction != PinDirection::kOutput || connection.net < 0) continue;
      if (instance.assign) {
        const uint64_t* a = pin_words(instance.find("A"));
        std::copy(a, a + words_, result.begin());
      } else {
        const BoolExpr& function = instance.cell->pins[connection.library_pin].function;
        inputs.clear();
        for (const auto& variable : function.variables()) {
          int pin = instance.find(variable);
          inputs.push_back(pin < 0 ? zero.data() : pin_words(pin));
        }
        evaluate_words(function, inputs, words_, result.data(), scratch);
      }
      int slot = net_slot_[connection.net];
      if (!std::equal(result.begin(), result.end(), value_[slot].begin())) {
        std::copy(result.begin(), result.end(), value_[slot].begin());
        if (!dirty[slot]) {
          dirty[slot] = 1;
          touched.push_back(slot);
        }
        for (int load : current_.fanout_cells()[connection.net]) push(load);
      }
    }
  }
}

// CANDIDATES
// Window values from the simulation, with nothing committed.
void Rectifier::load_base() {
  const Netlist& netlist = current_.netlist;
  for (size_t n = 0; n < netlist.nets.size(); ++n)
    if (net_slot_[n] >= 0) load_words(base_[net_slot_[n]], static_cast<int>(n));
  value_ = base_;
  target_.assign(data_points_.size(), std::vector<uint64_t>(words_));
  for (size_t p = 0; p < data_points_.size(); ++p) {
    Lit lit = diff_.revised.outputs[diff_.failing[data_points_[p]].revised_output].literal;
    for (int w = 0; w < words_; ++w) target_[p][w] = diff_.simulation->word(lit, w);
  }
  reference_.assign(base_.size(), {});
  for (int net : protected_) reference_[net_slot_[net]] = base_[net_slot_[net]];
  committed_.clear();
  forced_.clear();
  breaks_.clear();
}

// Inputs in the support of the nets where the change starts. Flipping one
// of them next to a differing pattern moves it onto the edge of the change.
std::vector<char> Rectifier::root_inputs() {
  const Netlist& netlist = current_.netlist;
  std::unordered_set<uint64_t> revised_keys;
  for (size_t r = 0; r < diff_.revised.netlist.nets.size(); ++r) {
    Lit lit = diff_.revised.net_literal[r];
    if (lit == kNoLit) continue;
    bool flipped = false;
    revised_keys.insert(diff_.simulation->key(node_of(lit), flipped));
  }
  auto matched = [&](int net) {
    Lit lit = current_.net_literal[net];
    if (lit == kNoLit || node_of(lit) == 0) return true;
    bool flipped = false;
    return revised_keys.count(diff_.simulation->key(node_of(lit), flipped)) > 0;
  };
  std::vector<char> inputs(diff_.aig.inputs().size(), 0);
  std::vector<char> seen(diff_.aig.size(), 0);
  std::vector<uint32_t> stack;
  for (int n : window_nets_) {
    const Net& entry = netlist.nets[n];
    if (entry.drivers.empty() || entry.drivers[0].instance < 0 || in_window_[entry.drivers[0].instance] != 1 ||
        matched(n))
      continue;
    bool inputs_matched = true;
    for (const auto& connection : netlist.instances[entry.drivers[0].instance].connections)
      if (connection.direction == PinDirection::kInput && connection.net >= 0 && !matched(connection.net))
        inputs_matched = false;
    if (inputs_matched) stack.push_back(node_of(current_.net_literal[n]));
  }
  while (!stack.empty()) {
    uint32_t node = stack.back();
    stack.pop_back();
    if (node == 0 || seen[node]) continue;
    seen[node] = 1;
    if (diff_.aig.is_input(node)) {
      inputs[diff_.aig.input_index(node)] = 1;
    } else {
      stack.push_back(node_of(diff_.aig.fanin0(node)));
      stack.push_back(node_of(diff_.aig.fanin1(node)));
    }
  }
  return inputs;
}

void Rectifier::find_candidates() {
  const Netlist& netlist = current_.netlist;
  candidates_.clear();

  // Depth: longest path in cells from the net to a failing point
  std::vector<int> depth(netlist.nets.size(), -1);
  for (int net : point_net_)
    if (net >= 0) depth[net] = 0;
  for (auto it = window_order_.rbegin(); it != window_order_.rend(); ++it) {
    const Instance& instance = netlist.instances[*it];
    int out = -1;
    for (const auto& connection : instance.connections)
      if (connection.direction == PinDirection::kOutput && connection.net >= 0) out = std::max(out, depth[connection.net]);
    if (out < 0) continue;
    for (const auto& connection : instance.connections)
      if (connection.direction == PinDirection::kInput && connection.net >= 0)
        depth[connection.net] = std::max(depth[connection.net], out + 1);
  }

  // Revised nodes that can serve as fixes: the cones of the failing points
  if (revised_nodes_.empty()) {
    std::vector<char> seen(diff_.aig.size(), 0);
    std::vector<uint32_t> stack;
    for (int index : data_points_)
      stack.push_back(node_of(diff_.revised.outputs[diff_.failing[index].revised_output].literal));
    while (!stack.empty()) {
      uint32_t node = stack.back();
      stack.pop_back();
      if (node == 0 || seen[node]) continue;
      seen[node] = 1;
      revised_nodes_.push_back(node);
      if (diff_.aig.is_and(node)) {
        stack.push_back(node_of(diff_.aig.fanin0(node)));
        stack.push_back(node_of(diff_.aig.fanin1(node)));
      }
    }
  }
  // Reach: failing points in each net's fan-out
  size_t point_words = (data_points_.size() + 63) / 64;
  std::vector<std::vector<uint64_t>> reach(base_.size());
  for (size_t p = 0; p < data_points_.size(); ++p) {
    int net = point_net_[p];
    if (net < 0) continue;
    auto& bits = reach[net_slot_[net]];
    bits.resize(point_words, 0);
    bits[p / 64] |= uint64_t(1) << (p % 64);
  }
  for (auto it = window_order_.rbegin(); it != window_order_.rend(); ++it) {
    const Instance& instance = netlist.instances[*it];
    if (in_window_[*it] != 1) continue;
    std::vector<uint64_t> out(point_words, 0);
    bool any = false;
    for (const auto& connection : instance.connections)
      if (connection.direction == PinDirection::kOutput && connection.net >= 0) {
        const auto& bits = reach[net_slot_[connection.net]];
        for (size_t w = 0; w < bits.size(); ++w) out[w] |= bits[w];
        any = any || !bits.empty();
      }
    if (!any) continue;
    for (const auto& connection : instance.connections)
      if (connection.direction == PinDirection::kInput && connection.net >= 0) {
        auto& bits = reach[net_slot_[connection.net]];
        bits.resize(point_words, 0);
        for (size_t w = 0; w < point_words; ++w) bits[w] |= out[w];
      }
  }
  // Where the change starts: nets with no revised net of their function
  // whose inputs all have one. They go first, whatever their coverage.
  std::unordered_set<uint64_t> revised_keys;
  for (size_t r = 0; r < diff_.revised.netlist.nets.size(); ++r) {
    Lit lit = diff_.revised.net_literal[r];
    if (lit == kNoLit) continue;
    bool flipped = false;
    revised_keys.insert(diff_.simulation->key(node_of(lit), flipped));
  }
  auto matched = [&](int net) {
    Lit lit = current_.net_literal[net];
    if (node_of(lit) == 0) return true;
    bool flipped = false;
    return revised_keys.count(diff_.simulation->key(node_of(lit), flipped)) > 0;
  };
  std::vector<char> root(netlist.nets.size(), 0);
  for (int n : window_nets_) {
    if (depth[n] < 0 || matched(n)) continue;
    const Net& entry = netlist.nets[n];
    if (entry.drivers.empty() || entry.drivers[0].instance < 0) continue;
    bool inputs_matched = true;
    for (const auto& connection : netlist.instances[entry.drivers[0].instance].connections)
      if (connection.direction == PinDirection::kInput && connection.net >= 0 && !matched(connection.net))
        inputs_matched = false;
    root[n] = inputs_matched;
  }
  // Order: roots, then two lists taken in turn, both by reach. Nets of
  // changed function go shallowest first, since the point where the change
  // converges fixes every failing point it reaches with one patch. The others
  // go deepest first. With one list alone a wide block fills the limit with
  // deep nets of full reach and never reaches the shared net.
  std::vector<std::pair<std::pair<int, int>, int>> roots, converging, deepest;  // (-coverage, depth key), net
  for (int n : window_nets_) {
    if (depth[n] < 0) continue;
    int coverage = 0;
    for (uint64_t word : reach[net_slot_[n]]) coverage += popcount(word);
    if (root[n]) roots.push_back({{-coverage, -depth[n]}, n});
    else if (!matched(n)) converging.push_back({{-coverage, depth[n]}, n});
    else deepest.push_back({{-coverage, -depth[n]}, n});
  }
  std::sort(roots.begin(), roots.end());
  std::sort(converging.begin(), converging.end());
  std::sort(deepest.begin(), deepest.end());
  std::vector<std::pair<std::pair<int, int>, int>> order = roots;
  for (size_t i = 0; i < std::max(converging.size(), deepest.size()); ++i) {
    if (i < converging.size()) order.push_back(converging[i]);
    if (i < deepest.size()) order.push_back(deepest[i]);
  }
  if (tracing()) {
    std::cerr << "  order: " << roots.size() << " roots, " << converging.size() << " changed, " << deepest.size()
              << " unchanged" << std::endl;
    for (size_t i = 0; i < order.size(); ++i)
      if (traced(netlist.nets[order[i].second].name))
        std::cerr << "  order " << i << ": " << netlist.nets[order[i].second].name << " reach " << -order[i].first.first
                  << (root[order[i].second] ? " root" : matched(order[i].second) ? " unchanged" : " changed") << std::endl;
  }
  if (static_cast<int>(order.size()) > options_.max_candidates) order.resize(options_.max_candidates);
  reach.clear();

  // A net with sinks that break an equal output gets a second candidate
  // without them. A buffer that repair put on such a net often carries both
  // changed and equal logic.
  for (const auto& entry : order) {
    int n = entry.second;
    if (committed_nets_.count(n)) continue;
    Fix fix;
    if (make_candidate(n, depth[n], -entry.first.first, root[n], false, fix)) candidates_.push_back(fix);
    bool mixed = false, clean = false;
    for (const auto& load : netlist.nets[n].loads)
      if (load.instance >= 0 && in_window_[load.instance] == 1) (breaks(load) ? mixed : clean) = true;
    if (mixed && clean && make_candidate(n, depth[n], -entry.first.first, root[n], true, fix)) candidates_.push_back(fix);
  }

  // Copies share a constant
  // A copy read off fewer than half the deciding patterns of another copy's
  // constant takes that constant. Its own few patterns may want the other
  // value only because a companion tie is still missing, and then fit some
  // unrelated net.
  std::map<uint64_t, int> best_copy;  // simulation key -> candidate with the most deciding patterns
  auto copy_key = [&](const Fix& fix, bool& flipped) {
    Lit lit = current_.net_literal[fix.net];
    uint64_t key = diff_.simulation->key(node_of(lit), flipped);
    flipped = flipped != complemented(lit);
    return key;
  };
  for (size_t c = 0; c < candidates_.size(); ++c) {
    bool flipped = false;
    uint64_t key = copy_key(candidates_[c], flipped);
    auto found = best_copy.find(key);
    if (found == best_copy.end() || candidates_[c].care > candidates_[found->second].care) best_copy[key] = static_cast<int>(c);
  }
  for (auto& fix : candidates_) {
    bool flipped = false;
    uint64_t key = copy_key(fix, flipped);
    const Fix& best = candidates_[best_copy[key]];
    if (best.net == fix.net || (best.function != kFalse && best.function != kTrue) || 2 * fix.care >= best.care) continue;
    bool best_flipped = false;
    copy_key(best, best_flipped);
    Lit constant = negate_if(best.function, flipped != best_flipped);
    if (fix.function == constant) continue;
    if (traced(netlist.nets[fix.net].name))
      std::cerr << "  candidate " << netlist.nets[fix.net].name << " takes constant " << (constant == kTrue) << " of "
                << netlist.nets[best.net].name << std::endl;
    fix.function = constant;
    fix.move_net = -1;
    fix.move_inverted = false;
    fix.cost = static_cast<double>(fix.pins.size()) - 0.25;
  }
}

// A shared sink breaks an equal output when driving it at 0 or at 1 alone
// changes that output on some pattern. Sinks that only reach equal outputs
// through logic that masks them are left with the others.
bool Rectifier::breaks(const Terminal& sink) {
  if (!shared_[sink.instance]) return false;
  auto found = breaks_.find({sink.instance, sink.index});
  if (found != breaks_.end()) return found->second;
  static const std::vector<uint64_t> zeros(4096, 0), ones(4096, ~0ull);
  bool result = false;
  for (const auto* words : {&zeros, &ones}) {
    std::vector<int> touched;
    evaluate({{{sink.instance, sink.index}, words->data()}}, touched);
    for (int slot : touched)
      if (protected_slot_[slot] && value_[slot] != reference_[slot]) result = true;
    for (int slot : touched) value_[slot] = base_[slot];
    if (result) break;
  }
  breaks_[{sink.instance, sink.index}] = result;
  return result;
}

// One candidate: the function that the net's window loads need, from the
// patterns where driving them at 0 or at 1 decides the points they reach.
bool Rectifier::make_candidate(int net_index, int depth, int reach, bool root, bool unshared, Fix& fix) {
  const Netlist& netlist = current_.netlist;
  size_t n = static_cast<size_t>(net_index);
  const Net& net = netlist.nets[n];
  if (net.constant >= 0 || current_.clock_net[n] || dont_touch_net(net_index)) return false;
  std::vector<uint64_t> zeros(words_, 0), ones(words_, ~0ull);
  std::map<int, std::vector<uint64_t>> v0, v1;
  const std::vector<uint32_t>& revised_nodes = revised_nodes_;

  fix = Fix();
  fix.net = net_index;
  fix.depth = depth;
  fix.reach = reach;
  fix.root = root;
  fix.unshared = unshared;
  size_t loads = 0;
  for (const auto& load : net.loads) {
    ++loads;
    bool take = load.instance >= 0 && in_window_[load.instance] == 1 && !(unshared && breaks(load));
    if (!take)
      for (size_t p = 0; p < data_points_.size(); ++p) {
        const PseudoOutput& output = current_.outputs[diff_.failing[data_points_[p]].current_output];
        if (output.net == static_cast<int>(n) &&
            ((load.instance < 0 && output.port == load.index) ||
             (load.instance >= 0 && load.instance == output.instance &&
              netlist.connection(load).pin == output.pin)))
          take = true;
      }
    if (take && !dont_touch_pin(load)) fix.pins.push_back(load);
  }
  if (fix.pins.empty()) return false;

  // Values of the failing points that change, with the sinks at 0 and at 1
  std::vector<uint64_t> kept(words_);
  auto run = [&](const std::vector<uint64_t>& words, std::map<int, std::vector<uint64_t>>& out) {
    std::map<std::pair<int, int>, const uint64_t*> overrides;
    bool direct = false;
    for (const auto& pin : fix.pins) {
      if (pin.instance >= 0 && in_window_[pin.instance]) overrides[{pin.instance, pin.index}] = words.data();
      else direct = true;
    }
    std::vector<int> touched;
    evaluate(overrides, touched);
    out.clear();
    for (int slot : touched)
      for (int p : points_of_slot_[slot])
        if (!forced_.count(p)) out[p] = value_[slot];
    if (direct)
      for (int p : points_of_slot_[net_slot_[n]])
        if (!forced_.count(p)) out[p] = words;
    // Patterns where every protected output keeps its value
    std::fill(kept.begin(), kept.end(), ~0ull);
    for (int slot : touched) {
      if (!protected_slot_[slot]) continue;
      const auto& value = value_[slot];
      const auto& base = reference_[slot];
      for (int w = 0; w < words_; ++w) kept[w] &= ~(value[w] ^ base[w]);
    }
    for (int slot : touched) value_[slot] = base_[slot];
  };
  ++evaluations_;
  run(zeros, v0);
  std::vector<uint64_t> kept0 = kept;
  run(ones, v1);
  std::vector<uint64_t> kept1 = kept;

  std::set<int> moved;
  for (const auto& entry : v0) moved.insert(entry.first);
  for (const auto& entry : v1) moved.insert(entry.first);
  std::vector<uint64_t> care(words_, 0), need(words_, 0);
  std::vector<uint64_t> ok0 = kept0, ok1 = kept1, affected(words_);
  for (int w = 0; w < words_; ++w) affected[w] = ~(kept0[w] & kept1[w]);
  for (int p : moved) {
    const uint64_t* base = base_[net_slot_[point_net_[p]]].data();
    auto a = v0.find(p), b = v1.find(p);
    const uint64_t* low = a == v0.end() ? base : a->second.data();
    const uint64_t* high = b == v1.end() ? base : b->second.data();
    const uint64_t* target = target_[p].data();
    for (int w = 0; w < words_; ++w) {
      uint64_t x = low[w], y = high[w];
      if (x == y) continue;
      affected[w] |= x ^ y;
      ok0[w] &= ~(x ^ target[w]);
      ok1[w] &= ~(y ^ target[w]);
    }
  }
  std::vector<int> care_words;  // words with a deciding pattern
  for (int w = 0; w < words_; ++w) {
    care[w] = (ok0[w] ^ ok1[w]) & affected[w];
    need[w] = ok1[w] & ~ok0[w] & affected[w];
    if (care[w]) care_words.push_back(w);
  }
  if (care_words.empty()) {
    if (traced(netlist.nets[n].name))
      std::cerr << "  candidate " << netlist.nets[n].name << ": " << fix.pins.size() << " pins, " << moved.size()
                << " points, no care" << std::endl;
    return false;
  }

  auto matches = [&](Lit lit) {
    for (int w : care_words)
      if ((diff_.simulation->word(lit, w) ^ need[w]) & care[w]) return false;
    return true;
  };
  if (traced(netlist.nets[n].name)) {
    long ones = 0, bits = 0;
    for (int w : care_words) {
      ones += popcount(need[w] & care[w]);
      bits += popcount(care[w]);
    }
    bool minority_one = 2 * ones < bits;
    std::cerr << "    " << netlist.nets[n].name << ": need 1 on " << ones << " of " << bits << " care patterns" << std::endl;
    // Affected patterns by slot: sampled, neighbours, kept from before sampling, others
    long table[4][4] = {};
    int sampled_end = sample_count_, neighbour_end = 2 * sample_count_;
    for (int w = 0; w < words_; ++w)
      for (int b = 0; b < 64; ++b) {
        uint64_t bit = uint64_t(1) << b;
        if (!(affected[w] & bit)) continue;
        int slot = w * 64 + b;
        int region = slot < sampled_end ? 1 : slot < neighbour_end ? 2 : slot < diff_.kept_patterns() ? 0 : 3;
        int kind = (ok0[w] & bit ? 2 : 0) + (ok1[w] & bit ? 1 : 0);
        ++table[region][kind];
      }
    const char* regions[] = {"earlier", "sampled", "neighbours", "others"};
    for (int r = 0; r < 4; ++r)
      std::cerr << "      " << regions[r] << ": neither " << table[r][0] << ", only 1 " << table[r][1] << ", only 0 "
                << table[r][2] << ", both " << table[r][3] << std::endl;
    int shown = 0;
    for (int w : care_words)
      for (int b = 0; b < 64 && shown < 3; ++b) {
        uint64_t bit = uint64_t(1) << b;
        if (!(care[w] & bit) || bool(need[w] & bit) != minority_one) continue;
        ++shown;
        std::cerr << "    need " << minority_one << " at pattern " << w * 64 + b << ", kept0 " << bool(kept0[w] & bit)
                  << " kept1 " << bool(kept1[w] & bit) << ":";
        int listed = 0;
        for (int p : moved) {
          const uint64_t* base = base_[net_slot_[point_net_[p]]].data();
          auto a = v0.find(p), c = v1.find(p);
          const uint64_t* low = a == v0.end() ? base : a->second.data();
          const uint64_t* high = c == v1.end() ? base : c->second.data();
          if (!((low[w] ^ high[w]) & bit) || listed++ >= 4) continue;
          std::cerr << " " << diff_.failing[data_points_[p]].name << " " << bool(low[w] & bit) << bool(high[w] & bit)
                    << "/" << bool(target_[p][w] & bit);
        }
        std::cerr << std::endl;
      }
  }

  // Existing current nets first: a pin move adds no cell.
  ++stamp_;
  auto in_fanout = [&](int net) { return fanout_stamp_[net] == stamp_; };
  {
    std::vector<int> stack;
    for (const auto& pin : fix.pins)
      if (pin.instance >= 0 && current_.is_combinational(pin.instance))
        for (const auto& connection : netlist.instances[pin.instance].connections)
          if (connection.direction == PinDirection::kOutput && connection.net >= 0) stack.push_back(connection.net);
    while (!stack.empty()) {
      int net_index = stack.back();
      stack.pop_back();
      if (fanout_stamp_[net_index] == stamp_) continue;
      fanout_stamp_[net_index] = stamp_;
      for (int load : current_.fanout_cells()[net_index])
        for (const auto& connection : netlist.instances[load].connections)
          if (connection.direction == PinDirection::kOutput && connection.net >= 0) stack.push_back(connection.net);
    }
  }
  // Re-driving every load of a net driven by a gate changes only the driver,
  // so the loads are not counted.
  bool gate_driven = !net.drivers.empty() && net.drivers[0].instance >= 0 &&
                     current_.is_combinational(net.drivers[0].instance) && !net.inouts.size();
  bool all_loads = loads == fix.pins.size() && gate_driven;
  double rewires = all_loads ? 0 : static_cast<double>(fix.pins.size());
  double best = 1e18;
  for (int m : window_nets_) {
    if (m == static_cast<int>(n) || in_fanout(m) || current_.clock_net[m]) continue;
    Lit lit = current_.net_literal[m];
    bool plain = matches(lit), inverted = !plain && matches(negate(lit));
    if (!plain && !inverted) continue;
    double cost = static_cast<double>(fix.pins.size()) + (inverted ? 1 : 0);
    if (cost < best) {
      best = cost;
      fix.move_net = m;
      fix.move_inverted = inverted;
      fix.function = negate_if(lit, inverted);
    }
  }
  // A constant takes a tie cell's net: no logic, but every sink is rewired.
  long care_bits = 0;
  for (int w = 0; w < words_; ++w) care_bits += popcount(care[w]);
  for (Lit constant : {kFalse, kTrue}) {
    if (!matches(constant)) continue;
    // Ahead of a move with the same rewiring: on few deciding patterns some
    // unrelated net often matches too, while a constant is the likelier fix.
    double cost = static_cast<double>(fix.pins.size()) - 0.25;
    if (cost < best) {
      best = cost;
      fix.move_net = -1;
      fix.function = constant;
    }
  }
  for (uint32_t node : revised_nodes) {
    Lit lit = make_lit(node);
    bool plain = matches(lit), inverted = !plain && matches(negate(lit));
    if (!plain && !inverted) continue;
    double cost = rewires + std::max(1, new_cells(node)) + 0.01 * diff_.aig.level(node);
    if (cost < best) {
      best = cost;
      fix.move_net = -1;
      fix.function = negate_if(lit, inverted);
    }
  }

  // Resubstitution: the old value of the net gated by one existing signal,
  // as most late fixes add a condition to an existing one.
  // A small care set fits almost any signal, so resubstitution needs a
  // few dozen patterns that decide.
  if (best > rewires + 1.5 && care_bits >= 48) {
    const std::vector<uint64_t>& old = base_[net_slot_[n]];
    Lit old_lit = current_.net_literal[n];
    struct Best {
      Lit signal = kNoLit;
      int op = 0;  // 0 and, 1 or, 2 xor
    } found;
    auto try_signal = [&](Lit signal, const uint64_t* words, double extra) {
      for (int invert = 0; invert < 2; ++invert) {
        uint64_t mask = invert ? ~0ull : 0;
        for (int op = 0; op < 3; ++op) {
          if (op == 2 && invert) continue;
          bool ok = true;
          for (size_t i = 0; i < care_words.size() && ok; ++i) {
            int w = care_words[i];
            uint64_t other = words[w] ^ mask;
            uint64_t value = op == 0 ? (old[w] & other) : op == 1 ? (old[w] | other) : (old[w] ^ other);
            if ((value ^ need[w]) & care[w]) ok = false;
          }
          if (!ok) continue;
          double cost = rewires + 1 + extra;
          if (cost < best) {
            best = cost;
            found.signal = negate_if(signal, invert);
            found.op = op;
          }
        }
      }
    };
    // A register or port output goes in only from the net's own fan-in. Any
    // other one fits a few deciding patterns by chance, and reading it brings
    // a path from an unrelated register, often under another exception.
    ++support_stamp_;
    std::set<uint32_t> fan_in_inputs;  // register, latch, macro and port outputs in the fan-in
    {
      std::vector<int> stack{static_cast<int>(n)};
      while (!stack.empty()) {
        int net_index = stack.back();
        stack.pop_back();
        if (support_[net_index] == support_stamp_) continue;
        support_[net_index] = support_stamp_;
        Lit lit = current_.net_literal[net_index];
        if (lit != kNoLit && diff_.aig.is_input(node_of(lit))) fan_in_inputs.insert(node_of(lit));
        const Net& entry = netlist.nets[net_index];
        if (entry.drivers.empty() || entry.drivers[0].instance < 0) continue;
        int driver = entry.drivers[0].instance;
        if (!current_.is_combinational(driver)) continue;
        for (const auto& connection : netlist.instances[driver].connections)
          if (connection.direction == PinDirection::kInput && connection.net >= 0) stack.push_back(connection.net);
      }
    }
    for (int m : window_nets_) {
      if (m == static_cast<int>(n) || in_fanout(m) || current_.clock_net[m]) continue;
      // Behind buffers and inverters to the net that drives them
      int source = m;
      for (int hops = 0; hops < 16; ++hops) {
        const Net& entry = netlist.nets[source];
        if (entry.drivers.empty() || entry.drivers[0].instance < 0) break;
        int driver = entry.drivers[0].instance;
        if (!current_.is_combinational(driver)) break;
        int input = -1, inputs = 0;
        for (const auto& connection : netlist.instances[driver].connections)
          if (connection.direction == PinDirection::kInput && connection.net >= 0) {
            input = connection.net;
            ++inputs;
          }
        if (inputs != 1) break;
        source = input;
      }
      const Net& signal = netlist.nets[source];
      bool launched = signal.drivers.empty() || signal.drivers[0].instance < 0 ||
                      !current_.is_combinational(signal.drivers[0].instance);
      if (launched && support_[source] != support_stamp_) continue;
      try_signal(current_.net_literal[m], base_[net_slot_[m]].data(), 0);
    }
    // Revised nodes: cheap test first, cone cost only for those that fit
    double before = best;
    std::vector<uint32_t> fitting;
    for (uint32_t node : revised_nodes) {
      // The output of a paired register is a revised node too, under the same rule
      if (diff_.aig.is_input(node) && !fan_in_inputs.count(node)) continue;
      Lit saved = found.signal;
      double saved_best = best;
      best = 1e18;
      try_signal(make_lit(node), diff_.simulation->values(node), 0);
      if (found.signal != saved) fitting.push_back(node);
      found.signal = saved;
      best = saved_best;
    }
    best = before;
    for (uint32_t node : fitting)
      try_signal(make_lit(node), diff_.simulation->values(node), new_cells(node) + 0.01 * diff_.aig.level(node));
    if (found.signal != kNoLit) {
      fix.move_net = -1;
      fix.function = found.op == 0   ? diff_.aig.add_and(old_lit, found.signal)
                     : found.op == 1 ? diff_.aig.add_or(old_lit, found.signal)
                                     : diff_.aig.add_xor(old_lit, found.signal);
      diff_.simulation->update();
    }
  }
  if (traced(netlist.nets[n].name)) {
    long kept = 0;
    for (int w = 0; w < words_ && w * 64 < diff_.kept_patterns(); ++w) kept += popcount(care[w]);
    std::cerr << "  candidate " << netlist.nets[n].name << (unshared ? " unshared" : "") << ": " << fix.pins.size()
              << " pins, " << moved.size() << " points, care " << care_bits << " (" << kept << " kept), ";
    if (fix.function == kNoLit) std::cerr << "no fit";
    else if (fix.function == kFalse || fix.function == kTrue) std::cerr << "constant " << (fix.function == kTrue);
    else if (fix.move_net >= 0) std::cerr << "move onto " << netlist.nets[fix.move_net].name << (fix.move_inverted ? " inverted" : "");
    else {
      std::cerr << "node " << node_of(fix.function) << " level " << diff_.aig.level(node_of(fix.function));
      for (const auto& copy : diff_.simulated_copies(fix.function)) {
        std::cerr << " (" << (copy.inverted ? "!" : "") << netlist.nets[copy.net].name << ")";
        break;
      }
    }
    std::cerr << ", cost " << best << std::endl;
  }
  if (fix.function == kNoLit) return false;
  fix.cost = best;
  fix.care = care_bits;
  return true;
}

// Cells a revised node needs above the nets that already carry its inputs.
int Rectifier::new_cells(uint32_t root) {
  auto found = cone_cost_.find(root);
  if (found != cone_cost_.end()) return found->second;
  std::set<uint32_t> seen;
  std::vector<uint32_t> stack{root};
  int count = 0;
  while (!stack.empty() && count < 64) {
    uint32_t node = stack.back();
    stack.pop_back();
    if (node == 0 || !seen.insert(node).second) continue;
    if (!diff_.simulated_copies(make_lit(node)).empty()) continue;
    if (!diff_.aig.is_and(node)) continue;
    ++count;
    stack.push_back(node_of(diff_.aig.fanin0(node)));
    stack.push_back(node_of(diff_.aig.fanin1(node)));
  }
  // An AND node maps to about half a cell on average.
  int cells = (count + 1) / 2;
  cone_cost_[root] = cells;
  return cells;
}

Rectifier::Fix Rectifier::pin_fix(const Terminal& pin, int net, Lit function) const {
  Fix fix;
  fix.net = net;
  fix.pins.push_back(pin);
  fix.function = function;
  return fix;
}

// CORRESPONDENCE
// Walks the revised gate under a pin and the current gate on it together,
// where one is the other with permuted or complemented inputs, and fixes
// only the inputs that differ. A comparator moved to other bits becomes a few
// pin moves this way, even when the revised one is built of the dual gates.
double Rectifier::correspond(const Terminal& pin, int current_net, int revised_net, bool invert, int depth,
                             std::vector<Fix>& out) {
  const Netlist& netlist = current_.netlist;
  const Netlist& revised = diff_.revised.netlist;
  Lit target = negate_if(diff_.revised.net_literal[revised_net], invert);
  if (current_net >= 0 && diff_.simulation->equal(current_.net_literal[current_net], target)) return 0;

  // An input pin that may not be rewired makes the walk fix the pin below
  // its gate instead.
  if (depth > 0 && dont_touch_pin(pin)) return std::numeric_limits<double>::infinity();

  // Existing net of that function
  for (const auto& copy : diff_.simulated_copies(target)) {
    if (copy.net == current_net || current_.clock_net[copy.net]) continue;
    Fix fix = pin_fix(pin, current_net, negate_if(current_.net_literal[copy.net], copy.inverted));
    fix.move_net = copy.net;
    fix.move_inverted = copy.inverted;
    fix.cost = copy.inverted ? 2 : 1;
    out.push_back(fix);
    return fix.cost;
  }
  double fresh = 1 + std::max(1, new_cells(node_of(target)));

  auto driver_of = [](const Netlist& side, int net) -> int {
    if (net < 0 || side.nets[net].drivers.empty()) return -1;
    return side.nets[net].drivers[0].instance;
  };
  int current_gate = driver_of(netlist, current_net);
  int revised_gate = driver_of(revised, revised_net);
  bool private_net = current_net >= 0;
  if (private_net)
    for (const auto& load : netlist.nets[current_net].loads)
      if ((load.instance < 0 || in_window_[load.instance] != 1) && !(load == pin)) private_net = false;
  bool walk = depth < 12 && private_net && current_gate >= 0 && revised_gate >= 0 &&
              current_.is_combinational(current_gate) && !current_.clock_cell[current_gate] &&
              diff_.revised.is_combinational(revised_gate);
  if (walk) {
    const Instance& mine = netlist.instances[current_gate];
    const Instance& theirs = revised.instances[revised_gate];
    auto output_of = [](const Instance& instance) -> const BoolExpr* {
      if (instance.assign || !instance.cell) return nullptr;
      for (const auto& connection : instance.connections)
        if (connection.direction == PinDirection::kOutput) {
          const BoolExpr& function = instance.cell->pins[connection.library_pin].function;
          if (function.empty() || function.variables().size() > 4) return nullptr;
          return &function;
        }
      return nullptr;
    };
    const BoolExpr* mine_function = output_of(mine);
    const BoolExpr* their_function = output_of(theirs);
    if (mine_function && their_function && mine_function->variables().size() == their_function->variables().size()) {
      std::vector<std::string> mine_pins = mine_function->variables(), their_pins = their_function->variables();
      size_t count = mine_pins.size();
      uint64_t mine_table = mine_function->truth_table(mine_pins);
      uint64_t their_table = their_function->truth_table(their_pins);
      // Current input i carries revised input order[i], complemented where
      // bit i of mask is set.
      std::vector<int> order(count);
      for (size_t i = 0; i < count; ++i) order[i] = static_cast<int>(i);
      std::vector<int> best_order;
      int best_mask = -1, best_equal = -1;
      do {
        for (int mask = 0; mask < (1 << count); ++mask) {
          bool valid = true;
          for (int r = 0; r < (1 << count) && valid; ++r) {
            int x = 0;
            for (size_t i = 0; i < count; ++i)
              if ((((r >> order[i]) & 1) ^ ((mask >> i) & 1)) != 0) x |= 1 << i;
            bool current_value = (mine_table >> x) & 1;
            bool revised_value = ((their_table >> r) & 1) != invert;
            if (current_value != revised_value) valid = false;
          }
          if (!valid) continue;
          int equal = 0;
          for (size_t i = 0; i < count; ++i) {
            int a = mine.net(mine_pins[i]), b = theirs.net(their_pins[order[i]]);
            if (a >= 0 && b >= 0 &&
                diff_.simulation->equal(current_.net_literal[a],
                                        negate_if(diff_.revised.net_literal[b], (mask >> i) & 1)))
              ++equal;
          }
          if (equal > best_equal) {
            best_equal = equal;
            best_mask = mask;
            best_order = order;
          }
        }
      } while (std::next_permutation(order.begin(), order.end()));
      if (best_mask >= 0) {
        std::vector<Fix> inner;
        double cost = 0;
        for (size_t i = 0; i < count && cost < fresh; ++i) {
          int c = mine.find(mine_pins[i]);
          int b = theirs.net(their_pins[best_order[i]]);
          if (c < 0 || b < 0) {
            cost = fresh;
            break;
          }
          cost += correspond(Terminal{current_gate, c}, mine.connections[c].net, b, (best_mask >> i) & 1, depth + 1, inner);
        }
        if (cost < fresh) {
          out.insert(out.end(), inner.begin(), inner.end());
          return cost;
        }
      }
    }
  }
  Fix fix = pin_fix(pin, current_net, target);
  fix.cost = fresh;
  out.push_back(fix);
  return fresh;
}

std::vector<Rectifier::Fix> Rectifier::correspondence() {
  std::vector<Fix> fixes;
  for (int index : data_points_) {
    const FailingPoint& point = diff_.failing[index];
    const PseudoOutput& output = current_.outputs[point.current_output];
    const PseudoOutput& target = diff_.revised.outputs[point.revised_output];
    if (target.net < 0) return {};
    Terminal pin = output.port >= 0 ? Terminal{Terminal::kPort, output.port}
                                    : Terminal{output.instance, current_.netlist.instances[output.instance].find(output.pin)};
    correspond(pin, output.net, target.net, false, 0, fixes);
  }
  // One fix a pin
  std::vector<Fix> unique;
  std::set<std::pair<int, int>> seen;
  for (const auto& fix : fixes)
    if (seen.insert({fix.pins[0].instance, fix.pins[0].index}).second) unique.push_back(fix);
  return unique;
}

// SELECTION
// Greedy: the candidate that removes the most wrong bits per cell is
// committed, the candidates are found again on top of it, and so on.
std::vector<Rectifier::Fix> Rectifier::select(bool resume) {
  const Netlist& netlist = current_.netlist;
  auto function_words = [&](const Fix& fix) {
    std::vector<uint64_t> value(words_);
    for (int w = 0; w < words_; ++w) value[w] = diff_.simulation->word(fix.function, w);
    return value;
  };
  auto is_point_pin = [&](int p, const Terminal& pin) {
    const PseudoOutput& output = current_.outputs[diff_.failing[data_points_[p]].current_output];
    return (pin.instance < 0 && output.port == pin.index) ||
           (pin.instance >= 0 && pin.instance == output.instance && netlist.connection(pin).pin == output.pin);
  };
  // Wrong bits at the failing points and changed bits at the protected ones
  using Trial = std::vector<std::pair<const Fix*, const std::vector<uint64_t>*>>;
  auto score = [&](const Trial& trials) {
    std::map<std::pair<int, int>, const uint64_t*> overrides;
    std::map<int, const uint64_t*> direct;  // point -> value
    for (const auto& [trial, words] : trials)
      for (const auto& pin : trial->pins) {
        if (pin.instance >= 0 && in_window_[pin.instance]) {
          overrides[{pin.instance, pin.index}] = words->data();
          continue;
        }
        for (size_t p = 0; p < data_points_.size(); ++p)
          if (point_net_[p] == trial->net && is_point_pin(static_cast<int>(p), pin)) direct[static_cast<int>(p)] = words->data();
      }
    std::vector<int> touched;
    evaluate(overrides, touched);
    long count = 0;
    for (size_t p = 0; p < data_points_.size(); ++p) {
      int net = point_net_[p];
      if (net < 0) continue;
      const uint64_t* value = value_[net_slot_[net]].data();
      auto forced = forced_.find(static_cast<int>(p));
      if (forced != forced_.end()) value = forced->second.data();
      auto found = direct.find(static_cast<int>(p));
      if (found != direct.end()) value = found->second;
      for (int w = 0; w < words_; ++w) count += popcount(value[w] ^ target_[p][w]);
    }
    for (int net : protected_) {
      const auto& value = value_[net_slot_[net]];
      const auto& base = reference_[net_slot_[net]];
      for (int w = 0; w < words_; ++w) count += popcount(value[w] ^ base[w]);
    }
    for (int slot : touched) value_[slot] = base_[slot];
    return count;
  };

  // Resumed on top of the fixes already committed, without the proposals of
  // the first step.
  std::vector<Fix> chosen;
  if (!resume) {
    committed_nets_.clear();
    widest_ = Fix();
    covering_.clear();
  }
  // Copies of a net behind buffers and inverters, driven with the same
  // function at their sinks that break no equal output
  auto copy_fixes = [&](const Fix& best) {
    std::vector<Fix> extras;
    for (const Copy& copy : diff_.simulated_copies(current_.net_literal[best.net])) {
      if (copy.net == best.net || committed_nets_.count(copy.net) || current_.clock_net[copy.net] ||
          dont_touch_net(copy.net))
        continue;
      Fix extra;
      extra.net = copy.net;
      extra.depth = best.depth;
      extra.reach = best.reach;
      extra.unshared = true;
      for (const auto& load : netlist.nets[copy.net].loads)
        if (load.instance >= 0 && in_window_[load.instance] == 1 && !breaks(load) && !dont_touch_pin(load))
          extra.pins.push_back(load);
      if (extra.pins.empty()) continue;
      extra.function = negate_if(best.function, copy.inverted);
      bool constant = extra.function == kFalse || extra.function == kTrue;
      extra.cost = static_cast<double>(extra.pins.size()) - (constant ? 0.25 : 0);
      extras.push_back(extra);
    }
    return extras;
  };

  long error = score({});
  std::vector<std::vector<int>> settled;
  for (int step = resume ? 1 : 0; step < options_.max_steps && error > 0; ++step) {
    if (step > 0 && evaluations_ >= options_.candidate_budget) break;
    if (step > 0) find_candidates();
    std::vector<std::pair<double, int>> ranking;
    long lowest = error;
    for (size_t c = 0; c < candidates_.size(); ++c) {
      std::vector<uint64_t> words = function_words(candidates_[c]);
      long after = score({{&candidates_[c], &words}});
      if (step == 0) {
        settled.emplace_back();
        if (!settles(candidates_[c], words, settled.back())) settled.back().clear();
      }
      // The fix that leaves the fewest wrong bits on its own, for a proposal
      // of its own: the greedy can miss one wide fix behind many cheap ones.
      // Among equals a root goes first, then more reach, then depth.
      auto rank = [](const Fix& fix) { return std::make_tuple(!fix.root, -fix.reach, -fix.depth); };
      bool ahead = widest_.function != kNoLit && after == lowest && rank(candidates_[c]) < rank(widest_);
      if (step == 0 && (after < lowest || ahead)) {
        lowest = after;
        widest_ = candidates_[c];
      }
      double ratio = after < error ? double(error - after) / (candidates_[c].cost + 1) : 0;

      // A tie-off is judged with its copies, since they are committed with it
      // and one tie of a field bit rarely helps before the others.
      const Fix& candidate = candidates_[c];
      if (candidate.function == kFalse || candidate.function == kTrue) {
        std::vector<Fix> extras = copy_fixes(candidate);
        std::vector<std::vector<uint64_t>> extra_words;
        extra_words.reserve(extras.size());
        Trial group{{&candidate, &words}};
        long group_after = after;
        double group_cost = candidate.cost;
        for (const auto& extra : extras) {
          extra_words.push_back(function_words(extra));
          group.push_back({&extra, &extra_words.back()});
          long closer = score(group);
          if (closer < group_after) {
            group_after = closer;
            group_cost += extra.cost;
          } else {
            group.pop_back();
          }
        }
        if (group_after < error) ratio = std::max(ratio, double(error - group_after) / (group_cost + 1));
      }
      if (ratio <= 0) continue;
      ranking.push_back({-ratio - 1e-6 * candidates_[c].depth, static_cast<int>(c)});
    }
    if (step == 0) cover(settled);
    std::vector<int> picks;
    long after = error;
    if (!ranking.empty()) {
      std::sort(ranking.begin(), ranking.end());
      picks.push_back(ranking.front().second);
      std::vector<uint64_t> words = function_words(candidates_[picks[0]]);
      after = score({{&candidates_[picks[0]], &words}});
    } else {
      // No single fix helps: two that are only right together, among those
      // deciding the most patterns.
      std::vector<std::pair<long, int>> widest;
      for (size_t c = 0; c < candidates_.size(); ++c) widest.push_back({-candidates_[c].care, static_cast<int>(c)});
      std::sort(widest.begin(), widest.end());
      if (widest.size() > 24) widest.resize(24);
      std::vector<std::vector<uint64_t>> words;
      for (const auto& entry : widest) words.push_back(function_words(candidates_[entry.second]));
      double best_ratio = 0;
      for (size_t i = 0; i < widest.size(); ++i)
        for (size_t j = i + 1; j < widest.size(); ++j) {
          const Fix& a = candidates_[widest[i].second];
          const Fix& b = candidates_[widest[j].second];
          if (a.net == b.net) continue;
          long joint = score({{&a, &words[i]}, {&b, &words[j]}});
          double ratio = double(error - joint) / (a.cost + b.cost + 1);
          if (joint < error && ratio > best_ratio) {
            best_ratio = ratio;
            picks = {widest[i].second, widest[j].second};
            after = joint;
          }
        }
    }
    if (picks.empty()) {
      if (tracing()) std::cerr << "  greedy: error " << error << ", no candidate helps" << std::endl;
      break;
    }
    for (int pick : picks) {
      const Fix& best = candidates_[pick];
      std::vector<uint64_t> words = function_words(best);
      if (tracing())
        std::cerr << "  greedy: error " << error << " -> " << after << " with " << netlist.nets[best.net].name << " ("
                  << best.pins.size() << " pins, cost " << best.cost << ")" << std::endl;

      // Commit: its values become the base for the next step.
      for (const auto& pin : best.pins) {
        if (pin.instance >= 0 && in_window_[pin.instance]) {
          committed_[{pin.instance, pin.index}] = words;
          continue;
        }
        for (size_t p = 0; p < data_points_.size(); ++p)
          if (point_net_[p] == best.net && is_point_pin(static_cast<int>(p), pin)) forced_[static_cast<int>(p)] = words;
      }
      committed_nets_.insert(best.net);
      chosen.push_back(best);
    }
    std::vector<int> touched;
    evaluate({}, touched);
    for (int slot : touched) base_[slot] = value_[slot];
    error = after;

    // Copies of a fixed net behind buffers and inverters usually need the
    // same change at their own sinks. Each is driven too where that leaves
    // fewer wrong bits, so that one tie-off reaches every copy of a signal.
    if (picks.size() == 1 && error > 0) {
      Fix best = candidates_[picks[0]];
      for (const Fix& extra : copy_fixes(best)) {
        if (committed_nets_.count(extra.net)) continue;
        std::vector<uint64_t> words = function_words(extra);
        long closer = score({{&extra, &words}});
        if (closer >= error) continue;
        if (tracing())
          std::cerr << "  greedy: error " << error << " -> " << closer << " with copy " << netlist.nets[extra.net].name
                    << " (" << extra.pins.size() << " pins)" << std::endl;
        for (const auto& pin : extra.pins) committed_[{pin.instance, pin.index}] = words;
        committed_nets_.insert(extra.net);
        chosen.push_back(extra);
        touched.clear();
        evaluate({}, touched);
        for (int slot : touched) base_[slot] = value_[slot];
        error = closer;
      }
    }
  }
  return chosen;
}

// Points that a fix alone sets right on every pattern. It fails when the fix
// changes a protected output or leaves any point that it changes wrong.
bool Rectifier::settles(const Fix& fix, const std::vector<uint64_t>& words, std::vector<int>& points) {
  const Netlist& netlist = current_.netlist;
  std::map<std::pair<int, int>, const uint64_t*> overrides;
  std::set<int> direct;
  for (const auto& pin : fix.pins) {
    if (pin.instance >= 0 && in_window_[pin.instance]) {
      overrides[{pin.instance, pin.index}] = words.data();
      continue;
    }
    for (size_t p = 0; p < data_points_.size(); ++p) {
      const PseudoOutput& output = current_.outputs[diff_.failing[data_points_[p]].current_output];
      if (point_net_[p] == fix.net && ((pin.instance < 0 && output.port == pin.index) ||
                                       (pin.instance >= 0 && pin.instance == output.instance &&
                                        netlist.connection(pin).pin == output.pin)))
        direct.insert(static_cast<int>(p));
    }
  }
  std::vector<int> touched;
  evaluate(overrides, touched);
  bool exact = true;
  std::set<int> changed(direct.begin(), direct.end());
  for (int slot : touched) {
    if (protected_slot_[slot] && value_[slot] != reference_[slot]) exact = false;
    for (int p : points_of_slot_[slot]) changed.insert(p);
  }
  for (int p : changed) {
    if (forced_.count(p)) continue;
    const std::vector<uint64_t>& value = direct.count(p) ? words : value_[net_slot_[point_net_[p]]];
    if (value == target_[p]) points.push_back(p);
    else exact = false;
  }
  for (int slot : touched) value_[slot] = base_[slot];
  return exact && !points.empty();
}

// Covering set: candidates that settle every point they change, most points
// per cost first, none sharing a point with one taken before. A function that
// an earlier fix already builds costs only its rewiring.
void Rectifier::cover(const std::vector<std::vector<int>>& settled) {
  covering_.clear();
  std::vector<char> covered(data_points_.size(), 0);
  std::set<uint32_t> built;
  std::vector<char> taken(candidates_.size(), 0);
  for (;;) {
    int best = -1;
    double best_ratio = 0;
    for (size_t c = 0; c < settled.size() && c < candidates_.size(); ++c) {
      if (taken[c] || settled[c].empty()) continue;
      bool clash = false;
      for (int p : settled[c]) clash = clash || covered[p];
      if (clash) continue;
      const Fix& fix = candidates_[c];
      double cost = built.count(node_of(fix.function)) ? 1 : fix.cost;
      double ratio = double(settled[c].size()) / (cost + 1);
      if (ratio > best_ratio) {
        best_ratio = ratio;
        best = static_cast<int>(c);
      }
    }
    if (best < 0) break;
    taken[best] = 1;
    for (int p : settled[best]) covered[p] = 1;
    Fix taken_fix = candidates_[best];
    if (built.count(node_of(taken_fix.function))) taken_fix.cost = 1;
    if (taken_fix.move_net < 0) built.insert(node_of(taken_fix.function));
    covering_.push_back(taken_fix);
    if (tracing())
      std::cerr << "  cover: " << current_.netlist.nets[candidates_[best].net].name << " settles "
                << settled[best].size() << " points, cost " << candidates_[best].cost << std::endl;
  }
}

// Nets whose value a fix changes.
std::set<int> Rectifier::reached_nets(const Fix& fix) const {
  const Netlist& netlist = current_.netlist;
  std::vector<int> stack;
  std::set<int> seen;
  for (const auto& pin : fix.pins) {
    if (pin.instance >= 0 && current_.is_combinational(pin.instance)) {
      for (const auto& connection : netlist.instances[pin.instance].connections)
        if (connection.direction == PinDirection::kOutput && connection.net >= 0) stack.push_back(connection.net);
    } else if (fix.net >= 0) {
      stack.push_back(fix.net);
    }
  }
  while (!stack.empty()) {
    int net = stack.back();
    stack.pop_back();
    if (!seen.insert(net).second) continue;
    for (int load : current_.fanout_cells()[net])
      for (const auto& connection : netlist.instances[load].connections)
        if (connection.direction == PinDirection::kOutput && connection.net >= 0) stack.push_back(connection.net);
  }
  return seen;
}

// Nets in the fan-out of every rectification pin cannot be frontier nets.
void Rectifier::forbid(const std::vector<Fix>& fixes) {
  const Netlist& netlist = current_.netlist;
  std::vector<int> stack;
  // The net of a driven output port takes the new function itself. Any other
  // net keeps its old one, even with every load rectified, since those loads
  // move to a new net when the patch reads the old one.
  for (const auto& fix : fixes) {
    if (fix.net < 0) continue;
    for (const auto& pin : fix.pins)
      if (pin.instance < 0) forbidden_[fix.net] = 1;
  }
  for (const auto& fix : fixes)
    for (const auto& pin : fix.pins)
      if (pin.instance >= 0 && current_.is_combinational(pin.instance))
        for (const auto& connection : netlist.instances[pin.instance].connections)
          if (connection.direction == PinDirection::kOutput && connection.net >= 0) stack.push_back(connection.net);
  while (!stack.empty()) {
    int net = stack.back();
    stack.pop_back();
    if (forbidden_[net]) continue;
    forbidden_[net] = 1;
    for (int load : current_.fanout_cells()[net])
      for (const auto& connection : netlist.instances[load].connections)
        if (connection.direction == PinDirection::kOutput && connection.net >= 0) stack.push_back(connection.net);
  }
}

// Current net literals with some input pins driven by other literals.
std::vector<Lit> Rectifier::propagate(const std::map<std::pair<int, int>, Lit>& overrides, std::vector<char>& dirty) {
  const Netlist& netlist = current_.netlist;
  std::vector<Lit> literal = current_.net_literal;
  dirty.assign(netlist.nets.size(), 0);
  std::set<int> pinned;
  for (const auto& entry : overrides) pinned.insert(entry.first.first);
  for (int index : current_.order) {
    const Instance& instance = netlist.instances[index];
    bool changed = pinned.count(index) > 0;
    for (const auto& connection : instance.connections)
      if (connection.direction == PinDirection::kInput && connection.net >= 0 && dirty[connection.net]) changed = true;
    if (!changed) continue;
    for (size_t c = 0; c < instance.connections.size(); ++c) {
      const Connection& connection = instance.connections[c];
      if (connection.direction != PinDirection::kOutput || connection.net < 0) continue;
      Lit lit = current_.cell_output(diff_.aig, index, static_cast<int>(c), literal, &overrides);
      if (lit != literal[connection.net]) {
        literal[connection.net] = lit;
        dirty[connection.net] = 1;
      }
    }
  }
  return literal;
}

// One SAT call: with the fixes in place every pseudo-output is equal.
bool Rectifier::accept(std::vector<Fix>& fixes) {
  const Netlist& netlist = current_.netlist;
  forbidden_.assign(netlist.nets.size(), 0);
  forbid(fixes);
  // A move onto a net in the fan-out of another fix would read that net's
  // new value, while the fix needs its old one. Such a fix builds the old
  // function from nets outside the fan-out instead.
  for (auto& fix : fixes)
    if (fix.move_net >= 0 && forbidden_[fix.move_net]) {
      fix.move_net = -1;
      fix.move_inverted = false;
      fix.cost += std::max(1, new_cells(node_of(fix.function)));
    }

  std::map<std::pair<int, int>, Lit> overrides;
  std::map<int, Lit> output_override;  // pseudo-output index -> literal
  for (const auto& fix : fixes)
    for (const auto& pin : fix.pins) {
      if (pin.instance >= 0 && current_.is_combinational(pin.instance)) {
        overrides[{pin.instance, pin.index}] = fix.function;
        continue;
      }
      for (size_t o = 0; o < current_.outputs.size(); ++o) {
        const PseudoOutput& output = current_.outputs[o];
        if ((pin.instance < 0 && output.port == pin.index) ||
            (pin.instance >= 0 && output.instance == pin.instance && netlist.connection(pin).pin == output.pin))
          output_override[static_cast<int>(o)] = fix.function;
      }
    }
  std::vector<char> dirty;
  std::vector<Lit> literal = propagate(overrides, dirty);
  std::vector<std::pair<Lit, Lit>> pairs;
  std::vector<int> pair_outputs;
  for (size_t o = 0; o < current_.outputs.size(); ++o) {
    const PseudoOutput& output = current_.outputs[o];
    if (output.partner < 0 || output.net < 0) continue;
    auto forced = output_override.find(static_cast<int>(o));
    bool touched = dirty[output.net] || forced != output_override.end();
    bool failing = false;
    for (int index : data_points_)
      if (diff_.failing[index].current_output == static_cast<int>(o)) failing = true;
    if (!touched && !failing) continue;
    Lit lit = forced != output_override.end() ? forced->second : literal[output.net];
    pairs.emplace_back(lit, diff_.revised.outputs[output.partner].literal);
    pair_outputs.push_back(static_cast<int>(o));
  }
  Verdict verdict = diff_.prover->all_equal(pairs, diff_.options.conflict_limit);
  // One call over thousands of outputs can run out of conflicts where each
  // output alone is easy: then each is proved on its own.
  if (verdict == Verdict::kUndecided) {
    verdict = Verdict::kEqual;
    for (const auto& pair : pairs) {
      Verdict one = diff_.prover->equal(pair.first, pair.second, diff_.options.conflict_limit);
      if (one == Verdict::kEqual) continue;
      verdict = one;
      if (one == Verdict::kDifferent) break;
    }
  }
  last_pairs_ = pairs;
  last_pair_outputs_ = pair_outputs;
  if (verdict == Verdict::kDifferent) {
    diff_.refine();
    if (tracing()) {
      int shown = 0;
      for (size_t i = 0; i < pairs.size() && shown < 5; ++i)
        if (!diff_.simulation->equal(pairs[i].first, pairs[i].second)) {
          std::cerr << "  differs at " << current_.outputs[pair_outputs[i]].name << std::endl;
          ++shown;
        }
    }
    // More counterexamples from the outputs that still simulate equal, so
    // that the next round sees the rare cases at once.
    int extra = 0;
    for (const auto& pair : pairs) {
      if (extra >= options_.max_counterexamples) break;
      if (pair.first == pair.second || !diff_.simulation->equal(pair.first, pair.second)) continue;
      if (diff_.prover->equal(pair.first, pair.second, diff_.options.conflict_limit) == Verdict::kDifferent) {
        diff_.refine();
        ++extra;
      }
    }
  }
  return verdict == Verdict::kEqual;
}

// PATCH TEXT
std::string Rectifier::input_record(int net, bool inverted) {
  auto key = std::make_pair(net, inverted);
  auto found = input_text_.find(key);
  if (found != input_text_.end()) return found->second;
  std::string node = std::to_string(next_node_++);
  pending_.push_back("input " + node + " " + current_.netlist.nets[net].name + " " + (inverted ? "-" : "+"));
  input_text_[key] = node;
  return node;
}

std::string Rectifier::node_for(Lit literal) {
  if (literal == kFalse) return "0";
  if (literal == kTrue) return "1";
  uint32_t node = node_of(literal);
  bool complement = complemented(literal);
  auto known = node_text_.find(make_lit(node));
  if (known != node_text_.end()) return complement ? "!" + known->second : known->second;

  std::string text;
  auto reject = [&](int net) { return forbidden_[net] || current_.clock_net[net]; };
  // Only nodes that some revised net carries are worth a proof; the inner
  // nodes of a cell's function rarely have a copy.
  if (revised_net_node_.empty()) {
    revised_net_node_.assign(diff_.aig.size(), 0);
    for (Lit lit : diff_.revised.net_literal)
      if (lit != kNoLit && node_of(lit) < revised_net_node_.size()) revised_net_node_[node_of(lit)] = 1;
  }
  bool worth = node >= revised_net_node_.size() || revised_net_node_[node] || diff_.aig.is_input(node);
  std::vector<Copy> copies = worth ? diff_.copies(make_lit(node), 4, reject) : std::vector<Copy>{};
  if (!copies.empty()) {
    size_t records = pending_.size();
    bool fresh = !input_text_.count({copies[0].net, copies[0].inverted});
    text = input_record(copies[0].net, copies[0].inverted);
    if (fresh && copies.size() > 1 && pending_.size() > records) {
      std::string others;
      for (size_t i = 1; i < copies.size(); ++i)
        others += " " + current_.netlist.nets[copies[i].net].name + (copies[i].inverted ? "-" : "+");
      pending_.back() += "  # copies" + others;
    }
  } else if (diff_.aig.is_input(node)) {
    int element = -1;
    for (const auto& entry : diff_.added_state)
      if (node_of(entry.second) == node) element = entry.first;
    if (element < 0) {
      if (open_ && open_->unmapped.empty()) open_->unmapped = "UNSUPPORTED";
      std::string owner = "node " + std::to_string(node);
      for (const auto& element : current_.elements)
        if (element.state != kNoLit && node_of(element.state) == node)
          owner = current_.netlist.instances[element.instance].name;
      pending_.push_back("# no current net carries the output of " + owner);
      text = "0";
    } else {
      auto found = state_output_.find(element);
      if (found == state_output_.end()) found = state_output_.emplace(element, std::to_string(next_node_++)).first;
      text = found->second;
    }
  } else {
    std::string a = node_for(diff_.aig.fanin0(node));
    std::string b = node_for(diff_.aig.fanin1(node));
    text = std::to_string(next_node_++);
    pending_.push_back("and " + text + " " + a + " " + b);
    ++summary_.nodes;
  }
  node_text_[make_lit(node)] = text;
  if (text == "0" || text == "1") return complement ? (text == "0" ? "1" : "0") : text;
  return complement ? "!" + text : text;
}

// Gate-for-gate copy of a revised net, frontier matched through buffers and
// inverter pairs only.
std::string Rectifier::structural_node(const Side& side, int net) {
  auto cache_key = std::make_pair(&side, net);
  auto cached = structural_text_.find(cache_key);
  if (cached != structural_text_.end()) return cached->second;
  const Netlist& netlist = side.netlist;
  std::string text;
  if (net < 0) {
    text = "0";
  } else if (int value = 0; is_tied(netlist, net, &value)) {
    text = value ? "1" : "0";
  } else {
    bool inverted = false;
    uint64_t key = diff_.structural_key(side, net, inverted);
    int match = -1;
    // Current nets of the same structure
    auto& index = structural_index_;
    if (!structural_indexed_) {
      for (size_t n = 0; n < current_.netlist.nets.size(); ++n) {
        const Net& entry = current_.netlist.nets[n];
        if (entry.removed || entry.constant >= 0 || current_.clock_net[n]) continue;
        if (entry.drivers.empty() && current_.port_of_net[n] < 0) continue;
        bool flip = false;
        uint64_t id = diff_.structural_key(current_, static_cast<int>(n), flip);
        index.emplace(id, std::make_pair(static_cast<int>(n), flip));
      }
      structural_indexed_ = true;
    }
    auto range = index.equal_range(key);
    for (auto it = range.first; it != range.second; ++it)
      if (it->second.second == inverted && !forbidden_[it->second.first]) {
        match = it->second.first;
        break;
      }
    if (match >= 0) {
      text = input_record(match, false);
    } else {
      const Net& entry = netlist.nets[net];
      const Terminal driver = entry.drivers.empty() ? Terminal{} : entry.drivers[0];
      int element = driver.instance >= 0 ? side.element_of[driver.instance] : -1;
      if (driver.instance < 0) {
        // A port or undriven net of the revised netlist with no current copy.
        int port = side.port_of_net[net];
        int current_port = port >= 0 ? current_.netlist.find_port(netlist.ports[port].name) : -1;
        if (current_port >= 0) text = input_record(current_.netlist.ports[current_port].net, false);
        else text = "0";
      } else if (element >= 0 && side.elements[element].partner < 0 && &side == &diff_.revised) {
        auto found = state_output_.find(element);
        if (found == state_output_.end()) found = state_output_.emplace(element, std::to_string(next_node_++)).first;
        const LibPin* pin = netlist.library_pin(driver);
        const Instance& instance = netlist.instances[driver.instance];
        bool inverted_output = pin && instance.cell && !instance.cell->sequential.empty() &&
                               pin->function.variable(instance.cell->sequential[0].state_inverted) >= 0;
        text = inverted_output ? "!" + found->second : found->second;
      } else if (element >= 0) {
        // Paired element whose output net has no structural copy: its partner's pin.
        int partner = side.elements[element].partner;
        const Instance& other = current_.netlist.instances[current_.elements[partner].instance];
        int other_net = other.net(netlist.connection(driver).pin);
        text = other_net >= 0 ? input_record(other_net, false) : "0";
      } else {
        const Instance& instance = netlist.instances[driver.instance];
        if (instance.assign || (instance.cell && instance.cell->buffer)) {
          int input = -1;
          for (const auto& connection : instance.connections)
            if (connection.direction == PinDirection::kInput) input = connection.net;
          text = structural_node(side, input);
        } else {
          std::string record;
          std::vector<std::string> pins;
          for (const auto& connection : instance.connections)
            if (connection.direction == PinDirection::kInput)
              pins.push_back(connection.pin + "=" + structural_node(side, connection.net));
          text = std::to_string(next_node_++);
          record = "gate " + text + " " + instance.master;
          for (const auto& pin : pins) record += " " + pin;
          pending_.push_back(record);
          ++summary_.nodes;
        }
      }
    }
  }
  structural_text_[cache_key] = text;
  return text;
}

// Async points of one revised function are fixed where their reset tree
// starts, when every leaf of that tree is such a point, so one gate serves
// the whole tree.
void Rectifier::plan_async() {
  const Netlist& netlist = current_.netlist;
  async_groups_.clear();
  std::map<Lit, size_t> group_of;
  for (size_t i = 0; i < diff_.failing.size(); ++i) {
    const FailingPoint& point = diff_.failing[i];
    if (point.kind != PointKind::kAsync || point.current_output < 0 || point.revised_output < 0) continue;
    Lit target = diff_.revised.outputs[point.revised_output].literal;
    auto found = group_of.find(target);
    if (found == group_of.end()) {
      found = group_of.emplace(target, async_groups_.size()).first;
      async_groups_.emplace_back();
    }
    async_groups_[found->second].points.push_back(static_cast<int>(i));
  }
  auto is_buffer = [&](int instance) {
    const Instance& cell = netlist.instances[instance];
    return current_.is_combinational(instance) && !current_.clock_cell[instance] &&
           (cell.assign || (cell.cell && cell.cell->buffer));
  };
  for (auto& group : async_groups_) {
    std::set<std::pair<int, int>> pins;
    for (int index : group.points) {
      const PseudoOutput& output = current_.outputs[diff_.failing[index].current_output];
      if (output.instance >= 0) pins.insert({output.instance, netlist.instances[output.instance].find(output.pin)});
    }
    std::map<int, bool> covered;
    std::function<bool(int)> covers = [&](int net) -> bool {
      auto known = covered.find(net);
      if (known != covered.end()) return known->second;
      covered[net] = false;
      const Net& entry = netlist.nets[net];
      bool all = !entry.loads.empty() && entry.inouts.empty();
      for (const auto& load : entry.loads) {
        if (!all) break;
        if (load.instance < 0) {
          all = false;
        } else if (pins.count({load.instance, load.index})) {
          continue;
        } else if (is_buffer(load.instance)) {
          int out = -1;
          for (const auto& connection : netlist.instances[load.instance].connections)
            if (connection.direction == PinDirection::kOutput) out = connection.net;
          all = out >= 0 && covers(out);
        } else {
          all = false;
        }
      }
      covered[net] = all;
      return all;
    };
    std::set<int> tops;
    for (int index : group.points) {
      const PseudoOutput& output = current_.outputs[diff_.failing[index].current_output];
      int net = output.net;
      if (net < 0 || output.instance < 0 || !covers(net)) {
        group.pins.push_back(output.port >= 0 ? Terminal{Terminal::kPort, output.port}
                                              : Terminal{output.instance, netlist.instances[output.instance].find(output.pin)});
        continue;
      }
      // Climb through buffers while the tree above is still all ours.
      for (int guard = 0; guard < 64; ++guard) {
        const Net& entry = netlist.nets[net];
        if (entry.drivers.size() != 1 || entry.drivers[0].instance < 0 || !is_buffer(entry.drivers[0].instance)) break;
        int input = -1;
        for (const auto& connection : netlist.instances[entry.drivers[0].instance].connections)
          if (connection.direction == PinDirection::kInput) input = connection.net;
        if (input < 0 || !covers(input)) break;
        net = input;
      }
      tops.insert(net);
    }
    for (int net : tops)
      for (const auto& load : netlist.nets[net].loads) group.pins.push_back(load);
    Fix fix;
    fix.net = -1;
    fix.pins = group.pins;
    std::vector<Fix> one{fix};
    forbid(one);
  }
}

void Rectifier::emit_async() {
  const Netlist& netlist = current_.netlist;
  for (const auto& group : async_groups_) {
    for (int index : group.points) {
      const FailingPoint& point = diff_.failing[index];
      points_.push_back(PatchPoint{PointKind::kAsync, point.name, "", {}});
      if (point.verdict == Verdict::kUndecided) points_.back().unmapped = "UNDECIDED";
      ++summary_.async_points;
    }
    open_ = &points_.back();
    pending_.clear();
    const FailingPoint& first = diff_.failing[group.points.front()];
    std::string lit = structural_node(diff_.revised, diff_.revised.outputs[first.revised_output].net);
    for (const auto& pin : group.pins) {
      pending_.push_back("drive " + netlist.terminal_name(pin) + " " + lit);
      ++summary_.rectification_pins;
    }
    for (const auto& record : pending_) open_->records.push_back(record);
  }
}

// Clock function of every current element once the async points on
// clock-network cells are fixed.
void Rectifier::fix_clocks() {
  const Netlist& netlist = current_.netlist;
  std::map<std::pair<int, int>, Lit> overrides;
  for (const auto& point : diff_.failing) {
    if (point.kind != PointKind::kAsync || point.current_output < 0 || point.revised_output < 0) continue;
    const PseudoOutput& output = current_.outputs[point.current_output];
    if (output.instance < 0 || !current_.is_combinational(output.instance)) continue;
    overrides[{output.instance, netlist.instances[output.instance].find(output.pin)}] =
        diff_.revised.outputs[point.revised_output].literal;
  }
  std::vector<char> dirty;
  std::vector<Lit> literal = propagate(overrides, dirty);
  fixed_clock_.assign(current_.elements.size(), kNoLit);
  for (size_t e = 0; e < current_.elements.size(); ++e) {
    const Element& element = current_.elements[e];
    if (element.clock_pins.empty()) continue;
    const Instance& instance = netlist.instances[element.instance];
    if (instance.cell && !instance.cell->sequential.empty() && !instance.cell->sequential[0].clocked_on.empty()) {
      const BoolExpr& expression = instance.cell->sequential[0].clocked_on;
      std::vector<Lit> values;
      for (const auto& variable : expression.variables()) {
        int net = instance.net(variable);
        values.push_back(net < 0 ? kFalse : literal[net]);
      }
      fixed_clock_[e] = expression_literal(diff_.aig, expression, values);
    } else {
      int net = instance.connections[element.clock_pins[0]].net;
      fixed_clock_[e] = net < 0 ? kFalse : literal[net];
    }
  }
}

void Rectifier::emit_clock() {
  const Netlist& netlist = current_.netlist;
  for (const auto& point : diff_.failing) {
    if (point.kind != PointKind::kClock) continue;
    const Element& element = current_.elements[point.current_element];
    const Element& other = diff_.revised.elements[point.revised_element];
    if (diff_.prove(fixed_clock_[point.current_element], other.clock) == Verdict::kEqual) continue;
    points_.push_back(PatchPoint{PointKind::kClock, point.name, "", {}});
    open_ = &points_.back();
    ++summary_.clock_points;
    const Instance& instance = netlist.instances[element.instance];
    const Instance& revised_instance = diff_.revised.netlist.instances[other.instance];
    const std::string& pin = instance.connections[element.clock_pins[0]].pin;
    int revised_net = revised_instance.net(pin);
    if (revised_net < 0) {
      open_->unmapped = "GATED_CLOCK";
      continue;
    }
    Lit target = diff_.revised.net_literal[revised_net];
    int found = -1;
    for (size_t n = 0; n < netlist.nets.size() && found < 0; ++n) {
      if (!current_.clock_net[n] || static_cast<int>(n) == instance.connections[element.clock_pins[0]].net) continue;
      if (diff_.prove(current_.net_literal[n], target) == Verdict::kEqual) found = static_cast<int>(n);
    }
    if (found < 0) {
      open_->unmapped = "GATED_CLOCK";
      continue;
    }
    open_->records.push_back("move " + instance.name + "/" + pin + " " + netlist.nets[found].name);
    ++summary_.pin_moves;
  }
}

void Rectifier::emit_state() {
  const Netlist& revised = diff_.revised.netlist;
  for (const auto& point : diff_.failing) {
    if (point.kind != PointKind::kState || point.revised_element < 0) continue;
    const Element& element = diff_.revised.elements[point.revised_element];
    const Instance& instance = revised.instances[element.instance];
    points_.push_back(PatchPoint{PointKind::kState, point.name, "", {}});
    open_ = &points_.back();
    pending_.clear();
    ++summary_.state_points;
    if (element.kind != ElementKind::kRegister || !instance.cell) {
      open_->unmapped = "UNSUPPORTED";
      continue;
    }
    // A current register with the same clock function, the one whose name
    // shares the longest prefix with the new register's first, since it
    // likely sits in the same module.
    std::string clock_pin;
    std::vector<std::pair<int, int>> order;  // (-shared prefix, element)
    for (size_t c = 0; c < current_.elements.size(); ++c) {
      const Element& candidate = current_.elements[c];
      if (candidate.kind != ElementKind::kRegister || candidate.clock_pins.empty()) continue;
      const std::string& name = current_.netlist.instances[candidate.instance].name;
      size_t shared = 0;
      while (shared < name.size() && shared < instance.name.size() && name[shared] == instance.name[shared]) ++shared;
      order.push_back({-static_cast<int>(shared), static_cast<int>(c)});
    }
    std::sort(order.begin(), order.end());
    for (const auto& entry : order) {
      const Element& candidate = current_.elements[entry.second];
      if (diff_.prove(fixed_clock_[entry.second], element.clock) != Verdict::kEqual) continue;
      const Instance& owner = current_.netlist.instances[candidate.instance];
      clock_pin = owner.name + "/" + owner.connections[candidate.clock_pins[0]].pin;
      break;
    }
    // Without a current clock of that function the state is still written,
    // with "-" for the clock pin, so that records using its output stay
    // defined.
    if (clock_pin.empty()) {
      open_->unmapped = "GATED_CLOCK";
      clock_pin = "-";
    }
    const LibCell& cell = *instance.cell;
    const Sequential& state = cell.sequential[0];
    // Next state over the revised nets at its pins (a scan flop's select
    // included)
    std::vector<Lit> values;
    for (const auto& variable : state.next_state.variables()) {
      int net = instance.net(variable);
      values.push_back(net < 0 ? kFalse : diff_.revised.net_literal[net]);
    }
    std::string data = node_for(expression_literal(diff_.aig, state.next_state, values));
    diff_.simulation->update();
    auto async_literal = [&](const BoolExpr& expression) -> std::string {
      // Active-low literal of a clear or preset expression on one pin.
      if (expression.empty() || expression.variables().size() != 1) return "1";
      int net = instance.net(expression.variables()[0]);
      uint64_t table = expression.truth_table({expression.variables()[0]});
      bool active_low = table == 0x1;
      std::string text = net < 0 ? "0" : structural_node(diff_.revised, net);
      if (active_low) return text;
      if (text == "0") return "1";
      if (text == "1") return "0";
      return text[0] == '!' ? text.substr(1) : "!" + text;
    };
    std::string reset = async_literal(state.clear);
    std::string set = async_literal(state.preset);
    auto output = state_output_.find(point.revised_element);
    if (output == state_output_.end())
      output = state_output_.emplace(point.revised_element, std::to_string(next_node_++)).first;
    pending_.push_back("state " + instance.name + " " + clock_pin + " " + data + " " + reset + " " + set);
    pending_.push_back("output " + instance.name + " " + output->second);
    open_->records = pending_;
  }
}

void Rectifier::emit_data(const std::vector<Fix>& fixes) {
  const Netlist& netlist = current_.netlist;
  std::set<int> listed;
  auto reached = [&](const Fix& fix) {
    std::set<int> seen = reached_nets(fix);
    std::vector<int> result;
    for (size_t p = 0; p < data_points_.size(); ++p)
      if (point_net_[p] >= 0 && seen.count(point_net_[p])) result.push_back(data_points_[p]);
    return result;
  };
  for (const auto& fix : fixes) {
    std::vector<int> points = reached(fix);
    bool opened = false;
    for (int index : points) {
      if (!listed.insert(index).second) continue;
      points_.push_back(PatchPoint{PointKind::kData, diff_.failing[index].name, "", {}});
      if (diff_.failing[index].verdict == Verdict::kUndecided) points_.back().unmapped = "UNDECIDED";
      ++summary_.data_points;
      opened = true;
    }
    if (!opened && points_.empty()) {
      points_.push_back(PatchPoint{PointKind::kData, netlist.nets[fix.net].name, "", {}});
    }
    open_ = &points_.back();
    pending_.clear();
    ++summary_.rectification_pins;
    bool port = false;
    int fix_move = -1;
    for (const auto& pin : fix.pins)
      if (pin.instance < 0) port = true;
    // A function some current net already carries is a plain move.
    if (fix.move_net < 0 && !port) {
      auto reject = [&](int net) { return forbidden_[net] || current_.clock_net[net]; };
      std::vector<Copy> copies = diff_.copies(fix.function, 1, reject);
      if (!copies.empty() && !copies[0].inverted) fix_move = copies[0].net;
    }
    if (fix_move >= 0) {
      for (const auto& pin : fix.pins) {
        pending_.push_back("move " + netlist.terminal_name(pin) + " " + netlist.nets[fix_move].name);
        ++summary_.pin_moves;
      }
    } else if (fix.move_net >= 0 && !fix.move_inverted && !port) {
      for (const auto& pin : fix.pins) {
        pending_.push_back("move " + netlist.terminal_name(pin) + " " + netlist.nets[fix.move_net].name);
        ++summary_.pin_moves;
      }
    } else {
      std::string lit = fix.move_net >= 0 ? input_record(fix.move_net, fix.move_inverted) : node_for(fix.function);
      for (const auto& pin : fix.pins) pending_.push_back("drive " + netlist.terminal_name(pin) + " " + lit);
    }
    for (const auto& record : pending_) open_->records.push_back(record);
  }
}

// Cells that fed a pseudo-output before the patch and feed none after it.
void Rectifier::emit_removals(const std::vector<Fix>& fixes) {
  const Netlist& netlist = current_.netlist;
  std::set<std::pair<int, int>> cut;  // (instance, connection) no longer reading its net
  for (const auto& fix : fixes)
    for (const auto& pin : fix.pins)
      if (pin.instance >= 0) cut.insert({pin.instance, pin.index});
  for (const auto& point : points_)
    for (const auto& record : point.records)
      if (starts_with(record, "drive ") || starts_with(record, "move ")) {
        std::string pin = split_whitespace(record)[1];
        size_t slash = pin.rfind('/');
        if (slash == std::string::npos) continue;
        int instance = netlist.find_instance(pin.substr(0, slash));
        if (instance >= 0) cut.insert({instance, netlist.instances[instance].find(pin.substr(slash + 1))});
      }
  std::set<std::string> driven_ports;
  for (const auto& point : points_)
    for (const auto& record : point.records)
      if (starts_with(record, "drive ")) {
        std::string pin = split_whitespace(record)[1];
        if (pin.find('/') == std::string::npos && netlist.find_port(pin) >= 0) driven_ports.insert(pin);
      }
  std::vector<int> extra_roots;
  for (const auto& entry : input_text_) extra_roots.push_back(entry.first.first);
  for (const auto& point : points_)
    for (const auto& record : point.records)
      if (starts_with(record, "move ")) {
        int net = netlist.find_net(split_whitespace(record)[2]);
        if (net >= 0) extra_roots.push_back(net);
      }

  // A dont_touch cell is never removed, so with keep_dont_touch it holds its
  // fan-in live like a register does. The fixes of a cell that only such a
  // cell reads are dropped, so its pins keep their nets.
  std::vector<char> reached;
  auto live = [&](bool after, bool keep_dont_touch) {
    std::vector<char> cell(netlist.instances.size(), 0);
    std::vector<char> seen(netlist.nets.size(), 0);
    std::vector<int> stack;
    auto add_pins = [&](int index) {
      const Instance& instance = netlist.instances[index];
      for (size_t c = 0; c < instance.connections.size(); ++c) {
        const Connection& connection = instance.connections[c];
        if (connection.direction != PinDirection::kInput || connection.net < 0) continue;
        if (after && cut.count({index, static_cast<int>(c)}) && (reached.empty() || reached[index])) continue;
        stack.push_back(connection.net);
      }
    };
    for (const auto& port : netlist.ports)
      if (port.direction != PinDirection::kInput && port.net >= 0 && !(after && driven_ports.count(port.name)))
        stack.push_back(port.net);
    for (const auto& element : current_.elements) {
      if (after && element.partner < 0 && element.kind != ElementKind::kMacro) continue;
      cell[element.instance] = 1;
      add_pins(element.instance);
    }
    if (keep_dont_touch)
      for (size_t index = 0; index < netlist.instances.size() && index < dont_touch_cell_.size(); ++index)
        if (dont_touch_cell_[index] && !cell[index]) {
          cell[index] = 1;
          add_pins(static_cast<int>(index));
        }
    if (after) stack.insert(stack.end(), extra_roots.begin(), extra_roots.end());
    while (!stack.empty()) {
      int net = stack.back();
      stack.pop_back();
      if (seen[net]) continue;
      seen[net] = 1;
      for (const auto& driver : netlist.nets[net].drivers) {
        if (driver.instance < 0 || cell[driver.instance]) continue;
        cell[driver.instance] = 1;
        add_pins(driver.instance);
      }
    }
    return cell;
  };

  // Dead cells reach no output or kept register. Those that a dead dont_touch
  // cell still reads stay in place with it, and the plan lists that cell.
  reached = live(true, false);
  std::vector<char> before = live(false, true), after = live(true, true);
  std::vector<int> removed_cells, dead_cells;
  for (auto it = current_.order.rbegin(); it != current_.order.rend(); ++it)
    if (before[*it] && !reached[*it] && !current_.clock_cell[*it] && !netlist.instances[*it].assign &&
        !(netlist.instances[*it].cell && netlist.instances[*it].cell->tie)) {
      dead_cells.push_back(*it);
      if (!after[*it]) removed_cells.push_back(*it);
    }
  for (const auto& element : current_.elements)
    if (element.partner < 0 && element.kind != ElementKind::kMacro && !reached[element.instance]) {
      dead_cells.push_back(element.instance);
      if (!after[element.instance]) removed_cells.push_back(element.instance);
    }
  if (dead_cells.empty()) return;

  // A fix on a pin of a cell that the patch leaves dead is dropped.
  std::set<std::string> dead_names;
  for (int index : dead_cells) dead_names.insert(netlist.instances[index].name);
  for (auto& point : points_) {
    std::vector<std::string> kept;
    for (const auto& record : point.records) {
      if (starts_with(record, "drive ") || starts_with(record, "move ")) {
        std::string pin = split_whitespace(record)[1];
        size_t slash = pin.rfind('/');
        if (slash != std::string::npos && dead_names.count(pin.substr(0, slash))) {
          if (starts_with(record, "move ")) --summary_.pin_moves;
          continue;
        }
      }
      kept.push_back(record);
    }
    point.records = kept;
  }
  for (int index : removed_cells) {
    int element = current_.element_of[index];
    if (element >= 0 && current_.elements[element].partner < 0) {
      points_.push_back(PatchPoint{PointKind::kState, netlist.instances[index].name, "", {}});
      ++summary_.state_points;
    }
    if (points_.empty()) points_.push_back(PatchPoint{PointKind::kData, netlist.instances[index].name, "", {}});
    points_.back().records.push_back("remove " + netlist.instances[index].name);
    ++summary_.removed;
  }
}

// Data points that a set of fixes leaves wrong in simulation.
std::vector<int> Rectifier::still_wrong(const std::vector<Fix>& fixes) {
  const Netlist& netlist = current_.netlist;
  std::map<std::pair<int, int>, const uint64_t*> overrides;
  std::vector<std::vector<uint64_t>> values;
  values.reserve(fixes.size());
  std::map<int, const uint64_t*> direct;  // point -> value driven at its own pin
  for (const auto& fix : fixes) {
    values.emplace_back(words_);
    for (int w = 0; w < words_; ++w) values.back()[w] = diff_.simulation->word(fix.function, w);
    for (const auto& pin : fix.pins) {
      if (pin.instance >= 0 && in_window_[pin.instance]) {
        overrides[{pin.instance, pin.index}] = values.back().data();
        continue;
      }
      for (size_t p = 0; p < data_points_.size(); ++p) {
        const PseudoOutput& output = current_.outputs[diff_.failing[data_points_[p]].current_output];
        if (point_net_[p] == fix.net && ((pin.instance < 0 && output.port == pin.index) ||
                                         (pin.instance >= 0 && pin.instance == output.instance &&
                                          netlist.connection(pin).pin == output.pin)))
          direct[static_cast<int>(p)] = values.back().data();
      }
    }
  }
  std::vector<int> touched;
  evaluate(overrides, touched);
  std::vector<int> wrong;
  for (size_t p = 0; p < data_points_.size(); ++p) {
    int net = point_net_[p];
    if (net < 0) continue;
    auto found = direct.find(static_cast<int>(p));
    const uint64_t* value = found != direct.end() ? found->second : value_[net_slot_[net]].data();
    for (int w = 0; w < words_; ++w)
      if (value[w] != target_[p][w]) {
        wrong.push_back(data_points_[p]);
        break;
      }
  }
  for (int slot : touched) value_[slot] = base_[slot];
  return wrong;
}

// Counterexample loop on a set that simulated right but failed its proof.
// Each function was read off a few deciding patterns, so first every net's
// function is found again, in the order of the set, on patterns that now hold
// the proof's counterexamples, and the greedy resumes on top of them. After
// that the set is kept, and the points that each later proof shows wrong are
// fixed at their own pins, which always converges.
bool Rectifier::refit(std::vector<Fix>& fixes, double bound) {
  const Netlist& netlist = current_.netlist;
  auto is_point_pin = [&](int p, const Terminal& pin) {
    const PseudoOutput& output = current_.outputs[diff_.failing[data_points_[p]].current_output];
    return (pin.instance < 0 && output.port == pin.index) ||
           (pin.instance >= 0 && pin.instance == output.instance && netlist.connection(pin).pin == output.pin);
  };
  auto total = [](const std::vector<Fix>& set) {
    double sum = 0;
    for (const auto& fix : set) sum += fix.cost;
    return sum;
  };

  if (evaluations_ >= options_.candidate_budget) return false;

  // Functions found again
  load_base();
  committed_nets_.clear();
  std::vector<Fix> again;
  for (const auto& fix : fixes) {
    if (fix.output >= 0) continue;
    Fix next;
    if (!make_candidate(fix.net, fix.depth, fix.reach, fix.root, fix.unshared, next)) continue;
    std::vector<uint64_t> words(words_);
    for (int w = 0; w < words_; ++w) words[w] = diff_.simulation->word(next.function, w);
    for (const auto& pin : next.pins) {
      if (pin.instance >= 0 && in_window_[pin.instance]) {
        committed_[{pin.instance, pin.index}] = words;
        continue;
      }
      for (size_t p = 0; p < data_points_.size(); ++p)
        if (point_net_[p] == next.net && is_point_pin(static_cast<int>(p), pin)) forced_[static_cast<int>(p)] = words;
    }
    committed_nets_.insert(next.net);
    std::vector<int> touched;
    evaluate({}, touched);
    for (int slot : touched) base_[slot] = value_[slot];
    again.push_back(next);
  }
  if (again.empty()) {
    load_base();
    committed_nets_.clear();
    return false;
  }
  for (const auto& fix : select(true)) again.push_back(fix);
  load_base();
  committed_nets_.clear();

  // Own pins for what each proof leaves wrong
  std::set<int> own;
  for (int attempt = 0; attempt < options_.max_refits; ++attempt) {
    std::vector<int> wrong = still_wrong(again);
    for (int index : wrong)
      if (own.insert(index).second) again.push_back(own_pin_fix(index));
    if (attempt > 0 && wrong.empty()) return false;
    if (total(again) >= bound) return false;
    bool held = accept(again);
    if (tracing())
      std::cerr << "  refit " << attempt << ": " << again.size() << " fixes, cost " << total(again) << ", "
                << wrong.size() << " points at their own pins, " << (held ? "accepted" : "rejected") << std::endl;
    if (held) {
      fixes = again;
      return true;
    }
    load_base();
  }
  return false;
}

Rectifier::Fix Rectifier::own_pin_fix(int point_index) {
  const FailingPoint& point = diff_.failing[point_index];
  const PseudoOutput& output = current_.outputs[point.current_output];
  Terminal pin = output.port >= 0 ? Terminal{Terminal::kPort, output.port}
                                  : Terminal{output.instance, current_.netlist.instances[output.instance].find(output.pin)};
  Lit function = diff_.revised.outputs[point.revised_output].literal;
  Fix fix = pin_fix(pin, output.net, function);
  fix.output = point.current_output;
  fix.cost = 1 + std::max(1, new_cells(node_of(function)));
  return fix;
}

void Rectifier::run() {
  build_window();
  std::vector<Fix> fixes;
  if (!data_points_.empty()) {
    // Patterns that show the difference, a sixteenth of the simulation
    {
      std::vector<std::pair<Lit, Lit>> pairs;
      for (int index : data_points_) {
        const FailingPoint& point = diff_.failing[index];
        pairs.emplace_back(current_.outputs[point.current_output].literal,
                           diff_.revised.outputs[point.revised_output].literal);
      }
      int found = diff_.sample_differences(pairs, words_ * 16, root_inputs());
      sample_count_ = found;
      if (tracing()) {
        std::cerr << "patterns written before sampling " << diff_.earlier_patterns << std::endl;
        std::map<int, std::string> names;
        for (size_t n = 0; n < current_.netlist.nets.size(); ++n) {
          Lit lit = current_.net_literal[n];
          if (lit != kNoLit && diff_.aig.is_input(node_of(lit)))
            names[diff_.aig.input_index(node_of(lit))] = current_.netlist.nets[n].name;
        }
        std::map<std::string, int> counts;
        for (int input : diff_.flipped_inputs) ++counts[names.count(input) ? names[input] : "?"];
        std::vector<std::pair<int, std::string>> top;
        for (const auto& entry : counts) top.push_back({-entry.second, entry.first});
        std::sort(top.begin(), top.end());
        std::cerr << "neighbour flips:";
        for (size_t i = 0; i < top.size() && i < 60; ++i) std::cerr << " " << top[i].second << "x" << -top[i].first;
        std::cerr << std::endl;
      }
      if (tracing())
        std::cerr << "sampled " << found << " differing patterns, " << diff_.equal_neighbours << " neighbours equal, "
                  << diff_.observable_neighbours << " observable, " << diff_.kept_patterns() << " patterns kept" << std::endl;
    }
    bool accepted = false, cheapest = false;
    std::vector<Fix> last_greedy;
    for (int round = 0; round < options_.max_rounds; ++round) {
      if (round > 0 && evaluations_ >= options_.candidate_budget) break;
      summary_.rounds = round + 1;
      auto started = std::chrono::steady_clock::now();
      auto elapsed = [&]() { return std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count(); };
      load_base();
      find_candidates();
      if (tracing())
        std::cerr << "round " << round << ": " << candidates_.size() << " candidates in " << elapsed() << " s, "
                  << evaluations_ << " evaluated so far" << std::endl;

      // Proposals: the greedy set from single candidates, the best single
      // candidate and the covering set, each with the points it leaves wrong
      // fixed at their own pins, and the gate correspondence.
      std::vector<Fix> greedy = select();
      for (int index : still_wrong(greedy)) greedy.push_back(own_pin_fix(index));
      load_base();
      last_greedy = greedy;
      std::vector<Fix> alone;
      if (widest_.function != kNoLit) {
        alone.push_back(widest_);
        for (int index : still_wrong(alone)) alone.push_back(own_pin_fix(index));
      }
      std::vector<Fix> covering = covering_;
      if (!covering.empty())
        for (int index : still_wrong(covering)) covering.push_back(own_pin_fix(index));
      std::vector<Fix> matched = correspondence();
      if (!still_wrong(matched).empty()) matched.clear();
      auto total = [](const std::vector<Fix>& set) {
        double sum = 0;
        for (const auto& fix : set) sum += fix.cost;
        return sum;
      };
      std::vector<std::vector<Fix>> proposals{greedy};
      if (!matched.empty()) proposals.push_back(matched);
      if (!alone.empty()) proposals.push_back(alone);
      auto same = [](const std::vector<Fix>& a, const std::vector<Fix>& b) {
        if (a.size() != b.size()) return false;
        for (size_t i = 0; i < a.size(); ++i)
          if (a[i].net != b[i].net || a[i].function != b[i].function || a[i].pins.size() != b[i].pins.size()) return false;
        return true;
      };
      bool repeated = false;
      for (const auto& proposal : proposals) repeated = repeated || same(proposal, covering);
      if (!covering.empty() && !repeated) proposals.push_back(covering);
      std::stable_sort(proposals.begin(), proposals.end(),
                       [&](const std::vector<Fix>& a, const std::vector<Fix>& b) { return total(a) < total(b); });
      for (size_t i = 0; i < proposals.size(); ++i) {
        auto& proposal = proposals[i];
        if (accepted && total(proposal) >= total(fixes)) break;
        if (tracing()) {
          std::cerr << "round " << round << " proposal of " << proposal.size() << " fixes, cost " << total(proposal) << ":";
          for (const auto& fix : proposal)
            std::cerr << " " << current_.netlist.nets[fix.net].name << "(" << fix.pins.size() << " pins, "
                      << (fix.move_net >= 0 ? "move" : "new") << ", " << fix.cost << ")";
          std::cerr << std::endl;
        }
        bool held = accept(proposal);
        if (tracing()) std::cerr << "  " << (held ? "accepted" : "rejected") << " at " << elapsed() << " s" << std::endl;
        bool shared = false;
        for (const auto& fix : proposal) shared = shared || fix.output < 0;
        bool refitted = false;
        if (!held && shared) held = refitted = refit(proposal, accepted ? total(fixes) : 1e18);
        if (held) {
          fixes = proposal;
          accepted = true;
          // A refitted set may have grown, so later rounds still try cheaper ones.
          cheapest = i == 0 && !refitted;
          break;
        }
      }
      // A costlier set that held is kept while the cheaper ones get another
      // round with the counterexamples in the patterns.
      if (cheapest) break;
    }
    // Partial acceptance: fixes that the counterexamples show wrong give way
    // to fixes at the pins of the points they reach.
    // It is also tried when a costlier set held, and kept if cheaper.
    auto cost_of = [](const std::vector<Fix>& set) {
      double sum = 0;
      for (const auto& fix : set) sum += fix.cost;
      return sum;
    };
    bool improve = accepted && cost_of(last_greedy) < cost_of(fixes);
    for (int attempt = 0; attempt < 8 && (!accepted || improve) && !last_greedy.empty(); ++attempt) {
      if (accepted && cost_of(last_greedy) >= cost_of(fixes)) break;
      bool held = accept(last_greedy);
      if (tracing()) std::cerr << "partial set of " << last_greedy.size() << " fixes " << (held ? "accepted" : "rejected") << std::endl;
      if (held) {
        fixes = last_greedy;
        accepted = true;
        break;
      }
      std::set<int> bad;
      for (size_t i = 0; i < last_pairs_.size(); ++i)
        if (!diff_.simulation->equal(last_pairs_[i].first, last_pairs_[i].second))
          bad.insert(current_.outputs[last_pair_outputs_[i]].net);
      std::vector<Fix> kept;
      std::set<int> own;
      for (const auto& fix : last_greedy)
        if (fix.output >= 0) own.insert(fix.output);
      bool dropped = false;
      for (const auto& fix : last_greedy) {
        if (fix.output >= 0) {
          kept.push_back(fix);
          continue;
        }
        std::set<int> nets = reached_nets(fix);
        bool suspect = false;
        for (int net : bad)
          if (nets.count(net)) suspect = true;
        if (!suspect) {
          kept.push_back(fix);
          continue;
        }
        dropped = true;
        for (size_t p = 0; p < data_points_.size(); ++p) {
          int output = diff_.failing[data_points_[p]].current_output;
          if (point_net_[p] >= 0 && nets.count(point_net_[p]) && own.insert(output).second)
            kept.push_back(own_pin_fix(data_points_[p]));
        }
      }
      if (!dropped) break;
      last_greedy = kept;
    }
    if (tracing()) {
      Diff::KeptContent kept = diff_.kept_content();
      std::cerr << "kept slots at the end: " << kept.sampled << " of " << kept.sampled_of << " sampled, "
                << kept.neighbours << " of " << kept.neighbours_of << " neighbours, " << kept.earlier << " of "
                << kept.earlier_of << " earlier patterns" << std::endl;
    }
    if (!accepted) {
      // No joint set held: every data point is rectified at its own pin.
      fixes.clear();
      for (int index : data_points_) fixes.push_back(own_pin_fix(index));
    }
    // Later proposals that failed their proofs left their own fan-out here.
    forbidden_.assign(current_.netlist.nets.size(), 0);
    forbid(fixes);
    for (const auto& fix : fixes)
      if (fix.output >= 0) ++summary_.fallback_points;
  }
  summary_.evaluations = evaluations_;
  plan_async();
  fix_clocks();
  emit_state();
  emit_async();
  emit_clock();
  emit_data(fixes);
  check_loops();
  if (!options_.metal_only) emit_removals(fixes);
}

// Last check before the text is written: no net that the patch reads, or
// that a pin moves onto, may lie in the fan-out of any pin the patch drives.
// A point that breaks it is marked LOOP and its records dropped.
void Rectifier::check_loops() {
  const Netlist& netlist = current_.netlist;
  std::set<int> fanout;
  for (const auto& point : points_)
    for (const auto& record : point.records) {
      auto words = split_whitespace(record);
      if (words[0] != "drive" && words[0] != "move") continue;
      size_t slash = words[1].rfind('/');
      int instance = slash == std::string::npos ? -1 : netlist.find_instance(words[1].substr(0, slash));
      if (instance < 0) continue;
      Fix fix;
      fix.pins.push_back(Terminal{instance, netlist.instances[instance].find(words[1].substr(slash + 1))});
      for (int net : reached_nets(fix)) fanout.insert(net);
    }
  for (auto& point : points_) {
    bool loop = false;
    for (const auto& record : point.records) {
      auto words = split_whitespace(record);
      int read = words[0] == "input" ? netlist.find_net(words[2]) : words[0] == "move" ? netlist.find_net(words[2]) : -1;
      if (read >= 0 && fanout.count(read)) loop = true;
    }
    if (!loop) continue;
    point.unmapped = "LOOP";
    point.records.clear();
  }
}

std::string Rectifier::text() const {
  std::ostringstream out;
  out << "# logic patch: " << summary_.data_points << " data, " << summary_.async_points << " async, "
      << summary_.clock_points << " clock, " << summary_.state_points << " state points\n";
  for (const auto& point : points_) {
    out << "point " << point_kind_name(point.kind) << " " << point.name;
    if (!point.unmapped.empty()) out << "  # " << point.unmapped;
    out << "\n";
    for (const auto& record : point.records) out << record << "\n";
  }
  return out.str();
}

}  // namespace pk::logic
