r6: the layout rebuilt at the frozen RTL, and its sign-off run
==============================================================

The whole chain ran again from synthesis at the RTL freeze (a3f9a6c) with the
back-end scripts of commit 8950912 and the fill of d06b059: signal ports on
the pads' TopMetal1, SRAM clock branches balanced by slack with a feed buffer
at the tapped net, local buffers on long clock stubs, and parasitics with the
corners' capacitance spread. ``make gds`` ran synthesis through routing in
``build/``. The sign-off run below read the routed database before its ECO:
``flow/finish.tcl`` and ``flow/gds.py`` finished ``6_route.odb`` in a scratch
folder, and ``signoff run`` read that folder through a copy of the project's
configuration with only ``[files]`` changed. The ECO stage on the same
database was stopped when its detailed routing stalled (9 to 71 markers after
34 iterations). A second run of the unchanged script in a scratch folder
routed the 165 repaired nets clean in 6 iterations; the stall comes in the
antenna round after it, where 27 diodes for 15 nets start the router again
with about 200 markers.

Flow figures
------------

Timing is at the slow corner in ``func``, from the flow's own reports.

=====================  =====================================================
stage                  figures
=====================  =====================================================
synthesis              38,124 logic cells (49,644 with ABC buffers)
floorplan              core 2,630.88 um square, die 3,417.12 um square;
                       57 signal ports on their pads' TopMetal1 pin shapes
global placement       16 chains of 382 to 386 flops (1.04%), 111 lockup
                       latches, longest scan net 197.9 um
placement              WNS +0.259 ns with ideal clocks, 50.8% utilization
clock tree             WNS +0.052 ns before repair; hold +0.050 ns slow,
                       +0.051 ns fast after it; 1,631 clock buffers, 6 on
                       long stubs; 410 hold buffers (0.84% of cell area)
global route           overflow 0; WNS -0.900 ns before repair, +0.060 ns
                       after, hold +0.053 ns slow and +0.049 ns fast
detailed route         64 iterations, one marker left (a short on Metal5 at
                       the third strip's edge); antenna nets 115, 9, 2, 1
                       over three rounds of diodes
extracted              WNS +0.106 ns, TNS 0; hold -0.047 ns slow, -0.099 ns
                       fast (capacitance 1.12 and 0.88 of nominal)
finished               48,456 cells, 217,870 filler cells, 51.9% utilization
GDS                    fill 2.16 mm² of Metal1, 2.45 mm² of Metal2 and
                       0.63 mm² of Activ (``flow/gds.py``)
=====================  =====================================================

Sign-off verdicts
-----------------

=============  ========  ==============================================================
check          verdict   from the run
=============  ========  ==============================================================
lock           PASS      2 of 2
design         PASS      14 of 14
size           PASS      2 of 2
bench          PASS      15 of 15
structure      PASS      7 of 7; 111 lockup latches listed
equiv          PASS      6 of 6, compared with scan_en = 0 and test_mode = 0
placement      PASS      3 of 3
parasitics     PASS      3 of 3
grid           PASS      11 of 11
coverage       PASS      3 of 3
corners        PASS      21 of 21
macros         PASS      15 of 15
constrained    PASS      40 of 40
exceptions     PASS      3 of 3
sdc            PASS      50 of 50
gatesim        PASS      18 of 18
power          PASS      6 of 6
mutants        PASS      2 of 2
ir             PASS      worst 0.47% on VDD (5.60 mV), 5.68 mV on VSS; limit 1.6%
rtl            PASS      7 of 7, final netlist against the RTL
lvs            PASS      27 of 27, extracted from the GDS
drc            PASS      3 of 3: the kit's main deck and density, no counted marker
                         (1,030 Pad.fR markers where the kit's bond pad meets its
                         I/O cell are not counted); extra rules left out
goals          PASS      1.913 core cycles a cell, 10,313 BIST cycles
record         ERROR     runs/signoff.csv has no row yet: it is written by a full
                         run with ``--record``, to be made from the layout that
                         follows the ECO
routing        PASS      every item but the stale pending row for the top layer
clocks         PASS      every item but the stale pending row for clock-pin slew
crossings      FAIL      13 of 14: the 'other' entry for the test modes named
                         tap_trst_n and the soft resets, which reach no flop there;
                         with rst_n alone, ``--only crossings`` on this database
                         passes 14 of 14 (commit 907adc2)
antenna        FAIL      1 net: cell_re[5] on Metal2, ratio 347 against 200
electrical     FAIL      20 of 46 items fail: slew, 27 pins at slow; capacitance,
                         22 pins at slow, 7 at typical, 1 at fast
slack          FAIL      12 of 99 items fail, all hold, see below
=============  ========  ==============================================================

Worst slack by mode and corner (ns), from the command's timing reports:

=======  ================  ================  ================
mode     slow setup/hold   typical           fast
=======  ================  ================  ================
func     +0.106 / -0.047   +3.839 / -0.057   +4.566 / -0.098
capture  +0.106 / -0.047   +3.839 / -0.057   +4.566 / -0.098
bist     +0.106 / -0.047   +3.839 / -0.057   +4.566 / -0.098
tap      +0.106 / -0.047   +3.839 / -0.057   +4.566 / -0.098
shift    +4.547 / +0.162   +6.290 / +0.065   +7.204 / +0.003
=======  ================  ================  ================

The tool's lines for the misses, shortened::

    fail hold/func/slow_1p08V_125C: -0.046981 ns, u_ti.cell_wdata[49]$_DFFE_PP_/Q
         to u_ti.u_cell[0].u_sram.u_macro/A_DIN[49]; 1 of 8055 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.097729 ns, u_ring.u_registers.u_command.q[8]$_DFF_PN0_/Q
         to u_fe.u_class.u_macro/A_DIN[8]; 19 of 8055 endpoints miss, by 0.8613 ns in all
    fail nets: 1 nets break an antenna rule: cell_re[5] on Metal2 at
         u_fe.port_re[5]$_DFF_PN0_/D (ratio 347.10, at most 200.00)
    fail slew/func/slow_1p08V_125C: 27 pins over; worst
         u_acc.u_chan[1].u_sram.u_macro/A_BIST_REN 0.7142 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 22 pins over; worst place11321/X 376.2 fF (at most 300)

Setup now passes in every mode and corner; at r4 it missed by 1.486 ns. The
flow's extraction with the corners' capacitance gave the same worst setup
slack as the command (+0.106 ns). What remains is what the ECO stage is
written for: hold on SRAM data inputs, repair of slew and capacitance after
routing, and one antenna net. The command's figures: power 53.9 mW on the
sustained workload, 3,156 mm of signal wire, 49,608 cells in synthesis.

The project's own scripts on the same database
----------------------------------------------

``make -k dft metrics`` with ``DFT_DB`` and ``METRICS_DB`` set to it:

==========================  ====================================================
target                      last line
==========================  ====================================================
``dft-scan``                SCAN PASS (16 chains, 6,143 scan flops, 111 lockups)
``dft-bist``                BIST PASS
``dft-reset-x``             RESET X PASS on the RTL and on the netlist
``metrics-insertion``       INSERTION DELAY PASS: worst 2.930 ns (core_clk at
                            slow, at an SRAM's ``A_BIST_CLK``)
``metrics-hold``            HOLD BUFFERS PASS: 1.34% of standard-cell area
``metrics-utilization``     UTILIZATION PASS: 51.9%, core square
``metrics-floorplan``       FAIL a scan net is longer than 300 um (305.3 um,
                            chain 1 into ``u_ring.u_registers.control[0]``)
``metrics-ir-shift``        IR DROP SHIFT PASS: VDD 0.53%, VSS 0.56% at 1.25x
``metrics-ir-bist``         IR DROP BIST PASS: VDD 1.71%, VSS 1.67% at 1.25x
                            (worst at a ``core_clk`` tree buffer near
                            (1748, 1213) um)
==========================  ====================================================

``metrics-ir`` ran after the fix of commit 907adc2; before it the activity
simulations never compiled (see that commit).
