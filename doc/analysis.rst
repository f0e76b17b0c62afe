Crake-MER analysis notes
========================

Crake-MER is one flat level, ``crake_mer``: the 79-pad ring, 14 SRAMs and
about 46,000 cells, placed and routed together. The sign-off command judges
its timing, electrical rules, layout and the static IR drop of the sustained
cell stream. Four targets of the requirements are left to us, and we measure
them with short scripts of our own:

* clock insertion delay under 3.5 ns on every clock,
* hold buffers under 10% of the cell area,
* a square core at 52% utilization,
* static IR drop under 2% per rail at 1.25 times the power of scan shift and
  of all-macro BIST.

A fifth script times what the sign-off command leaves untimed: the paths from
each link reset's assertion through the clear arcs of its registers into
registers of another reset group (specification, Resets). A sixth holds the
final GDS to the kit's recommended TopMetal2 rule TM2.bR, which the sign-off
command's DRC leaves out.

Each script prints its figures and a PASS or FAIL line, and exits non-zero
on a failure.

Running the measurements
------------------------

::

    make -k metrics                                       # all, on the routed database
    make metrics-ir-bist METRICS_DB=build/crake_mer/5_cts.odb

=======================  ====================================================
target                   measures
=======================  ====================================================
``metrics-insertion``    latest and mean clock arrival per clock and corner
``metrics-hold``         area of the hold buffers over the standard cells
``metrics-utilization``  cells and macros over the core, and its shape
``metrics-ir-shift``     static drop on VDD and VSS in scan shift
``metrics-ir-bist``      static drop on VDD and VSS in memory BIST
``metrics-floorplan``    the placement check (pads, keep-outs, strips,
                         routing layers, chains) on the same database
``metrics-link-resets``  setup and hold of the link reset assertion paths,
                         every mode at every corner, one session each
``metrics-tm2-space``    the kit's recommended rule TM2.bR on the final GDS
                         (``build/crake_mer/final.gds``, or ``METRICS_GDS``)
=======================  ====================================================

The database is the routed one (``build/crake_mer/final.odb``) unless
``METRICS_DB`` names another. No target builds it, so a missing database
fails. Reports and logs go to ``build/crake_mer/metrics/NAME/``, where NAME is
the database's file name, and every report opens with the database and the
commit it was measured on. ``METRICS_EDIT`` names a case script that changes
the database in the measuring session only, and the case's name is added to
the folder's.

A routed database is read with the parasitics that OpenRCX extracts from its
wires with the platform's rules, once per database. A placed one is read with
the placement estimate. The extraction has one nominal rule set, so the slow
and fast corners carry the same wire RC.

Insertion delay
---------------

We time the database at the slow, typical and fast corners with the mission
constraints and propagated clocks. The constraints' 5% OCV derates are
removed, since the figure belongs to the tree and not to a timing check. For
every register and macro clock pin (flip-flops, lockup latches, ``A_CLK`` and
``A_BIST_CLK``) we take the late arrival of the clock's rising edge, less the
time of that edge at the clock's pad. The figure therefore includes the input
pad, the tree and its wires. Clock gates are not sinks.

Lockup latches and the flop behind ``tap_tdo`` act on the falling edge. They
are measured with the rising edge like every other sink, because the target is
the delay of the tree. On the clock-tree database the latest falling edge,
at a lockup latch, arrives 3.950 ns after its edge at the pad at slow, against
3.391 ns for the latest rising edge. A lockup latch only acts in scan shift at
25 MHz.

The report gives the latest and the mean arrival for each clock and corner,
with the latest sink. A latest arrival of 3.5 ns or more at any corner fails,
which makes the slow corner the binding one.

Hold buffers
------------

Hold repair names its buffers ``hold`` followed by a number, and we count
exactly those instances (``hold_out`` and ``hold_request`` are flops of the
``fe_hold`` logic and are not counted). Their area is set against the area of
every standard cell, fillers and decaps (LEF class CORE SPACER) left out. A
share of 10% or more fails. A later setup repair that resizes a hold buffer
keeps its name, so it still counts. A hold fix made by an ECO must keep the
same naming to be counted.

Utilization
-----------

Utilization is the area of the standard cells and macros over the core area,
fillers and decaps left out. The core was sized for 52% with the cell area
expected after the tree and repair, an allowance of about 20% of the
synthesized cells (specification, Floorplan). The final figure should
therefore land near 52% and not exactly on it.

We apply this rule:

* the core must be square, with equal width and height in database units;
* the utilization must lie within 2 points of 52%, from 50% to 54%.

The report prints the figure and its margin from 52%. Two points of this core
are about 0.14 mm², roughly the whole allowance for the tree and repair. A
figure inside the band passes with its margin shown, since the target is a
sizing figure and not a limit. A figure outside it means the core was sized
for the wrong cell area, and the floorplan is sized again rather than
accepted.

Static IR drop in scan shift and BIST
-------------------------------------

The sign-off check reads the sustained cell stream at its own power against
1.6% (2% over 1.25). Scan shift and all-macro BIST are ours, at 1.25 times
their power against 2% of the supply on each rail.

Activity
~~~~~~~~

Both activities come from the netlist simulations of the test procedures, on
a netlist written from the measured database. We compile each bench with a
small module of our own that dumps a window of it as VCD (two levels, so every
cell pin is in it), and read the window with ``read_vcd``.

* Scan shift runs all four clock pads from one 25 MHz generator, with
  ``test_mode`` and ``scan_en`` high and the macros disabled. We dump 56 shift
  cycles while every chain is full of the alternating 0011 fill pattern, so
  each scan flop toggles every second cycle. The report prints the measured
  rate (0.49 toggles a cycle).
* Memory BIST runs ``core_clk`` at 100.57 MHz and the other clocks at their
  mission rates. The sequencer sweeps the 1024-word address range and enables
  the two 256-word macros only below address 256, so all 14 macros are
  accessed together only in those stretches. We dump 200 core cycles from the
  eighth cycle after the level table's macro is enabled, in the ⇕w0 element,
  where every macro writes every cycle. A write costs a macro more than a read
  (110.9 pJ against 91.8 pJ for a 1024x64 at typical), so this is the heaviest
  stretch of the test. The report fails if any macro is enabled in fewer than
  95% of the window's cycles.

The simulations have no cell delays, so glitch power is left out.

Power and grid
~~~~~~~~~~~~~~

Power comes from ``report_power`` at the typical corner (1.20 V, 25 C) with
the mode's constraints, propagated clocks where the database has a tree and
ideal ones before it. The macros' power is the kit's Liberty, which gives each
access an energy under its enable, write and read pins. The pads draw mostly
on IOVDD and Liberty gives one figure for both of their supplies, so their
power is left out of the core grid, as the sign-off check does.

``analyze_power_grid`` then solves VDD and VSS in turn. The sources are the
supply pads. Each net's port has its only pins on the bond pads of its six
pads, and the solver carries the current from there through the pad cells'
supply rails and the connections to the core ring. Resistances are the
technology LEF's.

Static drop is linear in the load currents, so we solve at 1.0 times the
mode's power and multiply the drop by 1.25. This equals scaling every
instance's power, leakage included. The worst drop is taken over standard
cells and macros and is reported in mV and as a share of 1.20 V. A drop of 2%
(24 mV) or more at 1.25 times on either rail fails.

The solver drops an instance whose supply pin is on no net without a warning.
The report counts such cells and their power, and fails when they draw 1% or
more of the mode's power.

TopMetal2 space beside wide lines
---------------------------------

The kit's rule TM2.bR, one of its recommended rules, asks 5.0 um of space
beside a TopMetal2 line wider than 5.0 um where the two run side by side for
more than 50.0 um (not inside inductor regions, which the chip has none of).
The core ring's VDD and VSS lines are 10 um wide and run the core's length on
TopMetal2 along the south and north edges, so they stand 5 um apart
(specification, Floorplan).

The sign-off command's DRC runs the kit's main deck without the recommended
rules. The kit's own deck for the rule (``run_drc.py --table topmetal2``) was
run on the bad case below and gave one marker of its two, the wide line beside
the narrow one: its two-layer separation check is shielded by the wide line's
own shape, so two wide lines facing each other, as the ring's are, give no
marker. ``metrics/tm2_space.py`` therefore writes the rule from the deck's
parts with KLayout's module: the wide parts are the TopMetal2 outside
inductor regions, shrunk and grown by 2.5 um; the space check is the deck's
single-layer one on merged TopMetal2 at 5.0 um with a projection of more than
50.0 um; and a pair counts where either of its edges lies on a wide part.
It lists each marker at the centre of its edge pair, and fails on any marker,
a missing GDS or top cell, or a layout without TopMetal2.

``make metrics-tm2-space`` runs the check only after its cases
(``metrics-tm2-space-cases``, also in CI): ``tests/cases/drc_recommended/
make_gds.py`` writes a bad GDS, two 10 um lines 3 um apart and a 10 um line
beside a 4 um line, 3 um apart, each over 100 um, on which the check must fail
with exactly its two markers, and a good one, with two 10 um lines 5 um apart,
two 4 um lines 3 um apart and two 10 um lines 3 um apart over only 40 um, on
which it must pass.

Results
-------

On the final database of run r15 (``make signoff`` from a clean clone of
the present commit), ``make metrics`` beside the sign-off command gave these
figures, with parasitics extracted at 1.12, 1.0 and 0.88
times the nominal capacitance at slow, typical and fast:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - figure
     - r15, final database
   * - insertion delay
     - PASS, worst 3.052 ns at slow (``core_clk``, mean 2.308 ns, at an
       SRAM's ``A_CLK``); ``fe_clk`` 1.442 ns, ``ring_clk`` 1.439 ns,
       ``tap_tck`` 1.196 ns at slow
   * - hold buffers
     - PASS, 827 cells of 13,505 um², 1.63%
   * - utilization
     - PASS, 52.0% (+0.0 points), square
   * - IR drop, scan shift
     - PASS, 30.3 mW; VDD 0.55%, VSS 0.60% at 1.25 times
   * - IR drop, BIST
     - PASS, 168.6 mW (120.3 mW in the macros); VDD 1.84%, VSS 1.96% at
       1.25 times, worst at ``core_clk`` tree buffers near (1236, 1607) um
       and (1663, 1217) um
   * - placement and scan
     - PASS, 16 chains of 383 to 387 flops (1.03%), 107 lockup latches,
       longest scan net 264.0 um
   * - link reset paths
     - PASS in all 15 modes and corners; worst setup +0.201 ns (``core_link``,
       slow, into ``u_fe.u_tracker.config_now``), worst hold +0.580 ns
       (``tck_link``, fast, into ``u_tap.waiting``)
   * - TopMetal2 space beside wide lines
     - PASS, no marker on ``final.gds`` (336 merged TopMetal2 shapes, 250
       of them with parts wider than 5.0 um); the cases passed first

The finishing step connects every cell's supply pins, so no connection edit
is needed on the final database. The figures below were taken on earlier
databases, before that step, and show why the IR figures need it.

These figures come from ``make -k metrics`` at commit b337204, with the
clock-tree, routing and measurement scripts not yet committed. The routed
database ``6_route.odb`` (before fill and the finishing step's global
connection) is read with extracted parasitics, the clock-tree database
``5_cts.odb`` and the placed database ``4_place.odb`` with the placement
estimate. Figures from the finished database replace them.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - figure
     - ``6_route.odb``
     - ``5_cts.odb``
   * - insertion delay at slow
     - PASS, ``core_clk`` 2.689 ns (mean 2.352 ns), ``fe_clk`` 1.492 ns,
       ``ring_clk`` 1.368 ns, ``tap_tck`` 1.093 ns
     - PASS, ``core_clk`` 3.391 ns (mean 2.997 ns), ``fe_clk`` 2.128 ns,
       ``ring_clk`` 1.759 ns, ``tap_tck`` 1.251 ns
   * - hold buffers
     - PASS, 1,113 cells of 18,173 um², 2.21%
     - PASS, 558 cells of 9,110 um², 1.12%
   * - utilization
     - PASS, 51.9% (−0.1 points), square
     - PASS, 51.8% (−0.2 points), square
   * - IR drop, scan shift
     - FAIL, 4,202 cells draw 7.74 mW on no supply net
     - FAIL, 3,457 cells draw 7.54 mW on no supply net
   * - IR drop, BIST
     - FAIL, 4,202 cells draw 25.17 mW on no supply net
     - FAIL, 3,457 cells draw 25.11 mW on no supply net

Both databases add cells after the grid's global connection, and their supply
pins stay on no net until the finishing step connects them, so the IR figures
on them fail. With those pins connected in the session by the grid's stored
rules (``METRICS_EDIT=tests/cases/metrics/connected_supplies.tcl``), the routed
database gives these figures at 1.25 times the power:

==========  ==============  ==================  ==================  =======
mode        power           VDD                 VSS                 verdict
==========  ==============  ==================  ==================  =======
scan shift  29.6 mW         9.34 mV, 0.78%      6.51 mV, 0.54%      PASS
BIST        169.2 mW        34.06 mV, 2.84%     19.38 mV, 1.62%     FAIL
==========  ==============  ==================  ==================  =======

The BIST failure on VDD is one spot. Four cells on one Metal1 rail near
(1474, 1736) um, among them the ``core_clk`` tree buffer
``clkbuf_7_99__f_core_clk_core_regs``, sit 11.5 mV below their neighbours at
1.0 times the power. Every other cell stays within 15.8 mV, 1.64% at 1.25
times. The rail is drawn whole from the core ring to 1480 um, so the spot
needs a look at the solver's model of these cells' supply pins before the
grid is changed.

On the placed database, with ideal clocks and 1,252 buffers that draw under
0.1 mW left off the grid, scan shift gives VDD 0.45% and VSS 0.45% and BIST
VDD 1.22% and VSS 1.25% at 1.25 times, both PASS.

The placement check does not yet hold on the clock-tree database. It counts
fillers and decaps in its utilization, and it follows a scan chain through
buffers but not through the delay cells that hold repair puts on scan nets,
so it loses all 16 chains.

Failure cases
-------------

Each figure was seen to fail on a bad input. The case scripts are in
``tests/cases/metrics/``.

=======================  ============================  =======================================
target                   input                         last line
=======================  ============================  =======================================
``metrics-insertion``    ``4_place.odb``, no clock     ``INSERTION DELAY FAIL: worst 93.576 ns
                         tree                          (core_clk at slow, ...)``
``metrics-hold``         ``5_cts.odb`` with 8,000      ``HOLD BUFFERS FAIL: 14.81% of
                         more delay cells named by     standard-cell area``
                         hold repair
``metrics-utilization``  ``5_cts.odb`` with the core   ``UTILIZATION FAIL: 48.1% (-3.9 points
                         200 um wider                  from 52%, band 2), core not square``
``metrics-ir-bist``      ``4_place.odb`` with each     ``IR DROP BIST FAIL: VDD 3.74%, VSS
                         rail fed from one supply pad  2.77% at 1.25x power``
``metrics-link-resets``  run r11's ``final.odb``       ``LINK RESETS FAIL: mode func, corner
                         before its scan repeaters,    slow`` (-6.112 ns into
                         with 3 pF more on             ``u_fe.u_tracker.class_stale``), and
                         ``core_link_rst_n``           the same in ``bist`` and ``tap``
``metrics-tm2-space``    its bad case's GDS (see       ``TM2.BR FAIL: 2 markers in crake_mer``,
                         TopMetal2 space beside wide   at every run of the target
                         lines)
=======================  ============================  =======================================

Link reset assertion paths
--------------------------

The front-end soft reset and ``tap_trst_n`` reach ``u_core_link``,
``u_core_tap_link`` and ``u_tck_link`` through request synchronizers of the
link's own clock. The check loads one corner's Liberty and parasitics and one
mode's constraints, turns on the timer's clear arcs, and times every path
from the request synchronizers' clock pins through the link synchronizer's
output, at setup and hold. Endpoints that the same link reset clears are left
out, since they are held in reset. Each mode and corner passes when every
such path has non-negative slack; in ``func``, ``bist`` and ``tap`` it fails
if no path is found, and in ``shift`` and ``capture``, where ``test_mode``
gives the links ``rst_n``, none is expected. The layout flow repairs the same
paths (``flow/link_resets.tcl``), with every other path through a clear arc
cut.

Stuck-at test coverage
----------------------

The ATPG run a4 on the final netlist of the signed-off layout (see the test
procedures, Production scan patterns) reaches a test coverage of 93.77% of
the 327,548 uncollapsed faults, short of the 95% we aimed at. The
macro-limited class holds it there, and it cannot be lifted without a change
to the design:

=================================================  ========  ===========
class and place                                    faults    share of
                                                             denominator
=================================================  ========  ===========
macro-limited, in front of macro inputs only         15,254  4.77%
macro-limited, behind macro outputs                   1,838  0.58%
macro-limited, other                                  1,386  0.43%
held: scan enables stuck at 0 that the chain          1,216  0.38%
test cannot prove
held: other (soft resets, ``test_mode``, reset          229  0.07%
trees, the synchronizers' bypassed legs)
=================================================  ========  ===========

The denominator is 319,591 faults (all but the tied and redundant ones). The
reset capture procedure of the ATPG program tests the flops' ``RESET_B``
pins, which held 1,419 faults in release 1.0's run a1. We propose these
changes for a later full-layer release, in order of gain:

* **Observation of the macro inputs.** Most macro-limited faults sit in the
  read-modify-write adders, the BIST muxes and the address logic whose only
  load is a macro's ``A_DIN``, ``A_ADDR`` or enables (``u_acc`` alone holds
  12,328 of the 18,478 macro-limited faults). An XOR tree over each macro's inputs into a few scan flops
  (observe-only, clocked by the macro's clock) makes them visible in capture.
  This alone would lift test coverage to about 98.5%. Release 2.0 makes
  this change, on release 1.0's database (below).
* **A read bypass in each SRAM wrapper.** In test mode a mux would put the
  write data (or a scan-loaded word) on the read-data registers in place of
  ``A_DOUT``, so that the registers and the logic behind them take known
  values. This covers most of the remaining 3,224 macro-limited faults.
* **Observation of the soft reset requests** (``core_soft_reset``,
  ``fe_soft_reset``) in a scan flop, since test mode blocks them from the
  flops' resets.

The scan-enable faults that stay held are stuck-at-0 faults on flops whose
functional data in shift comes from macro read data or from their own chain,
so that some start value hides them from the flush. A chain test after a BIST
run (which leaves known read data) would prove most of them, but the proof
would have to model the macros' contents.

Release 2.0
-----------

Run e2 (the ECO on release 1.0's database, at the commits before the present
RTL; see Runs) gave these figures on the final database of release 2.0, ``make eco-metrics`` for our own and the
sign-off command's power check for the sustained workload:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - release 1.0 (r8)
     - release 2.0 (e2)
   * - utilization
     - 52.0%
     - 52.6%; the 3,324 cells that the ECO added (0.042 mm²) take 0.6
       points, and without them it is 52.0%
   * - insertion delay, slow
     - 2.930 ns ``core_clk``
     - 2.949 ns ``core_clk``, 1.553 ``fe_clk``, 1.333 ``ring_clk`` (at a
       request flop), 1.167 ``tap_tck``
   * - hold buffers
     - 1.47% (742 cells)
     - 1.55% (827 cells)
   * - IR drop, scan shift at 1.25x
     - 0.53% / 0.56%
     - 0.54% / 0.56% (30.7 mW)
   * - IR drop, BIST at 1.25x
     - 1.71% / 1.67%
     - 1.71% / 1.67% (169.7 mW)
   * - power, sustained workload
     - 53.9 mW
     - 54.1 mW; the observation logic (1,331 cells: XOR trees, flops, clock
       gates and their buffers, request gates) draws 0.051 mW of it (clock
       gates 0.021, XOR2 0.019, flops 0.010), the spare cells 0.0002 mW
   * - stuck-at test coverage
     - 93.14% (run a1)
     - 98.56% (run a2), target at least 97%

The power figures come from the per-instance table of the sign-off command's
power check (``power/instances.tsv`` in its folder), summed by name. In
mission mode the clock gates hold the 76 flops still, so only the XOR trees
switch, with the macro inputs. The specification's estimate of 1 to 2 mW
lies well above the measured 0.051 mW; the estimate was not checked against
the workload's activity before the run.

The observation logic lifts coverage by taking the macro-limited class from
18,509 to 3,282 faults, and the reset capture procedure
by testing the flops' ``RESET_B`` pins and the reset trees; run a2's record
gives the class counts and the coverage by unit beside run a1's.

What is not measured
--------------------

* The slow and fast corners carry the nominal extracted RC, not the maximum
  and minimum that sign-off uses, so the insertion delay at slow is slightly
  optimistic. The 5% OCV derate is left out on purpose.
* Only static drop is computed. Dynamic drop, decap and current density are
  not judged.
* The BIST read and compare elements are not analysed, only the write
  stretch.
* Capture and TAP modes have no IR figure, since the requirements name only
  the cell stream, scan shift and BIST.
* Scan net length on the routed database is the placement check's distance
  between cell centres, not the routed wire length.
