#include "aig.h"

#include <cadical.hpp>

#include <algorithm>

namespace pk::logic {

// AIG
Aig::Aig() {
  fanin0_.push_back(kNoLit);
  fanin1_.push_back(kNoLit);
  level_.push_back(0);
  input_index_.push_back(-1);
}

Lit Aig::add_input() {
  uint32_t node = static_cast<uint32_t>(fanin0_.size());
  fanin0_.push_back(kNoLit);
  fanin1_.push_back(kNoLit);
  level_.push_back(0);
  input_index_.push_back(static_cast<int>(inputs_.size()));
  inputs_.push_back(node);
  return make_lit(node);
}

Lit Aig::add_and(Lit a, Lit b) {
  if (a > b) std::swap(a, b);
  if (a == kFalse) return kFalse;
  if (a == kTrue) return b;
  if (a == b) return a;
  if (a == negate(b)) return kFalse;
  uint64_t key = (uint64_t(a) << 32) | b;
  auto found = table_.find(key);
  if (found != table_.end()) return make_lit(found->second);
  uint32_t node = static_cast<uint32_t>(fanin0_.size());
  fanin0_.push_back(a);
  fanin1_.push_back(b);
  level_.push_back(1 + std::max(level_[node_of(a)], level_[node_of(b)]));
  input_index_.push_back(-1);
  table_.emplace(key, node);
  return make_lit(node);
}

Lit Aig::add_xor(Lit a, Lit b) {
  Lit both = add_and(a, b);
  Lit neither = add_and(negate(a), negate(b));
  return add_and(negate(both), negate(neither));
}

Lit Aig::add_mux(Lit select, Lit one, Lit zero) {
  return add_or(add_and(select, one), add_and(negate(select), zero));
}

// SIMULATION
Simulation::Simulation(const Aig& aig, int words, uint64_t seed)
    : aig_(aig), words_(words), state_(seed * 0x9E3779B97F4A7C15ull + 0x2545F4914F6CDD1Dull) {
  update();
}

void Simulation::simulate_node(uint32_t node) {
  uint64_t* out = &values_[size_t(node) * words_];
  if (node == 0) {
    std::fill(out, out + words_, 0);
    return;
  }
  if (aig_.is_input(node)) {
    for (int w = 0; w < words_; ++w) {
      // xorshift64*
      state_ ^= state_ >> 12;
      state_ ^= state_ << 25;
      state_ ^= state_ >> 27;
      out[w] = state_ * 0x2545F4914F6CDD1Dull;
    }
    return;
  }
  Lit a = aig_.fanin0(node), b = aig_.fanin1(node);
  const uint64_t* va = &values_[size_t(node_of(a)) * words_];
  const uint64_t* vb = &values_[size_t(node_of(b)) * words_];
  uint64_t ma = complemented(a) ? ~0ull : 0, mb = complemented(b) ? ~0ull : 0;
  for (int w = 0; w < words_; ++w) out[w] = (va[w] ^ ma) & (vb[w] ^ mb);
}

void Simulation::update() {
  values_.resize(aig_.size() * size_t(words_));
  for (; done_ < aig_.size(); ++done_) simulate_node(static_cast<uint32_t>(done_));
}

void Simulation::set_pattern(int pattern, const std::vector<bool>& input_values) {
  int word = (pattern / 64) % words_;
  uint64_t bit = uint64_t(1) << (pattern % 64);
  for (size_t i = 0; i < aig_.inputs().size() && i < input_values.size(); ++i) {
    uint64_t& value = values_[size_t(aig_.inputs()[i]) * words_ + word];
    value = input_values[i] ? (value | bit) : (value & ~bit);
  }
}

std::vector<bool> Simulation::pattern(int pattern) const {
  int word = (pattern / 64) % words_;
  uint64_t bit = uint64_t(1) << (pattern % 64);
  std::vector<bool> input_values(aig_.inputs().size());
  for (size_t i = 0; i < input_values.size(); ++i)
    input_values[i] = (values_[size_t(aig_.inputs()[i]) * words_ + word] & bit) != 0;
  return input_values;
}

void Simulation::resimulate() {
  for (size_t node = 1; node < aig_.size(); ++node)
    if (aig_.is_and(static_cast<uint32_t>(node))) simulate_node(static_cast<uint32_t>(node));
}

bool Simulation::equal(Lit a, Lit b) const {
  for (int w = 0; w < words_; ++w)
    if (word(a, w) != word(b, w)) return false;
  return true;
}

uint64_t Simulation::key(uint32_t node, bool& flipped) const {
  const uint64_t* v = values(node);
  flipped = v[0] & 1;
  uint64_t mask = flipped ? ~0ull : 0;
  uint64_t hash = 1469598103934665603ull;
  for (int w = 0; w < words_; ++w) {
    hash ^= v[w] ^ mask;
    hash *= 1099511628211ull;
    hash ^= hash >> 29;
  }
  return hash;
}

// PROVER
Prover::Prover(const Aig& aig) : aig_(aig), solver_(new CaDiCaL::Solver) {}

Prover::~Prover() = default;

void Prover::encode(uint32_t root) {
  std::vector<uint32_t> stack{root};
  while (!stack.empty()) {
    uint32_t node = stack.back();
    if (variable_of_[node]) {
      stack.pop_back();
      continue;
    }
    if (node == 0) {
      variable_of_[0] = next_variable_++;
      solver_->add(-variable_of_[0]);
      solver_->add(0);
      stack.pop_back();
      continue;
    }
    if (aig_.is_input(node)) {
      variable_of_[node] = next_variable_++;
      stack.pop_back();
      continue;
    }
    uint32_t a = node_of(aig_.fanin0(node)), b = node_of(aig_.fanin1(node));
    if (!variable_of_[a] || !variable_of_[b]) {
      if (!variable_of_[a]) stack.push_back(a);
      if (!variable_of_[b]) stack.push_back(b);
      continue;
    }
    stack.pop_back();
    int out = next_variable_++;
    variable_of_[node] = out;
    int x = complemented(aig_.fanin0(node)) ? -variable_of_[a] : variable_of_[a];
    int y = complemented(aig_.fanin1(node)) ? -variable_of_[b] : variable_of_[b];
    solver_->add(-out);
    solver_->add(x);
    solver_->add(0);
    solver_->add(-out);
    solver_->add(y);
    solver_->add(0);
    solver_->add(out);
    solver_->add(-x);
    solver_->add(-y);
    solver_->add(0);
  }
}

int Prover::variable(Lit lit) {
  if (variable_of_.size() < aig_.size()) variable_of_.resize(aig_.size(), 0);
  encode(node_of(lit));
  int v = variable_of_[node_of(lit)];
  return complemented(lit) ? -v : v;
}

void Prover::read_counterexample() {
  counterexample_.assign(aig_.inputs().size(), false);
  for (size_t i = 0; i < aig_.inputs().size(); ++i) {
    uint32_t node = aig_.inputs()[i];
    if (node < variable_of_.size() && variable_of_[node]) counterexample_[i] = solver_->val(variable_of_[node]) > 0;
  }
}

Verdict Prover::equal(Lit a, Lit b, int conflict_limit) {
  if (a == b) return Verdict::kEqual;
  if (a == negate(b)) {
    counterexample_.assign(aig_.inputs().size(), false);
    return Verdict::kDifferent;
  }
  int x = variable(a), y = variable(b);
  bool undecided = false;
  for (int side = 0; side < 2; ++side) {
    ++calls_;
    solver_->assume(side ? x : -x);
    solver_->assume(side ? -y : y);
    if (conflict_limit > 0) solver_->limit("conflicts", conflict_limit);
    int result = solver_->solve();
    if (result == 10) {
      read_counterexample();
      return Verdict::kDifferent;
    }
    if (result != 20) undecided = true;
  }
  if (undecided) return Verdict::kUndecided;
  assume_equal(a, b);
  return Verdict::kEqual;
}

Verdict Prover::all_equal(const std::vector<std::pair<Lit, Lit>>& pairs, int conflict_limit) {
  std::vector<int> differences;
  for (const auto& pair : pairs) {
    if (pair.first == pair.second) continue;
    int x = variable(pair.first), y = variable(pair.second);
    int d = next_variable_++;
    // d -> (x xor y)
    solver_->add(-d);
    solver_->add(x);
    solver_->add(y);
    solver_->add(0);
    solver_->add(-d);
    solver_->add(-x);
    solver_->add(-y);
    solver_->add(0);
    differences.push_back(d);
  }
  if (differences.empty()) return Verdict::kEqual;
  int activation = next_variable_++;
  solver_->add(-activation);
  for (int d : differences) solver_->add(d);
  solver_->add(0);
  ++calls_;
  solver_->assume(activation);
  if (conflict_limit > 0) solver_->limit("conflicts", conflict_limit);
  int result = solver_->solve();
  if (result == 10) read_counterexample();
  solver_->add(-activation);
  solver_->add(0);
  if (result == 10) return Verdict::kDifferent;
  if (result == 20) return Verdict::kEqual;
  return Verdict::kUndecided;
}

void Prover::shuffle_phases(uint64_t seed) {
  uint64_t state = seed * 0x9E3779B97F4A7C15ull + 1;
  for (uint32_t node : aig_.inputs()) {
    if (node >= variable_of_.size() || !variable_of_[node]) continue;
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    int v = variable_of_[node];
    solver_->phase((state * 0x2545F4914F6CDD1Dull) >> 63 ? v : -v);
  }
}

void Prover::assume_equal(Lit a, Lit b) {
  int x = variable(a), y = variable(b);
  solver_->add(-x);
  solver_->add(y);
  solver_->add(0);
  solver_->add(x);
  solver_->add(-y);
  solver_->add(0);
}

}  // namespace pk::logic
