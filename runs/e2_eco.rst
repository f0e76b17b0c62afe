e2: release 2.0 ECO to GDS and its sign-off
===========================================

The ECO stages of ``eco/eco.mk`` on release 1.0's final database, at eight
threads, in the build folder ``build/crake_mer_eco1``. Release 1.0's chain was
first rebuilt on this machine from a clean build folder (``make eco-gds``
builds it), and its GDS and SPEF gave r8's content sums
(``flow/content_sha256.py``):

==============================  ================================================================
file                            SHA-256 without date fields
==============================  ================================================================
``final.gds``                   81277c2f2759237c638f0aaa2f7e3cbb30019c315eb7ec409859078e82dd58ab
``final_slow.spef``             4171f6ce558b29e1fd772ecc9c5bb2328b64e9e6c6b62a3036b4fb86e615fe86
``final_typical.spef``          ab16929beb1cb387d4d04fafd41b9a21f411d41c48a21e5dbd69dd1e63078cb6
``final_fast.spef``             72240e9c943ea555e7225ad64faf6075901bd00e651ffaa12eaa606bc12e1913
==============================  ================================================================

so no script that builds release 1.0's database has changed its result.

How the run went
----------------

The stages ran in four goes, each restarting from the stage whose inputs
had changed:

#. The first insertion (scripts of 85cb4d3) was stopped after its own stage,
   because the new reach check (``eco/spare_reach.tcl``) found rows up to
   380.6 um from the nearest spare group on its database. The insertion
   stage gained a covering step, and the chain ran again from the insertion
   (commit 68ecaa8): 76 groups, every row point within 217.8 um.
#. The sign-off command with ``--release`` on that database failed three
   items: 2,128 supply pins of the spare cells on no net (``global_connect``
   skips dont_touch cells), the observation flops' clock-pin slew in shift
   and capture (582.5 ps at typical against 150, all 72 flops; each gate's
   single drive reached flops up to 280 um away), and the observation bound
   matching no path in ``func``, ``bist`` and ``tap``, where the gates are
   closed. New stages after the second antenna round mend the first two: a
   clock buffer beside each observation flop, release 1.0's timing round on
   the shift constraints, an antenna round and a supply stage (commit
   24a665d); the three modes read release 1.0's constraints.
#. The sign-off command on that database failed hold in capture: the later
   clock of the observation flops left the shortest tap paths short by up to
   0.050 ns (typical) and 0.056 ns (fast), 5 endpoints. Release 1.0's timing
   round on the capture constraints was added after the shift round (commit
   1ad39ab).
#. The sign-off command on the final database (below).

Insertion
---------

From ``reports/insert.txt``:

====================================  =========================================
item                                  result
====================================  =========================================
observation taps                      1,076 (16 tied ``A_DIN`` pins skipped)
observation flops, clock gates        72, 14 (each gate on an ungated leaf of
                                      the register tree)
request flops                         4, on two ``ring_clk`` leaves
XOR2 cells of the trees               1,004
spare groups, spare cells             76 (67 on the 300 um grid, 9 added for
                                      reach), 1,064
antenna diodes at macro address pins  36
diodes on long rerouted nets          855 (release 1.0's round procedure)
chains                                16 of 388 to 390 flops (before: 382 to
                                      386), 15 scan repeaters, no lockup added,
                                      no cell removed
nets rerouted                         2,576
====================================  =========================================

Timing by stage
---------------

Worst slack in ns from each round's own report, on the extracted parasitics
of the round's input (so each row is the state after the stage named):

=====================  ==========  ==========  ==========  ==========
after                  setup slow  hold slow   hold typ.   hold fast
=====================  ==========  ==========  ==========  ==========
release 1.0 (r8)       +0.095      +0.031      +0.046      +0.034
insertion              +0.004      +0.027      +0.032      +0.019
electrical             -0.056      -0.062      -0.020      -0.008
timing 1               +0.091      +0.114      +0.094      +0.040
timing 2, antenna 1    +0.092      +0.114      +0.101      +0.041
=====================  ==========  ==========  ==========  ==========

The electrical round's repairs cost setup and hold, which the first timing
round restored; the second found nothing to repair. The stages after the
clock buffers report in their own modes:

==========================  ==========  ==========  ==========  ==========
stage, constraints          setup slow  hold slow   hold typ.   hold fast
==========================  ==========  ==========  ==========  ==========
clock buffers, shift        +4.467      -0.111      -0.040      -0.018
after shift hold, capture   +0.093      +0.029      -0.050      -0.033
after capture hold, func    +0.102      +0.114      +0.098      +0.041
==========================  ==========  ==========  ==========  ==========

The shift round repaired 15 endpoints and the capture round 8. The antenna
round after them found no gate over the ratio, no router marker and no slew
or capacitance miss. The supply stage found 6,790 supply pins on no net (the
spare cells' 2,128, and those of cells that the rounds added, which finishing
would join anyway) and left none.

Sign-off on the final database
------------------------------

``signoff run signoff/crake_mer_eco1.toml -j 8 --release``, after ``make
eco-views eco-views-update``, scripts of commit 1ad39ab, record rows of
commit d098d25:

=============  ========  =============  ========  =============  ========
check          items     check          items     check          items
=============  ========  =============  ========  =============  ========
lock           1 of 1    parasitics     3 of 3    macros         15 of 15
rebuilt        5 of 5    electrical     46 of 46  routing        6 of 6
design         14 of 14  slack          99 of 99  power          6 of 6
size           2 of 2    corners        21 of 21  gatesim        22 of 22
structure      7 of 7    frozen         7 of 7    ir             2 of 2
bench          17 of 17  coverage       3 of 3    mutants        2 of 2
antenna        1 of 1    exceptions     3 of 3    rtl            7 of 7
placement      3 of 3    clocks         55 of 55  drc            3 of 3
equiv          6 of 6    constrained    40 of 40  lvs            27 of 27
grid           11 of 11  sdc            50 of 50  goals          5 of 5
crossings      15 of 15  levels         N/A       faults         N/A
record         18 of 19
=============  ========  =============  ========  =============  ========

Verdict: SIGNOFF FAIL, 31 checks passed, ``record`` failed: the goal figure
``moved_not_resized`` had no row in ``runs/signoff.csv``, because the
``--record`` run (``--only`` on the checks that make the main figures) left
out ``goals``. The row was written by ``signoff run --record --only
frozen,goals`` and committed (aea9fef); a full ``--release`` run after it was
not made in this session, so release 2.0 is not signed off.

Main figures: setup +0.102 ns (func, capture, bist and tap at slow; shift
+4.464 ns), hold worst +0.024 ns (shift, fast), clock-pin slew 143.1 ps,
synthesized cells 50,490, cell area 869,689 um², power 54.1 mW on the
sustained workload, IR drop 0.47%, no DRC marker, LVS 27 of 27, 2,454 cells
added, 0 removed, 28 resized, 25 moved (all of them resized), 3,687 nets
rerouted. The equivalence and RTL checks compare only with ``scan_en`` and
``test_mode`` at 0, and 26 squarer bits rest on random runs, as in release
1.0.

Own checks on the final database
--------------------------------

``make eco-metrics`` (commit 93ddc04 with the documents uncommitted):

==========================  ==========================================
check                       result
==========================  ==========================================
insertion delay             PASS, 2.949 ns ``core_clk`` at slow
hold buffers                PASS, 1.55% (827 cells)
utilization                 PASS, 52.6%; 3,324 cells added by the ECO,
                            0.042 mm², 52.0% without them
IR drop, scan shift         PASS, VDD 0.54%, VSS 0.56% at 1.25x (30.7 mW)
IR drop, BIST               PASS, VDD 1.71%, VSS 1.67% at 1.25x (169.7 mW)
floorplan and scan check    passed: 76 spare flops left out by design, 16
                            chains of 388 to 390 (0.51%), 6,219 flops, 111
                            lockup latches, longest scan net 232.1 um, no
                            net across a macro
==========================  ==========================================

``make eco-spare``: PASS, 76 groups, 95,967 row points, farthest 217.8 um
(bar 220); its bad input (every second group left out) fails at 535.3 um.
``make eco-check-floorplan-case`` fails as it must on a renamed spare flop.
``make eco-pinout-check``: 117 lines equal, scan chain rows left out.

``make eco-dft``, zero-delay runs on the final netlist: SCAN PASS (16 chains
of 388 to 390 flops), SCAN MACROS PASS, CAPTURE PASS, RESET X PASS, BIST
PASS, and the stuck cell is detected (BIST FAULT DETECTED).

``make eco-dft``, timed runs with the SDF of the final database (Icarus,
largest delays at slow, smallest at fast), a listed miss:

==========================  ====================  ====================
bench                       slow                  fast
==========================  ====================  ====================
BIST                        BIST PASS             BIST PASS
scan shift                  SCAN FAIL: chain 9,   SCAN FAIL: chain 0,
                            230 errors from       114 errors from
                            cycle 388             cycle 391
scan capture                CAPTURE FAIL (7 of    CAPTURE FAIL (14 of
                            16 chains, 1 macro    16 chains, 40 output
                            word)                 strobes, 5 macro words)
==========================  ====================  ====================

The zero-delay runs of the same netlist pass, and so does the sign-off
command's timing of scan shift and capture at every corner, so the cause is
not yet known. What was read: at slow, the capture bench's wrong unloads of
chain 9 are in its flops 357 to 382, downstream of the chain's last
observation flops (335 to 345), which points at a hop near the chain's end,
``u_acc.update_h_im[0]`` to ``scan_lockup_783`` (one of the ten lockup
latches that the re-cut moved to another clock leaf) to ``res_valid_out``
through five scan repeaters; OpenSTA on that hop in shift at slow gives hold
+0.665 ns into the latch and 14.8 ns of setup after it. Chain 0, which fails
at fast, starts with ``u_fe.port_valid``, ``scan_lockup_11``,
``class_rdata[11]`` and the two ``u_fe.u_class`` observation flops behind
their gate and clock buffers. Release 1.0's timed runs pass on release 1.0's
database. The timed ATPG runs of ``make eco-atpg`` use the same SDF and are
expected to fail the same way. This miss stays open: the database is not
ready for tape-out until it is explained and mended.

Strict antenna probe
--------------------

The kit's ``antenna.drc`` in the stricter form of the sign-off command's
closing notes (only real diode area counts; a run-time copy made by the
``sed`` line there, nothing of it committed) ran once on the final GDS of
run e2, as it ran on r7's::

    klayout -b -r strict.drc -rd input=build/crake_mer_eco1/final.gds \
      -rd topcell=crake_mer -rd report=antenna.lyrdb

It took 19 minutes on one thread. Its report has all 31 rule categories and
no marker: the three gates inside ``u_eq.u_level`` and ``u_acc.u_err[0]``
that r7's probe found at 202.8 to 216.6 against 200 are no longer over the
ratio, with the 36 diodes at those macros' address pins. The probe is no
sign-off run.
