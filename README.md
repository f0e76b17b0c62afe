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

![Routed chip, the layout of runs r14 and r15 (picture made in run r14): macros in blue, pads in grey, standard cells coloured by unit](runs/r14_layout.png)

## Status

The present commit is signed off by run r15 (`runs/r15_signoff.rst`): one
`make signoff` from a clean clone of commit 3e6dc66, with `SIGNOFF_ARGS` at
its default (`--release`), rebuilt the chip from synthesis to GDS and the
hand-off views at the fixed eight threads and gave SIGNOFF PASS on
`crake_mer`: 31 checks passed, with an empty pending list, the locked limits
2 of 2 and the record 19 of 19; `frozen`, `levels` and `faults` were not
applicable. Among the checks are timing in every mode (`func`, `shift`,
`capture`, `bist`, `tap`) at slow, typical and fast, electrical, clocks,
antennas, routing, IR drop, DRC, LVS, equivalence, the final netlist against
the RTL, gate-level bench, bench, coverage and mutants. Every own check of
`make signoff` passed beside it on the same database: the TopMetal2
wide-line space check (`make metrics-tm2-space`, the kit's recommended rule
TM2.bR, which the sign-off command's DRC leaves out), the netlist
simulations of `make dft` (zero-delay, and timed at slow and fast), every
figure of `make metrics` with the link reset paths, and all of `make atpg`,
whose program gave run a4's committed record again. The build equals run
r14's layout (the same content sums of `final.gds` and `final_slow.spef`,
and the same committed views). Commits after 3e6dc66 change only documents
and run records.

The present RTL (`rtl/`) mends three faults found in release 1.0's RTL after
its sign-off (commits 0997451 to c4f374f; design review, Faults found at the
ports after release 1.0): a symbol that began before a history break could be
taken after it (F1), `READOUT_DONE` was set before the readout's last word had
left the port (F2), and link resets asserted at any phase of their clock into
registers of another reset group, on untimed paths (F3). Each has a test that
fails on release 1.0's RTL and passes on the present RTL: the bench runs
`breaks` and `reset_fe`, and `make bench-resets` (link reset assertion and
BIST control word checks, 7 runs). The paths from each link reset's assertion
through the clear arcs of its registers, which the sign-off command does not
time, are repaired by the layout flow (`flow/link_resets.tcl`) and timed by
`make metrics-link-resets`.

Earlier releases build from their own commits, and their figures are in
their run records (`runs/`):

- Release 1.0 (commit 1bf2f57), release 1.0's RTL: signed off by `make
  signoff SIGNOFF_ARGS=--release` from a clean clone (run r8,
  `runs/r8_clean_signoff.rst`).
- Release 1.1 (commit f684a81): production scan patterns of the ATPG program
  on release 1.0's final netlist (run a1, `runs/a1_atpg.rst`).
- Release 2.0, not signed off: a full-layer ECO on release 1.0's routed
  database that adds observation points, a reset capture procedure and spare
  cells (`eco/`, `signoff/crake_mer_eco1.toml`, `views/eco1/`; runs e2 and
  a2). Its make files run at commit 11b3057, the last commit with release
  1.0's RTL, where `make signoff` builds it. At this commit they stay in the
  tree outside the build and CI, since the ECO has not been made on the
  present RTL's database.

## Targets and results

"r15 sign-off" is the sign-off command of run r15's `make signoff`
(`runs/r15_signoff.rst`); "r15 own" names the project's checks that it ran
beside the command on the same database (`make dft metrics atpg`); "a4" is
the committed ATPG record (`runs/a4_atpg.rst`), which the program gave again
in r15. Bench figures that the sign-off command gives are of the present RTL.

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS, 31 checks passed; frozen, levels and faults not applicable; record 19 of 19 within 2%; locked limits 2 of 2 | r15 sign-off |
| throughput | at most 2.0 core cycles per cell | 1.913 | r15 sign-off `bench` |
| memory BIST, all 14 macros | under 25,000 core cycles | 10,313 (RTL); BIST PASS on the final netlist, zero-delay and timed at slow and fast; a stuck cell in `u_ti.u_pilot[1]`, and in each macro in turn, is reported for that macro alone | r15 sign-off `bench`; r15 own `dft`; `make dft-bist-fault-all` on r15's netlist |
| bench, coverage, mutants | every run passes; 90% of lines and branches; 85% and 70% of mutants | 18 of 18; 98.5% lines, 95.6% branches; 27 of 30 and 18 of 20 in control (90%) | r15 sign-off |
| gate-level bench, equivalence | pass | gate-level 24 of 24; equivalence 6 of 6; final netlist against the RTL 7 of 7, compared with `scan_en` and `test_mode` at 0 | r15 sign-off |
| size | at most 64,000 cells | 49,584 synthesized cells, 38,208 of them logic | r15 sign-off |
| setup, every mode, slow, typical, fast | no negative slack | +0.205 ns (func, capture, bist, tap at slow), +3.893 typical, +4.544 fast; shift +4.046 ns | r15 sign-off |
| hold, every mode and corner | no negative slack | +0.065 ns slow, +0.067 typical, +0.026 fast (func, capture, bist, tap); shift +0.037 ns at fast | r15 sign-off |
| link reset assertion paths (not timed by sign-off) | no negative slack, every mode and corner | 15 of 15 pass; worst setup +0.201 ns (`core_link`, slow, into `u_fe.u_tracker.config_now`), worst hold +0.580 ns (`tck_link`, fast) | r15 own `metrics-link-resets` |
| clocks, electrical, antennas, routing | clean | pass: 55, 46, 1 and 6 items; clock-pin slew 92.4 ps | r15 sign-off |
| crossings | every crossing listed | 16 of 16 | r15 sign-off |
| DRC, LVS | clean | 3 of 3 (the kit's main deck and density; extra rules left out above 10,000 cells); 27 of 27, extracted from the GDS | r15 sign-off |
| TopMetal2 space beside wide lines (the kit's recommended rule TM2.bR, which the sign-off command's DRC leaves out) | no marker | no marker on `final.gds`; the check fails on its bad case with both of its markers, and on the TopMetal2 supply wires of the grid with the ring lines 3 um apart (run r13's) gives the two markers of the report, at (1708.56, 375.62) and (1708.56, 3041.50) | r15 own `metrics-tm2-space`; probe in r14's record |
| die area | at most 11,680,000 um2 | 11,676,709 um2 (3,417.12 um square) | r15 sign-off `goals` |
| core utilization | square core, 52% | 52.0%, core 2,630.88 um square | r15 own `metrics-utilization` |
| insertion delay | under 3.5 ns every clock and corner | 3.052 ns `core_clk`, 1.442 `fe_clk`, 1.439 `ring_clk`, 1.196 `tap_tck` (slow) | r15 own `metrics-insertion` |
| hold buffers | under 10% of cell area | 1.63% (827 cells) | r15 own `metrics-hold` |
| power and static IR drop, sustained workload | reported; 1.6% | 53.2 mW; 0.53% on VDD (6.32 mV), 0.51% on VSS (6.11 mV) | r15 sign-off |
| static IR drop, scan shift and BIST at 1.25x | 2% per rail | shift 0.55% / 0.60%; BIST 1.84% / 1.96% (VDD / VSS) | r15 own `metrics-ir` |
| scan | 16 chains within 2%, lockups, nets under 300 um | 16 chains of 383 to 387 flops (1.03%), 107 lockups, longest scan net 264.0 um; zero-delay shift, capture, macro quiet, reset X, BIST and stuck cell pass on the final netlist, and timed shift, capture and BIST at slow and fast | r15 own `metrics-floorplan`, `dft` |
| stuck-at coverage | test coverage aimed at 95% | test coverage 93.77%, below the aim (18,478 macro-limited faults stay in the denominator); fault coverage 91.49% of 327,548 faults | a4 |
| production scan patterns | pass on the final netlist | 788 patterns and a chain test, 310,833 tester cycles, 12.56 ms a die with BIST; the program gave the same record again, STIL read back equal, 1,058 of 1,058 RE and 20 of 20 UT claims proven, whole set passes zero-delay with the X fill and with a random fill; 132 injected faults fail at their named strobe (5 of them with X, design review W6); chain test and patterns 0 to 7 and 787 pass timed at slow and fast | a4, given again by r15 own `atpg` |

## What is closed and what is open

Closed, for the present commit (see Status): the specification and its
review table, the reference model, the RTL, the self-checking testbench with
coverage and mutants, the FIFO state checks, the SRAM wrapper and link reset
checks, constraints for every mode, the chain from RTL to GDS with its ECO
stage and CI checks, sign-off of the chip in every mode and corner with the
release bars, the locked limits and an empty pending list, the kit's
TopMetal2 rule TM2.bR on the final GDS (the core ring's lines stand 5 um
apart), the hand-off views and pinout, the scan and BIST procedures with
their netlist simulations (zero-delay, and timed at slow and fast), the
integration notes, and the production scan patterns of run a4 with their
coverage report, STIL file and every check on the final netlist.

Open:

- Stuck-at test coverage is 93.77% (run a4), below the 95% aimed at. The
  18,478 macro-limited faults (logic seen only at the SRAM inputs or behind
  their read data) stay in the denominator; the observation of the macro
  inputs that the analysis notes propose, and that release 2.0 made on
  release 1.0's database, is not in the present RTL. The reset capture
  procedure is, and its patterns are the first to detect 2,021 faults in
  run a4.
- Transition-delay (at-speed) patterns are not generated, and the capture
  pulses come one tester cycle apart, so the patterns test no path delay.
- The ATPG program's latch case has one listed miss: a functional latch's
  enable stuck at 0 comes out untestable, where it is redundant. It stays in
  the denominator, so coverage is not overstated. In the fault injection,
  sampled chain-test faults on clock pins fail their strobe with X rather
  than a 0 or 1 (design review, W6).
- The tracker region is of OpenROAD's inclusive type, yet its legalizer keeps
  every other cell out of it; the tracker's logic lies around its edges, and
  the eight chains across it each carry a scan repeater that the ECO stage
  adds inside it. Timing-driven global placement with the region stopped with
  RSZ-2008 until `core_link_rst_n` was kept from the placer's resizer (run
  r11's record).
- Five mutants survive the sign-off bench, which sees only the ports; the
  design review gives each reason. The changes of two of them (a channel
  bank enabled in scan shift, an error bank's collar compare off) are caught
  by the SRAM wrapper checks of `make bench-macros`, an RTL build of our own
  that watches the macro pins; the other three change no output within the
  specification.
- Per-dimension slicing cannot read rotated 64- and 256-QAM below about 42 and
  48 dB. This follows from the slicer the requirements fix; the specification
  states the valid range, and the model's test of it is an expected failure.
- The kit's extra DRC rules are left out of the sign-off configuration, as a
  release leaves them out above 10,000 cells. A probe run of the command
  with an uncommitted copy that turns them on passed DRC 3 of 3 on release
  1.0's GDS (run r7); it has not been run on the present layout and is no
  sign-off run.
- The kit's LEF gives the output pads' core-side inputs no antenna gate area,
  so the sign-off command's antenna check does not cover the nets into them.
  A probe with the kit's antenna deck, only real diodes counted, ran on
  release 1.0's GDS (run r7's record) and not on the present layout.
- Release 2.0 stays open and is not made on the present RTL: its full
  `--release` run after the last record row (commit aea9fef), the timed
  `make eco-dft` runs (a listed miss: scan shift and capture fail with the
  SDF while the zero-delay runs and sign-off timing pass; cause not found),
  part of `make eco-atpg` and a clean-checkout `make signoff` were not made
  or did not pass (run e2's record). Its spare cells are 2.8% of release
  1.0's logic cells, above the 2% aimed at.
- `flow/eco_drivers.tcl` repeats the driver procs of `flow/eco_timing.tcl`,
  so that adding them to the antenna rounds did not rebuild the timing rounds;
  they are to be folded into `flow/eco_common.tcl` at the next change of the
  ECO scripts.
- `make signoff` takes hours: run r15's took 3 h 05 min, of which the
  chain to GDS and the views took 1 h 15 min and the own checks beside the
  sign-off command (46 min) 1 h 50 min. The own checks run at ten jobs, so
  five of the 15 cores stand idle once the sign-off command has ended; the
  simulations of the pattern set, zero-delay and timed, take most of it.

## Hand-off views

`make views` builds every view from `build/crake_mer/final.odb` and the
finishing stage's parasitics, each by a script in `flow/` that finds its
objects by query. The small ones are committed and the sign-off run holds
each to the view that the chain builds (`[[rebuilt]]` in
`signoff/crake_mer.toml`).

| view | built by | where |
|---|---|---|
| GDS with seal ring and fill (the signed-off one) | `flow/gds.py` | `build/crake_mer/final.gds` |
| LEF abstract: outline, bond-pad pins, obstructions | `flow/views_lef.tcl` | `views/crake_mer.lef` |
| Liberty at slow, typical and fast, one corner a session | `flow/views_liberty.tcl` | `views/crake_mer_{slow,typical,fast}.lib` |
| Verilog netlist, with and without supply pins | `flow/views_netlist.tcl` | `build/crake_mer/views/crake_mer{,_supplies}.v` |
| SPEF at slow, typical and fast | `flow/finish.tcl` | `build/crake_mer/views/crake_mer_*.spef` |
| SDC of `func`, `shift`, `capture`, `bist`, `tap` as sign-off reads them | `flow/views_sdc.tcl` | `build/crake_mer/views/crake_mer_*.sdc` |
| pinout table | `flow/pinout.tcl` | `doc/pinout.rst` |

The written SDCs are 0.8 MB each, since `write_sdc` spells out every pin that
a mode's case analysis and exceptions reach, so they are not committed; their
sources are `constraints/*.sdc`. The chip's Liberty gives supplies as plain
pins, setup and hold as scalars, and the mission mode only. The GDS and the
SPEF files hold their time of writing, so their sums change with every
build; `flow/content_sha256.py` gives sums without those date fields, and
run r15's are in its record.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, pinout, design review, test procedures, analysis notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-accurate reference model, signal generator and their tests |
| `tb/`, `tests/` | top-level testbench and FIFO checks; generated cases with their generator; netlist simulations of scan and BIST; bad inputs of the own checks |
| `atpg/` | stuck-at ATPG program: model builder, C++ engine, coverage report, vector and STIL writers, formal check of untestable claims, its tests |
| `metrics/` | the project's own figures: insertion delay, hold buffers, utilization, IR drop for scan and BIST, link reset paths, the TopMetal2 wide-line space rule on the GDS |
| `constraints/` | one SDC per mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the hand-off views |
| `views/` | committed hand-off views (LEF, Liberty); `views/eco1/` those of release 2.0 (run e2) |
| `eco/` | release 2.0, outside the build at this commit (see Status): the RTL patch, the ECO stages and their make files, the ECO's constraints, own checks |
| `signoff/` | sign-off configuration `crake_mer.toml` and the locked limits; `crake_mer_eco1.toml` of release 2.0 |
| `runs/` | run table, run records, layout picture, sign-off record |

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF
PASS is signed off. It also uses Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout and its Python module, the IHP SG13G2 kit under
`$PDK_ROOT`, the IHP platform of OpenROAD-flow-scripts under `$FLOW_HOME`
(read in place), Python 3 with NumPy and pytest, g++ and the CaDiCaL
library (Debian's `libcadical-dev`) for the ATPG engine, and GNU make.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

CI's script (`.ci/run`, empty HOME) passed it in 759 s at commit c9618d2
with the machine otherwise idle (the ATPG program's
tests, the mutant draw and the flow through global placement take most of
it). It runs the
model's tests,
the ATPG program's tests (`pytest atpg`: hand-written circuits with their
expected fault classes, and the engine's unit tests),
`signoff run signoff/crake_mer.toml --only lock,design,bench,coverage,mutants`,
the bench again with the FIFO state checks bound in (`make bench-fifo`), the
SRAM wrapper checks (`make bench-macros`: macro pins quiet in scan shift,
and BIST with a stuck read bit in every macro), the link reset and BIST
control word checks (`make bench-resets`), the cases of the TopMetal2
wide-line space check (`make metrics-tm2-space-cases`: it must fail on a bad
GDS with its two markers and pass a good one), the flow through global placement with its checks (constraints, macros, supplies,
scan enables, floorplan and scan targets), and `signoff run --early` on that
database.

`make signoff` rebuilds the chip from a clean checkout: synthesis,
floorplan, scan insertion, grid, placement with the chains stitched, clock
tree, routing in three sessions, the ECO stage of six sessions that closes
hold, slew, capacitance, antennas and the scan net length on the routed
database, finishing, GDS and the hand-off views, all from committed scripts
at the fixed eight threads. It then runs `signoff run signoff/crake_mer.toml
--release` with, beside it on the same database, `make dft metrics atpg`:
the netlist simulations of scan and BIST (zero-delay, and timed with the SDF
of the slow and fast corners), the project's own figures (insertion delay,
hold buffers, utilization, IR drop of scan shift and BIST, the placement and
scan check, the link reset paths, the kit's TopMetal2 rule TM2.bR on the
GDS), and the ATPG run compared with its
committed record (`runs/atpg4`), with the program's tests, the formal check
of untestable claims (`tests/cases/atpg/prove_known.txt` and its bad input)
and the patterns on the final netlist, zero-delay and timed (see the test
procedures, Production scan patterns). The target fails if any part fails.
`SIGNOFF_CORES` (5) and `SIGNOFF_OWN_JOBS` (10) share the cores between the
command and the own checks, and `SIGNOFF_ARGS` replaces `--release` for a
working run. Run r15's `make signoff` took 3 h 05 min: the chain to GDS
and the views 1 h 15 min, then the sign-off command 46 min and the own
checks beside it 1 h 50 min.

`make place-modes` times the placed database in every mode, and `python3
tests/make_cases.py` regenerates the bench's cases from the model.
