#pragma once

#include "model.hpp"

#include <cstdint>
#include <memory>
#include <string>
#include <vector>

namespace atpg {

enum class SatModel { TEST, RELAXED, HELD, HELD_FRAME, CHAIN };
enum class SatResult { SAT, UNSAT, ABORT };

// A test cube over Model::pattern_width() inputs: 0, 1 or -1 (free)
using Cube = std::vector<int8_t>;

struct SatStats {
  int64_t calls = 0;
  int64_t solver_calls = 0;  // calls that reached the solver; the others had no observable difference
  int64_t conflicts = 0;     // clauses learned by the solver, one per analysed conflict
  int64_t variables = 0;
  int64_t clauses = 0;
  int64_t size_aborts = 0;   // calls cut off by the variable limit
};

// SAT-based test generation and untestability proofs for single stuck-at
// faults, per the section "Classification models" of the model format. One
// instance per thread and pattern procedure: TEST and HELD run over the named
// procedure's frames, RELAXED and HELD_FRAME over the clock settings of every
// pattern procedure of the model.
//
// CHAIN asks the opposite question of the other models: SAT when some
// initial state and macro output values let the faulty machine pass the
// chain test (procedure chaintest) at every strobe that the tester compares,
// UNSAT when every die with the fault fails it. Its good run is built at the
// first CHAIN call and shared by the instances on one model. Give CHAIN a
// variable limit: a fault near the root of the scan enable tree puts whole
// chains in functional mode for every cycle, and its CNF outgrows the memory.
class SatAtpg {
 public:
  explicit SatAtpg(const Model &model, const std::string &procedure = "capture");
  SatAtpg(SatAtpg &&other) noexcept;
  SatAtpg &operator=(SatAtpg &&other) noexcept;
  ~SatAtpg();

  // TEST: SAT fills `cube` with the inputs that justify the detection and
  // with every input of `fixed`, and leaves the rest as they were. `fixed`
  // (may be null) holds inputs that must keep their values, for dynamic
  // compaction. The other models ignore cube and fixed. The budget is in
  // solver conflicts (negative: none).
  SatResult solve(int fault, SatModel model, int64_t conflict_limit, Cube *cube, const Cube *fixed);

  // A call whose CNF grows past this many variables returns ABORT before
  // the solver runs (negative: no limit, the default)
  void set_variable_limit(int64_t variables);

  const SatStats &stats() const;

 private:
  struct Impl;
  std::unique_ptr<Impl> impl_;
};

}  // namespace atpg
