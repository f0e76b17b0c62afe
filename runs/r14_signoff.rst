r14: the core ring widened for TM2.bR, rebuilt and signed off
=============================================================

The kit's recommended rule TM2.bR asks 5.0 um of space beside a TopMetal2
line wider than 5.0 um over a parallel run of more than 50.0 um. The core
ring's VDD and VSS lines, 10 um wide, stood 3 um apart, so the south and
north TopMetal2 lines broke the rule along the core's length, with markers
at (1708.56, 375.62) and (1708.56, 3041.50). The sign-off command's DRC did
not show it (analysis notes, TopMetal2 space beside wide lines). Commit
919ae9a sets the ring's spacing to 5 um (``flow/pdn.tcl``) and adds ``make
metrics-tm2-space``, which holds the final GDS to the rule after failing on
its bad case.

The run: commit 919ae9a in the project's checkout, with ``build/`` a link
to a new, empty folder, at the fixed eight threads. ``make gds views``
built the chain, then ``make signoff`` ran the sign-off command with its
defaults (``--release``, 5 cores) and ``make -j 10 -O -k dft metrics atpg``
beside it on the same ``final.odb``, SPEF files and ``final.gds``. The
documents were edited in the checkout meanwhile. Files that the build or
the checks read changed only after the parts that read them had ended: the
Liberty views and the record after the first sign-off command (Renewed
files, below), and the record name in ``atpg/run.mk`` after ``atpg-repeat``
had failed (ATPG record, below).

Stage times
-----------

From the log files, start 14:54. CI's test command ran beside the chain
from 14:57 to 15:13, held to seven cores.

=====================  ======  ==============================================
stage                  min     outcome
=====================  ======  ==============================================
synthesis to grid      1.1     49,584 synthesized cells; ring lines 5 um
                               apart
global placement       1.8     tracker region of 275 registers
placement              0.5     WNS -0.181 ns (ideal clocks), as in r13
clock tree             4.1
global route           5.9     no overflow
detailed route         14.3    14,163, 3,423, 2,914, 45, 4, 4, 0 markers
antenna diodes         6.5
ECO, structure         5.3     8 scan repeaters
ECO, electrical        6.2
ECO, timing (two)      13.1
ECO, antennas (two)    12.7
finishing              1.1     setup +0.201 ns slow, +2.721 typical, +3.470
                               fast; hold +0.065, +0.067, +0.039 ns
GDS                    5.5
views                  1.0
=====================  ======  ==============================================

The chain to GDS took 1 h 18 min and the views 1 min. Placement gave r13's
figure, but the routes from the pads to the core, which cross the ring on
Metal2 to TopMetal1, changed from global routing on, and with them the
antenna diodes and the ECO stages' repairs. Content sums without date fields
(``flow/content_sha256.py``): ``final.gds``
97acc26e5a4034a6eeeb2c7dd3d4d6f14b0239d8f9109e717f2fa66932ad3bd1,
``final_slow.spef``
d37ad7f2b1d12cf04752a074774429f19404d474cdb862aca8dd58af5f4b42ad. The
layout picture is ``runs/r14_layout.png`` (``make picture``).

TopMetal2 rule
--------------

``make metrics-tm2-space`` in ``make signoff``: the cases passed (the bad
GDS fails with its two markers, the good one passes), then ``TM2.BR PASS:
no marker in crake_mer``: 336 merged TopMetal2 shapes, 250 with parts wider
than 5.0 um, no space pair under 5.0 um over a run above 50.0 um.

A probe, not part of the build: the grid script of commit 7d7e747 (ring
lines 3 um apart), with its output renamed, ran on this run's
``2_scan.odb``; the TopMetal2 special wires of that grid and of this run's
``3_pdn.odb`` were written into two GDS files of TopMetal2 alone, by a
short script outside the repository, and checked with
``metrics/tm2_space.py``. The earlier grid gave ``TM2.BR FAIL: 2 markers``,
at (1708.56, 375.62) and (1708.56, 3041.50), 3.00 um over 2,670.88 um, the
two of the report; this run's grid gave none. The pads' own TopMetal2 was
not in either file.

Sign-off command in ``make signoff``
------------------------------------

``signoff run signoff/crake_mer.toml -j 5 --release``, 2,960 s (16:18 to
17:07): SIGNOFF FAIL, 29 checks passed; failed ``rebuilt`` and ``record``;
``frozen``, ``levels`` and ``faults`` not applicable. Both failures were on
files committed from run r13's layout:

- ``rebuilt``: 2 of 5; the committed Liberty views at slow, typical and
  fast differ from the rebuilt ones in 57 to 78 entries, the constraint and
  delay values of the ports, which follow the changed routes (LEF and
  pinout equal).
- ``record``: 18 of 19; ``excepted_endpoints`` 61,068 against the recorded
  61,070.

Renewed files
-------------

Commit 91543df copies the three rebuilt Liberty views into ``views/`` and
renews the record by ``signoff run signoff/crake_mer.toml --only
exceptions,rebuilt --record --out build/signoff/record`` (171 s), which
changed only the ``excepted_endpoints`` row of ``runs/signoff.csv``. The
file's other rows stay those of run r11's ``--record``; this run's figures
are within 2% of them (the ``record`` check below).

Sign-off command after the renewal
----------------------------------

``signoff run signoff/crake_mer.toml -j 5 --release --out
build/signoff/release`` on the same build, 2,659 s (17:28 to 18:12), beside
the own checks. The verdict lines of its log::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 22 s
    PASS  placement    3 of 3 items passed, 136 s
    PASS  antenna      1 of 1 items passed, 160 s
    PASS  crossings    16 of 16 items passed, 192 s
    PASS  bench        18 of 18 items passed, 224 s
    PASS  equiv        6 of 6 items passed, 249 s
    PASS  power        6 of 6 items passed, 404 s
    PASS  grid         11 of 11 items passed, 733 s
    PASS  parasitics   3 of 3 items passed, 752 s
    PASS  electrical   46 of 46 items passed, 1136 s
    PASS  coverage     3 of 3 items passed, 1139 s
    PASS  slack        99 of 99 items passed, 1176 s
    PASS  corners      21 of 21 items passed, 1236 s
    PASS  routing      6 of 6 items passed, 1302 s
    PASS  ir           2 of 2 items passed, 1887 s
    PASS  macros       15 of 15 items passed, 2126 s
    PASS  exceptions   3 of 3 items passed, 2126 s
    PASS  constrained  40 of 40 items passed, 2127 s
    PASS  clocks       55 of 55 items passed, 2127 s
    PASS  sdc          50 of 50 items passed, 2128 s
    PASS  gatesim      24 of 24 items passed, 2262 s
    PASS  rtl          7 of 7 items passed, 2436 s
    PASS  mutants      2 of 2 items passed, 2573 s
    PASS  drc          3 of 3 items passed, 2644 s
    PASS  lvs          27 of 27 items passed, 2652 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS crake_mer: 31 passed; not applicable: frozen, levels, faults

Figures from its report: setup +0.205 ns at slow in ``func``, ``capture``,
``bist`` and ``tap``, +3.893 ns typical, +4.544 ns fast; ``shift`` +4.046 ns
at slow. Hold in ``func``, ``capture``, ``bist`` and ``tap`` +0.065, +0.067,
+0.026 ns at slow, typical and fast; ``shift`` +0.220, +0.111, +0.037 ns.
Clock-pin slew 92.4 ps. 49,584 synthesized cells (38,208 logic, 6,164
registers); utilization 52.0%. Sustained workload 53.2 mW, static drop
0.53% (6.32 mV) on VDD and 0.51% (6.11 mV) on VSS. DRC 3 of 3, LVS 27 of
27, no router marker. Bench 18 of 18, coverage 98.5% of lines and 95.6% of
branches, mutants 27 of 30 and 18 of 20 in control (90% each), gate-level
bench 24 of 24, equivalence 6 of 6 and final netlist against the RTL 7 of 7.
``lock`` passed, since the project's checkout has the locked copy beside
it. The DRC check's notes say that the kit's extra rules were not run (a
release of over 10,000 cells) and that 1,030 markers of the kit's rule
Pad.fR inside the I/O cells, where a bond pad meets its cell, were not
counted.

Own checks beside it
--------------------

``make -j 10 -O -k dft metrics atpg`` in ``make signoff``, started with its
sign-off command at 16:18. Run times are of the simulation alone, one
thread each.

=========================  ===================================================  ==========
check                      result                                               run time
=========================  ===================================================  ==========
``metrics-tm2-space``      cases pass, then no marker on ``final.gds``: pass    seconds
``dft``, zero-delay        scan, scan with macros, capture, BIST, BIST with a   1 to 91 s
                           stuck cell, reset X on RTL and netlist: pass (test
                           procedures, Results)
``dft``, timed             scan, capture and BIST at slow and fast: pass, no    2,097 to
                           annotation error                                     2,464 s
``metrics``                insertion delay 3.052 ns (``core_clk``, slow), hold
                           buffers 1.63%, utilization 52.0%, IR drop of scan
                           shift 0.55% / 0.60% and of BIST 1.84% / 1.96%,
                           floorplan and scan check, link reset paths 15 of
                           15 (worst setup +0.201 ns, hold +0.580 ns): pass
``atpg-repeat``            the program (505 s) gave pattern hash
                           92f0198bca142df8..., 788 patterns and other class
                           counts than ``runs/atpg3``: FAIL, as on any new
                           netlist (ATPG record, below)
``atpg-selftest``          89 tests pass                                        472 s
``atpg-vectors``           STIL read back equal to the vector file on all
                           310,833 cycles: pass
``atpg-prove``             1,058 of 1,058 RE and 20 of 20 UT claims proven;
                           the known claims proven; the four bad claims
                           refuted: pass
``atpg-sim``               chain test and 788 patterns in 8 parts, X fill,      2,216 to
                           4,384,284 strobes compared, no miss: pass            2,681 s a
                                                                                part
``atpg-sim-fill``          the same with every macro filled at random (seed     2,471 to
                           1) before each capture, 4,384,284 strobes            2,666 s a
                           compared, no miss: pass                              part
``atpg-inject``            132 faults, 12 of each of 11 mechanisms: 127 miss    1,557 s
                           at the named strobe with a 0 or 1, 5 chain-test
                           faults on clock pins there with X (design review,
                           W6); the run with no fault passes: pass
``atpg-cases``             each check fails on its bad input (flipped bit,
                           flipped bit in a reset capture, expected 1 on a
                           macro's read data, changed STIL load bit, two
                           faults named at another strobe): pass
``atpg-timed``             chain test, patterns 0 to 7 in four runs and         1,757 to
                           pattern 787, at slow and at fast: pass, no           2,264 s
                           annotation error, 56,232 strobes compared a corner
=========================  ===================================================  ==========

``make signoff`` ended at 18:49, 2 h 31 min after its start, with make's
failure status, since its sign-off command and ``atpg-repeat`` failed; every
other part passed.

ATPG record
-----------

The pattern set of this run is recorded as run a4 (``runs/a4_atpg.rst``,
``runs/atpg4``) and ``atpg/run.mk`` compares with it. ``make atpg-repeat
ATPG_DIR=build/crake_mer/atpg_again`` then ran the program again from an
empty folder on the same netlist (404 s, beside the own checks) and gave the
same summary, pattern hash 92f0198bca142df8..., and the same coverage
report.

BIST with a stuck cell in each macro
------------------------------------

``make -j 4 dft-bist-fault-all`` on the same netlist, after the own checks'
zero-delay runs, 4 min 30 s: each of the 14 stuck cells gave that macro's
fail bit alone, from 0x04001 (``u_ti.u_cell[0]``) to 0x06000
(``u_fe.u_class``), 36 to 118 s a run.

CI
--

``.ci/run`` with an empty HOME in a clone of commit 919ae9a, held to seven
cores beside the chain, passed in 971 s (14:57:17 to 15:13:28), the TopMetal2
check's cases among its steps.
After the run, ``.ci/run`` in a clone of commit 3b5a8a8, which records it,
passed in 727 s (18:56:49 to 19:08:56) with the machine otherwise idle.
