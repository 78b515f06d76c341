#include "logic/patch_apply.h"

#include <map>
#include <sstream>

#include "core/util.h"

namespace pk::logic {

namespace {

class Builder {
 public:
  Builder(Netlist& netlist, const LibrarySet& libraries) : netlist_(netlist), libraries_(libraries) {}

  void run(const std::string& text) {
    std::istringstream in(text);
    std::string line;
    std::vector<std::vector<std::string>> records;
    while (std::getline(in, line)) {
      size_t hash = line.find('#');
      if (hash != std::string::npos) line.erase(hash);
      auto words = split_whitespace(line);
      if (!words.empty()) records.push_back(words);
    }
    // Nodes first, since a literal may be used before its record.
    for (const auto& words : records) {
      const std::string& kind = words[0];
      if (kind == "input" || kind == "and" || kind == "gate" || kind == "output") node_net(node_id(kind == "output" ? words[2] : words[1]));
    }
    for (const auto& words : records) {
      const std::string& kind = words[0];
      if (kind == "input") {
        int node = node_id(words[1]);
        int net = existing_net(words[2]);
        if (words[3] == "+") buffer(net, node_net(node));
        else add_cell("sg13g2_inv_1", {{"A", net}}, "Y", node_net(node));
      } else if (kind == "and") {
        add_cell("sg13g2_and2_1", {{"A", literal(words[2])}, {"B", literal(words[3])}}, "X", node_net(node_id(words[1])));
      } else if (kind == "gate") {
        std::vector<std::pair<std::string, int>> inputs;
        for (size_t i = 3; i < words.size(); ++i) {
          size_t equal = words[i].find('=');
          inputs.emplace_back(words[i].substr(0, equal), literal(words[i].substr(equal + 1)));
        }
        const LibCell* cell = libraries_.cell(words[2]);
        if (!cell || cell->outputs().size() != 1) throw Error(kExitOther, "patch gate cell " + words[2] + " unusable");
        add_cell(words[2], inputs, cell->pins[cell->outputs()[0]].name, node_net(node_id(words[1])));
      } else if (kind == "state") {
        states_[words[1]] = words;
      } else if (kind == "output") {
        outputs_[words[1]] = node_id(words[2]);
      }
    }
    for (const auto& entry : states_) {
      const auto& words = entry.second;
      bool set = words[5] != "1";
      if (words[2] == "-") throw Error(kExitOther, "patch state " + words[1] + " has no clock pin");
      size_t slash = words[2].rfind('/');
      int owner = netlist_.find_instance(words[2].substr(0, slash));
      int clock = owner < 0 ? -1 : netlist_.instances[owner].net(words[2].substr(slash + 1));
      if (clock < 0) throw Error(kExitOther, "patch clock pin " + words[2] + " not found");
      int q = node_net(outputs_.at(words[1]));
      // A register with a set takes the scan flop with both, its scan input off.
      int instance = netlist_.add_instance(words[1], set ? "sg13g2_sdfbbp_1" : "sg13g2_dfrbpq_1", &libraries_);
      netlist_.connect(instance, "CLK", clock);
      netlist_.connect(instance, "D", literal(words[3]));
      netlist_.connect(instance, "RESET_B", literal(words[4]));
      if (set) {
        netlist_.connect(instance, "SET_B", literal(words[5]));
        netlist_.connect(instance, "SCE", netlist_.constant_net(0));
        netlist_.connect(instance, "SCD", netlist_.constant_net(0));
      }
      netlist_.connect(instance, "Q", q);
    }
    for (const auto& words : records) {
      if (words[0] == "drive") drive(words[1], literal(words[2]));
      else if (words[0] == "move") drive(words[1], existing_net(words[2]));
    }
    for (const auto& words : records)
      if (words[0] == "remove") {
        int instance = netlist_.find_instance(words[1]);
        if (instance < 0) throw Error(kExitOther, "patch removes unknown instance " + words[1]);
        netlist_.remove_instance(instance);
      }
  }

 private:
  static int node_id(const std::string& text) { return std::stoi(text); }

  int existing_net(const std::string& name) {
    int net = netlist_.find_net(name);
    if (net < 0) throw Error(kExitOther, "patch names unknown net " + name);
    return net;
  }

  int node_net(int node) {
    auto found = nodes_.find(node);
    if (found != nodes_.end()) return found->second;
    return nodes_[node] = netlist_.add_net("pk_node_" + std::to_string(node));
  }

  int literal(const std::string& text) {
    bool complement = text[0] == '!';
    int node = std::stoi(complement ? text.substr(1) : text);
    if (node <= 1) return netlist_.constant_net((node == 1) != complement ? 1 : 0);
    if (!complement) return node_net(node);
    auto found = inverted_.find(node);
    if (found != inverted_.end()) return found->second;
    int net = netlist_.add_net("pk_not_" + std::to_string(node));
    add_cell("sg13g2_inv_1", {{"A", node_net(node)}}, "Y", net);
    return inverted_[node] = net;
  }

  void add_cell(const std::string& master, const std::vector<std::pair<std::string, int>>& inputs,
                const std::string& output, int net) {
    int instance = netlist_.add_instance("pk_cell_" + std::to_string(count_++), master, &libraries_);
    for (const auto& input : inputs) netlist_.connect(instance, input.first, input.second);
    netlist_.connect(instance, output, net);
  }

  void buffer(int from, int to) { add_cell("sg13g2_buf_1", {{"A", from}}, "X", to); }

  // Pin onto a net; a port keeps its net, which gets a buffer from the new
  // value once its old driver and other loads move off it.
  void drive(const std::string& pin, int net) {
    size_t slash = pin.rfind('/');
    if (slash == std::string::npos) {
      int port = netlist_.find_port(pin);
      if (port < 0) throw Error(kExitOther, "patch drives unknown port " + pin);
      int port_net = netlist_.ports[port].net;
      int old = netlist_.add_net("pk_old_" + std::to_string(count_++));
      std::vector<Terminal> moving = netlist_.nets[port_net].drivers;
      for (const auto& load : netlist_.nets[port_net].loads)
        if (load.instance >= 0) moving.push_back(load);
      for (const auto& terminal : moving) {
        if (terminal.instance < 0) continue;
        std::string name = netlist_.instances[terminal.instance].connections[terminal.index].pin;
        netlist_.connect(terminal.instance, name, old);
      }
      buffer(net, port_net);
      return;
    }
    int instance = netlist_.find_instance(pin.substr(0, slash));
    if (instance < 0) throw Error(kExitOther, "patch drives unknown pin " + pin);
    netlist_.connect(instance, pin.substr(slash + 1), net);
  }

  Netlist& netlist_;
  const LibrarySet& libraries_;
  std::map<int, int> nodes_, inverted_;
  std::map<std::string, std::vector<std::string>> states_;
  std::map<std::string, int> outputs_;
  int count_ = 0;
};

}  // namespace

void apply_patch(const std::string& patch_text, Netlist& netlist, const LibrarySet& libraries) {
  if (!netlist.linked()) netlist.link(libraries);
  Builder(netlist, libraries).run(patch_text);
  netlist.link(libraries);
}

}  // namespace pk::logic
