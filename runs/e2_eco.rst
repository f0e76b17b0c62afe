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

The stages ran in three goes, each restarting from the stage whose inputs
had changed:

#. Scripts of commit 85cb4d3 with the spare-cell fix that became 68ecaa8:
   the first insertion (scripts of 85cb4d3) was stopped after its own stage,
   because the new reach check (``eco/spare_reach.tcl``) found rows up to
   380.6 um from the nearest spare group on its database. The insertion stage
   then gained a covering step, and the whole chain ran from the insertion
   (commit 68ecaa8): 76 groups, rows within 217.8 um.
#. The sign-off command, run with ``--release`` on that database, failed
   three items (below). Two new stages mend them without touching the earlier
   ones: a clock buffer at each observation flop with a hold round on the
   scan shift constraints and an antenna round, and a supply stage
   (commit 24a665d).
#. The sign-off command again on the final database.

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
round restored; the second found nothing to repair. In scan shift, after the
observation clock buffers, the hold round found 15 endpoints at up to
-0.111 ns (slow) and repaired them all.
