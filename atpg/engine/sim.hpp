#pragma once

#include "model.hpp"

#include <cstdint>
#include <memory>
#include <string>
#include <vector>

namespace atpg {

// Three-valued word of 64 lanes: a lane is 1 in `one`, 0 in `zero`, X in neither
struct Word {
  uint64_t one = 0;
  uint64_t zero = 0;
};

// Up to 64 patterns, one lane each. bits[i] holds pattern input i of
// Model::pattern_width() (pattern_pis first, then scan_elems), lane k for pattern k.
struct PatternBlock {
  int count = 0;
  std::vector<uint64_t> bits;
};

// One observation of a procedure: a primary output at a strobe step, or a scan
// flop at the unload step
struct Observation {
  int step;        // index into the procedure's steps
  int po = -1;     // po index for a strobe
  int elem = -1;   // elem for the unload
};

// Expected response of a block: values[o] for observation o of observations()
struct Response {
  std::vector<Observation> observations;
  std::vector<Word> values;
};

struct Detection {
  uint64_t lanes = 0;     // patterns of the block that detect the fault
  int lane = -1;          // first detecting pattern (lowest lane)
  int observation = -1;   // first observation (in observation order) that detects it in that lane
  bool carried = false;   // that difference passed through a state updated by an earlier event
};

// Good and faulty simulation of one procedure. Thread-safe for concurrent
// fault_simulate calls after good_simulate.
//
// A strobe observes every primary output, except in the procedure named
// `chaintest`, whose strobes observe only the chains' scan outputs (in po
// order). The observation list is fixed by the constructor.
class Simulator {
 public:
  Simulator(const Model &model, const Procedure &procedure);
  ~Simulator();
  Simulator(Simulator &&) noexcept;
  Simulator &operator=(Simulator &&) noexcept;

  // Fault-free run of a block, keeping what fault simulation needs
  void good_simulate(const PatternBlock &block);
  const Response &response() const;

  // Faults against the last good run: one Detection per fault id in `faults`,
  // `threads` workers, results in the order of `faults` whatever the thread count
  std::vector<Detection> fault_simulate(const std::vector<int> &faults, int threads);

  // The chain test: a procedure without P values, one lane. A fault on a
  // flop's clock path counts as detected only if it is detected with the held
  // flops starting at 0 and again starting at 1. Fills response() with the
  // good values of its observations.
  std::vector<Detection> chain_test(const std::vector<int> &faults, int threads);

  // Good values of the last good_simulate: a node in the frame that an event
  // or strobe step evaluates, and an element's state after a step. Both throw
  // when the procedure is too long for its frames to be kept (chaintest).
  Word good_value(int step, int node) const;
  Word good_state(int step, int elem) const;

  struct Impl;

 private:
  std::unique_ptr<Impl> impl_;
};

// Nodes whose value is constant from tie cells alone (every input, state and
// unknown source free): -1 not constant, else 0 or 1
std::vector<int8_t> tied_values(const Model &model);

}  // namespace atpg
