r9: the mended RTL, bench and a stopped layout run
==================================================

Three faults of release 1.0's RTL were found at the ports after its sign-off
(design review, Faults found at the ports after release 1.0). The RTL was
mended in ``rtl/`` at commit 0997451 and the tests at 54ac8cd and 73e82d9.
Release 1.0's chain was then run again on the mended RTL, as the base of the
release 2.0 ECO, and stopped in detailed routing because its antenna round
did not converge.

Bench
-----

Each test was run on a copy of release 1.0's RTL and on the mended RTL, with
the same bench build (Verilator, as ``make bench-fifo`` builds it):

==========================  ==============================================  ==============
test                        release 1.0's RTL                               mended RTL
==========================  ==============================================  ==============
``breaks`` (F1)             ``register 0x02 reads 0x00010002, expected      BENCH PASS
                            0x00000002``; cases b, c and d each fail the
                            same way when run alone
``reset_fe`` (F2)           ``register 0x03 reads 0x00000005, expected      BENCH PASS
                            0x00000006`` (``READOUT_DONE``)
``make bench-resets`` (F3)  7 of 7 runs fail: link resets fall off a        7 of 7 pass
                            clock edge (``core_link_rst_n`` in reset_fe,
                            ``core_tap_link_rst_n`` in reset_tap,
                            ``tck_link_rst_n`` in reset_core and
                            reset_chip), and the BIST control word
                            changes with a request on its way
                            (reset_tap_start)
==========================  ==============================================  ==============

The cut of ``reset_fe`` lands on a ``ring_clk`` edge, so the words missing at
the four running-clock cuts were 1, 9, 15 and 20 on release 1.0's RTL and 1,
8, 13 and 20 on the mended one; the fifth cut, with ``fe_clk`` stopped, misses
exactly one word.

On the mended RTL, CI through ``.ci/run`` from a clean clone of commit
c4f374f passed in 2,181 s (beside this layout run): the sign-off bench 18 of
18 items with 12 runs, coverage 3 of 3, mutants 2 of 2 with the same five
survivors as release 1.0 (a sixth, the Capture-DR mask of BIST_CONTROL
inverted, was killed by a check added to ``reset_tap``), ``make bench-fifo``
12 of 12, ``make bench-macros`` 4 of 4, ``make bench-resets`` 7 of 7, the
flow through global placement with its checks, and ``signoff run --early``
(constrained 40 of 40, exceptions 3 of 3, sdc 50 of 50). ``make
bench-observe`` on the patched copy passed 14 runs with 0 violations. The
FIFO checker was changed with the RTL: on a front-end soft reset the core side
now clears two core edges after the front-end side (three allowed), and in
between it read one cell written before the reset and dropped one result
word.

Layout run
----------

``make eco-gds`` from commit 0997451 at eight threads (release 1.0's scripts
unchanged), beside a stopped run of release 1.0's own chain and the helpers'
bench runs:

=====================  ================================================
stage                  outcome
=====================  ================================================
synthesis              49,584 cells (r8: 49,608), 38,209 logic
placement              WNS -0.420 ns at slow (r8 chain: +0.259), in
                       ``u_fi.fraction``; 50.8% utilization
clock tree             WNS +0.049 ns, hold +0.050 ns, 471 hold buffers
global route           WNS -0.446 ns after repair (release 1.0's chain
                       on this machine: +0.060), no overflow
detailed route         0 violations after 61 minutes
antenna round          122 nets, 236 diodes; detailed route again:
                       43, 84, then 74 violations at iterations 18
                       and 19, each taking 20 minutes on one thread;
                       stopped
=====================  ================================================

The worst path at global route is a read-modify-write of
``u_acc.u_chan[0]`` into ``A_DIN[9]``, with four ``dlygate4sd3`` cells
(2.9 ns) that the hold repair at global route put on segments it shares with
a hold-critical branch::

    u_acc.err_pick[0]/Q  ->  6 placement buffers  ->  hold17765 (0.680)
      ->  hold17766 (0.710)  ->  ...  ->  hold17669 (0.693)  ->  ...
      ->  hold17220 (0.787)  ->  u_acc.u_chan[0].u_sram.u_macro/A_DIN[9]
    -0.446   slack (VIOLATED)

The stuck violations of the antenna round lie on the upper layers (Metal4:
18 shorts; Via4: 3 cut spacings; Metal5: 7 spacings and 10 shorts; TopMetal1:
24 spacings and 11 shorts). Release 1.0's chain, run on this machine the
same morning, also found 115 antenna nets after its first detailed route; r8
routed its antenna round clean. The router writes its marker report only at
the end of a call, so the places of the 74 violations were not read, and
the script writes no checkpoint between the first detailed route and the
antenna round, so the run left nothing to restart from.

Not run: everything after detailed routing (the base ECO stage, finishing,
GDS, views, sign-off, ``make dft metrics atpg``) and the release 2.0 ECO
stages on the new base. Nothing built from the mended RTL is signed off.

Next run
--------

* A checkpoint after the first detailed route and a cap on the iterations of
  the antenna round's detailed route, so that its marker report is written
  and read; the places of the stuck markers decide the fix (diodes placed
  against the grid straps, or nets lifted by jumpers).
* The delay cells that the global-route hold repair puts on the channel
  average's read-modify-write path: read whether the hold endpoint sharing
  those segments can take its delay on its own branch.
