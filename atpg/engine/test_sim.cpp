#include "model.hpp"
#include "sim.hpp"

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <map>
#include <memory>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include <unistd.h>

using namespace atpg;

namespace {

// CHECKS
struct Checker {
  std::string where;
  int checks = 0;
  int failures = 0;
  bool quiet = false;

  void expect(bool ok, const std::string &what) {
    checks++;
    if (ok) return;
    failures++;
    if (!quiet) std::cerr << "FAIL " << where << ": " << what << "\n";
  }
  void equal(const std::string &got, const std::string &want, const std::string &what) {
    expect(got == want, what + ": got " + got + ", expected " + want);
  }
};

// Pattern k of the block is patterns[k], one character per pattern input
PatternBlock block_of(const Model &model, const std::vector<std::string> &patterns) {
  PatternBlock block;
  block.count = int(patterns.size());
  block.bits.assign(model.pattern_width(), 0);
  for (size_t lane = 0; lane < patterns.size(); lane++) {
    if (int(patterns[lane].size()) != model.pattern_width()) throw std::runtime_error("pattern of wrong width");
    for (int i = 0; i < model.pattern_width(); i++)
      if (patterns[lane][i] == '1') block.bits[i] |= 1ull << lane;
  }
  return block;
}

std::string lane_values(Word word, int count) {
  std::string text;
  for (int lane = 0; lane < count; lane++)
    text += (word.one >> lane) & 1 ? '1' : (word.zero >> lane) & 1 ? '0' : 'X';
  return text;
}

std::string lane_marks(uint64_t lanes, int count) {
  std::string text;
  for (int lane = 0; lane < count; lane++) text += (lanes >> lane) & 1 ? '1' : '.';
  return text;
}

std::string observation_name(const Model &model, const Procedure &proc, const Response &response, int index) {
  if (index < 0) return "-";
  const Observation &obs = response.observations.at(index);
  if (obs.elem >= 0) return "unload:" + model.elems[obs.elem].name;
  return "strobe:" + proc.steps[obs.step].label + ":" + model.po_names[obs.po];
}

int node_named(const Model &model, const std::string &name) {
  for (const auto &[node, text] : model.names)
    if (text == name) return node;
  throw std::runtime_error("no node named " + name);
}

int fault_on(const Model &model, const std::string &pin, int value) {
  int node = node_named(model, pin);
  for (int id = 0; id < int(model.faults.size()); id++)
    if (model.faults[id].node == node && model.faults[id].value == value) return id;
  throw std::runtime_error("no fault " + pin + " stuck at " + std::to_string(value));
}

std::vector<int> every_fault(const Model &model) {
  std::vector<int> list;
  for (int id = 0; id < int(model.faults.size()); id++) list.push_back(id);
  return list;
}

bool same_detections(const std::vector<Detection> &a, const std::vector<Detection> &b) {
  if (a.size() != b.size()) return false;
  for (size_t i = 0; i < a.size(); i++)
    if (a[i].lanes != b[i].lanes || a[i].lane != b[i].lane || a[i].observation != b[i].observation ||
        a[i].carried != b[i].carried)
      return false;
  return true;
}

// One run of a hand-written case, by capture or the named procedure
struct Case {
  Model model;
  std::string name;
  std::unique_ptr<Simulator> sim;
  int count = 0;
  std::vector<Detection> detections;

  Case(const std::string &path, const std::vector<std::string> &patterns, Checker &check,
       const std::string &procedure = "capture")
      : model(load_model(path)), name(procedure) {
    sim = std::make_unique<Simulator>(model, model.procedure(name));
    count = int(patterns.size());
    sim->good_simulate(block_of(model, patterns));
    detections = sim->fault_simulate(every_fault(model), 1);
    check.expect(same_detections(detections, sim->fault_simulate(every_fault(model), 3)),
                 "fault simulation differs between 1 and 3 threads");
  }

  void good(Checker &check, const std::string &observation, const std::string &want) {
    const Procedure &procedure = model.procedure(name);
    const Response &response = sim->response();
    for (size_t o = 0; o < response.observations.size(); o++)
      if (observation_name(model, procedure, response, int(o)) == observation) {
        check.equal(lane_values(response.values[o], count), want, "good " + observation);
        return;
      }
    check.expect(false, "no observation " + observation);
  }

  void fault(Checker &check, const std::string &pin, int value, const std::string &lanes,
             const std::string &observation, bool carried) {
    const Detection &detection = detections[fault_on(model, pin, value)];
    std::string fault_name = pin + " stuck at " + std::to_string(value);
    check.equal(lane_marks(detection.lanes, count), lanes, fault_name + " lanes");
    check.equal(observation_name(model, model.procedure(name), sim->response(), detection.observation),
                observation, fault_name + " first observation");
    if (detection.lanes) check.expect(detection.carried == carried, fault_name + " carried");
  }
};

// HAND-WRITTEN CASES

// Lanes (a, b) = 00, 01, 10, 11. y = a & b, x = a & X: 0 where a is 0 and X
// where a is 1.
void and_gate(const std::string &path, Checker &check) {
  Case c(path, {"00", "01", "10", "11"}, check);
  c.good(check, "strobe:s:y", "0001");
  c.good(check, "strobe:s:x", "00XX");

  // y faults, all seen at once
  c.fault(check, "a", 0, "...1", "strobe:s:y", false);
  c.fault(check, "a", 1, ".1..", "strobe:s:y", false);  // x becomes X, never a detection
  c.fault(check, "u1/A", 0, "...1", "strobe:s:y", false);
  c.fault(check, "u1/A", 1, ".1..", "strobe:s:y", false);
  c.fault(check, "u1/B", 0, "...1", "strobe:s:y", false);
  c.fault(check, "u1/B", 1, "..1.", "strobe:s:y", false);
  c.fault(check, "u1/Y", 0, "...1", "strobe:s:y", false);
  c.fault(check, "u1/Y", 1, "111.", "strobe:s:y", false);

  // x faults: an X on either side is no detection
  c.fault(check, "u2/A", 0, "....", "-", false);
  c.fault(check, "u2/A", 1, "....", "-", false);
  c.fault(check, "u2/B", 0, "....", "-", false);
  c.fault(check, "u2/B", 1, "....", "-", false);
  c.fault(check, "u2/Y", 0, "....", "-", false);
  c.fault(check, "u2/Y", 1, "11..", "strobe:s:x", false);
}

// Pattern inputs d, then scan flops a and b. Lane k has d = k & 1,
// a = k >> 1 & 1, b = k >> 2 & 1. fe_clk loads d into a, then core_clk loads
// the new a into b, so q is b's load value at the first strobe and d at the
// second (a's old value there would give lanes 0, 0, 1, 1, ...).
void capture_order(const std::string &path, Checker &check) {
  Case c(path, {"000", "100", "010", "110", "001", "101", "011", "111"}, check);
  c.good(check, "strobe:fe_clk:q", "00001111");
  c.good(check, "strobe:core_clk:q", "01010101");
  c.good(check, "unload:a", "01010101");
  c.good(check, "unload:b", "01010101");

  // Inside the procedure: step 4 is the fe_clk rise, step 6 its strobe, step 7 the core_clk rise
  check.equal(lane_values(c.sim->good_value(4, node_named(c.model, "a/Q")), 8), "00110011", "a/Q before fe_clk");
  check.equal(lane_values(c.sim->good_value(6, node_named(c.model, "a/Q")), 8), "01010101", "a/Q after fe_clk");
  check.equal(lane_values(c.sim->good_state(4, 1), 8), "00001111", "b after fe_clk");
  check.equal(lane_values(c.sim->good_state(7, 1), 8), "01010101", "b after core_clk");

  // Through a into b: seen at the second strobe, carried by a
  c.fault(check, "a/D", 0, ".1.1.1.1", "strobe:core_clk:q", true);
  c.fault(check, "a/D", 1, "1.1.1.1.", "strobe:core_clk:q", true);
  c.fault(check, "a/SCE", 1, ".1.1.1.1", "strobe:core_clk:q", true);
  c.fault(check, "a/Q", 1, "1.1.1.1.", "strobe:core_clk:q", true);

  // Captured by b and read from b to q after the core_clk pulse
  c.fault(check, "b/D", 1, "1.1.1.1.", "strobe:core_clk:q", true);

  // q itself: b's load value at the first strobe, d at the second
  c.fault(check, "b/Q", 0, ".1.11111", "strobe:core_clk:q", false);
  c.fault(check, "b/Q", 1, "11111.1.", "strobe:fe_clk:q", false);

  // a never clocked keeps its load value, which b then takes
  c.fault(check, "fe_clk", 0, ".11..11.", "strobe:core_clk:q", true);
  c.fault(check, "fe_clk", 1, ".11..11.", "strobe:core_clk:q", true);
  c.fault(check, "a/CLK", 0, ".11..11.", "strobe:core_clk:q", true);
  c.fault(check, "a/CLK", 1, ".11..11.", "strobe:core_clk:q", true);
}

// Lane k has d = k. The latch passes d while clk is low, holds it while clk is
// high (d is 0 by then) and passes the new d (0) after the fall. The first
// strobe and the rising event share one frame.
void latch(const std::string &path, Checker &check) {
  Case c(path, {"0", "1"}, check);
  c.good(check, "strobe:low:q", "01");
  c.good(check, "strobe:high:q", "01");
  c.good(check, "strobe:low_again:q", "00");

  // Always transparent: q follows the new d while clk is high
  c.fault(check, "l/GATE_N", 0, ".1", "strobe:high:q", false);

  // Never transparent: q stays at the unknown start value
  c.fault(check, "l/GATE_N", 1, "..", "-", false);

  // Lane 0 fails at once on a stuck 1, lane 1 only when the latch opens again
  // on d = 0
  c.fault(check, "l/D", 0, ".1", "strobe:low:q", false);
  c.fault(check, "l/D", 1, "11", "strobe:low:q", false);
}

// Pattern inputs gate and d, then scan flop f. Lane k has gate = k & 1,
// d = k >> 1 & 1, f = k >> 2 & 1. The clock gate's latch is transparent in the
// frame of the rising edge, so f takes d where gate is 1 and keeps its load
// value elsewhere.
void clock_gate(const std::string &path, Checker &check) {
  Case c(path, {"000", "100", "010", "110", "001", "101", "011", "111"}, check);
  c.good(check, "unload:f", "00011011");

  // f keeps its load value: lanes with gate 1 and d unlike the load value
  c.fault(check, "g/GATE", 0, "...1.1..", "unload:f", false);
  c.fault(check, "g/CLK", 1, "...1.1..", "unload:f", false);
  c.fault(check, "g/GCLK", 0, "...1.1..", "unload:f", false);
  c.fault(check, "f/CLK", 1, "...1.1..", "unload:f", false);

  // f always takes d: lanes with gate 0 and d unlike the load value
  c.fault(check, "g/GATE", 1, "..1.1...", "unload:f", false);
  c.fault(check, "g/SCE", 1, "..1.1...", "unload:f", false);

  // f takes 1 where gate is 1
  c.fault(check, "f/D", 1, ".1...1..", "unload:f", false);
}

// The clock gate's GATE is a macro output (X). Pattern inputs d, then f; lane
// k has d = k & 1, f = k >> 1 & 1. An unknown enable keeps f where d equals
// it and gives X elsewhere.
void clock_gate_unknown(const std::string &path, Checker &check) {
  Case c(path, {"00", "10", "01", "11"}, check);
  c.good(check, "unload:f", "0XX1");

  // Every faulty value is X where the good one is binary, or binary where it is X
  c.fault(check, "g/SCE", 1, "....", "-", false);
  c.fault(check, "f/D", 1, "....", "-", false);
  c.fault(check, "g/GCLK", 0, "....", "-", false);
}

// Pattern inputs d, then scan flops f1 and f2. Lane k has d = k & 1,
// f1 = k >> 1 & 1, f2 = k >> 2 & 1. f1 takes d at the rising edge, and f2 takes
// the new f1 at the falling edge.
void falling_edge(const std::string &path, Checker &check) {
  Case c(path, {"000", "100", "010", "110", "001", "101", "011", "111"}, check);
  c.good(check, "strobe:rise:q", "00001111");
  c.good(check, "strobe:fall:q", "01010101");
  c.good(check, "unload:f1", "01010101");
  c.good(check, "unload:f2", "01010101");

  c.fault(check, "f1/D", 0, ".1.1.1.1", "strobe:fall:q", true);
  c.fault(check, "f2/D", 0, ".1.1.1.1", "strobe:fall:q", true);

  // f2 behind a stuck inverter keeps its load value
  c.fault(check, "inv/Y", 0, ".1.11.1.", "strobe:fall:q", true);
  c.fault(check, "f2/Q", 1, "11111.1.", "strobe:rise:q", false);
}

// The reset capture of scan flop f, cleared by rst, beside g, which has no
// clear. Pattern inputs d, then f and g; lane k has d = k & 1, f = k >> 1 & 1,
// g = k >> 2 & 1. The pulse clears f in every lane and leaves g at its load
// value, and with the clock stopped nothing is captured.
void reset_capture(const std::string &path, Checker &check) {
  Case c(path, {"000", "100", "010", "110", "001", "101", "011", "111"}, check, "reset");
  c.good(check, "unload:f", "00000000");
  c.good(check, "unload:g", "00001111");

  // A clear that never acts leaves f at its load value
  c.fault(check, "rst", 1, "..11..11", "unload:f", false);
  c.fault(check, "f/RESET_B", 1, "..11..11", "unload:f", false);

  // Faults that only a clock or a strobe would show
  c.fault(check, "rst", 0, "........", "-", false);
  c.fault(check, "f/D", 0, "........", "-", false);
  c.fault(check, "g/Q", 0, "........", "-", false);

  // The same faults in capture: d reaches f and g at the clock, rst stays 1
  Case capture(path, {"000", "100", "010", "110", "001", "101", "011", "111"}, check);
  capture.good(check, "unload:f", "01010101");
  capture.fault(check, "rst", 1, "........", "-", false);
  capture.fault(check, "f/D", 0, ".1.1.1.1", "strobe:s:y", true);
}

// Chain test of si -> f1 -> f2 -> u_and -> f3 -> so with the flush 0, 0, 1, 1,
// 0, 0, 1, 1, one bit a cycle, strobed after each pulse. f3 holds the bit of two
// cycles before, so so reads X, X, 0, 0, 1, 1, 0, 0. The non-scan flop g takes
// gin = 1 and opens u_and from the first pulse on.
void chain(const std::string &path, Checker &check) {
  Model model = load_model(path);
  const Procedure &proc = model.procedure("chaintest");
  Simulator sim(model, proc);
  std::vector<int> faults = every_fault(model);
  std::vector<Detection> detections = sim.chain_test(faults, 1);
  check.expect(same_detections(detections, sim.chain_test(faults, 2)), "chain test differs between 1 and 2 threads");
  std::string values;
  for (const Word &word : sim.response().values) values += lane_values(word, 1);
  check.equal(values, "XX001100", "good scan output");

  auto expect = [&](const std::string &pin, int value, const std::string &observation, bool carried) {
    const Detection &detection = detections[fault_on(model, pin, value)];
    std::string name = pin + " stuck at " + std::to_string(value);
    check.equal(observation_name(model, proc, sim.response(), detection.observation), observation, name);
    check.expect((detection.lanes != 0) == (observation != "-"), name + " lanes");
    if (detection.lanes) check.expect(detection.carried == carried, name + " carried");
  };

  // The first 1 reaches so in cycle 4, the first 0 in cycle 2
  expect("f2/SCD", 0, "strobe:cycle4:so", true);
  expect("u_and/B", 0, "strobe:cycle4:so", true);
  expect("f3/SCE", 0, "strobe:cycle4:so", true);  // f3 takes d = 0
  expect("f3/Q", 0, "strobe:cycle4:so", false);
  expect("si", 1, "strobe:cycle2:so", true);

  // Held flops at 0 fail in cycle 4 and at 1 in cycle 2, so the credit is cycle 4
  expect("cb/Y", 0, "strobe:cycle4:so", true);
  expect("f1/CLK", 1, "strobe:cycle4:so", true);

  // g held at 1 passes the chain like the good machine, so one start value
  // detects and the other does not
  expect("gb/Y", 0, "-", false);

  // Functional input, not selected in shift
  expect("f1/D", 1, "-", false);
}

// RANDOM MODELS
struct Random {
  uint64_t state;
  uint64_t next() {
    uint64_t z = (state += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
  }
  int below(int n) { return int(next() % uint64_t(n)); }
  bool chance(int percent) { return below(100) < percent; }
};

// A random sequential circuit in the model format: two clocks, scan flops with
// muxes on one chain, clear and preset, a clock gate, latches, a macro output
// and tie cells, a capture procedure over several events and a chain test.
std::string random_model(uint64_t seed) {
  Random rng{seed};
  std::ostringstream text;
  std::vector<std::string> lines;
  int nodes = 0;
  auto node = [&](const std::string &op, const std::vector<int> &fanin) {
    std::string line = "node " + std::to_string(nodes) + " " + op;
    for (int in : fanin) line += " " + std::to_string(in);
    lines.push_back(line);
    return nodes++;
  };

  int data_count = 3 + rng.below(3);
  int flops = 3 + rng.below(4);
  int latches = rng.below(3);
  bool gated = rng.chance(70);
  std::vector<int> pi_nodes;
  std::vector<std::string> pi_names = {"ck0", "ck1", "se"};
  for (int i = 0; i < data_count; i++) pi_names.push_back("d" + std::to_string(i));
  for (size_t i = 0; i < pi_names.size(); i++) pi_nodes.push_back(node("PI", {}));
  int elems = flops + latches + (gated ? 1 : 0);
  std::vector<int> st;
  for (int e = 0; e < elems; e++) st.push_back(node("ST", {}));
  std::vector<int> pool;
  for (int i = 3; i < int(pi_nodes.size()); i++) pool.push_back(node("BUF", {pi_nodes[i]}));
  if (rng.chance(60)) pool.push_back(node("XS", {}));
  if (rng.chance(40)) pool.push_back(node("C0", {}));
  if (rng.chance(40)) pool.push_back(node("C1", {}));
  int clock_buffer[2] = {node("BUF", {pi_nodes[0]}), node("BUF", {pi_nodes[1]})};
  std::vector<int> q_pins;
  for (int f = 0; f < flops; f++) q_pins.push_back(node("BUF", {st[f]}));
  pool.insert(pool.end(), q_pins.begin(), q_pins.end());

  static const char *ops[] = {"BUF", "NOT", "AND", "NAND", "OR", "NOR", "XOR", "XNOR"};
  auto gates = [&](int count) {
    for (int g = 0; g < count; g++) {
      std::string op = ops[rng.below(8)];
      int fanins = op == "BUF" || op == "NOT" ? 1 : op == "XOR" || op == "XNOR" ? 2 : 2 + rng.below(2);
      std::vector<int> fanin;
      for (int k = 0; k < fanins; k++)
        fanin.push_back(rng.chance(8) ? clock_buffer[rng.below(2)] : pool[rng.below(int(pool.size()))]);
      pool.push_back(node(op, fanin));
    }
  };
  auto latch_out = [&](int enable, int data, int state) {
    int pass = node("AND", {enable, data});
    int closed = node("NOT", {enable});
    int keep = node("AND", {closed, state});
    return node("OR", {pass, keep});
  };
  gates(6 + rng.below(10));

  // Latches and the clock gate
  std::vector<std::string> elem_lines(elems);
  for (int l = 0; l < latches; l++) {
    int elem = flops + l;
    int enable = rng.chance(50) ? node("NOT", {clock_buffer[rng.below(2)]}) : pool[rng.below(int(pool.size()))];
    int out = latch_out(enable, pool[rng.below(int(pool.size()))], st[elem]);
    int clear = rng.chance(20) ? pool[rng.below(int(pool.size()))] : -1;
    elem_lines[elem] = "elem " + std::to_string(elem) + " latch " + std::to_string(st[elem]) + " " +
                       std::to_string(out) + " - " + (clear >= 0 ? std::to_string(clear) : "-") + " - - - 0 l" +
                       std::to_string(l);
    pool.push_back(node("BUF", {out}));
  }
  int gate_clock = rng.below(2), gate_out = -1, gate_pin = -1;
  if (gated) {
    int elem = flops + latches;
    int enable = node("NOT", {clock_buffer[gate_clock]});
    int data = node("OR", {pool[rng.below(int(pool.size()))], pi_nodes[2]});
    gate_out = latch_out(enable, data, st[elem]);
    gate_pin = node("BUF", {node("AND", {clock_buffer[gate_clock], gate_out})});
    elem_lines[elem] = "elem " + std::to_string(elem) + " latch " + std::to_string(st[elem]) + " " +
                       std::to_string(gate_out) + " - - - - - 0 icg";
  }
  gates(6 + rng.below(10));

  // Flops with scan muxes on one chain
  std::vector<int> chain;
  std::vector<std::string> clock_paths;
  int scan_enable = node("BUF", {pi_nodes[2]});
  for (int f = 0; f < flops; f++) {
    bool scan = rng.chance(85);
    int clock = rng.below(2);
    bool fall = rng.chance(25);
    int data = pool[rng.below(int(pool.size()))];
    int next = data;
    if (scan) {
      int scan_in = chain.empty() ? pi_nodes[3] : q_pins[chain.back()];
      int functional = node("AND", {data, node("NOT", {scan_enable})});
      int shift = node("AND", {node("BUF", {scan_in}), scan_enable});
      next = node("OR", {functional, shift});
      chain.push_back(f);
    }
    bool enabled = gated && clock == gate_clock && !fall && rng.chance(60);
    int clear = rng.chance(15) ? pool[rng.below(int(pool.size()))] : -1;
    int preset = rng.chance(10) ? pool[rng.below(int(pool.size()))] : -1;
    int clock_pin = node("BUF", {enabled ? gate_pin : clock_buffer[clock]});
    auto optional = [](int id) { return id >= 0 ? std::to_string(id) : std::string("-"); };
    elem_lines[f] = "elem " + std::to_string(f) + " ff " + std::to_string(st[f]) + " " + std::to_string(next) + " " +
                    optional(enabled ? gate_out : -1) + " " + optional(clear) + " " + optional(preset) + " ck" +
                    std::to_string(clock) + (fall ? " fall " : " rise ") + (scan ? "1" : "0") + " f" +
                    std::to_string(f);
    std::string path = "clockpath " + std::to_string(f) + " " + std::to_string(pi_nodes[clock]) + " " +
                       std::to_string(clock_buffer[clock]);
    if (enabled) path += " " + std::to_string(gate_pin);
    clock_paths.push_back(path + " " + std::to_string(clock_pin));
  }

  // Outputs, the last one the scan output
  std::vector<int> po_nodes;
  int outputs = 1 + rng.below(3);
  for (int o = 0; o < outputs; o++) po_nodes.push_back(node("BUF", {pool[rng.below(int(pool.size()))]}));
  if (!chain.empty()) po_nodes.push_back(node("BUF", {q_pins[chain.back()]}));

  text << "crake-atpg-model 1\n";
  for (const auto &line : lines) text << line << "\n";
  for (size_t i = 0; i < pi_names.size(); i++) text << "pi " << pi_names[i] << " " << pi_nodes[i] << "\n";
  for (size_t o = 0; o < po_nodes.size(); o++) text << "po o" << o << " " << po_nodes[o] << "\n";
  text << "clock ck0\nclock ck1\nhold se 0\n";
  for (const auto &line : elem_lines) text << line << "\n";
  for (const auto &line : clock_paths) text << line << "\n";
  if (!chain.empty()) {
    text << "chain 0 d0 o" << po_nodes.size() - 1;
    for (int f : chain) text << " " << f;
    text << "\n";
  }
  int fault = 0;
  for (int n = 0; n < nodes; n++) {
    if (lines[n].find(" ST") != std::string::npos) continue;
    for (int value = 0; value < 2; value++, fault++)
      text << "fault " << fault << " " << n << " " << value << " " << fault << " top\n";
  }

  // Capture: several events, strobes and input changes
  static const char *values[] = {"0", "1", "X", "P"};
  text << "proc capture\ninit P\npi se 0\n";
  for (int i = 0; i < data_count; i++)
    text << "pi d" << i << " " << (rng.chance(75) ? "P" : values[rng.below(4)]) << "\n";
  int actions = 3 + rng.below(6);
  for (int a = 0; a < actions; a++) {
    int kind = rng.below(10);
    if (kind < 5) {
      // Some events have no edges, as in the reset capture
      text << "event";
      int which = rng.below(4);
      for (int clock = 0; clock < 2; clock++)
        if (which == 2 || which == clock) text << " ck" << clock << (rng.chance(50) ? ":rise" : ":fall");
      text << "\n";
    } else if (kind < 8) {
      text << "strobe s" << a << "\n";
    } else {
      text << "pi d" << rng.below(data_count) << " " << values[rng.below(4)] << "\n";
    }
  }
  if (rng.chance(80)) text << "unload\n";
  text << "end\n";

  // Chain test: the flush 0011 on d0, both clocks pulsed together
  text << "proc chaintest\ninit X\npi se 1\n";
  for (int i = 1; i < data_count; i++) text << "pi d" << i << " 0\n";
  int cycles = 4 + 2 * flops;
  for (int cycle = 0; cycle < cycles; cycle++)
    text << "pi d0 " << ((cycle >> 1) & 1) << "\nevent ck0:rise ck1:rise\nevent ck0:fall ck1:fall\nstrobe cycle"
         << cycle << "\n";
  text << "end\n";
  return text.str();
}

// A plain three-valued simulation of one lane, good and faulty side by side,
// written from the format's rules without the simulator's word operations
struct Reference {
  const Model &model;
  const Procedure &proc;
  std::vector<int> observed_pos;

  Reference(const Model &m, const Procedure &p) : model(m), proc(p) {
    if (proc.name == "chaintest") {
      for (const Chain &chain : model.chains) observed_pos.push_back(chain.scan_out);
      std::sort(observed_pos.begin(), observed_pos.end());
      observed_pos.erase(std::unique(observed_pos.begin(), observed_pos.end()), observed_pos.end());
    } else {
      for (int po = 0; po < int(model.po_nodes.size()); po++) observed_pos.push_back(po);
    }
  }

  static int gate(Op op, const std::vector<int> &in) {
    switch (op) {
      case Op::C0: return 0;
      case Op::C1: return 1;
      case Op::XS: return 2;
      case Op::BUF: return in[0];
      case Op::NOT: return in[0] == 2 ? 2 : 1 - in[0];
      case Op::AND:
      case Op::NAND: {
        int value = 1;
        for (int v : in) value = v == 0 ? 0 : (v == 2 && value != 0) ? 2 : value;
        return op == Op::AND || value == 2 ? value : 1 - value;
      }
      case Op::OR:
      case Op::NOR: {
        int value = 0;
        for (int v : in) value = v == 1 ? 1 : (v == 2 && value != 1) ? 2 : value;
        return op == Op::OR || value == 2 ? value : 1 - value;
      }
      case Op::XOR:
      case Op::XNOR: {
        int value = 0;
        for (int v : in) value = v == 2 || value == 2 ? 2 : value ^ v;
        return op == Op::XOR || value == 2 ? value : 1 - value;
      }
      default: return 2;
    }
  }

  static int flop(int enable, int next, int state) {
    if (enable == 1) return next;
    if (enable == 0) return state;
    return next == state ? next : 2;
  }
  static int clear(int value, int c) { return c == 1 ? 0 : c == 2 && value != 0 ? 2 : value; }
  static int preset(int value, int p) { return p == 1 ? 1 : p == 2 && value != 1 ? 2 : value; }

  struct Seen {
    std::vector<int> good, faulty;
    std::vector<bool> carried;
  };

  // bits: pattern input values; held_start: start value of held flops, -1 none
  Seen run(const std::vector<int> &bits, int site, int stuck, int held_start) const {
    int count = int(model.nodes.size()), elems = int(model.elems.size());
    std::vector<bool> held(elems, false);
    if (site >= 0)
      for (int e : model.clock_path_elems[site]) held[e] = true;
    std::vector<int> pi(model.pi_nodes.size(), 2);
    for (int p : model.clock_pi) pi[p] = 0;
    std::vector<int> good_state(elems, 2), faulty_state(elems, 2);
    std::vector<bool> state_taint(elems, false);
    std::vector<int> good(count), faulty(count);
    std::vector<bool> taint(count);
    std::vector<int> good_in, faulty_in;
    Seen seen;

    for (const Step &step : proc.steps) {
      if (step.kind == StepKind::INIT) {
        std::fill(good_state.begin(), good_state.end(), 2);
        if (step.value == VP)
          for (size_t k = 0; k < model.scan_elems.size(); k++)
            good_state[model.scan_elems[k]] = bits[model.pattern_pis.size() + k];
        faulty_state = good_state;
        std::fill(state_taint.begin(), state_taint.end(), false);
        if (held_start >= 0)
          for (int e = 0; e < elems; e++)
            if (held[e]) faulty_state[e] = held_start;
      } else if (step.kind == StepKind::PI) {
        int position = -1;
        for (size_t i = 0; i < model.pattern_pis.size(); i++)
          if (model.pattern_pis[i] == step.pi) position = int(i);
        pi[step.pi] = step.value == VP ? bits[position] : step.value == VX ? 2 : step.value;
      } else if (step.kind == StepKind::EVENT || step.kind == StepKind::STROBE) {
        for (int n = 0; n < count; n++) {
          const Node &node = model.nodes[n];
          good_in.clear();
          faulty_in.clear();
          bool tainted_in = false;
          for (int in : node.fanin) {
            good_in.push_back(good[in]);
            faulty_in.push_back(faulty[in]);
            tainted_in = tainted_in || taint[in];
          }
          if (node.op == Op::PI) {
            good[n] = faulty[n] = pi[model.node_pi[n]];
          } else if (node.op == Op::ST) {
            good[n] = good_state[model.node_elem[n]];
            faulty[n] = faulty_state[model.node_elem[n]];
          } else {
            good[n] = gate(node.op, good_in);
            faulty[n] = gate(node.op, faulty_in);
          }
          if (n == site) faulty[n] = stuck;
          taint[n] = good[n] != faulty[n] && (node.op == Op::ST || (n != site && tainted_in));
        }
        if (step.kind == StepKind::STROBE) {
          for (int po : observed_pos) {
            seen.good.push_back(good[model.po_nodes[po]]);
            seen.faulty.push_back(faulty[model.po_nodes[po]]);
            seen.carried.push_back(taint[model.po_nodes[po]]);
          }
          continue;
        }
        std::vector<bool> listed(model.clocks.size() * 2, false);
        for (const ClockEdge &edge : step.edges) listed[edge.clock * 2 + edge.fall] = true;
        for (int e = 0; e < elems; e++) {
          const Elem &elem = model.elems[e];
          auto t = [&](int n) { return n >= 0 && taint[n]; };
          int good_new, faulty_new;
          bool carried;
          if (elem.kind == ElemKind::LATCH) {
            good_new = good[elem.next];
            faulty_new = faulty[elem.next];
            carried = t(elem.next);
          } else if (listed[elem.clock * 2 + elem.fall]) {
            int good_enable = elem.enable >= 0 ? good[elem.enable] : 1;
            int faulty_enable = elem.enable >= 0 ? faulty[elem.enable] : 1;
            good_new = flop(good_enable, good[elem.next], good_state[e]);
            if (held[e]) {
              faulty_new = faulty_state[e];
              carried = state_taint[e];
            } else {
              faulty_new = flop(faulty_enable, faulty[elem.next], faulty_state[e]);
              carried = t(elem.next) || t(elem.enable) || (state_taint[e] && faulty_enable != 1);
            }
          } else {
            good_new = good_state[e];
            faulty_new = faulty_state[e];
            carried = state_taint[e];
          }
          if (elem.clear >= 0) {
            good_new = clear(good_new, good[elem.clear]);
            faulty_new = clear(faulty_new, faulty[elem.clear]);
            carried = carried || t(elem.clear);
          }
          if (elem.preset >= 0) {
            good_new = preset(good_new, good[elem.preset]);
            faulty_new = preset(faulty_new, faulty[elem.preset]);
            carried = carried || t(elem.preset);
          }
          good_state[e] = good_new;
          faulty_state[e] = faulty_new;
          state_taint[e] = carried && good_new != faulty_new;
        }
        for (const ClockEdge &edge : step.edges) pi[model.clock_pi[edge.clock]] = edge.fall ? 0 : 1;
      } else {
        for (int e : model.scan_elems) {
          seen.good.push_back(good_state[e]);
          seen.faulty.push_back(faulty_state[e]);
          seen.carried.push_back(state_taint[e]);
        }
      }
    }
    return seen;
  }

  static int first_detection(const Seen &seen) {
    for (size_t o = 0; o < seen.good.size(); o++)
      if (seen.good[o] != 2 && seen.faulty[o] != 2 && seen.good[o] != seen.faulty[o]) return int(o);
    return -1;
  }
};

// What the random models exercised, so that a pass is seen not to be empty
struct Coverage {
  long faults = 0, detected = 0, carried = 0, chain_faults = 0, chain_detected = 0, chain_held = 0;
};

// Every fault of a random model against the reference, lane by lane, in
// capture and in the chain test
void random_case(uint64_t seed, Checker &check, Coverage &coverage) {
  std::string path = "/tmp/test_sim_" + std::to_string(getpid()) + "_" + std::to_string(seed) + ".model";
  {
    std::ofstream file(path);
    file << random_model(seed);
  }
  Model model = load_model(path);
  std::remove(path.c_str());
  Random rng{seed * 7919};
  check.where = "random model " + std::to_string(seed);
  std::vector<int> faults = every_fault(model);

  // Capture
  const Procedure &capture = model.procedure("capture");
  Simulator sim(model, capture);
  Reference reference(model, capture);
  int count = rng.chance(20) ? 64 : 1 + rng.below(20);
  PatternBlock block;
  block.count = count;
  for (int i = 0; i < model.pattern_width(); i++) block.bits.push_back(rng.next());
  sim.good_simulate(block);
  std::vector<Detection> detections = sim.fault_simulate(faults, 1);
  check.expect(same_detections(detections, sim.fault_simulate(faults, 4)), "1 and 4 threads differ");
  std::vector<std::vector<int>> lane_bits(count);
  for (int lane = 0; lane < count; lane++)
    for (int i = 0; i < model.pattern_width(); i++) lane_bits[lane].push_back(int((block.bits[i] >> lane) & 1));

  const Response &response = sim.response();
  Reference::Seen good_run = reference.run(lane_bits[0], -1, 0, -1);
  check.expect(response.observations.size() == good_run.good.size(), "observation count");
  for (int lane = 0; lane < count; lane++) {
    Reference::Seen seen = reference.run(lane_bits[lane], -1, 0, -1);
    for (size_t o = 0; o < seen.good.size() && o < response.values.size(); o++) {
      const Word &word = response.values[o];
      int value = (word.one >> lane) & 1 ? 1 : (word.zero >> lane) & 1 ? 0 : 2;
      check.expect(value == seen.good[o],
                   "good value of observation " + std::to_string(o) + " lane " + std::to_string(lane));
    }
  }
  for (int id : faults) {
    uint64_t lanes = 0;
    int first_observation = -1;
    bool first_carried = false;
    for (int lane = 0; lane < count; lane++) {
      Reference::Seen seen = reference.run(lane_bits[lane], model.faults[id].node, model.faults[id].value, -1);
      int o = Reference::first_detection(seen);
      if (o < 0) continue;
      if (!lanes) {
        first_observation = o;
        first_carried = seen.carried[o];
      }
      lanes |= 1ull << lane;
    }
    const Detection &d = detections[id];
    coverage.faults++;
    coverage.detected += d.lanes != 0;
    coverage.carried += d.lanes && d.carried;
    std::string name = "fault " + std::to_string(id);
    check.expect(d.lanes == lanes,
                 name + " lanes " + lane_marks(d.lanes, count) + ", reference " + lane_marks(lanes, count));
    if (d.lanes == lanes && lanes) {
      check.expect(d.observation == first_observation, name + " first observation " + std::to_string(d.observation) +
                                                           ", reference " + std::to_string(first_observation));
      check.expect(d.carried == first_carried, name + " carried");
    }
  }

  // Chain test
  if (model.chains.empty()) return;
  const Procedure &chaintest = model.procedure("chaintest");
  Simulator chain_sim(model, chaintest);
  Reference chain_reference(model, chaintest);
  std::vector<Detection> chain = chain_sim.chain_test(faults, 1);
  check.expect(same_detections(chain, chain_sim.chain_test(faults, 3)), "chain test: 1 and 3 threads differ");
  Reference::Seen chain_good = chain_reference.run({}, -1, 0, -1);
  for (size_t o = 0; o < chain_good.good.size() && o < chain_sim.response().values.size(); o++) {
    const Word &word = chain_sim.response().values[o];
    int value = word.one & 1 ? 1 : word.zero & 1 ? 0 : 2;
    check.expect(value == chain_good.good[o], "chain test good value " + std::to_string(o));
  }
  for (int id : faults) {
    int site = model.faults[id].node, stuck = model.faults[id].value;
    bool held = !model.clock_path_elems[site].empty();
    Reference::Seen low = chain_reference.run({}, site, stuck, held ? 0 : -1);
    int first_low = Reference::first_detection(low), first = first_low;
    bool carried = first_low >= 0 && low.carried[first_low];
    if (held) {
      Reference::Seen high = chain_reference.run({}, site, stuck, 1);
      int first_high = Reference::first_detection(high);
      if (first_high < 0 || first_low < 0) first = -1;
      else if (first_high > first_low) {
        first = first_high;
        carried = high.carried[first_high];
      }
    }
    coverage.chain_faults++;
    coverage.chain_detected += chain[id].lanes != 0;
    coverage.chain_held += chain[id].lanes && held;
    std::string name = "chain test fault " + std::to_string(id);
    check.expect((chain[id].lanes != 0) == (first >= 0), name + " detection");
    if (chain[id].lanes && first >= 0) {
      check.expect(chain[id].observation == first, name + " observation " + std::to_string(chain[id].observation) +
                                                       ", reference " + std::to_string(first));
      check.expect(chain[id].carried == carried, name + " carried");
    }
  }
}

}  // namespace

// MAIN
int main(int argc, char **argv) {
  if (argc < 2) {
    std::cerr << "usage: test_sim MODELS_DIR [RANDOM_MODELS]\n";
    return 2;
  }
  std::string dir = argv[1];
  int random_models = argc > 2 ? std::stoi(argv[2]) : 300;
  int failures = 0, checks = 0;
  auto run = [&](const std::string &name, void (*test)(const std::string &, Checker &)) {
    Checker check{name};
    try {
      test(dir + "/" + name + ".model", check);
    } catch (const std::exception &error) {
      check.expect(false, error.what());
    }
    std::printf("%-22s %4d checks, %d failed\n", name.c_str(), check.checks, check.failures);
    failures += check.failures;
    checks += check.checks;
  };
  run("and_gate", and_gate);
  run("capture_order", capture_order);
  run("latch", latch);
  run("clock_gate", clock_gate);
  run("clock_gate_unknown", clock_gate_unknown);
  run("falling_edge", falling_edge);
  run("chain", chain);
  run("reset_capture", reset_capture);

  // The AND gate's checks must reject a model whose gate is an OR
  {
    Checker check{"and_gate_broken"};
    check.quiet = true;
    try {
      and_gate(dir + "/and_gate_broken.model", check);
    } catch (const std::exception &error) {
      check.expect(false, error.what());
    }
    bool rejected = check.failures > 0;
    std::printf("%-22s %4d checks, %d failed (%s)\n", "and_gate_broken", check.checks, check.failures,
                rejected ? "rejected as it must be" : "NOT REJECTED");
    checks++;
    if (!rejected) failures++;
  }

  // Random models against the reference
  {
    Checker check{"random"};
    Coverage coverage;
    for (int seed = 1; seed <= random_models; seed++) {
      try {
        random_case(uint64_t(seed), check, coverage);
      } catch (const std::exception &error) {
        check.expect(false, error.what());
      }
    }
    std::printf("%-22s %4d checks, %d failed (%d models)\n", "random", check.checks, check.failures, random_models);
    std::printf("  capture: %ld faults, %ld detected, %ld of them carried\n", coverage.faults, coverage.detected,
                coverage.carried);
    std::printf("  chain test: %ld faults, %ld detected, %ld of them on clock paths\n", coverage.chain_faults,
                coverage.chain_detected, coverage.chain_held);
    failures += check.failures;
    checks += check.checks;
  }

  std::printf("%s: %d checks, %d failed\n", failures ? "FAIL" : "PASS", checks, failures);
  return failures ? 1 : 0;
}
