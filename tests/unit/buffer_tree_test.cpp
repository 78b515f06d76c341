#include <algorithm>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "checks.h"

using namespace pk;

namespace {

const int kRegisters = 10;

std::string describe(const PlanResult& r) {
  return "plan output in " + r.out + "\n" + readText(r.out + "/changes.tcl") + readText(r.out + "/unmapped.tsv");
}

std::string instanceOf(const std::string& instancePin) { return instancePin.substr(0, instancePin.rfind('/')); }

bool isBuffer(const Netlist& netlist, const std::string& instance) {
  auto found = netlist.instances.find(instance);
  return found != netlist.instances.end() && found->second.cell.rfind("sg13g2_buf_", 0) == 0;
}

// Buffers that the change list adds or puts to work
std::set<std::string> patchBuffers(const PlanResult& r) {
  std::set<std::string> cells = r.changeSummary.created;
  cells.insert(r.changeSummary.usedSpares.begin(), r.changeSummary.usedSpares.end());
  std::set<std::string> buffers;
  for (const auto& cell : cells)
    if (isBuffer(r.patched, cell)) buffers.insert(cell);
  return buffers;
}

// BUFFER TREE
struct BufferTree {
  std::set<std::string> roots;               // nets of patch buffer inputs not driven by a patch buffer
  std::map<std::string, int> depth;          // buffer -> level below the root, 1 on the root net
  std::map<std::string, std::string> above;  // buffer or leaf pin -> buffer that drives it, empty on the root
  std::vector<std::string> leaves;           // pins other than patch buffer inputs on the nets of the tree
  std::vector<std::string> nets;             // root first
};

BufferTree treeOf(const PlanResult& r) {
  BufferTree tree;
  const auto buffers = patchBuffers(r);
  auto drivers = r.patched.drivers();
  auto sinks = r.patched.sinks();
  for (const auto& buffer : buffers) {
    const std::string input = r.patched.instances.at(buffer).pins.at("A");
    const bool fromBuffer = drivers.count(input) && drivers[input].size() == 1 &&
                            buffers.count(instanceOf(drivers[input].front()));
    if (!fromBuffer) tree.roots.insert(input);
  }
  if (tree.roots.size() != 1) return tree;

  std::vector<std::pair<std::string, std::string>> work{{*tree.roots.begin(), ""}};
  while (!work.empty()) {
    auto [net, driver] = work.front();
    work.erase(work.begin());
    tree.nets.push_back(net);
    for (const auto& sink : sinks[net]) {
      const std::string instance = instanceOf(sink);
      if (buffers.count(instance) && sink == instance + "/A" && !tree.depth.count(instance)) {
        tree.depth[instance] = driver.empty() ? 1 : tree.depth[driver] + 1;
        tree.above[instance] = driver;
        work.emplace_back(r.patched.instances.at(instance).pins.at("X"), instance);
      } else {
        tree.leaves.push_back(sink);
        tree.above[sink] = driver;
      }
    }
  }
  return tree;
}

int deepest(const BufferTree& tree) {
  int level = 0;
  for (const auto& [buffer, depth] : tree.depth) level = std::max(level, depth);
  return level;
}

std::vector<std::string> buffersAt(const BufferTree& tree, int level) {
  std::vector<std::string> found;
  for (const auto& [buffer, depth] : tree.depth)
    if (depth == level) found.push_back(buffer);
  return found;
}

void expectMappedAndProved(const PlanResult& r) {
  EXPECT_EQ(0, r.run.code) << describe(r);
  EXPECT_EQ("yes", r.summary.at("proved")) << "the plan's own proof\n" << describe(r);
  EXPECT_TRUE(r.unmapped.rows.empty()) << describe(r);
}

// Every net that the change list touches, the patch output and the tree included
void expectChangedNetsWithin(const PlanResult& r, int limit) {
  for (const auto& net : r.changeSummary.changedNets) {
    if (!r.patched.nets.count(net) && !r.patched.ports.count(net)) continue;
    EXPECT_LE(fanout(r.patched, net), limit) << "net " << net << "\n" << describe(r);
  }
}

// The tree hangs off one patch output, keeps every net within the limit and
// reaches one input of the cell in front of each register data pin
void expectTreeReachesEveryLoad(const PlanResult& r, const BufferTree& tree, int limit) {
  ASSERT_EQ(1u, tree.roots.size()) << "patch buffers hang off more or fewer than one net\n" << describe(r);
  const std::string root = *tree.roots.begin();
  auto drivers = r.patched.drivers();
  ASSERT_EQ(1u, drivers[root].size()) << root << "\n" << describe(r);
  const std::string source = instanceOf(drivers[root].front());
  EXPECT_TRUE(r.changeSummary.created.count(source) || r.changeSummary.usedSpares.count(source))
      << root << " is driven by " << source << ", not by a patch cell\n" << describe(r);

  for (const auto& net : tree.nets) EXPECT_LE(fanout(r.patched, net), limit) << "net " << net << "\n" << describe(r);
  auto sinks = r.patched.sinks();
  for (const auto& sink : sinks[root])
    EXPECT_TRUE(tree.depth.count(instanceOf(sink))) << root << " still drives " << sink << "\n" << describe(r);

  EXPECT_EQ(static_cast<size_t>(kRegisters), tree.leaves.size()) << describe(r);
  std::set<std::string> leaves(tree.leaves.begin(), tree.leaves.end());
  for (int i = 0; i < kRegisters; ++i) {
    const std::string reg = "q" + std::to_string(i) + "_reg";
    const std::string data = r.patched.instances.at(reg).pins.at("D");
    ASSERT_EQ(1u, drivers[data].size()) << reg << "/D\n" << describe(r);
    const std::string gate = instanceOf(drivers[data].front());
    bool reached = false;
    for (const auto& [pin, net] : r.patched.instances.at(gate).pins)
      if (leaves.count(gate + "/" + pin)) reached = true;
    EXPECT_TRUE(reached) << gate << " in front of " << reg << "/D reads no net of the tree\n" << describe(r);
  }
}

// Lower-left corner of a cell, from changes.tcl or the case's placement
bool placeOf(const PlanResult& r, const std::string& caseName, const std::string& instance, double& x) {
  for (const auto& change : r.changes) {
    if (change.command != "create_instance" || change.args.empty() || change.args[0] != instance) continue;
    auto at = std::find(change.args.begin(), change.args.end(), "-at");
    if (at == change.args.end() || at + 1 == change.args.end()) return false;
    std::string text = *(at + 1);
    text.erase(std::remove(text.begin(), text.end(), '{'), text.end());
    return parseNumber(text.substr(0, text.find(' ')), x);
  }
  Table place;
  if (!readAnyTable(caseDir(caseName) + "/place.tsv", place).empty()) return false;
  for (size_t i = 0; i < place.rows.size(); ++i)
    if (place.at(i, "instance") == instance) return parseNumber(place.at(i, "x"), x);
  return false;
}

}  // namespace

// TWO LEVELS
// Ten loads under a limit of 3 halve into four buffers, still over the limit,
// so a second level of two buffers sits between them and the patch output.
TEST(Plan, WideOutputTakesTwoBufferLevels) {
  PlanResult r;
  runPlan("buffer_tree_output", r, "revised.v", {}, 120);
  if (HasFatalFailure()) return;
  expectMappedAndProved(r);

  const BufferTree tree = treeOf(r);
  expectTreeReachesEveryLoad(r, tree, 3);
  if (HasFatalFailure()) return;
  expectChangedNetsWithin(r, 3);

  EXPECT_EQ(2, deepest(tree)) << describe(r);
  EXPECT_EQ(2u, buffersAt(tree, 1).size()) << "buffers on the patch output\n" << describe(r);
  EXPECT_EQ(4u, buffersAt(tree, 2).size()) << "buffers over the loads\n" << describe(r);
  for (const auto& leaf : tree.leaves)
    EXPECT_EQ(2, tree.depth.count(tree.above.at(leaf)) ? tree.depth.at(tree.above.at(leaf)) : 0)
        << leaf << " does not hang off the lower level\n" << describe(r);
  expectFeasible(r);
}

// The halving splits the loads along their wider spread, which is x here, so
// the loads of the lower-level buffers lie in x ranges that do not overlap
TEST(Plan, WideOutputBuffersTakeNearbyLoads) {
  PlanResult r;
  runPlan("buffer_tree_output", r, "revised.v", {}, 120);
  if (HasFatalFailure()) return;
  expectMappedAndProved(r);
  const BufferTree tree = treeOf(r);
  ASSERT_EQ(1u, tree.roots.size()) << describe(r);
  ASSERT_GT(deepest(tree), 0) << "no buffer tree\n" << describe(r);

  std::map<std::string, std::pair<double, double>> spans;  // lower-level buffer -> x range of its loads
  for (const auto& leaf : tree.leaves) {
    double x = 0;
    ASSERT_TRUE(placeOf(r, "buffer_tree_output", instanceOf(leaf), x)) << "no place for " << leaf << "\n"
                                                                      << describe(r);
    auto [span, fresh] = spans.try_emplace(tree.above.at(leaf), x, x);
    if (!fresh) span->second = {std::min(span->second.first, x), std::max(span->second.second, x)};
  }
  for (auto a = spans.begin(); a != spans.end(); ++a)
    for (auto b = std::next(a); b != spans.end(); ++b)
      EXPECT_TRUE(a->second.second < b->second.first || b->second.second < a->second.first)
          << a->first << " takes loads from x " << a->second.first << " to " << a->second.second << ", "
          << b->first << " from " << b->second.first << " to " << b->second.second << "\n"
          << describe(r);
}

// ONE LEVEL
// At a limit of 4 the same four buffers fit on the output, so none drives another
TEST(Plan, WideOutputTakesOneBufferLevel) {
  PlanResult r;
  runPlan("buffer_tree_one_level", r, "revised.v", {}, 120);
  if (HasFatalFailure()) return;
  expectMappedAndProved(r);

  const BufferTree tree = treeOf(r);
  expectTreeReachesEveryLoad(r, tree, 4);
  if (HasFatalFailure()) return;
  expectChangedNetsWithin(r, 4);

  EXPECT_EQ(1, deepest(tree)) << describe(r);
  EXPECT_EQ(4u, buffersAt(tree, 1).size()) << describe(r);
  EXPECT_EQ(patchBuffers(r).size(), tree.depth.size()) << "a patch buffer outside the tree\n" << describe(r);
  expectFeasible(r);
}

// METAL-ONLY
// No cell may be added, so the wide output gets no tree and every point stays unmapped
TEST(Plan, WideOutputMetalOnlyStaysUnmapped) {
  PlanResult r;
  runPlan("buffer_tree_metal_only", r, "revised.v", {"-metal_only", "-allow_partial"}, 120);
  if (HasFatalFailure()) return;
  EXPECT_EQ(3, r.run.code) << describe(r);
  ASSERT_EQ(static_cast<size_t>(kRegisters), r.unmapped.rows.size()) << describe(r);
  for (size_t i = 0; i < r.unmapped.rows.size(); ++i) {
    EXPECT_EQ("METAL_ONLY", r.unmapped.at(i, "reason")) << r.unmapped.at(i, "point") << "\n" << describe(r);
    // The detail gives what stopped the point, which is the ten loads of one output
    EXPECT_TRUE(contains(r.unmapped.at(i, "detail"), "10")) << r.unmapped.at(i, "point") << "\n" << describe(r);
  }
  EXPECT_TRUE(r.changeSummary.created.empty()) << describe(r);
  EXPECT_TRUE(r.changeSummary.usedSpares.empty()) << describe(r);
  EXPECT_EQ("0", r.summary.at("new_cells")) << describe(r);
}
