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

![Routed chip of run r11, the mended RTL: macros in blue, pads in grey, standard cells coloured by unit](runs/r11_layout.png)

![Release 2.0 database of run e2: as above, with the 76 spare groups as magenta squares](runs/e2_layout.png)

## Status

Three faults were found in release 1.0's RTL after its sign-off, and are
mended in `rtl/` (commits 0997451 to c4f374f; design review, Faults found at
the ports after release 1.0): a symbol that began before a history break
could be taken after it (F1), `READOUT_DONE` was set before the readout's
last word had left the port (F2), and link resets asserted at any phase of
their clock into registers of another reset group, on untimed paths (F3).
Each has a test that fails on release 1.0's RTL and passes on the mended RTL:
the bench runs `breaks` and `reset_fe`, and `make bench-resets` (link reset
assertion and BIST control word checks, 7 runs). The paths from each link
reset's assertion through the clear arcs of its registers, which the sign-off
command does not time, are repaired by the layout flow
(`flow/link_resets.tcl`) and timed by `make metrics-link-resets`.

Run r11 (`runs/r11_tracker_region.rst`, scripts of commit 2e29726) laid the
mended RTL out to GDS from synthesis: the frame tracker's registers are held
in a placement region west of `u_acc.u_chan[0]` (runs r9 and r10 had stopped
on router markers over that macro, where placement had split the tracker),
and the ECO stage adds a scan repeater inside the region on each chain that
crosses it. `signoff run signoff/crake_mer.toml --record` on that database
(run r11 sign-off, started at commit a6fb8c3, the views committed) gave SIGNOFF PASS on
`crake_mer`: 30 checks passed, timing in every mode (`func`, `shift`,
`capture`, `bist`, `tap`) at slow, typical and fast, electrical, clocks,
antennas, routing, IR drop, DRC, LVS, equivalence, gate-level bench, bench,
coverage and mutants among them, with an empty pending list; `frozen`,
`levels`, `faults` and `record` were not applicable (the run wrote the
record, `runs/signoff.csv`). The `--release` run, which cannot write the
record, was not made.

Release 1.0 is at commit 1bf2f57, and the chip is signed off. One `make
signoff SIGNOFF_ARGS=--release` from a clean clone of commit a321ef1 (run r8)
built synthesis, floorplan, scan, grid, placement, clock tree, routing, an
ECO stage of six sessions that closes hold, slew, capacitance, antennas and
the scan net length on the routed database, finishing, GDS and the hand-off
views, all from committed scripts, and then ran `signoff run
signoff/crake_mer.toml --release` on that database: SIGNOFF PASS on
`crake_mer` in every mode (`func`, `shift`, `capture`, `bist`, `tap`) at
slow, typical and fast, with an empty pending list and the record of
`runs/signoff.csv` matched 19 of 19. The project's own simulations and
figures (`make dft`, timed runs included, and `make metrics`) passed beside
it on the same database. The whole command took 3 h 9 min and exited with
status 0. Its database is the one of run r7 (the same `final.odb`; the GDS
differs only in its date fields), so r7's figures and path reports stand.
Commits after a321ef1 up to 1bf2f57 change no input of the chain; the
mended RTL (0997451) and the routing in three sessions (6fb8036) do, so
`make signoff-release1` at the present commit no longer rebuilds that
database.

Release 1.1 is at commit f684a81. It adds production scan patterns from
the project's own stuck-at ATPG program (`atpg/`), run on the final netlist of
release 1.0: 788 patterns and a chain test, 12.53 ms of test per die with
memory BIST, fault coverage 90.73% and test coverage 93.14% (run a1). It
changes no RTL, constraint, flow script or layout, so release 1.0's database,
GDS, views and sign-off stand; the chain rebuilt for run a1 gave r8's GDS and
SPEF content sums. On the final netlist the ATPG run repeats its committed pattern hash and
class counts, the STIL reads back equal to the vector file, the whole set
passes the zero-delay bench with the SRAMs filled with X and again with a
random fill, 120 injected faults (12 for each detection mechanism) each fail
at the strobe that the program names, and the formal check proves all 1,255
redundant classes and a sample of 20 untestable ones. The chain test, the first 8
patterns and the last one pass with the slow and the fast SDF.

Release 2.0 is in progress and not signed off. Run e2 below was made on
release 1.0's RTL, before the faults above were mended. It adds observation points
at the SRAM inputs and on the reset requests, a reset capture procedure,
spare cells and antenna diodes as a full-layer ECO on release 1.0's routed
database (`eco/`, `signoff/crake_mer_eco1.toml`); `rtl/` and release 1.0's
scripts are unchanged, and release 1.0's chain rebuilt on this machine gives
r8's content sums. Run e2 (`runs/e2_eco.rst`, scripts of commit 1ad39ab)
took the ECO stages to GDS. `signoff run signoff/crake_mer_eco1.toml
--release` on its database passed 31 checks (timing in every mode and
corner, clocks, electrical, DRC, LVS, antennas, IR drop, equivalence with the
resynthesized patched RTL, the final netlist against the patched RTL,
gate-level bench, bench, coverage, mutants, frozen with its named exceptions,
and the ECO goals) and failed `record` only, on one goal figure missing from
`runs/signoff.csv`; the row was recorded afterwards (commit aea9fef), and the
full `--release` run has not been repeated, so the verdict stands at SIGNOFF
FAIL. ATPG run a2 (`runs/a2_atpg.rst`) on the final netlist reaches 98.56%
stuck-at test coverage (target 97%) and 94.45% fault coverage with 737
patterns, 9 of them reset captures, 11.85 ms of test a die; its zero-delay
set passes with X and random SRAM fills. A listed miss: the timed scan shift
and capture simulations (`make eco-dft`, SDF of the final database) fail at
slow and fast while the zero-delay runs and sign-off timing pass; the cause
is not found. The figures of release 2.0 are in the second table below.

## Targets and results

### Mended base (run r11)

"r11 sign-off" is `signoff run signoff/crake_mer.toml --record` on run r11's
final database (scripts of commit 2e29726); "on r11" names our own make
targets on that database.

| target | specification | measured | run |
|---|---|---|---|
| setup and hold, flow's extraction | no negative slack | setup +0.157 ns slow, +2.770 typical, +3.493 fast; hold +0.045, +0.062, +0.030 ns | r11 finishing report |
| link reset assertion paths (not timed by sign-off) | no negative slack, every mode and corner | 15 of 15 pass; worst setup +0.431 ns (`core_link`, slow, into `u_fe.u_tracker.config_now`), worst hold +0.583 ns | `make metrics-link-resets` on r11 |
| insertion delay | under 3.5 ns every clock and corner | 3.065 ns `core_clk` at slow | `make metrics-insertion` on r11 |
| hold buffers | under 10% of cell area | 1.64% | `make metrics-hold` on r11 |
| core utilization | square core, 52% | 52.0%, square | `make metrics-utilization` on r11 |
| static IR drop, scan shift and BIST at 1.25x | 2% per rail | shift 0.55% / 0.60%; BIST 1.85% / 1.97% (VDD / VSS) | `make metrics-ir` on r11 |
| scan | 16 chains within 2%, lockups, nets under 300 um | 16 chains of 383 to 387 flops (1.03%), 107 lockups, longest scan net 264.0 um; zero-delay shift, capture, macro quiet, reset X and BIST pass on the final netlist; timed (SDF) shift, capture and BIST pass at fast, shift and BIST at slow, slow capture not ended | `make metrics-floorplan dft` on r11 |
| setup, every mode, slow, typical, fast | no negative slack | +0.157 ns (func, capture, bist, tap at slow); shift +3.972 ns | r11 sign-off |
| hold, every mode and corner | no negative slack | func +0.045 / +0.062 / +0.028 ns; worst +0.026 ns (shift, fast) | r11 sign-off |
| clocks, electrical, antennas, routing, DRC, LVS | clean | all pass (55, 46, 1, 6, 3 and 27 items; clock-pin slew 89.2 ps) | r11 sign-off |
| gate-level bench, equivalence, bench, coverage, mutants | pass | 24, 6 and 7 (RTL), 18, 3 and 2 items; 98.5% lines, 95.6% branches; mutants 90% | r11 sign-off |
| size, power, IR drop of the sustained workload | 64,000 cells; reported; 1.6% | 49,584 synthesized cells; 53.2 mW; 0.53% (6.31 mV) | r11 sign-off |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed; frozen, levels, faults, record not applicable; `--release` not run | r11 sign-off |

### Release 1.0 and 1.1

Each figure names the run that made it; run records are in `runs/`. Bench
figures come from the frozen RTL (commit a3f9a6c), layout figures from run r8
(`make signoff` from a clean clone of commit a321ef1, the chain of commit
9fa3e7b), which rebuilt the database of run r7 exactly. "r8 release run" is
the sign-off command that `make signoff` ran there with the release bars,
and "on r8" names its `make dft metrics` beside it.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 2.0 core cycles per cell | 1.913 | bench `throughput`, CI at 22b703c |
| memory BIST, all 14 macros | under 25,000 core cycles | 10,313 (RTL); BIST PASS on the final netlist; a stuck cell in `u_ti.u_pilot[1]`, and in each macro in turn, is reported for that macro alone | bench `bist`; `make dft-bist dft-bist-fault` on r8; `make dft-bist-fault-all` (every macro in turn) on r7 |
| bench on RTL | every run passes | 17 of 17 items; `make bench-fifo` 11 of 11 with FIFO checks; `make bench-macros` 4 of 4 with SRAM wrapper checks | CI at 22b703c |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | CI at 22b703c |
| coverage | 90% of lines and branches | 98.3% lines, 95.3% branches | CI at 22b703c |
| size | at most 64,000 cells | 49,608 cells in the synthesized netlist, 38,120 of them logic | r8 release run `size` |
| setup, every mode, slow, typical, fast | no negative slack | +0.095 ns (func, capture, bist, tap at slow); shift +4.535 ns | r8 release run |
| hold, every mode and corner | no negative slack | +0.031 ns slow, +0.046 typical, +0.034 fast; shift +0.039 fast | r8 release run |
| electrical | Liberty's slew, capacitance, fanout 8 | 46 of 46 items: no pin over at slow, typical or fast | r8 release run |
| antennas | clean | no net over the ratio | r8 release run |
| routing | signals on Metal2 to TopMetal1, no marker | pass, 6 of 6 | r8 release run |
| clocks | built tree, clock-pin slew, port skew | pass, 55 of 55 (clock-pin slew 143.6 ps) | r8 release run |
| crossings | every crossing listed | 14 of 14 | r8 release run |
| gate-level bench, equivalence | pass | gate-level 22 of 22; equivalence 6 of 6; final netlist against the RTL 7 of 7, compared only with `scan_en` and `test_mode` at 0, and not a full proof: 26 of 21,713 compare points (`u_eq.error_square[12]` to `[14]` and 23 more squarer bits) rest on 64 random runs of 20,000 cycles, as the command reports | r8 release run |
| LVS | clean | 27 of 27 items, extracted from the GDS | r8 release run |
| DRC | clean | 3 of 3: no counted marker in the kit's main deck (591 rules) and density; extra rules left out above 10,000 cells, and clean in a probe run with them (3 of 3, 66 min) | r8 release run; probe on r7's GDS |
| die area | at most 11,680,000 um2 | 11,676,709 um2 (3,417.12 um square) | r8 release run `goals` |
| core utilization | square core, 52% | 52.0%, core 2,630.88 um square | `make metrics-utilization` on r8 |
| insertion delay | under 3.5 ns every clock and corner | 2.930 ns `core_clk`, 1.552 `fe_clk`, 1.332 `ring_clk`, 1.159 `tap_tck` (slow) | `make metrics-insertion` on r8 |
| hold buffers | under 10% of cell area | 1.47% (742 cells) | `make metrics-hold` on r8 |
| static IR drop, sustained workload | 1.6% | 0.47% on VDD (5.60 mV), 0.47% on VSS (5.68 mV) | r8 release run |
| static IR drop, scan shift and BIST at 1.25x | 2% per rail | shift 0.53% / 0.56%; BIST 1.71% / 1.67% (VDD / VSS) | `make metrics-ir` on r8 |
| scan | 16 chains within 2%, lockups, nets under 300 um | 16 chains of 382 to 386 flops (1.04%), 111 lockups, longest scan net 223.5 um; shift, capture and macro quiet pass on the final netlist | `make metrics-floorplan dft-scan dft-capture dft-scan-macros` on r8 |
| keep-out of signal pads | 100 um | 101.3 um | floorplan check |
| power, sustained workload | reported | 53.9 mW | r8 release run |
| stuck-at fault coverage | reported | 90.73% of 325,146 faults (uncollapsed; 90.72% collapsed) | run a1 (`make atpg`) |
| stuck-at test coverage | aimed at 95% | 93.14%, below the aim: 18,509 macro-limited and 3,223 held faults stay in the denominator | run a1 (`make atpg`) |
| production scan patterns | pass on the final netlist | repeat, STIL check, full set zero-delay with X and random SRAM fills, 120 injected faults, formal check of 1,275 untestable claims, bad inputs: all pass; timed chain test, first 8 and last pattern pass at slow and fast | run a1 (`make atpg`) |

### Release 2.0 (run e2, not signed off)

"e2 sign-off" is `signoff run signoff/crake_mer_eco1.toml --release` on run
e2's final database (scripts of commit 1ad39ab); "on e2" names our own make
targets on that database.

| target | specification | measured | run |
|---|---|---|---|
| stuck-at test coverage | at least 97% | 98.56% (a1: 93.14%); fault coverage 94.45% | run a2 |
| production patterns | pass on the final netlist | 737 patterns, 11.85 ms a die; zero-delay set passes with X and random fills, formal check and bad inputs pass; injection and timed runs open | run a2 |
| bench on the patched RTL | every run passes, coverage and mutants as before | 17 of 17; 98.3% lines, 95.3% branches; mutants 28 of 30, 18 of 20 in control | e2 sign-off |
| observation flops hold in mission mode, capture the XOR of their taps | own RTL check | `make bench-observe`: 13 runs pass; fails on a tap left off and on an open gate | commit efb6c6a |
| setup, every mode, slow, typical, fast | no negative slack | +0.102 ns (func, capture, bist, tap at slow); shift +4.464 ns | e2 sign-off |
| hold, every mode and corner | no negative slack | worst +0.024 ns (shift, fast); func +0.114 / +0.098 / +0.036 ns; capture +0.067 / +0.047 / +0.035 ns | e2 sign-off |
| clocks | clock-pin slew under 150 ps | pass, 55 of 55 (143.1 ps) | e2 sign-off |
| electrical, antennas, routing, DRC, LVS | clean | all pass (46, 1, 6, 3 and 27 items) | e2 sign-off |
| frozen and ECO goals | release 1.0 kept but for named exceptions; no cell removed, none moved unless resized | pass; 2,454 cells added, 0 removed, 28 resized, 25 moved | e2 sign-off |
| equivalence | resynthesized patched RTL, and the patched RTL | pass (6 of 6, 7 of 7; 26 squarer bits rest on random runs, as in release 1.0) | e2 sign-off |
| size | at most 64,000 cells | 50,490 synthesized cells | e2 sign-off |
| power, sustained workload | reported | 54.1 mW (release 1.0: 53.9); observation logic 0.051 mW | e2 sign-off |
| static IR drop, sustained workload | 1.6% | 0.47% | e2 sign-off |
| static IR drop, shift and BIST at 1.25x | 2% per rail | shift 0.54% / 0.56%; BIST 1.71% / 1.67% | `make eco-metrics` on e2 |
| insertion delay | under 3.5 ns | 2.949 ns `core_clk` at slow | `make eco-metrics` on e2 |
| hold buffers | under 10% of cell area | 1.55% (827 cells) | `make eco-metrics` on e2 |
| utilization | square core, 52% | 52.6%; 52.0% without the 3,324 added cells | `make eco-metrics` on e2 |
| scan | 16 chains within 2%, lockups, nets under 300 um | 388 to 390 flops (0.51%), 111 lockups, longest scan net 232.1 um; shift, capture, macros quiet, reset X, BIST and stuck cell pass zero-delay; **timed shift and capture FAIL** at slow and fast (open), timed BIST passes | `make eco-metrics eco-dft` on e2 |
| spare cells | about 2%, a group within about 200 um of every row | 76 groups, 1,064 cells (2.8% of release 1.0's logic cells); farthest row point 217.8 um (own bar 220) | `make eco-spare` on e2 |
| pinout | unchanged | pad table equal line for line; chain table regenerated | `make eco-pinout-check` on e2 |

## What is closed and what is open

Closed: the specification and its review table, the reference model, the RTL
(frozen), the self-checking testbench with coverage and mutants, the FIFO
state checks, constraints for every mode, the chain from RTL to GDS with its
ECO stage and CI checks, sign-off of the chip in every mode and corner with
an empty pending list by one `make signoff` from a clean checkout, the
hand-off views and pinout, the scan and BIST
procedures with their netlist simulations (zero-delay and timed), the
integration notes, and (release 1.1) the stuck-at ATPG program with its
pattern set, coverage report, STIL file and checks on the final netlist.

Release 2.0 (open, see Status): the RTL patch and its own check, the ECO
stages to GDS, the ECO's sign-off configuration, the ATPG program's reset
capture and spare-cell handling, run a2's pattern set (98.56%), the
specification, review rows E1 to E4, test procedures, integration and
analysis notes are landed; a full `--release` sign-off run with the complete
record, the timed dft and ATPG simulations (timed dft fails, open), the ATPG
fault injection and the clean-checkout release run are not.

Open:

- The mended base (run r11) is signed off by a `--record` run (SIGNOFF
  PASS); the `--release` run of the sign-off command, which cannot also write
  the record, is not made. The ATPG program has not run on its final netlist: `make atpg`
  compares with run a1's record and proves claims on named cells of release
  1.0's netlist (`tests/cases/atpg/prove_known.txt`), so it fails until a new
  record and claims are written. Of the timed netlist simulations of `make dft`,
  five of six passed; scan capture at slow had not ended when this was
  written. The release 2.0 ECO (`make eco-gds`)
  has not run on this base; its `[frozen]` exceptions, ATPG record (run a2)
  and proof claims still name run e2's cells.
- The tracker region is of OpenROAD's inclusive type, yet its legalizer keeps
  every other cell out of it; the tracker's logic lies around its edges, and
  the eight chains across it each carry a scan repeater that the ECO stage
  adds inside it. Timing-driven global placement with the region stopped with
  RSZ-2008 until `core_link_rst_n` was kept from the placer's resizer (run
  r11's record).
- Release 2.0, a listed miss: the timed runs of `make eco-dft` with the SDF
  of the final database fail scan shift (chain 9 at slow, chain 0 at fast)
  and scan capture, while the zero-delay runs and the sign-off command's
  shift and capture timing pass; the cause is not found (run e2's record
  gives what was read). Timed BIST passes at both corners.
- Release 2.0: the full `--release` sign-off run after the last record row
  (commit aea9fef) is not made; of `make eco-atpg`, the fault injection, the
  timed runs and a true repeat of the program had not ended at this commit; `make signoff` (release 2.0) has not been
  run from a clean checkout. The spare cells are 2.8% of release 1.0's logic
  cells, above the 2% aimed at, since 9 groups were added to reach every row
  within about 200 um.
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
  with an uncommitted copy that turns them on passed DRC 3 of 3 on the r7
  GDS (66 minutes at six cores); it is no sign-off run.
- The lock check reads N/A in the clean clone, which has no locked copy beside
  it; `signoff run --only lock` in the project passes 2 of 2.
- The kit's LEF gives the output pads' core-side inputs no antenna gate area,
  so the sign-off command's antenna check does not cover the nets into them.
  As a probe, the kit's antenna deck with only real diodes counted ran once
  on the r7 GDS (pad layouts included): no marker in a pad or standard cell,
  and three gates inside two SRAMs (`u_eq.u_level`, `u_acc.u_err[0]`) at
  ratios of 202.8 to 216.6 against 200, near their address inputs, below the 220
  that the command's closing notes let stand under that reading; see
  `runs/r7_closure.rst`. Release 1.0 keeps them. On release 2.0's GDS, with
  diodes at those pins, the same probe finds no marker (run e2).
- Release 1.0's stuck-at test coverage is 93.14%, below the 95% aimed at
  (release 2.0 reaches 98.56%, run a2). The 18,509
  macro-limited faults (logic seen only at the SRAM inputs or behind their
  read data) and 3,223 faults held by the test pins (1,462 on the resets,
  1,187 scan enables, 473 in the soft resets and the reset nets behind the
  synchronizers) need design-for-test changes, which
  the analysis notes proposed for a later full-layer release; release 2.0
  makes them, with a reset capture procedure.
- Transition-delay (at-speed) patterns are not generated, and the capture
  pulses come one tester cycle apart, so the patterns test no path delay.
- The ATPG program's latch case has one listed miss: a functional latch's
  enable stuck at 0 comes out untestable, where it is redundant. It stays in
  the denominator, so coverage is not overstated. In the fault injection, 4
  of the 120 faults (clock pins credited to the chain test) fail their strobe
  with X rather than a 0 or 1 (design review, W6).
- `flow/eco_drivers.tcl` repeats the driver procs of `flow/eco_timing.tcl`,
  so that adding them to the antenna rounds did not rebuild the timing rounds;
  they are to be folded into `flow/eco_common.tcl` at the next change of the
  ECO scripts.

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
pins, setup and hold as scalars, and the mission mode only. Sizes and SHA-256
of the large views are in `runs/r7_closure.rst`. Those of the GDS and the
SPEF files change with every build, since the files hold their time of
writing; `flow/content_sha256.py` gives sums without those date fields, and
they are in `runs/r8_clean_signoff.rst` (equal for r7 and r8).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, pinout, design review, test procedures, analysis notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-accurate reference model, signal generator and their tests |
| `tb/`, `tests/` | top-level testbench and FIFO checks; generated cases with their generator; netlist simulations of scan and BIST; bad inputs of the own checks |
| `atpg/` | stuck-at ATPG program: model builder, C++ engine, coverage report, vector and STIL writers, formal check of untestable claims, its tests |
| `metrics/` | the project's own figures: insertion delay, hold buffers, utilization, IR drop for scan and BIST |
| `constraints/` | one SDC per mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the hand-off views |
| `views/` | committed hand-off views (LEF, Liberty); `views/eco1/` those of release 2.0, with its pinout |
| `eco/` | release 2.0: the RTL patch, the ECO stages and their make file, the ECO's constraints, own checks (observation bench, spare reach, pinout) |
| `signoff/` | sign-off configurations (`crake_mer.toml` for release 1.0, `crake_mer_eco1.toml` for release 2.0) and the locked limits |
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

Through `.ci/run` with an empty HOME it passed in 1,503 seconds from a clean
clone of commit b53841f, beside two placement probes of four threads, over
the 20 minutes aimed at; the mutant draw took 270 s of it (2,181 s at commit
c4f374f, beside a layout run). Earlier it passed in 1,168 seconds from a clean
clone of commit f5dfb55 on this machine (15 cores, beside an ECO run of eight
threads; 405 seconds at commit 22b703c, before the ATPG tests). It runs the
model's tests,
the ATPG program's tests (`pytest atpg`: hand-written circuits with their
expected fault classes, and the engine's unit tests; added in release 1.1),
`signoff run signoff/crake_mer.toml --only lock,design,bench,coverage,mutants`,
the bench again with the FIFO state checks bound in (`make bench-fifo`), the
SRAM wrapper checks (`make bench-macros`: macro pins quiet in scan shift,
and BIST with a stuck read bit in every macro), the link reset and BIST
control word checks (`make bench-resets`), the flow through global placement with its checks (constraints, macros, supplies,
scan enables, floorplan and scan targets), and `signoff run --early` on that
database.

Since release 2.0, `make signoff` rebuilds release 1.0's chain to its final
database, then the ECO stages (`make eco-gds`: insertion, release 1.0's
repair rounds, the observation clock buffers with their hold rounds, the
supply stage, finishing and GDS), the views of the ECO database (`make
eco-views`), and runs `signoff run signoff/crake_mer_eco1.toml` with, beside
it, `make eco-dft eco-metrics eco-atpg eco-pinout-check eco-spare`.
Release 1.0's own sign-off is `make signoff-release1`. In run e2 the ECO
stages took about 1 h 30 min at eight threads after release 1.0's chain (about
2 h), the sign-off command about 40 minutes at seven cores, and the ATPG
program 5 minutes; `make signoff` as one command from a clean checkout has
not been run for release 2.0. The paragraph below describes release 1.0's
run r8.

`make signoff` rebuilds everything from a clean checkout to GDS, ECO stages
included, builds the hand-off views, and runs the sign-off command with,
beside it, the netlist simulations (`make dft`) and the project's figures
(`make metrics`); `SIGNOFF_ARGS=--release` applies the release bars and
`SIGNOFF_CORES` caps the command's cores. From a clean clone of commit
a321ef1 (run r8) it took 3 h 9 min on this machine: the chain to GDS 2 h 24
min at eight threads (detailed routing 56 min, the ECO stage 66 min, GDS 9
min), the views a minute, and the sign-off command 44.5 minutes at nine
cores with the simulations and figures beside it (37 minutes, six at a
time; each timed simulation takes 26 to 33 minutes). Since release 1.1 it
also runs `make atpg` beside the command: the ATPG run compared with the
committed pattern hash and class counts, the program's tests, the formal
check of untestable claims, and the patterns on the final netlist, zero-delay
and timed (see the test procedures, Production scan patterns). `make
place-modes` times the placed database in
every mode, and `python3 tests/make_cases.py` regenerates the bench's cases
from the model.
