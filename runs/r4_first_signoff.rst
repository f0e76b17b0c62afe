r4: first full sign-off run
===========================

The first routed database went through the whole sign-off command, with every
mode at slow, typical and fast. It was routed from the r3 placement by the
back-end scripts as they stood before the later edits to ``flow/cts.tcl`` and
``flow/route.tcl``, then finished (fillers, final database) and streamed with
seal ring and fill by ``flow/finish.tcl`` and ``flow/gds.py`` into a scratch
build folder. The RTL is that of commit b337204, before the reset-synchronizer
change. So ``make`` at the final commit builds a different layout; these
figures record the state that the next pass starts from.

The command was ``signoff run`` with the project's configuration, its
``[files]`` pointed at the scratch folder.

Routing reached no router violation after 64 iterations, with 121 nets over
the antenna ratio. Die 3,417.12 um square, core 2,630.88 um, 51.9% utilization
without fillers, 216,891 filler cells.

Verdicts
--------

=============  ========  ==============================================================
check          verdict   from the run
=============  ========  ==============================================================
lock           PASS
design         PASS
size           PASS
structure      PASS      104 lockup latches listed
bench          PASS
coverage       PASS      98.3% lines, 95.3% branches
mutants        PASS      27 of 30, 17 of 20 in control
gatesim        PASS      18 of 18 on the synthesized and the final netlist
equiv          PASS      6 of 6, compared with scan_en = 0 and test_mode = 0
rtl            PASS      7 of 7, final netlist against the RTL
lvs            PASS      27 of 27, extracted from the GDS
placement      PASS
macros         PASS
grid           PASS
power          PASS
ir             PASS      worst 0.55% on VDD (6.56 mV), 6.01 mV on VSS; limit 1.6%
parasitics     PASS
corners        PASS
sdc            PASS
constrained    PASS
exceptions     PASS
antenna        FAIL      121 nets, worst ratio 344 on Metal3 against 200
crossings      FAIL      synchronizer first stages feed scan lockup latches
electrical     FAIL      slew 89 pins, capacitance 57, fanout 10 (clock roots)
slack          FAIL      22 of 105 items, see below
clocks         FAIL      one clock pin at 164 ps of slew at typical (limit 150)
routing        FAIL      57 signal ports on the bond pads' TopMetal2
=============  ========  ==============================================================

The tool's lines for the misses, shortened::

    fail setup/func/slow_1p08V_125C: -1.4855 ns, u_fe.u_tracker.kept_last$_DFF_PN0_/Q
         to active[95]$_DFFE_PN0P_/D; 70 of 14271 endpoints miss, by 51.31 ns in all
    fail hold/func/fast_1p32V_m40C: -0.079222 ns, u_ti.u_pilot[1].u_sram.rdata[61]$_DFF_P_/Q
         to u_ti.u_pilot[1].u_sram.u_macro/A_DIN[29]; 13 of 8048 endpoints miss
    fail removal/shift/slow_1p08V_125C: -0.27186 ns, fe_soft_reset$_DFFE_PN0P_/Q
         to u_resets.u_core_link.meta$_DFF_PN0_/RESET_B; 4 of 14 endpoints miss
    fail hold/shift/slow_1p08V_125C: -1.09 ns, u_fe.u_result_fifo.read_gray[1]$_DFF_PN0_/Q
         to u_fe.u_result_fifo.g_read_pointer_sync[1].u_sync.meta$_DFF_PN0_/D
    fail capacitance/func/slow_1p08V_125C: 57 pins over; worst u_mbist.read_enable$_DFF_PN0_/Q
         458.9 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 10 pins over; worst clkbuf_0_ring_clk_core/X 32 (at most 8)
    fail top_layer: 57 nets above TopMetal1: core_clk on TopMetal2 at 3312.000 365.000 um, ...
    fail reset/rst_n: ... stage 1 of 2 (u_resets.u_core_tap_link.meta) must feed one
         flip-flop of its own clock and nothing else, and feeds scan_lockup_387, ...

Causes and what followed
------------------------

* Scan and resets. Shifting the soft-reset flops cleared the reset
  synchronizers' own flops, which shows as the removal misses in shift and, in
  the netlist scan simulation, as two broken chains. In test mode the
  synchronizers now clear from ``rst_n`` alone (commit a3f9a6c); the scan
  simulation passes all 16 chains on a placement of that RTL.
* Crossings. The stitcher fed scan logic from synchronizer first stages. Each
  first stage is now followed in its chain by its own second stage.
* Shift hold on mission D pins. The kit's hold check on D does not depend on
  SCE, so crossings were held to the skew between the shift clocks. Shift now
  cuts hold on the scan flops' D pins, with the same proof as the SCD cut of
  the at-speed modes.
* Setup in ``u_fe``. The configuration latch that takes effect at a symbol
  mark has an enable that fans out to about 200 flops from the tracker's
  control. It met timing at placement and lost 1.5 ns to routing and the
  tree; the next pass repairs it after routing or registers the enable.
* Electrical and antennas. The flow had no repair after detailed routing. The
  back end now runs antenna rounds after detailed routing; slew, capacitance
  and the clock roots of ``ring_clk`` and ``tap_tck`` (built without the
  fanout limit) are for the next pass.
* Ports on TopMetal2. The bond pads are drawn on TopMetal2 and the ports were
  placed on them, which the specification's top signal layer (TopMetal1)
  forbids. The ports are to move onto the pads' own TopMetal1 pin shapes.

Not finished when this record was written: DRC (the kit's deck with its extra
rules and density, on a 3.4 mm die), which was still running after 45 minutes.
Two of its six extra-rule parts had finished with no marker; the main deck,
the other four parts and density had given no verdict. DRC stands in the
pending list until a run gives it.
