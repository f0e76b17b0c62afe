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
other inputs                      held at 0
================================  ==========================================

With ``test_mode`` and ``scan_en`` high, the muxes at the ``fe_res_data`` pads
select the chain outputs, the clock gates are open and both SRAM ports are
disabled, so the macros keep their contents through shift.

Shift timing
~~~~~~~~~~~~

Each shift cycle is 40 ns with the clocks rising at 0 ns and falling at 20 ns.
The tester changes the scan inputs at 20 ns, in the middle of the cycle, and
strobes the scan outputs at 30 ns. This matches the shift-mode constraints,
which allow 20 ns of input delay and 20 ns of output delay.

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

* Set ``test_mode`` and ``scan_en`` high and shift 386 cycles, the longest
  chain, to load the pattern. Shorter chains take their first bits
  unobserved, so the tester pads them at the start.
* Set ``scan_en`` low. The capture pulses come at each clock's own period, as
  the ATPG tool orders them for the capture mode.
* Set ``scan_en`` high again and shift the next pattern in while the captured
  response comes out. In a chain of n flops, the bit captured by flop k
  (counted from the scan input) reaches the scan output after n - k shift
  clocks, so the last flop's bit is there before the first.

One load takes 386 x 40 ns = 15.44 us, and loads and unloads overlap.

Lockup latches and the falling-edge flop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chain that passes from one clock to another goes through a lockup latch
(``sg13g2_dllrq_1``, named ``scan_lockup_*``, 111 in all). The latch is open
while the clock of the flop before it is low, so it hands on that flop's bit of
the previous cycle and adds no shift stage. This holds because the tester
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
macros in bits 13:0, numbered as in the interface document (3:0
``u_ti.u_cell[0..3]``, 5:4 ``u_ti.u_pilot[0..1]``, 7:6 ``u_acc.u_chan[0..1]``,
11:8 ``u_acc.u_err[0..3]``, 12 ``u_eq.u_level``, 13 ``u_fe.u_class``). A
refused start means that the hold was not established, a readout or the sweep
was running, or the core was in reset, and the run must be repeated after the
hold step.

Expected time
~~~~~~~~~~~~~

A run on all macros takes 10,312 core cycles from the Update-DR of the start to
the status capture that first shows done, against the specification's limit of
25,000. A status scan takes 25 ``tap_tck`` cycles (about 250 core cycles), so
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
behavioural SRAMs). Every flop and latch model gets a 0.1 ns output delay in a
copy made at build time. With zero delays, Icarus can let a flop behind more
clock buffers take its neighbour's new value, which would read as a broken
chain. The netlist writer traces the chains from the database itself,
following each scan input through buffers to the ``SCD`` pins, lockup latches
and scan-out muxes, and stops if a chain forks, breaks or leaves a scan flop
off.

===========================  ====================================================
make target                  what it does
===========================  ====================================================
``dft-netlist``              writes ``netlist.v`` and ``chains.txt`` from
                             ``DFT_DB`` (default ``final.odb``) into
                             ``build/crake_mer/dft/NAME``
``dft-scan``                 shifts an alternating 0011 sequence through every
                             chain, then one walking one per chain, and checks
                             every scan output in every cycle against its input
                             delayed by the traced length
``dft-bist``                 the BIST procedure above through the pins, with the
                             cycle count
``dft-reset-x``              the RTL and the netlist for about 1,000 core
                             cycles after reset with all clocks running,
                             defined inputs and an IDCODE scan, checking that
                             ``fe_hold``, ``fe_res_valid``, ``fe_res_last``,
                             ``irq``, ``ring_sdo`` and ``tap_tdo`` are never X
                             or Z (``dft-reset-x-rtl`` and
                             ``dft-reset-x-netlist`` run one each)
``dft``                      all three
===========================  ====================================================

``DFT_DB=build/crake_mer/4_place.odb`` selects the placed database. Each run
prints its result line (``SCAN PASS``, ``BIST PASS``, ``RESET X PASS`` or the
failure) and exits non-zero on failure.

Results
~~~~~~~

The last runs used the placed database (``4_place.odb``) of commit a3f9a6c,
built in a scratch folder, because ``final.odb`` did not exist yet. The runs
must be repeated on ``final.odb``.

=================  ==========================================  ==========
run                result                                      run time
=================  ==========================================  ==========
``dft-scan``       pass, 16 chains of 382 to 386 flops,        42 s
                   1,060 shift cycles
``dft-bist``       pass, status 0x24000, 10,312 core cycles    71 s
``dft-reset-x``    pass on RTL and netlist, 1,013 core         1 s, 8 s
                   cycles, no unknown control output
=================  ==========================================  ==========

The three ran side by side, one thread each. The times are for the
simulation alone, and compiling the netlist adds about 6 s. On the routed
database of the commit before (``6_route.odb``, with its clock tree and 1,112
hold buffers) BIST took 127 s.

Before commit a3f9a6c the scan run failed in two chains, on the placed, clock
tree and routed databases alike. Shifting a one through the ring's
``core_soft_reset`` and ``fe_soft_reset`` flops cleared the 14 reset
synchronizer flops behind them in mid-chain, because those flops took the
soft resets in test mode too. With their resets tied inactive in a copy of the
database, all 16 chains passed. The synchronizer flops now clear from ``rst_n``
alone in test mode.

Bad inputs
~~~~~~~~~~

Each simulation was seen to fail on a changed input. The case scripts change
the database after the chains are traced, so the netlist no longer matches its
description.

* Scan, with the SCD of the 200th flop of chain 5 moved to the net feeding the
  199th::

    make dft-scan DFT_DB=build/crake_mer/4_place.odb DFT_EDIT=tests/cases/dft/skipped_flop.tcl

  which printed::

    chain  5  fe_cell_re[5]  -> fe_res_data[5]    384 flops   2 lockup latches  228 errors, first at cycle 383: 1, expected 0
    SCAN FAIL 1 of 16 chains

* BIST, with read data bit 7 of ``u_acc.u_err[1]`` tied low::

    make dft-bist DFT_DB=build/crake_mer/4_place.odb DFT_EDIT=tests/cases/dft/stuck_read_bit.tcl

  which printed::

    BIST_STATUS 0x04200 done fail:u_acc.u_err[1] after 45 reads
    BIST FAIL status 0x04200 done fail:u_acc.u_err[1], expected 0x24000 (pass and done, no fail bit)

* Reset, with the reset of the ``irq`` register removed from a copy of
  ``mer_ring_registers.sv``::

    mkdir -p build/crake_mer/dft/cases
    sed '/^      irq <= 1.b0;$/d' rtl/mer_ring_registers.sv > build/crake_mer/dft/cases/mer_ring_registers.sv
    make dft-reset-x-rtl DFT_RTL_DIR=build/crake_mer/dft/rtl-irq_without_reset \
      DFT_RTL_FILES='$(subst rtl/mer_ring_registers.sv,build/crake_mer/dft/cases/mer_ring_registers.sv,$(RTL_FILES))'

  which printed::

    400.5 ns: irq is x
    RESET X FAIL 1 unknown values on the control outputs

What the simulations leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* They run with zero cell delays, so timing is left to sign-off.
* Scan is simulated in shift only. Capture and the patterns themselves come
  from ATPG.
* The SRAM models are the kit's behavioural ones, so BIST shows the
  sequencer, collars and status path, and finds a stuck read bit, but says
  nothing about the macros' own faults.
