#include "sat.hpp"

#include <cadical.hpp>

#include <algorithm>
#include <climits>
#include <functional>
#include <map>
#include <memory>
#include <mutex>
#include <queue>
#include <stdexcept>
#include <unordered_map>

namespace atpg {

namespace {

// STATIC VALUES
// The value that a node has in every assignment of the free inputs: 0, 1 or
// X, or SV when it varies
constexpr uint8_t S0 = 0, S1 = 1, SX = 2, SV = 3;

uint8_t static_not(uint8_t value) { return value == S0 ? S1 : value == S1 ? S0 : value; }

template <typename Fanin>
uint8_t static_gate(Op op, int count, Fanin fanin) {
  switch (op) {
    case Op::C0: return S0;
    case Op::C1: return S1;
    case Op::BUF: return fanin(0);
    case Op::NOT: return static_not(fanin(0));
    case Op::AND:
    case Op::NAND:
    case Op::OR:
    case Op::NOR: {
      bool is_and = op == Op::AND || op == Op::NAND;
      uint8_t controlling = is_and ? S0 : S1;
      bool varies = false, unknown = false;
      for (int i = 0; i < count; i++) {
        uint8_t value = fanin(i);
        if (value == controlling) return op == Op::AND || op == Op::OR ? controlling : static_not(controlling);
        varies |= value == SV;
        unknown |= value == SX;
      }
      uint8_t result = varies ? SV : unknown ? SX : static_not(controlling);
      return op == Op::NAND || op == Op::NOR ? static_not(result) : result;
    }
    case Op::XOR:
    case Op::XNOR: {
      uint8_t result = op == Op::XOR ? S0 : S1;
      bool varies = false;
      for (int i = 0; i < count; i++) {
        uint8_t value = fanin(i);
        if (value == SX) return SX;
        if (value == SV) varies = true;
        else if (value == S1) result = static_not(result);
      }
      return varies ? SV : result;
    }
    default: return SV;
  }
}

// Three-valued update of one storage element at an event of the test model
// (values S0, S1, SX; `enable`, `clear`, `preset` are -1 when absent), as the
// simulator does it: clear, then preset
uint8_t update_value(bool latch, bool clocked, int enable, uint8_t next, uint8_t state, int clear, int preset) {
  uint8_t value = state;
  if (latch) {
    value = next;
  } else if (clocked) {
    if (enable < 0 || enable == S1) value = next;
    else if (enable == S0) value = state;
    else value = next == state && next != SX ? state : SX;
  }
  if (clear == S1) value = S0;
  else if (clear == SX && value != S0) value = SX;
  if (preset == S1) value = S1;
  else if (preset == SX && value != S1) value = SX;
  return value;
}

// Static update: enumerates the varying inputs over 0, 1 and X
uint8_t static_update(bool latch, bool clocked, int enable, uint8_t next, uint8_t state, int clear, int preset) {
  int inputs[5] = {enable, next, state, clear, preset};
  int varying[5], count = 0;
  for (int i = 0; i < 5; i++)
    if (inputs[i] == SV) varying[count++] = i;
  int combinations = 1;
  for (int i = 0; i < count; i++) combinations *= 3;
  int result = -1;
  for (int combination = 0; combination < combinations; combination++) {
    int code = combination;
    for (int i = 0; i < count; i++) {
      inputs[varying[i]] = code % 3;
      code /= 3;
    }
    uint8_t value = update_value(latch, clocked, inputs[0], uint8_t(inputs[1]), uint8_t(inputs[2]), inputs[3], inputs[4]);
    if (result < 0) result = value;
    else if (result != value) return SV;
  }
  return uint8_t(result);
}

// DUAL RAIL
// A value is a pair of literals (is 1, is 0); X has both false. Literal 1 is
// the constant true.
constexpr int TRUE = 1;

struct Rails {
  int one = -TRUE;
  int zero = -TRUE;
  bool binary() const { return zero == -one; }
  bool operator==(const Rails &other) const { return one == other.one && zero == other.zero; }
  bool operator!=(const Rails &other) const { return !(*this == other); }
};

Rails static_rails(uint8_t value) {
  if (value == S0) return {-TRUE, TRUE};
  if (value == S1) return {TRUE, -TRUE};
  return {-TRUE, -TRUE};
}

enum : uint8_t { HAS_GOOD = 1, IN_DIFF = 2, QUEUED = 4 };

struct Entry {
  Rails good;
  Rails faulty;
  int path = 0;
  uint8_t flags = 0;
};

// An element's state after the events that follow a clock setting, as the
// single-frame models observe it
struct ElemObservation {
  int elem;
  int frame;
  Rails good;
  Rails faulty;
};

enum class DefKind : uint8_t { CONSTANT, INPUT, FREE, AND, XOR };

struct Def {
  DefKind kind;
  int first = 0;  // INPUT: cube index; AND, XOR: offset into the literal pool
  int count = 0;
};

class ConflictCounter : public CaDiCaL::Learner {
 public:
  int64_t learned = 0;
  bool learning(int) override {
    learned++;
    return false;
  }
  void learn(int) override {}
};

// The procedure models (test, held) have a frame for each evaluation of the
// capture procedure and an epoch for each event. The single-frame models
// (relaxed, held-frame) have a frame for each clock setting and one epoch,
// so their states are shared by all settings.
struct Context {
  bool single = false;
  bool free_macros = false;                      // XS two-valued: fresh in each frame, or shared if single
  bool macros_observed = false;
  int frames = 1;
  int epochs = 1;
  std::vector<int> frame_epoch;                  // per frame
  std::vector<int> frame_event;                  // per frame: event evaluated on it, or -1
  std::vector<std::vector<int8_t>> pi_values;    // per frame: V0, V1, VX, VP
  std::vector<uint8_t> strobed;                  // per frame: a strobe reads the primary outputs
  std::vector<std::vector<uint64_t>> following;  // per setting: edges of each event that follows it
  std::vector<std::vector<uint8_t>> reach;       // [frame][node] reaches what the frame is read for
  std::vector<std::vector<uint8_t>> value;       // [frame][node] static value
  std::vector<std::vector<uint8_t>> rep;         // [frame][node] earliest frame with the same value
  std::vector<std::vector<uint8_t>> state_value; // [epoch][elem]
  std::vector<std::vector<uint8_t>> state_rep;   // [epoch][elem]
};

struct Event {
  int frame;
  uint64_t edges;  // bit 2 * clock + fall
};

bool listed(uint64_t edges, const Elem &elem) {
  return elem.kind == ElemKind::FF && ((edges >> (2 * elem.clock + (elem.fall ? 1 : 0))) & 1);
}

struct SizeLimit {};

// CHAIN TEST RUN
// The good machine of the chain test, simulated once for every instance on
// a model. Each node and state has a three-valued value, which decides the
// strobes that the tester compares, and a code over the unknowns: a
// constant, a literal of one unknown (2 * source + 1 if negated), or some
// other function of them. Sources are the initial states (source = elem)
// and, in each frame, the macro outputs and unknown inputs. A state of the
// last kind carries the epoch of its last change, so that the epochs that
// keep it share its variables.
constexpr int32_t CODE_OTHER = -1, CODE_ZERO = -2, CODE_ONE = -3;

int32_t code_changed(int epoch) { return -4 - epoch; }
int code_epoch(int32_t code) { return -4 - code; }
int32_t code_not(int32_t code) {
  return code == CODE_ZERO ? CODE_ONE : code == CODE_ONE ? CODE_ZERO : code >= 0 ? (code ^ 1) : CODE_OTHER;
}

// Exact on constants and on a literal with constants or with itself, so at
// least as precise as the three-valued primitives
template <typename Fanin>
int32_t code_gate(Op op, int count, Fanin fanin) {
  constexpr int32_t NONE = INT32_MIN;
  switch (op) {
    case Op::C0: return CODE_ZERO;
    case Op::C1: return CODE_ONE;
    case Op::BUF: return fanin(0);
    case Op::NOT: return code_not(fanin(0));
    case Op::AND:
    case Op::NAND:
    case Op::OR:
    case Op::NOR: {
      bool is_and = op == Op::AND || op == Op::NAND;
      int32_t controlling = is_and ? CODE_ZERO : CODE_ONE;
      int32_t result = is_and ? CODE_ONE : CODE_ZERO;
      int32_t literal = NONE;
      bool other = false;
      for (int i = 0; i < count && result != controlling; i++) {
        int32_t code = fanin(i);
        if (code == controlling) result = controlling;
        else if (code == code_not(controlling)) continue;
        else if (code < 0) other = true;
        else if (literal == NONE) literal = code;
        else if (literal == (code ^ 1)) result = controlling;
        else if (literal != code) other = true;
      }
      if (result != controlling) result = other ? CODE_OTHER : literal != NONE ? literal : result;
      return op == Op::NAND || op == Op::NOR ? code_not(result) : result;
    }
    case Op::XOR:
    case Op::XNOR: {
      int parity = op == Op::XNOR ? 1 : 0;
      int32_t literal = NONE;
      for (int i = 0; i < count; i++) {
        int32_t code = fanin(i);
        if (code == CODE_ONE) parity ^= 1;
        else if (code == CODE_ZERO) continue;
        else if (code < 0) return CODE_OTHER;
        else if (literal == NONE) literal = code;
        else if ((literal >> 1) == (code >> 1)) {
          parity ^= (literal ^ code) & 1;
          literal = NONE;
        } else {
          return CODE_OTHER;
        }
      }
      if (literal == NONE) return parity ? CODE_ONE : CODE_ZERO;
      return literal ^ parity;
    }
    default: return CODE_OTHER;
  }
}

// The update of update_value on codes; `enable`, `clear` and `preset` are
// CODE_ONE, CODE_ZERO and CODE_ZERO when absent
int32_t code_update(bool latch, bool clocked, int32_t enable, int32_t next, int32_t state, int32_t clear,
                    int32_t preset, int epoch_after) {
  int32_t value = state;
  if (latch) {
    value = next;
  } else if (clocked) {
    if (enable == CODE_ONE) value = next;
    else if (enable != CODE_ZERO) value = next == state && next != CODE_OTHER ? state : CODE_OTHER;
  }
  if (clear == CODE_ONE) value = CODE_ZERO;
  else if (clear != CODE_ZERO && value != CODE_ZERO) value = CODE_OTHER;
  if (preset == CODE_ONE) value = CODE_ONE;
  else if (preset != CODE_ZERO && value != CODE_ONE) value = CODE_OTHER;
  return value == CODE_OTHER ? code_changed(epoch_after) : value;
}

// A strobe of a scan output or an unloaded scan flop whose good value is
// binary in the three-valued run
struct ChainObservation {
  int frame;  // strobe frame, -1 for an unload
  int epoch;
  int node;   // primary output or ST node
  int elem;   // unloaded element, -1 for a strobe
  uint8_t value;
};

struct ChainRun {
  int node_count = 0;
  int elem_count = 0;
  int frames = 0;
  int epochs = 1;
  int free_count = 0;
  int last_frame = -1;                       // last frame that an observation needs
  std::vector<int> frame_epoch;
  std::vector<int> frame_event;              // event evaluated on the frame, or -1
  std::vector<int> frame_kind;               // index into reach
  std::vector<int> frame_table;              // index into tables
  std::vector<uint64_t> event_edges;
  std::vector<int> event_frame;
  std::vector<std::vector<uint64_t>> tables; // 2 bits a node: 0, 1, or 2 for any other code
  std::vector<int32_t> state_code;           // epochs x elems
  std::vector<int> free_index;               // node: index among the sources of a frame, or -1
  std::vector<std::vector<uint64_t>> reach;  // per frame kind: nodes that reach what the frame is read for
  std::vector<uint8_t> shift_value;          // node: S0, S1 or SX in every frame, with states unknown
  std::vector<ChainObservation> strobes;     // in frame order
  std::vector<ChainObservation> unloads;     // in epoch order
  std::vector<int> observed_nodes;

  uint8_t table_value(int frame, int node) const {
    return (tables[frame_table[frame]][node >> 5] >> (2 * (node & 31))) & 3;
  }
  int64_t free_source(int frame, int index) const { return elem_count + int64_t(frame) * free_count + index; }
};

ChainRun build_chain_run(const Model &model) {
  const Procedure &procedure = model.procedure("chaintest");
  ChainRun run;
  int count = int(model.nodes.size()), elems = int(model.elems.size());
  run.node_count = count;
  run.elem_count = elems;
  run.free_index.assign(count, -1);
  for (int node = 0; node < count; node++) {
    Op op = model.nodes[node].op;
    if (op == Op::PI || op == Op::XS || (op == Op::ST && model.node_elem[node] < 0)) run.free_index[node] = run.free_count++;
  }
  std::vector<int> scan_outputs;
  for (const Chain &chain : model.chains) scan_outputs.push_back(model.po_nodes[chain.scan_out]);
  std::sort(scan_outputs.begin(), scan_outputs.end());
  scan_outputs.erase(std::unique(scan_outputs.begin(), scan_outputs.end()), scan_outputs.end());

  std::vector<int8_t> pis(model.pi_names.size(), VX);
  for (int pi : model.clock_pi) pis[pi] = V0;
  std::vector<uint8_t> pi_seen(pis.size(), 0);  // bit 0: 0 in a frame, bit 1: 1, bit 2: X
  std::vector<uint8_t> value(count), state(elems, SX), after(elems);
  std::vector<int32_t> code(count), state_codes(elems), codes_after(elems);
  for (int e = 0; e < elems; e++) state_codes[e] = 2 * e;
  run.state_code = state_codes;
  std::vector<uint8_t> frame_strobed;
  std::unordered_map<uint64_t, std::vector<int>> table_hash;
  std::vector<uint64_t> packed((count + 31) / 32);
  bool dirty = true, started = false;
  int epoch = 0;

  // Frames
  auto evaluate = [&]() {
    int frame = run.frames++;
    if (run.free_source(frame + 1, 0) * 2 >= INT32_MAX) throw std::runtime_error("chaintest has too many frames");
    for (size_t pi = 0; pi < pis.size(); pi++) pi_seen[pi] |= pis[pi] == V0 ? 1 : pis[pi] == V1 ? 2 : 4;
    auto free_literal = [&](int node) { return int32_t(2 * run.free_source(frame, run.free_index[node])); };
    for (int node = 0; node < count; node++) {
      const Node &n = model.nodes[node];
      if (n.op == Op::PI) {
        int pi = model.node_pi[node];
        int8_t v = pi >= 0 ? pis[pi] : int8_t(VX);
        value[node] = v == V0 ? S0 : v == V1 ? S1 : SX;
        code[node] = v == V0 ? CODE_ZERO : v == V1 ? CODE_ONE : free_literal(node);
      } else if (n.op == Op::ST && model.node_elem[node] >= 0) {
        int elem = model.node_elem[node];
        value[node] = state[elem];
        code[node] = state_codes[elem] <= code_changed(0) ? CODE_OTHER : state_codes[elem];
      } else if (n.op == Op::ST || n.op == Op::XS) {
        value[node] = SX;
        code[node] = free_literal(node);
      } else {
        value[node] = static_gate(n.op, int(n.fanin.size()), [&](int i) { return value[n.fanin[i]]; });
        code[node] = code_gate(n.op, int(n.fanin.size()), [&](int i) { return code[n.fanin[i]]; });
      }
    }
    std::fill(packed.begin(), packed.end(), 0);
    for (int node = 0; node < count; node++) {
      uint64_t bits = code[node] == CODE_ZERO ? 0 : code[node] == CODE_ONE ? 1 : 2;
      packed[node >> 5] |= bits << (2 * (node & 31));
    }
    uint64_t hash = 0x9E3779B97F4A7C15ull;
    for (uint64_t word : packed) hash = (hash ^ word) * 0xBF58476D1CE4E5B9ull + (hash >> 29);
    int table = -1;
    for (int other : table_hash[hash])
      if (run.tables[other] == packed) table = other;
    if (table < 0) {
      table = int(run.tables.size());
      run.tables.push_back(packed);
      table_hash[hash].push_back(table);
    }
    run.frame_table.push_back(table);
    run.frame_epoch.push_back(epoch);
    run.frame_event.push_back(-1);
    frame_strobed.push_back(0);
  };

  for (const Step &step : procedure.steps) {
    switch (step.kind) {
      case StepKind::INIT:
        if (started || step.value == VP) throw std::runtime_error("chaintest must begin with init X");
        dirty = true;
        break;
      case StepKind::PI:
        if (step.value == VP) throw std::runtime_error("chaintest takes no pattern values");
        pis[step.pi] = step.value;
        dirty = true;
        break;
      case StepKind::EVENT:
      case StepKind::STROBE: {
        started = true;
        if (dirty) evaluate();
        dirty = false;
        int frame = run.frames - 1;
        if (step.kind == StepKind::STROBE) {
          frame_strobed[frame] = 1;
          for (int node : scan_outputs)
            if (value[node] != SX) run.strobes.push_back({frame, epoch, node, -1, value[node]});
          break;
        }
        uint64_t edges = 0;
        for (const ClockEdge &edge : step.edges) {
          if (edge.clock >= 32) throw std::runtime_error("more than 32 clocks");
          edges |= uint64_t(1) << (2 * edge.clock + (edge.fall ? 1 : 0));
        }
        run.frame_event[frame] = int(run.event_edges.size());
        run.event_edges.push_back(edges);
        run.event_frame.push_back(frame);
        for (int e = 0; e < elems; e++) {
          const Elem &elem = model.elems[e];
          bool latch = elem.kind == ElemKind::LATCH;
          bool is_clocked = listed(edges, elem);
          after[e] = update_value(latch, is_clocked, elem.enable >= 0 ? value[elem.enable] : -1, value[elem.next], state[e],
                                  elem.clear >= 0 ? value[elem.clear] : -1, elem.preset >= 0 ? value[elem.preset] : -1);
          codes_after[e] = code_update(latch, is_clocked, elem.enable >= 0 ? code[elem.enable] : CODE_ONE, code[elem.next],
                                       state_codes[e], elem.clear >= 0 ? code[elem.clear] : CODE_ZERO,
                                       elem.preset >= 0 ? code[elem.preset] : CODE_ZERO, epoch + 1);
        }
        state.swap(after);
        state_codes.swap(codes_after);
        run.state_code.insert(run.state_code.end(), state_codes.begin(), state_codes.end());
        epoch++;
        for (const ClockEdge &edge : step.edges) pis[model.clock_pi[edge.clock]] = edge.fall ? V0 : V1;
        dirty = true;
        break;
      }
      case StepKind::UNLOAD:
        started = true;
        for (int elem : model.scan_elems)
          if (state[elem] != SX) run.unloads.push_back({-1, epoch, model.elems[elem].state, elem, state[elem]});
        break;
    }
  }
  run.epochs = epoch + 1;
  for (const ChainObservation &obs : run.strobes) run.last_frame = std::max(run.last_frame, obs.frame);
  for (const ChainObservation &obs : run.unloads)
    if (obs.epoch > 0) run.last_frame = std::max(run.last_frame, run.event_frame[obs.epoch - 1]);
  for (const auto *list : {&run.strobes, &run.unloads})
    for (const ChainObservation &obs : *list) run.observed_nodes.push_back(obs.node);
  std::sort(run.observed_nodes.begin(), run.observed_nodes.end());
  run.observed_nodes.erase(std::unique(run.observed_nodes.begin(), run.observed_nodes.end()), run.observed_nodes.end());

  // Frame kinds: a strobe of the scan outputs, the event's edges, or both
  std::map<std::pair<int, int64_t>, int> kinds;
  for (int frame = 0; frame < run.frames; frame++) {
    int event = run.frame_event[frame];
    std::pair<int, int64_t> key(frame_strobed[frame], event >= 0 ? int64_t(run.event_edges[event]) : int64_t(-1));
    auto found = kinds.find(key);
    if (found == kinds.end()) {
      found = kinds.emplace(key, int(run.reach.size())).first;
      std::vector<uint8_t> targets(count, 0);
      if (key.first)
        for (int node : scan_outputs) targets[node] = 1;
      if (key.second >= 0)
        for (const Elem &elem : model.elems) {
          if (elem.kind == ElemKind::LATCH || listed(uint64_t(key.second), elem)) {
            targets[elem.next] = 1;
            if (elem.enable >= 0) targets[elem.enable] = 1;
          }
          if (elem.clear >= 0) targets[elem.clear] = 1;
          if (elem.preset >= 0) targets[elem.preset] = 1;
        }
      std::vector<uint64_t> bits((count + 63) / 64, 0);
      for (int node = count - 1; node >= 0; node--) {
        for (int out : model.fanout[node]) targets[node] |= targets[out];
        if (targets[node]) bits[node >> 6] |= uint64_t(1) << (node & 63);
      }
      run.reach.push_back(std::move(bits));
    }
    run.frame_kind.push_back(found->second);
  }

  // Values that hold in every frame: inputs that never change, states and
  // macro outputs unknown
  run.shift_value.assign(count, SX);
  for (int node = 0; node < count; node++) {
    const Node &n = model.nodes[node];
    if (n.op == Op::PI) {
      int pi = model.node_pi[node];
      uint8_t seen = pi >= 0 ? pi_seen[pi] : 4;
      run.shift_value[node] = seen == 1 ? S0 : seen == 2 ? S1 : SX;
    } else if (n.op != Op::ST && n.op != Op::XS) {
      run.shift_value[node] = static_gate(n.op, int(n.fanin.size()), [&](int i) { return run.shift_value[n.fanin[i]]; });
    }
  }
  return run;
}

// Instances on one model share its run
std::shared_ptr<const ChainRun> shared_chain_run(const Model &model) {
  static std::mutex mutex;
  static std::vector<std::pair<const Model *, std::weak_ptr<const ChainRun>>> runs;
  std::lock_guard<std::mutex> lock(mutex);
  for (auto &entry : runs)
    if (entry.first == &model)
      if (std::shared_ptr<const ChainRun> run = entry.second.lock()) return run;
  runs.erase(std::remove_if(runs.begin(), runs.end(), [](const auto &entry) { return entry.second.expired(); }), runs.end());
  auto run = std::make_shared<const ChainRun>(build_chain_run(model));
  runs.push_back({&model, run});
  return run;
}

// Open addressing from a 64-bit key to rails, emptied for each call
class RailsMap {
 public:
  const Rails *find(uint64_t key) const {
    if (keys_.empty()) return nullptr;
    for (size_t slot = mix(key) & mask_;; slot = (slot + 1) & mask_) {
      if (keys_[slot] == 0) return nullptr;
      if (keys_[slot] == key + 1) return &values_[slot];
    }
  }
  void put(uint64_t key, Rails rails) {
    if ((count_ + 1) * 2 > keys_.size()) grow();
    size_t slot = mix(key) & mask_;
    while (keys_[slot] != 0 && keys_[slot] != key + 1) slot = (slot + 1) & mask_;
    if (keys_[slot] == 0) count_++;
    keys_[slot] = key + 1;
    values_[slot] = rails;
  }
  void clear() {
    if (count_ == 0) return;
    // A table left large by one big call is given back
    if (keys_.size() > 4096 && count_ * 16 < keys_.size()) {
      keys_.assign(keys_.size() / 4, 0);
      values_.resize(keys_.size());
      mask_ = keys_.size() - 1;
    } else {
      std::fill(keys_.begin(), keys_.end(), 0);
    }
    count_ = 0;
  }

 private:
  static uint64_t mix(uint64_t key) {
    key ^= key >> 31;
    key *= 0x7FB5D329728EA185ull;
    return key ^ (key >> 27);
  }
  void grow() {
    std::vector<uint64_t> old_keys;
    std::vector<Rails> old_values;
    old_keys.swap(keys_);
    old_values.swap(values_);
    size_t size = std::max<size_t>(1024, old_keys.size() * 2);
    keys_.assign(size, 0);
    values_.resize(size);
    mask_ = size - 1;
    for (size_t i = 0; i < old_keys.size(); i++) {
      if (!old_keys[i]) continue;
      size_t slot = mix(old_keys[i] - 1) & mask_;
      while (keys_[slot]) slot = (slot + 1) & mask_;
      keys_[slot] = old_keys[i];
      values_[slot] = old_values[i];
    }
  }

  std::vector<uint64_t> keys_;  // key + 1, 0 when empty
  std::vector<Rails> values_;
  size_t count_ = 0;
  size_t mask_ = 0;
};

struct ChainItem {
  bool state;
  bool expanded;
  int id;
  int time;  // frame of a node, or the epoch at which a state last changed
};

}  // namespace

struct SatAtpg::Impl {
  const Model &model;
  const Procedure &procedure;
  int node_count;
  int elem_count;
  SatStats stats;
  int64_t variable_limit = -1;

  // MODEL STRUCTURE
  Context test, held, relaxed, held_frame;
  std::vector<Event> events;
  std::vector<int> strobe_frames;
  std::vector<int> unload_epochs;
  std::vector<uint8_t> unloaded_epoch;
  bool init_pattern = false;
  std::vector<std::vector<int8_t>> setting_clocks;   // per clock setting: clock input values
  std::vector<uint8_t> setting_strobed;
  std::vector<std::vector<uint64_t>> setting_events;
  std::vector<int> elem_use_offset;   // CSR: elems that read a node as next, enable, clear or preset
  std::vector<int> elem_use;
  std::vector<int> scan_index;        // elem: cube index or -1
  std::vector<int> pi_cube_index;     // pi: cube index or -1
  std::vector<uint8_t> observed_node; // bit 0: primary output, bit 1: macro input pin
  std::vector<uint8_t> is_clock_pi;
  std::vector<int8_t> held_value;     // pi: held value or -1
  std::vector<uint8_t> pulsed;        // pi: held, but some pattern procedure sets it otherwise
  std::vector<uint8_t> latch_observable;  // elem: its update is observed in the single-frame models
  std::vector<uint8_t> feeds_blocker;     // node: a fault there observes every latch

  // CALL STATE
  const Context *context = nullptr;
  SatModel kind = SatModel::TEST;
  int site = -1;
  Rails stuck;
  const Cube *fixed = nullptr;
  uint32_t stamp = 0;
  std::vector<uint32_t> node_stamp;
  std::vector<int> node_slot;
  std::vector<Entry> node_entries;
  int slots = 0;
  std::vector<uint32_t> state_stamp;
  std::vector<Entry> state_entries;
  std::vector<std::vector<int>> diff_elems;  // per epoch
  std::vector<std::pair<int, int>> diff_nodes;  // node, frame
  std::vector<ElemObservation> elem_observations;
  std::vector<uint32_t> held_stamp;
  std::vector<uint32_t> candidate_stamp;
  std::vector<int> candidates;
  std::vector<uint32_t> input_stamp;
  std::vector<int> input_var;

  // CNF
  int vars = 0;
  int64_t clause_count = 0;
  std::vector<int> clauses;
  std::vector<Def> defs;
  std::vector<int> pool;
  std::vector<int> table;
  std::vector<int> table_used;
  size_t table_mask = 0;
  std::vector<int> scratch;

  struct Item {
    bool state;
    bool expanded;
    int id;
    int time;
  };
  std::vector<Item> stack;
  std::vector<Rails> fanin_rails;

  Impl(const Model &m, const std::string &procedure_name);
  void build_structure();
  void walk_procedure();
  int setting_of(const std::vector<int8_t> &current);
  void add_settings(const Procedure &other);
  void build_procedure_context(Context &ctx, bool macros);
  void build_single_context(Context &ctx, bool hold, bool hold_pulsed = true);
  void find_observable_latches(const Context &ctx);
  void propagate_reach(std::vector<uint8_t> &targets) const;

  SatResult solve(int fault, SatModel model_kind, int64_t conflict_limit, Cube *cube, const Cube *fixed_inputs);
  void collect_procedure(std::vector<int> &observed);
  void collect_setting(int frame, std::vector<int> &observed);

  // CNF helpers
  void reset_cnf();
  int new_var(DefKind def_kind, int first, int count);
  void clause(std::initializer_list<int> lits);
  int find(DefKind def_kind, const int *lits, int count, uint64_t hash);
  void insert(int var, uint64_t hash);
  int and_of(std::vector<int> &lits);
  int and2(int a, int b);
  int or_of(std::vector<int> &lits);
  int or2(int a, int b);
  int xor2(int a, int b);

  Rails gate(Op op, const std::vector<Rails> &in);
  Rails update(const Elem &elem, bool clocked, Rails enable, Rails next, Rails state, Rails clear, Rails preset);
  Rails detection(Rails good, Rails faulty);

  // Lazy good machine
  int entry_index(int node, int frame);
  const Entry *find_entry(int node, int frame) const;
  Entry &state_entry(int elem, int epoch);
  const Entry *find_state(int elem, int epoch) const;
  bool good_ready(int node, int frame, Rails &rails) const;
  bool state_ready(int elem, int epoch, Rails &rails) const;
  Rails good(int node, int frame);
  Rails good_state(int elem, int epoch);
  void run_stack();
  Rails input(int index);
  Rails source(int node, int frame);
  bool clocked(int event, int elem) const;

  // Faulty machine
  Rails faulty(int node, int frame);
  Rails faulty_state(int elem, int epoch);
  bool differs(int node, int frame) const;
  Rails post_state(int elem, int frame, bool is_clocked, bool faulty_machine);
  void add_candidate(int elem);
  void mark(int node, int frame, Rails rails, std::priority_queue<int, std::vector<int>, std::greater<int>> &queue);
  void difference_frame(int frame);
  void difference_event(int event);
  bool is_held(int elem) const { return held_stamp[elem] == stamp; }
  bool node_observed(int node, int frame) const;

  void implies_difference(int path, Rails good_rails, Rails faulty_rails);
  void add_path_clauses();
  void justify(CaDiCaL::Solver &solver, int literal, Cube &cube);
  void next_call();

  // Chain test model
  std::shared_ptr<const ChainRun> chain;
  RailsMap chain_nodes, chain_states, chain_sources;  // good values that vary, and the unknowns
  std::vector<ChainItem> chain_stack;
  std::vector<uint32_t> chain_matter;   // node: a difference there can reach an observation (== stamp)
  std::vector<uint32_t> chain_changed;  // node: the fault changes its shift value (== stamp)
  std::vector<uint32_t> chain_seen;
  std::vector<uint8_t> chain_shift;     // node: shift value in the faulty machine where changed
  std::vector<Rails> chain_values;      // node: faulty value in the current frame
  std::vector<uint32_t> chain_mark, chain_queued, chain_candidate;  // == chain_stamp in the current frame
  uint32_t chain_stamp = 0;
  std::vector<std::vector<int>> chain_buckets;
  int chain_low = 0, chain_high = -1;
  std::vector<int> chain_candidates;
  std::vector<int> chain_diff_index;   // elem: its place in the differing states when marked
  std::vector<uint32_t> chain_diff_mark;
  std::vector<Rails> chain_inputs;

  SatResult solve_chain(int fault, int64_t conflict_limit);
  bool chain_find_matter();
  Rails chain_source(int64_t source);
  bool chain_node_ready(int node, int frame, Rails &rails);
  bool chain_state_ready(int elem, int epoch, Rails &rails);
  Rails chain_good(int node, int frame);
  Rails chain_good_state(int elem, int epoch);
  void chain_run_stack();
  Rails chain_faulty(int node, int frame);
  void chain_set(int node, Rails rails, const uint64_t *reach);
  void chain_frame(int frame, const std::vector<std::pair<int, Rails>> &diffs);
  void chain_event(int frame, const std::vector<std::pair<int, Rails>> &diffs, std::vector<std::pair<int, Rails>> &next);
  bool chain_matters(int node) const { return chain_matter[node] == stamp; }
};

// STRUCTURE

SatAtpg::Impl::Impl(const Model &m, const std::string &procedure_name)
    : model(m), procedure(m.procedure(procedure_name)) {
  node_count = int(model.nodes.size());
  elem_count = int(model.elems.size());
  build_structure();
  walk_procedure();
  for (const Procedure &other : model.procedures)
    if (&other != &procedure && other.name != "chaintest") add_settings(other);
  if (setting_clocks.size() > 255) throw std::runtime_error("the procedures have more than 255 clock settings");
  build_procedure_context(test, false);
  build_procedure_context(held, true);
  build_single_context(relaxed, false);
  build_single_context(held_frame, true);
  if (std::find(pulsed.begin(), pulsed.end(), 1) == pulsed.end()) {
    find_observable_latches(held_frame);
  } else {
    Context latch_rule;
    build_single_context(latch_rule, true, false);
    find_observable_latches(latch_rule);
  }

  node_stamp.assign(node_count, 0);
  node_slot.assign(node_count, 0);
  state_stamp.assign(size_t(test.epochs) * elem_count, 0);
  state_entries.resize(size_t(test.epochs) * elem_count);
  held_stamp.assign(elem_count, 0);
  candidate_stamp.assign(elem_count, 0);
  input_stamp.assign(model.pattern_width(), 0);
  input_var.assign(model.pattern_width(), 0);
}

void SatAtpg::Impl::build_structure() {
  scan_index.assign(elem_count, -1);
  for (size_t i = 0; i < model.scan_elems.size(); i++)
    scan_index[model.scan_elems[i]] = int(model.pattern_pis.size() + i);
  pi_cube_index.assign(model.pi_names.size(), -1);
  for (size_t i = 0; i < model.pattern_pis.size(); i++) pi_cube_index[model.pattern_pis[i]] = int(i);
  is_clock_pi.assign(model.pi_names.size(), 0);
  for (int pi : model.clock_pi) is_clock_pi[pi] = 1;
  held_value.assign(model.pi_names.size(), -1);
  for (auto &hold : model.holds) held_value[hold.first] = int8_t(hold.second);
  pulsed.assign(model.pi_names.size(), 0);
  for (const Procedure &other : model.procedures)
    if (other.name != "chaintest")
      for (const Step &step : other.steps)
        if (step.kind == StepKind::PI && held_value[step.pi] >= 0 && step.value != held_value[step.pi])
          pulsed[step.pi] = 1;

  observed_node.assign(node_count, 0);
  for (int node : model.po_nodes) observed_node[node] |= 1;
  for (const MacroIn &pin : model.macro_ins) observed_node[pin.node] |= 2;

  // Elems reading each node
  std::vector<int> count(node_count + 1, 0);
  auto inputs_of = [&](const Elem &elem, auto visit) {
    visit(elem.next);
    if (elem.enable >= 0) visit(elem.enable);
    if (elem.clear >= 0) visit(elem.clear);
    if (elem.preset >= 0 && elem.preset != elem.clear) visit(elem.preset);
  };
  for (const Elem &elem : model.elems) inputs_of(elem, [&](int node) { count[node + 1]++; });
  for (int i = 0; i < node_count; i++) count[i + 1] += count[i];
  elem_use_offset = count;
  elem_use.assign(count[node_count], 0);
  std::vector<int> fill(count.begin(), count.end() - 1);
  for (int e = 0; e < elem_count; e++) inputs_of(model.elems[e], [&](int node) { elem_use[fill[node]++] = e; });
}

void SatAtpg::Impl::propagate_reach(std::vector<uint8_t> &targets) const {
  for (int node = node_count - 1; node >= 0; node--)
    for (int out : model.fanout[node]) targets[node] |= targets[out];
}

// The clock setting of a frame, added when new
int SatAtpg::Impl::setting_of(const std::vector<int8_t> &current) {
  std::vector<int8_t> clocks;
  for (int pi : model.clock_pi) clocks.push_back(current[pi]);
  auto found = std::find(setting_clocks.begin(), setting_clocks.end(), clocks);
  if (found != setting_clocks.end()) return int(found - setting_clocks.begin());
  setting_clocks.push_back(clocks);
  setting_strobed.push_back(0);
  setting_events.push_back({});
  return int(setting_clocks.size()) - 1;
}

// Frames, events, strobes and unloads of the procedure, and the clock setting
// of every frame that an event or a strobe evaluates
void SatAtpg::Impl::walk_procedure() {
  Context &ctx = test;
  ctx.frames = 0;
  std::vector<int8_t> current(model.pi_names.size(), VX);
  for (int pi : model.clock_pi) current[pi] = V0;
  bool dirty = true;
  int epoch = 0;
  auto frame_now = [&]() {
    if (dirty) {
      ctx.pi_values.push_back(current);
      ctx.frame_epoch.push_back(epoch);
      ctx.frame_event.push_back(-1);
      ctx.frames++;
      dirty = false;
    }
    return ctx.frames - 1;
  };
  auto setting_now = [&]() { return setting_of(current); };
  for (const Step &step : procedure.steps) {
    switch (step.kind) {
      case StepKind::INIT: init_pattern = step.value == VP; break;
      case StepKind::PI:
        if (current[step.pi] != step.value) {
          current[step.pi] = step.value;
          dirty = true;
        }
        break;
      case StepKind::EVENT: {
        int frame = frame_now();
        int setting = setting_now();
        Event event{frame, 0};
        for (const ClockEdge &edge : step.edges) {
          if (edge.clock >= 32) throw std::runtime_error("more than 32 clocks");
          event.edges |= uint64_t(1) << (2 * edge.clock + (edge.fall ? 1 : 0));
          current[model.clock_pi[edge.clock]] = edge.fall ? V0 : V1;
        }
        std::vector<uint64_t> &following = setting_events[setting];
        if (std::find(following.begin(), following.end(), event.edges) == following.end()) following.push_back(event.edges);
        ctx.frame_event[frame] = int(events.size());
        events.push_back(event);
        epoch++;
        dirty = true;
        break;
      }
      case StepKind::STROBE:
        strobe_frames.push_back(frame_now());
        setting_strobed[setting_now()] = 1;
        break;
      case StepKind::UNLOAD: unload_epochs.push_back(epoch); break;
    }
  }
  if (ctx.frames == 0) frame_now();
  ctx.epochs = epoch + 1;
  if (ctx.frames > 255 || ctx.epochs > 255) throw std::runtime_error(procedure.name + " has more than 255 frames");
  unloaded_epoch.assign(ctx.epochs, 0);
  for (int epoch : unload_epochs) unloaded_epoch[epoch] = 1;
}

// The single-frame models take the clock settings of every pattern procedure,
// so that a redundancy proof holds for each of them
void SatAtpg::Impl::add_settings(const Procedure &other) {
  std::vector<int8_t> current(model.pi_names.size(), VX);
  for (int pi : model.clock_pi) current[pi] = V0;
  for (const Step &step : other.steps) {
    if (step.kind == StepKind::STROBE) setting_strobed[setting_of(current)] = 1;
    if (step.kind != StepKind::EVENT) continue;
    int setting = setting_of(current);
    uint64_t edges = 0;
    for (const ClockEdge &edge : step.edges) {
      if (edge.clock >= 32) throw std::runtime_error("more than 32 clocks");
      edges |= uint64_t(1) << (2 * edge.clock + (edge.fall ? 1 : 0));
      current[model.clock_pi[edge.clock]] = edge.fall ? V0 : V1;
    }
    std::vector<uint64_t> &following = setting_events[setting];
    if (std::find(following.begin(), following.end(), edges) == following.end()) following.push_back(edges);
  }
}

// Test and held: the frames of the procedure. Held has every macro output a
// fresh free variable in each frame, and observes every macro input pin in
// every frame.
void SatAtpg::Impl::build_procedure_context(Context &ctx, bool macros) {
  if (&ctx != &test) {
    ctx.frames = test.frames;
    ctx.epochs = test.epochs;
    ctx.frame_epoch = test.frame_epoch;
    ctx.frame_event = test.frame_event;
    ctx.pi_values = test.pi_values;
  }
  ctx.single = false;
  ctx.free_macros = macros;
  ctx.macros_observed = macros;
  ctx.strobed.assign(ctx.frames, 0);
  for (int frame : strobe_frames) ctx.strobed[frame] = 1;

  // A frame's values are read only by its strobe, its event and, in held,
  // the macro input pins, so a difference that reaches none is dropped there
  ctx.reach.assign(ctx.frames, std::vector<uint8_t>(node_count, 0));
  for (int frame = 0; frame < ctx.frames; frame++) {
    std::vector<uint8_t> &targets = ctx.reach[frame];
    if (ctx.strobed[frame])
      for (int node : model.po_nodes) targets[node] = 1;
    if (macros)
      for (const MacroIn &pin : model.macro_ins) targets[pin.node] = 1;
    int event = ctx.frame_event[frame];
    if (event >= 0)
      for (int e = 0; e < elem_count; e++) {
        const Elem &elem = model.elems[e];
        if (elem.kind == ElemKind::LATCH || clocked(event, e)) {
          targets[elem.next] = 1;
          if (elem.enable >= 0) targets[elem.enable] = 1;
        }
        if (elem.clear >= 0) targets[elem.clear] = 1;
        if (elem.preset >= 0) targets[elem.preset] = 1;
      }
    propagate_reach(targets);
  }

  // Static values and frame sharing
  ctx.value.assign(ctx.frames, std::vector<uint8_t>(node_count, SV));
  ctx.rep.assign(ctx.frames, std::vector<uint8_t>(node_count, 0));
  ctx.state_value.assign(ctx.epochs, std::vector<uint8_t>(elem_count, SX));
  ctx.state_rep.assign(ctx.epochs, std::vector<uint8_t>(elem_count, 0));
  for (int e = 0; e < elem_count; e++)
    if (init_pattern && scan_index[e] >= 0) ctx.state_value[0][e] = SV;

  for (int frame = 0; frame < ctx.frames; frame++) {
    int k = ctx.frame_epoch[frame];
    std::vector<uint8_t> &value = ctx.value[frame];
    std::vector<uint8_t> &rep = ctx.rep[frame];
    for (int node = 0; node < node_count; node++) {
      const Node &n = model.nodes[node];
      if (n.op == Op::PI) {
        int8_t v = model.node_pi[node] >= 0 ? ctx.pi_values[frame][model.node_pi[node]] : int8_t(VX);
        value[node] = v == V0 ? S0 : v == V1 ? S1 : v == VX ? SX : SV;
      } else if (n.op == Op::ST) {
        int elem = model.node_elem[node];
        value[node] = elem >= 0 ? ctx.state_value[k][elem] : SX;
      } else if (n.op == Op::XS) {
        value[node] = macros ? SV : SX;
      } else {
        value[node] = static_gate(n.op, int(n.fanin.size()), [&](int i) { return value[n.fanin[i]]; });
      }
      if (frame == 0) {
        rep[node] = 0;
        continue;
      }
      const std::vector<uint8_t> &before = ctx.value[frame - 1];
      const std::vector<uint8_t> &rep_before = ctx.rep[frame - 1];
      bool same;
      if (value[node] != SV || before[node] != SV) {
        same = value[node] == before[node];
      } else if (n.op == Op::PI) {
        int pi = model.node_pi[node];
        same = ctx.pi_values[frame][pi] == ctx.pi_values[frame - 1][pi];
      } else if (n.op == Op::ST) {
        int elem = model.node_elem[node];
        same = elem < 0 || ctx.state_rep[k][elem] == ctx.state_rep[ctx.frame_epoch[frame - 1]][elem];
      } else if (n.op == Op::XS) {
        same = false;
      } else {
        same = true;
        for (int in : n.fanin)
          if (rep[in] != rep_before[in]) {
            same = false;
            break;
          }
      }
      rep[node] = same ? rep_before[node] : uint8_t(frame);
    }

    int event = ctx.frame_event[frame];
    if (event < 0) continue;
    for (int e = 0; e < elem_count; e++) {
      const Elem &elem = model.elems[e];
      bool latch = elem.kind == ElemKind::LATCH;
      bool is_clocked = clocked(event, e);
      int enable = elem.enable >= 0 ? value[elem.enable] : -1;
      int clear = elem.clear >= 0 ? value[elem.clear] : -1;
      int preset = elem.preset >= 0 ? value[elem.preset] : -1;
      uint8_t before = ctx.state_value[k][e];
      uint8_t after = static_update(latch, is_clocked, enable, value[elem.next], before, clear, preset);
      ctx.state_value[k + 1][e] = after;
      bool trivial = !latch && (!is_clocked || enable == S0) && (clear < 0 || clear == S0) && (preset < 0 || preset == S0);
      ctx.state_rep[k + 1][e] = trivial ? ctx.state_rep[k][e] : uint8_t(k + 1);
    }
  }
}

// Relaxed and held-frame: one frame for each clock setting, with every state,
// macro output and input other than the clocks free (held-frame keeps the
// held inputs at their values), the same variables in every setting
void SatAtpg::Impl::build_single_context(Context &ctx, bool hold, bool hold_pulsed) {
  int frames = int(setting_clocks.size());
  ctx.single = true;
  ctx.free_macros = true;
  ctx.macros_observed = true;
  ctx.frames = frames;
  ctx.epochs = 1;
  ctx.frame_epoch.assign(frames, 0);
  ctx.frame_event.assign(frames, -1);
  ctx.strobed = setting_strobed;
  ctx.following = setting_events;
  ctx.pi_values.assign(frames, std::vector<int8_t>(model.pi_names.size(), VP));
  for (int frame = 0; frame < frames; frame++) {
    std::vector<int8_t> &pis = ctx.pi_values[frame];
    for (size_t k = 0; k < model.clock_pi.size(); k++) pis[model.clock_pi[k]] = setting_clocks[frame][k];
    if (hold)
      for (size_t pi = 0; pi < pis.size(); pi++)
        if (!is_clock_pi[pi] && held_value[pi] >= 0 && (hold_pulsed || !pulsed[pi]))
          pis[pi] = held_value[pi] ? V1 : V0;
  }

  // Reach: the primary outputs if strobed, the macro input pins, and the
  // inputs of every element that the following events update
  ctx.reach.assign(frames, std::vector<uint8_t>(node_count, 0));
  for (int frame = 0; frame < frames; frame++) {
    std::vector<uint8_t> &targets = ctx.reach[frame];
    if (ctx.strobed[frame])
      for (int node : model.po_nodes) targets[node] = 1;
    for (const MacroIn &pin : model.macro_ins) targets[pin.node] = 1;
    uint64_t any = 0;
    for (uint64_t edges : ctx.following[frame]) any |= edges;
    if (ctx.following[frame].empty()) {
      propagate_reach(targets);
      continue;
    }
    for (const Elem &elem : model.elems) {
      if (elem.kind == ElemKind::LATCH || listed(any, elem)) {
        targets[elem.next] = 1;
        if (elem.enable >= 0) targets[elem.enable] = 1;
      }
      if (elem.clear >= 0) targets[elem.clear] = 1;
      if (elem.preset >= 0) targets[elem.preset] = 1;
    }
    propagate_reach(targets);
  }

  // Static values; a node shares the variables of the first setting in
  // which its fanins do
  ctx.value.assign(frames, std::vector<uint8_t>(node_count, SV));
  ctx.rep.assign(frames, std::vector<uint8_t>(node_count, 0));
  ctx.state_value.assign(1, std::vector<uint8_t>(elem_count, SV));
  ctx.state_rep.assign(1, std::vector<uint8_t>(elem_count, 0));
  for (int frame = 0; frame < frames; frame++) {
    std::vector<uint8_t> &value = ctx.value[frame];
    std::vector<uint8_t> &rep = ctx.rep[frame];
    for (int node = 0; node < node_count; node++) {
      const Node &n = model.nodes[node];
      int pi = model.node_pi[node];
      if (n.op == Op::PI) {
        int8_t v = pi >= 0 ? ctx.pi_values[frame][pi] : int8_t(VX);
        value[node] = v == V0 ? S0 : v == V1 ? S1 : v == VX ? SX : SV;
      } else if (n.op == Op::ST) {
        value[node] = model.node_elem[node] >= 0 ? SV : SX;
      } else if (n.op == Op::XS) {
        value[node] = SV;
      } else {
        value[node] = static_gate(n.op, int(n.fanin.size()), [&](int i) { return value[n.fanin[i]]; });
      }
      rep[node] = uint8_t(frame);
      for (int earlier = 0; earlier < frame; earlier++) {
        if (ctx.rep[earlier][node] != earlier) continue;
        uint8_t other = ctx.value[earlier][node];
        bool same;
        if (value[node] != SV || other != SV) {
          same = value[node] == other;
        } else if (n.op == Op::PI) {
          same = ctx.pi_values[frame][pi] == ctx.pi_values[earlier][pi];
        } else if (n.op == Op::ST || n.op == Op::XS) {
          same = true;
        } else {
          same = true;
          for (int in : n.fanin)
            if (rep[in] != ctx.rep[earlier][in]) {
              same = false;
              break;
            }
        }
        if (same) {
          rep[node] = uint8_t(earlier);
          break;
        }
      }
    }
  }
}

// The fanin of `gate` other than `from` whose static value in the frame
// keeps a difference on `from` from passing as a binary difference, or -1
static int blocking_input(const Node &gate, const std::vector<uint8_t> &value, int from) {
  uint8_t controlling;
  switch (gate.op) {
    case Op::AND:
    case Op::NAND: controlling = S0; break;
    case Op::OR:
    case Op::NOR: controlling = S1; break;
    case Op::XOR:
    case Op::XNOR: controlling = SX; break;
    default: return -1;
  }
  for (int in : gate.fanin)
    if (in != from && (value[in] == SX || value[in] == controlling)) return in;
  return -1;
}

// A latch's update is observed only if its state can reach an observation
// of some setting (least fixpoint over latches feeding latches), with the
// held inputs at their values as in every frame of capture. An input that the
// reset capture pulses is free here, since a latch updated before the pulse
// is read while it lasts. A lockup
// latch behind the held scan enable, for example, is never seen in capture,
// and observing its update would credit the single-frame models with a
// detection that no capture order gives. The static values that block the
// other latches are those of the good machine, so a fault that can change
// one of them (feeds_blocker) observes every latch. Relaxed and held-frame
// share the rule, so that held-frame never detects what relaxed does not.
void SatAtpg::Impl::find_observable_latches(const Context &ctx) {
  std::vector<uint8_t> &observable = latch_observable;
  observable.assign(elem_count, 0);
  std::vector<uint8_t> blocker(node_count, 0), targets(node_count);
  bool changed = true;
  while (changed) {
    changed = false;
    for (int frame = 0; frame < ctx.frames; frame++) {
      const std::vector<uint8_t> &value = ctx.value[frame];
      std::fill(targets.begin(), targets.end(), 0);
      if (ctx.strobed[frame])
        for (int node : model.po_nodes) targets[node] = 1;
      for (const MacroIn &pin : model.macro_ins) targets[pin.node] = 1;
      uint64_t any = 0;
      for (uint64_t edges : ctx.following[frame]) any |= edges;
      if (!ctx.following[frame].empty())
        for (int e = 0; e < elem_count; e++) {
          const Elem &elem = model.elems[e];
          if (elem.kind == ElemKind::LATCH && !observable[e]) continue;
          if (elem.kind == ElemKind::LATCH || listed(any, elem)) {
            targets[elem.next] = 1;
            if (elem.enable >= 0) targets[elem.enable] = 1;
          }
          if (elem.clear >= 0) targets[elem.clear] = 1;
          if (elem.preset >= 0) targets[elem.preset] = 1;
        }
      for (int node = node_count - 1; node >= 0; node--) {
        if (targets[node]) continue;
        for (int out : model.fanout[node]) {
          if (!targets[out]) continue;
          int side = blocking_input(model.nodes[out], value, node);
          if (side < 0) {
            targets[node] = 1;
            break;
          }
          blocker[side] = 1;
        }
      }
      for (int e = 0; e < elem_count; e++)
        if (model.elems[e].kind == ElemKind::LATCH && !observable[e] && targets[model.elems[e].state]) {
          observable[e] = 1;
          changed = true;
        }
    }
  }
  feeds_blocker = blocker;
  for (int node = node_count - 1; node >= 0; node--)
    if (feeds_blocker[node])
      for (int in : model.nodes[node].fanin) feeds_blocker[in] = 1;
}

bool SatAtpg::Impl::clocked(int event, int elem) const { return listed(events[event].edges, model.elems[elem]); }

// CNF

void SatAtpg::Impl::reset_cnf() {
  vars = 0;
  clause_count = 0;
  clauses.clear();
  defs.clear();
  pool.clear();
  for (int slot : table_used) table[slot] = 0;
  table_used.clear();
  if (table.empty()) {
    table.assign(1 << 16, 0);
    table_mask = table.size() - 1;
  }
  defs.push_back({DefKind::CONSTANT});
  new_var(DefKind::CONSTANT, 0, 0);
  clause({TRUE});
}

int SatAtpg::Impl::new_var(DefKind def_kind, int first, int count) {
  if (variable_limit >= 0 && vars >= variable_limit) throw SizeLimit();
  vars++;
  defs.push_back({def_kind, first, count});
  return vars;
}

void SatAtpg::Impl::clause(std::initializer_list<int> lits) {
  clauses.insert(clauses.end(), lits.begin(), lits.end());
  clauses.push_back(0);
  clause_count++;
}

static uint64_t hash_lits(DefKind kind, const int *lits, int count) {
  uint64_t hash = uint64_t(kind) * 0x9E3779B97F4A7C15ull;
  for (int i = 0; i < count; i++) {
    hash ^= uint64_t(uint32_t(lits[i])) + 0x9E3779B97F4A7C15ull + (hash << 6) + (hash >> 2);
    hash *= 0xBF58476D1CE4E5B9ull;
  }
  return hash ^ (hash >> 31);
}

int SatAtpg::Impl::find(DefKind def_kind, const int *lits, int count, uint64_t hash) {
  for (size_t slot = hash & table_mask;; slot = (slot + 1) & table_mask) {
    int var = table[slot];
    if (!var) return 0;
    const Def &def = defs[var];
    if (def.kind == def_kind && def.count == count && std::equal(lits, lits + count, pool.begin() + def.first))
      return var;
  }
}

void SatAtpg::Impl::insert(int var, uint64_t hash) {
  if (table_used.size() * 2 >= table.size()) {
    std::vector<int> old;
    old.swap(table);
    table.assign(old.size() * 2, 0);
    table_mask = table.size() - 1;
    table_used.clear();
    for (int other : old)
      if (other) {
        const Def &def = defs[other];
        uint64_t h = hash_lits(def.kind, pool.data() + def.first, def.count);
        size_t slot = h & table_mask;
        while (table[slot]) slot = (slot + 1) & table_mask;
        table[slot] = other;
        table_used.push_back(int(slot));
      }
  }
  size_t slot = hash & table_mask;
  while (table[slot]) slot = (slot + 1) & table_mask;
  table[slot] = var;
  table_used.push_back(int(slot));
}

int SatAtpg::Impl::and_of(std::vector<int> &lits) {
  size_t kept = 0;
  for (int lit : lits) {
    if (lit == TRUE) continue;
    if (lit == -TRUE) return -TRUE;
    lits[kept++] = lit;
  }
  lits.resize(kept);
  std::sort(lits.begin(), lits.end(), [](int a, int b) { return std::abs(a) != std::abs(b) ? std::abs(a) < std::abs(b) : a < b; });
  lits.erase(std::unique(lits.begin(), lits.end()), lits.end());
  for (size_t i = 1; i < lits.size(); i++)
    if (lits[i] == -lits[i - 1]) return -TRUE;
  if (lits.empty()) return TRUE;
  if (lits.size() == 1) return lits[0];

  int count = int(lits.size());
  uint64_t hash = hash_lits(DefKind::AND, lits.data(), count);
  if (int var = find(DefKind::AND, lits.data(), count, hash)) return var;
  int first = int(pool.size());
  pool.insert(pool.end(), lits.begin(), lits.end());
  int var = new_var(DefKind::AND, first, count);
  insert(var, hash);
  for (int lit : lits) clause({-var, lit});
  for (int lit : lits) clauses.push_back(-lit);
  clauses.push_back(var);
  clauses.push_back(0);
  clause_count++;
  return var;
}

int SatAtpg::Impl::and2(int a, int b) {
  if (a == TRUE || a == b) return b;
  if (b == TRUE) return a;
  if (a == -TRUE || b == -TRUE || a == -b) return -TRUE;
  if (std::abs(a) > std::abs(b)) std::swap(a, b);
  int lits[2] = {a, b};
  uint64_t hash = hash_lits(DefKind::AND, lits, 2);
  if (int var = find(DefKind::AND, lits, 2, hash)) return var;
  int first = int(pool.size());
  pool.push_back(a);
  pool.push_back(b);
  int var = new_var(DefKind::AND, first, 2);
  insert(var, hash);
  clause({-var, a});
  clause({-var, b});
  clause({var, -a, -b});
  return var;
}

int SatAtpg::Impl::or_of(std::vector<int> &lits) {
  for (int &lit : lits) lit = -lit;
  return -and_of(lits);
}

int SatAtpg::Impl::or2(int a, int b) { return -and2(-a, -b); }

int SatAtpg::Impl::xor2(int a, int b) {
  if (a == TRUE) return -b;
  if (a == -TRUE) return b;
  if (b == TRUE) return -a;
  if (b == -TRUE) return a;
  if (a == b) return -TRUE;
  if (a == -b) return TRUE;
  bool negate = false;
  if (a < 0) {
    a = -a;
    negate = !negate;
  }
  if (b < 0) {
    b = -b;
    negate = !negate;
  }
  if (a > b) std::swap(a, b);
  int lits[2] = {a, b};
  uint64_t hash = hash_lits(DefKind::XOR, lits, 2);
  int var = find(DefKind::XOR, lits, 2, hash);
  if (!var) {
    int first = int(pool.size());
    pool.push_back(a);
    pool.push_back(b);
    var = new_var(DefKind::XOR, first, 2);
    insert(var, hash);
    clause({-var, a, b});
    clause({-var, -a, -b});
    clause({var, -a, b});
    clause({var, a, -b});
  }
  return negate ? -var : var;
}

// Pessimistic three-valued primitives on dual rails. Where every input is
// binary the rails come out as one variable and its negation, because OR is
// built as a negated AND and the AND is hashed.
Rails SatAtpg::Impl::gate(Op op, const std::vector<Rails> &in) {
  Rails out;
  switch (op) {
    case Op::C0: return static_rails(S0);
    case Op::C1: return static_rails(S1);
    case Op::BUF: return in[0];
    case Op::NOT: return {in[0].zero, in[0].one};
    case Op::AND:
    case Op::NAND:
    case Op::OR:
    case Op::NOR: {
      bool is_and = op == Op::AND || op == Op::NAND;
      scratch.clear();
      for (const Rails &r : in) scratch.push_back(is_and ? r.one : r.zero);
      int all = and_of(scratch);
      scratch.clear();
      for (const Rails &r : in) scratch.push_back(is_and ? r.zero : r.one);
      int any = or_of(scratch);
      out = is_and ? Rails{all, any} : Rails{any, all};
      if (op == Op::NAND || op == Op::NOR) std::swap(out.one, out.zero);
      return out;
    }
    case Op::XOR:
    case Op::XNOR: {
      out = in[0];
      for (size_t i = 1; i < in.size(); i++) {
        const Rails &b = in[i];
        if (out.binary() && b.binary()) {
          int var = xor2(out.one, b.one);
          out = {var, -var};
        } else {
          int one = or2(and2(out.one, b.zero), and2(out.zero, b.one));
          int zero = or2(and2(out.one, b.one), and2(out.zero, b.zero));
          out = {one, zero};
        }
      }
      if (op == Op::XNOR) std::swap(out.one, out.zero);
      return out;
    }
    default: throw std::logic_error("gate called on a source");
  }
}

// Storage element update at an event, as update_value: clear, then preset,
// in every model. Absent inputs are passed as constant rails (enable 1,
// clear and preset 0).
Rails SatAtpg::Impl::update(const Elem &elem, bool is_clocked, Rails enable, Rails next, Rails state, Rails clear, Rails preset) {
  Rails value = state;
  if (elem.kind == ElemKind::LATCH) {
    value = next;
  } else if (is_clocked) {
    if (enable.one == TRUE) {
      value = next;
    } else if (enable.zero == TRUE) {
      value = state;
    } else if (enable.binary() && next.binary() && state.binary()) {
      int var = or2(and2(enable.one, next.one), and2(-enable.one, state.one));
      value = {var, -var};
    } else {
      std::vector<int> ones = {and2(enable.one, next.one), and2(enable.zero, state.one), and2(next.one, state.one)};
      std::vector<int> zeros = {and2(enable.one, next.zero), and2(enable.zero, state.zero), and2(next.zero, state.zero)};
      value = {or_of(ones), or_of(zeros)};
    }
  }
  bool has_clear = clear.one != -TRUE || clear.zero != TRUE;
  bool has_preset = preset.one != -TRUE || preset.zero != TRUE;
  if (has_clear) value = {and2(clear.zero, value.one), or2(clear.one, value.zero)};
  if (has_preset) value = {or2(preset.one, value.one), and2(preset.zero, value.zero)};
  return value;
}

// Good and faulty both binary and different
Rails SatAtpg::Impl::detection(Rails good_rails, Rails faulty_rails) {
  int lit;
  if (good_rails.binary() && faulty_rails.binary()) lit = xor2(good_rails.one, faulty_rails.one);
  else lit = or2(and2(good_rails.one, faulty_rails.zero), and2(good_rails.zero, faulty_rails.one));
  return {lit, -lit};
}

// LAZY GOOD MACHINE

int SatAtpg::Impl::entry_index(int node, int frame) {
  if (node_stamp[node] != stamp) {
    node_stamp[node] = stamp;
    node_slot[node] = slots++;
    node_entries.resize(size_t(slots) * context->frames);
  }
  return node_slot[node] * context->frames + frame;
}

const Entry *SatAtpg::Impl::find_entry(int node, int frame) const {
  if (node_stamp[node] != stamp) return nullptr;
  return &node_entries[size_t(node_slot[node]) * context->frames + frame];
}

Entry &SatAtpg::Impl::state_entry(int elem, int epoch) {
  size_t index = size_t(epoch) * elem_count + elem;
  if (state_stamp[index] != stamp) {
    state_stamp[index] = stamp;
    state_entries[index] = Entry();
  }
  return state_entries[index];
}

const Entry *SatAtpg::Impl::find_state(int elem, int epoch) const {
  size_t index = size_t(epoch) * elem_count + elem;
  return state_stamp[index] == stamp ? &state_entries[index] : nullptr;
}

bool SatAtpg::Impl::good_ready(int node, int frame, Rails &rails) const {
  uint8_t value = context->value[frame][node];
  if (value != SV) {
    rails = static_rails(value);
    return true;
  }
  const Entry *entry = find_entry(node, context->rep[frame][node]);
  if (entry && (entry->flags & HAS_GOOD)) {
    rails = entry->good;
    return true;
  }
  return false;
}

bool SatAtpg::Impl::state_ready(int elem, int epoch, Rails &rails) const {
  uint8_t value = context->state_value[epoch][elem];
  if (value != SV) {
    rails = static_rails(value);
    return true;
  }
  const Entry *entry = find_state(elem, context->state_rep[epoch][elem]);
  if (entry && (entry->flags & HAS_GOOD)) {
    rails = entry->good;
    return true;
  }
  return false;
}

Rails SatAtpg::Impl::good(int node, int frame) {
  Rails rails;
  if (good_ready(node, frame, rails)) return rails;
  stack.push_back({false, false, node, context->rep[frame][node]});
  run_stack();
  good_ready(node, frame, rails);
  return rails;
}

Rails SatAtpg::Impl::good_state(int elem, int epoch) {
  Rails rails;
  if (state_ready(elem, epoch, rails)) return rails;
  stack.push_back({true, false, elem, context->state_rep[epoch][elem]});
  run_stack();
  state_ready(elem, epoch, rails);
  return rails;
}

Rails SatAtpg::Impl::input(int index) {
  if (fixed && (*fixed)[index] >= 0) return static_rails((*fixed)[index] ? S1 : S0);
  if (input_stamp[index] != stamp) {
    input_stamp[index] = stamp;
    input_var[index] = new_var(DefKind::INPUT, index, 0);
  }
  return {input_var[index], -input_var[index]};
}

// Sources that vary: pattern inputs in the procedure models, macro outputs in
// held, and every input, state and macro output in the single-frame models
Rails SatAtpg::Impl::source(int node, int frame) {
  const Node &n = model.nodes[node];
  if (!context->single) {
    if (n.op == Op::PI) {
      int pi = model.node_pi[node];
      if (pi >= 0 && context->pi_values[frame][pi] == VP && pi_cube_index[pi] >= 0) return input(pi_cube_index[pi]);
      return static_rails(SX);
    }
    if (n.op != Op::XS || !context->free_macros) return static_rails(SX);
  }
  int var = new_var(DefKind::FREE, 0, 0);
  return {var, -var};
}

// Post-order walk over (node, frame) and (elem, epoch) items; each item's time
// is already its representative frame or epoch
void SatAtpg::Impl::run_stack() {
  Rails rails;
  while (!stack.empty()) {
    Item item = stack.back();
    if (!item.state) {
      int node = item.id, frame = item.time;
      const Node &n = model.nodes[node];
      if (good_ready(node, frame, rails)) {
        stack.pop_back();
        continue;
      }
      if (!item.expanded) {
        stack.back().expanded = true;
        if (n.op == Op::ST) {
          int elem = model.node_elem[node];
          int epoch = context->frame_epoch[frame];
          if (elem >= 0 && !state_ready(elem, epoch, rails))
            stack.push_back({true, false, elem, context->state_rep[epoch][elem]});
        } else {
          for (int in : n.fanin)
            if (!good_ready(in, frame, rails)) stack.push_back({false, false, in, context->rep[frame][in]});
        }
        continue;
      }
      stack.pop_back();
      Rails result;
      if (n.op == Op::ST) {
        int elem = model.node_elem[node];
        result = static_rails(SX);
        if (elem >= 0) state_ready(elem, context->frame_epoch[frame], result);
      } else if (n.op == Op::PI || n.op == Op::XS) {
        result = source(node, frame);
      } else {
        fanin_rails.resize(n.fanin.size());
        for (size_t i = 0; i < n.fanin.size(); i++) good_ready(n.fanin[i], frame, fanin_rails[i]);
        result = gate(n.op, fanin_rails);
      }
      int index = entry_index(node, frame);
      node_entries[index].good = result;
      node_entries[index].flags |= HAS_GOOD;
      continue;
    }

    int elem = item.id, epoch = item.time;
    const Elem &e = model.elems[elem];
    if (state_ready(elem, epoch, rails)) {
      stack.pop_back();
      continue;
    }
    if (epoch == 0) {
      stack.pop_back();
      Rails result;
      if (!context->single) {
        result = init_pattern && scan_index[elem] >= 0 ? input(scan_index[elem]) : static_rails(SX);
      } else {
        int var = new_var(DefKind::FREE, 0, 0);
        result = {var, -var};
      }
      Entry &entry = state_entry(elem, epoch);
      entry.good = result;
      entry.flags |= HAS_GOOD;
      continue;
    }
    int event = epoch - 1;
    int frame = events[event].frame;
    int before = context->frame_epoch[frame];
    int nodes[4] = {e.next, e.enable, e.clear, e.preset};
    if (!item.expanded) {
      stack.back().expanded = true;
      for (int node : nodes)
        if (node >= 0 && !good_ready(node, frame, rails)) stack.push_back({false, false, node, context->rep[frame][node]});
      if (!state_ready(elem, before, rails)) stack.push_back({true, false, elem, context->state_rep[before][elem]});
      continue;
    }
    stack.pop_back();
    Rails in[4];
    for (int i = 0; i < 4; i++) {
      in[i] = i == 1 ? static_rails(S1) : static_rails(S0);
      if (nodes[i] >= 0) good_ready(nodes[i], frame, in[i]);
    }
    Rails state;
    state_ready(elem, before, state);
    Rails result = update(e, clocked(event, elem), in[1], in[0], state, in[2], in[3]);
    Entry &entry = state_entry(elem, epoch);
    entry.good = result;
    entry.flags |= HAS_GOOD;
  }
}

// FAULTY MACHINE
// Faulty values exist only where they differ from the good ones: the site and
// whatever a difference reaches, frame by frame, through nodes that reach
// what the frame is read for.

Rails SatAtpg::Impl::faulty(int node, int frame) {
  const Entry *entry = find_entry(node, frame);
  if (entry && (entry->flags & IN_DIFF)) return entry->faulty;
  return good(node, frame);
}

Rails SatAtpg::Impl::faulty_state(int elem, int epoch) {
  const Entry *entry = find_state(elem, epoch);
  if (entry && (entry->flags & IN_DIFF)) return entry->faulty;
  return good_state(elem, epoch);
}

void SatAtpg::Impl::add_candidate(int elem) {
  if (candidate_stamp[elem] == stamp) return;
  candidate_stamp[elem] = stamp;
  candidates.push_back(elem);
}

void SatAtpg::Impl::mark(int node, int frame, Rails rails,
                         std::priority_queue<int, std::vector<int>, std::greater<int>> &queue) {
  int index = entry_index(node, frame);
  node_entries[index].faulty = rails;
  node_entries[index].flags |= IN_DIFF;
  diff_nodes.push_back({node, frame});
  for (int i = elem_use_offset[node]; i < elem_use_offset[node + 1]; i++) add_candidate(elem_use[i]);
  const std::vector<uint8_t> &reach = context->reach[frame];
  for (int out : model.fanout[node]) {
    if (!reach[out]) continue;
    int out_index = entry_index(out, frame);
    if (node_entries[out_index].flags & QUEUED) continue;
    node_entries[out_index].flags |= QUEUED;
    queue.push(out);
  }
}

void SatAtpg::Impl::difference_frame(int frame) {
  for (int elem : candidates) candidate_stamp[elem] = 0;
  candidates.clear();
  std::priority_queue<int, std::vector<int>, std::greater<int>> queue;
  if (stuck != good(site, frame)) mark(site, frame, stuck, queue);
  for (int elem : diff_elems[context->frame_epoch[frame]]) {
    int node = model.elems[elem].state;
    if (node == site) continue;
    mark(node, frame, faulty_state(elem, context->frame_epoch[frame]), queue);
  }
  std::vector<Rails> in;
  while (!queue.empty()) {
    int node = queue.top();
    queue.pop();
    if (node == site) continue;
    const Node &n = model.nodes[node];
    in.resize(n.fanin.size());
    for (size_t i = 0; i < n.fanin.size(); i++) in[i] = faulty(n.fanin[i], frame);
    Rails rails = gate(n.op, in);
    if (rails != good(node, frame)) mark(node, frame, rails, queue);
  }
}

void SatAtpg::Impl::difference_event(int event) {
  int frame = events[event].frame;
  int epoch = context->frame_epoch[frame];
  for (int elem : diff_elems[epoch]) add_candidate(elem);
  for (int elem : model.clock_path_elems[site])
    if (clocked(event, elem)) add_candidate(elem);
  std::vector<int> list;
  list.swap(candidates);
  std::sort(list.begin(), list.end());
  for (int elem : list) candidate_stamp[elem] = 0;

  for (int elem : list) {
    const Elem &e = model.elems[elem];
    bool good_clocked = clocked(event, elem);
    bool held_flop = is_held(elem);
    bool faulty_clocked = good_clocked && !held_flop;
    const Entry *prior = find_state(elem, epoch);
    bool differs = (prior && (prior->flags & IN_DIFF)) || (held_flop && good_clocked);
    int nodes[4] = {e.next, e.enable, e.clear, e.preset};
    bool reads[4] = {e.kind == ElemKind::LATCH || faulty_clocked, faulty_clocked, true, true};
    for (int i = 0; i < 4 && !differs; i++) {
      if (nodes[i] < 0 || !reads[i]) continue;
      const Entry *entry = find_entry(nodes[i], frame);
      differs = entry && (entry->flags & IN_DIFF);
    }
    if (!differs) continue;

    Rails in[4];
    for (int i = 0; i < 4; i++) {
      in[i] = i == 1 ? static_rails(S1) : static_rails(S0);
      if (nodes[i] >= 0 && reads[i]) in[i] = faulty(nodes[i], frame);
    }
    Rails rails = update(e, faulty_clocked, in[1], in[0], faulty_state(elem, epoch), in[2], in[3]);
    if (rails == good_state(elem, epoch + 1)) continue;
    Entry &entry = state_entry(elem, epoch + 1);
    entry.faulty = rails;
    entry.flags |= IN_DIFF;
    diff_elems[epoch + 1].push_back(elem);
  }
}

bool SatAtpg::Impl::differs(int node, int frame) const {
  const Entry *entry = find_entry(node, frame);
  return entry && (entry->flags & IN_DIFF);
}

// An element's state after an event of a single-frame model, from the
// setting's values and the shared state. Only the inputs that the update
// reads are built.
Rails SatAtpg::Impl::post_state(int elem, int frame, bool is_clocked, bool faulty_machine) {
  const Elem &e = model.elems[elem];
  bool latch = e.kind == ElemKind::LATCH;
  auto read = [&](int node, uint8_t absent) {
    if (node < 0) return static_rails(absent);
    return faulty_machine ? faulty(node, frame) : good(node, frame);
  };
  Rails next = latch || is_clocked ? read(e.next, S0) : static_rails(S0);
  Rails enable = !latch && is_clocked ? read(e.enable, S1) : static_rails(S1);
  bool reads_state = !latch && (!is_clocked || enable.one != TRUE);
  Rails state = reads_state ? good_state(elem, 0) : static_rails(SX);
  Rails clear = read(e.clear, S0), preset = read(e.preset, S0);
  return update(e, is_clocked, enable, next, state, clear, preset);
}

// SENSITIZED PATHS
// Every detection has a chain of binary differences from the fault site (or
// from a flop that the fault keeps from being clocked) to an observation,
// because the primitives and the state update are monotone in X. A path
// variable on every difference item asks for such a chain: the item differs,
// and unless it is observed, one of its successors carries the path on. The
// clauses keep every detection and steer the solver along the fault's cone.

void SatAtpg::Impl::implies_difference(int path, Rails good_rails, Rails faulty_rails) {
  if (good_rails.binary() && faulty_rails.binary()) {
    clause({-path, good_rails.one, faulty_rails.one});
    clause({-path, -good_rails.one, -faulty_rails.one});
    return;
  }
  clause({-path, good_rails.one, good_rails.zero});
  clause({-path, faulty_rails.one, faulty_rails.zero});
  clause({-path, good_rails.one, faulty_rails.one});
  clause({-path, good_rails.zero, faulty_rails.zero});
}

bool SatAtpg::Impl::node_observed(int node, int frame) const {
  return ((observed_node[node] & 1) && context->strobed[frame]) || ((observed_node[node] & 2) && context->macros_observed);
}

void SatAtpg::Impl::add_path_clauses() {
  // One path variable per node and pair of good and faulty values, shared
  // by the frames (or epochs) in which the pair repeats, with the successors
  // of all of them. A shared variable can close a cycle through a state that
  // keeps its difference; that only weakens the guidance, since the
  // detection clause stays.
  std::vector<int> item_var;
  std::vector<uint8_t> item_observed;
  auto new_item = [&](Rails good_rails, Rails faulty_rails) {
    int var = new_var(DefKind::FREE, 0, 0);
    implies_difference(var, good_rails, faulty_rails);
    item_var.push_back(var);
    item_observed.push_back(0);
    return int(item_var.size());
  };

  // State items
  for (int epoch = 1; epoch < context->epochs; epoch++)
    for (int elem : diff_elems[epoch]) {
      Rails good_rails = good_state(elem, epoch);
      Entry &entry = state_entry(elem, epoch);
      for (int before = epoch - 1; before >= 1 && !entry.path; before--) {
        const Entry *other = find_state(elem, before);
        if (other && (other->flags & IN_DIFF) && other->faulty == entry.faulty && good_state(elem, before) == good_rails)
          entry.path = other->path;
      }
      if (!entry.path) entry.path = new_item(good_rails, entry.faulty);
      if (unloaded_epoch[epoch] && scan_index[elem] >= 0) item_observed[entry.path - 1] = 1;
    }

  // Node items; a differing ST node is its state's item
  for (auto &item : diff_nodes) {
    int node = item.first, frame = item.second;
    Rails good_rails = good(node, frame);
    int index = entry_index(node, frame);
    const Node &n = model.nodes[node];
    int path = 0;
    if (n.op == Op::ST && model.node_elem[node] >= 0 && context->frame_epoch[frame] > 0) {
      const Entry *state = find_state(model.node_elem[node], context->frame_epoch[frame]);
      if (state && (state->flags & IN_DIFF)) path = state->path;
    }
    for (int before = frame - 1; before >= 0 && !path; before--) {
      size_t other = size_t(node_slot[node]) * context->frames + before;
      if ((node_entries[other].flags & IN_DIFF) && node_entries[other].faulty == node_entries[index].faulty &&
          good(node, before) == good_rails)
        path = node_entries[other].path;
    }
    if (!path) path = new_item(good_rails, node_entries[index].faulty);
    node_entries[index].path = path;
    if (node_observed(node, frame)) item_observed[path - 1] = 1;
  }

  // Element observations of the single-frame models, by frame and element
  std::vector<int> observation_path(elem_observations.size());
  std::vector<std::pair<int64_t, int>> observation_key;
  for (size_t i = 0; i < elem_observations.size(); i++) {
    const ElemObservation &item = elem_observations[i];
    observation_path[i] = new_item(item.good, item.faulty);
    item_observed[observation_path[i] - 1] = 1;
    observation_key.push_back({int64_t(item.frame) * elem_count + item.elem, int(i)});
  }
  std::sort(observation_key.begin(), observation_key.end());

  // Successors
  std::vector<std::pair<int, int>> edges;
  auto node_path = [&](int node, int frame) {
    const Entry *entry = find_entry(node, frame);
    return entry && (entry->flags & IN_DIFF) ? entry->path : 0;
  };
  auto state_path = [&](int elem, int epoch) {
    const Entry *entry = find_state(elem, epoch);
    return entry && (entry->flags & IN_DIFF) ? entry->path : 0;
  };
  auto link = [&](int from, int to) {
    if (to && to != from && !item_observed[from - 1]) edges.push_back({from, to});
  };
  for (auto &item : diff_nodes) {
    int node = item.first, frame = item.second;
    int from = node_path(node, frame);
    for (int out : model.fanout[node]) link(from, node_path(out, frame));
    for (int i = elem_use_offset[node]; i < elem_use_offset[node + 1]; i++) {
      int elem = elem_use[i];
      if (context->single) {
        int64_t key = int64_t(frame) * elem_count + elem;
        auto at = std::lower_bound(observation_key.begin(), observation_key.end(), std::make_pair(key, -1));
        for (; at != observation_key.end() && at->first == key; ++at) link(from, observation_path[at->second]);
      } else if (context->frame_event[frame] >= 0) {
        link(from, state_path(elem, context->frame_epoch[frame] + 1));
      }
    }
  }
  for (int epoch = 1; epoch + 1 < context->epochs; epoch++)
    for (int elem : diff_elems[epoch]) link(state_path(elem, epoch), state_path(elem, epoch + 1));

  std::sort(edges.begin(), edges.end());
  edges.erase(std::unique(edges.begin(), edges.end()), edges.end());
  size_t next = 0;
  for (int item = 1; item <= int(item_var.size()); item++) {
    if (item_observed[item - 1]) continue;
    clauses.push_back(-item_var[item - 1]);
    for (; next < edges.size() && edges[next].first == item; next++) clauses.push_back(item_var[edges[next].second - 1]);
    clauses.push_back(0);
    clause_count++;
  }

  // Starts
  std::vector<int> starts;
  for (int frame = 0; frame < context->frames; frame++)
    if (int start = node_path(site, frame)) starts.push_back(item_var[start - 1]);
  for (size_t i = 0; i < elem_observations.size(); i++)
    if (is_held(elem_observations[i].elem)) starts.push_back(item_var[observation_path[i] - 1]);
  for (int elem : model.clock_path_elems[site]) {
    if (context->single) continue;
    for (size_t event = 0; event < events.size(); event++)
      if (clocked(int(event), elem))
        if (int start = state_path(elem, int(event) + 1)) starts.push_back(item_var[start - 1]);
  }
  if (starts.empty()) return;
  std::sort(starts.begin(), starts.end());
  starts.erase(std::unique(starts.begin(), starts.end()), starts.end());
  clauses.insert(clauses.end(), starts.begin(), starts.end());
  clauses.push_back(0);
  clause_count++;
}

// CUBE
// Walks the definitions back from the detecting literal and keeps only the
// inputs that fix its value: one false input is enough for a false AND.
void SatAtpg::Impl::justify(CaDiCaL::Solver &solver, int literal, Cube &cube) {
  std::vector<uint8_t> seen(vars + 1, 0);
  std::vector<int> work = {std::abs(literal)};
  while (!work.empty()) {
    int var = work.back();
    work.pop_back();
    if (seen[var]) continue;
    seen[var] = 1;
    const Def &def = defs[var];
    bool value = solver.val(var) > 0;
    switch (def.kind) {
      case DefKind::CONSTANT:
      case DefKind::FREE: break;
      case DefKind::INPUT: cube[def.first] = value ? 1 : 0; break;
      case DefKind::XOR:
        work.push_back(pool[def.first]);
        work.push_back(pool[def.first + 1]);
        break;
      case DefKind::AND: {
        if (value) {
          for (int i = 0; i < def.count; i++) work.push_back(std::abs(pool[def.first + i]));
          break;
        }
        int chosen = 0;
        for (int i = 0; i < def.count && !chosen; i++) {
          int lit = pool[def.first + i];
          if (solver.val(lit) < 0 && seen[std::abs(lit)]) chosen = lit;
        }
        for (int i = 0; i < def.count && !chosen; i++) {
          int lit = pool[def.first + i];
          if (solver.val(lit) < 0) chosen = lit;
        }
        work.push_back(std::abs(chosen));
        break;
      }
    }
  }
}

// OBSERVATIONS

// Test and held: the strobed outputs and the unloaded scan flops; held also
// every macro input pin in every frame
void SatAtpg::Impl::collect_procedure(std::vector<int> &observed) {
  for (int frame = 0; frame < context->frames; frame++) {
    difference_frame(frame);
    if (context->frame_event[frame] >= 0) difference_event(context->frame_event[frame]);
  }
  for (int frame : strobe_frames)
    for (int node : model.po_nodes) {
      const Entry *entry = find_entry(node, frame);
      if (!entry || !(entry->flags & IN_DIFF)) continue;
      Rails faulty_rails = entry->faulty;
      observed.push_back(detection(good(node, frame), faulty_rails).one);
    }
  for (int epoch : unload_epochs)
    for (int elem : diff_elems[epoch])
      if (scan_index[elem] >= 0) observed.push_back(detection(good_state(elem, epoch), faulty_state(elem, epoch)).one);
  if (!context->macros_observed) return;
  for (int frame = 0; frame < context->frames; frame++)
    for (const MacroIn &pin : model.macro_ins) {
      const Entry *entry = find_entry(pin.node, frame);
      if (!entry || !(entry->flags & IN_DIFF)) continue;
      Rails faulty_rails = entry->faulty;
      observed.push_back(detection(good(pin.node, frame), faulty_rails).one);
    }
}

// Relaxed and held-frame, one clock setting: the outputs if a strobe follows
// it, every macro input pin, and the state of every element after each
// event that follows it. A flop that some event clocks is observed clocked
// (held in the faulty machine if the fault is on its clock path), and one
// that some event leaves alone is observed through its clear and preset.
// A latch is observed where find_observable_latches allows it.
void SatAtpg::Impl::collect_setting(int frame, std::vector<int> &observed) {
  difference_frame(frame);
  if (context->strobed[frame])
    for (int node : model.po_nodes)
      if (differs(node, frame)) observed.push_back(detection(good(node, frame), faulty(node, frame)).one);
  for (const MacroIn &pin : model.macro_ins)
    if (differs(pin.node, frame)) observed.push_back(detection(good(pin.node, frame), faulty(pin.node, frame)).one);

  const std::vector<uint64_t> &following = context->following[frame];
  if (following.empty()) return;
  uint64_t any = 0, all = ~uint64_t(0);
  for (uint64_t edges : following) {
    any |= edges;
    all &= edges;
  }
  for (int elem : model.clock_path_elems[site]) add_candidate(elem);
  std::vector<int> list;
  list.swap(candidates);
  std::sort(list.begin(), list.end());
  for (int elem : list) candidate_stamp[elem] = 0;

  auto observe = [&](int elem, bool good_clocked, bool faulty_clocked) {
    Rails good_post = post_state(elem, frame, good_clocked, false);
    Rails faulty_post = post_state(elem, frame, faulty_clocked, true);
    if (good_post == faulty_post) return;
    elem_observations.push_back({elem, frame, good_post, faulty_post});
    observed.push_back(detection(good_post, faulty_post).one);
  };
  for (int elem : list) {
    const Elem &e = model.elems[elem];
    bool asynchronous = (e.clear >= 0 && differs(e.clear, frame)) || (e.preset >= 0 && differs(e.preset, frame));
    if (e.kind == ElemKind::LATCH) {
      bool seen = latch_observable[elem] || feeds_blocker[site];
      if (seen && (asynchronous || differs(e.next, frame))) observe(elem, false, false);
      continue;
    }
    bool held_flop = is_held(elem);
    bool synchronous = differs(e.next, frame) || (e.enable >= 0 && differs(e.enable, frame));
    if (listed(any, e) && (synchronous || asynchronous || held_flop)) observe(elem, true, !held_flop);
    if (!listed(all, e) && asynchronous) observe(elem, false, false);
  }
}

// SOLVE

void SatAtpg::Impl::next_call() {
  if (++stamp == 0) {
    for (auto *stamps : {&node_stamp, &state_stamp, &held_stamp, &candidate_stamp, &input_stamp, &chain_matter,
                         &chain_changed, &chain_seen})
      std::fill(stamps->begin(), stamps->end(), 0);
    stamp = 1;
  }
}

SatResult SatAtpg::Impl::solve(int fault, SatModel model_kind, int64_t conflict_limit, Cube *cube, const Cube *fixed_inputs) {
  if (model_kind == SatModel::CHAIN) return solve_chain(fault, conflict_limit);
  stats.calls++;
  const Fault &f = model.faults.at(fault);
  kind = model_kind;
  context = kind == SatModel::TEST ? &test : kind == SatModel::HELD ? &held : kind == SatModel::RELAXED ? &relaxed : &held_frame;
  site = f.node;
  stuck = static_rails(f.value ? S1 : S0);
  fixed = kind == SatModel::TEST ? fixed_inputs : nullptr;
  next_call();
  slots = 0;
  node_entries.clear();
  candidates.clear();
  stack.clear();
  diff_elems.assign(context->epochs, {});
  diff_nodes.clear();
  elem_observations.clear();
  for (int elem : model.clock_path_elems[site]) held_stamp[elem] = stamp;
  reset_cnf();
  if (context->frames == 0) return SatResult::UNSAT;

  // The variable limit stops the build by an exception from new_var
  std::vector<int> observed;
  try {
    if (context->single)
      for (int frame = 0; frame < context->frames; frame++) collect_setting(frame, observed);
    else
      collect_procedure(observed);
    observed.erase(std::remove(observed.begin(), observed.end(), -TRUE), observed.end());
    if (!observed.empty()) add_path_clauses();
  } catch (const SizeLimit &) {
    stats.size_aborts++;
    stats.variables += vars;
    stats.clauses += clause_count;
    return SatResult::ABORT;
  }
  stats.variables += vars;
  stats.clauses += clause_count + (observed.empty() ? 0 : 1);
  if (observed.empty()) return SatResult::UNSAT;

  stats.solver_calls++;
  CaDiCaL::Solver solver;
  ConflictCounter counter;
  solver.set("quiet", 1);
  // Path variables then start false, and the solver opens only the path
  // that it needs instead of first trying the whole cone
  solver.set("phase", 0);
  solver.connect_learner(&counter);
  solver.reserve(vars);
  for (int lit : clauses) solver.add(lit);
  for (int lit : observed) solver.add(lit);
  solver.add(0);
  if (conflict_limit >= 0) solver.limit("conflicts", int(std::min<int64_t>(conflict_limit, INT_MAX)));
  int status = solver.solve();
  stats.conflicts += counter.learned;
  solver.disconnect_learner();
  if (status == 20) return SatResult::UNSAT;
  if (status != 10) return SatResult::ABORT;

  if (kind == SatModel::TEST && cube) {
    if (fixed)
      for (size_t i = 0; i < fixed->size(); i++)
        if ((*fixed)[i] >= 0) (*cube)[i] = (*fixed)[i];
    for (int lit : observed)
      if (solver.val(lit) > 0) {
        justify(solver, lit, *cube);
        break;
      }
  }
  return SatResult::SAT;
}

// CHAIN TEST MODEL
// Every unknown of the chain test becomes a free two-valued variable, the
// same in both machines: each initial state, and each macro output and
// unknown input in each frame. The good machine is then binary, and equal at
// every compared strobe to its three-valued value, which is binary there.
// The solver looks for an assignment under which the faulty machine equals
// it at all of them, so UNSAT means that every die with the fault fails the
// chain test.

Rails SatAtpg::Impl::chain_source(int64_t source) {
  if (const Rails *found = chain_sources.find(uint64_t(source))) return *found;
  int var = new_var(DefKind::FREE, 0, 0);
  Rails rails{var, -var};
  chain_sources.put(uint64_t(source), rails);
  return rails;
}

bool SatAtpg::Impl::chain_state_ready(int elem, int epoch, Rails &rails) {
  int32_t code = chain->state_code[size_t(epoch) * elem_count + elem];
  if (code == CODE_ZERO || code == CODE_ONE) {
    rails = static_rails(code == CODE_ONE ? S1 : S0);
    return true;
  }
  if (code >= 0) {
    Rails source = chain_source(code >> 1);
    rails = code & 1 ? Rails{source.zero, source.one} : source;
    return true;
  }
  const Rails *found = chain_states.find(uint64_t(code_epoch(code)) * elem_count + elem);
  if (!found) return false;
  rails = *found;
  return true;
}

bool SatAtpg::Impl::chain_node_ready(int node, int frame, Rails &rails) {
  const ChainRun &run = *chain;
  uint8_t value = run.table_value(frame, node);
  if (value != 2) {
    rails = static_rails(value);
    return true;
  }
  if (model.nodes[node].op == Op::ST && model.node_elem[node] >= 0)
    return chain_state_ready(model.node_elem[node], run.frame_epoch[frame], rails);
  if (run.free_index[node] >= 0) {
    rails = chain_source(run.free_source(frame, run.free_index[node]));
    return true;
  }
  const Rails *found = chain_nodes.find(uint64_t(frame) * node_count + node);
  if (!found) return false;
  rails = *found;
  return true;
}

Rails SatAtpg::Impl::chain_good(int node, int frame) {
  Rails rails;
  if (chain_node_ready(node, frame, rails)) return rails;
  chain_stack.push_back({false, false, node, frame});
  chain_run_stack();
  chain_node_ready(node, frame, rails);
  return rails;
}

Rails SatAtpg::Impl::chain_good_state(int elem, int epoch) {
  Rails rails;
  if (chain_state_ready(elem, epoch, rails)) return rails;
  chain_stack.push_back({true, false, elem, code_epoch(chain->state_code[size_t(epoch) * elem_count + elem])});
  chain_run_stack();
  chain_state_ready(elem, epoch, rails);
  return rails;
}

// Post-order walk of the good machine where its code varies otherwise: a
// node within its frame, a state through the event of its last change
void SatAtpg::Impl::chain_run_stack() {
  const ChainRun &run = *chain;
  Rails rails;
  while (!chain_stack.empty()) {
    ChainItem item = chain_stack.back();
    if (!item.state) {
      int node = item.id, frame = item.time;
      const Node &n = model.nodes[node];
      if (chain_node_ready(node, frame, rails)) {
        chain_stack.pop_back();
        continue;
      }
      if (!item.expanded) {
        chain_stack.back().expanded = true;
        if (n.op == Op::ST) {
          int elem = model.node_elem[node];
          int32_t code = run.state_code[size_t(run.frame_epoch[frame]) * elem_count + elem];
          chain_stack.push_back({true, false, elem, code_epoch(code)});
        } else {
          for (int in : n.fanin)
            if (!chain_node_ready(in, frame, rails)) chain_stack.push_back({false, false, in, frame});
        }
        continue;
      }
      chain_stack.pop_back();
      fanin_rails.resize(n.fanin.size());
      for (size_t i = 0; i < n.fanin.size(); i++) chain_node_ready(n.fanin[i], frame, fanin_rails[i]);
      chain_nodes.put(uint64_t(frame) * node_count + node, gate(n.op, fanin_rails));
      continue;
    }

    int elem = item.id, epoch = item.time;
    if (chain_state_ready(elem, epoch, rails)) {
      chain_stack.pop_back();
      continue;
    }
    const Elem &e = model.elems[elem];
    int event = epoch - 1;
    int frame = run.event_frame[event];
    int nodes[4] = {e.next, e.enable, e.clear, e.preset};
    if (!item.expanded) {
      chain_stack.back().expanded = true;
      for (int node : nodes)
        if (node >= 0 && !chain_node_ready(node, frame, rails)) chain_stack.push_back({false, false, node, frame});
      if (!chain_state_ready(elem, epoch - 1, rails))
        chain_stack.push_back({true, false, elem, code_epoch(run.state_code[size_t(epoch - 1) * elem_count + elem])});
      continue;
    }
    chain_stack.pop_back();
    Rails in[4];
    for (int i = 0; i < 4; i++) {
      in[i] = i == 1 ? static_rails(S1) : static_rails(S0);
      if (nodes[i] >= 0) chain_node_ready(nodes[i], frame, in[i]);
    }
    Rails before;
    chain_state_ready(elem, epoch - 1, before);
    Rails result = update(e, listed(run.event_edges[event], e), in[1], in[0], before, in[2], in[3]);
    chain_states.put(uint64_t(epoch) * elem_count + elem, result);
  }
}

// The nodes that matter: those with a path to a compared observation that
// avoids every node held at one constant in both machines through the whole
// chain test. Every state starts unknown there, so the fault changes those
// constants only in its combinational cone. False when no difference can
// reach an observation.
bool SatAtpg::Impl::chain_find_matter() {
  const ChainRun &run = *chain;
  uint8_t stuck_value = stuck.one == TRUE ? S1 : S0;
  if (run.shift_value[site] != stuck_value) {
    chain_changed[site] = stamp;
    chain_shift[site] = stuck_value;
    std::priority_queue<int, std::vector<int>, std::greater<int>> queue;
    auto push_fanout = [&](int node) {
      for (int out : model.fanout[node])
        if (chain_seen[out] != stamp) {
          chain_seen[out] = stamp;
          queue.push(out);
        }
    };
    push_fanout(site);
    while (!queue.empty()) {
      int node = queue.top();
      queue.pop();
      if (node == site) continue;
      const Node &n = model.nodes[node];
      uint8_t value = static_gate(n.op, int(n.fanin.size()), [&](int i) {
        int in = n.fanin[i];
        return chain_changed[in] == stamp ? chain_shift[in] : run.shift_value[in];
      });
      if (value == run.shift_value[node]) continue;
      chain_changed[node] = stamp;
      chain_shift[node] = value;
      push_fanout(node);
    }
  }

  auto blocked = [&](int node) { return run.shift_value[node] != SX && chain_changed[node] != stamp; };
  std::vector<int> work;
  auto add = [&](int node) {
    if (node < 0 || chain_matter[node] == stamp || blocked(node)) return;
    chain_matter[node] = stamp;
    work.push_back(node);
  };
  for (int node : run.observed_nodes) add(node);
  while (!work.empty()) {
    int node = work.back();
    work.pop_back();
    for (int in : model.nodes[node].fanin) add(in);
    int elem = model.node_elem[node];
    if (model.nodes[node].op == Op::ST && elem >= 0) {
      const Elem &e = model.elems[elem];
      for (int in : {e.next, e.enable, e.clear, e.preset}) add(in);
    }
  }
  bool reaches = chain_matters(site);
  for (int elem : model.clock_path_elems[site]) reaches = reaches || chain_matters(model.elems[elem].state);
  return reaches;
}

Rails SatAtpg::Impl::chain_faulty(int node, int frame) {
  if (chain_mark[node] == chain_stamp) return chain_values[node];
  return chain_good(node, frame);
}

void SatAtpg::Impl::chain_set(int node, Rails rails, const uint64_t *reach) {
  chain_values[node] = rails;
  chain_mark[node] = chain_stamp;
  for (int i = elem_use_offset[node]; i < elem_use_offset[node + 1]; i++) {
    int elem = elem_use[i];
    if (chain_candidate[elem] == chain_stamp || !chain_matters(model.elems[elem].state)) continue;
    chain_candidate[elem] = chain_stamp;
    chain_candidates.push_back(elem);
  }
  for (int out : model.fanout[node]) {
    if (chain_queued[out] == chain_stamp || !chain_matters(out) || !((reach[out >> 6] >> (out & 63)) & 1)) continue;
    chain_queued[out] = chain_stamp;
    int level = model.nodes[out].level;
    chain_buckets[level].push_back(out);
    chain_low = std::min(chain_low, level);
    chain_high = std::max(chain_high, level);
  }
}

// Faulty values of one frame, from the site and the differing states, only
// where they differ from the good ones
void SatAtpg::Impl::chain_frame(int frame, const std::vector<std::pair<int, Rails>> &diffs) {
  if (++chain_stamp == 0) {
    for (auto *stamps : {&chain_mark, &chain_queued, &chain_candidate, &chain_diff_mark})
      std::fill(stamps->begin(), stamps->end(), 0);
    chain_stamp = 1;
  }
  chain_candidates.clear();
  chain_low = INT_MAX;
  chain_high = -1;
  const uint64_t *reach = chain->reach[chain->frame_kind[frame]].data();
  if (chain_matters(site) && chain_good(site, frame) != stuck) chain_set(site, stuck, reach);
  for (const auto &diff : diffs) {
    int node = model.elems[diff.first].state;
    if (node != site) chain_set(node, diff.second, reach);
  }
  for (int level = chain_low; level <= chain_high; level++) {
    std::vector<int> &bucket = chain_buckets[level];
    for (size_t i = 0; i < bucket.size(); i++) {
      int node = bucket[i];
      if (node == site) continue;
      const Node &n = model.nodes[node];
      chain_inputs.resize(n.fanin.size());
      for (size_t k = 0; k < n.fanin.size(); k++) chain_inputs[k] = chain_faulty(n.fanin[k], frame);
      Rails rails = gate(n.op, chain_inputs);
      if (rails != chain_good(node, frame)) chain_set(node, rails, reach);
    }
    bucket.clear();
  }
}

// State differences after the frame's event. A flop that the fault keeps
// from being clocked holds its state in the faulty machine.
void SatAtpg::Impl::chain_event(int frame, const std::vector<std::pair<int, Rails>> &diffs,
                                std::vector<std::pair<int, Rails>> &next) {
  const ChainRun &run = *chain;
  int event = run.frame_event[frame];
  int epoch = run.frame_epoch[frame];
  uint64_t edges = run.event_edges[event];
  auto add = [&](int elem) {
    if (chain_candidate[elem] == chain_stamp) return;
    chain_candidate[elem] = chain_stamp;
    chain_candidates.push_back(elem);
  };
  for (size_t i = 0; i < diffs.size(); i++) {
    add(diffs[i].first);
    chain_diff_index[diffs[i].first] = int(i);
    chain_diff_mark[diffs[i].first] = chain_stamp;
  }
  for (int elem : model.clock_path_elems[site])
    if (listed(edges, model.elems[elem]) && chain_matters(model.elems[elem].state)) add(elem);
  std::sort(chain_candidates.begin(), chain_candidates.end());

  for (int elem : chain_candidates) {
    const Elem &e = model.elems[elem];
    bool faulty_clocked = listed(edges, e) && !is_held(elem);
    int nodes[4] = {e.next, e.enable, e.clear, e.preset};
    bool reads[4] = {e.kind == ElemKind::LATCH || faulty_clocked, faulty_clocked, true, true};
    Rails in[4];
    for (int i = 0; i < 4; i++) {
      in[i] = i == 1 ? static_rails(S1) : static_rails(S0);
      if (nodes[i] >= 0 && reads[i]) in[i] = chain_faulty(nodes[i], frame);
    }
    bool differs = chain_diff_mark[elem] == chain_stamp;
    Rails before = differs ? diffs[chain_diff_index[elem]].second : chain_good_state(elem, epoch);
    Rails rails = update(e, faulty_clocked, in[1], in[0], before, in[2], in[3]);
    if (rails != chain_good_state(elem, epoch + 1)) next.push_back({elem, rails});
  }
}

SatResult SatAtpg::Impl::solve_chain(int fault, int64_t conflict_limit) {
  if (!chain) {
    chain = shared_chain_run(model);
    chain_matter.assign(node_count, 0);
    chain_changed.assign(node_count, 0);
    chain_seen.assign(node_count, 0);
    chain_shift.assign(node_count, SX);
    chain_values.assign(node_count, Rails());
    chain_mark.assign(node_count, 0);
    chain_queued.assign(node_count, 0);
    chain_candidate.assign(elem_count, 0);
    chain_buckets.assign(model.max_level + 1, {});
    chain_diff_index.assign(elem_count, -1);
    chain_diff_mark.assign(elem_count, 0);
  }
  const ChainRun &run = *chain;
  stats.calls++;
  const Fault &f = model.faults.at(fault);
  site = f.node;
  stuck = static_rails(f.value ? S1 : S0);
  fixed = nullptr;
  next_call();
  for (int elem : model.clock_path_elems[site]) held_stamp[elem] = stamp;
  reset_cnf();
  chain_nodes.clear();
  chain_states.clear();
  chain_sources.clear();
  chain_stack.clear();
  for (auto &bucket : chain_buckets) bucket.clear();

  // Escape conditions: the faulty machine equals the good value at every
  // compared observation
  bool detected = false;
  int64_t conditions = 0;
  auto compare = [&](Rails faulty_rails, uint8_t value) {
    int lit = value == S1 ? faulty_rails.one : faulty_rails.zero;
    if (lit == -TRUE) detected = true;
    if (lit == TRUE || lit == -TRUE) return;
    clause({lit});
    conditions++;
  };
  try {
    if (chain_find_matter()) {
      std::vector<std::pair<int, Rails>> diffs, next;
      size_t strobe = 0, unload = 0;
      for (int frame = 0; frame <= run.last_frame && !detected; frame++) {
        chain_frame(frame, diffs);
        for (; strobe < run.strobes.size() && run.strobes[strobe].frame == frame; strobe++) {
          const ChainObservation &obs = run.strobes[strobe];
          if (chain_mark[obs.node] == chain_stamp) compare(chain_values[obs.node], obs.value);
        }
        if (run.frame_event[frame] < 0) continue;
        next.clear();
        chain_event(frame, diffs, next);
        diffs.swap(next);
        int epoch = run.frame_epoch[frame] + 1;
        for (; unload < run.unloads.size() && run.unloads[unload].epoch <= epoch; unload++) {
          const ChainObservation &obs = run.unloads[unload];
          if (obs.epoch < epoch) continue;
          for (const auto &diff : diffs)
            if (diff.first == obs.elem) compare(diff.second, obs.value);
        }
      }
    }
  } catch (const SizeLimit &) {
    stats.size_aborts++;
    stats.variables += vars;
    stats.clauses += clause_count;
    return SatResult::ABORT;
  }
  stats.variables += vars;
  stats.clauses += clause_count;
  if (detected) return SatResult::UNSAT;
  if (conditions == 0) return SatResult::SAT;

  stats.solver_calls++;
  CaDiCaL::Solver solver;
  ConflictCounter counter;
  solver.set("quiet", 1);
  solver.connect_learner(&counter);
  solver.reserve(vars);
  for (int lit : clauses) solver.add(lit);
  if (conflict_limit >= 0) solver.limit("conflicts", int(std::min<int64_t>(conflict_limit, INT_MAX)));
  int status = solver.solve();
  stats.conflicts += counter.learned;
  solver.disconnect_learner();
  if (status == 20) return SatResult::UNSAT;
  if (status == 10) return SatResult::SAT;
  return SatResult::ABORT;
}

// PUBLIC

SatAtpg::SatAtpg(const Model &model, const std::string &procedure) : impl_(new Impl(model, procedure)) {}
SatAtpg::SatAtpg(SatAtpg &&other) noexcept = default;
SatAtpg &SatAtpg::operator=(SatAtpg &&other) noexcept = default;
SatAtpg::~SatAtpg() = default;

SatResult SatAtpg::solve(int fault, SatModel model, int64_t conflict_limit, Cube *cube, const Cube *fixed) {
  return impl_->solve(fault, model, conflict_limit, cube, fixed);
}

void SatAtpg::set_variable_limit(int64_t variables) { impl_->variable_limit = variables; }

const SatStats &SatAtpg::stats() const { return impl_->stats; }

}  // namespace atpg
