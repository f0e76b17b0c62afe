Crake-MER integration notes
===========================

Crake-MER sits between the board's FPGA and the host. The FPGA does sync and
the FFT, streams 20-bit cells into the chip on the front-end interface and
takes the 16-bit result stream back on the same clock. The host configures the
chip and reads its status through the configuration ring, and a JTAG master
reaches the IEEE 1149.1 TAP for memory BIST. The chip is one die in IHP SG13G2
with a 79-pad ring, a 1.2 V core and 3.3 V pads.

Figures measured on the layout come from run r15, the ``make signoff`` of
the present commit from a clean checkout, which signed it off. Other
figures are the specification's.

Supplies and pads
-----------------

The core runs between ``VSS`` and ``VDD`` at 1.2 V. Every signal pad switches
between ``IOVSS`` and ``IOVDD`` at 3.3 V. Timing is checked at the slow corner
(1.08 V, 125 C) and the fast corner (1.32 V, -40 C), so ``VDD`` at the pads
must stay inside that range less the on-chip drop given below.

======  =====  =====  =========  =========  =================================
edge    VDD    VSS    IOVDD      IOVSS      signal pads
======  =====  =====  =========  =========  =================================
west    2      2      1          1          20, cell data
south   1      1      3          3          23, ``fe_clk``, marks, hold and
                                            results
east    1      1      1          1          14, core clock, reset, ``irq``,
                                            ring, TAP and test pins
north   2      2      0          0          none
total   6      6      5          5          57
======  =====  =====  =========  =========  =================================

The supply pads are ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``,
``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``. Each core rail is fed from
its six pads through a core ring, and the static drop figures below take all
six as sources, so every core supply pad must be bonded and connected on the
board. Three of the five I/O supply pairs sit on the south edge, next to the
19 front-end output drivers. Bond pad positions and the test role of every pin
are given in the Crake-MER pinout document.

The die is 3,417.12 um square, with a core of 2,630.88 um square.

Test pins on the board
~~~~~~~~~~~~~~~~~~~~~~

In mission use ``test_mode`` and ``scan_en`` are tied low. With ``test_mode``
high, ``rst_n`` bypasses every reset synchronizer, and with ``scan_en`` high as
well, ``fe_cell_re[9:0]`` and ``fe_cell_im[5:0]`` become scan inputs and
``fe_res_data[15:0]`` scan outputs. A board without a JTAG master holds
``tap_trst_n`` low, which keeps the TAP in Test-Logic-Reset, since ``rst_n``
does not reset it.

Power and static drop
---------------------

The specification's limit is a static drop under 2% per rail at 1.25 times
the power of the heaviest of three cases: the sustained cell stream, scan
shift at 25 MHz and BIST on all 14 macros. The sign-off run solves the
sustained stream at its own power against 1.6% (2% / 1.25). We solve scan
shift and BIST at 1.25 times their power against 2%.

=======================  ==========  ==========  ================  =======
case                     core power  scaled to   drop, VDD / VSS   limit
=======================  ==========  ==========  ================  =======
sustained cell stream    53.2 mW     1.0 times   0.53% / 0.51%     1.6%
                                                 (6.32 / 6.11 mV)
scan shift at 25 MHz     30.3 mW     1.25 times  0.55% / 0.60%     2%
BIST on all 14 macros    168.6 mW    1.25 times  1.84% / 1.96%     2%
=======================  ==========  ==========  ================  =======

In the sustained stream at 27.43 Mcells/s the core draws about 44 mA from
``VDD`` (53.2 mW at 1.2 V). Scan shift at 25 MHz draws 30.3 mW and BIST
on all 14 macros 168.6 mW, of which 120.3 mW in the macros. BIST gives
by far the largest drop of the three cases, and the ``VDD`` regulator should
be sized for its current of about 140 mA.

Only the core grid is solved. The pads' own power, which they draw mostly
from ``IOVDD``, has no figure from any run, and dynamic drop is not computed.

Clocks
------

All four clocks enter from pads on the south and east edges and are
asynchronous to each other. There are no divided or generated clocks.

============  ==========  =========  =====  ================================  ===========
clock         frequency   period     pad    source on the board               setup
                                                                              uncertainty
============  ==========  =========  =====  ================================  ===========
``core_clk``  100.57 MHz  9.943 ns   east   an oscillator of its own, with    0.299 ns
                                            no phase relation to the others
``fe_clk``    27.43 MHz   36.456 ns  south  the clock that also times the     1.094 ns
                                            FPGA's interface, so the
                                            interface is system-synchronous
``ring_clk``  12.5 MHz    80 ns      east   the host's ring controller        2.4 ns
``tap_tck``   10 MHz      100 ns     east   the JTAG master or tester         3.0 ns
============  ==========  =========  =====  ================================  ===========

The setup uncertainty (3% of each period) is all that timing allows for the
period jitter of each source. No clock may run faster than its frequency
above. The core takes one cell every two core cycles, so ``core_clk`` must also
stay above twice the cell rate on the interface, or ``fe_hold`` throttles the
FPGA. In scan shift the tester drives all four clock pads in phase from one
25 MHz generator.

Every port budget is counted from the clock's edge at its pad, so the clock
tree's insertion delay lies inside the chip's share and needs no allowance on
the board. The specification's limit is 3.5 ns on every clock, measured from
the edge at the pad to the latest register or macro clock pin, the input pad
included.

Insertion delay from the clock pad to the latest sink:

==========  =====  =========  ========
clock       slow   typical    fast
==========  =====  =========  ========
core_clk    3.052  2.023      1.364
fe_clk      1.442  0.930      0.613
ring_clk    1.439  0.929      0.615
tap_tck     1.196  0.762      0.496
==========  =====  =========  ========

Figures are in ns. The latest ``core_clk`` sink at slow is an SRAM's
``A_CLK``.

Resets
------

``rst_n`` and ``tap_trst_n`` are asynchronous and active low. Each domain's
reset asserts at once and is released through a two-flop reset synchronizer,
so a domain leaves reset two edges of its own clock after the request ends.
The clock of a domain must therefore run for that domain to come out of reset.
After a front-end soft reset, the FIFOs' front-end side leaves reset only once
``core_clk`` has run. After ``rst_n``, a core soft reset or ``tap_trst_n``, the
TAP end of the BIST handshake needs ``core_clk`` and the core end needs
``tap_tck``, and BIST starts are refused at the TAP until both have run.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - reset
     - reaches
     - what the host and FPGA see
   * - ``rst_n``
     - core, front-end and ring domains, both FIFOs, both ends of the ring
       and TAP handshakes
     - Every register at its reset value, ``TABLES_STALE`` set, the ring's
       shift register and response cleared, ``fe_hold`` high until both FIFO
       sides are out of reset.
   * - core soft reset, bit 0 of the ring's ``RESET``
     - core domain, both FIFOs, both ends of the ring and TAP handshakes
     - Cells held in the FIFO dropped, every register at its reset value,
       ``TABLES_STALE`` set. A ring command in flight is answered
       ``REFUSED_RESET`` and a TAP BIST command in flight is refused.
   * - front-end soft reset, bit 1 of the ring's ``RESET``
     - front-end domain and both FIFOs
     - The symbol in progress is broken and the period abandoned. A readout
       in progress is abandoned (``READOUT_ABANDONED``). Registers are kept.
   * - ``tap_trst_n``
     - TAP controller and its data registers, both ends of the TAP handshake
     - The TAP is in Test-Logic-Reset with IDCODE selected. A BIST run
       already started completes and keeps its status.

The two soft reset bits are levels. They are set and cleared with two ring
``RESET`` frames, and the domain stays in reset in between. After a core reset
of either kind the readout engine clears both accumulator memories in one
sweep of 1,024 core cycles. After a reset of the core or the front-end, the
frame tracker waits for a frame mark, and a readout cut by the front-end reset
is followed by the same sweep.

While a domain is in reset its ports take nothing. ``fe_hold`` is high,
``fe_res_valid`` is low, ring commands are answered ``CORE_IN_RESET`` and TAP
BIST commands are refused. The first cycle after a reset ends is a normal
cycle on every port.

The ring domain leaves reset on ``ring_clk`` edges. A host that clocks the
ring only while it shifts a frame gives two edges with ``ring_load`` low after
``rst_n`` rises, before the first bit of its first frame.

Board timing
------------

Front-end interface
~~~~~~~~~~~~~~~~~~~

Inputs are sampled and outputs launched on the rising edge of ``fe_clk``. The
board's share of each budget covers the FPGA's I/O timing, the level
translators, the backplane to the FPGA's card and the skew of ``fe_clk``
between the FPGA and our clock pad.

=============================  ===========================  ===========================
figure                         inputs (cells, marks)        outputs (hold, results)
=============================  ===========================  ===========================
period                         36.456 ns                    36.456 ns
board share, latest            valid 23.7 ns after the      needed 23.7 ns before the
                               edge at ``fe_clk``'s pad     next edge at the pad
board share, earliest          held 2.0 ns after the edge   held 0 ns after the edge
setup uncertainty              1.094 ns                     1.094 ns
chip share                     11.66 ns plus the tree's     11.66 ns for the clock pad,
                               delay, for the input pad,    tree, clock-to-output and
                               wire and register setup      the output pad into 10 pF
=============================  ===========================  ===========================

The 2.0 ns input hold is the binding figure on the chip's side. It allows
about 2.0 ns of ``fe_clk`` insertion at the slow corner, input pad included,
and the inputs have about 11 ns of setup slack for delay cells beyond that.
The 30 mA output pad takes about 4.1 ns of the output share into 10 pF at the
slow corner.

Setup and hold are met in every mode at slow, typical and fast with
these budgets on the ports. The worst setup slack is +0.205 ns at slow in
every at-speed mode (+4.046 ns in scan shift), and the worst hold slack
+0.065 ns at slow, +0.067 ns at typical and +0.026 ns at fast
in the mission mode (+0.037 ns in scan shift at fast), all inside the chip.

Only the cells have flow control:

* ``fe_hold`` comes from a register and rises when six or fewer of the cell
  FIFO's 16 words are free, and while either FIFO side is in reset.
* The FPGA must stop presenting cells within four ``fe_clk`` cycles of seeing
  ``fe_hold`` high. Those four cells are still taken. A cell that finds the
  FIFO full is dropped and sets ``FIFO_OVERFLOW``.
* The result stream has no back-pressure. The FPGA takes one word at every
  edge where ``fe_res_valid`` is high.

Host ring and TAP
~~~~~~~~~~~~~~~~~

Both ports are timed at the chip's pins against the rising clock edge, except
``tap_tdo``, which changes on the falling edge of ``tap_tck`` as IEEE 1149.1
requires. Its budget is counted from that falling edge. ``tap_tdo`` is valid
at the pad 50 ns after it, at the next rising edge, and the board's 50 ns
share runs from there to the next falling edge, before which the JTAG master
strobes it.

============================  ==========  =================  ================  ==========
pins                          clock edge  board share,       board share,      share of
                                          latest             earliest          the period
============================  ==========  =================  ================  ==========
``ring_sdi``, ``ring_load``   rising      valid 36 ns after  held 0 ns after   45%
                                          the edge           the edge
``ring_sdo``                  rising      needed 36 ns       held 0 ns after   45%
                                          before the next    the edge
                                          edge
``tap_tms``, ``tap_tdi``      rising      valid 50 ns after  held 0 ns after   50%
                                          the edge           the edge
``tap_tdo``                   falling     needed 50 ns       held 0 ns after   50%
                                          before the next    the edge
                                          falling edge
============================  ==========  =================  ================  ==========

The ring shift register moves at every rising ``ring_clk`` edge with
``ring_load`` low. Bit 0 takes ``ring_sdi`` and ``ring_sdo`` shows bit 63 from
a register, so the host sends bit 63 first. A rising edge with ``ring_load``
high executes the frame and loads the response to the previous command in its
place. The response that comes out while a frame is shifted in therefore
answers the frame loaded two loads earlier. A command that crosses to the
core is answered within 16 ``ring_clk`` cycles, well inside the 64 cycles of
the next frame. Frame fields, operations and status codes are given in the
interface document (Host ring).

Output pads
~~~~~~~~~~~

=============  =========================  ==========  ======================================
outputs        pad cell                   load timed  pins
=============  =========================  ==========  ======================================
front-end, 19  ``sg13g2_IOPadOut30mA``    10 pF       ``fe_hold``, ``fe_res_data[15:0]``,
                                                      ``fe_res_valid``, ``fe_res_last``
others, 3      ``sg13g2_IOPadOut16mA``    10 pF       ``irq``, ``ring_sdo``, ``tap_tdo``
=============  =========================  ==========  ======================================

Each output is timed into 10 pF, trace and receiver included, and inputs are
timed with the edge of a ``sg13g2_buf_4``. A heavier load slows the front-end
outputs out of their 11.66 ns share and needs a new timing run. ``irq`` is a
level from a core-domain register with no cycle budget at the board. The host
synchronizes it to its own clock.

Host software
-------------

Start-up
~~~~~~~~

#. Bring up ``VDD`` and ``IOVDD``, start the four clocks (``tap_tck`` only if
   a JTAG master is fitted) and hold ``rst_n`` and ``tap_trst_n`` low.
#. Release ``rst_n``. The core sweeps both accumulator memories, and
   ``TABLES_STALE`` holds the pipeline, so the cell FIFO fills once the FPGA
   sends cells, and ``fe_hold`` stays high until step 7.
#. Read ``ID`` through the ring and check 0xC3E50100. A JTAG master reads the
   IDCODE 0x0C3E5001 once ``tap_trst_n`` is released.
#. Read ``STATUS`` until ``HELD`` is set and ``SWEEP_ACTIVE`` is clear. It then
   reads 0x00000021, ``HELD`` with ``TABLES_STALE``.
#. Write the registers from ``WINDOW_START`` to ``CHAN_SHIFT`` and
   ``IRQ_ENABLE``.
#. Load the 256 words of the class map (``WRITE_CLASS``) and the 256 words of
   the level table (``WRITE_LEVEL``). Table accesses are refused with
   ``REFUSED_NOT_HELD`` unless the pipeline is held.
#. Clear ``TABLES_STALE`` by writing 1 to bit 5 of ``EVENTS``, then set
   ``RUN`` in ``CONTROL`` with ``HOLD`` clear.

The tracker locks at the next frame mark. With a pilot period Dy of 2, symbols
are taken after four clean symbols, and with Dy = 4 after seven. A gap in the
cell stream is harmless, but cells that the FPGA drops within a symbol break
its length check and the tracker then waits for the next frame mark. The FPGA
is therefore best resumed at the start of a frame after a hold.

Every core reset, of either kind, sets ``TABLES_STALE`` and returns the
registers to their reset values, so the host repeats steps 4 to 7 after it.

Readout
~~~~~~~

When ``PERIOD`` symbols are taken, the readout starts at the next symbol start
and sends 8 + 4 x ``CARRIERS`` words, 16,392 words for the built window of
4,096 carriers, at most one per ``fe_clk`` cycle. The last word carries
``fe_res_last``, and ``READOUT_DONE`` follows in ``EVENTS`` once that word has
left the port. The next period
starts by itself at the following symbol start. The word layout is given in
the interface document (Result stream).

The host handles each readout as follows:

* Check word 0 (0xC3E5), and check that the readout number in word 1 follows
  the last one modulo 256. An abandoned readout leaves a gap.
* Note bit 0 of word 1, which is set when a break restarted the period since
  the last readout. Every window move sets it. A write that takes effect where
  an unlocked tracker relocks does not set it.
* Divide the error sum S of each data carrier (class 1) by its number of data
  cells N. For carrier k = ``WINDOW_START`` + j, N is the taken symbols of
  word 3, less the taken symbols of pilot phase (k / Dx) mod Dy (words 4 to 7)
  when k mod Dx = 0.
* Form MER = 10 log10(65536 N / S) dB, because the error energy is in units of
  2^-16 of the constellation's unit power. A sum of 0xFFFFFFFF is saturated
  and is discarded.
* Form the echo profile from the channel averages, which have the format of
  the pilot estimate in the specification (Pilot estimate).
* Write 1 to ``READOUT_DONE`` in ``EVENTS``.

A symbol wider than the window is measured in ceil(``SYMBOL_CELLS`` / 4,096)
passes, two for 8K. The host writes a new ``WINDOW_START`` after each readout,
and the write takes effect at the next symbol mark as a history break.

Tables and BIST in service
~~~~~~~~~~~~~~~~~~~~~~~~~~

To change a table, the host sets ``HOLD``, waits for ``HELD`` (at most 128
core cycles), writes the table and clears ``HOLD``. A ``HOLD`` during a
readout lets the readout complete.

Memory BIST is started through the TAP only while ``HELD`` is set and no
readout or sweep runs, and is refused otherwise. The TAP scans and the status
decoding are given in the test procedures document (Memory BIST). A good
device reads 0x24000 in ``BIST_STATUS``. BIST overwrites the selected macros, and
the others keep their contents. At its end ``TABLES_STALE`` and ``BIST_DONE`` are set and the host reloads both
tables and clears ``TABLES_STALE`` before it releases ``HOLD``.

A run on all 14 macros takes 10,313 core cycles in the RTL bench, about
103 us at 100.57 MHz, against the specification's limit of 25,000. The same
run passes on the final netlist, zero-delay and with the delays of the
layout at slow and fast.

Known limits
------------

* Per-dimension slicing reads rotated constellations against their projected
  levels. The DVB-T2 rotations of 64-QAM (8.6 degrees) and 256-QAM (3.58
  degrees) put those levels 73 and 39 LSB of Q2.12 apart, so their MER
  readings are valid only above about 42 and 48 dB. Below that, the host has
  the modulator's rotation switched off for the measurement. Unrotated
  constellations and rotated QPSK and 16-QAM are read correctly at any MER the
  chip is asked to read.
* The 8-bit reciprocal in the equalizer makes Z too large by up to 0.78%, an
  error floor near 42 dB on carriers whose channel power has a mantissa near
  128. A 40 dB carrier there reads about 38 dB.
* The analysis window is 4,096 carriers wide, and at least 80 cells of every
  symbol must lie outside the processing range. Every 8K to 32K mode meets
  this.
* ``DX_RECIP`` must not exceed round(65536 / Dx).
* The frame-start symbols to skip and the frame-closing symbol are set by the
  host in ``FRAME``. Wrong values put other pilots into the estimates.
* The TAP has no boundary-scan register. EXTEST and SAMPLE/PRELOAD select
  BYPASS, so board interconnect cannot be tested through it.
* The ring's 45% budgets assume a host on the other side of each pin. Between
  two chips in a chain, ``ring_sdo`` is only held to arrive within 41.6 ns of
  the edge (80 ns less 36 ns and the uncertainty), while ``ring_sdi`` was
  timed for arrival at 36 ns. A direct chain therefore needs its own check of
  the clock-to-output.
* Only the core's static drop has been computed. The I/O supply has no power
  or drop figure.
