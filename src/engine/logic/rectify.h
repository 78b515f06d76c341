#pragma once

#include <map>
#include <set>
#include <string>
#include <vector>

#include "logic/diff.h"

namespace pk::logic {

struct RectifyOptions {
  bool metal_only = false;
  int max_rounds = 6;        // SAT refinements of the joint set
  int max_candidates = 600;  // nets tried per search, roots first, then by reach
  int max_counterexamples = 512;  // added from the outputs of a rejected set that still simulate equal
  int max_refits = 24;       // proofs of one set with its functions found again
  int max_steps = 48;        // greedy commits a round
  long candidate_budget = 120000;  // candidate evaluations in all; no round or greedy step starts past it
  std::set<std::string> dont_touch_nets, dont_touch_cells;  // no fix drives a pin of these
};

// patch.tsv as records, grouped under their failing point.
struct PatchPoint {
  PointKind kind = PointKind::kData;
  std::string name;
  std::string unmapped;  // reason when the logic found no fix (GATED_CLOCK, UNDECIDED, ...)
  std::vector<std::string> records;
};

struct PatchSummary {
  int data_points = 0, async_points = 0, clock_points = 0, state_points = 0;
  int rectification_pins = 0;
  int pin_moves = 0;
  int nodes = 0;  // and and gate records
  int removed = 0;
  int fallback_points = 0;
  int rounds = 0;
  long evaluations = 0;  // candidate evaluations of the logic stage
};

class Rectifier {
 public:
  Rectifier(Diff& diff, const RectifyOptions& options);

  void run();
  std::string text() const;  // patch.tsv
  const PatchSummary& summary() const { return summary_; }
  const std::vector<PatchPoint>& points() const { return points_; }

 private:
  struct Fix {
    int net = -1;                // current net whose sinks are rectified
    std::vector<int> sinks;      // load terminal indices on that net (instance, connection)
    std::vector<Terminal> pins;  // the sink pins
    Lit function = kNoLit;       // revised literal to drive them with
    int move_net = -1;           // existing current net carrying the function
    bool move_inverted = false;
    double cost = 0;
    int depth = 0;
    long care = 0;               // patterns that decided its function
    int reach = 0;               // failing points in its fan-out
    bool root = false;           // where the change starts
    bool unshared = false;       // loads that reach equal outputs left out
    int output = -1;             // fallback: current pseudo-output index
  };

  // Window and simulation
  void build_window();
  void load_words(std::vector<uint64_t>& words, int net) const;
  void evaluate(const std::map<std::pair<int, int>, const uint64_t*>& overrides, std::vector<int>& touched);
  void load_base();
  std::vector<char> root_inputs();
  void find_candidates();
  bool make_candidate(int net, int depth, int reach, bool root, bool unshared, Fix& fix);
  bool breaks(const Terminal& sink);
  bool dont_touch_net(int net) const;
  bool dont_touch_pin(const Terminal& pin) const;
  std::vector<Fix> select(bool resume = false);
  bool settles(const Fix& fix, const std::vector<uint64_t>& words, std::vector<int>& points);
  void cover(const std::vector<std::vector<int>>& settled);
  bool accept(std::vector<Fix>& fixes);
  bool refit(std::vector<Fix>& fixes, double bound);
  std::vector<Lit> propagate(const std::map<std::pair<int, int>, Lit>& overrides, std::vector<char>& dirty);
  double correspond(const Terminal& pin, int current_net, int revised_net, bool invert, int depth,
                    std::vector<Fix>& out);
  std::vector<Fix> correspondence();
  int new_cells(uint32_t node);
  Fix pin_fix(const Terminal& pin, int net, Lit function) const;
  Fix own_pin_fix(int point_index);
  std::vector<int> still_wrong(const std::vector<Fix>& fixes);
  void forbid(const std::vector<Fix>& fixes);
  std::set<int> reached_nets(const Fix& fix) const;

  // Patch building
  std::string node_for(Lit literal);
  std::string structural_node(const Side& side, int net);
  std::string input_record(int net, bool inverted);
  void emit_data(const std::vector<Fix>& fixes);
  void plan_async();
  void emit_async();
  void fix_clocks();
  void emit_clock();
  void emit_state();
  void emit_removals(const std::vector<Fix>& fixes);
  void check_loops();

  Diff& diff_;
  RectifyOptions options_;
  Side& current_;
  int words_;

  std::vector<int> data_points_;     // indices into diff.failing
  std::vector<char> in_window_;      // per instance: 1 in the failing cones, 2 in their fan-out
  std::vector<int> window_order_;    // instances, topological
  std::vector<int> position_;        // per instance: index in side order
  std::vector<char> queued_;         // per instance: waiting in evaluate
  std::vector<std::vector<uint64_t>> base_;   // per window net (or -), words
  std::vector<int> net_slot_;        // per net: slot in base_ or -1
  std::vector<int> window_nets_;
  std::vector<int> protected_;       // nets of equal pseudo-outputs in the window's fan-out
  std::vector<char> protected_slot_;
  std::vector<char> shared_;         // per instance: window cell that reaches an equal output
  std::map<std::pair<int, int>, bool> breaks_;  // shared sink -> driving it alone changes an equal output
  std::vector<std::vector<int>> points_of_slot_;
  std::vector<int> fanout_stamp_;
  std::vector<int> support_;         // per net: stamp of the fan-in of the candidate net
  int support_stamp_ = 0;
  int stamp_ = 0;
  std::vector<std::vector<uint64_t>> value_;  // working copy per slot
  std::vector<std::vector<uint64_t>> target_; // per data point
  std::vector<int> point_net_;       // per data point: current net at the pin
  std::vector<Fix> candidates_;
  std::vector<uint32_t> revised_nodes_;  // cones of the failing points
  std::map<std::pair<int, int>, std::vector<uint64_t>> committed_;  // pins of fixes chosen this round
  std::map<int, std::vector<uint64_t>> forced_;                     // failing points driven directly
  std::set<int> committed_nets_;
  Fix widest_;  // the single candidate that leaves the fewest wrong bits
  std::vector<Fix> covering_;  // fixes that each set all the points they change right
  long evaluations_ = 0;       // candidates evaluated so far, against candidate_budget
  int sample_count_ = 0;       // sampled differing patterns, in the first slots
  std::vector<std::vector<uint64_t>> reference_;                    // protected outputs before any fix
  std::vector<char> forbidden_;      // per net: in the fan-out of a rectification pin
  std::vector<char> dont_touch_net_, dont_touch_cell_;
  std::vector<std::pair<Lit, Lit>> last_pairs_;  // of the last joint check
  std::vector<int> last_pair_outputs_;
  std::map<uint32_t, int> cone_cost_;

  struct AsyncGroup {
    std::vector<int> points;      // failing point indices of one revised function
    std::vector<Terminal> pins;   // where the copy is driven
  };
  std::vector<AsyncGroup> async_groups_;
  std::vector<Lit> fixed_clock_;  // per current element, with the async fixes in

  // Patch text state
  std::vector<PatchPoint> points_;
  PatchPoint* open_ = nullptr;
  std::map<Lit, std::string> node_text_;      // AIG literal -> patch literal (functional)
  std::vector<char> revised_net_node_;        // AIG nodes that a revised net carries
  std::map<std::pair<const Side*, int>, std::string> structural_text_;
  std::map<int, std::string> state_output_;   // revised element -> patch node of its output
  std::map<std::pair<int, bool>, std::string> input_text_;
  std::multimap<uint64_t, std::pair<int, bool>> structural_index_;  // current nets by structure
  bool structural_indexed_ = false;
  int next_node_ = 2;
  std::vector<std::string> pending_;          // node records of the point being built
  PatchSummary summary_;
};

}  // namespace pk::logic
