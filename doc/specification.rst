Crake-MER specification
=======================

Crake-MER measures the modulation error ratio (MER) of a DVB-T2 or ATSC 3.0
transmitter carrier by carrier. The board's FPGA does synchronization and the
FFT, and streams equalizer-ready cells into the chip. We estimate the channel
from the scattered pilots, interpolate it in time and frequency, equalize every
cell, slice each dimension against the projected level set of the (possibly
rotated) constellation, and accumulate per-carrier error energy and an averaged
channel estimate. The host reads the sums through the result stream and forms
MER per carrier and the echo profile.

The chip is one flat level, ``crake_mer``, in IHP SG13G2: the 79-pad ring, the
core logic and 14 single-port SRAMs are placed and routed together. Ports,
registers, the ring frame, the TAP registers and the result stream are
specified in the interface document (doc/interface.rst); this document gives
the behaviour behind them.

Clocks and domains
------------------

=============  ==========  =========  ==========================================
clock          frequency   period     contents
=============  ==========  =========  ==========================================
``core_clk``   100.57 MHz  9.943 ns   everything past the cell FIFO, all SRAMs,
                                      BIST sequencer
``fe_clk``     27.43 MHz   36.456 ns  front-end port registers, write side of
                                      the cell FIFO, read side of the result FIFO
``ring_clk``   12.5 MHz    80 ns      ring shift register and frame registers
``tap_tck``    10 MHz      100 ns     TAP controller and its data registers
=============  ==========  =========  ==========================================

All four enter from pads and are asynchronous to each other. There are no
divided or generated clocks. The core clock is 11 times the 64/7 MHz sample
rate of an 8 MHz channel, and the interface clock three times that rate.

The core takes one cell every two core cycles (50.3 Mcells/s), because every
SRAM bank does a read and a write for each cell and the level table is read
twice. The front-end interface delivers at most 27.43 Mcells/s, so the cell
FIFO drains faster than it fills.

Crossings
~~~~~~~~~

===============================  ===========================================
crossing                         scheme
===============================  ===========================================
cell FIFO, fe to core            16 words, Gray pointers, two-flop
                                 synchronizers; words are read only behind
                                 the synchronized write pointer
result FIFO, core to fe          16 words, the same scheme
ring command, ring to core       toggle request, frame held stable until the
                                 acknowledge returns
ring response, core to ring      toggle acknowledge, response held stable
TAP BIST command, tck to core    toggle request, control word held stable
BIST status, core to tck         status word and a toggle, status held stable
                                 while the toggle crosses
soft resets, ring to core, fe    level into each domain's reset synchronizer;
                                 the front-end soft reset reaches the core
                                 end of the FIFOs through a hold and a
                                 ``mer_sync`` of ``core_clk``
``rst_n``, ``tap_trst_n``        reset synchronizers only; the TAP link
                                 request reaches each end of the TAP
                                 handshake through a hold and a ``mer_sync``
                                 of that end's clock, and each end's hold
                                 reaches the other end through a ``mer_sync``
last word sent, fe to core       level through a ``mer_sync``
reset requests, to the ring      test only, each ANDed with ``test_mode``, so
observation flops                the flops' data pins are 0 in mission mode
                                 (see Scan)
===============================  ===========================================

Every synchronizer is a ``mer_sync`` (two flops), and every reset synchronizer
and request hold a ``mer_reset_sync``. No chain ends on a synchronizer's first stage.

Resets
------

``rst_n`` asserts asynchronously in the core, front-end and ring domains and is
released in each through a two-flop reset synchronizer. ``tap_trst_n`` resets
the TAP alone, and the TAP stays outside ``rst_n`` as IEEE 1149.1 requires. The
host can reset the core domain alone and the front-end domain alone with two
bits of the ring's RESET operation. The bits are held until the host writes
them back to 0.

Everything that spans two domains is reset as a unit, each side through a
reset synchronizer of its own domain:

* Both FIFOs clear both pointer sets when either the core or the front-end
  domain is in reset (``core_link_rst_n``, ``fe_link_rst_n``). On a
  front-end soft reset the front-end side clears at once and the core side
  within three ``core_clk`` edges, and the front-end side stays in reset
  until the core side has entered it. In between, the core side can still
  read cells that had reached it before the reset and write result words,
  which are dropped with its pointers.
* The ring handshake is cleared at the ring end when the core domain is in
  reset (``ring_link_rst_n``), and at the core end by the core reset.
* The TAP handshake is cleared at both ends when either the TAP or the core
  domain is in reset (``tck_link_rst_n``, ``core_tap_link_rst_n``).

A link reset whose registers feed registers that the same request leaves
running asserts just after an edge of its own clock, so that every path from
it starts at a clock edge. These paths run through the clear arcs of the link
registers, which sign-off does not time: the layout flow repairs them with
those arcs enabled, and the project's own check (``make
metrics-link-resets``) times them on the final database in every mode at
every corner. In the shift and capture modes the link resets take ``rst_n``,
so the paths do not exist there. The front-end soft reset reaches ``core_link_rst_n``, and
``rst_n``, the core soft reset and ``tap_trst_n`` reach both ends of the TAP
handshake, through a hold and a two-flop synchronizer of the receiving clock.
The hold keeps a request that comes while that clock is stopped. Each end of
the TAP handshake stays in reset until the other end's hold has released, so
neither end leaves reset before the other has entered it. The BIST control
word has no reset, because ``tap_trst_n`` would otherwise change it while the
core takes a request; Capture-DR reads it as 0 until the next start.

What each reset alone does:

============================  ==================================================
reset                         effect
============================  ==================================================
``rst_n``                     Every domain but the TAP. Registers take their
                              reset values, ``TABLES_STALE`` is set, the
                              readout engine sweeps both accumulator memories
                              before the first period, the frame tracker waits
                              for a frame mark.
core soft reset               The core domain and both FIFOs (so the front-end
                              port drops the cells it holds and raises
                              ``fe_hold``), the core end of the ring and TAP
                              handshakes. A ring command in flight is answered
                              ``REFUSED_RESET``, a TAP BIST command in flight is
                              dropped and reported refused. Ring registers that
                              live in the core domain return to their reset
                              values and ``TABLES_STALE`` is set. The sweep
                              runs, and the tracker waits for a frame mark.
front-end soft reset          The front-end domain and both FIFOs. The core
                              sees a gap in the cell stream, which breaks the
                              symbol in progress, abandons the period and waits
                              for a frame mark. A readout in progress is
                              abandoned (``READOUT_ABANDONED``), followed by a
                              sweep. Registers are kept. ``FRAME_LOCKED``
                              clears at once; ``PERIOD_RESTARTED`` and the
                              sweep follow when the reset ends.
``tap_trst_n``                The TAP controller (Test-Logic-Reset), its data
                              registers and the TAP end of the BIST handshake,
                              and the core end of that handshake. A BIST run
                              already started completes, and its result stays
                              in ``BIST_STATUS`` for the next read.
============================  ==================================================

While a domain is in reset, its ports accept nothing: ``fe_hold`` is high until
both FIFO sides are out of reset, ``fe_res_valid`` is low, ring commands are
answered ``CORE_IN_RESET``, and TAP BIST commands are refused. The first cycle
after a reset ends is a normal cycle on every port: a cell presented on
``fe_clk`` while ``fe_hold`` is low, a ring frame loaded, and a TAP scan are all
taken.

The reset block forms four requests in front of the synchronizers
(``core_request_n``, ``fe_request_n``, ``link_request_n`` and
``tap_link_request_n``). In test mode every synchronizer takes ``rst_n``, so
the requests reach no flop there. Release 2.0 observes them for test in four
``ring_clk`` flops (see Scan). Each flop takes its request ANDed with
``test_mode``, so in mission mode its data pin is 0 and no asynchronous reset
input reaches a flop's data pin. These flops have no reset and drive no reset.

Modes
-----

===========  =============  ===========  ======================================
mode         ``test_mode``  ``scan_en``  what is timed
===========  =============  ===========  ======================================
``func``     0              0            mission mode, BIST paths included
``shift``    1              1            scan chains at 25 MHz on every clock
``capture``  1              0            functional paths at speed with reset
                                         synchronizers bypassed
``bist``     0              0            the same paths as ``func``, reported
                                         for the BIST sequencer and macro BIST
                                         ports
``tap``      0              0            TAP registers and the TAP handshakes
===========  =============  ===========  ======================================

The BIST enable is a register of the sequencer, which case analysis cannot
hold. The BIST paths are therefore timed in every mode, and ``bist`` times
what ``func`` times.

In test mode every reset synchronizer passes ``rst_n`` straight through, clock
gates take ``scan_en`` on their test enable, and during shift the macros are
held disabled (``A_MEN`` and ``A_BIST_MEN`` low).

The clock gates of the observation flops in release 2.0 are the exception.
Their enable is ``test_mode`` and their test enable is tied low, so they are
open in ``shift`` and ``capture`` and closed in ``func``, ``bist`` and
``tap``, where the observation flops hold.

Cell stream and frame tracking
------------------------------

A cell is a 10-bit I and a 10-bit Q sample, two's complement. The FPGA marks
the first cell of every symbol with ``fe_symbol`` and the first cell of a frame
with ``fe_frame`` (also marked ``fe_symbol``). Cells of a symbol come in carrier
order, starting at carrier 0 (the first active carrier), and a symbol holds
``SYMBOL_CELLS`` cells. The carrier index k counts from 0 at each symbol mark.
The symbol number l counts from 0 at each frame mark.

Frame lock
~~~~~~~~~~

The tracker is locked when it knows the symbol number. It loses lock at a core
or front-end reset, at an early symbol mark (before ``SYMBOL_CELLS`` cells), at
a missing one (cell ``SYMBOL_CELLS`` carries no mark), at a frame mark that
does not come at symbol ``FRAME_LEN``, and at a symbol mark without a frame mark
where symbol ``FRAME_LEN`` would start. It regains lock only at a frame mark.
While unlocked, no pilot estimate is written and the clean-symbol count stays
at zero, because a symbol number restarted from a guess would place pilots on
data cells.

History breaks and the clean-symbol count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clean-symbol count C is the number of complete, correct, tracked symbols
since the last restart that wrote pilot estimates. It restarts at zero at every
history break:

* a reset of the core or front-end domain;
* the end of a BIST run;
* a frame mark (a normal one too, since the frame's first symbols carry other
  pilots and the pilot phase restarts);
* a symbol with the wrong cell count, an early or a missing symbol mark;
* a host write to the window, symbol length, pilot pattern, pilot gain,
  reference sequence, frame structure, class map or level table. Such writes
  take effect at the next symbol mark, where the break happens. The symbol
  that ends at that mark is still checked with the old ``SYMBOL_CELLS`` and
  ``FRAME_LEN``.

The ``FRAME_SKIP`` frame-start symbols and, with ``FRAME_CLOSE`` set, the last
symbol of the frame (symbol ``FRAME_LEN`` - 1) write no pilot estimates, are not
accumulated, and hold C at zero.

Detail rules of the tracker:

* Length and frame-position checks run only while locked. An unlocked tracker
  reacts to nothing but a frame mark, and relocks there as at a normal frame
  mark (C restarts, the period is kept).
* A frame mark at any symbol other than ``FRAME_LEN`` abandons the period and
  relocks at once with l = 0. ``fe_frame`` counts as a symbol mark even without
  ``fe_symbol``.
* A missing symbol mark is detected at cell ``SYMBOL_CELLS`` and abandons the
  period there. A symbol cut by a mid-symbol break never counts toward C.
* Every write to registers 0x05 to 0x0C or to a table breaks at the next mark,
  even when the value is unchanged. A break that takes effect where an unlocked
  tracker relocks abandons nothing more, because the period was abandoned when
  lock was lost or is empty after a reset.
* A break at the mark where a complete period would be read out wins: the
  period is abandoned and not read out.
* The end of BIST keeps the tracker locked.

Every break except a normal frame mark also abandons the accumulation period:
the accumulated sums and counts are swept to zero, ``PERIOD_RESTARTED`` is set,
and a new period starts with the next taken symbol. A normal frame mark keeps
the period and only restarts C.

Symbol l's delayed symbol d = l - 3 is taken (accumulated) when C, counted over
the symbols completed before l, is at least 4 with a pilot period Dy of 2 and
at least 7 with Dy = 4. These are the symbols from which the interpolation of
d reads estimates: with Dy = 4 the older estimate of a column can be from
symbol l - 7. (The plan's Dy + 2 is enough for Dy = 2 only.) Symbol l must
also write pilot estimates itself (not skipped or closing), since with Dy = 4
its new estimates enter the interpolation. A symbol that
turns out to be broken after some of its cells were taken is caught by the
period abandon above.

Processing range
~~~~~~~~~~~~~~~~

The analysis window is ``CARRIERS`` carriers from ``WINDOW_START``. With Dx the
pilot column spacing, the tracker passes on:

* every carrier of the window that exists in the symbol (k < ``SYMBOL_CELLS``);
* pilot-column carriers (k mod Dx = 0) from floor(start / Dx) x Dx up to the
  first column at or past the window's end, for their channel estimates alone.

At least 80 cells of every symbol must lie outside the processing range. Every
8K to 32K mode meets this with a window of at most 4,096 carriers (an 8K symbol
has at least 6,817 cells). The dropped cells leave the pipeline time to finish
one symbol's last read-modify-writes and the frequency interpolator's flush
before the next symbol's first cells reach the same SRAM banks.

Column index c' = k / Dx - floor(start / Dx) addresses the pilot memory. At most
``CARRIERS`` / 3 + 2 = 1,368 columns are used with Dx = 3. The window-relative
carrier j = k - start addresses the cell history and accumulators. Other cells
are dropped at the tracker.

Pilot positions and reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Carrier k is a scattered pilot of symbol l when k mod Dx = 0 and
(k / Dx) mod Dy = l mod Dy. This is the DVB-T2 rule
k mod (Dx Dy) = Dx (l mod Dy) and covers the ATSC 3.0 patterns with the same Dx
and Dy. Dx is 3 to 32, Dy is 2 or 4.

The reference bit of carrier k in symbol l is r = w(k) xor p(l). w(k) is the
output of the generator x^11 + x^2 + 1, loaded with ``PRBS_INIT`` at carrier 0
of every symbol and clocked once per carrier: with state s[10:0], the output is
s[0], and the next state is {s[0] xor s[2], s[10:1]}. p(l) is bit (l mod 32) of
``FRAME_PN`` (0 for ATSC 3.0). A pilot is +A for r = 0 and -A for r = 1.

Channel estimation and equalization
-----------------------------------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right
(rounding toward minus infinity), sat(n, x) clamps x to n-bit signed.

Pilot estimate
~~~~~~~~~~~~~~

For a pilot cell Y = (yI, yQ) with reference sign s = +1 or -1 and the pilot
gain G (``PILOT_GAIN``, unsigned Q4.12, 4096 / A)::

    HpI = sat(16, (s * yI * G) >>> 6)
    HpQ = sat(16, (s * yQ * G) >>> 6)

H therefore has six fractional bits against the cell's LSB scale.

Each pilot memory word holds the two newest estimates of a column, newer in
bits 63:32 (I in 63:48, Q in 47:32), older in 31:0. A pilot write shifts the
new estimate in.

Time interpolation
~~~~~~~~~~~~~~~~~~

Every cell passes a three-symbol delay: the cell history holds the last three
cells of each window carrier, newest in bits 59:40, then 39:20, then 19:0 (bits
63:60 are written 0). The cell (l, j) reads the word, uses bits 19:0 as the
delayed cell Y(d, j), and writes {0000, Y(l, j), bits 59:20}.

For each column cell of symbol l, let a = (l - phase) mod Dy be the age of the
column's newest pilot, where phase = (k / Dx) mod Dy. With (H0, H1) the older
and newer estimate and w the weight, the column's estimate for symbol d is::

    Ht = H0 + (((H1 - H0) * w) >>> log2(Dy))          per component, 16 bits

* Dy = 4: if a = 0, (H0, H1) = (stored newer, new estimate) and w = 1;
  otherwise (H0, H1) = (stored older, stored newer) and w = a + 1.
* Dy = 2: (H0, H1) = (stored older, stored newer) as read before this symbol's
  write, and w = 1 - a.

The result fits 16 bits because it lies between H0 and H1.

Frequency interpolation
~~~~~~~~~~~~~~~~~~~~~~~

A window carrier at offset m = k mod Dx from its left column c takes::

    H = Hc + (((Hc+1 - Hc) * (m * R)) >>> 16)          per component

with R = ``DX_RECIP`` (the host writes round(65536 / Dx)). The column itself has
m = 0. Where column c+1 lies beyond the last cell of the symbol, H = Hc. The
interpolator holds the cells between two columns until the right column's
estimate arrives; its delay line holds 40 cells, enough for Dx = 32 at full
rate.

Equalizer
~~~~~~~~~

With the delayed cell Y and its channel estimate H::

    numI = yI * hI + yQ * hQ
    numQ = yQ * hI - yI * hQ
    den  = max(hI * hI + hQ * hQ, 256)
    n    = floor(log2(den))                    8 to 31
    m    = den >> (n - 7)                      128 to 255
    T    = floor(4194304 / m)                  2^22 / m
    zI   = sat(15, (numI * T) >>> (n - 3))
    zQ   = sat(15, (numQ * T) >>> (n - 3))

Z = Y conj(H) / abs(H)^2 is then in Q2.12 (4096 is the unit of the
constellation). Since den is truncated to its 8-bit mantissa m, Z is too large
by up to 1/m: 0.78% where m is near 128, about 0.4% on average. On carriers
whose mantissa is near 128 this is an error floor near 42 dB. A noiseless
carrier there reads 42.1 dB, and a 40 dB carrier reads about 38 dB.

Slicer and error energy
~~~~~~~~~~~~~~~~~~~~~~~

Both dimensions are sliced against the same projected level set, because a
rotated square constellation projects onto I and Q alike. The level table has
256 bins of 1/64 over -2 to +2. Each word holds the two candidate levels whose
decision regions meet the bin, low in bits 15:0 and high in 31:16, in Q2.12; the
host computes them for its constellation and rotation. For each component z::

    b  = clamp((z >>> 6) + 128, 0, 255)
    lo = table[b][15:0], hi = table[b][31:16]
    s  = lo if abs(z - lo) <= abs(z - hi) else hi
    e  = z - s

and the error energy is E = min((eI^2 + eQ^2) >> 8, 2^24 - 1), in units of
2^-16 of the constellation's unit power. The level halves are signed.

Per-dimension slicing reads the error correctly only while the noise is small
against half the spacing of the projected levels, and the two candidates of a
bin are exact only while no bin holds more than two levels. Unrotated
constellations and rotated QPSK and 16-QAM meet both at any MER the chip is
asked to read. The DVB-T2 rotations of 64-QAM (8.6 degrees) and 256-QAM (3.58
degrees) project to levels 73 and 39 LSB of Q2.12 apart, so those MER readings
are valid only above about 42 and 48 dB. A host measuring such a transmitter
below that switches the modulator's rotation off for the measurement. The table is read for I in the first
cycle of the cell slot and for Q in the second.

Cell classes
~~~~~~~~~~~~

The class map gives each window carrier two bits (carrier j in word j / 16,
bits 2 (j mod 16) + 1 and 2 (j mod 16)):

=====  ===========  =========================================================
class  name         use
=====  ===========  =========================================================
0      skip         not accumulated (null, reserved or unused carrier)
1      data         error energy and channel average
2      channel      channel average only (continual pilots, edge pilots)
3      reserved     treated as skip
=====  ===========  =========================================================

A delayed cell that was a scattered pilot in symbol d adds no error energy,
whatever its class. Its channel estimate enters the average when its class is
1 or 2. A cell on a pilot column is equalized without waiting for the next
column. ``DX_RECIP`` must not exceed round(65536 / Dx); above that the
interpolated estimate can overflow 16 bits and is not defined.

Accumulation and readout
------------------------

At the first cell of each symbol the accumulators decide whether to take it:
``RUN`` is set, the tracker's take flag is set, no readout or sweep runs,
fewer than ``PERIOD`` symbols are counted, and the symbol is not the first to
start after a period abandon. While ``RUN`` is clear nothing is
taken; the sums and count are kept, and a complete period is still read out. A
taken symbol increments the total count and the count of its pilot phase d mod Dy.
For each taken cell of class 1 that is not a delayed pilot, the 32-bit error
sum of carrier j adds E with saturation at 2^32 - 1. For each taken cell of
class 1 or 2 the channel average becomes::

    A = H                                   first taken symbol of the period
    A = A + ((H - A) >>> CHAN_SHIFT)        otherwise, per component

Each symbol start compares the count with ``PERIOD`` as it is then. A count at
or above ``PERIOD``, and not 0, begins the readout there. With ``PERIOD`` = 0
nothing more is taken. The header's window start and
Dy come from the configuration latched at a symbol mark. The readout number
counts readouts started since the core reset, so an abandoned readout leaves a
gap that the host can see.
The readout sends a header and then, for each window carrier j = 0 to
``CARRIERS`` - 1 in order, the error sum (high word, then low word) and the
channel average (I, then Q). It writes 0 behind every word it reads, so the
next period starts from zero. The readout ends once its last word has left the
``fe_res_data`` port register, at the ``fe_clk`` edge after that word appears.
It then sets ``READOUT_DONE``, and the next period starts at the next symbol
start. Cells keep flowing through the interpolators during
readout, so the three-symbol history is kept.

A host reading a carrier's MER divides its error sum by the number of data
cells it took: the total count for a carrier off the pilot columns, and the
total less the count of the column's pilot phase for a carrier on one. The
header gives all counts for that reason.

The readout stops and is abandoned when a front-end reset comes before its
last word has left the port register. ``READOUT_ABANDONED`` is set, and the sweep below runs before the
next period, so no carrier keeps a partial sum.

The sweep writes 0 to every word of the four error-sum and two channel-average
banks in 1,024 cycles, all banks together. It runs after a core reset, after an
abandoned readout and after every period abandon. A new period starts only
after it.

Memories
--------

=======================  ================  ================================  =========================
instance                 macro size        holds                             address
=======================  ================  ================================  =========================
``u_ti.u_cell[0..3]``    1024 x 64         last three cells of a carrier     bank j mod 4, word j / 4
``u_ti.u_pilot[0..1]``   1024 x 64         two newest estimates of a column  bank c' mod 2, word c' / 2
``u_acc.u_chan[0..1]``   1024 x 64         channel average, two carriers     bank j mod 2, word j / 4,
                                                                             half (j / 2) mod 2 (high
                                                                             half for 1), by bit mask
``u_acc.u_err[0..3]``    1024 x 32         32-bit error sum                  bank j mod 4, word j / 4
``u_eq.u_level``         256 x 32          level table                       bin b
``u_fe.u_class``         256 x 32          class map, 16 carriers a word     j / 16
=======================  ================  ================================  =========================

Every macro sits behind a wrapper (``mer_sram_1024x64``, ``mer_sram_1024x32``,
``mer_sram_256x32``) that owns its read-data register, its BIST collar, its
``A_DLY`` tie to 1 and, from release 2.0, the observation points at its macro
inputs (see Scan). The cell slot is two core cycles. A bank's read for a cell
is issued at edge e, captured in the read-data register at e+1, and the new
word is written at e+2. Consecutive carriers use different banks, so a bank
sees its next cell at e+4 at the earliest.

Host ring
---------

The ring is a 64-bit shift register per chip, daisy-chained from ``ring_sdi``
to ``ring_sdo`` and clocked by ``ring_clk``. A frame is executed in the core
domain when ``ring_load`` is high at a ``ring_clk`` edge; the frame format, the
operations and the status codes are in the interface document. Table reads and
writes are executed only while the pipeline is held, and are refused
otherwise, so a host table access never meets a cell lookup.

Test access port and memory BIST
--------------------------------

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register and the
instructions BYPASS, IDCODE, BIST_CONTROL and BIST_STATUS. The chip has no
boundary-scan register, so EXTEST and SAMPLE/PRELOAD select BYPASS. ``tap_tdo``
changes on the falling edge of ``tap_tck``.

BIST runs March C- on all selected macros at once through their BIST ports at
the core clock, with solid data backgrounds::

    up/down w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up/down r0

The address runs over 1,024 words; the 256-word macros take part while the
address is below 256. A read and its write go in consecutive cycles, so a run
takes 10 x 1,024 cycles plus a few guard cycles around ``A_BIST_EN`` changes
(no access one cycle before and after). Each collar compares its read-data
register one cycle after the read and keeps a sticky fail bit.

A BIST start is accepted only while the pipeline is held and no readout or
sweep runs; otherwise it is refused and ``BIST_STATUS`` says so. BIST
overwrites the selected macros, and the others keep their contents. At its end ``TABLES_STALE``
is set, ``BIST_DONE`` raises ``irq``, the hold stays until the host has
reloaded the class map and level table and cleared ``TABLES_STALE``, and the
end is a history break.

Scan
----

Every flip-flop except the spare flops (see Floorplan) is a scan flip-flop on
one of 16 chains, whose lengths are within 2% of each other. Chains are
stitched by placement after global placement so that no scan net is longer
than 300 um. A chain that changes clock domain passes a lockup latch
(``sg13g2_dllrq_1``). The scan inputs are ``fe_cell_re[9:0]`` and
``fe_cell_im[5:0]``, the scan outputs ``fe_res_data[15:0]``, switched at the
output pads by ``test_mode & scan_en``.

The signed-off layout of the present RTL has 6,164 scan flops on chains of
383 to 387 (pinout document, Scan chains). Release 2.0 adds
observation points at the SRAM inputs and on the reset requests, a reset
capture procedure, spare cells and antenna diodes. It is built as a
full-layer ECO on the routed base database, so the outline, macros, pins and
clock tree stay where they are.

Observation points
~~~~~~~~~~~~~~~~~~

In each SRAM wrapper, every distinct signal on a macro input pin is a tap.
The taps are numbered from bit 0 in this order:

* ``A_MEN``, ``A_WEN``
* ``A_ADDR``, bit 0 first
* ``A_DIN``, bit 0 first
* ``A_BM[0]``, in the two ``u_acc.u_chan`` wrappers only
* ``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN``
* ``A_BIST_ADDR``, bit 0 first
* ``A_BIST_DIN[0]``, once
* ``A_REN``, ``A_BIST_REN``
* ``A_BM[32]``, in the two ``u_acc.u_chan`` wrappers only

The read enables and the upper mask pin come last, so that no tree holds a
signal together with its complement, which would cancel in the XOR. The
accumulator drives the channel banks' write mask as two halves, one signal
each, so one pin of each half is tapped. The other 12 wrappers tie
``A_BM``. The BIST data bit drives every ``A_BIST_DIN`` pin and is tapped
once. ``A_CLK``, ``A_BIST_CLK``, ``A_DLY``, ``A_BIST_BM`` and tied pins are
not tapped.

Consecutive groups of 16 taps feed XOR trees (tree t takes taps 16t to
16t + 15), each into an observe-only scan flop ``observe[t]``. A full tree
has four levels of XOR2 cells. The flops have no reset (``RESET_B``
tied high). A tree has one XOR2 fewer than its taps, and a tied tap pin is
skipped, so the four ``A_DIN`` pins that each ``u_ti.u_cell`` wrapper ties to
0 (bits 63 to 60) take no gate. A tap tied high would be skipped the same way,
with an XNOR at the root of its tree to keep the parity.

========================================  =========  ===========  ==========  ==========
wrappers                                  macro      taps each    flops each  XOR2 each
========================================  =========  ===========  ==========  ==========
``u_ti.u_cell[0..3]``                     1024x64    92, 4 tied   6           82
``u_ti.u_pilot[0..1]``                    1024x64    92           6           86
``u_acc.u_chan[0..1]``                    1024x64    94           6           88
``u_acc.u_err[0..3]``                     1024x32    60           4           56
``u_eq.u_level``, ``u_fe.u_class``        256x32     56           4           52
all 14 wrappers                                      1,092        72          1,004
========================================  =========  ===========  ==========  ==========

A 1024x64 wrapper has 3 + 10 + 64 + 4 + 10 + 1 = 92 taps, and the two
mask taps make 94 in ``u_acc.u_chan``. A 1024x32 wrapper has
3 + 10 + 32 + 4 + 10 + 1 = 60 and a 256x32 wrapper 3 + 8 + 32 + 4 + 8 + 1 = 56.
The flops per wrapper are the taps divided by 16, rounded up. The XOR2 count
is 1,092 taps less 72 trees less the 16 tied ``A_DIN`` pins.

Each wrapper's observation flops are clocked through one ``mer_clock_gate``
(``u_observe_gate``) whose enable is ``test_mode`` and whose test enable is
tied low, 14 gates in all. Each gate hangs on an ungated leaf net of the
``core_clk`` register tree that has a load to spare, because the kit's fanout
limit is 8 and the ATPG model takes no flop behind two gates.

* In mission mode (``test_mode`` low) the gate is closed and the flops hold.
* In shift they shift with their chain.
* In capture each flop takes the XOR of its taps.

The tap nets are the macro pin nets, so the timed path into each macro gains
one gate input and a short wire. The observation flops' own timing bound is
given under Timing budgets.

Note that synthesis merges ``observe[1]`` and ``observe[3]`` of each
``u_acc.u_chan`` wrapper, because the accumulator writes the same 32-bit word
to both halves of the 64-bit data, and the two trees then take the same bits
(``A_DIN[19:4]`` and ``A_DIN[51:36]``). The layout keeps both flops, since in
the netlist the two halves are driven by separate gates. The equivalence check
accepts merged registers.

Reset request observation
~~~~~~~~~~~~~~~~~~~~~~~~~

Four ``ring_clk`` observation flops, ``u_resets.request_observe[3:0]``, with no
reset, take the reset requests, each ANDed with ``test_mode``:

======================  ========================  =============================================
flop                    request                   request high when
======================  ========================  =============================================
``request_observe[0]``  ``core_request_n``        ``rst_n`` is high and no core soft reset is set
``request_observe[1]``  ``fe_request_n``          ``rst_n`` is high and no front-end soft reset
                                                  is set
``request_observe[2]``  ``link_request_n``        both requests above are high
``request_observe[3]``  ``tap_link_request_n``    ``core_request_n`` and ``tap_trst_n`` are high
======================  ========================  =============================================

In mission mode the AND holds every data pin at 0, so no asynchronous reset
input reaches a flop's data pin. A kit mux in front of each requested
synchronizer selects ``rst_n`` in test mode, and synthesis folds the request
gates into the logic ahead of those muxes, so the netlist has no net for
every request. The layout
therefore builds the four AND functions from the ``rst_n``, soft-reset,
``tap_trst_n`` and ``test_mode`` nets. The faults of the folded gates that
need ``test_mode`` low to be seen stay held by the test pins.

Chains of release 2.0
~~~~~~~~~~~~~~~~~~~~~

The 76 new flops (72 at the SRAMs and four on the requests) join the chains
by re-cutting the whole stitch walk. Each new flop is inserted into the walk at
its place, and the walk is cut again into 16 equal pieces, as the stitcher
does, with a lockup latch at every domain change and no scan net over 300 um.
The chains then hold about 6,219 flops, 388 or 389 a chain, and a pattern
takes about three more shift cycles. Inserting the flops only into the chains
nearest to them would not hold the 2% limit, because the three or four chains
that pass a macro channel would take all of that channel's flops. The rewired
scan nets are named exceptions of the frozen check in the ECO's sign-off
configuration.

Capture procedures
~~~~~~~~~~~~~~~~~~

Patterns use the capture procedure of the test procedures (Shift and
capture), with ``test_mode`` high, ``scan_en`` low in capture and ``rst_n``
held high. In test mode ``tap_trst_n`` resets no flop, because every
synchronizer takes ``rst_n``, so it gets no reset pulse. From release 2.0 the
ATPG drives it as a capture input, and the request flops observe it.

Release 2.0 adds a reset capture procedure, with no RTL change:

#. Load the chains.
#. Set ``scan_en`` low.
#. Pulse ``rst_n`` low and high with no clock running. In test mode ``rst_n``
   reaches every flop's reset directly, past the synchronizers.
#. Unload the chains.

It tests the stuck-at-1 faults of the flops' ``RESET_B`` pins and of the
``rst_n`` tree. Recovery and removal are not exercised at speed, because the
clocks are stopped. The observation and request flops have no reset and keep
their loaded values.

Coverage target
~~~~~~~~~~~~~~~

The target for release 2.0 is at least 97% stuck-at test coverage. Run a1 on
release 1.0 gave 93.14%, with 316,727 faults in the denominator, 294,995 of
them detected, and 15,169 macro-limited faults in logic whose only load is a
macro input. With those observed, the estimate is
(294,995 + 15,169) / 316,727 = 97.9%. The reset capture procedure adds about
0.46 points (1,419 ``RESET_B`` faults and 28 in the ``rst_n`` tree). The
estimate leaves out the new logic's own faults, and the faults behind the
macro outputs stay macro-limited, since no read bypass is added. The figure is
to be measured by ATPG run a2 on the ECO's final netlist.

Units
-----

===========  =============  =====================================================
instance     module         function
===========  =============  =====================================================
``u_fe``     ``mer_fe``     port registers, cell and result FIFOs, frame tracker,
                            pilot positions and reference, window, class map
``u_ti``     ``mer_ti``     cell history, pilot estimates, time interpolation
``u_fi``     ``mer_fi``     frequency interpolation and its delay line
``u_eq``     ``mer_eq``     equalizer, slicer, error energy, level table
``u_acc``    ``mer_acc``    error sums, channel averages, periods, readout, sweep
``u_ring``   ``mer_ring``   ring shift and frame registers, register file, events
                            and ``irq``
``u_tap``    ``mer_tap``    IEEE 1149.1 controller and its data registers
``u_mbist``  ``mer_mbist``  March C- sequencer and the BIST handshake
===========  =============  =====================================================

The interrupt logic sits in ``u_ring`` beside ``EVENTS`` and ``IRQ_ENABLE``
rather than in ``u_acc``, because its sources come from four units and its
enables are host registers.

The units pass cells in order as the structures of ``mer_pkg``
(``mer_fe_cell_t`` to ``mer_eq_cell_t``), each with a valid bit. A unit sends
at most one cell every two core cycles and takes one whenever it comes. There
is no back-pressure: ``u_fe`` paces the pipeline, and the frequency
interpolator's delay line is sized so that it cannot overflow at that pace.
Every field travels with its cell, so a cell in flight across a configuration
change or a break keeps the flags it started with. ``sym_start`` marks the
first cell of a symbol at each stage (at ``u_fi`` and after, the first window
cell). ``u_acc`` decides whether a symbol is taken at that cell. It never
takes the first ``sym_start`` that reaches it after a period abandon. That
symbol was either decided before the break (a cell that waited in ``u_fi`` for
its right column, or a symbol held across BIST) or has ``take`` clear anyway,
because C restarts at every break.

The time and frequency interpolators take Dy, ``PILOT_GAIN`` and ``DX_RECIP``
from ``active`` when a cell with ``sym_start`` enters them and keep them for
the whole symbol, because ``u_fe`` changes ``active`` while the previous
symbol's last cells are still in flight.

``u_fe`` latches the history-relevant registers (0x05 to 0x0C) into ``active``
at the symbol mark after ``cfg_break``, and raises ``restart`` there. ``RUN``,
``PERIOD`` and ``CHAN_SHIFT`` pass through ``active`` at once. ``u_fe`` stops
taking cells from the FIFO at the request of ``hold_request`` and raises
``held`` 128 cycles later, when every cell in flight has left the pipeline
(cells waiting in the frequency interpolator for their right column stay
there).

Floorplan
---------

The core is square and sized for 52% utilization, counting standard cells and
macros. The macros take 2.771 mm² (eight 1024x64 at 0.264 mm², four 1024x32
at 0.140 mm², two 256x32 at 0.049 mm²). The first synthesis gave 0.591 mm² of
standard cells without ABC's buffers. Scan flops add 0.089 mm² and the clock
tree and repair about 20%, so we plan on 0.816 mm² of cells and a core of
2,630.88 um square (a whole number of 30.24 um steps, so rows and sites fill
it). The pad ring, bond pads and seal ring add 393.12 um on each side, and the
die is 3,417.12 um square.

Each signal port's pin is its pad cell's ``pad`` pin shape on TopMetal1, the
70 x 3 um strip at the cell's outer edge that the bond pad joins from
TopMetal2. TopMetal1 is the top signal layer; the supply ports keep their
pins on the bond pads' TopMetal2, the top supply layer.

The SRAMs have all their pins on the south edge in R0, so each strip is
oriented to face its pins into a logic channel. From north to south:

=======================  ======  ===========================================
band                     pins    contents
=======================  ======  ===========================================
north strip              south   ``u_ti.u_cell[0..2]``, flush with the north
                                 and west core edges (the north edge has no
                                 signal pads)
interpolator channel             ``u_ti`` logic and read-data registers
second strip             north   ``u_ti.u_cell[3]``, ``u_ti.u_pilot[0..1]``,
                                 flush east, leaving a 156 um west column
central band                     ``u_fi``, ``u_eq`` with ``u_eq.u_level`` in
                                 its middle, ``u_ring``, ``u_tap``,
                                 ``u_mbist``
third strip              south   ``u_acc.u_chan[0..1]``, ``u_acc.u_err[0]``
accumulator channel              ``u_acc`` logic and read-data registers
fourth strip             north   ``u_acc.u_err[1..3]``
south band                       front-end output registers and scan-out
                                 muxes beside the south pads
south-west corner                ``u_fe`` with both FIFOs and ``u_fe.u_class``
=======================  ======  ===========================================

The frame tracker's registers are held in a placement region west of
``u_acc.u_chan[0]``, as tall as the third strip, between the core edge and
the macro's halo. Left free, placement split the tracker's logic on both
sides of that macro, and its paths crossed it several times. The region
admits only the tracker's registers, so its logic lies around the region's
edges, and a scan hop across it takes a repeater inside it.

Macros in a strip stand 60 um apart with 20 um halos. The third and fourth
strips stand 100.8 um off the east core edge rather than flush with it: flush,
they would leave only about 12 of the 14 east signal pads a core-edge segment
100 um clear of every macro. No macro comes within 100 um of a segment that
faces a signal pad; the nearest is 101.3 um away. The 20 cell-data pads take
the southern part of the west edge, below the second strip.

Power grid: Metal1 followpins, Metal5 straps across the macro strips joining
their Metal4 supply pins, TopMetal1 and TopMetal2 as the upper mesh on a core
ring fed by the supply pads. Signals route on Metal2 to TopMetal1. The core
ring's VDD and VSS lines are 10 um wide on each layer, 6 um off the core and
5 um apart: the kit's recommended rule TM2.bR asks 5 um beside a TopMetal2
line wider than 5 um over a parallel run of more than 50 um, and the ring's
south and north lines run the core's length on TopMetal2.

Scan chains are stitched after global placement by location. Chains that
enter the interpolator channel pass through registers in the west column,
because a net across a strip is at least 376 um long.

Spare cells
~~~~~~~~~~~

Release 2.0 adds 76 groups of spare cells, so that later fixes can be
made in metal alone. Every group holds 14 cells:

==================  =====  ======================================
cell                count  use
==================  =====  ======================================
``sg13g2_inv_2``    2      inverter
``sg13g2_nand2_2``  2      NAND2
``sg13g2_nor2_2``   2      NOR2
``sg13g2_a21oi_2``  1      AND-OR
``sg13g2_mux2_2``   1      MUX2
``sg13g2_xor2_1``   1      XOR2
``sg13g2_buf_4``    1      buffer
``sg13g2_dfrbp_1``  1      non-scan flop
``sg13g2_tielo``    3      ties every input of the group
==================  =====  ======================================

The group has 22 inputs (2 + 4 + 4 + 3 + 3 + 2 + 1, and the flop's ``CLK``,
``D`` and ``RESET_B``). All are tied low, each tie cell holding at most 8 of
them. Outputs are
left open, every spare cell is ``dont_touch``, and its name is
``spare_<group>_<kind>``. The spare flop is on no chain and no clock tree. The
ATPG model, the floorplan and scan check and the sign-off structure check skip
or list the ``spare_*`` instances, each with its written reason, and their
faults are classed as tied.

The groups stand at the points of a 300 um grid over the core that fall on
standard-cell rows, and a point on a macro or its halo is moved off it. A
grid alone leaves no place more than 212 um (half the diagonal of a grid
square) from a grid point, but the points moved off the macros, and those
left out as within 150 um of another, leave rows between the macro strips and
along the core's edges up to 384 um from the nearest group (measured on the
ECO's insertion database before this step). The insertion stage therefore
samples every row every 20 um off the macros and, while a sample lies more
than 215 um from every group, adds a group at the farthest sample. On release
1.0's floorplan this adds 9 groups to the 67 of the grid, 76 groups and 1,064
cells in all, 2.8% of the 38,120 logic cells of release 1.0's netlist.

The table below is generated by ``make eco-spare-update`` from the ECO's
final database. It gives each group's place and the farthest point of a
standard-cell row (sampled every 10 um, off the macros) that has that group as
its nearest, and ``make eco-spare`` fails when any row point lies more than
220 um from a group (212 um and a margin for legalization), as it does when
every second group is left out (``make eco-spare-case``).

.. include:: spare_groups.inc

Antenna diodes
~~~~~~~~~~~~~~

The strict antenna probe of release 1.0 found three gates inside the macros
of ``u_eq.u_level`` and ``u_acc.u_err[0].u_sram`` at ratios of 202.8 to 216.6
against 200, near their address inputs. Release 2.0 places an
``sg13g2_antennanp`` beside each ``A_ADDR`` and ``A_BIST_ADDR`` pin of these
two macros, 16 at ``u_eq.u_level`` (8 + 8) and 20 at ``u_acc.u_err[0]``
(10 + 10).

Area and power of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The added cells are estimated from the kit's Liberty areas:

* observation logic, about 1,100 cells and 0.020 mm², made of 1,004 XOR2 at
  14.5 um², 76 scan flops at 63.5 um², 14 clock gates at 30.8 um², the
  request AND functions and their tie cells
* spare cells, 1,064 cells in 76 groups and 0.015 mm² (196 um² a group)
* antenna diodes, 36 cells at 5.4 um²

Together they are about 0.035 mm², 0.51 points of the 6.92 mm² core, so the
utilization rises from 52.0% to about 52.5% in the same outline. The chip
gains about 2,000 cells, well inside the ceiling of 64,000 (release 1.0's
synthesized netlist has 49,608). The XOR trees switch with the macro inputs in mission
mode, which adds an estimated 1 to 2 mW to the 53.9 mW of the sustained
workload (run r8). The measured figures are in the analysis notes.

Timing budgets
--------------

* Core clock, 9.943 ns with 0.299 ns of setup uncertainty and 5% OCV. The
  SRAM read (7.44 ns at slow, 7.81 ns derated) feeds only the wrapper's
  read-data register, which leaves about 1.8 ns for the register's setup and
  for the macro's clock arriving after the register's. The read-modify-write
  from the read-data register through an add and the macro's BIST input mux to
  ``A_DIN`` is the binding logic path of ``u_ti`` and ``u_acc``, so each macro's
  clock is placed between the two: it starts 0.6 ns ahead of its earliest
  read-data register and then moves along the register tree until the worst
  setup slack into the macro and out of ``A_DOUT`` agree, keeping at least
  0.3 ns on the read side (clock-tree stage of the flow).
* Front-end outputs, 36.456 ns with 23.7 ns of output delay against the
  ``fe_clk`` pin and 1.094 ns of uncertainty: 11.66 ns for the pad input,
  the clock tree, clock-to-output and the 30 mA pad into 10 pF (about 4.1 ns
  at slow).
* Front-end inputs: 2 ns of input hold against the clock pin binds at the slow
  corner, where the tree is longest. It allows about 2.0 ns of ``fe_clk``
  insertion there, pad included, or delay cells on the 23 inputs, which have
  about 11 ns of setup slack.
* Ring and TAP, 45% and 50% of their periods. ``tap_tdo`` changes on the
  falling edge of ``tap_tck``, so its output delay is set against that edge;
  the tester strobes it before the next falling edge.
* Crossings are bounded by one period of the receiving clock, with hold cut
  (80 ns from ``core_clk`` to ``ring_clk``, 100 ns into ``tap_tck``). From
  ``core_clk`` to ``fe_clk`` the bound is the core period, so that every bit
  of a Gray pointer that moves every core cycle reaches its synchronizer
  within one count.
* Throughput: one cell every two core cycles is 50.3 Mcells/s against at most
  27.43 Mcells/s at the port, so the cell FIFO drains faster than it fills.
  The 16-word FIFO raises ``fe_hold`` with six words free: one cycle to
  register ``fe_hold``, one for the FPGA to see it and four more cells.
* Observation flops at the SRAM inputs (release 2.0). Their ``D`` pins have a
  maximum delay of one 40 ns tester cycle, ignoring clock latency, with the
  hold check kept, in every mode. One ``core_clk`` cycle is not enough,
  because the macros' setup on ``A_DIN`` and ``A_ADDR`` at slow is negative
  (-0.31 to -0.94 ns) while a scan flop's is positive, and the four XOR levels
  add 1.1 to 1.3 ns. An observation flop therefore needs 1.4 to 1.9 ns more
  than the macro pin whose slack it shares. The bound is safe because the
  flops capture only in test mode, where every capture pulse follows the last
  shift edge by at least one tester cycle, and their clock gate is closed in
  mission mode. The reason stands beside the constraint. The closed gate is
  to be checked by an RTL build of the bench (``make bench-observe``,
  planned with the ECO).

RTL freeze
----------

The RTL is frozen at commit a3f9a6c, after the first full sign-off run called
for scan-safe reset synchronizers. Later RTL changes need a reason from a
report, a review or a failing test, and each goes through the same review as
the plan.

Three faults found at the ports after release 1.0 (design review, Faults
found at the ports after release 1.0) changed ``rtl/`` at commit 0997451.
Release 1.0 keeps the earlier RTL and builds from its own commit, 1bf2f57.

Release 2.0 changes the RTL further by a patch in ``eco/`` that make applies
to a copy of ``rtl/``. The ECO script reads the final base database,
places the new cells with every base cell locked and has a sign-off
configuration of its own (``crake_mer_eco1``) with the same limits. It was
made on release 1.0's database and is built by ``make signoff`` at commit
11b3057, the last commit with release 1.0's RTL. At later commits its
scripts and patch stay in ``eco/`` outside the build, until it is made again
on the database of the present RTL.
