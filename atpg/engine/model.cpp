#include "model.hpp"

#include <fstream>
#include <sstream>
#include <stdexcept>

namespace atpg {

namespace {

Op parse_op(const std::string &text) {
  static const std::unordered_map<std::string, Op> ops = {
      {"C0", Op::C0},   {"C1", Op::C1},     {"PI", Op::PI},   {"ST", Op::ST},   {"XS", Op::XS},
      {"BUF", Op::BUF}, {"NOT", Op::NOT},   {"AND", Op::AND}, {"NAND", Op::NAND}, {"OR", Op::OR},
      {"NOR", Op::NOR}, {"XOR", Op::XOR},   {"XNOR", Op::XNOR}};
  auto found = ops.find(text);
  if (found == ops.end()) throw std::runtime_error("unknown op " + text);
  return found->second;
}

int optional_node(const std::string &text) { return text == "-" ? -1 : std::stoi(text); }

}  // namespace

const Procedure *Model::find_procedure(const std::string &name) const {
  for (const auto &proc : procedures)
    if (proc.name == name) return &proc;
  return nullptr;
}

const Procedure &Model::procedure(const std::string &name) const {
  if (const Procedure *proc = find_procedure(name)) return *proc;
  throw std::runtime_error("model has no procedure " + name);
}

Model load_model(const std::string &path) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot read " + path);
  Model model;
  std::unordered_map<std::string, int> pi_index, po_index, clock_index;
  std::unordered_map<int, int> macro_in_index;
  std::string line;
  int line_number = 0;
  Procedure *proc = nullptr;
  bool header = false;

  auto fail = [&](const std::string &why) {
    throw std::runtime_error(path + ":" + std::to_string(line_number) + ": " + why + ": " + line);
  };

  while (std::getline(file, line)) {
    line_number++;
    if (line.empty() || line[0] == '#') continue;
    std::istringstream in(line);
    std::string key;
    in >> key;
    if (!header) {
      std::string version;
      in >> version;
      if (key != "crake-atpg-model" || version != "1") fail("not a model file");
      header = true;
      continue;
    }

    // PROCEDURE STEPS
    if (proc) {
      Step step;
      if (key == "end") {
        proc = nullptr;
        continue;
      } else if (key == "init") {
        std::string value;
        in >> value;
        step.kind = StepKind::INIT;
        step.value = value == "P" ? VP : VX;
      } else if (key == "pi") {
        std::string name, value;
        in >> name >> value;
        auto found = pi_index.find(name);
        if (found == pi_index.end()) fail("unknown input");
        step.kind = StepKind::PI;
        step.pi = found->second;
        step.value = value == "0" ? V0 : value == "1" ? V1 : value == "P" ? VP : VX;
      } else if (key == "event") {
        step.kind = StepKind::EVENT;
        std::string edge;
        while (in >> edge) {
          auto colon = edge.find(':');
          if (colon == std::string::npos) fail("bad edge");
          auto found = clock_index.find(edge.substr(0, colon));
          if (found == clock_index.end()) fail("unknown clock");
          step.edges.push_back({found->second, edge.substr(colon + 1) == "fall"});
        }
      } else if (key == "strobe") {
        step.kind = StepKind::STROBE;
        in >> step.label;
      } else if (key == "unload") {
        step.kind = StepKind::UNLOAD;
      } else {
        fail("unknown step");
      }
      proc->steps.push_back(step);
      continue;
    }

    // RECORDS
    if (key == "node") {
      int id;
      std::string op;
      in >> id >> op;
      if (id != int(model.nodes.size())) fail("node ids out of order");
      Node node;
      node.op = parse_op(op);
      int fanin;
      while (in >> fanin) {
        if (fanin >= id || fanin < 0) fail("fanin not before node");
        node.fanin.push_back(fanin);
        node.level = std::max(node.level, model.nodes[fanin].level + 1);
      }
      model.max_level = std::max(model.max_level, node.level);
      model.nodes.push_back(node);
    } else if (key == "name") {
      int id;
      std::string text;
      in >> id >> text;
      model.names[id] = text;
    } else if (key == "pi") {
      std::string name;
      int node;
      in >> name >> node;
      pi_index[name] = int(model.pi_names.size());
      model.pi_names.push_back(name);
      model.pi_nodes.push_back(node);
    } else if (key == "po") {
      std::string name;
      int node;
      in >> name >> node;
      po_index[name] = int(model.po_names.size());
      model.po_names.push_back(name);
      model.po_nodes.push_back(node);
    } else if (key == "clock") {
      std::string name;
      in >> name;
      auto found = pi_index.find(name);
      if (found == pi_index.end()) fail("clock is not an input");
      clock_index[name] = int(model.clocks.size());
      model.clocks.push_back(name);
      model.clock_pi.push_back(found->second);
    } else if (key == "hold") {
      std::string name;
      int value;
      in >> name >> value;
      auto found = pi_index.find(name);
      if (found == pi_index.end()) fail("held pin is not an input");
      model.holds.push_back({found->second, value});
    } else if (key == "elem") {
      int id;
      std::string kind, enable, clear, preset, clock, edge;
      Elem elem;
      int scan;
      in >> id >> kind >> elem.state >> elem.next >> enable >> clear >> preset >> clock >> edge >> scan >> elem.name;
      if (!in) fail("short elem record");
      if (id != int(model.elems.size())) fail("elem ids out of order");
      elem.kind = kind == "ff" ? ElemKind::FF : ElemKind::LATCH;
      if (kind != "ff" && kind != "latch") fail("unknown elem kind");
      elem.enable = optional_node(enable);
      elem.clear = optional_node(clear);
      elem.preset = optional_node(preset);
      if (elem.kind == ElemKind::FF) {
        auto found = clock_index.find(clock);
        if (found == clock_index.end()) fail("unknown clock");
        elem.clock = found->second;
        elem.fall = edge == "fall";
      }
      elem.scan = scan != 0;
      model.elems.push_back(elem);
    } else if (key == "clockpath") {
      int elem, node;
      in >> elem;
      if (elem < 0 || elem >= int(model.elems.size())) fail("unknown elem");
      while (in >> node) model.elems[elem].clock_path.push_back(node);
    } else if (key == "macroin") {
      MacroIn macro_in;
      int clock;
      in >> macro_in.node >> clock;
      macro_in.clock = clock != 0;
      macro_in_index[macro_in.node] = int(model.macro_ins.size());
      model.macro_ins.push_back(macro_in);
    } else if (key == "macroclockpath") {
      int pin, node;
      in >> pin;
      auto found = macro_in_index.find(pin);
      if (found == macro_in_index.end()) fail("unknown macro pin");
      while (in >> node) model.macro_ins[found->second].clock_path.push_back(node);
    } else if (key == "chain") {
      Chain chain;
      std::string scan_in, scan_out;
      in >> chain.index >> scan_in >> scan_out;
      if (!pi_index.count(scan_in) || !po_index.count(scan_out)) fail("unknown scan pin");
      chain.scan_in = pi_index[scan_in];
      chain.scan_out = po_index[scan_out];
      int elem;
      while (in >> elem) chain.elems.push_back(elem);
      model.chains.push_back(chain);
    } else if (key == "spare") {
      Spare spare;
      in >> spare.name >> spare.cell;
      if (!in) fail("short spare record");
      int node;
      while (in >> node) spare.nodes.push_back(node);
      model.spares.push_back(spare);
    } else if (key == "fault") {
      int id, value;
      Fault fault;
      in >> id >> fault.node >> value >> fault.rep >> fault.unit;
      if (!in) fail("short fault record");
      if (id != int(model.faults.size())) fail("fault ids out of order");
      fault.value = uint8_t(value);
      model.faults.push_back(fault);
    } else if (key == "proc") {
      model.procedures.push_back({});
      proc = &model.procedures.back();
      in >> proc->name;
    } else {
      fail("unknown record");
    }
  }
  if (!header) throw std::runtime_error(path + ": empty model");
  if (proc) throw std::runtime_error(path + ": procedure without end");

  // DERIVED TABLES
  int count = int(model.nodes.size());
  model.fanout.assign(count, {});
  for (int id = 0; id < count; id++)
    for (int fanin : model.nodes[id].fanin) model.fanout[fanin].push_back(id);
  model.node_pi.assign(count, -1);
  for (int pi = 0; pi < int(model.pi_nodes.size()); pi++) model.node_pi[model.pi_nodes[pi]] = pi;
  model.node_elem.assign(count, -1);
  for (int elem = 0; elem < int(model.elems.size()); elem++) {
    const Elem &e = model.elems[elem];
    if (model.nodes[e.state].op != Op::ST) throw std::runtime_error("elem state is not an ST node: " + e.name);
    model.node_elem[e.state] = elem;
    if (e.kind == ElemKind::FF && e.scan) model.scan_elems.push_back(elem);
  }
  model.clock_path_elems.assign(count, {});
  model.clock_path_macros.assign(count, {});
  for (int elem = 0; elem < int(model.elems.size()); elem++)
    for (int node : model.elems[elem].clock_path) model.clock_path_elems[node].push_back(elem);
  for (int pin = 0; pin < int(model.macro_ins.size()); pin++)
    for (int node : model.macro_ins[pin].clock_path) model.clock_path_macros[node].push_back(pin);
  for (auto &fault : model.faults)
    if (fault.node < 0 || fault.node >= count) throw std::runtime_error("fault on unknown node");
  model.spare_node.assign(count, 0);
  for (const Spare &spare : model.spares)
    for (int node : spare.nodes) {
      if (node < 0 || node >= count) throw std::runtime_error("spare " + spare.name + " on unknown node");
      model.spare_node[node] = 1;
    }

  const Procedure &capture = model.procedure("capture");
  std::vector<bool> pattern_pi(model.pi_names.size(), false);
  for (const auto &step : capture.steps)
    if (step.kind == StepKind::PI && step.value == VP) pattern_pi[step.pi] = true;
  for (int pi = 0; pi < int(pattern_pi.size()); pi++)
    if (pattern_pi[pi]) model.pattern_pis.push_back(pi);
  return model;
}

}  // namespace atpg
