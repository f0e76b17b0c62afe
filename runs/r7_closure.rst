r7: the committed chain from a clean checkout, and the ECO brought to converge
==============================================================================

The whole chain ran with ``make gds`` in a fresh clone of commit 8448115 with an
empty ``build/``, at the fixed eight threads. Synthesis through routing gave
exactly the r6 figures (slow +0.106 ns setup, -0.047 ns hold after
extraction), since nothing before the ECO had changed. The ECO stage was then
rebuilt from what its first rounds showed, one cause at a time, and each fix
reran the chain from the first stage whose script changed. The stage times
below are those of the last run of each stage.

Stage times
-----------

=====================  ==========  ==========================================
stage                  minutes     outcome
=====================  ==========  ==========================================
synthesis              1           38,124 logic cells (49,644 with ABC buffers)
floorplan, scan, grid  0.5         as r6
global placement       3           16 chains of 382 to 386 flops
placement              1           WNS +0.259 ns with ideal clocks
clock tree             6           hold +0.050 ns slow, 410 hold buffers
routing                66          overflow 0, one marker, 2 antenna nets left
ECO structure          7           BIST tree, 303 nets rerouted, router clean
                                   in 7 iterations
ECO electrical         20          55 buffers, 110 nets, clean in 34
                                   iterations
ECO timing             25          37 drivers resized or buffered, 79 hold
                                   buffers, 252 nets, clean in 44 iterations
ECO timing, second     7           9 hold buffers, 30 nets, clean in 5
                                   iterations
ECO antenna, first     8           7 diodes, 8 gates buffered, 1 scan
                                   repeater, 24 nets, clean in 4 iterations
ECO antenna, second    7           1 gate buffered, 2 nets, clean in 5
                                   iterations
finishing              1           49,017 cells, 52.0% utilization
GDS                    9           fill and seal ring (``flow/gds.py``)
=====================  ==========  ==========================================

Each ECO stage's input, from its own extraction at slow, typical and fast
(setup / hold in ns), with the slew and capacitance misses that the flow's
timer counts (output pads' board side left out) and the gates over the
antenna ratio:

=====================  =================  =================  =================  ======  =======
checkpoint             slow               typical            fast               misses  antenna
=====================  =================  =================  =================  ======  =======
routed (slow, fast)    +0.106 / -0.047    n/a                +4.591 / -0.099    n/a     2 nets
after structure        +0.088 / -0.307    +3.839 / -0.215    +4.596 / -0.178    46      n/a
after electrical       +0.088 / -0.305    +3.839 / -0.215    +4.595 / -0.182    39      n/a
after timing           +0.101 / -0.087    +3.836 / -0.045    +4.595 / -0.028    1       n/a
after second timing    not reported       not reported       not reported       0       15 gates
after first antenna    +0.095 / +0.031    +3.831 / +0.046    +4.596 / +0.035    0       1 gate
final (6_eco.odb)      +0.095 / +0.031    +3.831 / +0.046    +4.596 / +0.034    0       0
=====================  =================  =================  =================  ======  =======

The structure round's hold misses of -0.307 ns are the BIST address pins
(``A_BIST_ADDR``): the new tree of buf_16, buf_8 and buf_4 reaches the
macros 1 ns before their own clock, whose hold time is 0.81 ns at slow. The
timing round's hold repair buffers them. The floorplan check on the final
database passes: longest scan net 223.5 um (305.3 um at r6).

What the ECO met, and what was changed
--------------------------------------

* **repair_design without wire.** In a session that reads extracted
  parasitics, the nets that repair_design creates have none, and it sized
  their buffers for no wire (EST-0027). The second round left buf_1 fan-out
  chains driving up to 0.48 pF across the die, with the BIST sequencer's own
  address logic behind them, and slow setup fell from +0.083 to -1.203 ns.
  Slew and capacitance are now repaired in a round of their own on placement
  estimates of every net, with 15% margin.
* **Diodes counted as fan-out.** That round still took setup to -1.047 ns:
  repair_design counted nine antenna diodes on a BIST compare net of five
  gates as fan-out and split it into buf_1 chains. The diodes now leave their
  nets while it runs.
* **The sequencer's registers driving the trunk.** The structure round left
  the trunk from each BIST register to its strip buffers to generic repair,
  and reconnected the old fan-out's diodes, at the places of the buffers it
  removed, to the register. The registers then drove 0.53 to 0.66 pF with
  4.1 ns slews. Each of the 12 BIST signals now has a buf_16 beside its
  register that drives the strip buffers, and the old diodes go.
* **Buffer removal without a global route.** repair_timing stopped with
  RSZ-0074 when it tried to remove a buffer whose net was routed in an earlier
  session. The timing rounds skip buffer removal.
* **Small misses on extracted wire.** The electrical round left 39 slew and
  capacitance misses (flops into SRAM ``A_DIN`` at 0.60 to 0.67 ns against
  0.595, SRAM ``A_DOUT`` at 70 to 80 fF against 64 at fast). The timing round
  first sizes up the driver of each, or buffers it where no larger size
  exists, on the extracted parasitics.
* **Hold after rerouting.** The first timing round rerouted 252 nets, and its
  estimate of +0.040 ns hold became -0.076 ns at slow after extraction, on
  SRAM ``A_DIN``. A second timing round on that extraction reroutes 30 nets.
* **Router markers and antennas.** The first timing round's router held 11
  markers on Metal4, Metal5 and TopMetal1 for 17 iterations before it cleared
  them. The two antenna rounds that close the ECO each reroute, in a session
  of their own, any net that the previous router left with a marker.


Sign-off timing
---------------

``signoff run --record --only slack,clocks,placement,routing,power`` on the
final database (``build/signoff/record``, commit 00c01e7) passed all five
checks: slack 99 of 99 items, clocks 55 of 55, routing 6 of 6, placement 3
of 3, power 6 of 6. It wrote ``runs/signoff.csv``: setup +0.095 ns, hold
+0.031 ns, 53.9 mW, 3,182,780 um of wire, cell area 826,109 um2, die
11,676,700 um2 (the specification's goal is at most 11,680,000). The tables
below come from its timing reports by ``runs/record.py``.

Worst setup path per mode and corner, in ns. Latencies are the clock's arrival at the launching and capturing register. A stage's delay is its cell's with the wire into that cell, as the reports give it.

=======  ======  =====  =======================================  ==================================  ======  =======  ==================================================================  ==========================================
mode     corner  slack  startpoint                               endpoint                            launch  capture  largest stage                                                       wire into endpoint
=======  ======  =====  =======================================  ==================================  ======  =======  ==================================================================  ==========================================
bist     fast    4.572  u_acc.u_chan[0].u_sram.rdata[3]$_DFF_P_  scan_lockup_397                     1.181   1.322    0.365 u_acc.u_chan[0].u_sram.rdata[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)  0.007 scan_lockup_397/D
bist     slow    0.095  u_fi.u_line.read_index[2]$_DFFE_PN0P_    u_fi.fraction[19]$_SDFFCE_PP0P_     2.886   1.997    0.526 u_fi.u_line.read_index[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)    0.000 u_fi.fraction[19]$_SDFFCE_PP0P_/D
bist     typ     3.831  u_fi.u_line.read_index[2]$_DFFE_PN0P_    u_fi.fraction[19]$_SDFFCE_PP0P_     1.920   1.318    0.326 u_fi.u_line.read_index[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)    0.000 u_fi.fraction[19]$_SDFFCE_PP0P_/D
capture  fast    4.572  u_acc.u_chan[0].u_sram.rdata[3]$_DFF_P_  scan_lockup_397                     1.181   1.322    0.365 u_acc.u_chan[0].u_sram.rdata[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)  0.007 scan_lockup_397/D
capture  slow    0.095  u_fi.u_line.read_index[2]$_DFFE_PN0P_    u_fi.fraction[19]$_SDFFCE_PP0P_     2.886   1.997    0.526 u_fi.u_line.read_index[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)    0.000 u_fi.fraction[19]$_SDFFCE_PP0P_/D
capture  typ     3.831  u_fi.u_line.read_index[2]$_DFFE_PN0P_    u_fi.fraction[19]$_SDFFCE_PP0P_     1.920   1.318    0.326 u_fi.u_line.read_index[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)    0.000 u_fi.fraction[19]$_SDFFCE_PP0P_/D
func     fast    4.572  u_acc.u_chan[0].u_sram.rdata[3]$_DFF_P_  scan_lockup_397                     1.181   1.322    0.365 u_acc.u_chan[0].u_sram.rdata[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)  0.007 scan_lockup_397/D
func     slow    0.095  u_fi.u_line.read_index[2]$_DFFE_PN0P_    u_fi.fraction[19]$_SDFFCE_PP0P_     2.886   1.997    0.526 u_fi.u_line.read_index[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)    0.000 u_fi.fraction[19]$_SDFFCE_PP0P_/D
func     typ     3.831  u_fi.u_line.read_index[2]$_DFFE_PN0P_    u_fi.fraction[19]$_SDFFCE_PP0P_     1.920   1.318    0.326 u_fi.u_line.read_index[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)    0.000 u_fi.fraction[19]$_SDFFCE_PP0P_/D
shift    fast    7.199  rst_n                                    u_ring.result_data[11]$_DFFE_PN0P_  n/a     n/a      0.348 u_pad_rst_n/p2c (sg13g2_IOPadIn)                              0.000 u_ring.result_data[11]$_DFFE_PN0P_/D
shift    slow    4.535  rst_n                                    u_ring.result_data[11]$_DFFE_PN0P_  n/a     n/a      0.858 u_pad_rst_n/p2c (sg13g2_IOPadIn)                              0.000 u_ring.result_data[11]$_DFFE_PN0P_/D
shift    typ     6.283  rst_n                                    u_ring.result_data[8]$_DFFE_PN0P_   n/a     n/a      0.542 u_pad_rst_n/p2c (sg13g2_IOPadIn)                              0.000 u_ring.result_data[8]$_DFFE_PN0P_/D
tap      fast    4.572  u_acc.u_chan[0].u_sram.rdata[3]$_DFF_P_  scan_lockup_397                     1.181   1.322    0.365 u_acc.u_chan[0].u_sram.rdata[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)  0.007 scan_lockup_397/D
tap      slow    0.095  u_fi.u_line.read_index[2]$_DFFE_PN0P_    u_fi.fraction[19]$_SDFFCE_PP0P_     2.886   1.997    0.526 u_fi.u_line.read_index[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)    0.000 u_fi.fraction[19]$_SDFFCE_PP0P_/D
tap      typ     3.831  u_fi.u_line.read_index[2]$_DFFE_PN0P_    u_fi.fraction[19]$_SDFFCE_PP0P_     1.920   1.318    0.326 u_fi.u_line.read_index[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)    0.000 u_fi.fraction[19]$_SDFFCE_PP0P_/D
=======  ======  =====  =======================================  ==================================  ======  =======  ==================================================================  ==========================================

Worst hold path per mode and corner, in ns. Latencies are the clock's arrival at the launching and capturing register. A stage's delay is its cell's with the wire into that cell, as the reports give it.

=======  ======  =====  ========================================  ===========================================  ======  =======  ==================================================================  =====================================================
mode     corner  slack  startpoint                                endpoint                                     launch  capture  largest stage                                                       wire into endpoint
=======  ======  =====  ========================================  ===========================================  ======  =======  ==================================================================  =====================================================
bist     fast    0.034  u_eq.info[1][34]$_DFFE_PP_                u_eq.info[2][34]$_DFFE_PP_                   0.894   1.244    0.170 u_eq.info[1][34]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)               0.000 u_eq.info[2][34]$_DFFE_PP_/D
bist     slow    0.031  u_ti.u_cell[1].u_sram.rdata[23]$_DFF_P_   u_ti.u_cell[1].u_sram.u_macro                2.200   1.946    0.431 u_ti.u_cell[1].u_sram.rdata[23]$_DFF_P_/Q (sg13g2_sdfrbpq_1)  0.003 u_ti.u_cell[1].u_sram.u_macro/A_DIN[3]
bist     typ     0.046  u_ti.u_cell[1].u_sram.rdata[23]$_DFF_P_   u_ti.u_cell[1].u_sram.u_macro                1.467   1.275    0.265 u_ti.u_cell[1].u_sram.rdata[23]$_DFF_P_/Q (sg13g2_sdfrbpq_1)  0.003 u_ti.u_cell[1].u_sram.u_macro/A_DIN[3]
capture  fast    0.034  u_eq.info[1][34]$_DFFE_PP_                u_eq.info[2][34]$_DFFE_PP_                   0.894   1.244    0.170 u_eq.info[1][34]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)               0.000 u_eq.info[2][34]$_DFFE_PP_/D
capture  slow    0.031  u_ti.u_cell[1].u_sram.rdata[23]$_DFF_P_   u_ti.u_cell[1].u_sram.u_macro                2.200   1.946    0.431 u_ti.u_cell[1].u_sram.rdata[23]$_DFF_P_/Q (sg13g2_sdfrbpq_1)  0.003 u_ti.u_cell[1].u_sram.u_macro/A_DIN[3]
capture  typ     0.046  u_ti.u_cell[1].u_sram.rdata[23]$_DFF_P_   u_ti.u_cell[1].u_sram.u_macro                1.467   1.275    0.265 u_ti.u_cell[1].u_sram.rdata[23]$_DFF_P_/Q (sg13g2_sdfrbpq_1)  0.003 u_ti.u_cell[1].u_sram.u_macro/A_DIN[3]
func     fast    0.034  u_eq.info[1][34]$_DFFE_PP_                u_eq.info[2][34]$_DFFE_PP_                   0.894   1.244    0.170 u_eq.info[1][34]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)               0.000 u_eq.info[2][34]$_DFFE_PP_/D
func     slow    0.031  u_ti.u_cell[1].u_sram.rdata[23]$_DFF_P_   u_ti.u_cell[1].u_sram.u_macro                2.200   1.946    0.431 u_ti.u_cell[1].u_sram.rdata[23]$_DFF_P_/Q (sg13g2_sdfrbpq_1)  0.003 u_ti.u_cell[1].u_sram.u_macro/A_DIN[3]
func     typ     0.046  u_ti.u_cell[1].u_sram.rdata[23]$_DFF_P_   u_ti.u_cell[1].u_sram.u_macro                1.467   1.275    0.265 u_ti.u_cell[1].u_sram.rdata[23]$_DFF_P_/Q (sg13g2_sdfrbpq_1)  0.003 u_ti.u_cell[1].u_sram.u_macro/A_DIN[3]
shift    fast    0.039  u_fi.u_segments.entries[3][12]$_DFFE_PP_  u_fi.u_segments.entries[3][6]$_DFFE_PP_      0.898   1.367    0.251 hold17169/X (sg13g2_dlygate4sd3_1)                            0.000 u_fi.u_segments.entries[3][6]$_DFFE_PP_/SCD
shift    slow    0.294  u_ring.response_status[2]$_DFF_PN0_       u_ring.u_registers.u_command.q[0]$_DFF_PN0_  1.966   2.397    0.319 u_ring.response_status[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)      0.001 u_ring.u_registers.u_command.q[0]$_DFF_PN0_/SCD
shift    typ     0.136  u_eq.info[5][5]$_DFFE_PP_                 u_eq.numerator[26]$_DFF_P_                   1.328   1.725    0.283 u_eq.info[5][5]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)                0.004 u_eq.numerator[26]$_DFF_P_/SCD
tap      fast    0.034  u_eq.info[1][34]$_DFFE_PP_                u_eq.info[2][34]$_DFFE_PP_                   0.894   1.244    0.170 u_eq.info[1][34]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)               0.000 u_eq.info[2][34]$_DFFE_PP_/D
tap      slow    0.031  u_ti.u_cell[1].u_sram.rdata[23]$_DFF_P_   u_ti.u_cell[1].u_sram.u_macro                2.200   1.946    0.431 u_ti.u_cell[1].u_sram.rdata[23]$_DFF_P_/Q (sg13g2_sdfrbpq_1)  0.003 u_ti.u_cell[1].u_sram.u_macro/A_DIN[3]
tap      typ     0.046  u_ti.u_cell[1].u_sram.rdata[23]$_DFF_P_   u_ti.u_cell[1].u_sram.u_macro                1.467   1.275    0.265 u_ti.u_cell[1].u_sram.rdata[23]$_DFF_P_/Q (sg13g2_sdfrbpq_1)  0.003 u_ti.u_cell[1].u_sram.u_macro/A_DIN[3]
=======  ======  =====  ========================================  ===========================================  ======  =======  ==================================================================  =====================================================

Setup at slow kept +0.095 ns of the +0.106 ns that r6 had before its ECO.
The worst setup path runs inside ``u_fi``, from a line read index into a
fraction register. The worst hold at slow and typical is an SRAM data input
(``A_DIN``) behind a flop of the read pipeline, at +0.031 and +0.046 ns, and
at fast a register-to-register path in ``u_eq`` at +0.034 ns.

Hand-off views
--------------

``make views`` on the final database (build folder of the clean clone). The
committed LEF and Liberty and ``doc/pinout.rst`` are held to these by the
sign-off run. The large views, with their size and SHA-256:

==============================  ===========  ================================================================
view                            bytes        SHA-256
==============================  ===========  ================================================================
``final.gds``                   128,991,912  ebf01cf0c060a4c46d9db30717c48c264a6b756d9149681cff7efe34417e2931
``crake_mer.v``                 6,067,878    ee75ceb3228a07f4d9427ddb18c8ec59b2a91531794b2fc4aaef683bc3636771
``crake_mer_supplies.v``        7,557,566    272dd88aa8434eb8e016b8eb59663cce6fc6eddce7e4ff17c5c5e358fb43d261
``crake_mer_slow.spef``         55,204,530   a8f55668d534927f87333e6676e2386fb6bdfba47e751b107bee1de516a2375f
``crake_mer_typical.spef``      55,217,204   3dbcb669910d7e4959f5ebb758288ac5802cb4a6d92d1b9290fbd9f8fcd097b3
``crake_mer_fast.spef``         55,251,240   440f8f7c8b212f9f098fc463fb5cc2a7d4bafbc8be75faf2f53be2d7da40bd69
``crake_mer_func.sdc``          803,981      a7d954911391bf6b4a1af905f0d86a3ed65603fb964a744a4497cb3afb2dc99b
``crake_mer_shift.sdc``         777,317      de5da7d85e2ee4cd90c31f4813e8f108740c7e3a428500bf4f401f6098223f27
``crake_mer_capture.sdc``       803,981      97377bfbe20e32dee323bf9053873839111a7d7673a669395ade66673bd453ab
``crake_mer_bist.sdc``          803,981      a7d954911391bf6b4a1af905f0d86a3ed65603fb964a744a4497cb3afb2dc99b
``crake_mer_tap.sdc``           803,981      a7d954911391bf6b4a1af905f0d86a3ed65603fb964a744a4497cb3afb2dc99b
==============================  ===========  ================================================================

The ``func``, ``bist`` and ``tap`` SDCs are the same file, since those modes
differ in name only (see their constraints).

These sums cover every byte of each file. Those of ``final.gds`` and the
three SPEF files include the time of writing (the GDS's BGNLIB and BGNSTR
dates, the SPEF's ``*DATE`` line), so a rebuild gives other sums. The sums
without those fields, which r8 repeated, are in the r8 record.

Densest channel
---------------

Global routing left two gcells one track over capacity, both on the vertical
layers at (1310 to 1318, 922 to 936) um, among ring register and clock nets.
From ``reports/congestion.rpt``::

    violation type: Vertical congestion
        srcs: net:_13954_ net:clknet_split_816896 net:clknet_0_u_ring.u_registers.u_response.gated_clk net:net15740 net:u_ring.response_data\[11\]
        comment: capacity:8 usage:9 overflow:1
        bbox = (1310.4000, 928.8000) - (1317.6000, 936.0000) on Layer -

The detailed router cleared both. ``runs/r7_channel.png`` (``make channel``)
draws Metal2 to Metal5 of the final GDS around the first of them.

Project figures on the final database
-------------------------------------

``make -j 6 -k dft metrics`` beside the sign-off command, started by
``make signoff`` on the same database:

==========================  ====================================================
target                      result
==========================  ====================================================
``metrics-insertion``       PASS, worst 2.930 ns (``core_clk`` at slow, at an
                            SRAM's ``A_BIST_CLK``); ``fe_clk`` 1.552,
                            ``ring_clk`` 1.332, ``tap_tck`` 1.159 ns at slow
``metrics-hold``            PASS, 742 hold buffers, 1.47% of standard-cell area
``metrics-utilization``     PASS, 52.0%, core 2,630.88 um square
``metrics-floorplan``       PASS, longest scan net 223.5 um, 16 chains of 382
                            to 386 flops, 111 lockup latches
``metrics-ir-shift``        PASS, 30.0 mW; VDD 0.53%, VSS 0.56% at 1.25 times
``metrics-ir-bist``         PASS, 169.5 mW; VDD 1.71%, VSS 1.67% at 1.25 times
``dft-scan``                SCAN PASS, 16 chains, 6,143 flops
``dft-scan-macros``         SCAN MACROS PASS, no macro written in shift
``dft-capture``             CAPTURE PASS against the pre-scan netlist
``dft-bist``                BIST PASS
``dft-bist-fault``          BIST FAULT DETECTED, ``u_ti.u_pilot[1]`` alone fails
``dft-reset-x``             RESET X PASS on the RTL and on the netlist
==========================  ====================================================

Sign-off runs on the way
------------------------

All on the final database of the chain, in the clean clone:

==========================  =======  ===========================================
run                         commit   verdict and classes
==========================  =======  ===========================================
``make signoff``            7346a32  SIGNOFF ERROR at once: the command refuses
``--release --record``               to record in a release run. Its
                                     ``make dft metrics`` part ran and passed.
``--record --only slack,``  00c01e7  PARTIAL: 5 passed (placement, slack 99,
``clocks,placement,``                clocks 55, routing 6, power 6); wrote 8
``routing,power``                    figures to ``runs/signoff.csv``
``--release`` (first)       00c01e7  FAIL: 29 passed, 1 failed (``record``: 9 main
                                     figures of bench and constraints were not
                                     in the record); lock, frozen, levels and
                                     faults N/A
``--record --only bench,``  00c01e7  PARTIAL: 4 passed (bench 17, constrained
                                     40, sdc 50, exceptions 3); with ``--only
                                     size`` one more; 9 figures added
``sdc,constrained,``
``exceptions``
``--release`` (second)      1bf2f57  SIGNOFF PASS: 30 passed, record 19 of 19;
                                     lock, frozen, levels and faults N/A
==========================  =======  ===========================================

The first release run passed every class but the record: DRC 3 of 3, LVS 27
of 27, antenna, electrical 46 of 46, slack 99 of 99, crossings 14 of 14, IR
0.47% on VDD (5.60 mV) and 5.68 mV on VSS, gate-level simulation 22 of 22,
equivalence 6 of 6 and the final netlist against the RTL 7 of 7.

The second release run (``build/signoff/crake_mer`` of the clean clone, 50
minutes) ended in SIGNOFF PASS on ``crake_mer`` with an empty pending list.
Lock reads N/A there because the clean clone has no locked copy beside it;
``signoff run --only lock`` in the project passes 2 of 2. Its verdict line::

    SIGNOFF PASS crake_mer: 30 passed; not applicable: lock, frozen, levels, faults

Antenna deck with diodes counted strictly
-----------------------------------------

The sign-off command's help (closing, IHP SG13G2) says that its antenna
check does not see gates inside a hardened block, and that the kit's own
antenna deck counts a driver as protection even where only a higher metal
joins it; the kit's LEF also gives the output pads' core-side inputs no gate
area. As a probe outside sign-off, the kit's
``antenna.drc`` was run once on the final GDS of r7 in a stricter form that
counts only real diode area: a copy made at run time outside the repository
by the ``sed`` line of that help section, nothing of it committed::

    klayout -b -r strict.drc -rd input=build/crake_mer/final.gds \
      -rd topcell=crake_mer -rd report=antenna.lyrdb

It took 20 minutes (one thread, 3.3 GB). The GDS holds the pad cells' full
layout (the output pads' gate poly included), so their core-side inputs were
judged. Result: three gates over the ratio of 200, all inside two SRAM
macros near their address inputs, and none in a pad or a standard cell:

=================================  ======================  ===================
macro                              gate (um, GDS origin)    cumulative ratio
=================================  ======================  ===================
``u_eq.u_level.u_macro``           1690.95, 1782.5          216.6 (to Metal4)
``u_acc.u_err[0].u_sram.u_macro``  2696.55, 1291.0          212.8 (Metal2)
``u_acc.u_err[0].u_sram.u_macro``  2722.05, 1291.0          202.8 (Metal2)
=================================  ======================  ===================

Each gate lies 44 um inside its macro, in line with the pins ``A_ADDR[6]``,
``A_ADDR[7]`` and ``A_BIST_ADDR[6]`` (``u_eq.u_level``) and ``A_ADDR[4]`` to
``A_ADDR[5]``, ``A_ADDR[9]`` and their BIST twins (``u_acc.u_err[0]``); the
probe did not trace them to one net. The same deck on the two macros' own
GDS alone gives no marker, so the ratio comes from the top-level wire on
those inputs. The same help section lets a ratio up to 220 stand under this
stricter reading; all three are below it, and they are listed as a weakness
rather than fixed. OpenROAD's ``check_antennas`` on the same database finds
no violation, its worst net at 199.2 against 200 (``net14556``, Metal5).
