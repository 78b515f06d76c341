#pragma once

#include <algorithm>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "core/netlist.h"
#include "logic/aig.h"
#include "logic/model.h"

namespace pk::logic {

struct DiffOptions {
  int conflict_limit = 20000;
  int words = 64;  // 64 patterns a word
  unsigned seed = 1;
  std::string spare_pattern;
  std::map<std::string, std::string> register_hints;  // current instance -> revised instance
};

struct Pair {
  std::string kind;  // port, register, latch, macro, output
  std::string current, revised;
  std::string method;  // name, qnet, structure, hint
};

struct FailingPoint {
  PointKind kind = PointKind::kData;
  int current_output = -1;  // index into current.outputs
  int revised_output = -1;
  int current_element = -1;
  int revised_element = -1;
  std::string name;
  Verdict verdict = Verdict::kDifferent;
  std::string note;
};

// A current net equal (or complementary) to an AIG node.
struct Copy {
  int net = -1;
  bool inverted = false;
};

class Diff {
 public:
  Diff(const Netlist& current, const Netlist& revised, const DiffOptions& options);

  // Pairs, builds the AIG and finds the failing points.
  void run();

  DiffOptions options;
  Side current;
  Side revised;
  Aig aig;
  std::unique_ptr<Simulation> simulation;
  std::unique_ptr<Prover> prover;
  std::vector<Pair> pairs;
  std::vector<FailingPoint> failing;
  int undecided = 0;  // failing points whose proof hit the limit
  int equal_neighbours = 0;  // neighbours of sampled patterns on which their pair is equal
  std::vector<int> flipped_inputs;  // per neighbour, the input flipped
  int observable_neighbours = 0;  // equal neighbours that a second flip makes differ again
  int earlier_patterns = 0;       // written before the sampling
  int unpaired_current_outputs = 0;
  int unpaired_revised_outputs = 0;

  // Literal of revised element outputs that have no partner (added state).
  std::map<int, Lit> added_state;  // revised element -> state literal

  // Proves a == b with the options' limit, refining the simulation with the
  // counterexample.
  Verdict prove(Lit a, Lit b, int conflict_limit = -1);
  // Current nets proved equal to the literal, best first, skipping nets the
  // filter rejects.
  template <class Filter>
  std::vector<Copy> copies(Lit literal, int limit, Filter reject);
  std::vector<Copy> copies(Lit literal, int limit = 4) {
    return copies(literal, limit, [](int) { return false; });
  }
  // Adds the prover's last counterexample to the patterns and resimulates.
  void refine();
  // Up to `count` varied counterexamples of the pairs into the patterns, so
  // that rare differences are seen by more than a few patterns, each with a
  // neighbour. Neighbours flip a preferred input where one is in the cone.
  int sample_differences(const std::vector<std::pair<Lit, Lit>>& pairs, int count,
                         const std::vector<char>& preferred = {});
  int kept_patterns() const { return kept_patterns_; }
  // Sampled patterns, neighbours and earlier patterns that the kept slots
  // still hold, matched by content
  struct KeptContent {
    int sampled = 0, sampled_of = 0;
    int neighbours = 0, neighbours_of = 0;
    int earlier = 0, earlier_of = 0;
  };
  KeptContent kept_content() const;
  // Current nets whose simulation equals the literal, unproved.
  std::vector<Copy> simulated_copies(Lit literal);
  // Structural key of a net through buffers and inverter pairs (async rule).
  uint64_t structural_key(const Side& side, int net, bool& inverted);

 private:
  void pair_ports();
  void pair_elements();
  void pair_by_structure();
  void assign_inputs();
  void pair_outputs();
  void compare();
  void index_current_nets();
  void add_counterexample();

  std::map<std::string, Lit> port_inputs_;
  std::map<std::pair<int, std::string>, Lit> macro_inputs_;  // (current element, pin)
  std::vector<Lit> current_state_, revised_state_;
  std::multimap<uint64_t, int> current_net_index_;  // simulation key -> net
  size_t indexed_nodes_ = 0;
  int counterexamples_ = 0;
  int kept_patterns_ = 0;  // sampled differing patterns, never overwritten
  std::vector<std::vector<bool>> sampled_written_, neighbours_written_, earlier_written_;  // as simulated
  int pattern_slot(int written) const;
  int next_pattern_slot();
  std::vector<std::vector<bool>> pending_;
  std::map<std::pair<int, Lit>, Verdict> proofs_;
  std::map<std::pair<const Side*, int>, std::pair<uint64_t, bool>> structural_cache_;
  std::map<std::vector<uint64_t>, uint64_t> structural_ids_;
};

// Two failed proofs end the search: the simulation then no longer tells
// the candidates apart, and each further proof costs a full SAT call.
template <class Filter>
std::vector<Copy> Diff::copies(Lit literal, int limit, Filter reject) {
  std::vector<Copy> result;
  int failed = 0;
  for (const auto& candidate : simulated_copies(literal)) {
    if (static_cast<int>(result.size()) >= limit || failed >= 2) break;
    if (reject(candidate.net)) continue;
    Lit net_lit = negate_if(current.net_literal[candidate.net], candidate.inverted);
    if (prove(net_lit, literal, std::min(options.conflict_limit, 2000)) == Verdict::kEqual) result.push_back(candidate);
    else ++failed;
  }
  return result;
}

// One line of pairing and failing-point counts.
std::string summary_line(const Diff& diff);

// Equal at every output, register, latch and macro input, and every clock.
struct Proof {
  bool equal = true;
  bool undecided = false;
  std::vector<std::string> lines;
};
Proof prove_netlists(const Netlist& golden, const Netlist& revised, const DiffOptions& options);

// TABLES
std::string pairs_text(const Diff& diff);
std::string failing_text(const Diff& diff);

}  // namespace pk::logic
