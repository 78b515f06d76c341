#pragma once

#include <cmath>
#include <cstdint>
#include <map>
#include <string>
#include <unordered_map>
#include <vector>

#include "physical/sdc.h"

namespace pk::physical {

struct Rect {
  double x0 = 0, y0 = 0, x1 = 0, y1 = 0;
  bool contains(double x, double y) const { return x >= x0 && x <= x1 && y >= y0 && y <= y1; }
  bool overlaps(const Rect& other) const {
    return x0 < other.x1 && other.x0 < x1 && y0 < other.y1 && other.y0 < y1;
  }
};

enum class Direction : uint8_t { kInput, kOutput, kInout };
enum class NetKind : uint8_t { kSignal, kClock, kReset, kTie, kSupply };
enum class Check : uint8_t { kSetup, kHold, kRecovery, kRemoval, kOutput };

const char* check_name(Check check);
bool is_late_check(Check check);  // setup and recovery; an output check is typed per row

struct ExportCell {
  std::string name;
  std::string master;
  std::string lef_class;
  double x = 0, y = 0, width = 0, height = 0;
  std::string orient;
  std::string status;
  bool dont_touch = false;
  std::vector<int> pins;
  bool movable() const { return status != "fixed" && status != "locked" && status != "firm" && status != "cover"; }
  double center_x() const { return x + width / 2; }
  double center_y() const { return y + height / 2; }
};

struct ExportPin {
  std::string name;      // INSTANCE/PIN or port bit
  std::string port;      // pin name on the master, or the port bit
  int cell = -1;         // -1 for a top-level port
  int net = -1;          // -1 when unconnected
  Direction direction = Direction::kInput;
  double x = 0, y = 0;
  // A top-level input port drives its net, an instance output drives its net.
  bool drives() const {
    return cell < 0 ? direction == Direction::kInput : direction == Direction::kOutput;
  }
};

struct ExportNet {
  std::string name;
  NetKind kind = NetKind::kSignal;
  bool dont_touch = false;
  bool macro = false;
  double routed_length = -1;  // -1 when not given
  std::vector<int> pins;
  int driver = -1;
};

struct SiteRow {
  std::string name, site;
  double x = 0, y = 0;
  std::string orient;
  int sites = 0;
  double step = 0;
};

struct Blockage {
  std::string kind;
  Rect box;
  std::string owner;
};

struct ClockDefinition {
  std::string name;
  double period = 0;
  std::vector<double> waveform;
  std::vector<std::string> sources;
  std::string master;
};

struct ClockArrival {
  std::string clock;
  char edge = 'r';
};

struct TimingGroup {
  std::string clock;  // "-" for an unclocked start
  char edge = 'r';
  std::string exception;
};

// One row of timing_MODE_CORNER.tsv, compacted.
struct PinTiming {
  int pin;
  int group;       // index into Scenario::groups
  uint8_t rise;    // 1 for r
  uint8_t late;    // 1 for max
  float arrival, slew, required, slack;  // NaN where missing
};

struct EndpointCheck {
  int pin;
  int group;
  uint8_t rise;
  Check check;
  int clock;  // index into Scenario::clock_names, -1 for "-"
  float required, slack;
};

// How the constraints of a mode drive an input port, for one analysis and one
// transition at the port (ports_MODE.tsv).
struct PortDrive {
  bool given = false;
  std::string cell;      // driving cell, empty where none
  std::string from_pin;  // empty: the first input pin with an arc to to_pin
  std::string to_pin;
  double transition_rise = 0, transition_fall = 0;  // at the driving cell's input, ns
  double resistance = NAN;  // set_drive, kOhm
};

struct PortDrives {
  PortDrive row[2][2];  // [late][rise]
};

struct Scenario {
  std::string mode, corner;
  std::vector<TimingGroup> groups;
  std::vector<long> group_ids;                // exported id of each group
  std::unordered_map<long, int> group_index;  // exported id to index
  std::vector<std::string> clock_names;
  std::vector<PinTiming> timing;     // sorted by pin
  std::vector<int> timing_first;     // per pin, first row; size pins + 1
  std::vector<EndpointCheck> checks; // sorted by pin
  std::vector<int> check_first;
  int find_group(const std::string& clock, char edge, const std::string& exception) const;
  int clock_index(const std::string& name) const;
};

struct ExportData {
  std::string folder;
  std::map<std::string, std::string> design;
  std::string top;
  double dbu = 1000;
  Rect die, core;
  std::string site_name;
  double site_width = 0, site_height = 0;
  std::vector<std::string> modes, corners;
  double cell_derate_late = 1, cell_derate_early = 1;
  double net_derate_late = 1, net_derate_early = 1;
  std::map<std::string, SdcLimits> constraints;  // by mode, from the timer's own SDC

  std::vector<ExportCell> cells;
  std::vector<ExportPin> pins;
  std::vector<ExportNet> nets;
  std::vector<SiteRow> rows;
  std::vector<Blockage> blockages;
  std::unordered_map<std::string, int> cell_index, pin_index, net_index;

  std::map<std::string, std::unordered_map<int, PortDrives>> port_drives;  // by mode, input port pin
  std::unordered_map<int, double> port_load;  // port pin: pin and wire load, pF, the same in every mode

  std::map<std::string, std::vector<ClockDefinition>> clocks;                 // by mode
  std::map<std::string, std::unordered_map<int, std::vector<ClockArrival>>> clock_pins;  // by mode
  std::vector<Scenario> scenarios;  // modes outer, corners inner

  std::vector<std::string> list(const std::string& key) const;  // space-separated design value
  int find_cell(const std::string& name) const;
  int find_pin(const std::string& name) const;
  int find_net(const std::string& name) const;
  const Scenario& scenario(const std::string& mode, const std::string& corner) const;
};

// Reads every export table of the folder. Timing tables are read only when
// `with_timing` is set.
ExportData read_export(const std::string& folder, bool with_timing);

}  // namespace pk::physical
