#pragma once

#include <map>
#include <memory>
#include <string>
#include <vector>

#include "physical/design.h"
#include "physical/spef.h"

namespace pk::physical {

// Resistance and capacitance per um of one corner, fitted to the block's own
// sign-off SPEF against routed lengths.
struct WireFit {
  std::string corner;
  double resistance = 0;   // kOhm per um
  double capacitance = 0;  // pF per um
  double connection_resistance = 0;   // kOhm per driver-to-sink connection, vias mostly
  double connection_capacitance = 0;  // pF per connection
  double resistance_residual = 0;   // relative RMS error of the fit
  double capacitance_residual = 0;
  int nets = 0;
  std::string length_source;  // routed_length or pin spread
};

WireFit fit_wire(const Design& design, const Spef& spef, int corner);

// EDIT
// Pins below the export's pin count are existing pins; the rest are the
// edit's own, in order. Cells are indexed the same way.
struct EditCell {
  int existing = -1;  // a used spare, else a new cell
  std::string master;
  Point at;
  std::vector<int> pins;
};

struct EditPin {
  int cell = -1;  // index into Edit::cells
  std::string port;
  Direction direction = Direction::kInput;
  Point at;
};

struct EditNet {
  int existing = -1;  // changed existing net, else new
  std::string name;
  std::vector<int> pins;  // every pin after the edit
};

// A used spare flip-flop: its D and clock, and the current register whose
// endpoint gives the capture side.
struct EditRegister {
  int cell = -1;        // index into Edit::cells
  int sibling_pin = -1; // data pin of a current register with the same clock function
};

struct Edit {
  std::vector<EditCell> cells;
  std::vector<EditPin> pins;
  std::vector<EditNet> nets;
  std::vector<EditRegister> registers;
  std::vector<int> removed;  // existing cells whose checks are gone, for the block figures
};

// JUDGEMENT
struct EndpointResult {
  int scenario = 0;
  int pin = -1;  // overlay pin
  std::string name;
  Check check = Check::kSetup;
  bool late = true;
  std::string group;  // exported group number, "-" for a group new to the scenario
  double reference = 0, delta = 0, margin = 0, predicted = 0;
  bool is_new = false;
  bool changed = true;   // false for the untouched rows of a changed endpoint
  bool feasible = true;
  bool shared_clock = false;  // a shared clock pin bounded the start-point spread
  double margin_saved = 0;    // against the whole capture spread, ns
};

// Block figures per check kind (late, early). An endpoint counts at its worst
// over groups and transitions, a row that the edit leaves alone at its
// reference slack.
struct ScenarioSummary {
  double reference_wns[2] = {0, 0}, reference_tns[2] = {0, 0};
  double predicted_wns[2] = {0, 0}, predicted_tns[2] = {0, 0};  // changed rows at s + delta
  double wns[2] = {0, 0}, tns[2] = {0, 0};  // changed rows at s + delta - e
  double worst_reference[2] = {0, 0}, worst_predicted[2] = {0, 0}, worst_bound[2] = {0, 0};
  bool has_reference[2] = {false, false};
};

struct Judgement {
  bool feasible = true;
  bool electrical = true;
  std::string unpredicted;  // the first violation of a check that got no predicted slack
  std::vector<std::string> violations;
  std::vector<EndpointResult> endpoints;
  std::vector<ScenarioSummary> scenarios;
  double slack_loss = 0;   // summed loss over changed endpoints, ns
  double worst_slack = 1e9;  // worst s + delta - e over changed endpoints
  double wire_length = 0;  // Steiner length of the edit's nets
  std::vector<std::string> trace;  // edit nets stage by stage, in failing scenarios
};

class TimingModel {
 public:
  TimingModel(const Design& design, std::vector<Spef> spefs, std::vector<WireFit> fits);
  ~TimingModel();

  Judgement judge(const Edit& edit, bool keep_endpoints, bool trace = false) const;

  const Design& design() const { return design_; }
  const std::vector<WireFit>& fits() const { return fits_; }
  const std::vector<Spef>& spefs() const { return spefs_; }
  int scenario_corner(int scenario) const { return scenario_corner_[scenario]; }
  const SdcLimits& limits(int scenario) const { return limits_[scenario]; }
  double reference_load(int corner, int net) const;  // pF, wire and pins
  std::string group_label(int scenario, int group) const;

  // Fanout limit of a driver pin at a corner, the tighter of Liberty and the
  // SDC. Given with no master, the SDC's alone.
  double fanout_limit(int scenario, const std::string& master, const std::string& port) const;

  // Limits of a net driven by an input port, the tighter of the SDC and the
  // mode's driving cells; NaN where neither sets one
  struct PortLimits {
    double fanout = NAN, capacitance = NAN, transition = NAN;
  };
  PortLimits port_limits(int scenario, int pin) const;

 private:
  struct Overlay;
  struct Arcs;
  friend struct Overlay;
  void check_port_drives() const;
  void build_levels();
  void build_reference();
  void build_clock_tree();
  void build_clock_tree(size_t scenario);
  void build_shared_pins();
  int common_clock_pin(size_t scenario, int first, int second) const;

  const Design& design_;
  std::vector<Spef> spefs_;
  std::vector<WireFit> fits_;
  std::vector<int> scenario_corner_;
  std::vector<SdcLimits> limits_;
  std::vector<int> level_;
  std::vector<std::vector<float>> reference_load_;  // corner, net
  std::vector<std::vector<uint8_t>> endpoint_late_;  // scenario, check row
  std::vector<ScenarioSummary> reference_summary_;
  std::vector<std::vector<std::pair<double, int>>> reference_order_[2];  // kind, scenario: worst slack, pin, least first
  std::vector<std::vector<int>> clock_parent_, clock_depth_;   // per scenario and pin; depth -1 off every tree
  std::vector<std::vector<int>> reference_shared_;  // scenario, timing row
  std::vector<std::vector<uint8_t>> reference_clocked_;  // scenario, timing row: a register start reaches it
  std::unique_ptr<Arcs> arcs_;
};

}  // namespace pk::physical
