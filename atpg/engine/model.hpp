#pragma once

#include <cstdint>
#include <string>
#include <unordered_map>
#include <vector>

namespace atpg {

enum class Op : uint8_t { C0, C1, PI, ST, XS, BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR };

struct Node {
  Op op;
  int level = 0;
  std::vector<int> fanin;
};

enum class ElemKind : uint8_t { FF, LATCH };

struct Elem {
  ElemKind kind;
  int state;       // ST node
  int next;        // next-state node (ff) or out node (latch)
  int enable = -1; // clock-gate enable, -1 none
  int clear = -1;
  int preset = -1;
  int clock = -1;  // index into Model::clocks, -1 for latches
  bool fall = false;
  bool scan = false;
  std::string name;
  std::vector<int> clock_path;
};

struct MacroIn {
  int node;
  bool clock;
  std::vector<int> clock_path;
};

struct Chain {
  int index;
  int scan_in;   // pi index
  int scan_out;  // po index
  std::vector<int> elems;
};

struct Fault {
  int node;
  uint8_t value;
  int rep;
  std::string unit;
};

// A spare cell left out of the circuit: its pins carry faults, all tied
struct Spare {
  std::string name;
  std::string cell;
  std::vector<int> nodes;
};

enum class StepKind : uint8_t { INIT, PI, EVENT, STROBE, UNLOAD };

// PI step values
enum : int8_t { V0 = 0, V1 = 1, VX = 2, VP = 3 };

struct ClockEdge {
  int clock;
  bool fall;
};

struct Step {
  StepKind kind;
  int pi = -1;            // PI: pi index
  int8_t value = VX;      // PI: V0/V1/VX/VP; INIT: VX or VP
  std::vector<ClockEdge> edges;
  std::string label;      // STROBE
};

struct Procedure {
  std::string name;
  std::vector<Step> steps;
};

struct Model {
  std::vector<Node> nodes;
  std::vector<std::vector<int>> fanout;
  std::unordered_map<int, std::string> names;
  std::vector<std::string> pi_names;
  std::vector<int> pi_nodes;
  std::vector<std::string> po_names;
  std::vector<int> po_nodes;
  std::vector<std::string> clocks;
  std::vector<int> clock_pi;                     // pi index of each clock
  std::vector<std::pair<int, int>> holds;        // pi index, value
  std::vector<Elem> elems;
  std::vector<MacroIn> macro_ins;
  std::vector<Chain> chains;
  std::vector<Spare> spares;
  std::vector<Fault> faults;
  std::vector<Procedure> procedures;

  // derived
  std::vector<int> node_pi;                      // pi index of a PI node, else -1
  std::vector<int> node_elem;                    // elem of an ST node, else -1
  std::vector<int> scan_elems;                   // scan ffs in elem order
  std::vector<int> pattern_pis;                  // pis set to P by capture, in pi order
  std::vector<std::vector<int>> clock_path_elems;   // per node: ffs whose clock path holds it
  std::vector<std::vector<int>> clock_path_macros;  // per node: macro_ins whose clock path holds it
  std::vector<uint8_t> spare_node;               // per node: a pin of a spare cell
  int max_level = 0;

  const Procedure &procedure(const std::string &name) const;
  const Procedure *find_procedure(const std::string &name) const;
  int pattern_width() const { return int(pattern_pis.size() + scan_elems.size()); }
};

Model load_model(const std::string &path);

}  // namespace atpg
