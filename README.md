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

The design is not signed off. The first full `signoff run` on a routed
database and its GDS (run r4) passes 21 checks, LVS among them, and fails six (antenna,
crossings, electrical, slack, clocks, routing); each stands in
`signoff/pending` with its figure and cause. RTL freeze is at commit a3f9a6c.

## Targets and results

Each figure names the run that made it; run records are in `runs/`. Bench
figures come from this commit's RTL; layout figures from r4 (RTL of b337204,
before the reset-synchronizer change), so the layout has to be rebuilt.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 2.0 core cycles per cell | 1.913 | bench `throughput` |
| memory BIST, all 14 macros | under 25,000 core cycles | 10,313 (RTL), 10,312 (placed netlist) | bench `bist`; `make dft-bist` on a placement of a3f9a6c |
| bench on RTL | every run passes | 9 of 9 | `signoff run --only bench` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | `signoff run --only mutants` |
| coverage | 90% of lines and branches | 98.3% lines, 95.3% branches | `signoff run --only coverage` |
| gate-level bench, equivalence | pass | pass on both netlists; equivalence 6 of 6 | r4 |
| size | at most 64,000 cells | 38,110 logic cells (49,548 with ABC buffers) | r1 |
| setup, func, slow | no negative slack | -0.238 ns placed (r3); -1.486 ns routed, 70 endpoints (r4) | r3, r4 |
| hold, every mode and corner | no negative slack | -0.097 ns at slow, -0.079 at fast, 2 and 13 endpoints in func (r4) | r4 |
| scan shift timing | no negative slack | removal and hold misses in shift (r4), fixed in RTL and constraints, not rebuilt | r4 |
| core utilization | square core, 52% | 51.9% routed, without fillers | r4 |
| insertion delay | under 3.5 ns | core_clk 2.689 ns at slow | `make metrics-insertion` on the routed database of r4 |
| hold buffers | under 10% of cell area | 2.21% | `make metrics-hold` on the same |
| static IR drop, sustained workload | 1.6% | 0.55% on VDD | r4 |
| static IR drop, scan shift and BIST at 1.25x | 2% per rail | shift 0.78% / 0.54%; BIST 2.84% on VDD at one spot (miss) | `make metrics-ir`, see the analysis notes |
| scan | 16 chains within 2%, lockups, nets under 300 um | 16 chains of 382 to 386 flops (1.04%), 111 lockups, longest scan net 197.9 um at placement; all 16 shift correctly on a netlist | floorplan check in CI on this commit; `make dft-scan` on a placement of a3f9a6c |
| keep-out of signal pads | 100 um | 101.3 um | floorplan check |
| LVS | clean | 27 of 27 items pass | r4 |
| DRC | clean | not finished in r4 | open |
| antennas | clean | 121 nets (r4) | r4 |

## What is closed and what is open

Closed: the specification and its review table, the reference model, the RTL
(frozen), the self-checking testbench with coverage and mutants, constraints
for every mode, the flow from RTL to GDS with its CI checks, and the project's
own simulations and figures with their bad-input demonstrations.

Open:

- The layout after the RTL freeze: rebuild and run `make signoff`, which also
  gives DRC. The back-end chain with its ECO stage has not yet run end to end
  at this commit.
- The misses of r4 listed in `signoff/pending`: post-route repair of slew,
  capacitance and the two small clock roots; antenna rounds; setup in the
  frame tracker's configuration latch; ports onto the pads' TopMetal1 shapes.
- All-macro BIST static drop on VDD at one spot (2.84% at 1.25 times its
  power).
- Per-dimension slicing cannot read rotated 64- and 256-QAM below about 42 and
  48 dB. This follows from the slicer the requirements fix; the specification
  states the valid range, and the model's test of it is an expected failure.
- Two one-sided FIFO resets (a read side reset with its own domain alone) are
  not visible at the ports and have no test; the design review table says so.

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

It took 17 minutes 43 seconds from a clean clone of this commit on this machine
(15 cores, other runs beside it). It
runs the model's tests, `signoff run signoff/crake_mer.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with
its checks (constraints, macros, supplies, scan enables, floorplan and scan
targets), and `signoff run --early` on that database. `make signoff` rebuilds
everything from a clean checkout to GDS and runs the sign-off command, the
netlist simulations (`make dft`) and the project's figures (`make metrics`);
it takes hours. `make place-modes` times the placed database in every mode,
and `python3 tests/make_cases.py` regenerates the bench's cases from the
model.
