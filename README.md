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

The design is not signed off. The flow reaches a placed database; clock tree,
routing, GDS and the full sign-off run are open.

## Targets and results

Figures come from the commit that carries this README and the runs named.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 2.0 core cycles per cell | 1.913 | bench `throughput`, `bench_core_cycles_per_cell` |
| memory BIST, all 14 macros | under 25,000 core cycles | 10,313 | bench `bist`, `bench_bist_core_cycles` |
| bench on RTL | every run passes | 9 of 9 | `signoff run --only lock,design,bench` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | `signoff run --only mutants` |
| coverage | 90% of lines and branches | 98.3% lines, 95.3% branches | `signoff run --only coverage` |
| constraints before routing | lock, sdc, constrained, exceptions | all four pass | `signoff run --early` on the stitched database |
| size | at most 64,000 cells | 38,110 logic cells (49,548 with ABC buffers) | r1 |
| setup at placement, slow, ideal clocks | no worse than about -0.5 ns | func -0.238 ns (TNS -1.257), shift +2.746 ns | r3 |
| core utilization | square core, 52% | 50.8% at placement, before the tree | r3 |
| scan | 16 chains within 2%, lockups, nets under 300 um | 16 chains of 383 to 386 flops, 104 lockups | r3, floorplan check |
| keep-out of signal pads | 100 um | 101.3 um | floorplan check |
| insertion delay | under 3.5 ns | not measured yet | open |
| hold buffers | under 10% of cell area | not measured yet | open |
| static IR drop | 1.6% (sign-off), 2% for scan and BIST | not measured yet | open |
| timing in every mode and corner | no negative slack | placement only | open |
| DRC, LVS, antennas | clean | not run yet | open |

## What is closed and what is open

Closed: the specification and its review table, the reference model, the full
RTL, the self-checking testbench with its mutants, constraints for every mode,
and the flow through placement with its CI checks.

Open:

- Clock tree, routing, GDS and the full `signoff run` in every mode and
  corner, with the project's own scripts for scan shift, BIST on the netlist,
  insertion delay, hold buffers and IR drop for scan and BIST.
- Per-dimension slicing cannot read rotated 64- and 256-QAM below about 42 and
  48 dB. This follows from the slicer the requirements fix; the specification
  states the valid range, and the model's test of it is an expected failure.
- Two one-sided FIFO resets (a read side reset with its own domain alone) are
  not visible at the ports and have no test; the design review table says so.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-accurate reference model, signal generator and their tests |
| `tb/`, `tests/` | top-level testbench; generated cases with their generator |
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

It runs the model's tests, `signoff run signoff/crake_mer.toml --only
lock,design,bench,mutants`, the flow through global placement with its checks
(constraints, macros, supplies, scan enables, floorplan and scan targets), and
`signoff run --early` on that database. `make place` builds the placed
database, `make place-modes` times it in every mode, and
`python3 tests/make_cases.py` regenerates the bench's cases from the model.
