#pragma once

#include "sim.hpp"

#include <climits>
#include <condition_variable>
#include <cstdint>
#include <functional>
#include <memory>
#include <mutex>
#include <thread>
#include <vector>

namespace atpg {

// WORD OPERATIONS
constexpr uint64_t ALL_LANES = ~0ull;

inline Word word_zero() { return {0, ALL_LANES}; }
inline Word word_one() { return {ALL_LANES, 0}; }
inline Word word_x() { return {0, 0}; }
inline Word word_bits(uint64_t bits) { return {bits, ~bits}; }

inline uint64_t differ(Word a, Word b) { return (a.one ^ b.one) | (a.zero ^ b.zero); }
inline uint64_t detects(Word good, Word faulty) { return (good.one & faulty.zero) | (good.zero & faulty.one); }

// An unknown enable keeps the lanes where next and state agree
inline Word clocked_state(Word enable, Word next, Word state) {
  uint64_t unknown = ~(enable.one | enable.zero);
  return {(enable.one & next.one) | (enable.zero & state.one) | (unknown & next.one & state.one),
          (enable.one & next.zero) | (enable.zero & state.zero) | (unknown & next.zero & state.zero)};
}

inline Word apply_clear(Word value, Word clear) { return {value.one & clear.zero, value.zero | clear.one}; }
inline Word apply_preset(Word value, Word preset) { return {value.one | preset.one, value.zero & preset.zero}; }

// COMPILED CIRCUIT
struct Circuit {
  explicit Circuit(const Model &model);

  int count = 0;
  int levels = 0;
  std::vector<uint8_t> op;
  std::vector<int32_t> level;
  std::vector<int32_t> fanin_start, fanin;
  std::vector<int32_t> fanout_start, fanout;
  std::vector<std::pair<int32_t, int32_t>> fanout_level;  // fanout with its level, for scheduling
  std::vector<int32_t> reader_start, reader;  // elems reading a node as next, enable, clear or preset
  std::vector<int32_t> source;                // pi of a PI node, elem of an ST node, else -1

  template <class Read>
  Word evaluate(int node, Read read) const {
    const int32_t *in = fanin.data() + fanin_start[node];
    int size = fanin_start[node + 1] - fanin_start[node];
    switch (Op(op[node])) {
      case Op::BUF:
        return read(in[0]);
      case Op::NOT: {
        Word a = read(in[0]);
        return {a.zero, a.one};
      }
      case Op::AND:
      case Op::NAND: {
        uint64_t one = ALL_LANES, zero = 0;
        for (int i = 0; i < size; i++) {
          Word a = read(in[i]);
          one &= a.one;
          zero |= a.zero;
        }
        return Op(op[node]) == Op::AND ? Word{one, zero} : Word{zero, one};
      }
      case Op::OR:
      case Op::NOR: {
        uint64_t one = 0, zero = ALL_LANES;
        for (int i = 0; i < size; i++) {
          Word a = read(in[i]);
          one |= a.one;
          zero &= a.zero;
        }
        return Op(op[node]) == Op::OR ? Word{one, zero} : Word{zero, one};
      }
      case Op::XOR:
      case Op::XNOR: {
        Word acc = read(in[0]);
        for (int i = 1; i < size; i++) {
          Word b = read(in[i]);
          acc = {(acc.one & b.zero) | (acc.zero & b.one), (acc.one & b.one) | (acc.zero & b.zero)};
        }
        return Op(op[node]) == Op::XOR ? acc : Word{acc.zero, acc.one};
      }
      case Op::C0:
        return word_zero();
      case Op::C1:
        return word_one();
      default:
        return word_x();
    }
  }
};

// FAULTY MACHINE
// A state element whose faulty value differs from the good one. `taint` holds
// the lanes in which that difference is carried (see Propagator::run).
struct StateDiff {
  int elem;
  Word value;
  uint64_t taint;
};

// A stuck node: stuck at 1 in the lanes of `ones`, at 0 in the rest of `mask`.
// Capture simulation puts one fault in every lane, the chain test a fault of
// its own in each lane (two lanes for a clock-path fault).
struct Site {
  int node;
  uint64_t mask;
  uint64_t ones;
};

// A flop that a clock-path fault keeps from being clocked, in `lanes`
struct Held {
  int elem;
  uint64_t lanes;
};

// Per-thread work space of the event-driven propagation, one slot a node so
// that a visit reads one place. A node holds a faulty value only while its
// mark equals `current`; otherwise it has its good value.
struct Slot {
  Word value;
  uint64_t taint;
  uint32_t mark;
  uint32_t queued;
  uint32_t site_mark;
  int32_t site_index;
};

struct Scratch {
  Scratch(const Circuit &circuit, int elems);

  std::vector<Slot> slot;
  std::vector<uint32_t> elem_mark, held_mark;
  std::vector<uint64_t> elem_taint, held_lanes;
  std::vector<std::vector<int32_t>> bucket;
  std::vector<int32_t> candidates;
  std::vector<int32_t> touched;  // nodes given a faulty value, in order
  std::vector<StateDiff> diffs, next_diffs;
  std::vector<Site> sites;
  std::vector<Held> held;
  std::vector<std::pair<int, int>> unload_order;
  std::vector<uint32_t> visit;
  uint32_t current = 0;
  uint32_t visit_current = 0;

  void next_frame();
  bool faulty(int node) const { return slot[node].mark == current; }
};

// The faulty machines of one word, frame by frame, against stored good values
class Propagator {
 public:
  Propagator(const Model &model, const Circuit &circuit) : model_(model), circuit_(circuit) {}

  // Faulty values of one frame from the stuck sites and the state differences.
  // Only nodes in `allowed` (a bit set, null for every node) take a difference.
  // Lanes are tainted where a difference was read from a state element into
  // the frame's logic: a differing ST node is tainted in every lane it
  // differs in, a stuck lane in none, and a gate in the lanes where it differs
  // and some differing fanin is tainted.
  void run(const Word *good, const std::vector<Site> &sites, const std::vector<StateDiff> &diffs,
           const uint64_t *allowed, Scratch &scratch) const;

  // The same frame evaluated node by node, for a word whose differences
  // spread over much of the circuit, where scheduling costs more than it saves.
  // Every node and every element is left marked. Returns the number of
  // differing nodes.
  int run_dense(const Word *good, const std::vector<Site> &sites, const std::vector<StateDiff> &diffs,
                Scratch &scratch) const;

  // State differences after an event that lists `listed` (clock * 2 + fall),
  // from the frame that run() left in scratch
  void update(const uint8_t *listed, const Word *good, const Word *good_after, const std::vector<Held> &held,
              Scratch &scratch, std::vector<StateDiff> &out) const;

  Word read(const Word *good, const Scratch &scratch, int node) const {
    return scratch.faulty(node) ? scratch.slot[node].value : good[node];
  }
  uint64_t taint(const Scratch &scratch, int node) const {
    return node >= 0 && scratch.faulty(node) ? scratch.slot[node].taint : 0;
  }

 private:
  const Model &model_;
  const Circuit &circuit_;
};

inline Word force(Word value, const Site &site) {
  return {(value.one & ~site.mask) | site.ones, (value.zero & ~site.mask) | (site.mask & ~site.ones)};
}

// Runs work(thread) on a fixed set of threads, the calling thread as thread 0
class WorkerPool {
 public:
  explicit WorkerPool(int threads);
  ~WorkerPool();
  void run(const std::function<void(int)> &work);
  int size() const { return int(threads_.size()) + 1; }

 private:
  void loop(int thread);

  std::vector<std::thread> threads_;
  std::mutex mutex_;
  std::condition_variable start_, done_;
  const std::function<void(int)> *work_ = nullptr;
  uint64_t generation_ = 0;
  int running_ = 0;
  bool stop_ = false;
};

// SIMULATOR STATE
struct Simulator::Impl {
  Impl(const Model &model, const Procedure &procedure);

  const Model &model;
  const Procedure &procedure;
  Circuit circuit;
  Propagator propagator;
  int elems;

  // procedure layout
  std::vector<int> strobe_pos;
  std::vector<int> step_frame;         // frame evaluated by an event or strobe step, else -1
  std::vector<int> step_version;       // state version after the step
  std::vector<int> observation_start;  // first observation of a strobe or unload step
  std::vector<std::vector<uint8_t>> step_listed;  // event steps: clock * 2 + fall listed
  std::vector<int> pattern_index;      // pi: position in the pattern, else -1
  std::vector<int> scan_position;      // elem: position in Model::scan_elems, else -1
  int frame_count = 0;
  int version_count = 0;
  bool has_pattern_values = false;

  // last good run
  Response response;
  bool stored = false;
  uint64_t lane_mask = 0;
  std::vector<Word> frames;    // frame_count x nodes
  std::vector<Word> versions;  // version_count x elems

  // work spaces kept between calls
  std::mutex pool_mutex;
  std::vector<std::unique_ptr<Scratch>> pool;

  std::unique_ptr<Scratch> take_scratch();
  void give_scratch(std::unique_ptr<Scratch> scratch);

  void evaluate_frame(Word *values, const std::vector<Word> &pis, const std::vector<Word> &state) const;
  void next_states(const uint8_t *listed, const Word *values, const std::vector<Word> &state,
                   std::vector<Word> &after) const;
  Detection simulate_fault(int fault, Scratch &scratch) const;
  std::vector<Word> chain_constants() const;
  std::vector<Detection> chain_test(const std::vector<int> &faults, int threads);
};

}  // namespace atpg
