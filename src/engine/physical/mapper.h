#pragma once

#include <map>
#include <set>
#include <string>
#include <vector>

#include "physical/patch.h"

namespace pk::physical {

// What drives a mapped cell input or a patch sink.
struct Signal {
  enum Kind { kNone, kNet, kCell, kConstant, kRegister };
  Kind kind = kNone;
  std::string net;   // kNet: a current net
  std::vector<std::string> copies;  // kNet: other current nets of the same value
  int cell = -1;     // kCell: mapped cell
  int value = 0;     // kConstant
  int state = -1;    // kRegister: patch state
  bool inverted = false;  // kRegister: the inverted output
  bool operator==(const Signal& other) const {
    return kind == other.kind && net == other.net && cell == other.cell && value == other.value &&
           state == other.state && inverted == other.inverted;
  }
};

// A function that the mapper may use: spares of one function near the patch,
// and the library master a free site would take for it.
struct CellClass {
  std::string key;
  int inputs = 0;
  uint64_t function = 0;
  int available = 0;          // free spares within the window
  double penalty = 1;         // raised while the mapper asks for more spares than there are
  std::string new_master;     // empty when no free site may take it
  std::vector<std::string> stronger;  // other masters of the function, by area
  bool inverter = false;
  bool buffer = false;
  std::vector<std::string> pin_names;  // input pins in function order
};

struct MappedCell {
  int cell_class = -1;        // index into the class list handed to the mapper
  std::string gate_master;    // a kept gate: the revised cell
  std::vector<Signal> inputs; // by input index of the class function
  int literal = -1;           // patch literal that the output carries
  int component = 0;
};

struct MappedPatch {
  std::vector<MappedCell> cells;
  std::map<int, Signal> literal_signal;  // realised literals
  std::vector<std::string> problems;     // literals the classes could not cover
  double cost = 0;
};

// Covers the AND nodes of the patch with cuts of up to four inputs matched,
// under input permutation and input or output complement, onto the classes.
// Gates keep their own function. `roots` are the literals that must exist.
// A state in `plain_states` has no inverted output, so an inverter makes it.
MappedPatch map_patch(const Patch& patch, const std::vector<CellClass>& classes, const std::vector<int>& roots,
                      const std::vector<int>& node_component, double new_cell_penalty,
                      const std::set<int>& plain_states = {});

// Truth table of a literal over up to six leaf nodes (leaf i is bit i).
uint64_t literal_function(const Patch& patch, int literal, const std::vector<int>& leaves);

}  // namespace pk::physical
