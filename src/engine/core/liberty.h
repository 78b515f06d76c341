#pragma once

#include <cmath>
#include <cstdint>
#include <map>
#include <memory>
#include <string>
#include <vector>

namespace pk {

// BOOLEAN FUNCTIONS
// A Liberty function string as a small expression tree. Variables are pin or
// internal-state names (IQ, IQN, int_GATE) in order of first appearance.
class BoolExpr {
 public:
  enum Kind { kConst0, kConst1, kVar, kNot, kAnd, kOr, kXor };
  struct Node {
    Kind kind;
    int left = -1;  // child node, or variable index for kVar
    int right = -1;
  };

  static BoolExpr parse(const std::string& text);  // throws pk::Error on syntax
  bool empty() const { return root_ < 0; }
  int root() const { return root_; }
  const std::vector<Node>& nodes() const { return nodes_; }
  const std::vector<std::string>& variables() const { return variables_; }
  const std::string& text() const { return text_; }
  int variable(const std::string& name) const;  // -1 if not used

  // Word-parallel evaluation, one word per variable.
  uint64_t evaluate(const std::vector<uint64_t>& values) const;
  // Truth table over `inputs` (at most 6): bit m is the value for minterm m,
  // input i taking bit i of m. Throws when the function uses another name.
  uint64_t truth_table(const std::vector<std::string>& inputs) const;

 private:
  int add(Kind kind, int left, int right);
  std::vector<Node> nodes_;
  std::vector<std::string> variables_;
  std::string text_;
  int root_ = -1;
};

// NLDM TABLES
struct LookupTable {
  std::string variable_1, variable_2;  // from the template
  std::vector<double> index_1, index_2;
  std::vector<double> values;  // index_1 major, size index_1 x max(1, index_2)

  bool empty() const { return values.empty(); }
  // Bilinear interpolation, linear extrapolation outside the index range.
  double lookup(double x1, double x2 = 0) const;
  // Same, with the axes taken by meaning (input_net_transition,
  // total_output_net_capacitance, related_pin_transition,
  // constrained_pin_transition) whatever their order in the template.
  double lookup_slew_load(double slew, double load) const;
};

struct TimingArc {
  std::string related_pin;
  std::string timing_sense;  // positive_unate, negative_unate, non_unate
  std::string timing_type;   // combinational, rising_edge, clear, setup_rising, ...
  std::string when;
  LookupTable cell_rise, cell_fall, rise_transition, fall_transition;
  LookupTable rise_constraint, fall_constraint;
};

enum class PinDirection { kInput, kOutput, kInout, kInternal };

struct LibPin {
  std::string name;  // bus bits as NAME[i]
  PinDirection direction = PinDirection::kInput;
  double capacitance = 0;
  double rise_capacitance = NAN, fall_capacitance = NAN;
  double max_transition = NAN;
  double max_capacitance = NAN;
  double max_fanout = NAN;
  bool clock = false;
  bool clock_gate_enable = false;
  bool clock_gate_clock = false;
  bool clock_gate_output = false;
  std::string function_text;
  BoolExpr function;
  std::string three_state;
  std::string state_function;
  std::string bus;  // bus name for bus bits, else empty
  int bus_bit = -1;
  std::vector<TimingArc> timing;

  bool is_input() const { return direction == PinDirection::kInput; }
  bool is_output() const { return direction == PinDirection::kOutput; }
  double rise_cap() const { return std::isnan(rise_capacitance) ? capacitance : rise_capacitance; }
  double fall_cap() const { return std::isnan(fall_capacitance) ? capacitance : fall_capacitance; }
};

// ff or latch group. For a latch, clocked_on holds the enable and next_state
// the data_in.
struct Sequential {
  bool latch = false;
  std::string state, state_inverted;  // IQ, IQN
  BoolExpr clocked_on, next_state, clear, preset;
  std::string clear_preset_var1, clear_preset_var2;
};

struct LibCell {
  std::string name;
  double area = 0;
  std::vector<LibPin> pins;
  std::map<std::string, int> pin_index;
  std::vector<Sequential> sequential;  // the test_cell copy of a scan cell is left out
  bool has_statetable = false;
  bool memory = false;
  std::string clock_gating;  // clock_gating_integrated_cell, else empty
  bool dont_use = false;
  bool is_pad = false;

  // Derived after reading.
  bool combinational = false;  // every output has a function, no state
  bool flip_flop = false;
  bool latch = false;
  bool clock_gate = false;
  bool macro = false;  // state with no function described (SRAM and other black boxes)
  bool tie = false;
  bool filler = false;  // fill and decap: no signal pins
  bool antenna = false;
  bool buffer = false;
  bool inverter = false;

  const LibPin* pin(const std::string& name) const;
  int find_pin(const std::string& name) const;  // -1 if absent
  std::vector<int> inputs() const;
  std::vector<int> outputs() const;
};

struct Library {
  std::string name;
  std::string file;
  double time_unit = 1;         // ns per Liberty time unit
  double capacitance_unit = 1;  // pF per Liberty capacitance unit
  double resistance_unit = 1;   // kOhm per Liberty resistance unit
  double default_max_fanout = NAN;
  double default_max_transition = NAN;
  double default_max_capacitance = NAN;
  double default_input_pin_cap = 0;
  double nom_voltage = NAN, nom_temperature = NAN;
  double slew_derate_from_library = 1;
  std::vector<LibCell> cells;
  std::map<std::string, int> cell_index;

  const LibCell* cell(const std::string& name) const;
};

// Reads one Liberty file. Times come out in ns, capacitance in pF and
// resistance in kOhm, whatever the file's units.
std::shared_ptr<Library> read_liberty(const std::string& path);

// Liberty of each corner. The logic side uses the first corner only, since
// functions do not change with the corner.
struct LibrarySet {
  std::vector<std::string> corners;
  std::map<std::string, std::vector<std::shared_ptr<Library>>> libraries;

  void add(const std::string& corner, const std::string& path);
  const LibCell* cell(const std::string& corner, const std::string& name) const;
  const LibCell* cell(const std::string& name) const;  // first corner holding it
  const Library* library_of(const std::string& corner, const std::string& cell_name) const;
  const Library* library_of(const std::string& cell_name) const;
};

}  // namespace pk
