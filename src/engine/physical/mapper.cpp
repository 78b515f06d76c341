#include "physical/mapper.h"

#include <algorithm>
#include <array>
#include <cmath>
#include <functional>
#include <limits>
#include <unordered_map>

#include "core/util.h"

namespace pk::physical {

namespace {

constexpr double kInfinity = std::numeric_limits<double>::infinity();
constexpr int kMaxCut = 4;
constexpr size_t kCutsPerNode = 24;

struct Cut {
  std::array<int, kMaxCut> leaves{};
  int size = 0;
  uint32_t table = 0;  // over the leaves, 2^size bits
};

uint32_t mask_of(int size) { return size >= 5 ? 0xffffffffu : ((1u << (1u << size)) - 1u); }

// Table of `cut` re-expressed over the larger `leaves`.
uint32_t expand(const Cut& cut, const std::array<int, kMaxCut>& leaves, int size) {
  int position[kMaxCut];
  for (int i = 0; i < cut.size; ++i)
    for (int j = 0; j < size; ++j)
      if (leaves[j] == cut.leaves[i]) position[i] = j;
  uint32_t table = 0;
  for (int m = 0; m < (1 << size); ++m) {
    int index = 0;
    for (int i = 0; i < cut.size; ++i)
      if (m >> position[i] & 1) index |= 1 << i;
    if (cut.table >> index & 1) table |= 1u << m;
  }
  return table;
}

bool depends(uint32_t table, int size, int variable) {
  for (int m = 0; m < (1 << size); ++m)
    if (!(m >> variable & 1) && ((table >> m) & 1) != ((table >> (m | (1 << variable))) & 1)) return true;
  return false;
}

// Drops leaves that the function does not depend on.
void shrink(Cut& cut) {
  for (int i = cut.size - 1; i >= 0; --i) {
    if (depends(cut.table, cut.size, i)) continue;
    uint32_t table = 0;
    int next = 0;
    for (int m = 0; m < (1 << cut.size); ++m) {
      if (m >> i & 1) continue;
      if (cut.table >> m & 1) table |= 1u << next;
      ++next;
    }
    for (int j = i; j + 1 < cut.size; ++j) cut.leaves[j] = cut.leaves[j + 1];
    --cut.size;
    cut.table = table;
  }
}

uint32_t flip_inputs(uint32_t table, int size, int phases) {
  uint32_t result = 0;
  for (int m = 0; m < (1 << size); ++m)
    if (table >> (m ^ phases) & 1) result |= 1u << m;
  return result;
}

uint64_t match_key(int size, uint32_t table) { return (static_cast<uint64_t>(size) << 32) | table; }

struct Match {
  int cell_class;
  std::array<int, kMaxCut> permutation;  // class input j takes cut leaf permutation[j]
};

struct Choice {
  double cost = kInfinity;
  bool via_inverter = false;
  int cut = -1;
  int phases = 0;
  Match match{};
};

}  // namespace

uint64_t literal_function(const Patch& patch, int literal, const std::vector<int>& leaves) {
  static const uint64_t patterns[6] = {0xAAAAAAAAAAAAAAAAull, 0xCCCCCCCCCCCCCCCCull, 0xF0F0F0F0F0F0F0F0ull,
                                       0xFF00FF00FF00FF00ull, 0xFFFF0000FFFF0000ull, 0xFFFFFFFF00000000ull};
  std::unordered_map<int, uint64_t> value;
  for (size_t i = 0; i < leaves.size() && i < 6; ++i) value[leaves[i]] = patterns[i];
  std::function<uint64_t(int)> node_value = [&](int node) -> uint64_t {
    auto found = value.find(node);
    if (found != value.end()) return found->second;
    const PatchNode& entry = patch.nodes[node];
    uint64_t result = 0;
    if (entry.kind == PatchNode::kConstant) {
      result = 0;
    } else if (entry.kind == PatchNode::kAnd) {
      uint64_t left = node_value(literal_node(entry.left)) ^ (literal_complement(entry.left) ? ~0ull : 0);
      uint64_t right = node_value(literal_node(entry.right)) ^ (literal_complement(entry.right) ? ~0ull : 0);
      result = left & right;
    } else {
      throw Error(kExitOther, "literal_function: node " + std::to_string(node) + " is not covered by the leaves");
    }
    value[node] = result;
    return result;
  };
  uint64_t result = node_value(literal_node(literal));
  if (literal_complement(literal)) result = ~result;
  int size = static_cast<int>(leaves.size());
  return size >= 6 ? result : result & ((1ull << (1u << size)) - 1);
}

MappedPatch map_patch(const Patch& patch, const std::vector<CellClass>& classes, const std::vector<int>& roots,
                      const std::vector<int>& node_component, double new_cell_penalty,
                      const std::set<int>& plain_states) {
  MappedPatch result;
  size_t count = patch.nodes.size();

  // CLASS COSTS AND MATCH TABLE
  std::vector<double> class_cost(classes.size(), kInfinity);
  int inverter_class = -1;
  for (size_t c = 0; c < classes.size(); ++c) {
    if (classes[c].available > 0) class_cost[c] = classes[c].penalty;
    else if (!classes[c].new_master.empty()) class_cost[c] = 1 + new_cell_penalty;
    if (classes[c].inverter && class_cost[c] < kInfinity &&
        (inverter_class < 0 || class_cost[c] < class_cost[inverter_class]))
      inverter_class = static_cast<int>(c);
  }
  double inverter_cost = inverter_class >= 0 ? class_cost[inverter_class] : kInfinity;

  std::unordered_map<uint64_t, std::vector<Match>> matches;
  for (size_t c = 0; c < classes.size(); ++c) {
    const CellClass& cell = classes[c];
    if (class_cost[c] == kInfinity || cell.inputs < 1 || cell.inputs > kMaxCut) continue;
    std::array<int, kMaxCut> permutation{};
    for (int j = 0; j < cell.inputs; ++j) permutation[j] = j;
    do {
      uint32_t table = 0;
      for (int m = 0; m < (1 << cell.inputs); ++m) {
        int index = 0;
        for (int j = 0; j < cell.inputs; ++j)
          if (m >> permutation[j] & 1) index |= 1 << j;
        if (cell.function >> index & 1) table |= 1u << m;
      }
      auto& list = matches[match_key(cell.inputs, table)];
      bool better = true;
      for (auto& existing : list)
        if (class_cost[existing.cell_class] <= class_cost[c]) better = false;
      if (better) list.assign(1, Match{static_cast<int>(c), permutation});
    } while (std::next_permutation(permutation.begin(), permutation.begin() + cell.inputs));
  }

  // ORDER AND REFERENCES
  std::vector<int> order, references(count, 0);
  std::vector<uint8_t> state(count, 0);
  std::function<void(int)> visit = [&](int node) {
    if (state[node]) return;
    state[node] = 1;
    const PatchNode& entry = patch.nodes[node];
    if (entry.kind == PatchNode::kAnd) {
      visit(literal_node(entry.left));
      visit(literal_node(entry.right));
      ++references[literal_node(entry.left)];
      ++references[literal_node(entry.right)];
    } else if (entry.kind == PatchNode::kGate) {
      for (const auto& [pin, literal] : entry.pins) {
        visit(literal_node(literal));
        ++references[literal_node(literal)];
      }
    }
    order.push_back(node);
  };
  for (int root : roots) {
    visit(literal_node(root));
    ++references[literal_node(root)];
  }

  // CUTS
  std::vector<std::vector<Cut>> cuts(count);
  for (int node : order) {
    const PatchNode& entry = patch.nodes[node];
    Cut trivial;
    if (entry.kind == PatchNode::kConstant) {
      trivial.size = 0;
      trivial.table = 0;
      cuts[node].push_back(trivial);
      continue;
    }
    trivial.size = 1;
    trivial.leaves[0] = node;
    trivial.table = 0x2;
    if (entry.kind != PatchNode::kAnd) {
      cuts[node].push_back(trivial);
      continue;
    }
    int left = literal_node(entry.left), right = literal_node(entry.right);
    std::vector<Cut> list;
    for (const Cut& a : cuts[left])
      for (const Cut& b : cuts[right]) {
        Cut merged;
        merged.size = 0;
        bool fits = true;
        std::array<int, 2 * kMaxCut> all{};
        int total = 0;
        for (int i = 0; i < a.size; ++i) all[total++] = a.leaves[i];
        for (int i = 0; i < b.size; ++i) all[total++] = b.leaves[i];
        std::sort(all.begin(), all.begin() + total);
        total = static_cast<int>(std::unique(all.begin(), all.begin() + total) - all.begin());
        if (total > kMaxCut) fits = false;
        if (!fits) continue;
        for (int i = 0; i < total; ++i) merged.leaves[i] = all[i];
        merged.size = total;
        uint32_t mask = mask_of(total);
        uint32_t ta = expand(a, merged.leaves, total) ^ (literal_complement(entry.left) ? mask : 0);
        uint32_t tb = expand(b, merged.leaves, total) ^ (literal_complement(entry.right) ? mask : 0);
        merged.table = ta & tb & mask;
        shrink(merged);
        bool duplicate = false;
        for (const Cut& other : list)
          if (other.size == merged.size && other.table == merged.table &&
              std::equal(other.leaves.begin(), other.leaves.begin() + other.size, merged.leaves.begin()))
            duplicate = true;
        if (!duplicate) list.push_back(merged);
      }
    std::stable_sort(list.begin(), list.end(), [](const Cut& a, const Cut& b) { return a.size < b.size; });
    if (list.size() > kCutsPerNode) list.resize(kCutsPerNode);
    list.push_back(trivial);  // kept last: parents may stop here, the node itself never matches it
    cuts[node] = std::move(list);
  }

  // COSTS
  std::vector<std::array<Choice, 2>> best(count);
  auto leaf_cost = [&](int node, int phase) -> double {
    const PatchNode& entry = patch.nodes[node];
    switch (entry.kind) {
      case PatchNode::kConstant: return 0;
      case PatchNode::kInput: {
        if ((phase == 1) == entry.complement) return 0;
        for (const auto& copy : entry.copies)
          if (copy.second == (phase == 1)) return 0;
        return inverter_cost;
      }
      case PatchNode::kRegister:
        if ((phase == 1) == entry.complement) return 0;
        return plain_states.count(entry.state) ? inverter_cost : 0.25;
      default: break;
    }
    double cost = best[node][phase].cost;
    return cost / std::max(1, references[node]);
  };

  for (int node : order) {
    const PatchNode& entry = patch.nodes[node];
    if (entry.kind == PatchNode::kGate) {
      // The kept gate's own cost is counted where it is realised.
      best[node][0].cost = 0;
      best[node][1].cost = inverter_cost;
      best[node][1].via_inverter = true;
      continue;
    }
    if (entry.kind != PatchNode::kAnd) continue;
    for (size_t c = 0; c + 1 < cuts[node].size(); ++c) {
      const Cut& cut = cuts[node][c];
      if (cut.size == 0) {
        // A constant function: no cell at all.
        for (int phase = 0; phase < 2; ++phase)
          if (best[node][phase].cost > 0) {
            best[node][phase] = Choice();
            best[node][phase].cost = 0;
            best[node][phase].cut = static_cast<int>(c);
          }
        continue;
      }
      uint32_t mask = mask_of(cut.size);
      for (int phases = 0; phases < (1 << cut.size); ++phases) {
        uint32_t table = flip_inputs(cut.table, cut.size, phases);
        double leaves = 0;
        for (int i = 0; i < cut.size; ++i) leaves += leaf_cost(cut.leaves[i], phases >> i & 1);
        if (leaves == kInfinity) continue;
        for (int phase = 0; phase < 2; ++phase) {
          auto found = matches.find(match_key(cut.size, phase ? (~table & mask) : table));
          if (found == matches.end()) continue;
          for (const Match& match : found->second) {
            double cost = class_cost[match.cell_class] + leaves;
            if (cost < best[node][phase].cost - 1e-9) {
              Choice& choice = best[node][phase];
              choice.cost = cost;
              choice.via_inverter = false;
              choice.cut = static_cast<int>(c);
              choice.phases = phases;
              choice.match = match;
            }
          }
        }
      }
    }
    for (int phase = 0; phase < 2; ++phase) {
      double other = best[node][1 - phase].cost + inverter_cost;
      if (!best[node][1 - phase].via_inverter && other < best[node][phase].cost - 1e-9) {
        best[node][phase] = best[node][1 - phase];
        best[node][phase].cost = other;
        best[node][phase].via_inverter = true;
      }
    }
  }

  // COVER
  std::map<std::pair<int, int>, Signal> realised;
  auto add_cell = [&](int cell_class, std::vector<Signal> inputs, int literal, int component) {
    MappedCell cell;
    cell.cell_class = cell_class;
    cell.inputs = std::move(inputs);
    cell.literal = literal;
    cell.component = component;
    result.cells.push_back(std::move(cell));
    result.cost += class_cost[cell_class];
    Signal signal;
    signal.kind = Signal::kCell;
    signal.cell = static_cast<int>(result.cells.size()) - 1;
    return signal;
  };

  std::function<Signal(int, int)> realise = [&](int literal, int component) -> Signal {
    int node = literal_node(literal), phase = literal_complement(literal) ? 1 : 0;
    auto key = std::make_pair(node, phase);
    auto found = realised.find(key);
    if (found != realised.end()) return found->second;
    const PatchNode& entry = patch.nodes[node];
    int own_component = node < static_cast<int>(node_component.size()) && node_component[node] >= 0
                            ? node_component[node]
                            : component;
    Signal signal;
    auto invert_of = [&](int other_literal) {
      if (inverter_class < 0) {
        result.problems.push_back("literal " + std::to_string(literal) + ": needs an inverter and none is free");
        return Signal();
      }
      Signal input = realise(other_literal, own_component);
      if (input.kind == Signal::kNone) return Signal();
      return add_cell(inverter_class, {input}, literal, own_component);
    };

    switch (entry.kind) {
      case PatchNode::kConstant:
        signal.kind = Signal::kConstant;
        signal.value = phase;
        break;
      case PatchNode::kInput: {
        std::vector<std::string> nets;
        if ((phase == 1) == entry.complement) nets.push_back(entry.net);
        for (const auto& copy : entry.copies)
          if (copy.second == (phase == 1)) nets.push_back(copy.first);
        if (nets.empty()) {
          signal = invert_of(literal ^ 1);
          break;
        }
        signal.kind = Signal::kNet;
        signal.net = nets[0];
        signal.copies.assign(nets.begin() + 1, nets.end());
        break;
      }
      case PatchNode::kRegister:
        if ((phase == 1) != entry.complement && plain_states.count(entry.state)) {
          signal = invert_of(literal ^ 1);
          break;
        }
        signal.kind = Signal::kRegister;
        signal.state = entry.state;
        signal.inverted = (phase == 1) != entry.complement;
        break;
      case PatchNode::kGate:
        if (phase == 1) {
          signal = invert_of(literal ^ 1);
        } else {
          int cell_class = -1;
          for (size_t c = 0; c < classes.size(); ++c)
            if (classes[c].key == "gate:" + entry.cell) cell_class = static_cast<int>(c);
          if (cell_class < 0 || class_cost[cell_class] == kInfinity) {
            result.problems.push_back("gate " + std::to_string(node) + " (" + entry.cell + "): no spare or site");
            break;
          }
          const CellClass& gate_class = classes[cell_class];
          std::vector<Signal> inputs(gate_class.pin_names.size());
          bool complete = gate_class.pin_names.size() == entry.pins.size();
          for (size_t j = 0; j < gate_class.pin_names.size() && complete; ++j) {
            auto pin = std::find_if(entry.pins.begin(), entry.pins.end(),
                                    [&](const auto& item) { return item.first == gate_class.pin_names[j]; });
            if (pin == entry.pins.end()) {
              complete = false;
              break;
            }
            inputs[j] = realise(pin->second, own_component);
            if (inputs[j].kind == Signal::kNone) complete = false;
          }
          if (!complete) {
            result.problems.push_back("gate " + std::to_string(node) + " (" + entry.cell + "): pins do not match the cell");
            break;
          }
          signal = add_cell(cell_class, inputs, literal, own_component);
          result.cells[signal.cell].gate_master = entry.cell;
        }
        break;
      case PatchNode::kAnd: {
        const Choice& choice = best[node][phase];
        if (choice.cost == kInfinity) {
          result.problems.push_back("node " + std::to_string(node) + ": no cover from the free functions");
          break;
        }
        if (choice.via_inverter) {
          signal = invert_of(literal ^ 1);
          break;
        }
        const Cut& cut = cuts[node][choice.cut];
        if (cut.size == 0) {
          signal.kind = Signal::kConstant;
          signal.value = static_cast<int>((cut.table & 1) ^ phase);
          break;
        }
        const CellClass& cell_class = classes[choice.match.cell_class];
        std::vector<Signal> inputs(cell_class.inputs);
        bool complete = true;
        for (int j = 0; j < cell_class.inputs; ++j) {
          int leaf = choice.match.permutation[j];
          int leaf_literal = make_literal(cut.leaves[leaf], choice.phases >> leaf & 1);
          inputs[j] = realise(leaf_literal, own_component);
          if (inputs[j].kind == Signal::kNone) complete = false;
        }
        if (complete) signal = add_cell(choice.match.cell_class, inputs, literal, own_component);
        break;
      }
      default:
        result.problems.push_back("node " + std::to_string(node) + " is undefined");
        break;
    }
    realised[key] = signal;
    return signal;
  };

  for (int root : roots) {
    int component = literal_node(root) < static_cast<int>(node_component.size()) ? node_component[literal_node(root)] : 0;
    result.literal_signal[root] = realise(root, std::max(component, 0));
  }
  return result;
}

}  // namespace pk::physical
