#include "physical/patch.h"

#include <algorithm>
#include <fstream>

#include "core/util.h"
#include "physical/table_reader.h"

namespace pk::physical {

namespace {

class PatchReader {
 public:
  explicit PatchReader(const std::string& path) { patch_.path = path; }

  Patch read() {
    std::ifstream in(patch_.path);
    if (!in) throw bad_input(patch_.path, 0, "cannot read logic patch");
    patch_.nodes.resize(2);
    patch_.nodes[0].kind = PatchNode::kConstant;
    std::string text;
    while (std::getline(in, text)) {
      ++line_;
      size_t hash = text.find('#');
      std::string comment;
      if (hash != std::string::npos) {
        comment = trim(text.substr(hash + 1));
        text.erase(hash);
      }
      auto words = split_whitespace(text);
      if (words.empty()) continue;
      record(words, comment);
      if (!patch_.points.empty() && words[0] != "point") patch_.points.back().records.push_back(trim(text));
    }

    // Every literal must name a defined node.
    for (const auto& node : patch_.nodes) {
      if (node.kind == PatchNode::kAnd) {
        check_defined(node.left, node.line);
        check_defined(node.right, node.line);
      }
      for (const auto& [pin, literal] : node.pins) check_defined(literal, node.line);
    }
    for (const auto& drive : patch_.drives) check_defined(drive.literal, drive.line);
    for (const auto& state : patch_.states) {
      check_defined(state.data, state.line);
      check_defined(state.reset, state.line);
      check_defined(state.set, state.line);
      if (state.output < 0) throw bad_input(patch_.path, state.line, "state " + state.name + " has no output record");
    }
    return std::move(patch_);
  }

 private:
  Error error(const std::string& message) const { return bad_input(patch_.path, line_, message); }

  int literal(const std::string& text) const {
    bool complement = !text.empty() && text[0] == '!';
    long node = 0;
    if (!parse_integer(complement ? std::string_view(text).substr(1) : std::string_view(text), node) || node < 0)
      throw error("bad literal '" + text + "'");
    // "0" and "1" are the constants, "!0" and "!1" their complements.
    if (node <= 1) return (node == 1) != complement ? 1 : 0;
    return make_literal(static_cast<int>(node), complement);
  }

  int define(const std::string& text) {
    long node = 0;
    if (!parse_integer(text, node) || node < 2) throw error("bad node number '" + text + "'");
    if (node >= static_cast<long>(patch_.nodes.size())) patch_.nodes.resize(node + 1);
    if (patch_.nodes[node].kind != PatchNode::kNone) throw error("node " + text + " defined twice");
    patch_.nodes[node].line = line_;
    return static_cast<int>(node);
  }

  void check_defined(int literal, int line) {
    int node = literal_node(literal);
    if (node < static_cast<int>(patch_.nodes.size()) && patch_.nodes[node].kind != PatchNode::kNone) return;
    bool gave_up = std::any_of(patch_.points.begin(), patch_.points.end(),
                               [](const PatchPoint& point) { return !point.unmapped.empty(); });
    if (!gave_up) throw bad_input(patch_.path, line, "node " + std::to_string(node) + " is used but never defined");
    if (node >= static_cast<int>(patch_.nodes.size())) patch_.nodes.resize(node + 1);
    patch_.undefined.insert(node);
  }

  void need(const std::vector<std::string>& words, size_t count) const {
    if (words.size() != count)
      throw error("record " + words[0] + " needs " + std::to_string(count - 1) + " fields");
  }

  void record(const std::vector<std::string>& words, const std::string& comment) {
    const std::string& kind = words[0];
    if (kind == "input") {
      need(words, 4);
      int node = define(words[1]);
      if (words[3] != "+" && words[3] != "-") throw error("polarity must be + or -");
      auto& entry = patch_.nodes[node];
      entry.kind = PatchNode::kInput;
      entry.net = words[2];
      entry.complement = words[3] == "-";
      // "# copies NET+ NET-": other nets of the same node, polarity relative to it.
      auto notes = split_whitespace(comment);
      if (!notes.empty() && notes[0] == "copies")
        for (size_t i = 1; i < notes.size(); ++i) {
          const std::string& copy = notes[i];
          if (copy.size() < 2 || (copy.back() != '+' && copy.back() != '-')) throw error("bad copy '" + copy + "'");
          entry.copies.emplace_back(copy.substr(0, copy.size() - 1), copy.back() == '-');
        }
    } else if (kind == "and") {
      need(words, 4);
      int node = define(words[1]);
      auto& entry = patch_.nodes[node];
      entry.kind = PatchNode::kAnd;
      entry.left = literal(words[2]);
      entry.right = literal(words[3]);
    } else if (kind == "gate") {
      if (words.size() < 3) throw error("record gate needs a node and a cell");
      int node = define(words[1]);
      auto& entry = patch_.nodes[node];
      entry.kind = PatchNode::kGate;
      entry.cell = words[2];
      for (size_t i = 3; i < words.size(); ++i) {
        size_t equal = words[i].find('=');
        if (equal == std::string::npos || equal == 0) throw error("gate input must be PIN=LITERAL");
        entry.pins.emplace_back(words[i].substr(0, equal), literal(words[i].substr(equal + 1)));
      }
    } else if (kind == "drive") {
      need(words, 3);
      patch_.drives.push_back(PatchDrive{words[1], literal(words[2]), line_});
    } else if (kind == "move") {
      need(words, 3);
      patch_.moves.push_back(PatchMove{words[1], words[2], line_});
    } else if (kind == "state") {
      need(words, 6);
      PatchState state;
      state.name = words[1];
      state.clock_pin = words[2];
      state.data = literal(words[3]);
      state.reset = literal(words[4]);
      state.set = literal(words[5]);
      state.line = line_;
      if (!patch_.state_index.emplace(state.name, static_cast<int>(patch_.states.size())).second)
        throw error("state " + state.name + " given twice");
      patch_.states.push_back(state);
    } else if (kind == "output") {
      need(words, 3);
      auto found = patch_.state_index.find(words[1]);
      if (found == patch_.state_index.end()) throw error("output of unknown state " + words[1]);
      int value = literal(words[2]);
      if (literal_node(value) < 2) throw error("output literal must be a node");
      int node = define(std::to_string(literal_node(value)));
      patch_.nodes[node].kind = PatchNode::kRegister;
      patch_.nodes[node].state = found->second;
      patch_.nodes[node].complement = literal_complement(value);
      patch_.states[found->second].output = value;
    } else if (kind == "remove") {
      need(words, 2);
      patch_.removes.push_back(words[1]);
      patch_.remove_lines.push_back(line_);
    } else if (kind == "point") {
      need(words, 3);
      if (words[1] != "data" && words[1] != "async" && words[1] != "clock" && words[1] != "state")
        throw error("unknown point kind " + words[1]);
      patch_.points.push_back(PatchPoint{words[1], words[2], comment, line_, {}});
    } else {
      throw error("unknown record " + kind);
    }
  }

  Patch patch_;
  int line_ = 0;
};

}  // namespace

Patch read_patch(const std::string& path) { return PatchReader(path).read(); }

}  // namespace pk::physical
