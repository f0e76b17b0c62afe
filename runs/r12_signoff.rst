r12: ``make signoff`` of the present RTL in a clean clone, not ended
====================================================================

A fresh clone with an empty ``build/`` and no locked copy beside it, at the
fixed eight threads. The clone was made at commit 019f36f and ``make gds``
built the chain there. The clone then moved to commit b5f8e17, and ``make
signoff`` ran with its defaults (``SIGNOFF_ARGS=--release``,
``SIGNOFF_CORES=5``, ``SIGNOFF_OWN_JOBS=10``)::

    git clone <project> clean && cd clean
    make gds                  # at 019f36f
    git pull                  # to b5f8e17
    rm -rf build/crake_mer/atpg build/crake_mer/dft build/crake_mer/metrics \
      build/crake_mer/views build/signoff
    make signoff

Between the two commits no input of the chain changed: the commits change
make files of the sign-off and ATPG targets, the ATPG record and claims, and
documents. ``make signoff`` found every stage's input stamp unchanged and
rebuilt none; it built the hand-off views, then ran ``signoff run
signoff/crake_mer.toml -j 5 --release`` with ``make -j 10 -O -k dft metrics
atpg`` beside it on the same ``final.odb``, SPEF files and ``final.gds``.
Everything after GDS was removed first, so that the views, the simulations,
the figures and the ATPG program all ran inside ``make signoff``; the ATPG
result was compared with the record (``runs/atpg3``) that the program's
first run in the same clone had written at 019f36f (run a3).

A first ``make signoff`` at commit 28e72d0 from the same state stopped
short: make had no rule for ``build/crake_mer/atpg/sites.txt``, which the
ATPG program writes beside its results, so with the folder emptied it
skipped the formal check of untestable claims (``make: *** No rule to make
target``). Its sign-off command had ended in SIGNOFF PASS with the figures
below, and every other own check that had ended had passed. It was stopped
at 08:00, the rule was added (commit b5f8e17), and ``make signoff`` ran
again as above.

The second ``make signoff`` did not end: the machine stopped while the own
checks ran, and the clone with its build and logs was lost. Its sign-off
command had ended in SIGNOFF PASS again, with the verdict lines below, and
of the own checks those that had ended had passed, the formal check of
untestable claims among them (1,058 of 1,058 RE and 20 of 20 UT claims
proven, the known claims proven, the bad claims refuted). The random-fill
simulations of the production patterns, their timed runs and the fault
injection were still running. The run therefore signs nothing off; run r13
is the whole ``make signoff`` from a clean checkout that replaces it.

Stage times
-----------

From the log files of the clone, start 05:31:25:

=====================  ======  ==============================================
stage                  min     outcome
=====================  ======  ==============================================
synthesis to grid      1.5     49,584 synthesized cells
global placement       1.8     tracker region of 275 registers
placement              0.5     WNS -0.181 ns, TNS -0.328 ns (ideal clocks)
clock tree             4.4
global route           5.5     no overflow
detailed route         15.0    13,878, 3,405, 2,798, 80, 8, 8, 0 markers
antenna diodes         6.4
ECO, structure         5.2     8 scan repeaters
ECO, electrical        6.3
ECO, timing (two)      14.0
ECO, antennas (two)    8.1
finishing              1.1     setup +0.157 ns slow, +2.770 typical, +3.493
                               fast; hold +0.045, +0.062, +0.030 ns
GDS                    5.7
=====================  ======  ==============================================

The chain to GDS took 1 h 16 min on an otherwise idle machine. Every figure
above equals run r11's, and the layout picture drawn from ``final.def`` is
byte for byte ``runs/r11_layout.png``; the committed LEF, Liberty views and
pinout equal the rebuilt ones (the command's ``rebuilt`` check). Content sums
without date fields (``flow/content_sha256.py``): ``final.gds``
c557492f387421a2f502e0738f05c3165a6587847a664330e7c5acc74f70084c,
``final_slow.spef``
bb04562c9bec2b572c65abc6e4c98c158340d7d2ab2902fcc578485a93c12553.

Sign-off command
----------------

``signoff run signoff/crake_mer.toml -j 5 --release``, 2,421 s (06:52:48 to
07:33:09), the
verdict lines of its log::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 22 s
    PASS  placement    3 of 3 items passed, 56 s
    PASS  antenna      1 of 1 items passed, 126 s
    PASS  bench        18 of 18 items passed, 141 s
    PASS  crossings    16 of 16 items passed, 184 s
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  grid         11 of 11 items passed, 395 s
    PASS  coverage     3 of 3 items passed, 432 s
    PASS  parasitics   3 of 3 items passed, 598 s
    PASS  electrical   46 of 46 items passed, 603 s
    PASS  slack        99 of 99 items passed, 615 s
    PASS  corners      21 of 21 items passed, 616 s
    PASS  routing      6 of 6 items passed, 684 s
    PASS  power        6 of 6 items passed, 1268 s
    PASS  macros       15 of 15 items passed, 1294 s
    PASS  ir           2 of 2 items passed, 1733 s
    PASS  clocks       55 of 55 items passed, 1737 s
    PASS  constrained  40 of 40 items passed, 1737 s
    PASS  exceptions   3 of 3 items passed, 1737 s
    PASS  sdc          50 of 50 items passed, 1738 s
    PASS  drc          3 of 3 items passed, 2119 s
    PASS  gatesim      24 of 24 items passed, 2196 s
    PASS  lvs          27 of 27 items passed, 2255 s
    PASS  rtl          7 of 7 items passed, 2313 s
    PASS  mutants      2 of 2 items passed, 2420 s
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
registers); 49,557 placed cells; utilization 52.0%. Sustained workload
53.2 mW, static drop 0.53% (6.31 mV) on VDD and 0.51% (6.11 mV) on VSS.
DRC 3 of 3, LVS 27 of 27, no router marker. Bench 18 of 18, coverage 98.5%
of lines and 95.6% of branches, mutants 27 of 30 and 18 of 20 in control
(90% each), gate-level bench 24 of 24, equivalence 6 of 6 and final netlist
against the RTL 7 of 7. ``record``: 19 of 19 figures within 2% of
``runs/signoff.csv`` (written by run r11's ``--record`` run).
``lock`` was N/A, as the clone has no locked copy beside it.

Own checks beside it
--------------------

``make -j 10 -O -k dft metrics atpg``:

Of the first ``make signoff`` (28e72d0), every own check that ended passed:
the twelve ``make dft`` runs (timed: scan 1,272 and 1,287 s, capture 1,330
and 1,392 s, BIST 1,433 and 1,371 s at slow and fast), every ``make
metrics`` figure, the ATPG program's repeat against ``runs/atpg3``, the STIL
check (313,584 cycles), the zero-delay simulation of the production set with
the X fill (8 parts, 4,423,120 strobes compared, 1,464 to 1,736 s a part),
the bad inputs, the fault injection and the program's 89 tests. The formal
check of untestable claims was skipped, as above. Of the second, see the
top of this record.
