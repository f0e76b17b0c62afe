#include "model.hpp"
#include "sat.hpp"

#include <unistd.h>

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <map>
#include <memory>
#include <random>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

using namespace atpg;

namespace {

// REFERENCE SIMULATOR
// A plain three-valued simulator of a pattern procedure (capture or reset)
// and of the single-frame models, written apart from the engine and from the
// bit-parallel simulator (0, 1 and 2 for X)
constexpr uint8_t X = 2;

uint8_t evaluate(Op op, const std::vector<uint8_t> &in) {
  switch (op) {
    case Op::C0: return 0;
    case Op::C1: return 1;
    case Op::BUF: return in[0];
    case Op::NOT: return in[0] == X ? X : 1 - in[0];
    case Op::AND:
    case Op::NAND:
    case Op::OR:
    case Op::NOR: {
      bool is_and = op == Op::AND || op == Op::NAND;
      uint8_t controlling = is_and ? 0 : 1;
      uint8_t result = 1 - controlling;
      for (uint8_t v : in) {
        if (v == controlling) {
          result = controlling;
          break;
        }
        if (v == X) result = X;
      }
      if (op == Op::NAND || op == Op::NOR) result = result == X ? X : 1 - result;
      return result;
    }
    case Op::XOR:
    case Op::XNOR: {
      uint8_t result = op == Op::XNOR;
      for (uint8_t v : in) {
        if (v == X) return X;
        result ^= v;
      }
      return result;
    }
    default: return X;
  }
}

struct Reference {
  const Model &model;
  const Procedure &procedure;
  std::vector<int> cube_of_pi;
  std::vector<int> xs_nodes;
  int frames = 0;

  // A clock setting that a pattern procedure evaluates, with what follows it
  struct Setting {
    std::vector<uint8_t> clocks;
    bool strobed = false;
    std::vector<std::vector<ClockEdge>> events;
  };
  std::vector<Setting> settings;

  explicit Reference(const Model &m, const std::string &name = "capture") : model(m), procedure(m.procedure(name)) {
    cube_of_pi.assign(model.pi_names.size(), -1);
    for (size_t i = 0; i < model.pattern_pis.size(); i++) cube_of_pi[model.pattern_pis[i]] = int(i);
    for (size_t node = 0; node < model.nodes.size(); node++)
      if (model.nodes[node].op == Op::XS) xs_nodes.push_back(int(node));

    // Frames of the procedure, and the clock settings of every pattern
    // procedure: a frame starts at the beginning, after an event and at an
    // input step that changes a value
    std::vector<const Procedure *> walked = {&procedure};
    for (const Procedure &other : model.procedures)
      if (&other != &procedure && other.name != "chaintest") walked.push_back(&other);
    for (const Procedure *walk : walked) {
      std::vector<int8_t> current(model.pi_names.size(), VX);
      for (int pi : model.clock_pi) current[pi] = V0;
      bool fresh = true;
      for (const Step &step : walk->steps) {
        if (step.kind == StepKind::PI && current[step.pi] != step.value) {
          current[step.pi] = step.value;
          fresh = true;
        }
        if (step.kind != StepKind::STROBE && step.kind != StepKind::EVENT) continue;
        if (fresh && walk == &procedure) frames++;
        fresh = false;
        std::vector<uint8_t> clocks;
        for (int pi : model.clock_pi) clocks.push_back(current[pi] == V0 ? 0 : current[pi] == V1 ? 1 : X);
        size_t index = 0;
        while (index < settings.size() && settings[index].clocks != clocks) index++;
        if (index == settings.size()) settings.push_back({clocks, false, {}});
        if (step.kind == StepKind::STROBE) {
          settings[index].strobed = true;
          continue;
        }
        settings[index].events.push_back(step.edges);
        for (const ClockEdge &edge : step.edges) current[model.clock_pi[edge.clock]] = edge.fall ? V0 : V1;
        fresh = true;
      }
    }
  }

  // One frame; `site` (or -1) is forced to `stuck`
  void frame(const std::vector<uint8_t> &pis, const std::vector<uint8_t> &state, const std::vector<uint8_t> &sources,
             int site, int stuck, std::vector<uint8_t> &values) const {
    values.assign(model.nodes.size(), X);
    std::vector<uint8_t> in;
    for (size_t node = 0; node < model.nodes.size(); node++) {
      const Node &n = model.nodes[node];
      if (n.op == Op::PI) values[node] = pis[model.node_pi[node]];
      else if (n.op == Op::ST) values[node] = model.node_elem[node] >= 0 ? state[model.node_elem[node]] : X;
      else if (n.op == Op::XS) values[node] = sources.empty() ? X : sources[node];
      else {
        in.clear();
        for (int f : n.fanin) in.push_back(values[f]);
        values[node] = evaluate(n.op, in);
      }
      if (int(node) == site) values[node] = uint8_t(stuck);
    }
  }

  static uint8_t clocked_value(uint8_t enable, uint8_t next, uint8_t state) {
    if (enable == 1) return next;
    if (enable == 0) return state;
    return next == state && next != X ? state : X;
  }

  // An element's state after an event: clocked (or transparent), then clear,
  // then preset
  uint8_t next_state(int e, const std::vector<uint8_t> &values, uint8_t state, bool is_clocked) const {
    const Elem &elem = model.elems[e];
    uint8_t value = state;
    if (elem.kind == ElemKind::LATCH) value = values[elem.next];
    else if (is_clocked) value = clocked_value(elem.enable >= 0 ? values[elem.enable] : 1, values[elem.next], state);
    if (elem.clear >= 0) {
      uint8_t clear = values[elem.clear];
      if (clear == 1) value = 0;
      else if (clear == X && value != 0) value = X;
    }
    if (elem.preset >= 0) {
      uint8_t preset = values[elem.preset];
      if (preset == 1) value = 1;
      else if (preset == X && value != 1) value = X;
    }
    return value;
  }

  bool listed(const std::vector<ClockEdge> &edges, const Elem &elem) const {
    if (elem.kind != ElemKind::FF) return false;
    for (const ClockEdge &edge : edges)
      if (edge.clock == elem.clock && edge.fall == elem.fall) return true;
    return false;
  }

  std::vector<bool> held_by(int site) const {
    std::vector<bool> held(model.elems.size(), false);
    if (site >= 0)
      for (int elem : model.clock_path_elems[site]) held[elem] = true;
    return held;
  }

  // Observed values of the procedure for one pattern. `macro_values` gives
  // every macro output in every frame (null: X), and with it every macro
  // input pin is observed at every evaluation.
  std::vector<uint8_t> capture(const std::vector<int8_t> &pattern, const std::vector<uint8_t> *macro_values, int site,
                               int stuck) const {
    std::vector<uint8_t> pis(model.pi_names.size(), X), state(model.elems.size(), X), values, observed, sources;
    for (int pi : model.clock_pi) pis[pi] = 0;
    std::vector<bool> held = held_by(site);
    std::vector<int8_t> current(model.pi_names.size(), VX);
    for (int pi : model.clock_pi) current[pi] = V0;
    bool fresh = true;
    int frame_index = -1;
    auto evaluate_frame = [&]() {
      if (fresh) frame_index++;
      fresh = false;
      if (macro_values) {
        sources.assign(model.nodes.size(), X);
        for (size_t i = 0; i < xs_nodes.size(); i++) sources[xs_nodes[i]] = (*macro_values)[frame_index * xs_nodes.size() + i];
      }
      frame(pis, state, sources, site, stuck, values);
      if (macro_values)
        for (const MacroIn &pin : model.macro_ins) observed.push_back(values[pin.node]);
    };
    for (const Step &step : procedure.steps) {
      switch (step.kind) {
        case StepKind::INIT:
          std::fill(state.begin(), state.end(), X);
          if (step.value == VP)
            for (size_t k = 0; k < model.scan_elems.size(); k++)
              state[model.scan_elems[k]] = uint8_t(pattern[model.pattern_pis.size() + k]);
          break;
        case StepKind::PI:
          if (current[step.pi] != step.value) fresh = true;
          current[step.pi] = step.value;
          pis[step.pi] = step.value == VP ? uint8_t(pattern[cube_of_pi[step.pi]]) : step.value == VX ? X : uint8_t(step.value);
          break;
        case StepKind::STROBE:
          evaluate_frame();
          for (int node : model.po_nodes) observed.push_back(values[node]);
          break;
        case StepKind::UNLOAD:
          for (int elem : model.scan_elems) observed.push_back(state[elem]);
          break;
        case StepKind::EVENT: {
          evaluate_frame();
          std::vector<uint8_t> after(state.size());
          for (size_t e = 0; e < model.elems.size(); e++)
            after[e] = next_state(int(e), values, state[e], listed(step.edges, model.elems[e]) && !held[e]);
          state = after;
          for (const ClockEdge &edge : step.edges) {
            pis[model.clock_pi[edge.clock]] = edge.fall ? 0 : 1;
            current[model.clock_pi[edge.clock]] = edge.fall ? V0 : V1;
          }
          fresh = true;
          break;
        }
      }
    }
    return observed;
  }

  static bool detected(const std::vector<uint8_t> &good, const std::vector<uint8_t> &bad) {
    for (size_t i = 0; i < good.size(); i++)
      if (good[i] != X && bad[i] != X && good[i] != bad[i]) return true;
    return false;
  }

  bool detects(int fault, const std::vector<int8_t> &pattern, const std::vector<uint8_t> *macro_values = nullptr) const {
    std::vector<uint8_t> good = capture(pattern, macro_values, -1, 0);
    std::vector<uint8_t> bad = capture(pattern, macro_values, model.faults[fault].node, model.faults[fault].value);
    return detected(good, bad);
  }

  // Every completion of a cube (or of the free bits of `fixed`) in turn
  template <typename Visit>
  static bool any_completion(std::vector<int8_t> pattern, Visit visit) {
    std::vector<int> free;
    for (size_t i = 0; i < pattern.size(); i++)
      if (pattern[i] < 0) free.push_back(int(i));
    if (free.size() > 20) throw std::runtime_error("too many free bits to enumerate");
    for (uint64_t code = 0; code < (uint64_t(1) << free.size()); code++) {
      for (size_t i = 0; i < free.size(); i++) pattern[free[i]] = int8_t((code >> i) & 1);
      if (visit(pattern)) return true;
    }
    return false;
  }

  // Test: some pattern that agrees with `fixed` detects the fault
  bool testable(int fault, const Cube &fixed) const {
    return any_completion(fixed, [&](const std::vector<int8_t> &pattern) { return detects(fault, pattern); });
  }

  // Every completion of the cube detects the fault
  bool cube_detects(int fault, const Cube &cube) const {
    return !any_completion(cube, [&](const std::vector<int8_t> &pattern) { return !detects(fault, pattern); });
  }

  // Held: every pattern with every macro output value in every frame
  bool held_testable(int fault) const {
    size_t macro_bits = size_t(frames) * xs_nodes.size();
    std::vector<int8_t> all(model.pattern_width() + macro_bits, -1);
    return any_completion(all, [&](const std::vector<int8_t> &bits) {
      std::vector<int8_t> pattern(bits.begin(), bits.begin() + model.pattern_width());
      std::vector<uint8_t> macro_values(bits.begin() + model.pattern_width(), bits.end());
      return detects(fault, pattern, &macro_values);
    });
  }

  // A held input that some pattern procedure sets to another value
  bool pulsed(int pi) const {
    for (auto &h : model.holds)
      if (h.first == pi)
        for (const Procedure &other : model.procedures)
          if (other.name != "chaintest")
            for (const Step &step : other.steps)
              if (step.kind == StepKind::PI && step.pi == pi && step.value != h.second) return true;
    return false;
  }

  // Latches whose update the single-frame models observe, and the nodes
  // whose fault makes them observe every latch, both from the settings with
  // the held inputs at their values, those that a procedure pulses free. A
  // value is 0, 1, X or V (varies) over the setting's free inputs, states and
  // macro outputs.
  struct LatchRule {
    std::vector<bool> observable;
    std::vector<bool> feeds_blocker;
  };

  LatchRule latch_rule() const {
    constexpr uint8_t V = 3;
    size_t count = model.nodes.size();
    std::vector<std::vector<uint8_t>> values;
    for (const Setting &setting : settings) {
      std::vector<uint8_t> value(count, X);
      for (size_t node = 0; node < count; node++) {
        const Node &n = model.nodes[node];
        int pi = model.node_pi[node];
        if (n.op == Op::PI) {
          value[node] = pi < 0 ? X : V;
          for (size_t k = 0; k < model.clock_pi.size(); k++)
            if (model.clock_pi[k] == pi) value[node] = setting.clocks[k];
          for (auto &h : model.holds)
            if (h.first == pi && value[node] == V && !pulsed(pi)) value[node] = uint8_t(h.second);
        } else if (n.op == Op::ST) {
          value[node] = model.node_elem[node] >= 0 ? V : X;
        } else if (n.op == Op::XS) {
          value[node] = V;
        } else if (n.op == Op::C0 || n.op == Op::C1) {
          value[node] = n.op == Op::C1;
        } else {
          // Any V makes the gate V unless a fixed fanin decides it
          std::vector<uint8_t> in;
          bool varies = false;
          for (int f : n.fanin) {
            varies |= value[f] == V;
            in.push_back(value[f] == V ? X : value[f]);
          }
          uint8_t fixed = evaluate(n.op, in);
          value[node] = varies && fixed == X ? V : fixed;
          if (varies && fixed == X) {
            bool any_x = false;
            for (int f : n.fanin) any_x |= value[f] == X;
            if (any_x && (n.op == Op::XOR || n.op == Op::XNOR)) value[node] = X;
          }
        }
      }
      values.push_back(value);
    }

    LatchRule rule{std::vector<bool>(model.elems.size(), false), std::vector<bool>(count, false)};
    auto blocks = [&](const std::vector<uint8_t> &value, int gate, int from) {
      const Node &g = model.nodes[gate];
      for (int f : g.fanin) {
        if (f == from) continue;
        bool and_like = g.op == Op::AND || g.op == Op::NAND, or_like = g.op == Op::OR || g.op == Op::NOR;
        bool xor_like = g.op == Op::XOR || g.op == Op::XNOR;
        if ((and_like || or_like || xor_like) && value[f] == X) return f;
        if ((and_like && value[f] == 0) || (or_like && value[f] == 1)) return f;
      }
      return -1;
    };
    for (bool changed = true; changed;) {
      changed = false;
      for (size_t k = 0; k < settings.size(); k++) {
        const Setting &setting = settings[k];
        std::vector<bool> seen(count, false);
        if (setting.strobed)
          for (int node : model.po_nodes) seen[node] = true;
        for (const MacroIn &pin : model.macro_ins) seen[pin.node] = true;
        for (size_t e = 0; e < model.elems.size() && !setting.events.empty(); e++) {
          const Elem &elem = model.elems[e];
          bool is_clocked = false;
          for (const auto &edges : setting.events) is_clocked |= listed(edges, elem);
          if (elem.kind == ElemKind::LATCH ? rule.observable[e] : is_clocked) {
            seen[elem.next] = true;
            if (elem.enable >= 0) seen[elem.enable] = true;
          }
          if (elem.kind == ElemKind::LATCH && !rule.observable[e]) continue;
          if (elem.clear >= 0) seen[elem.clear] = true;
          if (elem.preset >= 0) seen[elem.preset] = true;
        }
        for (int node = int(count) - 1; node >= 0; node--)
          for (int out : model.fanout[node]) {
            if (seen[node] || !seen[out]) continue;
            int side = blocks(values[k], out, node);
            if (side < 0) seen[node] = true;
            else rule.feeds_blocker[side] = true;
          }
        for (size_t e = 0; e < model.elems.size(); e++)
          if (model.elems[e].kind == ElemKind::LATCH && !rule.observable[e] && seen[model.elems[e].state]) {
            rule.observable[e] = true;
            changed = true;
          }
      }
    }
    for (int node = int(count) - 1; node >= 0; node--)
      if (rule.feeds_blocker[node])
        for (int f : model.nodes[node].fanin) rule.feeds_blocker[f] = true;
    return rule;
  }

  // Relaxed and held-frame: each clock setting alone, over every free input,
  // state and macro output, two-valued. Observed: the outputs if a strobe
  // follows the setting, every macro input pin, and every element's state
  // after each event that follows it, a latch only under the latch rule.
  bool single_testable(int fault, bool hold) const {
    int site = model.faults[fault].node, stuck = model.faults[fault].value;
    std::vector<int> held_pi(model.pi_names.size(), -1);
    std::vector<bool> clock(model.pi_names.size(), false);
    for (int pi : model.clock_pi) clock[pi] = true;
    if (hold)
      for (auto &h : model.holds) held_pi[h.first] = h.second;
    std::vector<int> free_pis;
    for (size_t pi = 0; pi < model.pi_names.size(); pi++)
      if (!clock[pi] && held_pi[pi] < 0) free_pis.push_back(int(pi));
    size_t bits = free_pis.size() + model.elems.size() + xs_nodes.size();
    if (bits > 20) throw std::runtime_error("too many free bits to enumerate");
    std::vector<bool> held = held_by(site);
    LatchRule rule = latch_rule();
    std::vector<uint8_t> good, bad;
    for (const Setting &setting : settings)
      for (uint64_t code = 0; code < (uint64_t(1) << bits); code++) {
        std::vector<uint8_t> pis(model.pi_names.size(), 0), state(model.elems.size(), 0), sources(model.nodes.size(), X);
        int bit = 0;
        for (int pi : free_pis) pis[pi] = (code >> bit++) & 1;
        for (size_t pi = 0; pi < pis.size(); pi++)
          if (held_pi[pi] >= 0) pis[pi] = uint8_t(held_pi[pi]);
        for (size_t k = 0; k < model.clock_pi.size(); k++) pis[model.clock_pi[k]] = setting.clocks[k];
        for (size_t e = 0; e < state.size(); e++) state[e] = (code >> bit++) & 1;
        for (int node : xs_nodes) sources[node] = (code >> bit++) & 1;
        frame(pis, state, sources, -1, 0, good);
        frame(pis, state, sources, site, stuck, bad);
        auto differ = [&](uint8_t a, uint8_t b) { return a != X && b != X && a != b; };
        if (setting.strobed)
          for (int node : model.po_nodes)
            if (differ(good[node], bad[node])) return true;
        for (const MacroIn &pin : model.macro_ins)
          if (differ(good[pin.node], bad[pin.node])) return true;
        for (const auto &edges : setting.events)
          for (size_t e = 0; e < model.elems.size(); e++) {
            bool is_clocked = listed(edges, model.elems[e]);
            if (model.elems[e].kind == ElemKind::LATCH && !rule.observable[e] && !rule.feeds_blocker[site]) continue;
            if (differ(next_state(int(e), good, state[e], is_clocked), next_state(int(e), bad, state[e], is_clocked && !held[e])))
              return true;
          }
      }
    return false;
  }

  // CHAIN: the three-valued good run of chaintest decides the compared
  // strobes. Then every initial state and every macro output and unknown
  // input value in every frame, two-valued, as the set of (good state,
  // faulty state) pairs that no compared strobe has told apart so far: the
  // fault escapes when a pair survives to the end.
  struct ChainVerdict {
    bool escapes = false;
    bool three_valued_detects = false;
  };

  ChainVerdict chain_verdict(int fault) const {
    const Procedure &procedure = model.procedure("chaintest");
    int site = model.faults[fault].node, stuck = model.faults[fault].value;
    std::vector<bool> held = held_by(site);
    int elems = int(model.elems.size());
    if (elems > 12) throw std::runtime_error("too many elements to enumerate");
    for (size_t node = 0; node < model.nodes.size(); node++)
      if ((model.nodes[node].op == Op::ST && model.node_elem[node] < 0) || (model.nodes[node].op == Op::PI && model.node_pi[node] < 0))
        throw std::runtime_error("source node without element or input");
    std::vector<int> scan_outputs;
    for (const Chain &chain : model.chains) scan_outputs.push_back(model.po_nodes[chain.scan_out]);
    std::sort(scan_outputs.begin(), scan_outputs.end());
    scan_outputs.erase(std::unique(scan_outputs.begin(), scan_outputs.end()), scan_outputs.end());

    // Three-valued run, good and faulty
    ChainVerdict verdict;
    std::vector<std::vector<std::pair<int, uint8_t>>> compared(procedure.steps.size());
    {
      std::vector<uint8_t> pis(model.pi_names.size(), X), good_state(elems, X), bad_state(elems, X), good, bad;
      for (int pi : model.clock_pi) pis[pi] = 0;
      bool fresh = true;
      for (size_t s = 0; s < procedure.steps.size(); s++) {
        const Step &step = procedure.steps[s];
        if (step.kind == StepKind::PI) {
          pis[step.pi] = step.value == V0 ? 0 : step.value == V1 ? 1 : X;
          fresh = true;
        }
        if (step.kind == StepKind::UNLOAD)
          for (int elem : model.scan_elems)
            if (good_state[elem] != X) {
              compared[s].push_back({elem, good_state[elem]});
              verdict.three_valued_detects |= bad_state[elem] != X && bad_state[elem] != good_state[elem];
            }
        if (step.kind != StepKind::EVENT && step.kind != StepKind::STROBE) continue;
        if (fresh) {
          frame(pis, good_state, {}, -1, 0, good);
          frame(pis, bad_state, {}, site, stuck, bad);
        }
        fresh = false;
        if (step.kind == StepKind::STROBE) {
          for (int node : scan_outputs)
            if (good[node] != X) {
              compared[s].push_back({node, good[node]});
              verdict.three_valued_detects |= bad[node] != X && bad[node] != good[node];
            }
          continue;
        }
        std::vector<uint8_t> good_after(elems), bad_after(elems);
        for (int e = 0; e < elems; e++) {
          bool is_clocked = listed(step.edges, model.elems[e]);
          good_after[e] = next_state(e, good, good_state[e], is_clocked);
          bad_after[e] = next_state(e, bad, bad_state[e], is_clocked && !held[e]);
        }
        good_state = good_after;
        bad_state = bad_after;
        for (const ClockEdge &edge : step.edges) pis[model.clock_pi[edge.clock]] = edge.fall ? 0 : 1;
        fresh = true;
      }
    }

    // Two-valued search
    struct Instance {
      uint32_t pair;
      std::vector<uint8_t> good, bad;
    };
    auto good_bit = [](uint32_t pair, int e) { return uint8_t((pair >> e) & 1); };
    auto bad_bit = [](uint32_t pair, int e) { return uint8_t((pair >> (16 + e)) & 1); };
    std::vector<uint32_t> pairs;
    for (uint32_t s = 0; s < (1u << elems); s++) pairs.push_back(s | (s << 16));
    std::vector<Instance> instances;
    bool in_frame = false;
    std::vector<uint8_t> pis(model.pi_names.size(), X);
    for (int pi : model.clock_pi) pis[pi] = 0;
    bool fresh = true;
    auto leave_frame = [&]() {
      if (!in_frame) return;
      pairs.clear();
      for (const Instance &instance : instances) pairs.push_back(instance.pair);
      std::sort(pairs.begin(), pairs.end());
      pairs.erase(std::unique(pairs.begin(), pairs.end()), pairs.end());
      instances.clear();
      in_frame = false;
    };
    for (size_t s = 0; s < procedure.steps.size(); s++) {
      const Step &step = procedure.steps[s];
      if (step.kind == StepKind::PI) {
        pis[step.pi] = step.value == V0 ? 0 : step.value == V1 ? 1 : X;
        fresh = true;
      }
      if (step.kind == StepKind::UNLOAD) {
        leave_frame();
        std::vector<uint32_t> kept;
        for (uint32_t pair : pairs) {
          bool same = true;
          for (auto [elem, value] : compared[s]) {
            if (good_bit(pair, elem) != value) throw std::logic_error("two-valued good state disagrees with the three-valued run");
            same = same && bad_bit(pair, elem) == value;
          }
          if (same) kept.push_back(pair);
        }
        pairs = kept;
      }
      if (step.kind != StepKind::EVENT && step.kind != StepKind::STROBE) continue;
      if (fresh) {
        leave_frame();
        std::vector<int> sources;  // unknown inputs and macro outputs of this frame
        for (size_t node = 0; node < model.nodes.size(); node++) {
          const Node &n = model.nodes[node];
          if (n.op == Op::XS || (n.op == Op::PI && pis[model.node_pi[node]] == X))
            sources.push_back(int(node));
        }
        if (sources.size() > 6) throw std::runtime_error("too many unknowns in a frame to enumerate");
        for (uint32_t pair : pairs)
          for (uint32_t code = 0; code < (1u << sources.size()); code++) {
            std::vector<uint8_t> frame_pis = pis, values(model.nodes.size(), X), good_state(elems), bad_state(elems);
            for (size_t k = 0; k < sources.size(); k++) {
              uint8_t bit = (code >> k) & 1;
              if (model.nodes[sources[k]].op == Op::XS) values[sources[k]] = bit;
              else frame_pis[model.node_pi[sources[k]]] = bit;
            }
            for (int e = 0; e < elems; e++) {
              good_state[e] = good_bit(pair, e);
              bad_state[e] = bad_bit(pair, e);
            }
            Instance instance{pair, {}, {}};
            frame(frame_pis, good_state, values, -1, 0, instance.good);
            frame(frame_pis, bad_state, values, site, stuck, instance.bad);
            instances.push_back(std::move(instance));
          }
        in_frame = true;
        fresh = false;
      }
      if (step.kind == StepKind::STROBE) {
        std::vector<Instance> kept;
        for (Instance &instance : instances) {
          bool same = true;
          for (auto [node, value] : compared[s]) {
            if (instance.good[node] != value) throw std::logic_error("two-valued good value disagrees with the three-valued run");
            same = same && instance.bad[node] == value;
          }
          if (same) kept.push_back(std::move(instance));
        }
        instances.swap(kept);
        continue;
      }
      std::vector<uint32_t> next;
      for (const Instance &instance : instances) {
        uint32_t pair = 0;
        for (int e = 0; e < elems; e++) {
          bool is_clocked = listed(step.edges, model.elems[e]);
          uint8_t good_after = next_state(e, instance.good, good_bit(instance.pair, e), is_clocked);
          uint8_t bad_after = next_state(e, instance.bad, bad_bit(instance.pair, e), is_clocked && !held[e]);
          if (good_after == X || bad_after == X) throw std::logic_error("unknown value in the two-valued run");
          pair |= uint32_t(good_after) << e | uint32_t(bad_after) << (16 + e);
        }
        next.push_back(pair);
      }
      std::sort(next.begin(), next.end());
      next.erase(std::unique(next.begin(), next.end()), next.end());
      pairs.swap(next);
      instances.clear();
      in_frame = false;
      for (const ClockEdge &edge : step.edges) pis[model.clock_pi[edge.clock]] = edge.fall ? 0 : 1;
      fresh = true;
    }
    verdict.escapes = in_frame ? !instances.empty() : !pairs.empty();
    return verdict;
  }
};

const char *result_name(SatResult result) {
  return result == SatResult::SAT ? "SAT" : result == SatResult::UNSAT ? "UNSAT" : "ABORT";
}

const char *model_name(SatModel kind) {
  const char *names[] = {"test", "relaxed", "held", "held-frame"};
  return names[int(kind)];
}

constexpr SatModel MODELS[] = {SatModel::TEST, SatModel::RELAXED, SatModel::HELD, SatModel::HELD_FRAME};

bool reference_testable(const Reference &reference, int fault, SatModel kind) {
  switch (kind) {
    case SatModel::TEST: return reference.testable(fault, Cube(reference.model.pattern_width(), -1));
    case SatModel::RELAXED: return reference.single_testable(fault, false);
    case SatModel::HELD: return reference.held_testable(fault);
    case SatModel::HELD_FRAME: return reference.single_testable(fault, true);
    case SatModel::CHAIN: throw std::logic_error("the chain model is checked by chain_verdict");
  }
  return false;
}

// Each model allows every detection of the one before it: test, held,
// held-frame, relaxed. Results in MODELS order; empty when they agree.
std::string order_violation(const SatResult (&results)[4]) {
  const std::pair<SatModel, SatModel> pairs[] = {
      {SatModel::TEST, SatModel::HELD}, {SatModel::HELD, SatModel::HELD_FRAME}, {SatModel::HELD_FRAME, SatModel::RELAXED}};
  for (auto &pair : pairs)
    if (results[int(pair.first)] == SatResult::SAT && results[int(pair.second)] == SatResult::UNSAT)
      return std::string("SAT in ") + model_name(pair.first) + " but UNSAT in " + model_name(pair.second);
  return "";
}

std::string cube_text(const Cube &cube) {
  std::string text;
  for (int8_t v : cube) text += v < 0 ? '-' : char('0' + v);
  return text;
}

// HAND-WRITTEN CASES
// A line of NAME.expect: pin, SA0 or SA1, the result in test, relaxed, held
// and held-frame, for a model with a chain test the result in chain, then
// NAME=V checks on the test cube

int check_case(const std::string &model_path) {
  std::string expect_path = model_path.substr(0, model_path.rfind('.')) + ".expect";
  Model model = load_model(model_path);
  SatAtpg sat(model);
  Reference reference(model);
  bool has_chain = false;
  for (const Procedure &procedure : model.procedures) has_chain |= procedure.name == "chaintest";
  std::map<std::string, int> node_of;
  for (auto &entry : model.names) node_of[entry.second] = entry.first;
  std::map<std::string, int> cube_index;
  for (size_t i = 0; i < model.pattern_pis.size(); i++) cube_index[model.pi_names[model.pattern_pis[i]]] = int(i);
  for (size_t k = 0; k < model.scan_elems.size(); k++)
    cube_index[model.elems[model.scan_elems[k]].name] = int(model.pattern_pis.size() + k);

  std::ifstream file(expect_path);
  if (!file) {
    std::cout << "FAIL " << model_path << ": cannot read " << expect_path << "\n";
    return 1;
  }
  int failures = 0, checked = 0;
  std::string line;
  while (std::getline(file, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::istringstream in(line);
    std::string pin, value, expected[4];
    in >> pin >> value >> expected[0] >> expected[1] >> expected[2] >> expected[3];
    auto fail = [&](const std::string &why) {
      std::cout << "FAIL " << model_path << ": " << pin << " " << value << ": " << why << "\n";
      failures++;
    };
    if (!in || (value != "SA0" && value != "SA1")) {
      fail("unparsed line: " + line);
      continue;
    }
    int fault = -1;
    if (node_of.count(pin))
      for (size_t f = 0; f < model.faults.size(); f++)
        if (model.faults[f].node == node_of[pin] && model.faults[f].value == (value == "SA1")) fault = int(f);
    if (fault < 0) {
      fail("no such fault in the model");
      continue;
    }
    checked++;

    SatResult results[4];
    Cube cube(model.pattern_width(), -1);
    for (SatModel kind : MODELS) {
      SatResult result = sat.solve(fault, kind, -1, kind == SatModel::TEST ? &cube : nullptr, nullptr);
      results[int(kind)] = result;
      if (expected[int(kind)] != result_name(result))
        fail(std::string(model_name(kind)) + " gives " + result_name(result) + ", expected " + expected[int(kind)]);
      if (result != SatResult::ABORT && reference_testable(reference, fault, kind) != (result == SatResult::SAT))
        fail(std::string(model_name(kind)) + " gives " + result_name(result) + " but the reference simulator disagrees");
    }
    std::string order = order_violation(results);
    if (!order.empty()) fail(order);

    // Chain test: SAT is an escape, UNSAT a detection for every unknown
    std::vector<std::string> rest;
    for (std::string token; in >> token;) rest.push_back(token);
    bool chain_given = !rest.empty() && rest[0].find('=') == std::string::npos;
    if (has_chain && !chain_given) fail("no chain result for a model with a chain test");
    if (!has_chain && chain_given) fail("chain result " + rest[0] + " for a model without a chain test");
    if (has_chain && chain_given) {
      SatResult result = sat.solve(fault, SatModel::CHAIN, -1, nullptr, nullptr);
      if (rest[0] != result_name(result)) fail(std::string("chain gives ") + result_name(result) + ", expected " + rest[0]);
      Reference::ChainVerdict verdict = reference.chain_verdict(fault);
      if (result != SatResult::ABORT && verdict.escapes != (result == SatResult::SAT))
        fail(std::string("chain gives ") + result_name(result) + " but the reference search " +
             (verdict.escapes ? "finds an escape" : "finds none"));
      if (verdict.three_valued_detects && verdict.escapes) fail("the three-valued chain test detects a fault that escapes");
    }
    if (chain_given) rest.erase(rest.begin());

    if (results[0] != SatResult::SAT) continue;
    if (!reference.cube_detects(fault, cube)) fail("cube " + cube_text(cube) + " does not detect in every completion");
    for (const std::string &check : rest) {
      size_t eq = check.find('=');
      if (eq == std::string::npos || !cube_index.count(check.substr(0, eq))) {
        fail("bad cube check " + check);
        continue;
      }
      int got = cube[cube_index[check.substr(0, eq)]];
      std::string want = check.substr(eq + 1);
      std::string have = got < 0 ? "-" : std::to_string(got);
      if (have != want) fail("cube " + cube_text(cube) + " has " + check.substr(0, eq) + "=" + have + ", expected " + want);
    }
  }
  if (checked == 0) {
    std::cout << "FAIL " << model_path << ": no expectations\n";
    return 1;
  }
  if (!failures) std::cout << "PASS " << model_path << " (" << checked << " faults)\n";
  return failures ? 1 : 0;
}

// RANDOM MODELS

std::string random_model(std::mt19937_64 &rng) {
  auto pick = [&](int n) { return int(rng() % uint64_t(n)); };
  auto chance = [&](int percent) { return pick(100) < percent; };
  std::ostringstream out;
  std::vector<std::string> node_lines;
  auto add = [&](const std::string &text) {
    node_lines.push_back(text);
    return int(node_lines.size()) - 1;
  };

  int clocks = 1 + pick(2), data = 2 + pick(3), ffs = 1 + pick(3), latches = pick(3);
  bool has_hold = chance(50), has_x = chance(30), has_xs = chance(40);
  int hold_value = pick(2);
  std::vector<int> clock_node, data_node, logic;
  std::vector<std::string> pi_lines;
  for (int k = 0; k < clocks; k++) {
    clock_node.push_back(add("PI"));
    pi_lines.push_back("pi k" + std::to_string(k) + " " + std::to_string(clock_node.back()));
  }
  for (int i = 0; i < data; i++) {
    data_node.push_back(add("PI"));
    pi_lines.push_back("pi p" + std::to_string(i) + " " + std::to_string(data_node.back()));
    logic.push_back(data_node.back());
  }
  int hold_node = -1, x_node = -1;
  if (has_hold) {
    hold_node = add("PI");
    pi_lines.push_back("pi h " + std::to_string(hold_node));
    logic.push_back(hold_node);
  }
  if (has_x) {
    x_node = add("PI");
    pi_lines.push_back("pi z " + std::to_string(x_node));
    logic.push_back(x_node);
  }
  int elems = ffs + latches;
  std::vector<int> state_node;
  for (int e = 0; e < elems; e++) {
    state_node.push_back(add("ST"));
    logic.push_back(state_node.back());
  }
  if (has_xs) logic.push_back(add("XS"));

  // A latch seen only through a gate that the held input closes, as a lockup
  // latch behind the scan enable
  if (latches > 0 && has_hold && chance(50))
    logic.push_back(add(std::string(hold_value ? "OR " : "AND ") + std::to_string(state_node[ffs]) + " " + std::to_string(hold_node)));
  if (chance(20)) logic.push_back(add(chance(50) ? "C0" : "C1"));
  std::vector<int> clock_buffer;
  for (int k = 0; k < clocks; k++) clock_buffer.push_back(add("BUF " + std::to_string(clock_node[k])));

  int gates = 6 + pick(11);
  const char *ops[] = {"BUF", "NOT", "AND", "NAND", "OR", "NOR", "XOR", "XNOR"};
  std::vector<int> gate_nodes;
  for (int g = 0; g < gates; g++) {
    int op = pick(8);
    int count = op < 2 ? 1 : op >= 6 ? 2 + (chance(20) ? 1 : 0) : 2 + pick(2);
    std::string text = ops[op];
    for (int i = 0; i < count; i++) {
      int fanin = chance(8) ? (chance(50) ? clock_node[pick(clocks)] : clock_buffer[pick(clocks)]) : logic[pick(int(logic.size()))];
      text += " " + std::to_string(fanin);
    }
    int node = add(text);
    logic.push_back(node);
    gate_nodes.push_back(node);
  }
  auto late = [&]() { return chance(80) ? gate_nodes[pick(int(gate_nodes.size()))] : logic[pick(int(logic.size()))]; };

  // Storage elements, clock pins and observations
  std::vector<std::string> elem_lines, path_lines;
  std::vector<int> elem_clock(elems, -1);
  for (int e = 0; e < elems; e++) {
    std::ostringstream line;
    if (e < ffs) {
      int k = pick(clocks);
      elem_clock[e] = k;
      int pin = add("BUF " + std::to_string(clock_buffer[k]));
      path_lines.push_back("clockpath " + std::to_string(e) + " " + std::to_string(clock_node[k]) + " " +
                           std::to_string(clock_buffer[k]) + " " + std::to_string(pin));
      auto optional = [&](int percent) { return chance(percent) ? std::to_string(late()) : std::string("-"); };
      std::string enable = optional(30), clear = optional(25), preset = optional(20);
      line << "elem " << e << " ff " << state_node[e] << " " << late() << " " << enable << " " << clear << " " << preset
           << " k" << k << " " << (chance(25) ? "fall" : "rise") << " " << (chance(75) ? 1 : 0) << " f" << e;
    } else {
      line << "elem " << e << " latch " << state_node[e] << " " << late() << " - " << (chance(15) ? std::to_string(late()) : "-")
           << " - - - 0 l" << e;
    }
    elem_lines.push_back(line.str());
  }
  std::vector<std::string> observe_lines;
  int pos = 1 + pick(2);
  for (int i = 0; i < pos; i++) observe_lines.push_back("po y" + std::to_string(i) + " " + std::to_string(late()));
  std::vector<std::string> macro_lines;
  int macro_pins = pick(3);
  for (int i = 0; i < macro_pins; i++) macro_lines.push_back("macroin " + std::to_string(late()) + " 0");
  if (chance(30)) {
    int k = pick(clocks);
    int pin = add("BUF " + std::to_string(clock_buffer[k]));
    macro_lines.push_back("macroin " + std::to_string(pin) + " 1");
    macro_lines.push_back("macroclockpath " + std::to_string(pin) + " " + std::to_string(clock_node[k]) + " " +
                          std::to_string(clock_buffer[k]) + " " + std::to_string(pin));
  }

  out << "crake-atpg-model 1\n";
  for (size_t i = 0; i < node_lines.size(); i++) out << "node " << i << " " << node_lines[i] << "\n";
  for (auto &line : pi_lines) out << line << "\n";
  for (auto &line : observe_lines) out << line << "\n";
  for (int k = 0; k < clocks; k++) out << "clock k" << k << "\n";
  if (has_hold) out << "hold h " << hold_value << "\n";
  for (auto &line : elem_lines) out << line << "\n";
  for (auto &line : path_lines) out << line << "\n";
  for (auto &line : macro_lines) out << line << "\n";
  int fault = 0;
  for (size_t node = 0; node < node_lines.size(); node++) {
    if (node_lines[node] == "ST") continue;
    for (int v = 0; v < 2; v++, fault++) out << "fault " << fault << " " << node << " " << v << " " << fault << " top\n";
  }

  out << "proc capture\ninit P\n";
  for (int k = 0; k < clocks; k++) out << "pi k" << k << " 0\n";
  for (int i = 0; i < data; i++) out << "pi p" << i << " P\n";
  if (has_hold) out << "pi h " << hold_value << "\n";
  if (has_x) out << "pi z X\n";
  std::vector<int> order(clocks);
  for (int k = 0; k < clocks; k++) order[k] = k;
  if (clocks == 2 && chance(50)) std::swap(order[0], order[1]);
  if (clocks == 2 && chance(20)) {
    out << "event k0:rise k1:rise\n";
    if (chance(50)) out << "strobe both_high\n";
    out << "event k0:fall k1:fall\n";
  } else {
    for (int k : order) {
      out << "event k" << k << ":rise\n";
      if (chance(40)) out << "strobe k" << k << "_high\n";
      out << "event k" << k << ":fall\n";
      if (chance(50)) out << "strobe k" << k << "\n";
    }
  }
  if (chance(70)) out << "strobe end\n";
  if (chance(90)) out << "unload\n";
  out << "end\n";

  // A reset capture that pulses the held input with the clocks stopped
  if (has_hold && chance(50)) {
    out << "proc reset\ninit P\n";
    for (int k = 0; k < clocks; k++) out << "pi k" << k << " 0\n";
    for (int i = 0; i < data; i++) out << "pi p" << i << " P\n";
    out << "pi h " << hold_value << "\n";
    if (has_x) out << "pi z X\n";
    out << "event\npi h " << 1 - hold_value << "\nevent\npi h " << hold_value << "\nevent\n";
    if (chance(30)) out << "strobe after_reset\n";
    out << "unload\nend\n";
  }
  return out.str();
}

int check_random(int count, uint64_t seed) {
  std::mt19937_64 rng(seed);
  char path[] = "/tmp/test_sat_XXXXXX";
  int fd = mkstemp(path);
  if (fd < 0) {
    std::cout << "FAIL random: cannot make a temporary file\n";
    return 1;
  }
  close(fd);
  int failures = 0;
  int64_t faults = 0, fixed_checks = 0, limited_aborts = 0, reset_faults = 0, reset_only = 0;
  int64_t sat_count[4] = {0, 0, 0, 0};
  for (int index = 0; index < count && failures < 10; index++) {
    std::string text = random_model(rng);
    {
      std::ofstream file(path);
      file << text;
    }
    Model model = load_model(path);
    SatAtpg sat(model);
    SatAtpg limited(model);
    limited.set_variable_limit(24);
    Reference reference(model);
    bool has_reset = model.find_procedure("reset") != nullptr;
    std::unique_ptr<SatAtpg> reset_sat;
    std::unique_ptr<Reference> reset_reference;
    if (has_reset) {
      reset_sat = std::make_unique<SatAtpg>(model, "reset");
      reset_reference = std::make_unique<Reference>(model, "reset");
    }
    int width = model.pattern_width();
    auto fail = [&](int fault, const std::string &why) {
      std::cout << "FAIL random model " << index << " fault " << fault << " (node " << model.faults[fault].node << " SA"
                << int(model.faults[fault].value) << "): " << why << "\n";
      if (failures++ == 0) std::cout << text;
    };
    for (int fault = 0; fault < int(model.faults.size()); fault++) {
      faults++;

      // Test model against every pattern
      SatResult results[4];
      Cube cube(width, -1);
      SatResult result = sat.solve(fault, SatModel::TEST, -1, &cube, nullptr);
      results[0] = result;
      bool testable = reference.testable(fault, Cube(width, -1));
      if (result == SatResult::ABORT) fail(fault, "test aborted without a budget");
      else if ((result == SatResult::SAT) != testable)
        fail(fault, std::string("test gives ") + result_name(result) + ", brute force " + (testable ? "SAT" : "UNSAT"));
      if (result == SatResult::SAT) {
        if (!reference.cube_detects(fault, cube)) fail(fault, "cube " + cube_text(cube) + " misses a completion");
        Cube again(width, -1);
        sat.solve(fault, SatModel::TEST, -1, &again, nullptr);
        if (again != cube) fail(fault, "second solve gives another cube");
      }

      // Test model with fixed inputs
      Cube fixed(width, -1);
      for (int i = 0; i < width; i++)
        if (rng() % 2) fixed[i] = int8_t(rng() % 2);
      Cube merged(width, -1);
      result = sat.solve(fault, SatModel::TEST, -1, &merged, &fixed);
      fixed_checks++;
      testable = reference.testable(fault, fixed);
      if ((result == SatResult::SAT) != testable)
        fail(fault, "with fixed " + cube_text(fixed) + " test gives " + result_name(result));
      if (result == SatResult::SAT) {
        for (int i = 0; i < width; i++)
          if (fixed[i] >= 0 && merged[i] != fixed[i]) fail(fault, "cube " + cube_text(merged) + " drops fixed " + cube_text(fixed));
        if (!reference.cube_detects(fault, merged)) fail(fault, "fixed cube " + cube_text(merged) + " misses a completion");
      }

      // Single-frame models over every setting and assignment, held over
      // every pattern and macro output value in every frame
      for (SatModel kind : {SatModel::RELAXED, SatModel::HELD, SatModel::HELD_FRAME}) {
        result = sat.solve(fault, kind, -1, nullptr, nullptr);
        results[int(kind)] = result;
        testable = reference_testable(reference, fault, kind);
        if (result == SatResult::ABORT) fail(fault, std::string(model_name(kind)) + " aborted without a budget");
        else if ((result == SatResult::SAT) != testable)
          fail(fault, std::string(model_name(kind)) + " gives " + result_name(result) + ", brute force " +
                          (testable ? "SAT" : "UNSAT"));
      }
      std::string order = order_violation(results);
      if (!order.empty()) fail(fault, order);
      for (SatModel kind : MODELS) sat_count[int(kind)] += results[int(kind)] == SatResult::SAT;

      // The reset capture's test and held models against every pattern; a
      // detection there is one of the relaxed model too
      if (has_reset) {
        reset_faults++;
        Cube reset_cube(width, -1);
        SatResult test_result = reset_sat->solve(fault, SatModel::TEST, -1, &reset_cube, nullptr);
        bool reset_testable = reset_reference->testable(fault, Cube(width, -1));
        if ((test_result == SatResult::SAT) != reset_testable)
          fail(fault, std::string("reset test gives ") + result_name(test_result) + ", brute force " +
                          (reset_testable ? "SAT" : "UNSAT"));
        if (test_result == SatResult::SAT && !reset_reference->cube_detects(fault, reset_cube))
          fail(fault, "reset cube " + cube_text(reset_cube) + " misses a completion");
        SatResult held_result = reset_sat->solve(fault, SatModel::HELD, -1, nullptr, nullptr);
        bool reset_held = reset_reference->held_testable(fault);
        if ((held_result == SatResult::SAT) != reset_held)
          fail(fault, std::string("reset held gives ") + result_name(held_result) + ", brute force " +
                          (reset_held ? "SAT" : "UNSAT"));
        if (test_result == SatResult::SAT && held_result == SatResult::UNSAT)
          fail(fault, "SAT in reset test but UNSAT in reset held");
        if (held_result == SatResult::SAT && results[int(SatModel::RELAXED)] == SatResult::UNSAT)
          fail(fault, "SAT in reset held but UNSAT in relaxed");
        if (reset_sat->solve(fault, SatModel::RELAXED, -1, nullptr, nullptr) != results[int(SatModel::RELAXED)])
          fail(fault, "the relaxed model differs between the capture and the reset instance");
        reset_only += test_result == SatResult::SAT && results[0] != SatResult::SAT;
      }

      // A small variable limit gives ABORT or the same answer
      for (SatModel kind : MODELS) {
        Cube scratch(width, -1);
        SatResult cut = limited.solve(fault, kind, -1, &scratch, nullptr);
        if (cut == SatResult::ABORT) limited_aborts++;
        else if (cut != results[int(kind)])
          fail(fault, std::string(model_name(kind)) + " under the variable limit gives " + result_name(cut));
      }
    }
  }
  unlink(path);
  if (failures) return 1;
  if (limited_aborts == 0) {
    std::cout << "FAIL random: the variable limit never cut a call off\n";
    return 1;
  }
  if (reset_only == 0) {
    std::cout << "FAIL random: no fault that only the reset capture detects\n";
    return 1;
  }
  std::cout << "PASS random: " << count << " models, " << faults << " faults (SAT in test " << sat_count[0] << ", held "
            << sat_count[2] << ", held-frame " << sat_count[3] << ", relaxed " << sat_count[1] << "), " << fixed_checks
            << " checks with fixed inputs, " << limited_aborts << " calls cut off by the variable limit, " << reset_faults
            << " faults in models with a reset capture, " << reset_only << " detected by it alone\n";
  return 0;
}


// RANDOM CHAIN MODELS
// Scan flops with muxes on one or two chains, functional D inputs over every
// state (so the ones downstream in their own chain too), a non-scan flop, a
// lockup latch between two members, a clock gate, clears, a macro output,
// falling-edge flops and scan outputs behind muxes; a short capture and the
// chain test with both clocks pulsed together.
std::string random_chain_model(std::mt19937_64 &rng) {
  auto pick = [&](int n) { return int(rng() % uint64_t(n)); };
  auto chance = [&](int percent) { return pick(100) < percent; };
  std::vector<std::string> lines;
  auto node = [&](const std::string &op, std::vector<int> fanin = {}) {
    std::string text = op;
    for (int in : fanin) text += " " + std::to_string(in);
    lines.push_back(text);
    return int(lines.size()) - 1;
  };

  int clocks = 1 + pick(2), flops = 2 + pick(3), chains = flops >= 3 && chance(40) ? 2 : 1;
  bool lockup = chance(50), gated = chance(35), reset = chance(40), has_xs = chance(50);

  // Inputs, states and pins that the logic reads
  std::vector<std::string> pi_names;
  std::vector<int> pi_node;
  auto input = [&](const std::string &name) {
    pi_names.push_back(name);
    pi_node.push_back(node("PI"));
    return pi_node.back();
  };
  std::vector<int> clock_node;
  for (int k = 0; k < clocks; k++) clock_node.push_back(input("k" + std::to_string(k)));
  int scan_enable_pi = input("se");
  std::vector<int> scan_in;
  for (int c = 0; c < chains; c++) scan_in.push_back(input("si" + std::to_string(c)));
  int data = input("d");
  int reset_pi = reset ? input("r") : -1;
  int elems = flops + (lockup ? 1 : 0) + (gated ? 1 : 0);
  std::vector<int> state;
  for (int e = 0; e < elems; e++) state.push_back(node("ST"));
  std::vector<int> pool = {node("BUF", {data})};
  if (has_xs) pool.push_back(node("XS"));
  if (chance(20)) pool.push_back(node(chance(50) ? "C0" : "C1"));
  std::vector<int> clock_pad, clock_buffer;
  for (int k = 0; k < clocks; k++) {
    clock_pad.push_back(node("BUF", {clock_node[k]}));
    clock_buffer.push_back(node("BUF", {clock_pad.back()}));
  }
  int scan_enable = node("BUF", {scan_enable_pi});
  std::vector<int> q_pin;
  for (int f = 0; f < flops; f++) {
    q_pin.push_back(node("BUF", {state[f]}));
    pool.push_back(q_pin.back());
  }
  static const char *ops[] = {"BUF", "NOT", "AND", "NAND", "OR", "NOR", "XOR", "XNOR"};
  int gates = 4 + pick(8);
  for (int g = 0; g < gates; g++) {
    int op = pick(8);
    int count = op < 2 ? 1 : 2 + (op < 6 && chance(30) ? 1 : 0);
    std::vector<int> fanin;
    for (int i = 0; i < count; i++) fanin.push_back(chance(5) ? scan_enable : pool[pick(int(pool.size()))]);
    pool.push_back(node(ops[op], fanin));
  }
  auto late = [&]() { return chance(75) ? pool[pool.size() - 1 - pick(std::min<int>(gates, int(pool.size())))] : pool[pick(int(pool.size()))]; };
  auto latch_out = [&](int enable, int data_node, int st) {
    int pass = node("AND", {enable, data_node});
    int keep = node("AND", {node("NOT", {enable}), st});
    return node("OR", {pass, keep});
  };

  // Flop clocks and chain order
  std::vector<int> flop_clock(flops), chain_of(flops);
  std::vector<bool> fall(flops), scan(flops);
  std::vector<std::vector<int>> members(chains);
  for (int f = 0; f < flops; f++) {
    flop_clock[f] = pick(clocks);
    fall[f] = chance(15);
    scan[f] = f < chains || chance(85);
    chain_of[f] = f < chains ? f : pick(chains);
    if (scan[f]) members[chain_of[f]].push_back(f);
  }

  // Clock gate on clock 0, its test enable the scan enable
  int gate_elem = flops + (lockup ? 1 : 0), gate_out = -1, gate_pin = -1;
  std::vector<std::string> elem_lines(elems);
  if (gated) {
    int enable = node("NOT", {clock_buffer[0]});
    int data_node = node("OR", {late(), node("BUF", {scan_enable})});
    gate_out = latch_out(enable, data_node, state[gate_elem]);
    gate_pin = node("BUF", {node("AND", {clock_buffer[0], gate_out})});
    elem_lines[gate_elem] = "elem " + std::to_string(gate_elem) + " latch " + std::to_string(state[gate_elem]) + " " +
                            std::to_string(gate_out) + " - - - - - 0 icg";
  }

  // Lockup latch after the first member of chain 0, open while that
  // member's clock is low
  int lockup_after = -1, lockup_q = -1, lockup_gate = -1;
  if (lockup && members[0].size() >= 2) {
    int elem = flops;
    lockup_after = members[0][0];
    lockup_gate = node("BUF", {clock_buffer[flop_clock[lockup_after]]});
    int enable = node("NOT", {lockup_gate});
    int out = latch_out(enable, node("BUF", {q_pin[lockup_after]}), state[elem]);
    lockup_q = node("BUF", {out});
    elem_lines[elem] = "elem " + std::to_string(elem) + " latch " + std::to_string(state[elem]) + " " +
                       std::to_string(out) + " - - - - - 0 lockup";
  } else if (lockup) {
    int elem = flops;
    int out = latch_out(node("NOT", {node("BUF", {clock_buffer[0]})}), late(), state[elem]);
    elem_lines[elem] = "elem " + std::to_string(elem) + " latch " + std::to_string(state[elem]) + " " +
                       std::to_string(out) + " - - - - - 0 spare";
  }

  // Flops: scan mux from their pins, clear from the reset or the logic
  std::vector<std::string> path_lines;
  for (int f = 0; f < flops; f++) {
    int next = node("BUF", {late()});
    if (scan[f]) {
      const std::vector<int> &chain = members[chain_of[f]];
      size_t position = std::find(chain.begin(), chain.end(), f) - chain.begin();
      int before = position == 0 ? scan_in[chain_of[f]] : chain[position - 1] == lockup_after ? lockup_q : q_pin[chain[position - 1]];
      int scd = node("BUF", {before});
      int sce = node("BUF", {scan_enable});
      int shift = node("AND", {sce, scd});
      int functional = node("AND", {node("NOT", {sce}), next});
      next = node("OR", {shift, functional});
    }
    bool enabled = gated && flop_clock[f] == 0 && !fall[f] && chance(60);
    int clear = -1;
    if (reset && chance(60)) clear = node("NOT", {node("BUF", {reset_pi})});
    else if (chance(10)) clear = late();
    int clock_pin = node("BUF", {enabled ? gate_pin : clock_buffer[flop_clock[f]]});
    elem_lines[f] = "elem " + std::to_string(f) + " ff " + std::to_string(state[f]) + " " + std::to_string(next) + " " +
                    (enabled ? std::to_string(gate_out) : "-") + " " + (clear >= 0 ? std::to_string(clear) : "-") +
                    " - k" + std::to_string(flop_clock[f]) + (fall[f] ? " fall " : " rise ") + (scan[f] ? "1" : "0") +
                    " f" + std::to_string(f);
    int k = flop_clock[f];
    std::string path = "clockpath " + std::to_string(f) + " " + std::to_string(clock_node[k]) + " " +
                       std::to_string(clock_pad[k]) + " " + std::to_string(clock_buffer[k]);
    if (enabled) path += " " + std::to_string(gate_pin);
    path_lines.push_back(path + " " + std::to_string(clock_pin));
  }

  // Scan outputs, some behind a mux on the scan enable. Some pass a term
  // that is 0 in every assignment but unknown to the three-valued rules, so
  // the tester masks strobes that a two-valued view would compare.
  std::vector<int> scan_out;
  for (int c = 0; c < chains; c++) {
    int last = q_pin[members[c].back()];
    if (chance(40)) {
      int functional = node("AND", {node("NOT", {scan_enable}), late()});
      last = node("OR", {node("AND", {scan_enable, last}), functional});
    }
    if (chance(15)) {
      int unknown = late();
      last = node("XOR", {last, node("AND", {unknown, node("NOT", {unknown})})});
    }
    scan_out.push_back(node("BUF", {last}));
  }
  int functional_out = node("BUF", {late()});

  std::ostringstream out;
  out << "crake-atpg-model 1\n";
  for (size_t i = 0; i < lines.size(); i++) out << "node " << i << " " << lines[i] << "\n";
  for (size_t i = 0; i < pi_names.size(); i++) out << "pi " << pi_names[i] << " " << pi_node[i] << "\n";
  for (int c = 0; c < chains; c++) out << "po so" << c << " " << scan_out[c] << "\n";
  out << "po y " << functional_out << "\n";
  for (int k = 0; k < clocks; k++) out << "clock k" << k << "\n";
  out << "hold se 0\n";
  if (reset) out << "hold r 1\n";
  for (const auto &line : elem_lines) out << line << "\n";
  for (const auto &line : path_lines) out << line << "\n";
  for (int c = 0; c < chains; c++) {
    out << "chain " << c << " si" << c << " so" << c;
    for (int f : members[c]) out << " " << f;
    out << "\n";
  }
  int fault = 0;
  for (size_t n = 0; n < lines.size(); n++) {
    if (lines[n] == "ST") continue;
    for (int v = 0; v < 2; v++, fault++) out << "fault " << fault << " " << n << " " << v << " " << fault << " top\n";
  }

  out << "proc capture\ninit P\npi se 0\npi d P\n";
  for (int c = 0; c < chains; c++) out << "pi si" << c << " 0\n";
  if (reset) out << "pi r 1\n";
  for (int k = 0; k < clocks; k++) out << "event k" << k << ":rise\nevent k" << k << ":fall\n";
  out << "strobe end\nunload\nend\n";

  size_t longest = 0;
  for (const auto &chain : members) longest = std::max(longest, chain.size());
  out << "proc chaintest\ninit X\npi se 1\npi d 0\n";
  if (reset) out << "pi r 1\n";
  std::string rise, falls;
  for (int k = 0; k < clocks; k++) {
    rise += " k" + std::to_string(k) + ":rise";
    falls += " k" + std::to_string(k) + ":fall";
  }
  for (size_t cycle = 0; cycle < 2 * longest + 4; cycle++) {
    for (int c = 0; c < chains; c++) out << "pi si" << c << " " << ((cycle >> 1) & 1) << "\n";
    out << "event" << rise << "\nevent" << falls << "\nstrobe cycle" << cycle << "\n";
  }
  if (chance(25)) out << "unload\n";
  out << "end\n";
  return out.str();
}

int check_chain_random(int count, uint64_t seed) {
  std::mt19937_64 rng(seed);
  char path[] = "/tmp/test_sat_chain_XXXXXX";
  int fd = mkstemp(path);
  if (fd < 0) {
    std::cout << "FAIL chain random: cannot make a temporary file\n";
    return 1;
  }
  close(fd);
  int failures = 0;
  int64_t faults = 0, escapes = 0, beyond_three_valued = 0, limited_aborts = 0;
  for (int index = 0; index < count && failures < 10; index++) {
    std::string text = random_chain_model(rng);
    {
      std::ofstream file(path);
      file << text;
    }
    Model model = load_model(path);
    SatAtpg sat(model);
    SatAtpg limited(model);
    limited.set_variable_limit(8);
    Reference reference(model);
    auto fail = [&](int fault, const std::string &why) {
      std::cout << "FAIL chain random model " << index << " fault " << fault << " (node " << model.faults[fault].node
                << " SA" << int(model.faults[fault].value) << "): " << why << "\n";
      if (failures++ == 0) std::cout << text;
    };
    for (int fault = 0; fault < int(model.faults.size()); fault++) {
      faults++;
      SatResult result = sat.solve(fault, SatModel::CHAIN, -1, nullptr, nullptr);
      Reference::ChainVerdict verdict = reference.chain_verdict(fault);
      if (result == SatResult::ABORT) fail(fault, "chain aborted without a budget");
      else if ((result == SatResult::SAT) != verdict.escapes)
        fail(fault, std::string("chain gives ") + result_name(result) + ", brute force " + (verdict.escapes ? "SAT" : "UNSAT"));
      if (verdict.three_valued_detects && verdict.escapes) fail(fault, "the three-valued chain test detects a fault that escapes");
      escapes += verdict.escapes;
      beyond_three_valued += !verdict.escapes && !verdict.three_valued_detects;
      SatResult cut = limited.solve(fault, SatModel::CHAIN, -1, nullptr, nullptr);
      if (cut == SatResult::ABORT) limited_aborts++;
      else if (cut != result) fail(fault, std::string("chain under the variable limit gives ") + result_name(cut));
    }
  }
  unlink(path);
  if (failures) return 1;
  if (limited_aborts == 0 || beyond_three_valued == 0) {
    std::cout << "FAIL chain random: " << (limited_aborts == 0 ? "the variable limit never cut a call off"
                                                               : "no fault beyond the three-valued chain test") << "\n";
    return 1;
  }
  std::cout << "PASS chain random: " << count << " models, " << faults << " faults (" << escapes << " escape, "
            << faults - escapes - beyond_three_valued << " detected three-valued, " << beyond_three_valued
            << " detected only for every unknown), " << limited_aborts << " calls cut off by the variable limit\n";
  return 0;
}

}  // namespace

int main(int argc, char **argv) {
  int status = 0, random_count = 0, chain_count = 0;
  uint64_t seed = 1;
  std::vector<std::string> cases;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg == "--random" && i + 1 < argc) random_count = std::atoi(argv[++i]);
    else if (arg == "--chain-random" && i + 1 < argc) chain_count = std::atoi(argv[++i]);
    else if (arg == "--seed" && i + 1 < argc) seed = std::strtoull(argv[++i], nullptr, 10);
    else cases.push_back(arg);
  }
  if (cases.empty() && random_count == 0 && chain_count == 0) {
    std::cerr << "usage: test_sat [--random N] [--chain-random N] [--seed S] MODEL...\n";
    return 2;
  }
  for (const std::string &path : cases) {
    try {
      status |= check_case(path);
    } catch (const std::exception &error) {
      std::cout << "FAIL " << path << ": " << error.what() << "\n";
      status = 1;
    }
  }
  if (random_count > 0) {
    try {
      status |= check_random(random_count, seed);
    } catch (const std::exception &error) {
      std::cout << "FAIL random: " << error.what() << "\n";
      status = 1;
    }
  }
  if (chain_count > 0) {
    try {
      status |= check_chain_random(chain_count, seed);
    } catch (const std::exception &error) {
      std::cout << "FAIL chain random: " << error.what() << "\n";
      status = 1;
    }
  }
  return status;
}
