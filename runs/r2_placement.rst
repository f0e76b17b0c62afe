r2 and r3: first placements
===========================

Both runs are ``make place THREADS=8`` on the full RTL, then
``make place-modes``. Timing is at the slow corner with ideal clocks,
placement parasitics, 5% OCV and the specification's uncertainty.

r2: scan paths timed as mission paths
-------------------------------------

The first placement read ``-30.97 ns`` of worst slack in ``func``, but only ten
functional endpoints missed, the worst by 0.23 ns. The large misses were scan
paths::

    -30.981 Startpoint: fe_cell_im[0] (input port clocked by fe_clk)
            Endpoint: tap_tdo_out$_DFF_NN0_
     -2.164 Startpoint: scan_lockup_33 (negative level-sensitive latch clocked by fe_clk)
            Endpoint: u_ring.command_tag[2]$_DFFE_PN0P_

The kit's setup check on a scan flop's SCD pin does not depend on SCE, so case
analysis on ``scan_en`` does not remove the chains from the at-speed modes,
and they appear as unbounded paths between unrelated clocks. We cut the SCD
pins in ``func``, ``capture``, ``bist`` and ``tap`` with a false path. It is
true because every SCE pin is driven, through buffers only, by the AND of the
``test_mode`` and ``scan_en`` pads, which those modes hold low; the flow's own
check now asserts exactly that on the stitched database, and fails on a copy in
which one SCE pin is moved to a tie cell (``tests/cases/loose_scan_enable.tcl``)::

    FAIL scan enables do not come from one AND gate of test_mode and scan_en
    FLOW CHECKS: 1 failed

The ``shift`` mode then showed the one real scan problem::

    -5.581 Startpoint: fe_cell_im[0] (input port clocked by fe_clk)
           Endpoint: tap_tdo_out$_DFF_NN0_

The stitcher had put the one falling-edge flop (``tap_tdo`` must change on the
falling edge of ``tap_tck``) at the head of a chain, where it samples the scan
input at the falling edge, exactly when the tester's half-period input delay
lets it change. It now comes second, behind the lockup latch that the change
from ``fe_clk`` needs. That latch holds the head's old bit through the high
phase, so the falling edge takes it and no bit is lost; a rising flop of
``tap_tck`` follows it, so no latch is needed after it.

r3: after both fixes
--------------------

=======  ==========  ==========  ===================
mode     WNS (ns)    TNS (ns)    hold at fast (ns)
=======  ==========  ==========  ===================
func     -0.238      -1.257      -0.258
shift    +2.746      0.000       +0.117
capture  -0.238      -1.257      -0.258
bist     -0.238      -1.257      -0.258
tap      -0.238      -1.257      -0.258
=======  ==========  ==========  ===================

Hold is before the clock tree and before any hold repair. The worst setup paths
are the accumulator's read-modify-write into the channel-average banks and the
equalizer's complex multiply::

    -0.238 u_acc.err_pick[0]$_DFF_P_ -> u_acc.u_chan[0].u_sram.u_macro
    -0.147 u_eq.stage_valid[0]$_DFF_PN0_ -> u_eq.product_cross[25]$_DFF_P_
    -0.090 level_rdata[17]$_DFF_P_ -> u_eq.error[15]$_DFF_P_
    -0.066 u_fi.u_line.read_index[0]$_DFFE_PN0P_ -> u_fi.fraction[17]$_SDFFCE_PP0P_

These are within 2.4% of the period, inside the 5% allowed at this stage, and
are left to timing repair after the clock tree.

=========================  =======================================
figure                     r3
=========================  =======================================
core                       2,630.88 um square, 6.92 mm²
standard cells             45,611, 0.742 mm²
utilization                50.8% (before the tree)
scan                       16 chains of 383 to 386 flops, 104 lockup
                           latches, 310 scan repeaters
run time, synthesis        73 s
run time, to placement     about 7 minutes at 8 threads
=========================  =======================================

Timing-driven global placement (before stitching) brought TNS from -4,520 ns
to -107 ns in an earlier trial of the same netlist, and is kept. Not run at
this stage: clock tree, hold repair, routing, extraction.
