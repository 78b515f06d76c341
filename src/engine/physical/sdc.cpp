#include "physical/sdc.h"

#include <algorithm>
#include <cctype>
#include <fstream>
#include <set>
#include <vector>

#include "core/util.h"
#include "physical/table_reader.h"

namespace pk::physical {

namespace {

// Commands whose effect is already in the exported tables, ports_MODE.tsv
// included, or that constrain nothing the engine predicts
const std::set<std::string> kSkipped = {
    "create_clock",         "create_generated_clock", "set_propagated_clock",   "set_clock_latency",
    "set_clock_transition", "set_sense",              "set_clock_groups",       "set_input_delay",
    "set_output_delay",     "set_disable_timing",     "set_data_check",         "group_path",
    "set_case_analysis",    "set_logic_zero",         "set_logic_one",          "set_logic_dc",
    "set_port_fanout_number", "set_drive",            "set_driving_cell",       "set_input_transition",
    "set_resistance",       "set_operating_conditions", "set_wire_load_mode",   "set_voltage",
    "set_min_pulse_width",  "set_max_time_borrow",    "set_max_area",           "set_min_fanout",
    "set_min_capacitance"};

const std::set<std::string> kVariables = {"timing_all_clocks_propagated", "sta_propagate_all_clocks",
                                          "timing_enable_preset_clear_arcs", "sta_preset_clear_arcs_enabled"};

const std::set<std::string> kExceptions = {"set_false_path", "set_multicycle_path", "set_max_delay",
                                           "set_min_delay"};

// Splits one command into its Tcl words. Braces and brackets nest, and inside
// braces only braces count, so names such as {mem[0][1]} stay whole.
bool split_words(const std::string& text, std::vector<std::string>& words) {
  words.clear();
  size_t at = 0;
  while (true) {
    while (at < text.size() && std::isspace(static_cast<unsigned char>(text[at]))) ++at;
    if (at == text.size()) return true;
    size_t start = at;
    std::vector<char> closers;
    bool quoted = false;
    for (; at < text.size(); ++at) {
      char c = text[at];
      if (c == '\\') {
        ++at;
        continue;
      }
      if (closers.empty() && !quoted && std::isspace(static_cast<unsigned char>(c))) break;
      if (!closers.empty() && closers.back() == '}') {
        if (c == '{') closers.push_back('}');
        else if (c == '}') closers.pop_back();
      } else if (c == '{') {
        closers.push_back('}');
      } else if (c == '[') {
        closers.push_back(']');
      } else if (c == ']' || c == '}') {
        if (closers.empty() || closers.back() != c) return false;
        closers.pop_back();
      } else if (c == '"' && closers.empty()) {
        quoted = !quoted;
      }
    }
    if (!closers.empty() || quoted) return false;
    words.push_back(text.substr(start, std::min(at, text.size()) - start));
  }
}

// Clock names of a bare name, a braced list or [get_clocks ...]
bool clock_names(const std::string& word, std::vector<std::string>& names) {
  std::string list = word;
  if (starts_with(list, "[get_clocks ") && list.back() == ']') list = trim(list.substr(12, list.size() - 13));
  else if (list[0] == '[') return false;
  if (list.size() >= 2 && list.front() == '{' && list.back() == '}') list = list.substr(1, list.size() - 2);
  size_t before = names.size();
  for (size_t at = 0; at < list.size();) {
    while (at < list.size() && std::isspace(static_cast<unsigned char>(list[at]))) ++at;
    size_t end = at;
    while (end < list.size() && !std::isspace(static_cast<unsigned char>(list[end]))) ++end;
    if (end > at) names.push_back(list.substr(at, end - at));
    at = end;
  }
  return names.size() > before;
}

// A line that ends in an odd number of backslashes goes on in the next one
bool continued(const std::string& line) {
  size_t slashes = 0;
  for (auto it = line.rbegin(); it != line.rend() && *it == '\\'; ++it) ++slashes;
  return slashes % 2 == 1;
}

class Reader {
 public:
  Reader(const std::string& path, const std::string& top) : path_(path), top_(top) {}

  SdcLimits read();

 private:
  Error error(const std::string& message) const { return bad_input(path_, line_, message); }
  void command(const std::vector<std::string>& words);
  void uncertainty(const std::vector<std::string>& words);
  void limit(const std::vector<std::string>& words);
  void derate(const std::vector<std::string>& words);

  std::string path_, top_;
  int line_ = 0;
  SdcLimits limits_;
};

SdcLimits Reader::read() {
  std::ifstream in(path_);
  if (!in) throw bad_input(path_, 0, "the timer's constraints of this mode can't be read; export again");
  std::string part;
  int number = 0;
  std::vector<std::string> words;
  while (std::getline(in, part)) {
    line_ = ++number;
    std::string text = part;

    // Backslash continuations
    while (continued(text)) {
      text.back() = ' ';
      if (!std::getline(in, part)) throw error("the command is cut off at the end of the file");
      ++number;
      text += part;
    }

    std::string trimmed = trim(text);
    if (trimmed.empty() || trimmed[0] == '#') continue;
    if (!split_words(trimmed, words)) throw error("unbalanced brackets, braces or quotes");
    command(words);
  }
  return limits_;
}

void Reader::command(const std::vector<std::string>& words) {
  const std::string& name = words[0];
  if (kSkipped.count(name)) return;

  if (name == "current_design") {
    if (words.size() != 2 || words[1] != top_)
      throw error("current_design does not name the export's top " + top_);
    return;
  }
  if (name == "set") {
    if (words.size() != 3 || !kVariables.count(words[1])) throw error("set of a variable that is not read");
    return;
  }
  // A load on a net replaces its SPEF wire capacitance in the timer, which
  // the model does not follow; a load on a port is in ports_MODE.tsv.
  if (name == "set_load") {
    for (size_t i = 1; i < words.size(); ++i)
      if (words[i].find("get_nets ") != std::string::npos)
        throw error("set_load on a net is not modeled: the timer takes it for the net's wire capacitance in place of "
                    "the SPEF's");
    return;
  }
  if (name == "set_clock_uncertainty") return uncertainty(words);
  if (name == "set_max_fanout" || name == "set_max_transition" || name == "set_max_capacitance") return limit(words);
  if (name == "set_timing_derate") return derate(words);

  // An exception with -from shows in the exception state of its paths' tags;
  // one without is matched at the endpoint, which the exported groups don't show.
  if (kExceptions.count(name)) {
    bool from = std::any_of(words.begin() + 1, words.end(), [](const std::string& word) {
      return word == "-from" || word == "-rise_from" || word == "-fall_from";
    });
    if (!from) limits_.endpoint_exceptions = true;
    return;
  }

  throw error(name + " is not a command that the engine reads or skips");
}

void Reader::uncertainty(const std::vector<std::string>& words) {
  bool setup = true, hold = true, from = false, to = false;
  double value = NAN;
  std::vector<std::string> objects, from_clocks, to_clocks;
  for (size_t i = 1; i < words.size(); ++i) {
    const std::string& word = words[i];
    double parsed = 0;
    if (word == "-setup") {
      hold = false;
    } else if (word == "-hold") {
      setup = false;
    } else if (word == "-from" || word == "-rise_from" || word == "-fall_from" || word == "-to" ||
               word == "-rise_to" || word == "-fall_to") {
      if (i + 1 == words.size()) throw error(word + " without a clock");
      bool is_from = word.find("from") != std::string::npos;
      (is_from ? from : to) = true;
      std::vector<std::string> names;
      if (!clock_names(words[++i], names)) throw error(word + " names no clock");
      auto& list = is_from ? from_clocks : to_clocks;
      list.insert(list.end(), names.begin(), names.end());
    } else if (parse_number(word, parsed)) {
      if (!std::isnan(value)) throw error("set_clock_uncertainty with two values");
      value = parsed;
    } else if (word[0] == '-') {
      throw error("set_clock_uncertainty option " + word + " is not read");
    } else {
      objects.push_back(word);
    }
  }
  if (std::isnan(value)) throw error("set_clock_uncertainty without a value");
  if (from != to || (from ? !objects.empty() : objects.size() != 1))
    throw error("set_clock_uncertainty names neither one clock or pin nor a pair of clocks");
  if (setup) limits_.setup_uncertainty = std::max(limits_.setup_uncertainty, value);
  if (hold) limits_.hold_uncertainty = std::max(limits_.hold_uncertainty, value);

  // Values by clock, pin and pair
  std::vector<std::string> clocks;
  bool pin = !from && (starts_with(objects[0], "[get_pins ") || starts_with(objects[0], "[get_ports "));
  if (!from && !pin && !clock_names(objects[0], clocks)) throw error("set_clock_uncertainty on " + objects[0] + " is not read");
  for (int kind = 0; kind < 2; ++kind) {
    if (!(kind == 0 ? setup : hold)) continue;
    if (pin) limits_.pin_uncertainty[kind].add(value);
    for (const auto& clock : clocks) limits_.clock_uncertainty[kind][clock].add(value);
    for (const auto& launch : from_clocks)
      for (const auto& capture : to_clocks) limits_.pair_uncertainty[kind][{launch, capture}].add(value);
  }
}

void Reader::limit(const std::vector<std::string>& words) {
  const std::string& name = words[0];
  double value = NAN;
  std::vector<std::string> objects;
  for (size_t i = 1; i < words.size(); ++i) {
    const std::string& word = words[i];
    double parsed = 0;
    if (name == "set_max_transition" &&
        (word == "-clock_path" || word == "-data_path" || word == "-rise" || word == "-fall"))
      continue;
    if (parse_number(word, parsed) && std::isnan(value)) {
      value = parsed;
    } else if (word[0] == '-') {
      throw error(name + " option " + word + " is not read");
    } else {
      objects.push_back(word);
    }
  }
  if (std::isnan(value)) throw error(name + " without a value");
  if (objects.size() != 1) throw error(name + " must name one object");

  // Limits on a port or pin are left to sign-off's own check. A transition
  // limit on a clock is taken for the whole design, which can only be tighter.
  const std::string& object = objects[0];
  bool design = object == "[current_design]";
  bool clock = name == "set_max_transition" && starts_with(object, "[get_clocks ");
  if (starts_with(object, "[get_ports ") || starts_with(object, "[get_pins ")) return;
  if (!design && !clock) throw error(name + " on " + object + " is not read");
  double* target = name == "set_max_fanout"       ? &limits_.max_fanout
                   : name == "set_max_transition" ? &limits_.max_transition
                                                  : &limits_.max_capacitance;
  *target = std::isnan(*target) ? value : std::min(*target, value);
}

void Reader::derate(const std::vector<std::string>& words) {
  bool cell = false, net = false, early = false, late = false;
  double value = NAN;
  for (size_t i = 1; i < words.size(); ++i) {
    const std::string& word = words[i];
    double parsed = 0;
    if (word == "-cell_delay") cell = true;
    else if (word == "-net_delay") net = true;
    else if (word == "-early") early = true;
    else if (word == "-late") late = true;
    else if (word[0] == '-' && !parse_number(word, parsed))
      throw error("a derate with " + word + " is not modeled; the engine applies one late and one early derate");
    else if (parse_number(word, parsed) && std::isnan(value)) value = parsed;
    else throw error("a derate on an object is not modeled; the engine applies one late and one early derate");
  }
  if (std::isnan(value)) throw error("set_timing_derate without a value");
  if (!cell && !net) cell = net = true;
  if (!early && !late) early = late = true;
  if (cell && late) limits_.cell_derate_late = value;
  if (cell && early) limits_.cell_derate_early = value;
  if (net && late) limits_.net_derate_late = value;
  if (net && early) limits_.net_derate_early = value;
}

}  // namespace

UncertaintyRange SdcLimits::uncertainty(const std::string& launch, const std::string& capture, bool setup) const {
  int kind = setup ? 0 : 1;
  auto pair = pair_uncertainty[kind].find({launch, capture});
  if (pair != pair_uncertainty[kind].end()) return pair->second;
  UncertaintyRange range;
  auto own = clock_uncertainty[kind].find(capture);
  if (own != clock_uncertainty[kind].end()) range = own->second;
  else range.add(0);
  if (pin_uncertainty[kind].set()) {
    range.add(pin_uncertainty[kind].low);
    range.add(pin_uncertainty[kind].high);
  }
  return range;
}

SdcLimits read_timer_sdc(const std::string& path, const std::string& top) { return Reader(path, top).read(); }

}  // namespace pk::physical
