#include "physical/spares.h"

#include <algorithm>
#include <cmath>
#include <limits>
#include <set>
#include <sstream>

#include "core/util.h"

namespace pk::physical {

namespace {

int pin_on_cell(const ExportData& data, int cell, const std::string& port) {
  for (int pin : data.cells[cell].pins)
    if (data.pins[pin].port == port) return pin;
  return -1;
}

}  // namespace

bool net_is_tied(const Design& design, int net, int* value) {
  if (net < 0) return false;
  const ExportNet& entry = design.data.nets[net];
  if (entry.driver < 0 || design.data.pins[entry.driver].cell < 0)
    return false;
  const ExportCell& driver = design.data.cells[design.data.pins[entry.driver].cell];
  const MasterInfo& master = design.master(driver.master);
  if (!master.tie) return false;
  if (value && master.cell) {
    const LibPin* output = master.cell->pin(design.data.pins[entry.driver].port);
    *value = output && !output->function.empty() &&
                     output->function.nodes()[output->function.root()].kind == BoolExpr::kConst1
                 ? 1
                 : 0;
  }
  return true;
}

std::string function_key(const MasterInfo& master) {
  std::ostringstream key;
  key << master.inputs.size() << ":" << std::hex << master.function;
  return key.str();
}

std::string clock_function_key(const Design& design, int clock_pin) {
  const ExportData& data = design.data;
  std::ostringstream key;
  for (const auto& mode : data.modes) {
    key << mode << "=";
    std::vector<std::string> arrivals;
    auto mode_pins = data.clock_pins.find(mode);
    if (mode_pins != data.clock_pins.end()) {
      auto found = mode_pins->second.find(clock_pin);
      if (found != mode_pins->second.end())
        for (const auto& arrival : found->second) arrivals.push_back(arrival.clock + ":" + arrival.edge);
    }
    std::sort(arrivals.begin(), arrivals.end());
    for (const auto& text : arrivals) key << text << ",";
    key << ";";
  }

  // Driver chain through buffers and inverters. The clock tree itself is
  // made of plain buffers on this library.
  int net = data.pins[clock_pin].net;
  bool inverted = false;
  std::set<int> seen;
  while (net >= 0 && seen.insert(net).second) {
    int driver = data.nets[net].driver;
    if (driver < 0 || data.pins[driver].cell < 0) break;
    const MasterInfo& master = design.master_of(data.pins[driver].cell);
    if (!(master.buffer || master.inverter) || master.inputs.empty()) break;
    if (master.inverter) inverted = !inverted;
    int input = pin_on_cell(data, data.pins[driver].cell, master.inputs[0]);
    if (input < 0) break;
    net = data.pins[input].net;
  }
  key << "root=" << (net >= 0 ? data.nets[net].name : std::string("-")) << (inverted ? "!" : "");
  return key.str();
}

int capture_sibling(const Design& design, int spare_cell) {
  const ExportData& data = design.data;
  const MasterInfo& master = design.master_of(spare_cell);
  if (master.clock_pins.empty() || data.scenarios.empty()) return -1;
  int clock = pin_on_cell(data, spare_cell, master.clock_pins[0]);
  if (clock < 0) return -1;
  std::string key = clock_function_key(design, clock);
  const Scenario& first = data.scenarios[0];
  int sibling = -1;
  double best = std::numeric_limits<double>::infinity();
  for (size_t c = 0; c < data.cells.size(); ++c) {
    if (static_cast<int>(c) == spare_cell || !design.master_of(static_cast<int>(c)).flip_flop) continue;
    int data_pin = -1, clock_pin = -1;
    for (int pin : data.cells[c].pins) {
      if (data.pins[pin].port == "D") data_pin = pin;
      if (design.is_clock_pin(pin)) clock_pin = pin;
    }
    if (data_pin < 0 || clock_pin < 0 || first.check_first[data_pin] == first.check_first[data_pin + 1]) continue;
    double distance = manhattan(design.pin_point(clock_pin), design.pin_point(clock));
    if (distance < best && clock_function_key(design, clock_pin) == key) {
      best = distance;
      sibling = data_pin;
    }
  }
  return sibling;
}

bool in_blockage(const ExportData& data, const Rect& box) {
  for (const auto& blockage : data.blockages)
    if (blockage.box.overlaps(box)) return true;
  return false;
}

std::vector<Spare> find_spares(const Design& design, const std::string& pattern) {
  const ExportData& data = design.data;
  std::vector<Spare> spares;
  for (size_t index = 0; index < data.cells.size(); ++index) {
    const ExportCell& cell = data.cells[index];
    const MasterInfo& master = design.master(cell.master);
    if (!master.in_liberty || master.fill || master.tap || master.antenna || master.tie || master.macro)
      continue;
    if (master.outputs.empty() || master.inputs.empty()) continue;
    if (!pattern.empty() && !glob_match(pattern, cell.name)) continue;

    bool spare = true;
    for (int pin : cell.pins) {
      const ExportPin& entry = data.pins[pin];
      if (entry.direction == Direction::kOutput) {
        if (entry.net >= 0 && data.nets[entry.net].pins.size() > 1) spare = false;
      } else if (entry.direction == Direction::kInput) {
        if (std::find(master.clock_pins.begin(), master.clock_pins.end(), entry.port) !=
            master.clock_pins.end())
          continue;
        if (!net_is_tied(design, entry.net)) spare = false;
      }
      if (!spare) break;
    }
    if (!spare) continue;

    Spare record;
    record.cell = static_cast<int>(index);
    record.flip_flop = master.flip_flop;
    record.function_key = master.single_output ? function_key(master) : "cell:" + master.name;
    record.at = Point{cell.center_x(), cell.center_y()};
    record.blocked = in_blockage(data, Rect{cell.x, cell.y, cell.x + cell.width, cell.y + cell.height});
    if (master.flip_flop && !master.clock_pins.empty()) {
      int clock = pin_on_cell(data, record.cell, master.clock_pins[0]);
      record.clock_key = clock >= 0 ? clock_function_key(design, clock) : "";
      // A spare flip-flop off every clock tree takes no state.
      if (clock < 0 || data.pins[clock].net < 0) record.blocked = true;
    }
    spares.push_back(record);
  }
  return spares;
}

// SITE MAP
SiteMap::SiteMap(const Design& design) {
  const ExportData& data = design.data;
  for (const auto& row : data.rows) {
    Row entry;
    entry.x = row.x;
    entry.y = row.y;
    entry.step = row.step;
    entry.height = data.site_height > 0 ? data.site_height : 1;
    entry.used.assign(row.sites, 0);
    rows_.push_back(std::move(entry));
  }
  std::sort(rows_.begin(), rows_.end(), [](const Row& a, const Row& b) {
    return a.y != b.y ? a.y < b.y : a.x < b.x;
  });
  for (const auto& cell : data.cells) {
    if (design.master(cell.master).fill) continue;
    mark(Rect{cell.x, cell.y, cell.x + cell.width, cell.y + cell.height}, 1);
  }
  for (const auto& blockage : data.blockages) mark(blockage.box, 2);
}

void SiteMap::mark(const Rect& box, uint8_t value) {
  const double epsilon = 1e-4;
  for (auto& row : rows_) {
    if (row.y + row.height <= box.y0 + epsilon || row.y >= box.y1 - epsilon) continue;
    long first = static_cast<long>(std::floor((box.x0 - row.x) / row.step + epsilon));
    long last = static_cast<long>(std::ceil((box.x1 - row.x) / row.step - epsilon));
    first = std::max(first, 0L);
    last = std::min(last, static_cast<long>(row.used.size()));
    for (long i = first; i < last; ++i) {
      if (value == 0 && row.used[i] == 2) continue;
      row.used[i] = value;
    }
  }
}

void SiteMap::reserve(const Point& corner, double width) {
  mark(Rect{corner.x, corner.y, corner.x + width, corner.y + 1e-3}, 1);
}

void SiteMap::release(const Point& corner, double width) {
  mark(Rect{corner.x, corner.y, corner.x + width, corner.y + 1e-3}, 0);
}

long SiteMap::free_sites() const {
  long count = 0;
  for (const auto& row : rows_)
    for (uint8_t used : row.used) count += used == 0;
  return count;
}

bool SiteMap::find(double width, const Point& target, double window, Point& corner) const {
  double best = std::numeric_limits<double>::infinity();
  bool found = false;
  for (const auto& row : rows_) {
    double row_center = row.y + row.height / 2;
    double dy = std::fabs(row_center - target.y);
    if (dy > window || dy >= best) continue;
    long need = static_cast<long>(std::ceil(width / row.step - 1e-6));
    long count = static_cast<long>(row.used.size());
    long center = static_cast<long>(std::floor((target.x - width / 2 - row.x) / row.step));
    long reach = static_cast<long>(std::ceil(window / row.step)) + need;
    long low = std::max(0L, center - reach), high = std::min(count - need, center + reach);
    // Scan outward from the target so the first fit on each side is nearest.
    for (int side = 0; side < 2; ++side) {
      long run = 0;
      if (side == 0) {
        for (long i = std::max(low, center); i <= high + need - 1 && i < count; ++i) {
          run = row.used[i] == 0 ? run + 1 : 0;
          if (run >= need) {
            long start = i - need + 1;
            double x = row.x + start * row.step;
            double distance = std::fabs(x + width / 2 - target.x) + dy;
            if (distance <= window && distance < best) {
              best = distance;
              corner = Point{x, row.y};
              found = true;
            }
            break;
          }
        }
      } else {
        for (long i = std::min(center + need - 1, count - 1); i >= low; --i) {
          run = row.used[i] == 0 ? run + 1 : 0;
          if (run >= need) {
            long start = i;
            double x = row.x + start * row.step;
            double distance = std::fabs(x + width / 2 - target.x) + dy;
            if (distance <= window && distance < best) {
              best = distance;
              corner = Point{x, row.y};
              found = true;
            }
            break;
          }
        }
      }
    }
  }
  return found;
}

}  // namespace pk::physical
