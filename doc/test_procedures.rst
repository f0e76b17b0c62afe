Crake-MER test procedures
=========================

Crake-MER is tested in production in two ways. Scan covers the logic. Every
flip-flop of the chip (6,143) is a scan flop on one of 16 chains, which use the
functional cell-data inputs and result outputs as scan pins. Memory BIST covers
the 14 SRAMs. A March C- sequencer runs on all macros at once and is started
and read through the IEEE 1149.1 TAP. The modes, pins and registers used here
are those of the specification (Modes, Scan, Test access port and memory BIST)
and of the interface document (Ports, Host ring, Test access port).

We simulate both procedures on the netlist written from the layout database,
with the kit's cell, pad and SRAM models, and we check that no control output
is unknown after reset.

No ATPG tool is installed on our machines. The scan patterns in this document
and in the simulations are random states that show the procedure and the
netlist at work. Production patterns and their fault coverage are not
generated or measured here, and must come from an ATPG run on the final
netlist with the capture order and timing below.

Scan test
---------

Pins and modes
~~~~~~~~~~~~~~

================================  ==========================================
pin                               setting
================================  ==========================================
``test_mode``                     1 for the whole scan test
``scan_en``                       1 in shift, 0 in capture
``rst_n``                         held at 1 (in test mode it drives every
                                  flop's reset directly)
``tap_trst_n``                    held at 1
``core_clk``, ``fe_clk``,         one timing generator, 40 ns (25 MHz) in
``ring_clk``, ``tap_tck``         shift, all four in phase
``fe_cell_re[9:0]``               scan inputs of chains 0 to 9
``fe_cell_im[5:0]``               scan inputs of chains 10 to 15
``fe_res_data[15:0]``             scan outputs, bit n for chain n
other inputs                      held at 0 in shift, the pattern's values
                                  in capture
================================  ==========================================

With ``test_mode`` and ``scan_en`` high, the muxes at the ``fe_res_data`` pads
select the chain outputs, the clock gates are open and both SRAM ports are
disabled, so the macros keep their contents through shift.

Tester timing
~~~~~~~~~~~~~

Every tester cycle is 40 ns, in shift and in capture. The four clocks come
from one timing generator and are in phase: a pulsed clock rises at 0 ns and
falls at 20 ns. The lockup latches depend on this (see below).

================================  ==============  ============================
pin                               drive or        time in the 40 ns cycle
                                  strobe
================================  ==============  ============================
``core_clk``, ``fe_clk``,         drive           rise 0 ns, fall 20 ns, every
``ring_clk``, ``tap_tck``                         cycle in shift, one domain a
                                                  cycle in capture
scan inputs (``fe_cell_re``,      drive           20 ns
``fe_cell_im[5:0]``)
functional inputs in capture      drive           20 ns of the cycle before
                                                  the first capture pulse
``scan_en``                       drive           0 ns of a cycle without a
                                                  clock pulse
``test_mode``, ``rst_n``,         drive           static for the whole test
``tap_trst_n``
``fe_res_data[15:0]`` in shift    strobe          30 ns
every output in capture           strobe          30 ns after each pulse
================================  ==============  ============================

The inputs change with the falling clock edge, half a period before the next
rising edge, and the outputs are strobed 10 ns before it. This matches the
shift-mode constraints, which allow 20 ns of input delay and 20 ns of output
delay against the 40 ns clocks.

Chains
~~~~~~

The chains are stitched by placement, so their membership and lengths change
with every layout. The table gives the chains traced from the last database
(see Results). A bit applied to a scan input appears on its scan output after
as many shift cycles as the chain has flops.

=====  ==================  ====================  =====  ==============
chain  scan input          scan output           flops  lockup latches
=====  ==================  ====================  =====  ==============
0      ``fe_cell_re[0]``   ``fe_res_data[0]``    385    14
1      ``fe_cell_re[1]``   ``fe_res_data[1]``    384    12
2      ``fe_cell_re[2]``   ``fe_res_data[2]``    386    20
3      ``fe_cell_re[3]``   ``fe_res_data[3]``    384    2
4      ``fe_cell_re[4]``   ``fe_res_data[4]``    382    8
5      ``fe_cell_re[5]``   ``fe_res_data[5]``    384    2
6      ``fe_cell_re[6]``   ``fe_res_data[6]``    384    2
7      ``fe_cell_re[7]``   ``fe_res_data[7]``    384    2
8      ``fe_cell_re[8]``   ``fe_res_data[8]``    384    16
9      ``fe_cell_re[9]``   ``fe_res_data[9]``    386    5
10     ``fe_cell_im[0]``   ``fe_res_data[10]``   384    2
11     ``fe_cell_im[1]``   ``fe_res_data[11]``   383    2
12     ``fe_cell_im[2]``   ``fe_res_data[12]``   384    2
13     ``fe_cell_im[3]``   ``fe_res_data[13]``   383    2
14     ``fe_cell_im[4]``   ``fe_res_data[14]``   382    18
15     ``fe_cell_im[5]``   ``fe_res_data[15]``   384    2
=====  ==================  ====================  =====  ==============

Every chain starts and ends on a front-end flop beside its pads, so the scan
pins are timed in the ``fe_clk`` domain. ``make dft-netlist`` writes the full
member list of each chain (``chains.txt``), with the clock and edge of every
flop and latch.

Shift and capture
~~~~~~~~~~~~~~~~~

A pattern runs as follows:

* In a cycle without clock pulses, set ``scan_en`` high. The strobe of that
  cycle sees the last flop of every chain.
* Shift 386 cycles, the longest chain, to load the pattern. Shorter chains
  take padding bits first, which fall off their ends.
* In a cycle without clock pulses, set ``scan_en`` low and apply the
  pattern's values to the functional inputs at 20 ns.
* Capture with one pulse for each domain, one domain a cycle, in this order:
  ``fe_clk``, ``core_clk``, ``ring_clk``, ``tap_tck``. The outputs are
  strobed after each pulse.
* Set ``scan_en`` high again and shift the next pattern in while the
  captured response comes out. In a chain of n flops, the bit captured by
  flop k (counted from the scan input) reaches the scan output after n - k
  shift clocks, so the last flop's bit is there before the first.

The domains meet only at synchronizers and at the FIFO memories. With one
pulse a cycle, a flop that samples another domain takes that domain's value
after the pulses before its own, so the response depends on the order. The
ATPG model must use the same order. No path between two domains is timed in
capture, and each capture pulse follows the last shift edge by at least one
tester cycle, so the simulated capture checks logic and not speed. The
at-speed paths are left to the capture-mode timing.

One pattern takes 392 tester cycles (15.68 us): the ``scan_en`` cycle, 386
shift cycles, the ``scan_en`` cycle and four capture cycles. Loads and unloads
overlap.

Waveform of one pattern, cycle by cycle (``P`` a pulse, ``-`` no pulse):

=========  ========  ========  =========  ========  ===================  ==================
cycle      core      fe        ring       tck       ``scan_en``          strobe
=========  ========  ========  =========  ========  ===================  ==================
0          ``-``     ``-``     ``-``      ``-``     rises at 0 ns        last flop of each
                                                                         chain
1 to 386   ``P``     ``P``     ``P``      ``P``     1                    previous response,
                                                                         one flop a cycle
387        ``-``     ``-``     ``-``      ``-``     falls at 0 ns,       none
                                                    inputs at 20 ns
388        ``-``     ``P``     ``-``      ``-``     0                    every output
389        ``P``     ``-``     ``-``      ``-``     0                    every output
390        ``-``     ``-``     ``P``      ``-``     0                    every output
391        ``-``     ``-``     ``-``      ``P``     0                    every output
=========  ========  ========  =========  ========  ===================  ==================

Lockup latches and the falling-edge flop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chain that passes from one clock to another goes through a lockup latch
(``sg13g2_dllrq_1``, named ``scan_lockup_*``, 111 in all). The latch is open
while the clock of the flop before it is low, so it hands on that flop's bit of
the previous cycle and adds no shift stage. This assumes that the tester
drives all four clocks in phase. A skew between the clock pins at the tester
eats into the half period that the latches give.

The TAP's ``tap_tdo`` flop (``tap_tdo_out``) is the one flop clocked on the
falling edge. It stands second in its chain, behind a front-end head flop and
a lockup latch on ``fe_clk``, and a rising-edge ``tap_tck`` flop follows it.
At the falling edge the latch has just opened, so the flop takes the head's
bit of the previous cycle, and the next flop takes it at the following rising
edge. The two flops count as two stages, so the chain length in flops is still
its delay in shift cycles.

Memory BIST
-----------

Setup
~~~~~

The chip runs in mission clocking with ``test_mode`` and ``scan_en`` low:
``core_clk`` at 9.943 ns (the sequencer runs at speed), ``fe_clk`` at
36.456 ns, ``ring_clk`` at 80 ns and ``tap_tck`` at 100 ns. ``rst_n`` is
released first, then ``tap_trst_n``. TMS and TDI change on the falling edge of
``tap_tck`` and TDO is sampled on the rising edge. The ring is driven one
vector a cycle at the falling edge of ``ring_clk``. At that edge
``ring_sdo`` is sampled, then ``ring_sdi`` and ``ring_load`` change.

Hold through the ring
~~~~~~~~~~~~~~~~~~~~~

The core accepts a BIST start only while the pipeline is held and neither a
readout nor the accumulator sweep runs. After ``rst_n`` the set
``TABLES_STALE`` bit already holds the pipeline, but we write ``HOLD`` as well
so that the sequence also works after the host has loaded its tables. A frame
is 64 shift vectors, bit 63 first, then one vector with ``ring_load`` high.
The response shifted out with a frame answers the frame loaded two loads
before it.

====  ==============================  ==========================================
step  frame                           purpose
====  ==============================  ==========================================
1     ``0x1001000100000002``          WRITE_REG ``CONTROL`` = ``HOLD``
2     ``0x2002000200000000``          READ_REG ``STATUS``
3     ``0x2003000200000000``, ...     READ_REG ``STATUS`` again until the
                                      response to a read shows status OK, the
                                      tag echoed, ``HELD`` (bit 0) set and
                                      ``READOUT_ACTIVE`` (bit 2) and
                                      ``SWEEP_ACTIVE`` (bit 3) clear
====  ==============================  ==========================================

The tag in bits 55:48 is free. In simulation the first ``STATUS`` read after
``rst_n`` already shows 0x00000021 (``HELD`` and ``TABLES_STALE``), the sweep
of the accumulator memories having ended.

Instructions and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~

The instruction register has 4 bits and captures 0001.

==============  ======  ==========  ==========================================
instruction     code    register    contents
==============  ======  ==========  ==========================================
IDCODE          0010    32 bits     0x0C3E5001, selected after
                                    Test-Logic-Reset
BIST_CONTROL    1000    16 bits     13:0 macro select, 14 start
BIST_STATUS     1001    18 bits     13:0 fail per macro, 14 done, 15
                                    running, 16 refused, 17 pass
BYPASS          others  1 bit
==============  ======  ==========  ==========================================

TAP sequences
~~~~~~~~~~~~~

All scans start and end in Run-Test/Idle, which TMS = 0 reaches from
Test-Logic-Reset. Registers shift least significant bit first, and TMS is 1 on
the last bit of each scan. Bit sequences below are in time order.

=========================  ========  =====================================
scan                       TMS       data
=========================  ========  =====================================
IR, BIST_CONTROL           1 1 0 0   TDI 0 0 0 1 (code 1000), TDO must
                                     read 1 0 0 0 (capture 0001), then
                                     TMS 1 0
DR, start all 14 macros    1 0 0     16 bits, 0x7FFF (bit 14 start, 13:0
                                     select), then TMS 1 0
IR, BIST_STATUS            1 1 0 0   TDI 1 0 0 1 (code 1001), then TMS 1 0
DR, read status            1 0 0     18 bits, TDI 0, repeated until bit 14
                                     (done) or bit 16 (refused) is set
=========================  ========  =====================================

The start is sent at Update-DR of the BIST_CONTROL scan. A subset of macros
runs when only their select bits are set.

Status decoding
~~~~~~~~~~~~~~~

==========  ==========================  ======================================
bits        field                       pass value
==========  ==========================  ======================================
13:0        fail, one bit per macro     0
14          done                        1
15          running                     0
16          refused                     0
17          pass                        1
==========  ==========================  ======================================

A good device reads 0x24000. A done word without pass names the failing
macros in bits 13:0, one bit per macro. Each bit is the sticky compare of that
macro's collar, so a faulty macro fails alone and the others still pass.

=====  ============================
bit    macro
=====  ============================
0..3   ``u_ti.u_cell[0..3]``
4, 5   ``u_ti.u_pilot[0..1]``
6, 7   ``u_acc.u_chan[0..1]``
8..11  ``u_acc.u_err[0..3]``
12     ``u_eq.u_level``
13     ``u_fe.u_class``
=====  ============================

A refused start means that the hold was not established, a readout or the sweep
was running, or the core was in reset, and the run must be repeated after the
hold step.

Expected time
~~~~~~~~~~~~~

A run on all macros takes 10,312 core cycles from the Update-DR of the start to
the status capture that first shows done, 41% of the specification's limit of
25,000. March C- itself takes 10 x 1,024 = 10,240 cycles, and the rest is the
guard cycles, the handshake and the polling. A status scan takes 25 ``tap_tck`` cycles (about 250 core cycles), so
the figure includes up to one polling interval. From the release of ``rst_n``
the whole procedure takes about 130 us.

After BIST
~~~~~~~~~~

BIST overwrites every macro. The core sets ``TABLES_STALE`` and ``BIST_DONE``
in ``EVENTS`` (``irq`` follows if enabled), and the pipeline stays held until
the host has reloaded the class map and the level table, cleared
``TABLES_STALE`` and released ``HOLD``.

Simulations
-----------

The simulations run in Icarus Verilog on the netlist that OpenROAD writes from
the database, with the kit's standard cell, pad and SRAM models (``FUNCTIONAL``
behavioural SRAMs in the zero-delay runs). Every flop and latch model gets a
0.1 ns output delay in a copy made at build time. With zero delays, Icarus can
let a flop behind more clock buffers take its neighbour's new value, which
would read as a broken chain. The netlist writer traces the chains from the
database itself, following each scan input through buffers and inverters to
the ``SCD`` pins, lockup latches and scan-out muxes, and stops if a chain
forks, breaks or leaves a scan flop off. ``chains.txt`` gives every member
with its clock, edge and the number of inversions before it.

==========================  =====================================================
make target                 what it does
==========================  =====================================================
``dft-netlist``             writes ``netlist.v`` and ``chains.txt`` from
                            ``DFT_DB`` (default ``final.odb``) into
                            ``build/crake_mer/dft/NAME``
``dft-scan``                shifts an alternating 0011 sequence through every
                            chain, then one walking one per chain, and checks
                            every scan output in every cycle against its input
                            delayed by the traced length
``dft-scan-macros``         the same shift with every macro filled beforehand:
                            no clock edge of ``A_CLK`` or ``A_BIST_CLK`` may
                            find ``A_MEN`` or ``A_BIST_MEN`` other than 0, and
                            no word may change
``dft-capture``             two random patterns by the procedure above, each
                            response compared with the reference below, with
                            every output after each capture pulse and with the
                            macro contents at the end
``dft-bist``                the BIST procedure above through the pins, with the
                            cycle count
``dft-bist-fault``          the same with one memory cell of one macro stuck
                            (``DFT_STUCK_MACRO``, default ``u_ti.u_pilot[1]``,
                            ``DFT_STUCK_CELL``, default word 613 bit 37 at 1);
                            passes when the status is done with that macro's
                            fail bit alone
``dft-bist-fault-all``      the same once for each of the 14 macros
                            (``dft-bist-fault-0`` to ``-13``), each with its
                            own cell and stuck value inside 256 words of 32
                            bits; not part of ``dft``
``dft-reset-x``             the RTL and the netlist for about 1,000 core
                            cycles after reset with all clocks running,
                            defined inputs and an IDCODE scan, checking that
                            ``fe_hold``, ``fe_res_valid``, ``fe_res_last``,
                            ``irq``, ``ring_sdo`` and ``tap_tdo`` are never X
                            or Z
``dft-timed``               shift, capture and BIST at slow and fast with the
                            delays of the database (``dft-scan-slow`` to
                            ``dft-bist-fast`` run one each)
``dft``                     all of the above
==========================  =====================================================

Each run prints its result line (``SCAN PASS``, ``SCAN MACROS PASS``,
``CAPTURE PASS``, ``BIST PASS``, ``BIST FAULT DETECTED``, ``RESET X PASS`` or
the failure) and exits non-zero on failure.

Capture reference
~~~~~~~~~~~~~~~~~

The capture run compares the chip with a second simulation of the synthesized
netlist before scan insertion (``synth.v``, ``DFT_SYNTH``). In a copy of it,
every ``sg13g2_dfrbpq_1`` is replaced by ``reference_flop``, which keeps the
kit's flop and lets the bench load a value into it through its own clock. Both
netlists start from the same macro contents and read data. After each load the
bench loads the same state into the reference's flops by name, applies the
same inputs and the same capture pulses, and expects the unloaded chains, the
outputs and the macros to match it. The reference never shifts, so a fault in
the stitching, a lockup latch, the scan muxes or the test-mode logic shows as
a difference. An unknown expected value counts as a failure.

The stuck memory cell
~~~~~~~~~~~~~~~~~~~~~

The kit's SRAM model is left as it is. The fault run writes the stuck value
back into the chosen cell of the named instance just after every clock edge of
that macro, so every later read returns it. March C- reads every cell with
both values, so one stuck bit makes the collar's compare fail.

Timed runs
~~~~~~~~~~

For each corner, OpenSTA reads that corner's Liberty, the database and the
SPEF that the finishing stage wrote beside it (``final_slow.spef``,
``final_fast.spef``), with the board's slews and loads from the at-speed
constraints, and writes an SDF, one corner a session. Icarus takes the largest
value of each delay triple at slow and the smallest at fast. A run fails when
the annotation reports an error, whatever its bench says. The SRAMs are
compiled from their timing view, so that their read paths take the SDF.

Icarus cannot take every construct of the SDF, so ``bench_names.py sdf``
rewrites it as follows:

===============================  =============================================
construct                        what we do and why
===============================  =============================================
``VOLTAGE``, ``PROCESS`` and     left out; they have no typical value, which
``TEMPERATURE``                  Icarus reads as an error
``TIMINGCHECK`` on every cell    left out; Icarus runs no timing check, and
and macro                        turns each ``$setuphold`` into a plain copy
                                 of its signals
``COND`` entries on               left out; Icarus cannot parse their ``&``
``sg13g2_sdfrbpq``, ``o21ai``,   expressions. OpenSTA writes an unconditional
``a21oi``, ``xor2``, ``xnor2``,  arc beside each, which is kept
``mux2`` and other cells
wires to the pads' ``pad`` pins  left out; Icarus cannot delay an inout pin,
and to the bond pads             and the bond pads are not in the netlist
wires from tie cells             left out; they have no delay, and Icarus
                                 cannot place one on a macro bus pin that a
                                 tie drives on several bits
``A_CLK`` to ``A_DOUT[n]`` of    joined into one arc to the whole bus with
each SRAM                        the largest delay of its bits, because
                                 Icarus reads no bit index on an ``IOPATH``
                                 port
``A_BIST_CLK`` to ``A_DOUT``     added with the ``A_CLK`` delay. The kit's
                                 Liberty times ``A_DOUT`` from ``A_CLK``
                                 alone, the model has a path from both, and
                                 both pins are on one net
===============================  =============================================

The main gap is the timing checks: a setup or hold violation in a timed run
shows only where it changes a captured value, and never as a violation. The
sign-off timing of the shift, capture and bist modes covers them.

Results
~~~~~~~

The runs below are those of run r8: ``make signoff`` from a clean checkout
of commit a321ef1 ran ``make -j 6 -k dft metrics`` on its own ``final.odb``
and SPEFs, beside the sign-off command. Times are for the simulation alone,
one thread each, six runs side by side.

=====================  ================================================  ==========
run                    result on ``final.odb``                           run time
=====================  ================================================  ==========
``dft-scan``           pass, 16 chains of 382 to 386 flops, 1,060        27 s
                       shift cycles
``dft-scan-macros``    pass, 0 of 2,120 clock edges of each macro with   26 s
                       an enable high, no word changed
``dft-capture``        pass, 2 patterns, 12,286 responses, 8 strobes     35 s
                       of 22 outputs, 5 macro words written in capture,
                       all as the reference
``dft-bist``           pass, status 0x24000, 10,312 core cycles          43 s
``dft-bist-fault``     pass, status 0x04020 (done, ``u_ti.u_pilot[1]``   45 s
                       alone failing)
``dft-reset-x``        pass on RTL and netlist, 1,013 core cycles, no    0 s, 6 s
                       unknown control output
``dft-scan-slow``      pass, no annotation error                         1,644 s
``dft-scan-fast``      pass, no annotation error                         1,571 s
``dft-capture-slow``   pass, 2 patterns, every response as the           1,934 s
                       zero-delay reference
``dft-capture-fast``   pass, as at slow                                  1,841 s
``dft-bist-slow``      pass, status 0x24000                              1,790 s
``dft-bist-fast``      pass, status 0x24000                              2,000 s
=====================  ================================================  ==========

``make dft-bist-fault-all``, run by hand on the same netlist (r7 database),
passed for all 14 macros: each stuck cell gave that macro's fail bit alone,
from 0x04001 (``u_ti.u_cell[0]``) to 0x06000 (``u_fe.u_class``), in 3 min
45 s with four runs side by side.

A timed run spends about 2 minutes reading the SDF and then runs about 40
to 50 times slower than the zero-delay run.

On the routed database before its ECO (``6_route.odb`` of an earlier build
from commit 8448115, whose scripts up to routing are those of r8),
the timed shift passed at slow (1,690 s) and failed at fast in one chain::

    chain  4  fe_cell_re[4]  -> fe_res_data[4]    382 flops   8 lockup latches  450 errors, first at cycle 381: 1, expected 0
    SCAN FAIL 1 of 16 chains

The chain loses two stages at ``u_fe.u_cell_fifo.write_gray[4]`` and
``u_fe.u_cell_fifo.g_read_pointer_sync[1].u_sync.meta``, the two endpoints
with the least shift hold slack at fast (0.02 ns). Their clock arrives 0.24 ns
after that of the flop before them, whose output changes 0.15 ns after its
clock, so the new bit reaches ``SCD`` 0.09 ns before the capturing edge. The
timer accepts this because the kit's Liberty gives the pin a hold time of
-0.10 ns. The kit's Verilog model has no hold window, and Icarus could not
apply one anyway, so the simulation takes the new bit. The timed simulation is
therefore pessimistic by the negative hold time of the scan flops. On
``final.odb``, after the ECO, the fast shift passes.

Bad inputs
~~~~~~~~~~

Each zero-delay check was seen to fail on a changed input. The case scripts in
``tests/cases/dft`` change the database after the chains are traced
(``DFT_EDIT``), so the netlist no longer matches its description or its
reference. These ran on ``4_place.odb``.

===================  ===============================  ========================================
check                case                             result line
===================  ===============================  ========================================
``dft-scan``         ``skipped_flop.tcl``, the SCD    ``SCAN FAIL 1 of 16 chains``, chain 5
                     of the 200th flop of chain 5     with 228 errors from cycle 383
                     moved to the net feeding the
                     199th
``dft-scan-macros``  ``macro_enabled_in_shift.tcl``,  ``SCAN MACROS FAIL 1 of 14 macros
                     ``A_MEN`` of ``u_eq.u_level``    enabled or written in shift``, with
                     tied high                        2,120 of 2,120 clock edges enabled and
                                                      2 words changed
``dft-capture``      ``inverted_d_pin.tcl``, an       ``CAPTURE FAIL 1 of 16 chains``, flop
                     inverter in front of the D pin   100 of chain 7 unloaded 1 where the
                     of the 100th flop of chain 7     reference captured 0
``dft-bist``         ``stuck_read_bit.tcl``, read     ``BIST FAIL status 0x04200 done
                     data bit 7 of                    fail:u_acc.u_err[1]``
                     ``u_acc.u_err[1]`` tied low
``dft-bist-fault``   ``blind_collar.tcl``, the D pin  ``BIST FAULT MISSED status 0x24000 pass
                     of the ``u_ti.u_pilot[1]``       done``, where 0x04020 was expected
                     collar's fail flop tied low
``dft-reset-x``      the reset of ``irq`` removed     ``RESET X FAIL 1 unknown values on the
                     from a copy of                   control outputs``, after ``irq is x``
                     ``mer_ring_registers.sv``
===================  ===============================  ========================================

A case runs as, for example::

    make dft-capture DFT_DB=build/crake_mer/4_place.odb DFT_EDIT=tests/cases/dft/inverted_d_pin.tcl

The reset case replaces one RTL file::

    mkdir -p build/crake_mer/dft/cases
    sed '/^      irq <= 1.b0;$/d' rtl/mer_ring_registers.sv > build/crake_mer/dft/cases/mer_ring_registers.sv
    make dft-reset-x-rtl DFT_RTL_DIR=build/crake_mer/dft/rtl-irq_without_reset \
      DFT_RTL_FILES='$(subst rtl/mer_ring_registers.sv,build/crake_mer/dft/cases/mer_ring_registers.sv,$(RTL_FILES))'

The timed check has no case script of its own. Its failure on the routed
database before the ECO (above) shows that the annotated delays reach the
chains and that a hold race breaks the comparison.

What the simulations leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* No ATPG. The patterns are random, so the runs show the procedure and the
  netlist, not fault coverage.
* Capture pulses come one tester cycle apart, so the simulated capture is not
  at speed.
* Icarus runs no timing checks, so the timed runs find a violation only where
  it changes a value.
* The SRAM models are the kit's behavioural ones, so BIST shows the
  sequencer, collars and status path, and a stuck cell or read bit, but says
  nothing about the macros' own faults.
* The scan flops' negative hold times are not modelled, so a timed shift can
  fail where the timer passes (see Timed runs).
