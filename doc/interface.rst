Crake-MER interface
===================

This document gives what is seen at the chip's ports and registers, fully
enough to verify the chip from. Behaviour behind it is in the specification
(doc/specification.rst).

Ports
-----

Front-end outputs use ``sg13g2_IOPadOut30mA`` because they drive 10 pF. The
other outputs use ``sg13g2_IOPadOut16mA``, inputs ``sg13g2_IOPadIn``.

======================  ====  ===========  =====  ===========================================
port                    dir   clock        edge   function
======================  ====  ===========  =====  ===========================================
``fe_clk``              in    (clock)      south  interface clock, 27.43 MHz
``fe_cell_re[9:0]``     in    ``fe_clk``   west   cell I, two's complement; scan inputs 0 to 9
``fe_cell_im[9:0]``     in    ``fe_clk``   west   cell Q; bits 5:0 are scan inputs 10 to 15
``fe_valid``            in    ``fe_clk``   south  a cell is presented
``fe_symbol``           in    ``fe_clk``   south  first cell of a symbol, with ``fe_valid``
``fe_frame``            in    ``fe_clk``   south  first cell of a frame, with ``fe_valid``
``fe_hold``             out   ``fe_clk``   south  stop presenting cells
``fe_res_data[15:0]``   out   ``fe_clk``   south  result word; scan outputs 0 to 15
``fe_res_valid``        out   ``fe_clk``   south  result word valid
``fe_res_last``         out   ``fe_clk``   south  last word of a readout
``core_clk``            in    (clock)      east   core clock, 100.57 MHz
``rst_n``               in    async        east   chip reset, active low
``irq``                 out   async        east   level interrupt from the core domain
``ring_clk``            in    (clock)      east   ring clock, 12.5 MHz
``ring_sdi``            in    ``ring_clk`` east   ring serial in
``ring_sdo``            out   ``ring_clk`` east   ring serial out
``ring_load``           in    ``ring_clk`` east   execute the frame in the shift register
``tap_tck``             in    (clock)      east   test clock, 10 MHz
``tap_tms``             in    ``tap_tck``  east   test mode select
``tap_tdi``             in    ``tap_tck``  east   test data in
``tap_tdo``             out   ``tap_tck``  east   test data out, changes on the falling edge
``tap_trst_n``          in    async        east   TAP reset, active low
``test_mode``           in    static       east   scan and test configuration
``scan_en``             in    static       east   scan shift enable (with ``test_mode``)
======================  ====  ===========  =====  ===========================================

The ring also carries 6 ``VDD``, 6 ``VSS``, 5 ``IOVDD`` and 5 ``IOVSS`` pads, 79
pads in all.

Front-end interface
-------------------

Inputs are sampled and outputs launched on the rising edge of ``fe_clk``. A
cell is taken at every rising edge where ``fe_valid`` is high, both FIFO sides
are out of reset and the cell FIFO has room.

``fe_hold`` is driven from a register. It rises when six or fewer of the 16
FIFO words are free, as seen through the synchronized read pointer, and while
either FIFO side is in reset. The FPGA may present a cell at the edge where it
first sees ``fe_hold`` high and at four more edges; all are taken. A
cell that finds the FIFO full is dropped and sets ``FIFO_OVERFLOW``; cells
presented while a FIFO side is in reset are ignored and set nothing.

The result stream has no back-pressure. ``fe_res_valid`` is high for one cycle
for each word, and a readout sends one word per ``fe_clk`` cycle as long as
words are ready in the result FIFO.

Result stream
~~~~~~~~~~~~~

A readout is a header of eight words and four words for each window carrier,
8 + 4 x ``CARRIERS`` words, the last with ``fe_res_last``.

=========  ==================================================================
word       contents
=========  ==================================================================
0          0xC3E5
1          bits 15:8 readout number (mod 256, from 0 after a core reset),
           bit 1 Dy = 4, bit 0 the period was restarted since the last readout
2          ``WINDOW_START``
3          taken symbols
4 to 7     taken symbols of pilot phase 0 to 3 (d mod Dy)
8 + 4j     error sum of carrier j, bits 31:16
9 + 4j     error sum, bits 15:0
10 + 4j    channel average I
11 + 4j    channel average Q
=========  ==================================================================

Host ring
---------

The shift register moves one bit at every rising ``ring_clk`` edge where
``ring_load`` is low: bit 0 takes ``ring_sdi``, and ``ring_sdo`` shows bit 63
from a register. The host therefore sends bit 63 first. At a rising edge with
``ring_load`` high the shift register does not move. Instead its frame becomes
the command, and the shift register takes the response to the previous
command, to be shifted out while the next frame goes in.

=========  ==============  ==================================================
bits       field           use
=========  ==============  ==================================================
63:60      op              operation
59:56      status          response only
55:48      tag             echoed in the response
47:32      address         register or table word
31:0       data            write data, read data in the response
=========  ==============  ==================================================

A response carries the command's op, tag and address. Its data is the read
data of a read answered ``OK``, else the command's data.

==  =============  ================================================================
op  name           action
==  =============  ================================================================
0   NOP            none, answered ``OK``
1   WRITE_REG      write register ``address``
2   READ_REG       read register ``address``
3   WRITE_CLASS    write class map word ``address`` (0 to 255), only while held
4   READ_CLASS     read class map word, only while held
5   WRITE_LEVEL    write level table word, only while held
6   READ_LEVEL     read level table word, only while held
7   RESET          data bit 0 core soft reset, bit 1 front-end soft reset (levels)
==  =============  ================================================================

NOP and RESET are executed in the ring domain and are answered ``OK``.
The others cross to the core domain and are answered when the core has
executed them, within 16 ``ring_clk`` cycles.

======  =================  ===================================================
status  name               meaning
======  =================  ===================================================
0       OK                 executed
1       PENDING            not answered yet (a frame loaded too soon)
2       CORE_IN_RESET      not executed, the core domain is in reset
3       REFUSED_RESET      the core was reset while the command was in flight
4       REFUSED_NOT_HELD   table access while the pipeline is not held
5       BAD_COMMAND        unknown op or address, or a read-only register
======  =================  ===================================================

A frame loaded while the previous command is still pending is not executed,
whatever its op, and its response slot keeps the pending command's response.

Registers
~~~~~~~~~

All registers are 32 bits and live in the core domain. Writes to registers
0x05 to 0x0C and every table write are history breaks that take effect at the
next symbol mark.

=======  ================  ======  =============  ===========================================
address  name              access  reset          fields
=======  ================  ======  =============  ===========================================
0x00     ``ID``            RO      0xC3E50100     part and version
0x01     ``CONTROL``       RW      0              0 ``RUN``, 1 ``HOLD``
0x02     ``STATUS``        RO      (live)         0 ``HELD``, 1 ``FRAME_LOCKED``,
                                                  2 ``READOUT_ACTIVE``, 3 ``SWEEP_ACTIVE``,
                                                  4 ``BIST_ACTIVE``, 5 ``TABLES_STALE``,
                                                  31:16 taken symbols of the period,
                                                  cleared when its readout starts
0x03     ``EVENTS``        RW1C   0x20           0 ``READOUT_DONE``, 1 ``READOUT_ABANDONED``,
                                                  2 ``PERIOD_RESTARTED``, 3 ``BIST_DONE``,
                                                  4 ``FIFO_OVERFLOW``, 5 ``TABLES_STALE``
0x04     ``IRQ_ENABLE``    RW      0              5:0, one per ``EVENTS`` bit
0x05     ``WINDOW_START``  RW      0              14:0 first carrier of the window
0x06     ``SYMBOL_CELLS``  RW      6817           14:0 cells per symbol
0x07     ``PILOT``         RW      0x0C           5:0 Dx (3 to 32), 8 Dy = 4 (else 2)
0x08     ``DX_RECIP``      RW      5461           15:0 round(65536 / Dx)
0x09     ``PILOT_GAIN``    RW      3072           15:0 4096 / A, Q4.12
0x0A     ``PRBS_INIT``     RW      0x7FF          10:0 reference generator state at carrier 0
0x0B     ``FRAME_PN``      RW      0              31:0 frame reference bit p(l) at bit l mod 32
0x0C     ``FRAME``         RW      0x00064        11:0 ``FRAME_LEN``, 18:16 ``FRAME_SKIP``,
                                                  20 ``FRAME_CLOSE``
0x0D     ``PERIOD``        RW      100            15:0 taken symbols per period
0x0E     ``CHAN_SHIFT``    RW      4              3:0 channel average shift
=======  ================  ======  =============  ===========================================

Bits outside the fields read 0, and writes to them are ignored.

``irq`` is high while any bit of ``EVENTS`` and ``IRQ_ENABLE`` is set in both.
``TABLES_STALE`` is set by every core reset and at the end of BIST, and is
cleared only by writing 1 to it. While it is set the pipeline is held whatever
``HOLD`` says. ``HELD`` is high once the pipeline is stopped and empty, at most
128 core cycles after a hold is requested.

Test access port
----------------

==============  ========  ====================================================
instruction     code      data register
==============  ========  ====================================================
IDCODE          0010      32 bits, 0x0C3E5001; selected after Test-Logic-Reset
BIST_CONTROL    1000      16 bits: 13:0 macro select, 14 start
BIST_STATUS     1001      18 bits: 13:0 fail per macro, 14 done, 15 running,
                          16 refused, 17 pass
BYPASS          all other 1 bit
==============  ========  ====================================================

The instruction register captures 0001. Data registers shift from ``tap_tdi``
into the most significant bit and out of bit 0 on ``tap_tdo``. An Update-DR of
BIST_CONTROL with bit 14 set sends a start request to the core. Capture-DR of
BIST_STATUS loads the last status word that the core sent. The core sends it
when it accepts or refuses a request, when a run ends, and once after each
reset of the handshake. A start written while the core end is in reset is
refused at the TAP. Capture-DR of BIST_CONTROL loads the word of the last
start, 0 after ``tap_trst_n``. After ``tap_trst_n`` rises the TAP stays in
Test-Logic-Reset for two rising ``tap_tck`` edges whatever TMS is, so TMS must
be held at 1 for them. Macro numbers on the select and fail bits:

=====  ============================
bits   macros
=====  ============================
3:0    ``u_ti.u_cell[0..3]``
5:4    ``u_ti.u_pilot[0..1]``
7:6    ``u_acc.u_chan[0..1]``
11:8   ``u_acc.u_err[0..3]``
12     ``u_eq.u_level``
13     ``u_fe.u_class``
=====  ============================

Where requests meet
-------------------

=============================================  ==================================================
case                                           outcome
=============================================  ==================================================
host table write or read against cell lookups  refused (``REFUSED_NOT_HELD``) unless ``HELD``
readout against accumulation                   symbols are not taken while a readout runs;
                                               cells keep flowing through the interpolators
BIST start against traffic, readout or sweep   refused unless ``HELD`` and no readout or sweep
                                               runs; while BIST runs the hold is forced
ring command and core soft reset               a command in flight is answered
                                               ``REFUSED_RESET``, one loaded during the reset
                                               ``CORE_IN_RESET``
ring command and ``rst_n``                     the ring domain is reset too; the shift register
                                               and the response are cleared
ring command and front-end soft reset          unaffected
TAP BIST command and core reset                a request in flight is lost at both ends and
                                               reported refused; a run in progress stops and
                                               never reports pass
TAP BIST command and ``tap_trst_n``            the TAP and both ends of the handshake reset; a
                                               run in progress completes and its status is
                                               sent again after the reset; a start that the
                                               core has not yet taken is lost, ``BIST_STATUS``
                                               shows the last run's status again (0 if none),
                                               and the start must be repeated
host table access while ``BIST_ACTIVE``        forbidden; it is answered ``OK`` and has no
                                               defined effect
BIST start while a run is in progress          refused; the run goes on and its end is
                                               reported done
BIST start against a ``HOLD`` release          either order; ``BIST_STATUS`` tells which
cell FIFO full                                 cell dropped, ``FIFO_OVERFLOW``; the symbol then
                                               fails its length check (history break)
cell FIFO empty                                the core waits; no break
result FIFO full                                the readout waits; no word is lost
readout and front-end reset                    readout abandoned, ``READOUT_ABANDONED``, sweep,
                                               when the reset comes before the ``fe_clk`` edge
                                               after the word with ``fe_res_last``; within
                                               three ``core_clk`` cycles after that edge
                                               either outcome, ``READOUT_DONE`` or
                                               ``READOUT_ABANDONED``
history break during a readout                 the readout completes; the next period starts
                                               after it, with ``PERIOD_RESTARTED``
HOLD set during a readout                      the readout completes; ``HELD`` concerns only the
                                               cell pipeline
=============================================  ==================================================
