#pragma once

#include <map>
#include <set>
#include <string>
#include <vector>

namespace pk::physical {

// Literals are 2 * node + complement. Node 0 is the constant 0, so literal 0
// is false and literal 1 is true.
inline int literal_node(int literal) { return literal >> 1; }
inline bool literal_complement(int literal) { return literal & 1; }
inline int make_literal(int node, bool complement) { return node * 2 + (complement ? 1 : 0); }

struct PatchNode {
  enum Kind { kNone, kConstant, kInput, kAnd, kGate, kRegister };
  Kind kind = kNone;
  std::string net;       // kInput: the frontier net
  bool complement = false;  // kInput: node is the net's complement
  int left = -1, right = -1;  // kAnd: literals
  std::string cell;      // kGate: library cell
  std::vector<std::pair<std::string, int>> pins;  // kGate: input pin, literal
  int state = -1;        // kRegister: index into states
  std::vector<std::pair<std::string, bool>> copies;  // kInput: other nets of the node, complemented or not
  int line = 0;
};

struct PatchDrive {
  std::string pin;  // INSTANCE/PIN or output port
  int literal = 0;
  int line = 0;
};

struct PatchMove {
  std::string pin, net;
  int line = 0;
};

struct PatchState {
  std::string name, clock_pin;
  int data = 0, reset = 1, set = 1;
  int output = -1;  // literal of the register's output, from the output record
  int line = 0;
};

struct PatchPoint {
  std::string kind, name;
  std::string unmapped;  // reason given by the logic stage, with its detail
  int line = 0;
  std::vector<std::string> records;  // the records that followed it
};

struct Patch {
  std::string path;
  std::vector<PatchNode> nodes;  // by node number
  std::vector<PatchDrive> drives;
  std::vector<PatchMove> moves;
  std::vector<PatchState> states;
  std::vector<std::string> removes;
  std::vector<int> remove_lines;
  std::vector<PatchPoint> points;
  std::map<std::string, int> state_index;
  // Nodes used but never defined. Only a patch whose logic stage gave up on
  // some point may have them; the records that use them are unmapped.
  std::set<int> undefined;

  bool empty() const { return drives.empty() && moves.empty() && states.empty() && removes.empty(); }
};

// Reads patch.tsv. Unknown records, undefined or redefined nodes and
// malformed literals are bad input naming the line.
Patch read_patch(const std::string& path);

}  // namespace pk::physical
