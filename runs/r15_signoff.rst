r15: make signoff from a clean clone of commit 3e6dc66
=====================================================

The sign-off run of the present commit, as the requirements define it
(Verification and sign-off): one ``make signoff`` that rebuilds the chip from
a clean checkout to GDS, ECOs included, and runs the sign-off command and the
project's own checks. It decides whether the layout with the core ring's
lines 5 um apart (commit 919ae9a, run r14) is signed off.

The run: ``git clone`` of commit 3e6dc66 into a new folder, with ``build/`` a
link to a new, empty folder, and ``make signoff`` with every variable at its
default: ``SIGNOFF_ARGS`` ``--release``, the sign-off command on 5 cores and
the own checks at 10 jobs, the chain at the fixed eight threads. Nothing in
the clone was edited while it ran. The clone stood beside the locked copy of
the specification's limits, so the ``lock`` check compared them. Start
23:41:16, end 02:46:38 (UTC): 3 h 05 min in all, and make's exit status 0.

Stage times
-----------

From the log files' times, the machine otherwise idle.

=====================  ======  ==============================================
stage                  min     outcome
=====================  ======  ==============================================
synthesis to grid      0.7     49,584 synthesized cells; ring lines 5 um
                               apart
global placement       1.4     tracker region of 275 registers
placement              0.4     WNS -0.181 ns (ideal clocks)
clock tree             3.4
global route           4.2     no overflow
detailed route         12.1    14,163, 3,423, 2,914, 45, 4, 4, 0 markers
antenna diodes         5.8
ECO, structure         5.2
ECO, electrical        6.3
ECO, timing (two)      13.0
ECO, antennas (two)    13.0
finishing              0.9     setup +0.201 ns slow, +2.721 typical, +3.470
                               fast; hold +0.065, +0.067, +0.039 ns
GDS                    7.8
views                  0.9     LEF, Liberty and pinout equal to the
                               committed ones
=====================  ======  ==============================================

The chain to GDS took 1 h 14 min and the views 1 min. Content sums without
date fields (``flow/content_sha256.py``): ``final.gds``
97acc26e5a4034a6eeeb2c7dd3d4d6f14b0239d8f9109e717f2fa66932ad3bd1,
``final_slow.spef``
d37ad7f2b1d12cf04752a074774429f19404d474cdb862aca8dd58af5f4b42ad, the
same as run r14's, so the layout is r14's and its picture is
``runs/r14_layout.png``.

Sign-off command
----------------

``signoff run signoff/crake_mer.toml -j 5 --release --out
build/signoff/crake_mer``, 00:56:17 to 01:42:04 (2,747 s). The verdict lines
of its log::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  antenna      1 of 1 items passed, 197 s
    PASS  equiv        6 of 6 items passed, 198 s
    PASS  crossings    16 of 16 items passed, 227 s
    PASS  bench        18 of 18 items passed, 465 s
    PASS  placement    3 of 3 items passed, 468 s
    PASS  coverage     3 of 3 items passed, 482 s
    PASS  grid         11 of 11 items passed, 550 s
    PASS  routing      6 of 6 items passed, 668 s
    PASS  parasitics   3 of 3 items passed, 878 s
    PASS  electrical   46 of 46 items passed, 1275 s
    PASS  power        6 of 6 items passed, 1277 s
    PASS  slack        99 of 99 items passed, 1303 s
    PASS  corners      21 of 21 items passed, 1359 s
    PASS  macros       15 of 15 items passed, 1408 s
    PASS  ir           2 of 2 items passed, 1432 s
    PASS  constrained  40 of 40 items passed, 1834 s
    PASS  exceptions   3 of 3 items passed, 1835 s
    PASS  clocks       55 of 55 items passed, 1835 s
    PASS  sdc          50 of 50 items passed, 1836 s
    PASS  gatesim      24 of 24 items passed, 2093 s
    PASS  rtl          7 of 7 items passed, 2232 s
    PASS  mutants      2 of 2 items passed, 2391 s
    PASS  lvs          27 of 27 items passed, 2592 s
    PASS  drc          3 of 3 items passed, 2746 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS crake_mer: 31 passed; not applicable: frozen, levels, faults

Figures from its report (``report.json``): setup +0.205 ns at slow in
``func``, ``capture``, ``bist`` and ``tap``, +3.893 ns typical, +4.544 ns
fast; ``shift`` +4.046, +6.131, +7.094 ns. Hold in ``func``, ``capture``,
``bist`` and ``tap`` +0.065, +0.067, +0.026 ns at slow, typical and fast;
``shift`` +0.220, +0.111, +0.037 ns. Clock-pin slew 92.4 ps. 49,584
synthesized cells (38,208 logic, 6,164 registers); die 3,417.12 um square,
core 2,630.88 um square, utilization 52.0%. Sustained workload 53.2 mW,
static drop 0.53% (6.32 mV) on VDD and 0.51% (6.11 mV) on VSS. DRC 3 of 3,
LVS 27 of 27, no router marker. Bench 18 of 18 (1.913 core cycles a cell,
BIST 10,313 core cycles), coverage 98.5% of lines and 95.6% of branches,
mutants 27 of 30 and 18 of 20 in control (90% each), gate-level bench 24 of
24, equivalence 6 of 6 and final netlist against the RTL 7 of 7. Excepted
endpoints 61,068. Every figure equals run r14's. The DRC check's notes say
that the kit's extra rules were not run (a release of over 10,000 cells)
and that 1,030 markers of the kit's rule Pad.fR inside the I/O cells, where
a bond pad meets its cell, were not counted; the antenna check's note, that
the inputs of the bond pad and the two output pad cells have no antenna gate
area in the kit's LEF and were not checked.

Own checks beside it
--------------------

``make -j 10 -O -k dft metrics atpg`` in ``make signoff``, started with the
sign-off command at 00:56:17 and ended at 02:46:38 (1 h 50 min). Run times
are of the simulation alone, one thread each.

=========================  ===================================================  ==========
check                      result                                               run time
=========================  ===================================================  ==========
``metrics-tm2-space``      cases pass (the bad GDS fails with its two           seconds
                           markers, the good one passes), then ``TM2.BR
                           PASS: no marker in crake_mer``: 336 merged
                           TopMetal2 shapes, 250 with parts wider than 5.0
                           um, no space pair under 5.0 um over a run above
                           50.0 um
``dft``, zero-delay        scan, scan with macros, capture, BIST, BIST with a   0 to 40 s
                           stuck cell (``u_ti.u_pilot[1]`` alone failed),
                           reset X on RTL and netlist: pass
``dft``, timed             scan, capture and BIST at slow and fast: pass, no    1,465 to
                           annotation error                                     1,719 s
``metrics``                insertion delay 3.052 ns (``core_clk``, slow, at
                           ``u_acc.u_chan[1]``'s ``A_CLK``), hold buffers
                           1.63%, utilization 52.0%, IR drop of scan shift
                           0.55% / 0.60% and of BIST 1.84% / 1.96%,
                           floorplan and scan check, link reset paths 15 of
                           15 (worst setup +0.201 ns at
                           ``u_fe.u_tracker.config_now``, hold +0.580 ns):
                           pass
``atpg-repeat``            the program (403 s) gave 788 patterns and the        403 s
                           summary of ``runs/atpg4`` (pattern hash
                           92f0198bca142df8...), coverage report equal: pass
``atpg-selftest``          89 tests pass                                        402 s
``atpg-vectors``           STIL read back equal to the vector file on all
                           310,833 cycles: pass
``atpg-prove``             1,058 of 1,058 RE and 20 of 20 UT claims proven;
                           the known claims proven; the four bad claims
                           refuted: pass
``atpg-sim``               chain test and 788 patterns in 8 parts, X fill,      1,306 to
                           4,384,284 strobes compared, no miss: pass            1,562 s a
                                                                                part
``atpg-sim-fill``          the same with every macro filled at random (seed     1,545 to
                           1) before each capture, 4,384,284 strobes            1,664 s a
                           compared, no miss: pass                              part
``atpg-inject``            132 faults, 12 of each of 11 mechanisms: 127 miss    951 s
                           at the named strobe with a 0 or 1, 5 chain-test
                           faults on clock pins there with X (design review,
                           W6); the run with no fault passes: pass
``atpg-cases``             each check fails on its bad input (flipped bit,
                           flipped bit in a reset capture, expected 1 on a
                           macro's read data, changed STIL load bit, two
                           faults named at another strobe): pass
``atpg-timed``             chain test, patterns 0 to 7 in four runs and         1,502 to
                           pattern 787, at slow and at fast: all 12 runs        1,911 s
                           pass, no annotation error, 56,232 strobes
                           compared a corner
=========================  ===================================================  ==========

BIST with a stuck cell in each macro
------------------------------------

``make -j 4 dft-bist-fault-all`` on the same netlist after ``make signoff``
had ended, 2 min 31 s: each of the 14 stuck cells gave that macro's fail bit
alone, from 0x04001 (``u_ti.u_cell[0]``) to 0x06000 (``u_fe.u_class``), 29
to 40 s a run.

CI
--

After the run, ``.ci/run`` with an empty HOME in a clone of commit c9618d2,
which records it, passed in 759 s (03:14:35 to 03:27:14) with the machine
otherwise idle.
