#include "netlist.h"

#include <algorithm>
#include <cctype>
#include <functional>
#include <regex>
#include <sstream>

namespace pk {

// VERILOG TOKENS
namespace {

struct Token {
  std::string text;
  int line;
  bool escaped = false;
};

std::string tokenize(const std::string& text, std::vector<Token>& tokens) {
  int line = 1;
  size_t i = 0;
  while (i < text.size()) {
    char c = text[i];
    if (c == '\n') {
      ++line;
      ++i;
    } else if (std::isspace(static_cast<unsigned char>(c))) {
      ++i;
    } else if (text.compare(i, 2, "//") == 0) {
      while (i < text.size() && text[i] != '\n') ++i;
    } else if (text.compare(i, 2, "/*") == 0) {
      size_t end = text.find("*/", i + 2);
      if (end == std::string::npos) return "line " + std::to_string(line) + ": open comment";
      line += static_cast<int>(std::count(text.begin() + i, text.begin() + end, '\n'));
      i = end + 2;
    } else if (text.compare(i, 2, "(*") == 0) {
      size_t end = text.find("*)", i + 2);
      if (end == std::string::npos) return "line " + std::to_string(line) + ": open attribute";
      i = end + 2;
    } else if (c == '\\') {
      size_t start = ++i;
      while (i < text.size() && !std::isspace(static_cast<unsigned char>(text[i]))) ++i;
      tokens.push_back({text.substr(start, i - start), line, true});
    } else if (std::isalnum(static_cast<unsigned char>(c)) || c == '_' || c == '$' || c == '\'') {
      size_t start = i;
      while (i < text.size() && (std::isalnum(static_cast<unsigned char>(text[i])) || text[i] == '_' ||
                                 text[i] == '$' || text[i] == '\''))
        ++i;
      tokens.push_back({text.substr(start, i - start), line});
    } else {
      tokens.push_back({std::string(1, c), line});
      ++i;
    }
  }
  return "";
}

bool plainName(const std::string& name) {
  return std::regex_match(name, std::regex(R"([A-Za-z_][A-Za-z0-9_$]*)"));
}

}  // namespace

// NETLIST
void Netlist::addNet(const std::string& net) { nets.insert(net); }

std::string Netlist::netOf(const std::string& instancePin) const {
  auto slash = instancePin.rfind('/');
  if (slash == std::string::npos) return ports.count(instancePin) ? instancePin : "";
  auto inst = instances.find(instancePin.substr(0, slash));
  if (inst == instances.end()) return "";
  auto pin = inst->second.pins.find(instancePin.substr(slash + 1));
  return pin == inst->second.pins.end() ? "" : pin->second;
}

std::map<std::string, std::vector<std::string>> Netlist::sinks() const {
  std::map<std::string, std::vector<std::string>> found;
  const auto& lib = library();
  for (const auto& [name, inst] : instances) {
    auto cell = lib.find(inst.cell);
    for (const auto& [pin, net] : inst.pins) {
      if (net.empty()) continue;
      bool input = cell != lib.end() && cell->second.direction.count(pin) &&
                   cell->second.direction.at(pin) == "input";
      if (input) found[net].push_back(name + "/" + pin);
    }
  }
  for (const auto& [port, dir] : ports)
    if (dir == "output") found[port].push_back(port);
  return found;
}

std::map<std::string, std::vector<std::string>> Netlist::drivers() const {
  std::map<std::string, std::vector<std::string>> found;
  const auto& lib = library();
  for (const auto& [name, inst] : instances) {
    auto cell = lib.find(inst.cell);
    for (const auto& [pin, net] : inst.pins) {
      if (net.empty()) continue;
      bool output = cell != lib.end() && cell->second.direction.count(pin) &&
                    cell->second.direction.at(pin) == "output";
      if (output) found[net].push_back(name + "/" + pin);
    }
  }
  for (const auto& [port, dir] : ports)
    if (dir == "input") found[port].push_back(port);
  return found;
}

static std::string verilogName(const std::string& name) {
  if (plainName(name)) return name;
  std::smatch m;
  if (std::regex_match(name, m, std::regex(R"(([A-Za-z_][A-Za-z0-9_$]*)\[([0-9]+)\])"))) return name;
  return "\\" + name + " ";
}

std::string Netlist::write() const {
  std::ostringstream out;
  out << "module " << top << " (";
  for (size_t i = 0; i < portOrder.size(); ++i) out << (i ? ", " : "") << portOrder[i];
  out << ");\n";
  std::set<std::string> declared;
  for (const auto& d : declarations) {
    out << "  " << d.kind << " ";
    if (d.msb >= 0) out << "[" << d.msb << ":" << d.lsb << "] ";
    out << verilogName(d.name) << ";\n";
    if (d.msb < 0) {
      declared.insert(d.name);
    } else {
      for (int b = std::min(d.msb, d.lsb); b <= std::max(d.msb, d.lsb); ++b)
        declared.insert(d.name + "[" + std::to_string(b) + "]");
    }
  }
  for (const auto& net : nets)
    if (!declared.count(net)) out << "  wire " << verilogName(net) << ";\n";
  out << "\n";
  for (const auto& [name, inst] : instances) {
    out << "  " << inst.cell << " " << verilogName(name) << " (";
    bool first = true;
    for (const auto& [pin, net] : inst.pins) {
      out << (first ? "" : ", ") << "." << pin << "(" << (net.empty() ? "" : verilogName(net)) << ")";
      first = false;
    }
    out << ");\n";
  }
  out << "endmodule\n";
  return out.str();
}

std::string readNetlist(const std::string& path, Netlist& netlist) {
  netlist = Netlist{};
  if (!exists(path)) return path + ": missing";
  std::vector<Token> tokens;
  std::string error = tokenize(readText(path), tokens);
  if (!error.empty()) return path + ": " + error;

  size_t at = 0;
  auto fail = [&](const std::string& what) {
    int line = at < tokens.size() ? tokens[at].line : (tokens.empty() ? 0 : tokens.back().line);
    return path + ":" + std::to_string(line) + ": " + what;
  };
  auto peek = [&](const std::string& text) { return at < tokens.size() && !tokens[at].escaped && tokens[at].text == text; };
  auto expect = [&](const std::string& text) {
    if (!peek(text)) return false;
    ++at;
    return true;
  };

  if (!expect("module") || at >= tokens.size()) return fail("expected module");
  netlist.top = tokens[at++].text;
  if (expect("(")) {
    while (at < tokens.size() && !peek(")")) {
      if (!peek(",")) netlist.portOrder.push_back(tokens[at].text);
      ++at;
    }
    if (!expect(")")) return fail("unterminated port list");
  }
  if (!expect(";")) return fail("expected ; after the module header");

  std::set<std::string> vectors;
  auto readNetRef = [&](std::string& net) -> std::string {
    if (at >= tokens.size()) return fail("expected a net");
    if (tokens[at].text.find('\'') != std::string::npos)
      return fail("constant '" + tokens[at].text + "' in a connection; the cases use tie cells");
    net = tokens[at++].text;
    if (peek("[")) {
      ++at;
      if (at >= tokens.size()) return fail("bad bit select");
      std::string bit = tokens[at++].text;
      if (!expect("]")) return fail("bad bit select");
      net += "[" + bit + "]";
    } else if (vectors.count(net)) {
      return fail("whole vector '" + net + "' in a connection");
    }
    return "";
  };

  while (at < tokens.size() && !peek("endmodule")) {
    const std::string word = tokens[at].text;
    if (!tokens[at].escaped && (word == "input" || word == "output" || word == "wire")) {
      ++at;
      Declaration d;
      d.kind = word;
      if (peek("[")) {
        ++at;
        if (at + 3 >= tokens.size()) return fail("bad range");
        d.msb = std::stoi(tokens[at++].text);
        if (!expect(":")) return fail("bad range");
        d.lsb = std::stoi(tokens[at++].text);
        if (!expect("]")) return fail("bad range");
      }
      while (at < tokens.size()) {
        Declaration one = d;
        one.name = tokens[at++].text;
        netlist.declarations.push_back(one);
        std::vector<std::string> bits;
        if (one.msb < 0) {
          bits.push_back(one.name);
        } else {
          vectors.insert(one.name);
          for (int b = std::min(one.msb, one.lsb); b <= std::max(one.msb, one.lsb); ++b)
            bits.push_back(one.name + "[" + std::to_string(b) + "]");
        }
        for (const auto& bit : bits) {
          netlist.nets.insert(bit);
          if (word != "wire") netlist.ports[bit] = word;
        }
        if (expect(";")) break;
        if (!expect(",")) return fail("expected , or ; in a declaration");
      }
      continue;
    }
    if (!tokens[at].escaped && word == "assign") return fail("assign statements are not used in the cases");

    // INSTANCE
    Instance inst;
    inst.cell = tokens[at++].text;
    if (at >= tokens.size()) return fail("expected an instance name");
    inst.name = tokens[at++].text;
    if (!expect("(")) return fail("expected ( after instance " + inst.name);
    while (!peek(")")) {
      if (!expect(".")) return fail("expected a named connection in " + inst.name);
      std::string pin = tokens[at++].text;
      if (!expect("(")) return fail("expected ( after ." + pin);
      std::string net;
      if (!peek(")")) {
        std::string bad = readNetRef(net);
        if (!bad.empty()) return bad;
      }
      if (!expect(")")) return fail("expected ) after ." + pin);
      inst.pins[pin] = net;
      if (!net.empty()) netlist.nets.insert(net);
      if (!expect(",") && !peek(")")) return fail("expected , or ) in " + inst.name);
    }
    ++at;
    if (!expect(";")) return fail("expected ; after " + inst.name);
    if (netlist.instances.count(inst.name)) return fail("instance " + inst.name + " appears twice");
    netlist.instances[inst.name] = inst;
  }
  if (!expect("endmodule")) return fail("missing endmodule");
  return "";
}

// STRUCTURAL CHECKS
static std::map<std::string, std::set<std::string>> combinationalEdges(const Netlist& netlist) {
  std::map<std::string, std::set<std::string>> edges;
  const auto& lib = library();
  for (const auto& [name, inst] : netlist.instances) {
    auto cell = lib.find(inst.cell);
    if (cell == lib.end() || cell->second.sequential) continue;
    for (const auto& [inPin, inNet] : inst.pins) {
      if (inNet.empty() || cell->second.direction.count(inPin) == 0 || cell->second.direction.at(inPin) != "input")
        continue;
      for (const auto& [outPin, outNet] : inst.pins)
        if (!outNet.empty() && cell->second.direction.count(outPin) && cell->second.direction.at(outPin) == "output")
          edges[inNet].insert(outNet);
    }
  }
  return edges;
}

std::vector<std::string> structuralProblems(const Netlist& netlist) {
  std::vector<std::string> problems;
  const auto& lib = library();
  for (const auto& [name, inst] : netlist.instances) {
    auto cell = lib.find(inst.cell);
    if (cell == lib.end()) {
      problems.push_back("instance " + name + " has unknown cell " + inst.cell);
      continue;
    }
    for (const auto& [pin, net] : inst.pins)
      if (!cell->second.direction.count(pin)) problems.push_back("instance " + name + " has no pin " + pin);
  }
  auto drivers = netlist.drivers();
  for (const auto& [net, loads] : netlist.sinks()) {
    size_t count = drivers.count(net) ? drivers[net].size() : 0;
    if (count == 0) problems.push_back("net " + net + " has loads (" + loads.front() + ") and no driver");
  }
  for (const auto& [net, list] : drivers)
    if (list.size() > 1) problems.push_back("net " + net + " has " + std::to_string(list.size()) + " drivers");

  auto edges = combinationalEdges(netlist);
  std::map<std::string, int> state;  // 1 on the stack, 2 done
  std::function<bool(const std::string&, std::vector<std::string>&)> visit =
      [&](const std::string& net, std::vector<std::string>& path) {
        state[net] = 1;
        path.push_back(net);
        for (const auto& next : edges[net]) {
          if (state[next] == 1) {
            path.push_back(next);
            return true;
          }
          if (state[next] == 0 && visit(next, path)) return true;
        }
        path.pop_back();
        state[net] = 2;
        return false;
      };
  for (const auto& [net, unused] : edges) {
    std::vector<std::string> path;
    if (state[net] == 0 && visit(net, path)) {
      std::string loop;
      for (const auto& n : path) loop += (loop.empty() ? "" : " -> ") + n;
      problems.push_back("combinational cycle: " + loop);
      break;
    }
  }
  return problems;
}

int fanout(const Netlist& netlist, const std::string& net) {
  auto all = netlist.sinks();
  return all.count(net) ? static_cast<int>(all[net].size()) : 0;
}

std::set<std::string> fanoutCone(const Netlist& netlist, const std::string& net) {
  auto edges = combinationalEdges(netlist);
  std::set<std::string> cone{net};
  std::vector<std::string> work{net};
  while (!work.empty()) {
    auto current = work.back();
    work.pop_back();
    for (const auto& next : edges[current])
      if (cone.insert(next).second) work.push_back(next);
  }
  return cone;
}

// PATCH APPLICATION
int PatchSummary::estimate() const {
  int rewired = 0;
  for (const auto& inst : touched)
    if (!removed.count(inst)) ++rewired;
  return andNodes + gateNodes + inverters + rewired;
}

// Driving every sink of a net with one literal while its old driver goes is
// the same as driving the net itself, which the mapping can do in place: the
// sinks keep their net name and the counter does not see them.
static void findRedrivenNets(const Netlist& current, const Patch& patch, PatchSummary& summary) {
  std::map<std::string, std::map<std::string, std::string>> drives;  // net -> sink -> literal
  for (const auto* record : patch.of("drive")) {
    std::string net = current.netOf(record->fields[0]);
    if (!net.empty()) drives[net][record->fields[0]] = record->fields[1];
  }
  auto sinks = current.sinks();
  auto drivers = current.drivers();
  for (const auto& [net, driven] : drives) {
    std::set<std::string> literals;
    for (const auto& [pin, literal] : driven) literals.insert(literal);
    if (literals.size() != 1 || !sinks.count(net) || sinks[net].size() != driven.size()) continue;
    if (!drivers.count(net) || drivers[net].size() != 1) continue;
    auto slash = drivers[net].front().rfind('/');
    if (slash == std::string::npos || !summary.removed.count(drivers[net].front().substr(0, slash))) continue;
    summary.redriven.insert(net);
    for (const auto& [pin, literal] : driven) {
      std::string inst = pin.substr(0, pin.rfind('/'));
      bool other = false;
      for (const auto& record : patch.records)
        if ((record.kind == "move" || (record.kind == "drive" && current.netOf(record.fields[0]) != net)) &&
            record.fields[0].rfind(inst + "/", 0) == 0)
          other = true;
      if (!other) summary.touched.erase(inst);
    }
  }
}

namespace {

struct Value {
  std::string net;
  bool inverted = false;
};

class PatchBuilder {
 public:
  PatchBuilder(const Netlist& current, const Patch& patch, Netlist& out, PatchSummary& summary)
      : current_(current), patch_(patch), out_(out), summary_(summary) {}

  std::string build() {
    out_ = current_;
    for (const auto& r : patch_.records) {
      if (r.kind == "input" || r.kind == "and" || r.kind == "gate" || r.kind == "output") {
        int node = std::stoi(r.kind == "output" ? stripBang(r.fields[1]) : r.fields[0]);
        if (defs_.count(node)) return where(r) + "node " + std::to_string(node) + " defined twice";
        defs_[node] = &r;
      }
      if (r.kind == "and") ++summary_.andNodes;
      if (r.kind == "gate") ++summary_.gateNodes;
    }

    // STATE REGISTERS FIRST, SO THAT NODES MAY READ THEIR OUTPUTS
    for (const auto* r : patch_.of("state")) {
      const std::string& name = r->fields[0];
      if (out_.instances.count(name)) return where(*r) + "added register " + name + " already exists";
      std::string clock = current_.netOf(r->fields[1]);
      if (clock.empty()) return where(*r) + "clock pin " + r->fields[1] + " is not connected in the current netlist";
      Instance reg;
      reg.name = name;
      reg.cell = r->fields[4] == "1" ? "sg13g2_dfrbpq_1" : "sg13g2_sdfbbp_1";
      reg.pins["CLK"] = clock;
      reg.pins["Q"] = "pk_q_" + name;
      out_.addNet(reg.pins["Q"]);
      out_.instances[name] = reg;
      stateQ_[name] = reg.pins["Q"];
    }

    for (const auto& r : patch_.records) {
      std::string error;
      if (r.kind == "input" && !current_.nets.count(r.fields[1]))
        return where(r) + "frontier net " + r.fields[1] + " is not a current net";
      if (r.kind == "input") summary_.inputNets.insert(r.fields[1]);
      if (r.kind == "drive") error = drive(r);
      if (r.kind == "move") error = move(r);
      if (r.kind == "remove") error = remove(r);
      if (r.kind == "state") error = connectState(r);
      if (!error.empty()) return error;
    }
    // Realize every node, used or not, so that a broken definition is seen.
    for (const auto& [node, record] : defs_) {
      Value v;
      std::string error = value(node, v);
      if (!error.empty()) return error;
    }
    return "";
  }

 private:
  static std::string stripBang(const std::string& literal) {
    return literal[0] == '!' ? literal.substr(1) : literal;
  }
  static std::string where(const PatchRecord& r) { return "patch.tsv:" + std::to_string(r.line) + ": "; }

  std::string value(int node, Value& v) {
    if (values_.count(node)) {
      v = values_[node];
      return "";
    }
    auto def = defs_.find(node);
    if (def == defs_.end()) return "node " + std::to_string(node) + " is used and never defined";
    if (busy_.count(node)) return "node " + std::to_string(node) + " depends on itself";
    busy_.insert(node);
    const PatchRecord& r = *def->second;
    std::string error;
    if (r.kind == "input") {
      v = {r.fields[1], r.fields[2] == "-"};
    } else if (r.kind == "output") {
      if (!stateQ_.count(r.fields[0])) return where(r) + "output of unknown added register " + r.fields[0];
      v = {stateQ_[r.fields[0]], r.fields[1][0] == '!'};
    } else if (r.kind == "and") {
      Instance gate;
      gate.name = "pk_and_" + std::to_string(node);
      gate.cell = "sg13g2_and2_1";
      std::string a, b;
      if (!(error = realize(r.fields[1], true, a)).empty() || !(error = realize(r.fields[2], true, b)).empty())
        return error;
      gate.pins = {{"A", a}, {"B", b}, {"X", "pk_n_" + std::to_string(node)}};
      out_.addNet(gate.pins["X"]);
      out_.instances[gate.name] = gate;
      v = {gate.pins["X"], false};
      andNets_.insert(v.net);
    } else if (r.kind == "gate") {
      Instance gate;
      gate.name = "pk_gate_" + std::to_string(node);
      gate.cell = r.fields[1];
      auto cell = library().find(gate.cell);
      if (cell == library().end()) return where(r) + "unknown cell " + gate.cell;
      auto outputs = cell->second.outputs();
      if (outputs.size() != 1) return where(r) + "gate cell " + gate.cell + " has no single output";
      for (size_t i = 2; i < r.fields.size(); ++i) {
        auto eq = r.fields[i].find('=');
        std::string pin = r.fields[i].substr(0, eq), net;
        if (!cell->second.direction.count(pin)) return where(r) + gate.cell + " has no pin " + pin;
        if (!(error = realize(r.fields[i].substr(eq + 1), false, net)).empty()) return error;
        gate.pins[pin] = net;
      }
      gate.pins[outputs[0]] = "pk_n_" + std::to_string(node);
      out_.addNet(gate.pins[outputs[0]]);
      out_.instances[gate.name] = gate;
      v = {gate.pins[outputs[0]], false};
    }
    busy_.erase(node);
    values_[node] = v;
    return "";
  }

  // A complement that feeds an AND node is absorbed by the mapped gate; any
  // other complement of a net needs an inverter of its own.
  std::string realize(const std::string& literal, bool absorbed, std::string& net) {
    if (literal == "0" || literal == "1") {
      net = tie(literal == "1");
      return "";
    }
    bool bang = literal[0] == '!';
    Value v;
    std::string error = value(std::stoi(stripBang(literal)), v);
    if (!error.empty()) return error;
    if (bang) v.inverted = !v.inverted;
    if (!v.inverted) {
      net = v.net;
      return "";
    }
    if (!absorbed && !andNets_.count(v.net) && counted_.insert(v.net).second) ++summary_.inverters;
    net = inverter(v.net);
    return "";
  }

  std::string inverter(const std::string& net) {
    auto known = inverters_.find(net);
    if (known != inverters_.end()) return known->second;
    Instance inv;
    inv.name = "pk_inv_" + std::to_string(inverters_.size());
    inv.cell = "sg13g2_inv_1";
    inv.pins = {{"A", net}, {"Y", inv.name + "_y"}};
    out_.addNet(inv.pins["Y"]);
    out_.instances[inv.name] = inv;
    return inverters_[net] = inv.pins["Y"];
  }

  std::string tie(bool high) {
    const std::string name = high ? "pk_tie_hi" : "pk_tie_lo";
    if (!out_.instances.count(name)) {
      Instance t;
      t.name = name;
      t.cell = high ? "sg13g2_tiehi" : "sg13g2_tielo";
      t.pins[high ? "L_HI" : "L_LO"] = name + "_net";
      out_.addNet(name + "_net");
      out_.instances[name] = t;
    }
    return name + "_net";
  }

  std::string pinDirection(const std::string& instName, const std::string& pin, std::string& dir) {
    auto inst = out_.instances.find(instName);
    if (inst == out_.instances.end()) return "instance " + instName + " is not in the current netlist";
    auto cell = library().find(inst->second.cell);
    if (cell == library().end() || !cell->second.direction.count(pin))
      return "instance " + instName + " (" + inst->second.cell + ") has no pin " + pin;
    dir = cell->second.direction.at(pin);
    return "";
  }

  std::string drive(const PatchRecord& r) {
    const std::string& target = r.fields[0];
    std::string source;
    std::string error = realize(r.fields[1], false, source);
    if (!error.empty()) return where(r) + error;
    auto slash = target.rfind('/');
    std::string net;
    if (slash == std::string::npos) {
      if (!current_.ports.count(target) || current_.ports.at(target) != "output")
        return where(r) + target + " is neither an instance pin nor an output port";
      net = target;
    } else {
      std::string instName = target.substr(0, slash), pin = target.substr(slash + 1), dir;
      if (!(error = pinDirection(instName, pin, dir)).empty()) return where(r) + error;
      summary_.touched.insert(instName);
      if (dir == "input") {
        out_.instances[instName].pins[pin] = source;
        return "";
      }
      net = out_.instances[instName].pins[pin];
      if (net.empty()) return where(r) + "output pin " + target + " drives no net";
    }
    // Re-drive a whole net: free it from its old driver, then buffer the literal onto it.
    for (auto& [name, inst] : out_.instances) {
      auto cell = library().find(inst.cell);
      for (auto& [pin, pinNet] : inst.pins)
        if (pinNet == net && cell != library().end() && cell->second.direction.count(pin) &&
            cell->second.direction.at(pin) == "output") {
          pinNet.clear();
          if (current_.instances.count(name)) summary_.touched.insert(name);
        }
    }
    Instance buf;
    buf.name = "pk_drive_" + std::to_string(r.line);
    buf.cell = "sg13g2_buf_1";
    buf.pins = {{"A", source}, {"X", net}};
    out_.instances[buf.name] = buf;
    return "";
  }

  std::string move(const PatchRecord& r) {
    const std::string& target = r.fields[0];
    auto slash = target.rfind('/');
    if (slash == std::string::npos) return where(r) + "move needs INSTANCE/PIN, got " + target;
    std::string instName = target.substr(0, slash), pin = target.substr(slash + 1), dir;
    std::string error = pinDirection(instName, pin, dir);
    if (!error.empty()) return where(r) + error;
    if (dir != "input") return where(r) + "move of output pin " + target;
    if (!current_.nets.count(r.fields[1])) return where(r) + "move onto unknown net " + r.fields[1];
    out_.instances[instName].pins[pin] = r.fields[1];
    summary_.touched.insert(instName);
    return "";
  }

  std::string remove(const PatchRecord& r) {
    if (!current_.instances.count(r.fields[0])) return where(r) + "remove of unknown instance " + r.fields[0];
    out_.instances.erase(r.fields[0]);
    summary_.removed.insert(r.fields[0]);
    return "";
  }

  std::string connectState(const PatchRecord& r) {
    Instance& reg = out_.instances[r.fields[0]];
    std::string d, reset, set, error;
    if (!(error = realize(r.fields[2], false, d)).empty() || !(error = realize(r.fields[3], false, reset)).empty() ||
        !(error = realize(r.fields[4], false, set)).empty())
      return where(r) + error;
    reg.pins["D"] = d;
    reg.pins["RESET_B"] = reset;
    if (reg.cell == "sg13g2_sdfbbp_1") {
      reg.pins["SET_B"] = set;
      reg.pins["SCE"] = tie(false);
      reg.pins["SCD"] = tie(false);
    }
    return "";
  }

  const Netlist& current_;
  const Patch& patch_;
  Netlist& out_;
  PatchSummary& summary_;
  std::map<int, const PatchRecord*> defs_;
  std::map<int, Value> values_;
  std::set<int> busy_;
  std::map<std::string, std::string> stateQ_;
  std::map<std::string, std::string> inverters_;
  std::set<std::string> andNets_;
  std::set<std::string> counted_;
};

}  // namespace

std::string applyPatch(const Netlist& current, const Patch& patch, Netlist& patched, PatchSummary& summary) {
  summary = PatchSummary{};
  std::string error = PatchBuilder(current, patch, patched, summary).build();
  if (error.empty()) findRedrivenNets(current, patch, summary);
  return error;
}

// CHANGE LIST
static std::vector<std::string> tclWords(const std::string& line) {
  std::vector<std::string> words;
  size_t i = 0;
  while (i < line.size()) {
    while (i < line.size() && std::isspace(static_cast<unsigned char>(line[i]))) ++i;
    if (i >= line.size()) break;
    std::string word;
    if (line[i] == '{') {
      int depth = 1;
      ++i;
      while (i < line.size() && depth > 0) {
        if (line[i] == '{') ++depth;
        if (line[i] == '}' && --depth == 0) break;
        word += line[i++];
      }
      ++i;
    } else if (line[i] == '"') {
      ++i;
      while (i < line.size() && line[i] != '"') {
        if (line[i] == '\\' && i + 1 < line.size()) ++i;
        word += line[i++];
      }
      ++i;
    } else {
      while (i < line.size() && !std::isspace(static_cast<unsigned char>(line[i]))) {
        if (line[i] == '\\' && i + 1 < line.size()) ++i;
        word += line[i++];
      }
    }
    words.push_back(word);
  }
  return words;
}

std::string readChangeList(const std::string& path, std::vector<Change>& changes) {
  changes.clear();
  if (!exists(path)) return path + ": missing";
  std::istringstream in(readText(path));
  std::string line;
  int number = 0;
  while (std::getline(in, line)) {
    ++number;
    auto words = tclWords(line);
    if (words.empty() || words[0][0] == '#') continue;
    if (words[0] == "package") continue;
    if (words[0].rfind("pk::", 0) != 0)
      return path + ":" + std::to_string(number) + ": not a penknife command: " + line;
    Change change;
    change.command = words[0].substr(4);
    change.args.assign(words.begin() + 1, words.end());
    change.line = number;
    changes.push_back(change);
  }
  return "";
}

std::string applyChangeList(const Netlist& current, const std::vector<Change>& changes, Netlist& patched,
                            ChangeSummary& summary) {
  patched = current;
  summary = ChangeSummary{};
  for (const auto& c : changes) {
    const std::string where = "changes.tcl:" + std::to_string(c.line) + ": pk::" + c.command + ": ";
    auto need = [&](size_t count) { return c.args.size() >= count; };
    if (c.command == "begin") {
      if (!need(1) || c.args[0] != current.top) return where + "top is not " + current.top;
    } else if (c.command == "end") {
    } else if (c.command == "use_spare") {
      if (!need(1) || !patched.instances.count(c.args[0])) return where + "unknown spare";
      summary.usedSpares.insert(c.args[0]);
    } else if (c.command == "create_net") {
      if (!need(1) || patched.nets.count(c.args[0])) return where + "net exists already";
      patched.addNet(c.args[0]);
    } else if (c.command == "create_instance") {
      if (!need(2) || patched.instances.count(c.args[0])) return where + "instance exists already";
      if (!library().count(c.args[1])) return where + "unknown master " + c.args[1];
      Instance inst;
      inst.name = c.args[0];
      inst.cell = c.args[1];
      patched.instances[inst.name] = inst;
      summary.created.insert(inst.name);
      summary.createdMasters.insert(inst.cell);
    } else if (c.command == "connect" || c.command == "disconnect") {
      if (!need(c.command == "connect" ? 3 : 2)) return where + "too few arguments";
      auto inst = patched.instances.find(c.args[0]);
      if (inst == patched.instances.end()) return where + "unknown instance " + c.args[0];
      auto cell = library().find(inst->second.cell);
      if (cell == library().end() || !cell->second.direction.count(c.args[1]))
        return where + "unknown pin " + c.args[1];
      std::string& net = inst->second.pins[c.args[1]];
      if (c.command == "connect") {
        if (!net.empty()) return where + "pin " + c.args[0] + "/" + c.args[1] + " is connected already";
        if (!patched.nets.count(c.args[2])) return where + "unknown net " + c.args[2];
        net = c.args[2];
        summary.connects.emplace_back(c.args[0] + "/" + c.args[1], net);
      } else {
        if (net.empty()) return where + "pin " + c.args[0] + "/" + c.args[1] + " is not connected";
        summary.changedNets.insert(net);
        net.clear();
      }
      if (c.command == "connect") summary.changedNets.insert(c.args[2]);
      if (!summary.created.count(c.args[0])) summary.rewired.insert(c.args[0]);
    } else if (c.command == "remove_instance") {
      if (!need(1) || !patched.instances.count(c.args[0])) return where + "unknown instance";
      for (const auto& [pin, net] : patched.instances[c.args[0]].pins)
        if (!net.empty()) summary.changedNets.insert(net);
      patched.instances.erase(c.args[0]);
      summary.removed.insert(c.args[0]);
    } else if (c.command == "remove_net") {
      if (!need(1) || !patched.nets.count(c.args[0])) return where + "unknown net";
      for (const auto& [name, inst] : patched.instances)
        for (const auto& [pin, net] : inst.pins)
          if (net == c.args[0]) return where + "net still has pin " + name + "/" + pin;
      patched.nets.erase(c.args[0]);
    } else {
      return where + "unknown command";
    }
  }
  for (const auto& name : summary.removed) summary.rewired.erase(name);
  return "";
}

}  // namespace pk
