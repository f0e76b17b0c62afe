e1: release 2.0 ECO, first pass on release 1.0's database
=========================================================

The ECO stages of ``eco/eco.mk`` ran once from commit efb6c6a with the ECO
scripts of that commit (8 threads, build folder ``build/crake_mer_eco1``): the
insertion stage, release 1.0's repair rounds (electrical, timing twice,
antennas twice) and finishing to GDS. The sign-off command was run on the
fourth stage's database for ``frozen``, ``structure`` and ``crossings`` only,
from a copy of the configuration pointing at that database. No full sign-off
run, no equivalence check, no view, no metric and no ATPG run has been made on
the ECO database yet.

Insertion
---------

From ``reports/insert.txt`` of the run:

====================================  =========================================
item                                  result
====================================  =========================================
observation taps                      1,076 (16 tied ``A_DIN`` pins skipped)
observation flops, clock gates        72, 14
request flops                         4, on two ``ring_clk`` leaves
XOR2 cells of the trees               1,004
spare groups, spare cells             67, 938
antenna diodes at macro address pins  36
diodes on long rerouted nets          855 (release 1.0's round procedure)
chains                                16 of 388 to 390 flops (before: 382 to
                                      386), 15 scan repeaters added, no cell
                                      removed
nets rerouted in the insertion round  2,547
====================================  =========================================

The scan shift and capture simulations (``make dft-scan dft-capture`` with
``DFT_DB`` set to the insertion database) passed: 6,219 flops on 16 chains,
every capture response as the reference's, the two merged observation flops
of each channel wrapper sampled from the reference flop that stands for them.

Timing by stage
---------------

Worst slack in ns from each round's own report (extracted parasitics of the
round's input, then of the finished database):

================  ==========  ==========  ==========  ==========
database          setup slow  hold slow   hold typ.   hold fast
================  ==========  ==========  ==========  ==========
release 1.0 (r8)  +0.095      +0.031      +0.046      +0.034
after insertion   +0.032      +0.033      +0.029      +0.016
after electrical  +0.028      -0.068      -0.024      -0.010
after timing 1    +0.093      +0.055      +0.077      +0.042
finished          +0.091      +0.054      +0.076      +0.042
================  ==========  ==========  ==========  ==========

The finished database has 52,194 cells (fill left out) and a utilization of
52.6%, and ``check_antennas`` finds no violation.

Sign-off items on the fourth stage's database
---------------------------------------------

- ``structure``: pass, 7 of 7.
- ``crossings``: fail. A tail link's lockup latch kept its ``core_clk`` gate
  while the link now starts at ``u_resets.u_fe.sync`` (``fe_clk``), and
  ``tap_trst_n`` reaches ``u_resets.request_observe[3]`` in capture with no
  entry. Both are mended at commit 85cb4d3 (the latch takes the new last
  flop's clock, and ``tap_trst_n`` has a crossing entry with its reason),
  which needs the ECO stages to run again.
- ``frozen``: ports, pins, pin order and outline unchanged. Placement: 27
  start cells moved, all of them cells that the repair rounds resized (30
  resized). Clock tree: 166 changes, of which 157 are added sinks (76 flops,
  14 gates and the 67 spare flops' tied clock pins) and 9 are lockup latches
  whose gate moved to another leaf with the re-cut. The exceptions are not
  yet listed in the configuration, and the goal ``cells_moved`` of 0 is not
  met.
