#include "sim_impl.hpp"

#include <algorithm>
#include <atomic>
#include <stdexcept>

namespace atpg {

namespace {

constexpr size_t CHUNK = 16;

// First detecting observation of each lane. Observations must be recorded in
// observation order.
struct Found {
  uint64_t lanes = 0;
  uint64_t carried = 0;
  int first[64];

  void record(uint64_t detected, uint64_t taint, int observation) {
    uint64_t fresh = detected & ~lanes;
    lanes |= fresh;
    carried |= fresh & taint;
    for (; fresh; fresh &= fresh - 1) first[__builtin_ctzll(fresh)] = observation;
  }
};

void sorted_scan_diffs(const std::vector<StateDiff> &diffs, const std::vector<int> &scan_position,
                       std::vector<std::pair<int, int>> &order) {
  order.clear();
  for (size_t i = 0; i < diffs.size(); i++)
    if (scan_position[diffs[i].elem] >= 0) order.push_back({scan_position[diffs[i].elem], int(i)});
  std::sort(order.begin(), order.end());
}

bool has_bit(const std::vector<uint64_t> &bits, int node) { return (bits[node >> 6] >> (node & 63)) & 1; }
void set_bit(std::vector<uint64_t> &bits, int node) { bits[node >> 6] |= 1ull << (node & 63); }

}  // namespace

// CAPTURE FAULT SIMULATION
// Carried: a lane of an observation is carried when its difference was read
// from a state element into the logic of some frame on its way there, that is,
// when it passed through a state that an earlier event had updated. An unload
// observes the element itself, so an unloaded difference is carried only when
// the element captured it from such a path; a strobe of an output behind a
// flop that captured the difference at an earlier pulse is carried. Where a
// lane differs through a carried and a direct path at once, it counts as carried.
Detection Simulator::Impl::simulate_fault(int fault, Scratch &scratch) const {
  const Fault &f = model.faults[fault];
  scratch.sites.assign(1, Site{f.node, ALL_LANES, f.value ? ALL_LANES : 0});
  scratch.held.clear();
  for (int elem : model.clock_path_elems[f.node]) scratch.held.push_back({elem, ALL_LANES});
  size_t nodes = size_t(circuit.count);
  std::vector<StateDiff> &diffs = scratch.diffs;
  diffs.clear();
  Found found;
  int last_frame = -1;

  for (int s = 0; s < int(procedure.steps.size()) && found.lanes != lane_mask; s++) {
    const Step &step = procedure.steps[s];
    switch (step.kind) {
      case StepKind::INIT:
        diffs.clear();
        last_frame = -1;
        break;
      case StepKind::PI:
        break;
      case StepKind::EVENT:
      case StepKind::STROBE: {
        int frame = step_frame[s];
        const Word *good = frames.data() + size_t(frame) * nodes;
        if (frame != last_frame) propagator.run(good, scratch.sites, diffs, nullptr, scratch);
        last_frame = frame;
        if (step.kind == StepKind::STROBE) {
          int start = observation_start[s];
          for (size_t i = 0; i < strobe_pos.size(); i++) {
            int node = model.po_nodes[strobe_pos[i]];
            if (!scratch.faulty(node)) continue;
            const Slot &slot = scratch.slot[node];
            found.record(detects(good[node], slot.value) & lane_mask, slot.taint, start + int(i));
          }
        } else {
          const Word *after = versions.data() + size_t(step_version[s]) * elems;
          propagator.update(step_listed[s].data(), good, after, scratch.held, scratch, scratch.next_diffs);
          diffs.swap(scratch.next_diffs);
        }
        break;
      }
      case StepKind::UNLOAD: {
        const Word *state = versions.data() + size_t(step_version[s]) * elems;
        int start = observation_start[s];
        sorted_scan_diffs(diffs, scan_position, scratch.unload_order);
        for (auto [position, i] : scratch.unload_order)
          found.record(detects(state[diffs[i].elem], diffs[i].value) & lane_mask, diffs[i].taint, start + position);
        break;
      }
    }
  }

  Detection detection;
  if (found.lanes) {
    detection.lanes = found.lanes;
    detection.lane = __builtin_ctzll(found.lanes);
    detection.observation = found.first[detection.lane];
    detection.carried = (found.carried >> detection.lane) & 1;
  }
  return detection;
}

std::vector<Detection> Simulator::fault_simulate(const std::vector<int> &faults, int threads) {
  Impl &im = *impl_;
  if (!im.stored || im.lane_mask == 0)
    throw std::runtime_error("fault simulation of " + im.procedure.name + " needs the kept frames of a good run");
  for (int fault : faults)
    if (fault < 0 || fault >= int(im.model.faults.size())) throw std::runtime_error("unknown fault id");
  std::vector<Detection> result(faults.size());
  threads = std::max(1, std::min(threads, int((faults.size() + CHUNK - 1) / CHUNK)));
  WorkerPool workers(threads);
  std::atomic<size_t> next{0};
  workers.run([&](int) {
    std::unique_ptr<Scratch> scratch = im.take_scratch();
    for (size_t begin; (begin = next.fetch_add(CHUNK)) < faults.size();)
      for (size_t i = begin; i < std::min(faults.size(), begin + CHUNK); i++)
        result[i] = im.simulate_fault(faults[i], *scratch);
    im.give_scratch(std::move(scratch));
  });
  return result;
}

// CHAIN TEST
// The chain test runs 64 faulty machines in a word, one fault in each lane, or
// two lanes for a fault on a clock path. Such a fault keeps its flops from
// being clocked, and they hold a value that the three-valued machine cannot
// know, so its first lane starts every held flop at 0 and its second at 1, and
// the fault is credited only when both lanes detect it. This stands for the
// real die, whose held flops take some mix of values: a chain member that is
// never clocked shows one constant to the members behind it and to the scan
// output, and a constant matches neither half of the 0011 flush, so the chain
// fails for either value of its last held member whatever the others hold.

// Values in every frame with only the procedure's constant inputs known
// (toggling inputs, states and unknown sources X)
std::vector<Word> Simulator::Impl::chain_constants() const {
  std::vector<uint8_t> seen(model.pi_nodes.size(), 0);  // bit 0: 0 at a frame, bit 1: 1, bit 2: X
  std::vector<int8_t> level(model.pi_nodes.size(), VX);
  for (int pi : model.clock_pi) level[pi] = V0;
  bool dirty = true;
  for (const Step &step : procedure.steps) {
    if (step.kind == StepKind::PI) level[step.pi] = step.value;
    if (step.kind == StepKind::PI || step.kind == StepKind::INIT) dirty = true;
    if ((step.kind == StepKind::EVENT || step.kind == StepKind::STROBE) && dirty) {
      for (size_t pi = 0; pi < level.size(); pi++) seen[pi] |= level[pi] == V0 ? 1 : level[pi] == V1 ? 2 : 4;
      dirty = false;
    }
    if (step.kind == StepKind::EVENT) {
      for (const ClockEdge &edge : step.edges) level[model.clock_pi[edge.clock]] = edge.fall ? V0 : V1;
      dirty = true;
    }
  }
  std::vector<Word> pis(model.pi_nodes.size(), word_x());
  for (size_t pi = 0; pi < pis.size(); pi++)
    if (seen[pi] == 1 || seen[pi] == 2) pis[pi] = seen[pi] == 1 ? word_zero() : word_one();
  std::vector<Word> values(circuit.count);
  evaluate_frame(values.data(), pis, std::vector<Word>(elems, word_x()));
  return values;
}

namespace {

struct ChainFault {
  int group = -1;
  int lane[2] = {-1, -1};
  uint64_t need = 0;  // its lanes in the group
  uint64_t lanes = 0;
  uint64_t carried = 0;
  int first[2] = {-1, -1};
  bool opens = false;
};

struct ChainGroup {
  int owner[64];
  std::vector<Site> sites;
  std::vector<Held> held;
  std::vector<StateDiff> diffs;
  std::vector<uint64_t> own_allowed;
  const uint64_t *allowed = nullptr;
  uint64_t live = 0;
  bool dense = false;
};

}  // namespace

std::vector<Detection> Simulator::Impl::chain_test(const std::vector<int> &faults, int threads) {
  if (has_pattern_values) throw std::runtime_error("the chain test takes no pattern values");
  for (int fault : faults)
    if (fault < 0 || fault >= int(model.faults.size())) throw std::runtime_error("unknown fault id");
  stored = false;
  const int count = circuit.count;
  threads = std::max(1, threads);
  WorkerPool workers(threads);
  std::vector<std::unique_ptr<Scratch>> scratches;
  for (int t = 0; t < threads; t++) scratches.push_back(take_scratch());

  // OBSERVABLE NODES
  // Most faults cannot reach a scan output in shift, and simulating them
  // through 2,400 frames would take most of the time. A node that is constant
  // here keeps its value in the machine of any fault on another node, so no
  // difference passes through it. The observable nodes reach a scan output
  // through nodes that are not constant, crossing flops from state back to
  // next, enable, clear and preset; nothing else needs a faulty value.
  std::vector<Word> constants = chain_constants();
  auto constant = [&](int node) { return ((constants[node].one | constants[node].zero) & 1) != 0; };
  std::vector<uint8_t> observed_node(count, 0);
  for (int po : strobe_pos) observed_node[model.po_nodes[po]] = 1;
  for (const Step &step : procedure.steps)
    if (step.kind == StepKind::UNLOAD)
      for (int elem : model.scan_elems) observed_node[model.elems[elem].state] = 1;
  std::vector<uint64_t> observable((count + 63) / 64, 0);
  {
    std::vector<int> work;
    auto add = [&](int node) {
      if (node < 0 || constant(node) || has_bit(observable, node)) return;
      set_bit(observable, node);
      work.push_back(node);
    };
    for (int node = 0; node < count; node++)
      if (observed_node[node]) add(node);
    while (!work.empty()) {
      int node = work.back();
      work.pop_back();
      for (int k = circuit.fanin_start[node]; k < circuit.fanin_start[node + 1]; k++) add(circuit.fanin[k]);
      if (circuit.op[node] == uint8_t(Op::ST) && circuit.source[node] >= 0) {
        const Elem &e = model.elems[circuit.source[node]];
        for (int input : {e.next, e.enable, e.clear, e.preset}) add(input);
      }
    }
  }

  // A fault on a constant node stuck at the other value changes the constants
  // behind it and so opens paths from nodes that are not observable otherwise.
  // Those nodes are found by a backward search from the changed constants
  // that feed an observable node.
  auto opened_nodes = [&](int fault, Scratch &scratch, std::vector<int> &opened) {
    const Fault &f = model.faults[fault];
    opened.clear();
    scratch.sites.assign(1, Site{f.node, ALL_LANES, f.value ? ALL_LANES : 0});
    propagator.run(constants.data(), scratch.sites, {}, nullptr, scratch);
    if (scratch.visit.empty()) scratch.visit.assign(count, 0);
    if (++scratch.visit_current == 0) {
      std::fill(scratch.visit.begin(), scratch.visit.end(), 0);
      scratch.visit_current = 1;
    }
    auto add = [&](int node) {
      if (node < 0 || has_bit(observable, node) || scratch.visit[node] == scratch.visit_current) return;
      if (constant(node) && !scratch.faulty(node)) return;
      scratch.visit[node] = scratch.visit_current;
      opened.push_back(node);
    };
    for (int node : scratch.touched) {
      if (!constant(node) || has_bit(observable, node)) continue;
      bool seed = observed_node[node] != 0;
      for (int k = circuit.fanout_start[node]; k < circuit.fanout_start[node + 1] && !seed; k++)
        seed = has_bit(observable, circuit.fanout[k]);
      for (int k = circuit.reader_start[node]; k < circuit.reader_start[node + 1] && !seed; k++)
        seed = has_bit(observable, model.elems[circuit.reader[k]].state);
      if (seed) add(node);
    }
    for (size_t i = 0; i < opened.size(); i++) {
      int node = opened[i];
      for (int k = circuit.fanin_start[node]; k < circuit.fanin_start[node + 1]; k++) add(circuit.fanin[k]);
      if (circuit.op[node] == uint8_t(Op::ST) && circuit.source[node] >= 0) {
        const Elem &e = model.elems[circuit.source[node]];
        for (int input : {e.next, e.enable, e.clear, e.preset}) add(input);
      }
    }
  };

  // FAULTS KEPT
  std::vector<ChainFault> tracked(faults.size());
  std::vector<uint8_t> relevant(faults.size(), 0);
  std::vector<int> opening;
  for (size_t i = 0; i < faults.size(); i++) {
    const Fault &f = model.faults[faults[i]];
    bool held = false;
    for (int elem : model.clock_path_elems[f.node]) held = held || has_bit(observable, model.elems[elem].state);
    if (!constant(f.node)) relevant[i] = held || has_bit(observable, f.node);
    else if (int(constants[f.node].one & 1) == f.value) relevant[i] = held;
    else opening.push_back(int(i));
  }
  {
    std::atomic<size_t> next{0};
    workers.run([&](int t) {
      std::vector<int> opened;
      for (size_t k; (k = next.fetch_add(1)) < opening.size();) {
        int i = opening[k];
        const Fault &f = model.faults[faults[i]];
        opened_nodes(faults[i], *scratches[t], opened);
        bool held = false;
        for (int elem : model.clock_path_elems[f.node]) held = held || has_bit(observable, model.elems[elem].state);
        relevant[i] = held || has_bit(observable, f.node) || scratches[t]->visit[f.node] == scratches[t]->visit_current;
        tracked[i].opens = !opened.empty();
      }
    });
  }

  // GROUPS
  // Faults that reach the same chain members share their differences, so the
  // faults are grouped by the first chain position that they feed through
  // observable nodes. Groups of faults on constants go first, being the slowest.
  const int NO_KEY = INT32_MAX;
  std::vector<int> elem_key(elems, NO_KEY), node_key(count, NO_KEY);
  for (const Chain &chain : model.chains)
    for (size_t p = 0; p < chain.elems.size(); p++) elem_key[chain.elems[p]] = chain.index * 65536 + int(p);
  for (int pass = 0; pass < 2; pass++) {
    for (int node = count - 1; node >= 0; node--) {
      int key = node_key[node];
      for (int k = circuit.fanout_start[node]; k < circuit.fanout_start[node + 1]; k++)
        if (has_bit(observable, circuit.fanout[k])) key = std::min(key, node_key[circuit.fanout[k]]);
      for (int k = circuit.reader_start[node]; k < circuit.reader_start[node + 1]; k++)
        if (has_bit(observable, model.elems[circuit.reader[k]].state)) key = std::min(key, elem_key[circuit.reader[k]]);
      node_key[node] = key;
    }
    for (int elem = 0; elem < elems; elem++)
      elem_key[elem] = std::min(elem_key[elem], node_key[model.elems[elem].state]);
  }
  std::vector<std::pair<std::pair<int, int>, int>> order;
  for (size_t i = 0; i < faults.size(); i++) {
    if (!relevant[i]) continue;
    const Fault &f = model.faults[faults[i]];
    int key = node_key[f.node];
    for (int elem : model.clock_path_elems[f.node]) key = std::min(key, elem_key[elem]);
    order.push_back({{tracked[i].opens ? 0 : 1, key}, int(i)});
  }
  std::sort(order.begin(), order.end());

  std::vector<ChainGroup> groups;
  std::vector<std::vector<int>> members;
  int used = 64;
  bool opens = false;
  for (auto &[sort_key, i] : order) {
    const Fault &f = model.faults[faults[i]];
    bool held = !model.clock_path_elems[f.node].empty();
    int lanes = held ? 2 : 1;
    if (used + lanes > 64 || tracked[i].opens != opens) {
      groups.emplace_back();
      members.emplace_back();
      std::fill(groups.back().owner, groups.back().owner + 64, -1);
      used = 0;
      opens = tracked[i].opens;
    }
    ChainGroup &group = groups.back();
    ChainFault &fault = tracked[i];
    fault.group = int(groups.size()) - 1;
    for (int k = 0; k < lanes; k++) {
      fault.lane[k] = used + k;
      fault.need |= 1ull << (used + k);
      group.owner[used + k] = i;
    }
    used += lanes;
    group.live |= fault.need;
    group.sites.push_back({f.node, fault.need, f.value ? fault.need : 0});
    for (int elem : model.clock_path_elems[f.node]) group.held.push_back({elem, fault.need});
    members.back().push_back(i);
  }

  // Sites and held flops merged by node and elem
  for (ChainGroup &group : groups) {
    std::sort(group.sites.begin(), group.sites.end(), [](const Site &a, const Site &b) { return a.node < b.node; });
    size_t kept = 0;
    for (const Site &site : group.sites) {
      if (kept && group.sites[kept - 1].node == site.node) {
        group.sites[kept - 1].mask |= site.mask;
        group.sites[kept - 1].ones |= site.ones;
      } else {
        group.sites[kept++] = site;
      }
    }
    group.sites.resize(kept);
    std::sort(group.held.begin(), group.held.end(), [](const Held &a, const Held &b) { return a.elem < b.elem; });
    kept = 0;
    for (const Held &entry : group.held) {
      if (kept && group.held[kept - 1].elem == entry.elem) group.held[kept - 1].lanes |= entry.lanes;
      else group.held[kept++] = entry;
    }
    group.held.resize(kept);
    group.allowed = observable.data();
  }

  // Groups of faults on constants take the nodes that their faults open
  {
    std::atomic<size_t> next{0};
    workers.run([&](int t) {
      std::vector<int> opened;
      for (size_t g; (g = next.fetch_add(1)) < groups.size();) {
        if (!tracked[members[g][0]].opens) continue;
        ChainGroup &group = groups[g];
        group.own_allowed = observable;
        for (int i : members[g]) {
          opened_nodes(faults[i], *scratches[t], opened);
          for (int node : opened) set_bit(group.own_allowed, node);
        }
        group.allowed = group.own_allowed.data();
      }
    });
  }
  std::vector<int> active(groups.size());
  for (size_t g = 0; g < groups.size(); g++) active[g] = int(g);

  // FRAMES
  std::vector<Word> pis(model.pi_nodes.size(), word_x());
  for (int pi : model.clock_pi) pis[pi] = word_zero();
  std::vector<Word> state(elems, word_x()), after(elems), frame(count);
  response.values.assign(response.observations.size(), word_x());
  bool dirty = true;

  // A detected fault leaves its group: its lanes lose their sites and held
  // flops and take the good state
  auto record = [&](ChainGroup &group, uint64_t detected, uint64_t taint, int observation) {
    for (uint64_t lanes = detected & group.live; lanes; lanes &= lanes - 1) {
      int lane = __builtin_ctzll(lanes);
      ChainFault &fault = tracked[group.owner[lane]];
      uint64_t bit = 1ull << lane;
      if (fault.lanes & bit) continue;
      fault.lanes |= bit;
      fault.carried |= taint & bit;
      fault.first[lane == fault.lane[0] ? 0 : 1] = observation;
    }
  };
  auto drop_detected = [&](ChainGroup &group) {
    uint64_t done = 0;
    for (uint64_t lanes = group.live; lanes; lanes &= lanes - 1) {
      const ChainFault &fault = tracked[group.owner[__builtin_ctzll(lanes)]];
      if (fault.lanes == fault.need) done |= fault.need;
    }
    if (!done) return;
    group.live &= ~done;
    size_t kept = 0;
    for (Site site : group.sites) {
      site.mask &= ~done;
      site.ones &= ~done;
      if (site.mask) group.sites[kept++] = site;
    }
    group.sites.resize(kept);
    kept = 0;
    for (Held entry : group.held) {
      entry.lanes &= ~done;
      if (entry.lanes) group.held[kept++] = entry;
    }
    group.held.resize(kept);
    kept = 0;
    for (StateDiff diff : group.diffs) {
      Word good = state[diff.elem];
      diff.value = {(diff.value.one & ~done) | (good.one & done), (diff.value.zero & ~done) | (good.zero & done)};
      diff.taint &= ~done;
      if (differ(diff.value, good)) group.diffs[kept++] = diff;
    }
    group.diffs.resize(kept);
  };

  for (int s = 0; s < int(procedure.steps.size()); s++) {
    const Step &step = procedure.steps[s];
    switch (step.kind) {
      case StepKind::INIT:
        std::fill(state.begin(), state.end(), word_x());
        for (int g : active) {
          ChainGroup &group = groups[g];
          group.diffs.clear();
          for (const Held &entry : group.held) {
            uint64_t ones = 0;
            for (uint64_t lanes = entry.lanes; lanes; lanes &= lanes - 1) {
              int lane = __builtin_ctzll(lanes);
              if (tracked[group.owner[lane]].lane[1] == lane) ones |= 1ull << lane;
            }
            group.diffs.push_back({entry.elem, {ones, entry.lanes & ~ones}, 0});
          }
        }
        dirty = true;
        break;
      case StepKind::PI:
        pis[step.pi] = step.value == V0 ? word_zero() : step.value == V1 ? word_one() : word_x();
        dirty = true;
        break;
      case StepKind::EVENT:
      case StepKind::STROBE: {
        if (dirty) evaluate_frame(frame.data(), pis, state);
        dirty = false;
        bool event = step.kind == StepKind::EVENT;
        const uint8_t *listed = event ? step_listed[s].data() : nullptr;
        if (event) next_states(listed, frame.data(), state, after);
        int start = observation_start[s];

        std::atomic<size_t> next{0};
        workers.run([&](int t) {
          Scratch &scratch = *scratches[t];
          for (size_t k; (k = next.fetch_add(1)) < active.size();) {
            ChainGroup &group = groups[active[k]];
            bool quiet = group.diffs.empty() && group.held.empty();
            for (size_t i = 0; i < group.sites.size() && quiet; i++)
              quiet = !differ(force(frame[group.sites[i].node], group.sites[i]), frame[group.sites[i].node]);
            if (quiet) continue;
            // A word switches to node-by-node evaluation while more than
            // an eighth of the nodes differ
            int differing;
            if (group.dense) {
              differing = propagator.run_dense(frame.data(), group.sites, group.diffs, scratch);
            } else {
              propagator.run(frame.data(), group.sites, group.diffs, group.allowed, scratch);
              differing = int(scratch.touched.size());
            }
            group.dense = differing > count / 8;
            if (event) {
              propagator.update(listed, frame.data(), after.data(), group.held, scratch, scratch.next_diffs);
              group.diffs.assign(scratch.next_diffs.begin(), scratch.next_diffs.end());
              continue;
            }
            for (size_t i = 0; i < strobe_pos.size(); i++) {
              int node = model.po_nodes[strobe_pos[i]];
              if (!scratch.faulty(node)) continue;
              const Slot &slot = scratch.slot[node];
              record(group, detects(frame[node], slot.value), slot.taint, start + int(i));
            }
            drop_detected(group);
          }
        });

        if (event) {
          state.swap(after);
          for (const ClockEdge &edge : step.edges)
            pis[model.clock_pi[edge.clock]] = edge.fall ? word_zero() : word_one();
          dirty = true;
        } else {
          for (size_t i = 0; i < strobe_pos.size(); i++)
            response.values[start + i] = frame[model.po_nodes[strobe_pos[i]]];
        }
        break;
      }
      case StepKind::UNLOAD: {
        int start = observation_start[s];
        std::vector<std::pair<int, int>> order;
        for (int g : active) {
          ChainGroup &group = groups[g];
          sorted_scan_diffs(group.diffs, scan_position, order);
          for (auto [position, i] : order)
            record(group, detects(state[group.diffs[i].elem], group.diffs[i].value), group.diffs[i].taint,
                   start + position);
          drop_detected(group);
        }
        for (size_t k = 0; k < model.scan_elems.size(); k++) response.values[start + k] = state[model.scan_elems[k]];
        break;
      }
    }

    size_t kept = 0;
    for (int g : active) {
      if (groups[g].live) {
        active[kept++] = g;
      } else {
        std::vector<StateDiff>().swap(groups[g].diffs);
        std::vector<uint64_t>().swap(groups[g].own_allowed);
      }
    }
    active.resize(kept);
  }
  for (auto &scratch : scratches) give_scratch(std::move(scratch));

  std::vector<Detection> result(faults.size());
  for (size_t i = 0; i < faults.size(); i++) {
    const ChainFault &fault = tracked[i];
    if (fault.group < 0 || fault.lanes != fault.need) continue;
    int slot = fault.lane[1] >= 0 && fault.first[1] > fault.first[0] ? 1 : 0;
    result[i].lanes = 1;
    result[i].lane = 0;
    result[i].observation = fault.first[slot];
    result[i].carried = (fault.carried >> fault.lane[slot]) & 1;
  }
  return result;
}

std::vector<Detection> Simulator::chain_test(const std::vector<int> &faults, int threads) {
  return impl_->chain_test(faults, threads);
}

}  // namespace atpg
