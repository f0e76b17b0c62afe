#include "model.hpp"
#include "sat.hpp"
#include "sim.hpp"

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <map>
#include <memory>
#include <stdexcept>
#include <string>
#include <thread>
#include <vector>

using namespace atpg;

namespace {

// SETTINGS
struct Settings {
  std::string model_path;
  std::string out;
  int threads = 8;
  uint64_t seed = 1;
  int random_blocks = 16;         // upper bound on random blocks of 64 patterns
  int random_stop = 8;            // stop after a block that detects fewer new faults
  int64_t test_conflicts = 20000;
  int64_t merge_conflicts = 2000;
  int64_t proof_conflicts = 100000;
  int64_t chain_variables = 2000000;
  int merge_tries = 200;          // SAT merges tried for one pattern
  int batch_per_thread = 400;
  int guard_seconds = 0;          // whole-run guard, 0 none
  int sat_limit = -1;             // SAT targets, -1 all (for short test runs)
};

enum Class : uint8_t { NONE, DC, DR, DS, TI, RE, UT, ML, AB, ND };
const char *class_names[] = {"--", "DC", "DR", "DS", "TI", "RE", "UT", "ML", "AB", "ND"};

struct FaultResult {
  Class cls = NONE;
  int pattern = -1;
  std::string observation = "-";
  bool carried = false;
};

struct Pattern {
  std::vector<int8_t> bits;  // pattern inputs, 0 or 1
  bool sat = false;
  bool reset = false;        // applied by the reset procedure, else by capture
};

uint64_t splitmix(uint64_t &state) {
  uint64_t z = (state += 0x9E3779B97F4A7C15ull);
  z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
  z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
  return z ^ (z >> 31);
}

double seconds_since(std::chrono::steady_clock::time_point start) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

std::string observation_name(const Model &model, const Procedure &proc, const Response &response, int index) {
  if (index < 0) return "-";
  const Observation &obs = response.observations[index];
  if (obs.elem >= 0) return "unload:" + model.elems[obs.elem].name;
  return "strobe:" + proc.steps[obs.step].label + ":" + model.po_names[obs.po];
}

PatternBlock make_block(const Model &model, const std::vector<Pattern> &patterns, size_t first, size_t count) {
  PatternBlock block;
  block.count = int(count);
  block.bits.assign(model.pattern_width(), 0);
  for (int lane = 0; lane < block.count; lane++) {
    const auto &bits = patterns[first + lane].bits;
    for (int i = 0; i < model.pattern_width(); i++)
      if (bits[i]) block.bits[i] |= 1ull << lane;
  }
  return block;
}

// Runs of at most 64 patterns of one procedure from first to end, as one
// block each: visit(first, count)
template <typename Visit>
void for_each_block(const std::vector<Pattern> &patterns, size_t first, size_t end, Visit visit) {
  while (first < end) {
    size_t stop = first + 1;
    while (stop < end && stop - first < 64 && patterns[stop].reset == patterns[first].reset) stop++;
    visit(first, stop - first);
    first = stop;
  }
}

}  // namespace

int main(int argc, char **argv) {
  Settings settings;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) throw std::runtime_error("missing value for " + arg);
      return argv[++i];
    };
    if (arg == "--model") settings.model_path = value();
    else if (arg == "--out") settings.out = value();
    else if (arg == "--threads") settings.threads = std::stoi(value());
    else if (arg == "--seed") settings.seed = std::stoull(value());
    else if (arg == "--random-blocks") settings.random_blocks = std::stoi(value());
    else if (arg == "--random-stop") settings.random_stop = std::stoi(value());
    else if (arg == "--test-conflicts") settings.test_conflicts = std::stoll(value());
    else if (arg == "--merge-conflicts") settings.merge_conflicts = std::stoll(value());
    else if (arg == "--proof-conflicts") settings.proof_conflicts = std::stoll(value());
    else if (arg == "--chain-variables") settings.chain_variables = std::stoll(value());
    else if (arg == "--merge-tries") settings.merge_tries = std::stoi(value());
    else if (arg == "--batch-per-thread") settings.batch_per_thread = std::stoi(value());
    else if (arg == "--guard-seconds") settings.guard_seconds = std::stoi(value());
    else if (arg == "--sat-limit") settings.sat_limit = std::stoi(value());
    else {
      std::cerr << "unknown option " << arg << "\n";
      return 2;
    }
  }
  if (settings.model_path.empty() || settings.out.empty()) {
    std::cerr << "usage: atpg_engine --model FILE --out DIR [--threads N --seed N ...]\n";
    return 2;
  }

  auto start = std::chrono::steady_clock::now();
  if (settings.guard_seconds > 0) {
    // The guard only ends a run that hangs; budgets are in conflicts
    std::thread([limit = settings.guard_seconds]() {
      std::this_thread::sleep_for(std::chrono::seconds(limit));
      std::cerr << "ATPG FAIL: run exceeded its guard of " << limit << " s\n";
      std::_Exit(3);
    }).detach();
  }

  Model model = load_model(settings.model_path);
  const Procedure &capture = model.procedure("capture");
  const Procedure &chaintest = model.procedure("chaintest");
  const Procedure *reset = model.find_procedure("reset");
  int width = model.pattern_width();
  std::vector<int> reps;
  for (int id = 0; id < int(model.faults.size()); id++)
    if (model.faults[id].rep == id) reps.push_back(id);
  std::vector<FaultResult> results(model.faults.size());
  std::map<std::string, double> times;
  std::map<std::string, int64_t> counts;
  std::cerr << "model: " << model.nodes.size() << " nodes, " << model.elems.size() << " elements, " << model.faults.size()
            << " faults, " << reps.size() << " collapsed, pattern width " << width
            << (reset ? ", reset capture procedure" : "") << "\n";

  auto remaining = [&]() {
    std::vector<int> list;
    for (int id : reps)
      if (results[id].cls == NONE) list.push_back(id);
    return list;
  };

  // TIED FAULTS
  auto phase_start = std::chrono::steady_clock::now();
  std::vector<int8_t> tied = tied_values(model);
  for (int id : reps)
    if (tied[model.faults[id].node] == int(model.faults[id].value)) results[id].cls = TI;
  int64_t spare_faults = 0;
  for (int id : reps)
    if (model.spare_node[model.faults[id].node]) {
      results[id].cls = TI;
      results[id].observation = "spare";
      spare_faults++;
    }
  counts["spare_classes"] = spare_faults;
  times["tied"] = seconds_since(phase_start);

  // CHAIN TEST
  phase_start = std::chrono::steady_clock::now();
  {
    Simulator chain(model, chaintest);
    std::vector<int> list = remaining();
    std::vector<Detection> detections = chain.chain_test(list, settings.threads);
    const Response &response = chain.response();
    for (size_t i = 0; i < list.size(); i++)
      if (detections[i].lanes) {
        results[list[i]].cls = DC;
        results[list[i]].observation = observation_name(model, chaintest, response, detections[i].observation);
      }
  }
  times["chain"] = seconds_since(phase_start);
  std::cerr << "chain test: " << seconds_since(start) << " s\n";

  // RANDOM PATTERNS
  phase_start = std::chrono::steady_clock::now();
  Simulator simulator(model, capture);
  std::unique_ptr<Simulator> reset_simulator;
  if (reset) reset_simulator = std::make_unique<Simulator>(model, *reset);
  auto simulator_of = [&](const Pattern &pattern) -> Simulator & {
    return pattern.reset ? *reset_simulator : simulator;
  };
  auto procedure_of = [&](const Pattern &pattern) -> const Procedure & { return pattern.reset ? *reset : capture; };
  std::vector<Pattern> patterns;
  uint64_t random_state = settings.seed;
  for (int block_index = 0; block_index < settings.random_blocks; block_index++) {
    std::vector<Pattern> block_patterns(64);
    for (auto &pattern : block_patterns) {
      pattern.bits.resize(width);
      for (int i = 0; i < width; i += 64) {
        uint64_t word = splitmix(random_state);
        for (int j = i; j < std::min(width, i + 64); j++) pattern.bits[j] = (word >> (j - i)) & 1;
      }
    }
    PatternBlock block = make_block(model, block_patterns, 0, 64);
    simulator.good_simulate(block);
    std::vector<int> list = remaining();
    std::vector<Detection> detections = simulator.fault_simulate(list, settings.threads);
    std::vector<int> first_detects(64, 0);
    int detected = 0;
    for (size_t i = 0; i < list.size(); i++)
      if (detections[i].lanes) {
        first_detects[detections[i].lane]++;
        detected++;
      }
    std::vector<int> kept_index(64, -1);
    for (int lane = 0; lane < 64; lane++)
      if (first_detects[lane]) {
        kept_index[lane] = int(patterns.size());
        patterns.push_back(block_patterns[lane]);
      }
    for (size_t i = 0; i < list.size(); i++)
      if (detections[i].lanes) {
        results[list[i]].cls = DR;
        results[list[i]].pattern = kept_index[detections[i].lane];
      }
    std::cerr << "random block " << block_index << ": " << detected << " detected, " << list.size() - detected
              << " left, " << patterns.size() << " patterns\n";
    if (detected < settings.random_stop) break;
  }
  counts["random_patterns"] = int64_t(patterns.size());
  times["random"] = seconds_since(phase_start);

  // SAT PATTERNS AND PROOFS
  // Each round hands every thread a fixed slice of the remaining faults. A
  // thread builds patterns from its slice with dynamic compaction and decides
  // the faults that the test model cannot detect. The new patterns are then
  // simulated against every remaining fault, in thread order, so that the
  // result does not depend on timing.
  phase_start = std::chrono::steady_clock::now();
  std::vector<SatAtpg> solvers, reset_solvers;
  for (int t = 0; t < settings.threads; t++) {
    solvers.emplace_back(model);
    if (reset) reset_solvers.emplace_back(model, "reset");
  }
  std::vector<uint8_t> targeted(model.faults.size(), 0);

  // Faults in id order sit side by side in the netlist and ask for the same
  // scan cells, so each round takes them in a seeded random order
  std::vector<int> sat_order = remaining();
  uint64_t order_state = settings.seed ^ 0x5A5A5A5Aull;
  for (size_t i = sat_order.size(); i > 1; i--) std::swap(sat_order[i - 1], sat_order[splitmix(order_state) % i]);
  int64_t sat_mismatches = 0, sat_targets = 0, chain_aborts = 0;
  while (true) {
    std::vector<int> list;
    for (int id : sat_order)
      if (!targeted[id] && results[id].cls == NONE) list.push_back(id);
    if (list.empty()) break;
    if (settings.sat_limit >= 0 && sat_targets >= settings.sat_limit) break;
    size_t round_size = std::min(list.size(), size_t(settings.threads) * settings.batch_per_thread);
    list.resize(round_size);
    sat_targets += int64_t(round_size);

    struct ThreadOut {
      std::vector<Cube> cubes;
      std::vector<Cube> reset_cubes;
      std::vector<std::pair<int, Class>> decided;
      std::vector<std::pair<int, std::string>> aborted;
      std::vector<std::pair<int, std::string>> notes;
      int64_t chain_aborts = 0;
    };
    std::vector<ThreadOut> outs(settings.threads);
    std::vector<std::thread> workers;
    for (int t = 0; t < settings.threads; t++) {
      workers.emplace_back([&, t]() {
        size_t begin = round_size * t / settings.threads, end = round_size * (t + 1) / settings.threads;
        SatAtpg &solver = solvers[t];
        SatAtpg *reset_solver = reset ? &reset_solvers[t] : nullptr;
        ThreadOut &out = outs[t];
        std::vector<std::pair<int, Cube>> candidates, reset_candidates;
        for (size_t i = begin; i < end; i++) {
          int fault = list[i];
          targeted[fault] = 1;
          Cube cube(width, -1);
          SatResult result = solver.solve(fault, SatModel::TEST, settings.test_conflicts, &cube, nullptr);
          if (result == SatResult::SAT) {
            candidates.push_back({fault, cube});
            continue;
          }
          // A fault that capture cannot test may still show after the reset
          // pulse, and only UNSAT in both procedures goes on to the proofs
          const char *where = "test";
          if (reset_solver) {
            Cube reset_cube(width, -1);
            SatResult reset_result =
                reset_solver->solve(fault, SatModel::TEST, settings.test_conflicts, &reset_cube, nullptr);
            if (reset_result == SatResult::SAT) {
              reset_candidates.push_back({fault, reset_cube});
              continue;
            }
            if (reset_result == SatResult::ABORT && result != SatResult::ABORT) {
              result = SatResult::ABORT;
              where = "reset-test";
            }
          }
          if (result == SatResult::ABORT) {
            out.aborted.push_back({fault, where});
            continue;
          }
          SatResult relaxed = solver.solve(fault, SatModel::RELAXED, settings.proof_conflicts, nullptr, nullptr);
          if (relaxed == SatResult::UNSAT) {
            out.decided.push_back({fault, RE});
            continue;
          }
          if (relaxed == SatResult::ABORT) {
            out.aborted.push_back({fault, "relaxed"});
            continue;
          }
          SatResult held = solver.solve(fault, SatModel::HELD, settings.proof_conflicts, nullptr, nullptr);
          const char *held_where = "held";
          if (held == SatResult::UNSAT && reset_solver) {
            held = reset_solver->solve(fault, SatModel::HELD, settings.proof_conflicts, nullptr, nullptr);
            held_where = "reset-held";
          }
          if (held == SatResult::ABORT) {
            out.aborted.push_back({fault, held_where});
          } else if (held == SatResult::SAT) {
            out.decided.push_back({fault, ML});
          } else {
            // The flush may still fail every die although three-valued
            // simulation left the fault unknown. The variable limit keeps a
            // fault at the root of the scan enable tree from taking the
            // machine's memory.
            solver.set_variable_limit(settings.chain_variables);
            SatResult chain = solver.solve(fault, SatModel::CHAIN, settings.proof_conflicts, nullptr, nullptr);
            solver.set_variable_limit(-1);
            if (chain == SatResult::UNSAT) {
              out.decided.push_back({fault, DC});
              out.notes.push_back({fault, "chain-proof"});
              continue;
            }
            if (chain == SatResult::ABORT) out.chain_aborts++;

            // Untestable only through the capture order or the clock edges
            // when a single frame with the held inputs still detects it
            SatResult frame = solver.solve(fault, SatModel::HELD_FRAME, settings.proof_conflicts, nullptr, nullptr);
            out.decided.push_back({fault, UT});
            out.notes.push_back({fault, frame == SatResult::SAT ? "order" : frame == SatResult::UNSAT ? "-" : "order-aborted"});
          }
        }

        // Dynamic compaction: a cube that agrees with the pattern joins it
        // as it is, since every completion of a cube detects its fault, and
        // one that disagrees gets a new cube under the pattern's bits
        auto compact = [&](const std::vector<std::pair<int, Cube>> &found, SatAtpg &merger, std::vector<Cube> &cubes) {
          std::vector<uint8_t> used(found.size(), 0);
          for (size_t i = 0; i < found.size(); i++) {
            if (used[i]) continue;
            used[i] = 1;
            Cube cube = found[i].second;
            int tries = 0;
            for (size_t j = i + 1; j < found.size() && tries < settings.merge_tries; j++) {
              if (used[j]) continue;
              const Cube &other = found[j].second;
              bool agrees = true;
              for (int k = 0; k < width && agrees; k++)
                agrees = other[k] < 0 || cube[k] < 0 || other[k] == cube[k];
              if (agrees) {
                for (int k = 0; k < width; k++)
                  if (other[k] >= 0) cube[k] = other[k];
                used[j] = 1;
                continue;
              }
              tries++;
              Cube merged = cube;
              if (merger.solve(found[j].first, SatModel::TEST, settings.merge_conflicts, &merged, &cube) ==
                  SatResult::SAT) {
                cube = merged;
                used[j] = 1;
              }
            }
            cubes.push_back(cube);
          }
        };
        compact(candidates, solver, out.cubes);
        if (reset_solver) compact(reset_candidates, *reset_solver, out.reset_cubes);
      });
    }
    for (auto &worker : workers) worker.join();

    // Merge in thread order, each thread's capture patterns before its reset
    // patterns
    size_t first_new = patterns.size();
    auto add_pattern = [&](const Cube &cube, bool is_reset) {
      Pattern pattern;
      pattern.sat = true;
      pattern.reset = is_reset;
      pattern.bits.resize(width);
      uint64_t fill_state = settings.seed * 0x100000001B3ull + patterns.size();
      for (int i = 0; i < width; i++)
        pattern.bits[i] = cube[i] >= 0 ? cube[i] : int8_t(splitmix(fill_state) & 1);
      patterns.push_back(pattern);
    };
    for (int t = 0; t < settings.threads; t++) {
      for (const Cube &cube : outs[t].cubes) add_pattern(cube, false);
      for (const Cube &cube : outs[t].reset_cubes) add_pattern(cube, true);
      for (auto &[fault, cls] : outs[t].decided) results[fault].cls = cls;
      for (auto &[fault, note] : outs[t].notes) results[fault].observation = note;
      chain_aborts += outs[t].chain_aborts;
      for (auto &[fault, where] : outs[t].aborted) {
        results[fault].cls = AB;
        results[fault].observation = where;
      }
    }
    for_each_block(patterns, first_new, patterns.size(), [&](size_t first, size_t count) {
      Simulator &block_simulator = simulator_of(patterns[first]);
      block_simulator.good_simulate(make_block(model, patterns, first, count));
      std::vector<int> alive = remaining();
      std::vector<Detection> detections = block_simulator.fault_simulate(alive, settings.threads);
      for (size_t i = 0; i < alive.size(); i++)
        if (detections[i].lanes) {
          results[alive[i]].cls = DS;
          results[alive[i]].pattern = int(first) + detections[i].lane;
        }
    });
    // A targeted fault that SAT found a pattern for must now be detected
    for (int id : list)
      if (targeted[id] && results[id].cls == NONE) sat_mismatches++;
    std::cerr << "sat round: " << round_size << " targets, " << patterns.size() - first_new << " patterns, "
              << remaining().size() << " left, " << seconds_since(start) << " s\n";
  }
  counts["sat_targets"] = sat_targets;
  counts["sat_not_confirmed"] = sat_mismatches;
  counts["chain_proof_aborts"] = chain_aborts;
  times["sat"] = seconds_since(phase_start);

  // STATIC COMPACTION
  // Reverse-order fault simulation drops every pattern that detects nothing
  // that a later pattern does not already detect
  phase_start = std::chrono::steady_clock::now();
  std::vector<int> detected_faults;
  for (int id : reps)
    if (results[id].cls == DR || results[id].cls == DS) detected_faults.push_back(id);
  std::vector<uint8_t> keep(patterns.size(), 0);
  {
    std::vector<uint8_t> seen(model.faults.size(), 0);
    std::vector<Pattern> reversed(patterns.rbegin(), patterns.rend());
    for_each_block(reversed, 0, reversed.size(), [&](size_t first, size_t count) {
      Simulator &block_simulator = simulator_of(reversed[first]);
      block_simulator.good_simulate(make_block(model, reversed, first, count));
      std::vector<int> alive;
      for (int id : detected_faults)
        if (!seen[id]) alive.push_back(id);
      std::vector<Detection> detections = block_simulator.fault_simulate(alive, settings.threads);
      for (size_t i = 0; i < alive.size(); i++)
        if (detections[i].lanes) {
          seen[alive[i]] = 1;
          keep[patterns.size() - 1 - (first + detections[i].lane)] = 1;
        }
    });
  }
  std::vector<Pattern> final_patterns;
  for (size_t i = 0; i < patterns.size(); i++)
    if (keep[i]) final_patterns.push_back(patterns[i]);
  counts["patterns_before_compaction"] = int64_t(patterns.size());
  patterns.swap(final_patterns);

  // FINAL FAULT SIMULATION
  // The final set is simulated once more against every fault that is not
  // decided otherwise, and writes the expected responses
  for (int id : reps)
    if (results[id].cls == DR || results[id].cls == DS) {
      results[id].cls = NONE;
      results[id].pattern = -1;
      results[id].observation = "-";
    }
  std::ofstream pattern_file(settings.out + "/patterns.txt");
  int64_t masked = 0, strobed = 0, contradictions = 0;
  for_each_block(patterns, 0, patterns.size(), [&](size_t first, size_t count) {
    Simulator &block_simulator = simulator_of(patterns[first]);
    const Procedure &procedure = procedure_of(patterns[first]);
    PatternBlock block = make_block(model, patterns, first, count);
    block_simulator.good_simulate(block);
    const Response &response = block_simulator.response();
    // Faults proven untestable are simulated too: a detection of one of them
    // is a defect of the program
    std::vector<int> alive;
    for (int id : reps)
      if (results[id].cls != DC && results[id].cls != DR && results[id].cls != DS) alive.push_back(id);
    std::vector<Detection> detections = block_simulator.fault_simulate(alive, settings.threads);
    for (size_t i = 0; i < alive.size(); i++)
      if (detections[i].lanes) {
        FaultResult &result = results[alive[i]];
        int index = int(first) + detections[i].lane;
        if (result.cls == TI || result.cls == RE || result.cls == UT || result.cls == ML) {
          contradictions++;
          std::cerr << "fault " << alive[i] << " classed " << class_names[result.cls] << " is detected by pattern "
                    << index << "\n";
        }
        result.cls = patterns[index].sat ? DS : DR;
        result.pattern = index;
        result.observation = observation_name(model, procedure, response, detections[i].observation);
        result.carried = detections[i].carried;
      }
    for (int lane = 0; lane < block.count; lane++) {
      const Pattern &pattern = patterns[first + lane];
      pattern_file << "pattern " << first + lane << (pattern.sat ? " sat" : " random") << (pattern.reset ? " reset\n" : "\n");
      std::string in, load;
      for (size_t i = 0; i < model.pattern_pis.size(); i++) in += char('0' + pattern.bits[i]);
      for (size_t i = model.pattern_pis.size(); i < size_t(width); i++) load += char('0' + pattern.bits[i]);
      pattern_file << "in " << in << "\nload " << load << "\n";
      std::string line;
      int current_step = -1;
      auto flush = [&]() {
        if (current_step < 0) return;
        const Step &step = procedure.steps[current_step];
        if (step.kind == StepKind::STROBE) pattern_file << "strobe " << step.label << " " << line << "\n";
        else pattern_file << "unload " << line << "\n";
        line.clear();
      };
      for (size_t o = 0; o < response.observations.size(); o++) {
        if (response.observations[o].step != current_step) {
          flush();
          current_step = response.observations[o].step;
        }
        const Word &word = response.values[o];
        char bit = (word.one >> lane) & 1 ? '1' : (word.zero >> lane) & 1 ? '0' : 'X';
        if (bit == 'X') masked++;
        strobed++;
        line += bit;
      }
      flush();
      pattern_file << "end\n";
    }
  });
  pattern_file.close();
  int64_t undecided = 0;
  for (int id : reps)
    if (results[id].cls == NONE) {
      results[id].cls = ND;
      undecided++;
    }
  counts["patterns"] = int64_t(patterns.size());
  counts["reset_patterns"] = std::count_if(patterns.begin(), patterns.end(), [](const Pattern &p) { return p.reset; });
  counts["masked_bits"] = masked;
  counts["strobed_bits"] = strobed;
  counts["undetected_after_final"] = undecided;
  counts["untestable_but_detected"] = contradictions;
  times["final"] = seconds_since(phase_start);

  // RESULTS
  std::ofstream fault_file(settings.out + "/faults.txt");
  for (int id : reps) {
    const FaultResult &result = results[id];
    fault_file << id << " " << class_names[result.cls] << " " << (result.pattern >= 0 ? std::to_string(result.pattern) : "-")
               << " " << result.observation << " " << (result.carried ? 1 : 0) << "\n";
  }
  SatStats total;
  for (auto &solver : solvers) {
    total.calls += solver.stats().calls;
    total.conflicts += solver.stats().conflicts;
    total.variables += solver.stats().variables;
    total.clauses += solver.stats().clauses;
  }
  std::ofstream stats(settings.out + "/engine.txt");
  stats << "threads " << settings.threads << "\nseed " << settings.seed << "\nrandom_blocks " << settings.random_blocks
        << "\nrandom_stop " << settings.random_stop << "\ntest_conflicts " << settings.test_conflicts
        << "\nmerge_conflicts " << settings.merge_conflicts << "\nproof_conflicts " << settings.proof_conflicts
        << "\nchain_variables " << settings.chain_variables << "\nmerge_tries " << settings.merge_tries << "\nbatch_per_thread " << settings.batch_per_thread << "\n";
  stats << "sat_calls " << total.calls << "\nsat_conflicts " << total.conflicts << "\nsat_variables " << total.variables
        << "\nsat_clauses " << total.clauses << "\n";
  for (auto &[name, value] : counts) stats << name << " " << value << "\n";
  for (auto &[name, value] : times) stats << "seconds_" << name << " " << value << "\n";
  std::cerr << "done in " << seconds_since(start) << " s, " << patterns.size() << " patterns\n";
  if (contradictions) {
    std::cerr << "ATPG FAIL: " << contradictions << " faults classed untestable are detected\n";
    return 1;
  }
  if (sat_mismatches) {
    std::cerr << "ATPG FAIL: " << sat_mismatches << " SAT patterns not confirmed by fault simulation\n";
    return 1;
  }
  return 0;
}
