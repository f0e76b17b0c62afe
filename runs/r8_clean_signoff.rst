r8: one ``make signoff`` from a clean checkout
==============================================

One uninterrupted command in a fresh clone of commit a321ef1, with an empty
``build/`` and no locked copy beside it, at the fixed eight threads::

    git clone <project> clean2 && cd clean2
    make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=9

It built synthesis, floorplan, scan, grid, placement, clock tree, routing,
the six ECO sessions, finishing, GDS and the hand-off views, then ran
``signoff run signoff/crake_mer.toml -j 9 --release`` with ``make -j 6 -k dft
metrics`` beside it, on the same ``final.odb`` and ``final.gds``. It exited
with status 0 after 11,346 s (3 h 9 min). The scripts are those of r7
(commit 9fa3e7b); commits after a321ef1 change no input of the chain.

Stage times
-----------

From the clean clone's files, start 13:21:32:

=====================  ==========  ==========================================
stage                  minutes     outcome
=====================  ==========  ==========================================
synthesis              0.6         ``synth.v``
floorplan, scan, grid  0.3
global placement       1.8         16 chains of 382 to 386 flops
placement              0.5
clock tree             3.8
global route           4.7
detailed route         56          one marker, one antenna net, log as r7
ECO structure          7
ECO electrical         17
ECO timing             22
ECO timing, second     7
ECO antenna, first     6
ECO antenna, second    6.5
finishing              0.7         49,017 cells, 52.0% utilization
GDS                    9.4         fill and seal ring
views                  1           LEF, Liberty x3, netlists, SDC x5, pinout
sign-off command       44.5        SIGNOFF PASS (below)
dft and metrics        37          beside the sign-off command, all pass
=====================  ==========  ==========================================

The chain to GDS took 2 h 24 min, and the command with the simulations
beside it 45 minutes.

The same database as r7
-----------------------

``final.odb`` has the same MD5 as the final database of r7 (built from
commit 9fa3e7b in another clean clone), and so have ``6_route.odb`` and
``6_eco1.odb``. ``final.gds`` has the same size; of its 128,991,912 bytes,
2,322 differ, all inside the date fields of its BGNLIB and BGNSTR records.
The rebuilt LEF and the three Liberty views equal the committed ones below
their first line.

Plain SHA-256 sums of ``final.gds`` and of the SPEF files cannot repeat from
one build to the next, since the GDS's BGNLIB and BGNSTR records and the
SPEF's ``*DATE`` line hold the time of writing. ``flow/content_sha256.py``
hashes the GDS with those date fields set to zero and the SPEF without its
``*DATE`` line. Run on the r7 and the r8 files, it gives the same sums:

==============================  ================================================================
file                            SHA-256 without date fields
==============================  ================================================================
``final.gds``                   81277c2f2759237c638f0aaa2f7e3cbb30019c315eb7ec409859078e82dd58ab
``crake_mer_slow.spef``         4171f6ce558b29e1fd772ecc9c5bb2328b64e9e6c6b62a3036b4fb86e615fe86
``crake_mer_typical.spef``      ab16929beb1cb387d4d04fafd41b9a21f411d41c48a21e5dbd69dd1e63078cb6
``crake_mer_fast.spef``         72240e9c943ea555e7225ad64faf6075901bd00e651ffaa12eaa606bc12e1913
==============================  ================================================================

Command, from the checkout::

    python3 flow/content_sha256.py build/crake_mer/final.gds build/crake_mer/views/crake_mer_{slow,typical,fast}.spef

Every figure of r7 therefore stands for r8, and the
sign-off record compared 19 of 19 main figures with ``runs/signoff.csv``
without a difference.

Sign-off
--------

``build/signoff/crake_mer`` of the clean clone. Verdict line::

    SIGNOFF PASS crake_mer: 30 passed; not applicable: lock, frozen, levels, faults

==============  ========  ===========  =============  ========  ===========
check           items     seconds      check          items     seconds
==============  ========  ===========  =============  ========  ===========
rebuilt         5 of 5    0            electrical     46 of 46  260
design          14 of 14  2            slack          99 of 99  262
size            2 of 2    8            corners        21 of 21  264
structure       7 of 7    21           constrained    40 of 40  620
bench           17 of 17  26           exceptions     3 of 3    636
placement       3 of 3    36           clocks         55 of 55  637
equiv           6 of 6    53           sdc            50 of 50  638
antenna         1 of 1    54           power          6 of 6    643
grid            11 of 11  178          routing        6 of 6    776
crossings       14 of 14  190          macros         15 of 15  863
coverage        3 of 3    195          gatesim        22 of 22  896
parasitics      3 of 3    258          ir             2 of 2    1,474
mutants         2 of 2    1,622        rtl            7 of 7    1,706
lvs             27 of 27  2,584        drc            3 of 3    2,666
goals           3 of 3    0            record         19 of 19  0
==============  ========  ===========  =============  ========  ===========

Not applicable: ``lock`` (no locked copy beside the clone; ``signoff run
--only lock`` in the project passes 2 of 2), ``frozen``, ``levels`` and
``faults``.

The ``rtl`` check passed its 7 items with two notes, which its report gives
as follows:

* "compared only with scan_en = 0, test_mode = 0". The comparison of the
  final netlist with the RTL covers the mission mode only. The scan and test
  logic is covered by the scan, capture and BIST simulations below.
* "not a full proof: 26 of 21713 compare points rest on 20000 random cycles
  (u_eq.error_square[12], u_eq.error_square[13], u_eq.error_square[14] and 23
  more)". Its ``registers`` item proved 6,131 of 6,157 next states, and the
  remaining 26 (``u_eq.error_square``, ``u_eq.h_square`` and
  ``u_eq.product_low`` bits of the squarers) showed no difference in 64
  random runs of 20,000 cycles. These points are not proven equal.

Worst slack from its report, in ns (setup / hold):

=============================  =================  =================  =================
modes                          slow               typical            fast
=============================  =================  =================  =================
func, capture, bist, tap       +0.095 / +0.031    +3.831 / +0.046    +4.572 / +0.034
shift                          +4.535 / +0.294    +6.283 / +0.136    +7.199 / +0.039
=============================  =================  =================  =================

Other figures of the report: IR drop of the sustained workload 5.68 mV
(0.47%), power 53.9 mW, clock-pin slew 143.6 ps, die 3,417.12 um square
(11,676,709 um2), core 2,630.88 um square, 49,017 placed cells, no router or
DRC marker, mutants 27 of 30 (90%) and 18 of 20 in control (90%), coverage
98.3% of lines and 95.3% of branches. The worst paths per mode and corner
are those of r7, listed in its record.

Project simulations and figures
-------------------------------

``make -j 6 -k dft metrics`` on the same database (log
``build/crake_mer/logs/dft_metrics.log`` of the clean clone), 37 minutes:

==========================  ====================================================  ==========
target                      result                                                run time
==========================  ====================================================  ==========
``metrics-insertion``       PASS, worst 2.930 ns (``core_clk`` at slow);          --
                            ``fe_clk`` 1.552, ``ring_clk`` 1.332, ``tap_tck``
                            1.159 ns at slow; 1.941, 1.006, 0.855, 0.740 at
                            typical; 1.328, 0.670, 0.561, 0.482 at fast
``metrics-hold``            PASS, 742 hold buffers, 1.47% of cell area            --
``metrics-utilization``     PASS, 52.0%, core 2,630.88 um square                  --
``metrics-floorplan``       PASS, longest scan net 223.5 um, 16 chains of 382     --
                            to 386 flops (1.04%), 111 lockup latches
``metrics-ir-shift``        PASS, 30.0 mW; VDD 0.53%, VSS 0.56% at 1.25 times     --
``metrics-ir-bist``         PASS, 169.5 mW; VDD 1.71%, VSS 1.67% at 1.25 times    --
``dft-scan``                SCAN PASS, 16 chains, 6,143 flops, 1,060 shift        27 s
                            cycles
``dft-scan-macros``         SCAN MACROS PASS, 0 of 2,120 clock edges of each      26 s
                            macro enabled, no word changed
``dft-capture``             CAPTURE PASS, 2 patterns, every response as the       35 s
                            pre-scan reference
``dft-bist``                BIST PASS, status 0x24000, 10,312 core cycles         43 s
``dft-bist-fault``          BIST FAULT DETECTED, status 0x04020, ``u_ti.u_pilot   45 s
                            [1]`` alone failing
``dft-reset-x``             RESET X PASS on the RTL and on the netlist            0 s, 6 s
``dft-scan-slow``           SCAN PASS with the slow SDF                           1,644 s
``dft-scan-fast``           SCAN PASS with the fast SDF                           1,571 s
``dft-capture-slow``        CAPTURE PASS with the slow SDF                        1,934 s
``dft-capture-fast``        CAPTURE PASS with the fast SDF                        1,841 s
``dft-bist-slow``           BIST PASS with the slow SDF                           1,790 s
``dft-bist-fast``           BIST PASS with the fast SDF                           2,000 s
==========================  ====================================================  ==========

Probes on the same layout
-------------------------

Two checks beyond the sign-off configuration ran on the final GDS of r7,
whose geometry r8 repeats:

* The kit's extra DRC rules, which the configuration leaves out as a release
  does above 10,000 cells: ``signoff run`` with an uncommitted copy of
  ``signoff/crake_mer.toml`` that sets ``extra_rules = true``, ``--only drc
  -j 6``. It ended in PASS, 3 of 3 items, after 3,940 s (SIGNOFF PARTIAL, as
  any ``--only`` run). The extra rule decks gave no marker; the 1,030
  ``Pad.fR`` markers where a bond pad meets its I/O cell lie inside black
  boxes and are not counted, as in every run.
* The kit's antenna deck with only real diodes counted, described in the r7
  record: no marker in a pad or a standard cell, and three gates inside two
  SRAMs at ratios of 202.8 to 216.6 against 200, listed as a weakness.

Time for the clean checkout
---------------------------

``make signoff`` from a clean clone took 3 h 9 min on this machine (15 cores,
eight threads for each flow stage, nine cores for the sign-off command and
six simulations beside it).
