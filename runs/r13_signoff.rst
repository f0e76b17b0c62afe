r13: one ``make signoff`` of the present RTL from a clean checkout
==================================================================

A fresh clone of commit b5f8e17 with an empty ``build/`` and no locked copy
beside it, at the fixed eight threads; one command, with its defaults
(``SIGNOFF_ARGS=--release``, ``SIGNOFF_CORES=5``, ``SIGNOFF_OWN_JOBS=10``)::

    git clone <project> clean && cd clean
    make signoff

``make signoff`` built the chain from synthesis to GDS and the hand-off
views, then ran ``signoff run signoff/crake_mer.toml -j 5 --release`` with
``make -j 10 -O -k dft metrics atpg`` beside it on the same ``final.odb``,
SPEF files and ``final.gds``. The ATPG program ran again inside it and was
compared with the committed record of run a3 (``runs/atpg3``).

``make signoff`` exited with status 0 at 17:11:25, 6 h 33 min after its start:
the sign-off command gave SIGNOFF PASS and every own check passed.

Stage times
-----------

From the log files of the clone, start 10:38:53. Until 11:37 the test
command of CI ran beside the chain, held to seven cores. The stages after
that, with nothing else running, took about twice as long as in run r12 on
another machine; the figures do not depend on the times.

=====================  ======  ==============================================
stage                  min     outcome
=====================  ======  ==============================================
synthesis to grid      1.7     49,584 synthesized cells
global placement       3.3     tracker region of 275 registers
placement              0.9     WNS -0.181 ns (ideal clocks)
clock tree             7.7
global route           11.0    no overflow
detailed route         32.5    13,878, 3,405, 2,798, 80, 8, 8, 0 markers
antenna diodes         13.8
ECO, structure         12.6    8 scan repeaters
ECO, electrical        14.2
ECO, timing (two)      29.5
ECO, antennas (two)    16.1
finishing              1.6     setup +0.157 ns slow, +2.770 typical, +3.493
                               fast; hold +0.045, +0.062, +0.030 ns
GDS                    13.5
views                  2.0
=====================  ======  ==============================================

The chain to GDS took 2 h 38 min and the views 2 min. Every figure above
equals those of runs r11 and r12. The layout picture that
``flow/layout_picture.py`` draws from this ``final.def`` is byte for byte
``runs/r11_layout.png``, and the committed LEF, Liberty views and pinout
equal the rebuilt ones (the command's ``rebuilt`` check). Content sums
without date fields (``flow/content_sha256.py``), the same as r12's:
``final.gds``
c557492f387421a2f502e0738f05c3165a6587847a664330e7c5acc74f70084c,
``final_slow.spef``
bb04562c9bec2b572c65abc6e4c98c158340d7d2ab2902fcc578485a93c12553.

Sign-off command
----------------

``signoff run signoff/crake_mer.toml -j 5 --release``, 5,136 s (13:19:13 to
14:44:49), the verdict lines of its log::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  placement    3 of 3 items passed, 120 s
    PASS  bench        18 of 18 items passed, 313 s
    PASS  equiv        6 of 6 items passed, 331 s
    PASS  antenna      1 of 1 items passed, 355 s
    PASS  crossings    16 of 16 items passed, 400 s
    PASS  grid         11 of 11 items passed, 412 s
    PASS  coverage     3 of 3 items passed, 414 s
    PASS  parasitics   3 of 3 items passed, 1699 s
    PASS  electrical   46 of 46 items passed, 2618 s
    PASS  power        6 of 6 items passed, 2632 s
    PASS  slack        99 of 99 items passed, 2641 s
    PASS  macros       15 of 15 items passed, 2687 s
    PASS  corners      21 of 21 items passed, 2790 s
    PASS  routing      6 of 6 items passed, 3767 s
    PASS  exceptions   3 of 3 items passed, 3995 s
    PASS  constrained  40 of 40 items passed, 3995 s
    PASS  clocks       55 of 55 items passed, 3996 s
    PASS  sdc          50 of 50 items passed, 3996 s
    PASS  ir           2 of 2 items passed, 4113 s
    PASS  lvs          27 of 27 items passed, 4467 s
    PASS  gatesim      24 of 24 items passed, 4716 s
    PASS  drc          3 of 3 items passed, 4834 s
    PASS  rtl          7 of 7 items passed, 4894 s
    PASS  mutants      2 of 2 items passed, 5136 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS crake_mer: 30 passed; not applicable: lock, frozen, levels, faults

Figures from its report: setup +0.157 ns at slow in ``func``, ``capture``,
``bist`` and ``tap``, +3.868 ns typical, +4.549 ns fast; ``shift`` +3.972 ns
at slow. Hold in ``func``, ``capture``, ``bist`` and ``tap`` +0.045, +0.062,
+0.028 ns at slow, typical and fast; ``shift`` +0.169, +0.080, +0.026 ns.
Clock-pin slew 89.2 ps. 49,584 synthesized cells (38,208 logic, 6,164
registers); utilization 52.0%. Sustained workload 53.2 mW, static drop
0.53% (6.31 mV) on VDD and 0.51% (6.11 mV) on VSS. DRC 3 of 3, LVS 27 of
27, no router marker. Bench 18 of 18, coverage 98.5% of lines and 95.6% of
branches, mutants 27 of 30 and 18 of 20 in control (90% each), gate-level
bench 24 of 24, equivalence 6 of 6 and final netlist against the RTL 7 of 7.

``record``: 19 of 19 figures within 2% of ``runs/signoff.csv``. That file
was written by run r11's ``--record`` run; its 17 rows for ``crake_mer``
equal the recorded figures of this run's report to the six digits the file
keeps, so it stands unchanged as the record of r13. ``lock`` was N/A, as the
clone has no locked copy beside it.

Own checks beside it
--------------------

``make -j 10 -O -k dft metrics atpg``, started with the sign-off command at
13:19:13. Run times are of the simulation alone, one thread each.

=========================  ===================================================  ==========
check                      result                                               run time
=========================  ===================================================  ==========
``dft``, zero-delay        scan, scan with macros, capture, BIST, BIST with a   62 to 167 s
                           stuck cell, reset X on RTL and netlist: pass (test
                           procedures, Results)
``dft``, timed             scan, capture and BIST at slow and fast: pass, no    3,269 to
                           annotation error                                     3,487 s
``metrics``                insertion delay 3.065 ns (``core_clk``, slow), hold
                           buffers 1.64%, utilization 52.0%, IR drop of scan
                           shift 0.55% / 0.60% and of BIST 1.85% / 1.97%,
                           floorplan and scan check, link reset paths 15 of
                           15 (worst setup +0.431 ns, hold +0.583 ns): pass
``atpg-repeat``            the program (908 s) gave pattern hash
                           bf452ea2a36ec9f8... and class counts as
                           ``runs/atpg3``: pass
``atpg-selftest``          89 tests pass                                        936 s
``atpg-vectors``           STIL read back equal to the vector file on all
                           313,584 cycles: pass
``atpg-prove``             1,058 of 1,058 RE and 20 of 20 UT claims proven;
                           the known claims proven; the four bad claims
                           refuted: pass
``atpg-sim``               chain test and 795 patterns in 8 parts, X fill,      3,103 to
                           4,423,120 strobes compared, no miss: pass            3,343 s a
                                                                                part
``atpg-sim-fill``          the same with every macro filled at random (seed     52-59 min
                           1) before each capture, 4,423,120 strobes
                           compared, no miss: pass
``atpg-inject``            132 faults, 12 of each of 11 mechanisms, 105         2,004 s
                           branch and 27 stem faults: 130 miss at the named
                           strobe with a 0 or 1, 2 chain-test faults on clock
                           pins there with X; the run with no fault passes:
                           pass
``atpg-cases``             each check fails on its bad input (flipped bit,      
                           flipped bit in a reset capture, expected 1 on a
                           macro's read data, changed STIL load bit, two
                           faults named at another strobe): pass
``atpg-timed``             chain test, patterns 0 to 7 in four runs and         51-58 min
                           pattern 794, at slow and at fast: pass, no
                           annotation error, 112,464 strobes compared
=========================  ===================================================  ==========
