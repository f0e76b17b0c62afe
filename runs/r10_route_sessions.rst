r10: routing in three sessions, and an ECO round that did not converge
======================================================================

The second layout run from the mended RTL (commit 0997451). It started from
run r9's global-route database, since the global-route commands are unchanged
(``flow/route_global.tcl`` holds them as ``flow/route.tcl`` did; its input
stamp was written for that database), and ran ``make gds`` at the fixed eight
threads with the scripts of commit 6fb8036. It was stopped in the third ECO
session, whose detailed route did not converge, and that session was run
once more with a full route from the global routes, which did not converge
either.

Routing
-------

r9 stopped in the antenna round, where a second detailed route in the session
of the first stayed at 74 markers on Metal4 to TopMetal1. Routing now runs in
three sessions, each with a checkpoint: global route and its repair
(``6_1_global_route.odb``), the antenna repair on the global routes and one
detailed route (``6_2_detail_route.odb``), and the diodes for the antennas
that the detailed route left, placed as in an ECO round (only the diodes move,
only their nets lose their wires) in a fresh session (``6_route.odb``).

=============================  ==========  =================================================
session                        minutes     outcome
=============================  ==========  =================================================
global route (r9's database)   --          WNS -0.446 ns at slow, no overflow
antennas on global routes      4           226, 48, 9, 1, then 0 nets
detailed route                 43          0 markers; 24 antenna nets (r9: 122)
antenna diodes                 24          26 diodes on 24 nets; 0 markers; 1 antenna
                                           net left for the ECO stage
=============================  ==========  =================================================

Extracted at the end of routing: setup WNS -1.014 ns at slow (TNS -11.46),
hold -0.175, -0.183 and -0.194 ns at slow, typical and fast.

ECO stage
---------

=====================  ==========  ==================================================
session                minutes     outcome
=====================  ==========  ==================================================
structure              14          BIST fan-out rebuilt; 303 nets rerouted, 212
                                   diodes; 416, 12, 0 markers
electrical             21          75 slew and capacitance misses; 100 nets
                                   rerouted; 0 markers. Extracted after it:
                                   WNS -0.957 ns, hold -0.390 ns (slow)
timing, first          88,         32 drivers sized up, 11 buffered, 95 hold
                       stopped     buffers; 359 nets rerouted, 238 diodes; the
                                   detailed route went 2,041, 880, 913, 467 ...
                                   342, 307, 278 markers by its 14th iteration,
                                   at 10 to 17 minutes an iteration on one or two
                                   threads
=====================  ==========  ==================================================

Where the markers are
---------------------

The router writes its marker report only at the end of a call. A copy of the
timing session in a separate folder, with the detailed route capped at six
iterations (six threads, so not the same routes), wrote 408 markers: 267
shorts, 135 metal spacings, 6 cut spacings. Every one lies within x 1,245 to
1,386 um and y 1,244 to 1,579 um, that is over the south half of
``u_acc.u_chan[0]`` (x 816 to 1,601, y 1,247 to 1,584), on Metal4 to
TopMetal1, between the supply straps and a handful of signal nets of
``u_fe.u_tracker``'s logic.

Cause. Global placement split the tracker's logic across that macro: its
flops and most gates lie south of it (y 1,150 to 1,220 um), and some gates and
a few flops north of it (y 1,610 to 1,645 um), beside the configuration
registers. Global placement itself put them there (a copy of it at four threads, read
before legalization, gives the same places within 5 um), so legalization is
not the cause. 140 signal nets cross ``u_chan[0]`` from south to north in the placed
database; release 1.0's placement, rebuilt from commit 1bf2f57 for this
comparison, has 122. The crossings are vertical, so they need TopMetal1 or
Metal4 over the macro, and those tracks above x 1,250 to 1,390 um are few
between the straps. The first detailed route fits them; an ECO round that
strips and reroutes a few hundred nets there, with the rest fixed, does not.

The same split gives the worst setup path. At the end of routing::

    u_fe.u_tracker.head[21]/Q  ->  ...  ->  place12553/X (buf_1, 0.322 pF, 1.666 ns slew)
      ->  north of the macro  ->  _80951_/Y (nor2_2, 0.300 pF)  ->  south
      ->  place11399/X (buf_1, 0.321 pF)  ->  north  ->  ...
      ->  u_fe.u_tracker.stage_a_carrier[3]/D          -1.014  slack (VIOLATED)

Three of its nets span 415 to 434 um from south to north of the macro.

A full route from the global routes
-----------------------------------

The first detailed route of the same nets had converged, so the ECO rounds
were given a second chance (commit f7862b6, reverted at 9a66271): the round's
incremental detailed route stopped after 8 iterations, and a round that ended
with markers was routed again in a fresh session with every signal wire
removed and the global routes kept (``flow/eco_reroute.tcl`` of that commit).
The electrical and structure sessions, which had converged within three
iterations, were kept, as the cap does not change them. On the first timing
session it gave:

=================================  ==========  ==========================================
step                               minutes     outcome
=================================  ==========  ==========================================
timing repair                      15          the same 32 sizings, 11 buffers, 95 hold
                                               buffers, 359 nets and 238 diodes
incremental route, 8 iterations    8           397 markers
full route in a fresh session      38,         48,885 wires removed; 3,866 markers after
                                   stopped     the first iteration, then 873, 819 ... 751
                                               by the 11th, on Metal4 (498), Via4 (16),
                                               Metal5 (111) and TopMetal1 (126)
=================================  ==========  ==========================================

So a route of the whole die does not converge either once the ECO's cells are
in (the BIST fan-out buffers, 525 diodes, 95 hold buffers and the resized
drivers), and the change was taken out. The difference from the routing
stage's first detailed route that converged is not known: those cells, the
global routes of the rerouted nets, which the ECO rebuilt incrementally, and
the clock nets' layers (Metal4 to TopMetal1 in the routing stage, Metal2 to
TopMetal1 in the ECO sessions) are the candidates.

Not run: the rest of the ECO stage, finishing, GDS, views, sign-off, ``make
dft metrics atpg``, and the release 2.0 stages. Nothing built from the mended
RTL is signed off.

Next run
--------

* Keep a unit's logic on one side of a macro: the tracker's cone is the case
  here. Judge a change at placement by the number of nets that cross
  ``u_chan[0]`` and by the slack of the tracker's paths, before any routing.
* A full route of the ECO'd database from its global routes did not help
  (above); read the markers of a capped run before changing the ECO rounds.
* Global placement in a copy at four threads, read before legalization, put
  94 cells on macros; the split tracker cells were not among them.
* Two placement probes, global placement alone at four threads, counted the
  nets that cross ``u_chan[0]``: the flow's settings 135, routability-driven
  133, density 0.8 115 (but ``u_chan[1]`` 116 against 86). In both the
  tracker's gates still lay on both sides of a macro, so neither setting is
  the fix; the count alone does not tell where the crossings crowd, and the
  next probe should count them by their x position over the macro.
