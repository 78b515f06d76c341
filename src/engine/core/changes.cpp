#include "changes.h"

#include <sstream>

#include "util.h"

namespace pk {

// BUILDERS
namespace {

Change make(Change::Kind kind) {
  Change change;
  change.kind = kind;
  return change;
}

std::string quote(const std::string& word) {
  if (word.empty()) return "{}";
  for (char c : word)
    if (c == '[' || c == ']' || c == '{' || c == '}' || c == '$' || c == '\\' || c == '"' || c == ' ' ||
        c == ';' || c == '#' || c == '\t')
      return "{" + word + "}";
  return word;
}

}  // namespace

void ChangeList::begin(const std::string& top, bool metal_only) {
  Change change = make(Change::kBegin);
  change.instance = top;
  change.metal_only = metal_only;
  commands.push_back(change);
}

void ChangeList::create_instance(const std::string& name, const std::string& master, double x, double y) {
  Change change = make(Change::kCreateInstance);
  change.instance = name;
  change.master = master;
  change.x = x;
  change.y = y;
  commands.push_back(change);
}

void ChangeList::create_net(const std::string& name) {
  Change change = make(Change::kCreateNet);
  change.net = name;
  commands.push_back(change);
}

void ChangeList::use_spare(const std::string& name) {
  Change change = make(Change::kUseSpare);
  change.instance = name;
  commands.push_back(change);
}

void ChangeList::connect(const std::string& instance, const std::string& pin, const std::string& net) {
  Change change = make(Change::kConnect);
  change.instance = instance;
  change.pin = pin;
  change.net = net;
  commands.push_back(change);
}

void ChangeList::disconnect(const std::string& instance, const std::string& pin) {
  Change change = make(Change::kDisconnect);
  change.instance = instance;
  change.pin = pin;
  commands.push_back(change);
}

void ChangeList::remove_instance(const std::string& name) {
  Change change = make(Change::kRemoveInstance);
  change.instance = name;
  commands.push_back(change);
}

void ChangeList::remove_net(const std::string& name) {
  Change change = make(Change::kRemoveNet);
  change.net = name;
  commands.push_back(change);
}

void ChangeList::end() { commands.push_back(make(Change::kEnd)); }

// TCL TEXT
namespace {

std::string command_text(const Change& change) {
  switch (change.kind) {
    case Change::kBegin:
      return "pk::begin " + quote(change.instance) + (change.metal_only ? " -metal_only" : "");
    case Change::kCreateInstance:
      return "pk::create_instance " + quote(change.instance) + " " + quote(change.master) + " -at {" +
             format_double(change.x, 10) + " " + format_double(change.y, 10) + "}";
    case Change::kCreateNet: return "pk::create_net " + quote(change.net);
    case Change::kUseSpare: return "pk::use_spare " + quote(change.instance);
    case Change::kConnect:
      return "pk::connect " + quote(change.instance) + " " + quote(change.pin) + " " + quote(change.net);
    case Change::kDisconnect: return "pk::disconnect " + quote(change.instance) + " " + quote(change.pin);
    case Change::kRemoveInstance: return "pk::remove_instance " + quote(change.instance);
    case Change::kRemoveNet: return "pk::remove_net " + quote(change.net);
    case Change::kEnd: return "pk::end";
  }
  return "";
}

// Script line of each command as tcl() lays it out.
std::vector<int> command_lines(const ChangeList& changes) {
  std::vector<int> lines;
  int line = 1;
  for (const auto& change : changes.commands) {
    if (!change.comment.empty()) line += static_cast<int>(split(change.comment, '\n').size());
    lines.push_back(++line);
  }
  return lines;
}

}  // namespace

std::string ChangeList::tcl() const {
  std::ostringstream out;
  out << "package require penknife\n";
  for (const auto& change : commands) {
    if (!change.comment.empty())
      for (const auto& line : split(change.comment, '\n')) out << "# " << line << "\n";
    out << command_text(change) << "\n";
  }
  return out.str();
}

void ChangeList::write(const std::string& path) const { write_file(path, tcl()); }

// READER
namespace {

std::vector<std::string> tcl_words(const std::string& line, const std::string& file, int number) {
  std::vector<std::string> words;
  size_t at = 0;
  while (at < line.size()) {
    while (at < line.size() && (line[at] == ' ' || line[at] == '\t')) ++at;
    if (at >= line.size()) break;
    if (line[at] == '{') {
      int depth = 1;
      size_t begin = ++at;
      while (at < line.size() && depth) {
        if (line[at] == '{') ++depth;
        else if (line[at] == '}') --depth;
        ++at;
      }
      if (depth) throw bad_input(file, number, "unbalanced braces");
      words.push_back(line.substr(begin, at - begin - 1));
    } else {
      size_t begin = at;
      while (at < line.size() && line[at] != ' ' && line[at] != '\t') {
        if (line[at] == '[' || line[at] == '$' || line[at] == '"' || line[at] == '\\')
          throw bad_input(file, number, "substitution or quoting not supported in a change list");
        ++at;
      }
      words.push_back(line.substr(begin, at - begin));
    }
  }
  return words;
}

}  // namespace

ChangeList read_changes(const std::string& path) {
  std::istringstream in(read_file(path));
  ChangeList changes;
  std::string line;
  int number = 0;
  std::string comment;
  while (std::getline(in, line)) {
    ++number;
    line = trim(line);
    if (line.empty()) continue;
    if (line[0] == '#') {
      comment += (comment.empty() ? "" : "\n") + trim(line.substr(1));
      continue;
    }
    std::vector<std::string> words = tcl_words(line, path, number);
    const std::string& verb = words[0];
    auto need = [&](size_t count) {
      if (words.size() != count) throw bad_input(path, number, verb + ": wrong number of arguments");
    };
    if (verb == "package") {
      if (words.size() != 3 || words[1] != "require" || words[2] != "penknife")
        throw bad_input(path, number, "only 'package require penknife' is allowed");
      continue;
    }
    Change change;
    if (verb == "pk::begin") {
      if (words.size() == 3 && words[2] == "-metal_only") change.metal_only = true;
      else need(2);
      change.kind = Change::kBegin;
      change.instance = words[1];
    } else if (verb == "pk::create_instance") {
      need(5);
      if (words[3] != "-at") throw bad_input(path, number, "pk::create_instance: expected -at");
      std::vector<std::string> point = split_whitespace(words[4]);
      if (point.size() != 2) throw bad_input(path, number, "pk::create_instance: -at needs {X Y}");
      change.kind = Change::kCreateInstance;
      change.instance = words[1];
      change.master = words[2];
      change.x = number_or_throw(point[0], path, number);
      change.y = number_or_throw(point[1], path, number);
    } else if (verb == "pk::create_net" || verb == "pk::remove_net") {
      need(2);
      change.kind = verb == "pk::create_net" ? Change::kCreateNet : Change::kRemoveNet;
      change.net = words[1];
    } else if (verb == "pk::use_spare" || verb == "pk::remove_instance") {
      need(2);
      change.kind = verb == "pk::use_spare" ? Change::kUseSpare : Change::kRemoveInstance;
      change.instance = words[1];
    } else if (verb == "pk::connect") {
      need(4);
      change.kind = Change::kConnect;
      change.instance = words[1];
      change.pin = words[2];
      change.net = words[3];
    } else if (verb == "pk::disconnect") {
      need(3);
      change.kind = Change::kDisconnect;
      change.instance = words[1];
      change.pin = words[2];
    } else if (verb == "pk::end") {
      need(1);
      change.kind = Change::kEnd;
    } else {
      throw bad_input(path, number, "unknown command " + verb);
    }
    change.comment = comment;
    comment.clear();
    changes.commands.push_back(change);
  }
  return changes;
}

// APPLY
void apply_changes(const ChangeList& changes, Netlist& target, const LibrarySet& libraries,
                   const ChangeContext& context) {
  Netlist netlist = target;
  if (!netlist.linked()) netlist.link(libraries);
  std::set<std::string> dont_touch_instances = context.dont_touch_instances;
  std::vector<std::string> failures;
  std::vector<int> lines = command_lines(changes);
  bool metal_only = false;
  bool begun = false, ended = false;

  auto is_clock_net = [&](int net) { return net >= 0 && context.clock_nets.count(netlist.nets[net].name) > 0; };

  for (size_t i = 0; i < changes.commands.size(); ++i) {
    const Change& change = changes.commands[i];
    std::vector<std::string> problems;
    auto problem = [&](const std::string& text) { problems.push_back(text); };
    if (ended) problem("command after pk::end");
    if (!begun && change.kind != Change::kBegin) problem("pk::begin must come first");

    int instance = change.instance.empty() ? -1 : netlist.find_instance(change.instance);
    switch (change.kind) {
      case Change::kBegin:
        if (begun) problem("pk::begin given twice");
        if (change.instance != netlist.top) problem("top is " + netlist.top + ", not " + change.instance);
        begun = true;
        metal_only = change.metal_only;
        break;

      case Change::kCreateInstance: {
        if (metal_only) problem("no cell may be added with -metal_only");
        if (instance >= 0) problem("instance " + change.instance + " exists");
        const LibCell* cell = libraries.cell(change.master);
        if (!cell) problem("no library cell " + change.master);
        else if (cell->macro) problem(change.master + " is a macro");
        if (context.site_allowed && !context.site_allowed(change.x, change.y))
          problem("point " + format_double(change.x) + " " + format_double(change.y) +
                  " is outside the core or inside a blockage or halo");
        if (problems.empty()) netlist.add_instance(change.instance, change.master, &libraries);
        break;
      }

      case Change::kCreateNet:
        if (netlist.find_net(change.net) >= 0) problem("net " + change.net + " exists");
        else netlist.add_net(change.net);
        break;

      case Change::kUseSpare:
        if (instance < 0) problem("no instance " + change.instance);
        else if (!is_spare(netlist, instance)) problem(change.instance + " is not a spare by structure");
        else dont_touch_instances.erase(change.instance);
        break;

      case Change::kConnect: {
        int net = netlist.find_net(change.net);
        if (instance < 0) {
          problem("no instance " + change.instance);
          break;
        }
        const Instance& entry = netlist.instances[instance];
        int index = entry.find(change.pin);
        const LibPin* pin = entry.cell ? entry.cell->pin(change.pin) : nullptr;
        if (!pin) problem(entry.master + " has no pin " + change.pin);
        if (net < 0) problem("no net " + change.net);
        if (index >= 0 && entry.connections[index].net >= 0)
          problem(change.instance + "/" + change.pin + " is connected to " +
                  netlist.nets[entry.connections[index].net].name);
        if (dont_touch_instances.count(change.instance)) problem(change.instance + " is dont_touch");
        if (context.dont_touch_nets.count(change.net)) problem("net " + change.net + " is dont_touch");
        if (pin && net >= 0) {
          if (!pin->clock && pin->direction == PinDirection::kInput && is_clock_net(net))
            problem("data pin " + change.pin + " would join clock net " + change.net);
          if (pin->clock && !is_clock_net(net) && !context.clock_nets.empty())
            problem("clock pin " + change.pin + " would join data net " + change.net);
          if (pin->direction == PinDirection::kOutput &&
              (!netlist.nets[net].drivers.empty() || netlist.nets[net].constant >= 0))
            problem("net " + change.net + " would get a second driver");
        }
        if (problems.empty()) netlist.connect(instance, change.pin, net);
        break;
      }

      case Change::kDisconnect: {
        if (instance < 0) {
          problem("no instance " + change.instance);
          break;
        }
        const Instance& entry = netlist.instances[instance];
        int index = entry.find(change.pin);
        int net = index >= 0 ? entry.connections[index].net : -1;
        if (net < 0) {
          problem(change.instance + "/" + change.pin + " is not connected");
          break;
        }
        const LibPin* pin = entry.cell ? entry.cell->pin(change.pin) : nullptr;
        if (dont_touch_instances.count(change.instance)) problem(change.instance + " is dont_touch");
        if (context.dont_touch_nets.count(netlist.nets[net].name))
          problem("net " + netlist.nets[net].name + " is dont_touch");
        if (pin && !pin->clock && pin->direction == PinDirection::kInput && is_clock_net(net))
          problem("data sink " + change.pin + " would leave clock net " + netlist.nets[net].name);
        if (problems.empty()) netlist.disconnect(instance, change.pin);
        break;
      }

      case Change::kRemoveInstance: {
        if (metal_only) problem("no cell may be removed with -metal_only");
        if (instance < 0) {
          problem("no instance " + change.instance);
          break;
        }
        const Instance& entry = netlist.instances[instance];
        if ((entry.cell && entry.cell->macro) || context.macros.count(change.instance))
          problem(change.instance + " is a macro");
        if (dont_touch_instances.count(change.instance)) problem(change.instance + " is dont_touch");
        if (context.fixed_instances.count(change.instance)) problem(change.instance + " is fixed");
        for (const auto& connection : entry.connections)
          if (connection.direction == PinDirection::kOutput && connection.net >= 0 &&
              !netlist.nets[connection.net].loads.empty())
            problem("output " + connection.pin + " still drives " + netlist.nets[connection.net].name);
        if (problems.empty()) netlist.remove_instance(instance);
        break;
      }

      case Change::kRemoveNet: {
        int net = netlist.find_net(change.net);
        if (net < 0) {
          problem("no net " + change.net);
          break;
        }
        const Net& entry = netlist.nets[net];
        if (!entry.drivers.empty() || !entry.loads.empty() || !entry.inouts.empty())
          problem("net " + change.net + " still has pins");
        if (problems.empty()) netlist.remove_net(net);
        break;
      }

      case Change::kEnd:
        ended = true;
        break;
    }
    for (const auto& text : problems)
      failures.push_back("line " + std::to_string(lines[i]) + ": " + command_text(change) + ": " + text);
  }
  if (!ended) failures.push_back("no pk::end");
  if (!failures.empty()) {
    std::string message = "change list fails its checks:";
    for (const auto& text : failures) message += "\n  " + text;
    throw Error(kExitBadInput, message);
  }
  target = std::move(netlist);
}

}  // namespace pk
