#include "physical/design.h"

#include <fstream>
#include <sstream>

#include "physical/table_reader.h"

namespace pk::physical {

Design::Design(const ExportData& data_in, const LibrarySet& libraries_in)
    : data(data_in), libraries(libraries_in), corners(data_in.corners) {
  for (const auto& corner : corners)
    if (!libraries.libraries.count(corner))
      throw bad_input(data.folder + "/design.tsv", 0, "no Liberty read for corner " + corner);
  read_lef_sizes();
}

void Design::read_lef_sizes() {
  for (const auto& path : data.list("lef")) {
    std::ifstream in(path);
    if (!in) throw bad_input(path, 0, "cannot read LEF");
    std::string line, macro;
    int number = 0;
    while (std::getline(in, line)) {
      ++number;
      auto words = split_whitespace(line);
      if (words.empty()) continue;
      if (words[0] == "MACRO" && words.size() >= 2) {
        macro = words[1];
      } else if (words[0] == "END" && words.size() >= 2 && words[1] == macro) {
        macro.clear();
      } else if (words[0] == "SIZE" && !macro.empty() && words.size() >= 4 && words[2] == "BY") {
        double width = 0, height = 0;
        if (!parse_number(words[1], width) || !parse_number(words[3], height))
          throw bad_input(path, number, "bad SIZE of macro " + macro);
        lef_sizes_[macro] = {width, height};
      }
    }
  }
}

const MasterInfo& Design::master(const std::string& name) const {
  auto found = masters_.find(name);
  if (found != masters_.end()) return *found->second;

  auto info = std::make_unique<MasterInfo>();
  info->name = name;
  for (const auto& corner : corners) info->corner_cells.push_back(libraries.cell(corner, name));
  info->cell = info->corner_cells.empty() ? nullptr : info->corner_cells[0];
  auto size = lef_sizes_.find(name);
  if (size != lef_sizes_.end()) {
    info->width = size->second.first;
    info->height = size->second.second;
  }

  if (const LibCell* cell = info->cell) {
    info->in_liberty = true;
    info->fill = cell->filler;
    info->antenna = cell->antenna;
    info->tie = cell->tie;
    info->macro = cell->macro;
    info->flip_flop = cell->flip_flop;
    info->sequential = cell->flip_flop || cell->latch || cell->has_statetable;
    info->clock_gate = cell->clock_gate;
    info->combinational = cell->combinational;
    info->buffer = cell->buffer;
    info->inverter = cell->inverter;
    for (const auto& pin : cell->pins) {
      if (pin.direction == PinDirection::kInput) {
        if (pin.clock || pin.clock_gate_clock) info->clock_pins.push_back(pin.name);
        info->inputs.push_back(pin.name);
      } else if (pin.direction == PinDirection::kOutput) {
        info->outputs.push_back(pin.name);
      }
    }
    if (cell->combinational && info->outputs.size() == 1 && info->inputs.size() <= 6 && !cell->tie) {
      const LibPin* output = cell->pin(info->outputs[0]);
      try {
        info->function = output->function.truth_table(info->inputs);
        info->single_output = true;
      } catch (const Error&) {
        info->single_output = false;
      }
    }
  }
  // Cells that Liberty lacks are classed by their LEF class where an instance
  // shows it.
  for (const auto& cell : data.cells) {
    if (cell.master != name) continue;
    if (cell.lef_class == "CORE_WELLTAP" || cell.lef_class == "ENDCAP") info->tap = true;
    if (cell.lef_class == "CORE_ANTENNACELL") info->antenna = true;
    if (cell.lef_class == "CORE_TIEHIGH" || cell.lef_class == "CORE_TIELOW") info->tie = true;
    if (cell.lef_class == "BLOCK") info->macro = true;
    if (!info->in_liberty && cell.lef_class == "CORE_SPACER") info->fill = true;
    if (info->width == 0) {
      info->width = cell.width;
      info->height = cell.height;
    }
    break;
  }
  return *masters_.emplace(name, std::move(info)).first->second;
}

const LibCell* Design::lib_cell(int corner, const std::string& name) const {
  const MasterInfo& info = master(name);
  return corner < static_cast<int>(info.corner_cells.size()) ? info.corner_cells[corner] : nullptr;
}

const Library* Design::library(int corner, const std::string& name) const {
  return libraries.library_of(corners[corner], name);
}

const LibPin* Design::lib_pin(int corner, int pin) const {
  const ExportPin& entry = data.pins[pin];
  if (entry.cell < 0) return nullptr;
  const LibCell* cell = lib_cell(corner, data.cells[entry.cell].master);
  return cell ? cell->pin(entry.port) : nullptr;
}

bool Design::is_clock_pin(int pin) const {
  const LibPin* lib = lib_pin(0, pin);
  return lib && (lib->clock || lib->clock_gate_clock);
}

double Design::pin_cap(int corner, int pin) const {
  if (data.pins[pin].cell < 0) {
    auto load = data.port_load.find(pin);
    return load == data.port_load.end() ? 0 : load->second;
  }
  const LibPin* lib = lib_pin(corner, pin);
  if (!lib) return 0;
  return std::max(lib->rise_cap(), lib->fall_cap());
}

std::vector<std::string> Design::placeable_masters() const {
  std::vector<std::string> names;
  const auto& first = libraries.libraries.at(corners[0]);
  for (const auto& library : first)
    for (const auto& cell : library->cells) {
      if (cell.dont_use || !cell.combinational || cell.tie || cell.macro) continue;
      const MasterInfo& info = master(cell.name);
      if (info.width <= 0) continue;
      bool everywhere = true;
      for (const LibCell* corner_cell : info.corner_cells) everywhere = everywhere && corner_cell;
      if (everywhere) names.push_back(cell.name);
    }
  return names;
}

}  // namespace pk::physical
