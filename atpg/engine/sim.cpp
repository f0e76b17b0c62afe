#include "sim_impl.hpp"

#include <algorithm>
#include <stdexcept>

namespace atpg {

namespace {

// Good frames are kept for fault simulation only up to this size, so that the
// chain test (about 2,400 frames) never stores them
constexpr double STORE_LIMIT_BYTES = 1.0e9;

}  // namespace

// CIRCUIT
Circuit::Circuit(const Model &model) {
  count = int(model.nodes.size());
  levels = model.max_level + 1;
  op.resize(count);
  level.resize(count);
  fanin_start.assign(count + 1, 0);
  fanout_start.assign(count + 1, 0);
  for (int node = 0; node < count; node++) {
    op[node] = uint8_t(model.nodes[node].op);
    level[node] = model.nodes[node].level;
    fanin_start[node + 1] = fanin_start[node] + int(model.nodes[node].fanin.size());
    fanout_start[node + 1] = fanout_start[node] + int(model.fanout[node].size());
  }
  fanin.reserve(fanin_start[count]);
  fanout.reserve(fanout_start[count]);
  for (int node = 0; node < count; node++) {
    fanin.insert(fanin.end(), model.nodes[node].fanin.begin(), model.nodes[node].fanin.end());
    fanout.insert(fanout.end(), model.fanout[node].begin(), model.fanout[node].end());
  }
  for (int out : fanout) fanout_level.push_back({out, level[out]});

  // Readers of next, enable, clear and preset
  std::vector<std::vector<int32_t>> readers(count);
  for (int elem = 0; elem < int(model.elems.size()); elem++) {
    const Elem &e = model.elems[elem];
    for (int node : {e.next, e.enable, e.clear, e.preset})
      if (node >= 0 && (readers[node].empty() || readers[node].back() != elem)) readers[node].push_back(elem);
  }
  reader_start.assign(count + 1, 0);
  for (int node = 0; node < count; node++) {
    reader_start[node + 1] = reader_start[node] + int(readers[node].size());
    reader.insert(reader.end(), readers[node].begin(), readers[node].end());
  }

  source.assign(count, -1);
  for (int node = 0; node < count; node++) {
    if (op[node] == uint8_t(Op::PI)) source[node] = model.node_pi[node];
    if (op[node] == uint8_t(Op::ST)) source[node] = model.node_elem[node];
  }
}

// SCRATCH
Scratch::Scratch(const Circuit &circuit, int elems)
    : slot(circuit.count, Slot{}),
      elem_mark(elems, 0),
      held_mark(elems, 0),
      elem_taint(elems, 0),
      held_lanes(elems, 0),
      bucket(circuit.levels) {}

void Scratch::next_frame() {
  if (current == UINT32_MAX) {
    std::fill(slot.begin(), slot.end(), Slot{});
    for (auto *marks : {&elem_mark, &held_mark}) std::fill(marks->begin(), marks->end(), 0);
    current = 0;
  }
  current++;
  candidates.clear();
  touched.clear();
}

// PROPAGATION
void Propagator::run(const Word *good, const std::vector<Site> &sites, const std::vector<StateDiff> &diffs,
                     const uint64_t *allowed, Scratch &scratch) const {
  const Circuit &c = circuit_;
  scratch.next_frame();
  const uint32_t current = scratch.current;
  int low = INT_MAX, high = -1;

  Slot *slots = scratch.slot.data();
  auto set = [&](int node, Word value, uint64_t taint) {
    Slot &slot = slots[node];
    if (slot.mark != current) scratch.touched.push_back(node);
    slot.value = value;
    slot.taint = taint;
    slot.mark = current;
    for (int k = c.fanout_start[node]; k < c.fanout_start[node + 1]; k++) {
      auto [out, level] = c.fanout_level[k];
      if (slots[out].queued == current) continue;
      if (allowed && !((allowed[out >> 6] >> (out & 63)) & 1)) continue;
      slots[out].queued = current;
      scratch.bucket[level].push_back(out);
      low = std::min(low, level);
      high = std::max(high, level);
    }
    for (int k = c.reader_start[node]; k < c.reader_start[node + 1]; k++) {
      int elem = c.reader[k];
      if (scratch.elem_mark[elem] == current) continue;
      scratch.elem_mark[elem] = current;
      scratch.candidates.push_back(elem);
    }
  };

  // Sources
  for (const StateDiff &diff : diffs) {
    int node = model_.elems[diff.elem].state;
    if (scratch.elem_mark[diff.elem] != current) {
      scratch.elem_mark[diff.elem] = current;
      scratch.candidates.push_back(diff.elem);
    }
    scratch.elem_taint[diff.elem] = diff.taint;
    set(node, diff.value, differ(diff.value, good[node]));
  }
  for (size_t i = 0; i < sites.size(); i++) {
    const Site &site = sites[i];
    Slot &slot = slots[site.node];
    slot.site_mark = current;
    slot.site_index = int(i);
    bool faulty = slot.mark == current;
    Word value = force(faulty ? slot.value : good[site.node], site);
    uint64_t lanes = differ(value, good[site.node]);
    if (lanes) set(site.node, value, (faulty ? slot.taint & ~site.mask : 0) & lanes);
  }

  // Levels in order
  for (int level = low; level <= high; level++) {
    std::vector<int32_t> &nodes = scratch.bucket[level];
    for (size_t i = 0; i < nodes.size(); i++) {
      int node = nodes[i];
      uint64_t carried = 0;
      Word value = c.evaluate(node, [&](int in) {
        const Slot &slot = slots[in];
        if (slot.mark == current) {
          carried |= slot.taint;
          return slot.value;
        }
        return good[in];
      });
      if (slots[node].site_mark == current) {
        const Site &site = sites[slots[node].site_index];
        value = force(value, site);
        carried &= ~site.mask;
      }
      uint64_t lanes = differ(value, good[node]);
      if (lanes) set(node, value, lanes & carried);
    }
    nodes.clear();
  }
}

int Propagator::run_dense(const Word *good, const std::vector<Site> &sites, const std::vector<StateDiff> &diffs,
                          Scratch &scratch) const {
  const Circuit &c = circuit_;
  scratch.next_frame();
  const uint32_t current = scratch.current;
  Slot *slots = scratch.slot.data();
  for (const StateDiff &diff : diffs) {
    int node = model_.elems[diff.elem].state;
    slots[node].value = diff.value;
    slots[node].mark = current;
    scratch.elem_taint[diff.elem] = diff.taint;
  }
  for (size_t i = 0; i < sites.size(); i++) {
    slots[sites[i].node].site_mark = current;
    slots[sites[i].node].site_index = int(i);
  }

  int differing = 0;
  for (int node = 0; node < c.count; node++) {
    Op kind = Op(c.op[node]);
    Word value;
    uint64_t carried = 0;
    Slot &slot = slots[node];
    if (kind == Op::ST) {
      value = slot.mark == current ? slot.value : good[node];
      carried = ALL_LANES;
    } else if (kind == Op::PI) {
      value = good[node];
    } else {
      value = c.evaluate(node, [&](int in) {
        carried |= slots[in].taint;
        return slots[in].value;
      });
    }
    if (slot.site_mark == current) {
      const Site &site = sites[slot.site_index];
      value = force(value, site);
      carried &= ~site.mask;
    }
    uint64_t lanes = differ(value, good[node]);
    differing += lanes != 0;
    slot.value = value;
    slot.taint = lanes & carried;
    slot.mark = current;
  }
  for (int elem = 0; elem < int(model_.elems.size()); elem++) {
    scratch.elem_mark[elem] = current;
    scratch.candidates.push_back(elem);
  }
  return differing;
}

void Propagator::update(const uint8_t *listed, const Word *good, const Word *good_after, const std::vector<Held> &held,
                        Scratch &scratch, std::vector<StateDiff> &out) const {
  out.clear();
  const uint32_t current = scratch.current;
  for (const Held &entry : held) {
    const Elem &e = model_.elems[entry.elem];
    scratch.held_mark[entry.elem] = current;
    scratch.held_lanes[entry.elem] = entry.lanes;
    if (!listed[e.clock * 2 + e.fall] || scratch.elem_mark[entry.elem] == current) continue;
    scratch.elem_mark[entry.elem] = current;
    scratch.candidates.push_back(entry.elem);
  }

  for (int elem : scratch.candidates) {
    const Elem &e = model_.elems[elem];
    Word state = read(good, scratch, e.state);
    uint64_t state_taint = scratch.faulty(e.state) ? scratch.elem_taint[elem] : 0;
    Word value;
    uint64_t carried;
    if (e.kind == ElemKind::FF) {
      if (listed[e.clock * 2 + e.fall]) {
        Word enable = e.enable >= 0 ? read(good, scratch, e.enable) : word_one();
        value = clocked_state(enable, read(good, scratch, e.next), state);
        carried = taint(scratch, e.next) | taint(scratch, e.enable) | (state_taint & ~enable.one);
        if (scratch.held_mark[elem] == current) {
          uint64_t lanes = scratch.held_lanes[elem];
          value = {(value.one & ~lanes) | (state.one & lanes), (value.zero & ~lanes) | (state.zero & lanes)};
          carried = (carried & ~lanes) | (state_taint & lanes);
        }
      } else {
        value = state;
        carried = state_taint;
      }
    } else {
      value = read(good, scratch, e.next);
      carried = taint(scratch, e.next);
    }
    if (e.clear >= 0) {
      value = apply_clear(value, read(good, scratch, e.clear));
      carried |= taint(scratch, e.clear);
    }
    if (e.preset >= 0) {
      value = apply_preset(value, read(good, scratch, e.preset));
      carried |= taint(scratch, e.preset);
    }
    uint64_t lanes = differ(value, good_after[elem]);
    if (lanes) out.push_back({elem, value, carried & lanes});
  }
}

// WORKER POOL
WorkerPool::WorkerPool(int threads) {
  for (int t = 1; t < threads; t++) threads_.emplace_back(&WorkerPool::loop, this, t);
}

WorkerPool::~WorkerPool() {
  {
    std::lock_guard<std::mutex> lock(mutex_);
    stop_ = true;
  }
  start_.notify_all();
  for (auto &thread : threads_) thread.join();
}

void WorkerPool::run(const std::function<void(int)> &work) {
  {
    std::lock_guard<std::mutex> lock(mutex_);
    work_ = &work;
    running_ = int(threads_.size());
    generation_++;
  }
  start_.notify_all();
  work(0);
  std::unique_lock<std::mutex> lock(mutex_);
  done_.wait(lock, [&] { return running_ == 0; });
  work_ = nullptr;
}

void WorkerPool::loop(int thread) {
  uint64_t seen = 0;
  while (true) {
    const std::function<void(int)> *work;
    {
      std::unique_lock<std::mutex> lock(mutex_);
      start_.wait(lock, [&] { return stop_ || generation_ != seen; });
      if (stop_) return;
      seen = generation_;
      work = work_;
    }
    (*work)(thread);
    std::lock_guard<std::mutex> lock(mutex_);
    if (--running_ == 0) done_.notify_one();
  }
}

// PROCEDURE LAYOUT
Simulator::Impl::Impl(const Model &model_in, const Procedure &procedure_in)
    : model(model_in),
      procedure(procedure_in),
      circuit(model_in),
      propagator(model_in, circuit),
      elems(int(model_in.elems.size())) {
  if (procedure.name == "chaintest") {
    for (const Chain &chain : model.chains) strobe_pos.push_back(chain.scan_out);
    std::sort(strobe_pos.begin(), strobe_pos.end());
    strobe_pos.erase(std::unique(strobe_pos.begin(), strobe_pos.end()), strobe_pos.end());
  } else {
    for (int po = 0; po < int(model.po_nodes.size()); po++) strobe_pos.push_back(po);
  }

  pattern_index.assign(model.pi_nodes.size(), -1);
  for (int i = 0; i < int(model.pattern_pis.size()); i++) pattern_index[model.pattern_pis[i]] = i;
  scan_position.assign(elems, -1);
  for (int i = 0; i < int(model.scan_elems.size()); i++) scan_position[model.scan_elems[i]] = i;

  int steps = int(procedure.steps.size());
  step_frame.assign(steps, -1);
  step_version.assign(steps, 0);
  observation_start.assign(steps, -1);
  step_listed.resize(steps);
  bool dirty = true;
  int version = 0;
  version_count = 1;
  for (int s = 0; s < steps; s++) {
    const Step &step = procedure.steps[s];
    switch (step.kind) {
      case StepKind::INIT:
        if (step.value == VP) has_pattern_values = true;
        version = version_count++;
        dirty = true;
        break;
      case StepKind::PI:
        if (step.value == VP) {
          has_pattern_values = true;
          if (pattern_index[step.pi] < 0)
            throw std::runtime_error("procedure " + procedure.name + " sets " + model.pi_names[step.pi] +
                                     " from the pattern, but capture does not");
        }
        dirty = true;
        break;
      case StepKind::EVENT:
      case StepKind::STROBE:
        if (dirty) frame_count++;
        dirty = false;
        step_frame[s] = frame_count - 1;
        if (step.kind == StepKind::EVENT) {
          step_listed[s].assign(model.clocks.size() * 2, 0);
          for (const ClockEdge &edge : step.edges) step_listed[s][edge.clock * 2 + edge.fall] = 1;
          version = version_count++;
          dirty = true;
        } else {
          observation_start[s] = int(response.observations.size());
          for (int po : strobe_pos) response.observations.push_back({s, po, -1});
        }
        break;
      case StepKind::UNLOAD:
        observation_start[s] = int(response.observations.size());
        for (int elem : model.scan_elems) response.observations.push_back({s, -1, elem});
        break;
    }
    step_version[s] = version;
  }
  response.values.assign(response.observations.size(), word_x());
}

std::unique_ptr<Scratch> Simulator::Impl::take_scratch() {
  {
    std::lock_guard<std::mutex> lock(pool_mutex);
    if (!pool.empty()) {
      std::unique_ptr<Scratch> scratch = std::move(pool.back());
      pool.pop_back();
      return scratch;
    }
  }
  return std::make_unique<Scratch>(circuit, elems);
}

void Simulator::Impl::give_scratch(std::unique_ptr<Scratch> scratch) {
  std::lock_guard<std::mutex> lock(pool_mutex);
  pool.push_back(std::move(scratch));
}

// GOOD MACHINE
void Simulator::Impl::evaluate_frame(Word *values, const std::vector<Word> &pis, const std::vector<Word> &state) const {
  const Circuit &c = circuit;
  for (int node = 0; node < c.count; node++) {
    Op kind = Op(c.op[node]);
    if (kind == Op::PI) values[node] = c.source[node] >= 0 ? pis[c.source[node]] : word_x();
    else if (kind == Op::ST) values[node] = c.source[node] >= 0 ? state[c.source[node]] : word_x();
    else values[node] = c.evaluate(node, [values](int in) { return values[in]; });
  }
}

void Simulator::Impl::next_states(const uint8_t *listed, const Word *values, const std::vector<Word> &state,
                                  std::vector<Word> &after) const {
  for (int elem = 0; elem < elems; elem++) {
    const Elem &e = model.elems[elem];
    Word value;
    if (e.kind == ElemKind::FF) {
      if (listed[e.clock * 2 + e.fall]) {
        Word enable = e.enable >= 0 ? values[e.enable] : word_one();
        value = clocked_state(enable, values[e.next], state[elem]);
      } else {
        value = state[elem];
      }
    } else {
      value = values[e.next];
    }
    if (e.clear >= 0) value = apply_clear(value, values[e.clear]);
    if (e.preset >= 0) value = apply_preset(value, values[e.preset]);
    after[elem] = value;
  }
}

Simulator::Simulator(const Model &model, const Procedure &procedure)
    : impl_(std::make_unique<Impl>(model, procedure)) {}
Simulator::~Simulator() = default;
Simulator::Simulator(Simulator &&) noexcept = default;
Simulator &Simulator::operator=(Simulator &&) noexcept = default;

void Simulator::good_simulate(const PatternBlock &block) {
  Impl &im = *impl_;
  const Model &model = im.model;
  if (im.has_pattern_values && int(block.bits.size()) < model.pattern_width())
    throw std::runtime_error("pattern block is narrower than the pattern");
  if (block.count < 0 || block.count > 64) throw std::runtime_error("pattern block count out of range");
  im.lane_mask = block.count >= 64 ? ALL_LANES : (1ull << block.count) - 1;
  size_t nodes = size_t(im.circuit.count);
  im.stored = double(im.frame_count) * double(nodes) * sizeof(Word) <= STORE_LIMIT_BYTES;
  im.frames.resize(im.stored ? size_t(im.frame_count) * nodes : nodes);
  im.versions.resize(im.stored ? size_t(im.version_count) * im.elems : 0);

  std::vector<Word> pis(model.pi_nodes.size(), word_x());
  for (int pi : model.clock_pi) pis[pi] = word_zero();
  std::vector<Word> state(im.elems, word_x()), after(im.elems);
  size_t pattern_pis = model.pattern_pis.size();
  auto keep_version = [&](int s) {
    if (im.stored) std::copy(state.begin(), state.end(), im.versions.begin() + size_t(im.step_version[s]) * im.elems);
  };
  if (im.stored) std::fill(im.versions.begin(), im.versions.begin() + im.elems, word_x());

  int last_frame = -1;
  for (int s = 0; s < int(im.procedure.steps.size()); s++) {
    const Step &step = im.procedure.steps[s];
    switch (step.kind) {
      case StepKind::INIT:
        std::fill(state.begin(), state.end(), word_x());
        if (step.value == VP)
          for (size_t k = 0; k < model.scan_elems.size(); k++)
            state[model.scan_elems[k]] = word_bits(block.bits[pattern_pis + k]);
        keep_version(s);
        break;
      case StepKind::PI:
        pis[step.pi] = step.value == V0   ? word_zero()
                       : step.value == V1 ? word_one()
                       : step.value == VP ? word_bits(block.bits[im.pattern_index[step.pi]])
                                          : word_x();
        break;
      case StepKind::EVENT:
      case StepKind::STROBE: {
        int frame = im.step_frame[s];
        Word *values = im.frames.data() + (im.stored ? size_t(frame) * nodes : 0);
        if (frame != last_frame) im.evaluate_frame(values, pis, state);
        last_frame = frame;
        if (step.kind == StepKind::STROBE) {
          int start = im.observation_start[s];
          for (size_t i = 0; i < im.strobe_pos.size(); i++)
            im.response.values[start + i] = values[model.po_nodes[im.strobe_pos[i]]];
        } else {
          im.next_states(im.step_listed[s].data(), values, state, after);
          state.swap(after);
          for (const ClockEdge &edge : step.edges)
            pis[model.clock_pi[edge.clock]] = edge.fall ? word_zero() : word_one();
          keep_version(s);
        }
        break;
      }
      case StepKind::UNLOAD: {
        int start = im.observation_start[s];
        for (size_t k = 0; k < model.scan_elems.size(); k++) im.response.values[start + k] = state[model.scan_elems[k]];
        break;
      }
    }
  }
}

const Response &Simulator::response() const { return impl_->response; }

Word Simulator::good_value(int step, int node) const {
  const Impl &im = *impl_;
  if (!im.stored) throw std::runtime_error("good frames of " + im.procedure.name + " are not kept");
  if (step < 0 || step >= int(im.step_frame.size()) || im.step_frame[step] < 0)
    throw std::runtime_error("step evaluates no frame");
  return im.frames[size_t(im.step_frame[step]) * im.circuit.count + node];
}

Word Simulator::good_state(int step, int elem) const {
  const Impl &im = *impl_;
  if (!im.stored) throw std::runtime_error("good states of " + im.procedure.name + " are not kept");
  if (step < 0 || step >= int(im.step_version.size())) throw std::runtime_error("no such step");
  return im.versions[size_t(im.step_version[step]) * im.elems + elem];
}

// TIED NODES
std::vector<int8_t> tied_values(const Model &model) {
  Circuit circuit(model);
  std::vector<Word> values(circuit.count);
  std::vector<int8_t> tied(circuit.count, -1);
  for (int node = 0; node < circuit.count; node++) {
    Op kind = Op(circuit.op[node]);
    if (kind == Op::PI || kind == Op::ST) values[node] = word_x();
    else values[node] = circuit.evaluate(node, [&](int in) { return values[in]; });
    if (values[node].one & 1) tied[node] = 1;
    if (values[node].zero & 1) tied[node] = 0;
  }
  return tied;
}

}  // namespace atpg
