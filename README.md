# Crake-MER

Crake-MER is a modulation-error-ratio analyzer chip for DVB-T2 and ATSC 3.0
transmitter monitors, in IHP SG13G2. The board's FPGA streams equalizer-ready
20-bit cells into it at up to 27.43 Mcells/s; the chip estimates the channel
from the scattered pilots, interpolates it in time and frequency, equalizes and
slices every cell per dimension, and accumulates per-carrier error energy and
an averaged channel estimate, which the host reads as a result stream. The
core runs at 100.57 MHz and takes one cell every two cycles. It has 14 SRAMs,
a 79-pad ring, a configuration ring on its own clock, scan and memory BIST
through an IEEE 1149.1 TAP, and is one flat sign-off level, `crake_mer`.

![Routed chip: macros in blue, pads in grey, standard cells coloured by unit](runs/layout.png)

The design is not signed off. The layout was rebuilt at the frozen RTL (commit
a3f9a6c) and its routed database went through the whole `signoff run` in every
mode at slow, typical and fast (run r6, scripts of commit d06b059): setup is
met everywhere, and DRC, LVS, routing, clocks, power and IR pass; the misses
are hold on SRAM data inputs, slew and capacitance after routing, one
antenna net and a test-mode crossing entry since corrected. Each stands in
`signoff/pending` with its figure. That run read the database before its ECO;
the ECO stage, written for exactly these misses, did not converge in its
detailed routing within this pass and was stopped. RTL freeze is at commit
a3f9a6c.

## Targets and results

Each figure names the run that made it; run records are in `runs/`. Bench
figures come from the frozen RTL; layout figures from r6 unless marked.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 2.0 core cycles per cell | 1.913 | bench `throughput` (r6) |
| memory BIST, all 14 macros | under 25,000 core cycles | 10,313 (RTL); BIST PASS on the routed netlist | bench `bist`; `make dft-bist` on r6 |
| bench on RTL | every run passes | 15 of 15 items | r6 `bench` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | r6 `mutants` |
| coverage | 90% of lines and branches | 98.3% lines, 95.3% branches | r6 `coverage` |
| gate-level bench, equivalence | pass | 18 of 18 on both netlists; equivalence 6 of 6 | r6 |
| size | at most 64,000 cells | 38,124 logic cells (49,644 with ABC buffers) | r6 synthesis |
| setup, every mode, slow | no negative slack | +0.106 ns (func, capture, bist, tap); shift +4.547 ns | r6 |
| hold, every mode and corner | no negative slack | -0.047 ns slow, -0.057 typical, -0.098 fast (1, 11, 19 endpoints, SRAM `A_DIN`); shift +0.003 ns at fast | r6 |
| electrical | Liberty's slew, capacitance, fanout 8 | slew 27 pins, capacitance 22 pins at slow; fanout met | r6 |
| antennas | clean | 1 net (ratio 347 against 200) | r6 |
| routing | signals on Metal2 to TopMetal1, no marker | pass (57 signal ports on the pads' TopMetal1) | r6 |
| clocks | built tree, clock-pin slew 150 ps at typical, port skew | pass | r6 |
| crossings | every crossing listed | 13 of 14 in r6; 14 of 14 with the corrected entry | r6, `--only crossings` |
| core utilization | square core, 52% | 51.9% routed, without fillers | r6, `make metrics-utilization` |
| insertion delay | under 3.5 ns | 2.930 ns worst (core_clk at slow, at an SRAM's BIST clock pin) | `make metrics-insertion` on r6 |
| hold buffers | under 10% of cell area | 1.34% | `make metrics-hold` on r6 |
| static IR drop, sustained workload | 1.6% | 0.47% on VDD (5.60 mV), 5.68 mV on VSS | r6 `ir` |
| static IR drop, scan shift and BIST at 1.25x | 2% per rail | shift 0.53% / 0.56%; BIST 1.71% / 1.67% (VDD / VSS) | `make metrics-ir` on r6 |
| scan | 16 chains within 2%, lockups, nets under 300 um | 16 chains of 382 to 386 flops (1.04%), 111 lockups; longest scan net 197.9 um placed, 305.3 um routed (miss); all 16 shift on the routed netlist | floorplan check in CI; `make metrics-floorplan` and `make dft-scan` on r6 |
| keep-out of signal pads | 100 um | 101.3 um | floorplan check |
| LVS | clean | 27 of 27 items pass | r6 |
| DRC | clean | pass: no counted marker in the main deck and density (extra rules left out) | r6 |
| power, sustained workload | reported | 53.9 mW | r6 `power` |

## What is closed and what is open

Closed: the specification and its review table, the reference model, the RTL
(frozen), the self-checking testbench with coverage and mutants, constraints
for every mode, the flow from RTL to GDS with its CI checks, a routed and
filled layout at the frozen RTL with its full sign-off run (r6), and the
project's own simulations and figures with their bad-input demonstrations.

Open:

- The ECO stage on r6 was stopped when its detailed routing stalled (9 to 71
  markers after 34 iterations). A second run of the same script shows where:
  the routing of its 165 repaired nets ends clean in 6 iterations, and the
  stall is in the round that follows, after 27 diodes for 15 antenna nets.
  Until the stage runs clean (diodes before its detailed route, as the
  routing stage does, is the next thing to try), the r6 misses stand: hold on
  SRAM `A_DIN` (-0.098 ns at fast), slew and capacitance on repair buffers
  and two SRAM BIST inputs, one antenna net.
- One scan net of 305.3 um on the routed database (target 300 um).
- The `record` check needs `runs/signoff.csv`, written by a full run with
  `--record`; none has been made yet (r6 reports it as an error).
- Per-dimension slicing cannot read rotated 64- and 256-QAM below about 42 and
  48 dB. This follows from the slicer the requirements fix; the specification
  states the valid range, and the model's test of it is an expected failure.
- Two one-sided FIFO resets (a read side reset with its own domain alone) are
  not visible at the ports and have no test; the design review table says so.
- The kit's extra DRC rules are left out of the working runs, as a release
  leaves them out above 10,000 cells.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, test procedures, analysis notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-accurate reference model, signal generator and their tests |
| `tb/`, `tests/` | top-level testbench; generated cases with their generator; netlist simulations of scan and BIST; bad inputs of the own checks |
| `metrics/` | the project's own figures: insertion delay, hold buffers, utilization, IR drop for scan and BIST |
| `constraints/` | one SDC per mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records, layout picture |

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF
PASS is signed off. It also uses Yosys with `read_slang`, OpenROAD, Verilator,
KLayout's Python module, the IHP SG13G2 kit under `$PDK_ROOT`, the IHP platform
of OpenROAD-flow-scripts under `$FLOW_HOME` (read in place), Python 3 with
NumPy and pytest, and GNU make.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

Through `.ci/run` with an empty HOME it passed in 811 seconds from a clean
clone of commit d946df1 on this machine (15 cores, other runs beside it). It
runs the model's tests, `signoff run signoff/crake_mer.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with
its checks (constraints, macros, supplies, scan enables, floorplan and scan
targets), and `signoff run --early` on that database. `make signoff` rebuilds
everything from a clean checkout to GDS and runs the sign-off command with,
beside it, the netlist simulations (`make dft`) and the project's figures
(`make metrics`); it takes hours (about 4 for the chain to GDS, 1.5 for the
command). `make place-modes` times the placed database in every mode,
and `python3 tests/make_cases.py` regenerates the bench's cases from the
model.
