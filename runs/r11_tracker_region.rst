r11: the frame tracker held west of u_chan[0], and the link reset paths repaired
================================================================================

The third layout run from the mended RTL. It ran ``make gds`` from synthesis
at the fixed eight threads with the scripts of commit a07ae14, which add two
things to the chain of run r10:

* global placement holds the 275 registers of ``u_fe.u_tracker`` in an
  inclusive region west of ``u_acc.u_chan[0]``, as tall as the macro
  (``flow/global_place.tcl``);
* the stages that repair timing turn on the timer's clear arcs and repair the
  paths from the link resets' assertion into other reset groups, with every
  other path through a clear arc cut (``flow/link_resets.tcl``).

Placement
---------

Run r10 stopped in its ECO stage on router markers over ``u_chan[0]``, where
global placement had split the tracker's logic on both sides of the macro.
Global placement alone was probed at four threads from the same
``3_pdn.odb``, and each probe counted the signal nets with a pin above and a
pin below a macro within its x span:

======================================  =============  =============  ==============  ==========
probe                                   nets over      nets over      tracker         placed
                                        ``u_chan[0]``  ``u_chan[1]``  registers       WNS (ns)
                                                                      north of it
======================================  =============  =============  ==============  ==========
no region (the r10 flow)                146            90             118 of 275      -0.420
region, timing-driven                   --             --             --              --
region, not timing-driven               150            82             0               -5.318
region, timing-driven, the net          123            58             0               -0.181
``core_link_rst_n`` kept from the
placer's resizer (adopted)
region, timing-driven, the ten          111            68             0               -0.308
tracker nets of more than nine pins
kept from it
======================================  =============  =============  ==============  ==========

With the region and timing-driven placement as before, the placer's first
timing pass stopped with RSZ-2008 (wire step options empty) while buffering
``core_link_rst_n``, whose loads lie inside and outside the region. Without
timing-driven placement the repair after placement built long
chains of ``buf_1`` on high-fan-out nets of ``u_fi`` (-5.318 ns), so the
placement stays timing driven and only the net that stopped the resizer is
kept from it. The flow's run gives the adopted probe's figures exactly.
The placed WNS is the flow's own report (slow, ideal clocks, placement
parasitics).

Link reset paths
----------------

With clear arcs on, the placed database has a path from the front-end
request synchronizer through ``u_core_link`` and the tracker's
``head[21]`` into ``u_fe.u_class.u_macro/A_MEN`` at -0.774 ns (slow, func),
and one into ``u_fe.u_tracker.class_stale`` at -0.17 ns, which the flow
without clear arcs does not see. From the clock tree on, the flow repairs
them.

Stages
------

=====================  =====  ==================================================
stage                  min    outcome
=====================  =====  ==================================================
synthesis to grid      3      as before
global placement       4      region of 275 registers; 123 nets over
                              ``u_chan[0]``
placement              1      WNS -0.181 ns, TNS -0.328 ns (ideal clocks)
clock tree             7      before repair WNS -0.619 ns, hold -0.888 ns;
                              after it +0.077 ns, hold +0.062 / +0.050 ns
                              (slow / fast); link reset paths +0.267 ns
global route           9      no overflow; WNS -0.164 ns, hold -0.090 ns
                              (fast)
detailed route         26     13,878, 3,405, 2,798, 80, 8, 8, 0 markers;
                              50 antenna nets
antenna diodes         11     50 antenna nets rerouted with diodes; 886, 425,
                              409, 13, 0 markers; 5 antenna nets left for the
                              ECO stage
=====================  =====  ==================================================

Extracted at the end of routing (``6_route.odb``): setup -1.145 ns at slow
(TNS -3.03), hold -0.156, -0.139 and -0.161 ns at slow, typical and fast.
The worst path is a link reset path: from ``u_resets.fe_request_synced_n``
through ``u_core_link`` and the tracker's ``head[21]`` into
``u_fe.u_tracker.config_now``, a register of ``core_rst_n``. The worst
clock-launched path was -0.359 ns.

ECO stage
---------

The six sessions of the ECO stage ran as in run r10, now with the link reset
paths among those repaired.

=====================  =====  ==================================================
session                min    outcome
=====================  =====  ==================================================
structure              11     290 nets rerouted, 240 diodes; 3,223, 481, 416,
                              6, 0 markers
electrical             12     108 slew and capacitance misses; 84 nets
                              rerouted, 36 diodes; 0 markers. Extracted
                              after it: WNS -1.158 ns, hold -0.258 ns (slow)
timing, first          17     99 slew and capacitance misses (46 drivers
                              sized up, 29 buffered); setup: 13 drivers sized
                              up for 21 endpoints, the link reset path among
                              them; 130 hold buffers; 551 nets rerouted, 291
                              diodes; 2,906, 611, 524, 13, 0 markers.
                              Extracted after it: WNS -0.017 ns, hold +0.046,
                              +0.063, +0.024 ns
timing, second         11     4 setup endpoints (1 driver sized up), 6 hold
                              buffers; 33 nets rerouted, 14 diodes; 441, 309,
                              311, 1, 0 markers
antennas, first        10     10 gates over the ratio; 15 nets rerouted;
                              386, 266, 245, 0 markers
antennas, second       4      nothing left to repair
=====================  =====  ==================================================

After the ECO stage (the flow's own extraction, three corners): setup
+0.154 ns at slow, +2.726 typical, +3.468 fast; hold +0.045, +0.062,
+0.040 ns; no antenna net, no router marker. The first timing session, where
run r10 stalled at 278 markers over ``u_chan[0]``, routed clean in its
fifth iteration.

Scan hops across the region
---------------------------

The first finished database (finishing and GDS as above) failed the
placement check (``make metrics-floorplan``) on one figure: the longest scan
net was 442.4 um, over the 300 um limit, on chain 0 between ``scan_rep_19``
(589.4, 1,243.6 um) and ``scan_rep_21`` (687.8, 1,587.6 um). Legalization
admits only a region's members, although the region is of the inclusive
type: on that database the region held the 275 tracker registers and filler
cells only. The stitch's repeaters that fell in it were pushed to its edges,
and the eight chains that cross it had hops of 421 to 442 um. Every other
figure of ``make metrics`` passed on that database, among them the link reset
paths in all 15 modes and corners (worst setup +0.298 ns at slow, into
``u_fe.u_tracker.class_stale``).

The structure session of the ECO stage now puts a scan repeater at the
midpoint of every hop over 280 um, a member of the region's group when the
midpoint lies in the region (commit 2e29726): eight repeaters, all in the
tracker region. Only a comment of ``flow/global_place.tcl`` changed with it,
so the stages up to routing were kept (their input stamps were written
again by hand) and the ECO stage, finishing and GDS ran again:

=====================  =====  ==================================================
session                min    outcome
=====================  =====  ==================================================
structure              9      8 scan repeaters; 306 nets rerouted, 240 diodes;
                              3,295, 481, 424, 8, 0 markers
electrical             11     110 slew and capacitance misses; 84 nets
                              rerouted, 36 diodes; 4,045, 470, 374, 8, 0
                              markers. Extracted after it: WNS -1.148 ns,
                              hold -0.222 ns (slow)
timing, first          14     99 misses (47 drivers sized up, 28 buffered);
                              13 drivers sized up for setup; 126 hold
                              buffers; 543 nets rerouted, 298 diodes;
                              3,033, 603, 532, 13, 0 markers
timing, second         12     2 drivers sized up, 7 hold buffers; 44 nets
                              rerouted, 7 diodes; 511, 303, 303, 2, 0 markers
antennas, first        12     10 nets rerouted; 408, 310, 288, 0 markers
antennas, second       4      nothing left to repair
finishing              2
GDS                    17
=====================  =====  ==================================================

After the ECO stage (the flow's own extraction): setup +0.157 ns at slow,
+2.770 typical, +3.493 fast; hold +0.045, +0.062, +0.030 ns; no antenna net,
no marker; 49,557 cells, 52.0% utilization.

Sign-off and own figures
------------------------

``make views`` and ``make views-update`` (commit a6fb8c3), then ``signoff run
signoff/crake_mer.toml --record -j 8`` on the final database, with ``make -k
-j6 dft metrics`` beside it. The command took 4,143 s and ended with SIGNOFF
PASS on ``crake_mer``: 30 checks passed, and ``frozen``, ``levels``,
``faults`` and ``record`` were not applicable (a ``--record`` run writes
``runs/signoff.csv`` and does not compare with it). Setup +0.157 ns at slow in
``func``, ``capture``, ``bist`` and ``tap``, +3.972 ns in ``shift``; hold
+0.045, +0.062, +0.028 ns in ``func`` at slow, typical and fast, worst
+0.026 ns (``shift``, fast); clock-pin slew 89.2 ps; DRC 3 of 3, LVS 27 of
27; 49,584 synthesized cells; 53.2 mW; IR drop 0.53%.

``make metrics`` on the same database: insertion delay 3.065 ns (``core_clk``,
slow), hold buffers 1.64%, utilization 52.0% and square, IR drop at 1.25x
shift 0.55% / 0.60% and BIST 1.85% / 1.97% (VDD / VSS), placement check passed
with the longest scan net 264.0 um, link reset paths 15 of 15 (worst setup
+0.431 ns, worst hold +0.583 ns). ``make dft``: the zero-delay shift,
capture, macro-quiet, reset-X and BIST runs on the final netlist passed. With
the SDF of the final database, scan shift, scan capture and BIST passed at
fast (3,352, 3,159 and 3,289 s), scan shift and BIST at slow (3,414 and
3,903 s); scan capture at slow had not ended when this record was written.

Not run: the ``--release`` sign-off run, ``make atpg`` (it compares with
release 1.0's record and claims, which name cells of another netlist), and
the release 2.0 ECO on this base.
