#pragma once

#include <cstdint>
#include <memory>
#include <unordered_map>
#include <vector>

namespace CaDiCaL {
class Solver;
}

namespace pk::logic {

// Literal: node * 2 + complement. Node 0 is constant false.
using Lit = uint32_t;
constexpr Lit kFalse = 0;
constexpr Lit kTrue = 1;
constexpr Lit kNoLit = 0xffffffffu;

inline uint32_t node_of(Lit lit) { return lit >> 1; }
inline bool complemented(Lit lit) { return lit & 1; }
inline Lit make_lit(uint32_t node, bool complement = false) { return (node << 1) | (complement ? 1u : 0u); }
inline Lit negate(Lit lit) { return lit ^ 1u; }
inline Lit negate_if(Lit lit, bool condition) { return lit ^ (condition ? 1u : 0u); }

class Aig {
 public:
  Aig();

  Lit add_input();
  Lit add_and(Lit a, Lit b);
  Lit add_or(Lit a, Lit b) { return negate(add_and(negate(a), negate(b))); }
  Lit add_xor(Lit a, Lit b);
  Lit add_mux(Lit select, Lit one, Lit zero);

  size_t size() const { return fanin0_.size(); }
  bool is_input(uint32_t node) const { return node != 0 && fanin0_[node] == kNoLit; }
  bool is_and(uint32_t node) const { return node != 0 && fanin0_[node] != kNoLit; }
  Lit fanin0(uint32_t node) const { return fanin0_[node]; }
  Lit fanin1(uint32_t node) const { return fanin1_[node]; }
  int input_index(uint32_t node) const { return input_index_[node]; }
  const std::vector<uint32_t>& inputs() const { return inputs_; }
  uint32_t level(uint32_t node) const { return level_[node]; }

 private:
  std::vector<Lit> fanin0_, fanin1_;
  std::vector<uint32_t> level_;
  std::vector<int> input_index_;
  std::vector<uint32_t> inputs_;
  std::unordered_map<uint64_t, uint32_t> table_;
};

// BIT-PARALLEL SIMULATION
// words x 64 patterns for every node, inputs random unless set.
class Simulation {
 public:
  Simulation(const Aig& aig, int words, uint64_t seed);

  int words() const { return words_; }
  // Extends the node table to nodes added to the AIG since the last update.
  void update();
  // Sets one pattern bit of an input and resimulates everything.
  void set_pattern(int pattern, const std::vector<bool>& input_values);
  std::vector<bool> pattern(int pattern) const;  // input values of one pattern
  void resimulate();
  const uint64_t* values(uint32_t node) const { return &values_[size_t(node) * words_]; }
  uint64_t word(Lit lit, int index) const {
    uint64_t value = values_[size_t(node_of(lit)) * words_ + index];
    return complemented(lit) ? ~value : value;
  }
  bool equal(Lit a, Lit b) const;
  // Hash of the node's values, normalized so that a node and its complement
  // share a key; `flipped` tells whether the normalization complemented it.
  uint64_t key(uint32_t node, bool& flipped) const;

 private:
  void simulate_node(uint32_t node);
  const Aig& aig_;
  int words_;
  uint64_t state_;
  std::vector<uint64_t> values_;
  size_t done_ = 0;
};

// SAT
enum class Verdict { kEqual, kDifferent, kUndecided };

class Prover {
 public:
  explicit Prover(const Aig& aig);
  ~Prover();

  // a == b under the conflict limit. On kDifferent the counterexample input
  // values are left in counterexample().
  Verdict equal(Lit a, Lit b, int conflict_limit);
  // Every pair equal, in one call.
  Verdict all_equal(const std::vector<std::pair<Lit, Lit>>& pairs, int conflict_limit);
  // Random default phases for the encoded inputs, so that the next
  // counterexamples differ from the last ones.
  void shuffle_phases(uint64_t seed);
  // Learns a == b for later calls (only after it has been proved).
  void assume_equal(Lit a, Lit b);
  const std::vector<bool>& counterexample() const { return counterexample_; }
  long calls() const { return calls_; }

 private:
  int variable(Lit lit);
  void encode(uint32_t node);
  void read_counterexample();
  const Aig& aig_;
  std::unique_ptr<CaDiCaL::Solver> solver_;
  std::vector<int> variable_of_;
  int next_variable_ = 1;
  std::vector<bool> counterexample_;
  long calls_ = 0;
};

}  // namespace pk::logic
