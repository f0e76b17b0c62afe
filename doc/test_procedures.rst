Crake-MER test procedures
=========================

Crake-MER is tested in production in two ways. Scan covers the logic. Every
flip-flop of the chip (6,164) is a scan flop on one of 16 chains, which use the
functional cell-data inputs and result outputs as scan pins. Memory BIST covers
the 14 SRAMs. A March C- sequencer runs on all macros at once and is started
and read through the IEEE 1149.1 TAP. The modes, pins and registers used here
are those of the specification (Modes, Scan, Test access port and memory BIST)
and of the interface document (Ports, Host ring, Test access port).

We simulate both procedures on the netlist written from the layout database,
with the kit's cell, pad and SRAM models, and we check that no control output
is unknown after reset.

The production scan patterns and their stuck-at coverage come from the
project's own ATPG program (see Production scan patterns). The capture runs
of the Simulations section load random states, which show the procedure and
the netlist at work.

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
``tap_trst_n``                    1 in shift; in capture a pattern input
                                  like the functional inputs (in test mode
                                  it resets no flop)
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
with every layout. The pinout document (Scan chains) gives the scan input,
scan output, flop count and lockup latches of each chain, generated from the
final database. In the signed-off layout the chains have 383 to 387 flops;
chains 9 and 15 are the longest. A bit applied to a scan input appears on its
scan output after as many shift cycles as the chain has flops.

Every chain starts and ends on a front-end flop beside its pads, so the scan
pins are timed in the ``fe_clk`` domain. ``make dft-netlist`` writes the full
member list of each chain (``chains.txt``), with the clock and edge of every
flop and latch.

Shift and capture
~~~~~~~~~~~~~~~~~

A pattern runs as follows:

* In a cycle without clock pulses, set ``scan_en`` high. The strobe of that
  cycle sees the last flop of every chain.
* Shift 387 cycles, the longest chain, to load the pattern. Shorter chains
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
ATPG program models the same order. No path between two domains is timed in
capture, and each capture pulse follows the last shift edge by at least one
tester cycle, so the simulated capture checks logic and not speed. The
at-speed paths are left to the capture-mode timing.

One pattern takes 393 tester cycles (15.72 us): the ``scan_en`` cycle, 387
shift cycles, the ``scan_en`` cycle and four capture cycles. Loads and unloads
overlap.

Waveform of one pattern, cycle by cycle (``P`` a pulse, ``-`` no pulse):

=========  ========  ========  =========  ========  ===================  ==================
cycle      core      fe        ring       tck       ``scan_en``          strobe
=========  ========  ========  =========  ========  ===================  ==================
0          ``-``     ``-``     ``-``      ``-``     rises at 0 ns        last flop of each
                                                                         chain
1 to 387   ``P``     ``P``     ``P``      ``P``     1                    previous response,
                                                                         one flop a cycle
388        ``-``     ``-``     ``-``      ``-``     falls at 0 ns,       none
                                                    inputs at 20 ns
389        ``-``     ``P``     ``-``      ``-``     0                    every output
390        ``P``     ``-``     ``-``      ``-``     0                    every output
391        ``-``     ``-``     ``P``      ``-``     0                    every output
392        ``-``     ``-``     ``-``      ``P``     0                    every output
=========  ========  ========  =========  ========  ===================  ==================

Lockup latches and the falling-edge flop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chain that passes from one clock to another goes through a lockup latch
(``sg13g2_dllrq_1``, named ``scan_lockup_*``, 107 in all). The latch is open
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

Reset capture
~~~~~~~~~~~~~

The reset capture pattern, which the ATPG program gives for the faults of
the reset pins and trees, replaces the four capture pulses:

==========  ================  =====================  ==========================
cycle       clocks            ``rst_n``              other pins
==========  ================  =====================  ==========================
load        as in shift       1                      ``scan_en`` 1
1           none              1                      ``scan_en`` falls at 0 ns,
                                                     pattern inputs at 20 ns
2           none              0 from 0 ns            held
3           none              1 from 0 ns            held
unload      as in shift       1                      ``scan_en`` 1
==========  ================  =====================  ==========================

With ``test_mode`` high, ``rst_n`` reaches every flop's reset directly, past
the synchronizers, so the low cycle clears every flop that has a reset, and
the unload shows the cleared state. No clock runs, so recovery and removal
against a clock edge are not tested. In the STIL the procedure is
``reset_capture``.

Memory BIST
-----------

Setup
~~~~~

The chip runs in mission clocking with ``test_mode`` and ``scan_en`` low:
``core_clk`` at 9.943 ns (the sequencer runs at speed), ``fe_clk`` at
36.456 ns, ``ring_clk`` at 80 ns and ``tap_tck`` at 100 ns. ``rst_n`` is
released first, then ``tap_trst_n``. TMS and TDI change on the falling edge of
``tap_tck``. TDO is valid at the pad 50 ns after the falling edge, at the next
rising edge, and the board's 50 ns share runs from there to the next falling
edge, before which the tester strobes it. The simulations sample it at the
rising edge, where the chip's share ends. The ring is driven one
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

All scans start and end in Run-Test/Idle. After ``tap_trst_n`` rises the TAP
stays in Test-Logic-Reset for two rising ``tap_tck`` edges whatever TMS is, so
TMS is held at 1 for them. TMS = 0 then reaches Run-Test/Idle. Registers shift least significant bit first, and TMS is 1 on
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
runs when only their select bits are set. A ``tap_trst_n`` pulse before the
core has taken the start loses it. The status then shows the last run's status
again (0 if none), and the start must be repeated.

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

BIST overwrites the selected macros. The core sets ``TABLES_STALE`` and ``BIST_DONE``
in ``EVENTS`` (``irq`` follows if enabled), and the pipeline stays held until
the host has reloaded the class map and the level table, cleared
``TABLES_STALE`` and released ``HOLD``.

Production scan patterns
------------------------

The production patterns come from the project's own stuck-at ATPG program in
``atpg/``, run on the netlist that ``make dft-netlist`` writes from
``final.odb``. The program has three parts: a model builder in Python
(``atpg/model.py``) that reads the netlist and the chain list and takes each
cell's function from the kit's Liberty files in place; an engine in C++
(``atpg/engine``) that simulates, generates patterns and classifies faults;
and the writers of the coverage report, the vector file and the STIL file.
The model file and the result files are described in the ATPG model and file
formats document. The figures below are those of run a4 (see Results).

Circuit model
~~~~~~~~~~~~~

Every cell becomes primitive gates (``AND``, ``OR``, ``NAND``, ``NOR``,
``XOR``, ``XNOR``, ``NOT``, ``BUF``) built from its Liberty ``function``,
``ff``, ``latch`` or ``statetable`` group. Values are three-valued (0, 1,
X), with the same rules in the simulator and in the SAT encoding, so that a
SAT pattern is a simulator detection. Each cell pin is a node of its own, so
that a fault on an input pin acts on that branch alone and a fault on an
output pin on the whole net.

================================  ==========================================
element                           model
================================  ==========================================
scan flops (``sg13g2_sdfrbpq``    a state element whose next state is the
and the other flops)              Liberty ``next_state`` (the scan mux is in
                                  it), with the ``clear`` expression acting
                                  after the event; clocked by the events of
                                  the clock input that its clock pin traces
                                  back to
lockup latches                    a latch that is transparent inside a frame
(``sg13g2_dllrq_1``)              and keeps its state otherwise. In capture
                                  they lie on the scan paths only, which
                                  ``scan_en`` at 0 blocks
``tap_tdo_out``                   a flop clocked by the falling edge of
                                  ``tap_tck`` (its clock pin is behind an
                                  inverter), updated at the ``tap_tck`` fall
                                  event of the capture, before the last strobe
clock gates (``sg13g2_slgcp_1``)  the kit's ``statetable``: a latch of
                                  ``GATE + SCE`` open while ``CLK`` is low,
                                  and ``GCLK = CLK * latch``. With ``SCE`` at
                                  ``scan_en`` = 0 in capture, a gated flop is
                                  clocked only where its functional enable is
                                  1; an X enable gives X unless the next
                                  state equals the present one
tie cells                         constants. A fault that a tie holds at its
                                  stuck value is class TI
pad cells                         the core-side pins only: an input pad's
                                  ``p2c`` is the primary input, an output
                                  pad's ``c2p`` the primary output. The pad
                                  ring itself carries no faults
scan-out muxes at                 ordinary cells. In capture ``scan_en`` is
``fe_res_data``                   0, so the functional leg is tested by
                                  patterns and the chain leg by the chain test
reset synchronizers' test bypass  ordinary cells. With ``test_mode`` at 1
                                  the mux passes ``rst_n`` to the flops'
                                  resets, so the synchronizer leg is
                                  untestable under the test constraints
the 14 SRAMs                      black boxes: every ``A_DOUT`` bit is an
                                  unknown source (X) in every frame of every
                                  pattern, and the macro input pins are not
                                  observed
================================  ==========================================

Capture
~~~~~~~

The program models the procedure of Shift and capture in full: one pattern
is one load, the functional inputs set in the cycle before the pulses, then
the four capture pulses in their order (``fe_clk``, ``core_clk``,
``ring_clk``, ``tap_tck``), each a rise event and a fall event, with every
output strobed after each pulse, and the unload. A capture is thus five frames
after the load: a flop clocked later sees the new state of one clocked earlier,
and ``tap_tdo_out`` takes its value at the fall of ``tap_tck``, after the
rising-edge TAP flops. ``test_mode`` and ``rst_n`` are held at 1 and
``scan_en`` at 0; ``tap_trst_n`` is a pattern input. A reset capture pattern
(Reset capture, above) is one frame in which ``rst_n`` clears the flops, then
the unload.

Unknowns from the macros
~~~~~~~~~~~~~~~~~~~~~~~~

Nothing in the procedure sets a macro's contents or read data before a
capture, so every ``A_DOUT`` bit is X in every pattern, in both the good and
the faulty machine. A write in an earlier capture frame does not make a read
known either, since the model keeps no memory contents. Every expected bit
that depends on a macro output is X, a masked strobe in the vector file and
the STIL. No pattern depends on another, so the tester may reorder or split
the set. Run a4 masks 547,712 of the 4,925,696 expected bits (unloads and
capture strobes).

Faults
~~~~~~

The fault list has a stuck-at 0 and a stuck-at 1 on every input and output
pin of every standard cell (tie, antenna and clock-tree cells included) and on
the core-side pin of each pad (``p2c`` of an input pad, ``c2p`` of an output
pad): 327,548 faults. They are collapsed by equivalence into 213,116 classes:
inside a single-output combinational cell, an input stuck at its controlling
value with the output stuck at the value it forces (for a buffer or inverter,
both values); a net's stem with its branch where the net has a single load; an
antenna pin with its net. Coverage is given on the uncollapsed list, with the
collapsed figures beside it.

Fault classes
~~~~~~~~~~~~~

Every fault takes exactly one class, decided in this order:

=====  ========================  ============================================
class  name                      how it is decided
=====  ========================  ============================================
TI     tied                      a tie cell, or logic fed only by tie cells,
                                 holds the pin at its stuck value
DC     detected, chain test      the flush (below) shows a difference at a
                                 scan output, or, for a fault that the held
                                 model finds untestable, a SAT proof shows
                                 that no start value and no macro output
                                 lets the flush pass
DR     detected, random          a random pattern detects it in fault
                                 simulation
DS     detected, deterministic   a SAT pattern on the test model, confirmed
                                 by fault simulation of the final set
RE     redundant                 UNSAT on the relaxed model: tie cells
                                 constant, every other input free (the held
                                 ones included), every state and macro
                                 output free, macro inputs observed, each
                                 clock setting of the procedure a frame of
                                 its own
UT     untestable under the      UNSAT on the held model: the procedure's
       test constraints          frames with ``test_mode``, ``rst_n``,
                                 ``tap_trst_n`` and ``scan_en`` held, macro
                                 outputs free in each frame and macro inputs
                                 observed
ML     macro-limited             SAT on the held model but UNSAT on the test
                                 model (macro outputs X, macro inputs not
                                 observed)
AB     aborted                   a step ran out of its conflict budget;
                                 counted as not detected
=====  ========================  ============================================

Only TI and RE faults leave the denominator of test coverage. Each model allows
every detection of the next, so the order decides nothing that the models do
not.

Budgets and repeatability
~~~~~~~~~~~~~~~~~~~~~~~~~

Every budget is counted in solver conflicts (CaDiCaL's conflict limit), never
in seconds: 20,000 conflicts for a test on the test model, 2,000 for merging
a fault into an open pattern, 100,000 for a proof on the relaxed or held
model or for a chain-test proof (which also stops at 2,000,000 variables).
The random patterns come from a seeded generator. Each round of SAT
generation hands every thread a fixed slice of the remaining faults, and the
new patterns are simulated against all remaining faults in thread order, so
the result does not depend on which thread finishes first. The seed (1) and
the thread count (8) are pinned in ``atpg/run.mk``. A wall-clock guard of
four hours ends a run that hangs, and the run then fails.

Pattern generation
~~~~~~~~~~~~~~~~~~

1. **Chain test.** Every chain is flushed with 0011 for twice the longest
   chain plus four cycles (778 cycles), starting from an unknown state, with
   ``scan_en`` at 1 and every scan output strobed each cycle. Faults that
   change a strobe are DC: the ``SCD`` pins, the scan enables, the lockup
   latches and the scan-out mux legs. A scan enable stuck at 0 turns its flop
   back to functional data, which the three-valued flush cannot follow; a SAT
   proof over the whole flush credits 5,184 such faults.
2. **Random patterns.** Blocks of 64 random patterns, fault-simulated
   bit-parallel against all remaining faults, keeping the patterns that
   detect a fault first, until a block detects fewer than 8 new faults or 16
   blocks have run: 716 patterns in run a4.
3. **SAT patterns.** Each remaining fault is encoded with a good and a faulty
   copy of its cone over the capture frames and solved. A pattern found is
   compacted dynamically: further faults are merged into it under the bits it
   has already fixed (up to 200 tries). Every new pattern is fault-simulated
   against all remaining faults. A fault that the capture cannot test is
   tried on the reset capture procedure, and only a fault UNSAT in both
   goes on to the relaxed and held models: 508 patterns in run a4, 10 of
   them reset captures.
4. **Static compaction.** Reverse-order fault simulation drops every pattern
   whose faults a later pattern detects, and a final fault simulation writes
   the expected responses, with X where a macro output reaches the bit. In
   run a4, 788 of the 1,224 patterns remain (285 random, 503 SAT, 10 of
   them reset captures).

The engine checks that every SAT pattern detects its target in simulation
(0 mismatches in run a4) and that no fault proven untestable is detected by
any pattern (0).

Results
~~~~~~~

Run a4 (see Runs): ``make atpg-run`` on the netlist of run r14's
``final.odb``, at eight threads and seed 1. Run r15, which signed off the
present commit, rebuilt the same layout and its program gave this record
again.

============================================  ===========  =========
class                                         uncollapsed  collapsed
============================================  ===========  =========
detected by the chain test (DC)                    59,437     53,283
detected by a random pattern (DR)                 212,911    124,679
detected by a SAT pattern (DS)                     27,320     17,251
tied (TI)                                           6,190      5,933
redundant (RE)                                      1,767      1,058
untestable under the test constraints (UT)          1,445      1,213
macro-limited (ML)                                 18,478      9,699
aborted (AB)                                            0          0
all faults                                        327,548    213,116
============================================  ===========  =========

Fault coverage (detected over all faults) is **91.49%** and test coverage
(detected over all faults but TI and RE) is **93.77%** of the uncollapsed
faults (91.60% and 94.71% of the collapsed ones). The aim was 95% test
coverage. The macro-limited class keeps it lower, and the analysis notes
(Stuck-at test coverage) give the design-for-test changes that would lift
it.

=========  ========  ========  =====  ======  =====  ======  ========  ========
unit       faults    detected  TI     RE      UT     ML      fault %   test %
=========  ========  ========  =====  ======  =====  ======  ========  ========
u_fe         45,942    43,870    886     110    128     948     95.49     97.61
u_ti         40,546    35,152  1,019      12    519   3,844     86.70     88.96
u_fi        102,328    99,951  2,357      17      3       0     97.68    100.00
u_eq         75,636    73,471  1,065     148    168     784     97.14     98.72
u_acc        36,450    22,892    749      48    433  12,328     62.80     64.21
u_ring       15,118    14,890     59      46    123       0     98.49     99.18
u_tap         3,760     3,660     35      20     43       2     97.34     98.79
u_mbist       2,054     2,041      6       6      1       0     99.37     99.95
top           5,714     3,741     14   1,360     27     572     65.47     86.20
=========  ========  ========  =====  ======  =====  ======  ========  ========

Of the top-level glue's 1,360 redundant faults, 1,352 are on the load
cells (``clkload*``) that the clock tree adds to balance its branches. They
drive nothing, so no fault on them can be seen. No fault was aborted.

UT faults by pin group (uncollapsed): logic under ``scan_en`` 1,216 (mostly
scan enables stuck at 0 that the chain-test proof cannot credit, since some
start value or macro read hides them); the group that the report calls soft
resets 74 (reset logic with a flop in its fan-in); logic under
``test_mode`` 56; the ``rst_n`` tree 33; other 24; the reset synchronizers'
bypassed legs 24; the ``tap_trst_n`` tree 18. None is untestable only
because of the capture order or the clock edges. The reset capture patterns
test the flops' ``RESET_B`` pins: no ``RESET_B`` fault is left UT, and 1,424
of them are first detected by a reset capture (the coverage report's table
of the reset logic).

ML faults by place (uncollapsed): 15,254 in front of macro inputs only
(read-modify-write adders and BIST muxes in front of ``A_DIN``, address logic
in front of ``A_ADDR``, enables), 1,838 behind macro outputs (read-data
registers and the logic behind ``A_DOUT``), 1,386 elsewhere.

=====================================  ==========================================
item                                   run a4
=====================================  ==========================================
patterns                               788 (285 random, 503 SAT, 10 of them
                                       reset captures)
chain test                             778 shift cycles (779 tester cycles
                                       with its ``scan_en`` cycle)
pattern cycles                         310,052 (scan load and unload overlapped,
                                       one ``scan_en`` cycle and four capture
                                       cycles a pattern, three cycles for a
                                       reset capture)
tester cycles in all                   310,833 (with two setup cycles)
scan test time at 25 MHz               12.43 ms
memory BIST, from the release of       0.13 ms (Expected time, above)
``rst_n`` to the status
test time per die                      12.56 ms
masked expected bits                   547,712 of 4,925,696
SAT calls, conflicts                   68,146, 395,759
chain-test proofs aborted              12 (their faults stay UT)
pattern file SHA-256                   ``92f0198bca142df84b6a9b425707fb5dcbbe20fd0f22ae3989eed064470903fe``
=====================================  ==========================================

The coverage report and the summary of run a4 are in ``runs/atpg4``
(generated by ``atpg/report.py``).

Vector file and STIL
~~~~~~~~~~~~~~~~~~~~

``atpg/vectors.py write`` turns the model's procedures, the chain list and the
patterns into one cycle list, the setup cycles, the chain test, each
pattern's load (which overlaps the previous unload) and capture, and the last
unload. It writes it twice: as the bench's vector file and as IEEE 1450 STIL
(``crake_mer.stil``): signals and groups, one waveform table of 40 ns (clocks
``P`` rise at 0 ns and fall at 20 ns, ``scan_en`` and the held pins driven at
0 ns, the other inputs at 20 ns, strobes at 30 ns), the ``load_unload``,
``capture`` and ``chaintest`` procedures, and one call a pattern, with ``X``
on every masked strobe. ``atpg/vectors.py check`` reads the STIL back with a
reader of its own and compares every cycle's drives and strobes with the
vector file.

In run a4 the STIL file has 10,785,837 bytes (SHA-256
``1550ddfd64fb5e74798080673e967c9b6192dfb4f16723762e77188253843403``) and
the vector file 24,247,656 bytes. Both are too large to commit, and ``make
atpg-vectors`` writes them again from the pattern file, whose SHA-256 the
repeat check compares. The STIL check passed on all 310,833 cycles.

Bench checks
~~~~~~~~~~~~

The vector file runs on the final netlist in ``tests/dft/atpg_tb.sv``, the
scan bench of the ATPG patterns, with the cell, pad and SRAM models of the
other simulations. The bench drives every input and strobes every output as
the vector file says, at the times of the STIL, and fails on any strobe whose
value is not the expected 0 or 1. In the cycle before each capture it sets
the array and the read-data register of every macro to the fill: X by
default, so that an expected 0 or 1 that depends on a macro simulates to X and
fails.

===========================  ===================================================
make target                  what it does
===========================  ===================================================
``atpg-run``                 builds the model and runs the engine on
                             ``DFT_DB``'s netlist (``build/crake_mer/atpg``)
``atpg-report``              the coverage report and the summary
``atpg-repeat``              compares the summary (pattern hash and class
                             counts) with ``runs/atpg4/summary.json``
``atpg-selftest``            the program's own tests (``pytest atpg``, also in
                             ``make ci``)
``atpg-vectors``             the vector file and the STIL, and the STIL read
                             back against the vector file
``atpg-sim``                 the whole set, zero-delay, macros filled with X,
                             in ``ATPG_CHUNKS`` parts side by side
``atpg-sim-fill``            the same with a random fill (seed 1): every
                             unmasked strobe must give the same value
``atpg-inject``              the fault injection below
``atpg-prove``               the formal check of untestable claims below
``atpg-timed``               the chain test, the first 8 patterns (two to a
                             run) and the last one at slow and fast with the
                             SDF of the timed runs, twelve runs
``atpg-cases``               the bench and the STIL check on bad inputs
``atpg``                     all of the above
===========================  ===================================================

Fault injection
  ``tests/dft/atpg_inject.py`` draws a fixed-seed sample of detected faults,
  twelve for each mechanism: the chain test, random patterns, SAT patterns,
  faults seen through a state updated earlier in the same capture (across
  domains or edges), clock-gate enables, the falling-edge flop, and outputs
  strobed after each of the four capture pulses, at least 100 in all. A fault
  that the chain test credits by proof has no strobe of its own and is left
  out. The faults go into one copy of the netlist, each behind a wire of its
  own: a fault on an input pin reconnects that pin alone to a wire that is
  the net or the stuck value (a branch fault), and a fault on an output pin
  moves the driver onto a new wire that drives the old net through the
  stuck value (a stem fault). The bench selects one fault by number, runs the
  pattern that the program names (the chain test for class DC) with the X
  fill, and the fault counts as confirmed only where that pattern misses at
  the cycle and output that the program names. A run with no fault selected
  must pass.

Formal check of untestable claims
  ``atpg/prove.py`` builds, for each claim, a good/faulty miter of the
  fault's cone from the netlist and the kit's Liberty alone (never from the
  program's model) and proves it in Yosys ``sat`` (ABC ``iprove`` where
  ``sat`` times out). Each clock setting of the procedure is one frame, with
  every state, free input and macro output a free variable shared by the two
  machines and every flop's next state, output and macro input observed. For
  RE the held inputs are free as well; for UT they take their held values,
  and UNSAT in every single frame implies UNSAT over the procedure, since a
  detection has a first frame in which the states still agree. Every RE fault
  is checked, and a sample of 20 UT faults (seed 13) that takes every pin group
  in turn. Known claims on named cells must be proven, and the claims of a bad
  case (a testable pad pin called RE and UT, a clock load cell's input called
  UT though it is RE, an antenna pin on a macro output called RE) must be
  refuted, each for its own reason.

Bad inputs
  ``atpg-cases`` runs each check once on an input made wrong on purpose and
  passes only when the check fails there: one expected bit of the first
  pattern flipped (the bench must miss there alone); an expected 1 on the
  unload of a flop that captures a macro's read data (``class_rdata[11]``),
  which the X fill must turn into a miss with value X; one load bit changed
  in the STIL (the STIL check must fail at that cycle); two confirmed faults
  named at another strobe of their pattern, where their logs show no miss
  (the injection run must report both missed).

Results of the checks
  Run a4's set in run r15 (``make signoff`` from a clean clone of the
  present commit), on that run's final netlist, at the fixed eight threads
  and seed 1, with ten jobs side by side:

  ===================  =================================================  ========
  check                result                                             time
  ===================  =================================================  ========
  ``atpg-repeat``      pass: the program gave the pattern file SHA-256    7 min
                       and class counts of ``runs/atpg4``, and the same
                       coverage report
  ``atpg-vectors``     STIL read back equal to the vector file on all
                       310,833 cycles
  ``atpg-prove``       1,058 of 1,058 RE and 20 of 20 UT claims
                       (collapsed) proven; known claims proven; the
                       four bad claims refuted
  ``atpg-sim``         pass: chain test and 788 patterns in eight parts,  22 to 26
                       4,384,284 strobes compared (every unmasked         min a
                       expected bit), no miss                             part
  ``atpg-sim-fill``    pass: the same with every macro filled at random   26 to 28
                       (seed 1) before each capture, every unmasked       min a
                       strobe as with the X fill                          part
  ``atpg-inject``      pass: 132 faults, 12 of each of 11 mechanisms;     16 min
                       127 miss at the named strobe with a 0 or 1
                       against the expected value, and 5 chain-test
                       faults on clock pins miss there with X (below);
                       the run with no fault passes
  ``atpg-cases``       pass: each check fails on its bad input. Flipped
                       bit: ``ATPG FAIL 1 misses in 1 patterns`` at
                       ``fe_hold``, cycle 389 of pattern 0; in reset
                       capture pattern 324, at ``fe_res_data[15]``.
                       Expected 1 on ``class_rdata[11]``: the one miss,
                       got x. STIL load bit: ``ATPG VECTORS FAIL cycle
                       781 differs``. Two faults named at another
                       strobe: both ``MISSED``
  ``atpg-timed``       chain test, first 8 patterns in four runs of two   25 to 32
                       and last pattern, at slow and at fast: all 12      min a
                       runs pass, no annotation error, 56,232 strobes     run
                       compared a corner
  ``atpg-selftest``    89 tests pass                                      7 min
  ===================  =================================================  ========

  A fault on a clock pin or clock buffer that the chain test credits
  leaves its flops unclocked, and the program credits it only where the
  flush fails both with every held flop at 0 and with every held flop at 1,
  since a held flop shows a constant to the chain behind it. The bench starts
  the held flops at X, so it shows X at the named strobe: the strobe fails,
  but the bench does not show the 0 or 1 that a die would give there.

What the patterns leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Transition-delay (at-speed) faults. The capture pulses come one tester
  cycle apart, so the patterns test no path delay. The at-speed paths are
  left to the capture-mode timing.
* Recovery and removal. The reset capture pulses ``rst_n`` with every clock
  stopped, so it tests the stuck values of the reset pins and trees but not
  the release against a clock edge. ``tap_trst_n`` is never pulsed; it is a
  capture input only, and 18 faults of its tree stay untestable.
* Macro-limited faults count as not detected. The logic in front of the SRAM
  inputs is exercised by memory BIST, but BIST is not fault-simulated here.
* Only stuck values on cell pins are modelled: no bridges, no opens and no
  faults inside the SRAMs, which are left to memory BIST.
* 12 chain-test proofs ran out of their budget. Their faults keep class UT
  and count as not detected.
* The case ``latch`` of the program's own tests has one listed miss: a
  functional latch's ``GATE_N`` stuck at 0 comes out UT where it is RE, since
  the relaxed model observes a latch's stored value also while it is closed.
  It stays in the denominator, so coverage is not overstated.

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

The runs below are those of run r15: ``make signoff`` from a clean clone of
the present commit ran ``make dft`` on its own ``final.odb`` and SPEFs,
beside the sign-off command and the other own checks. Times are for the
simulation alone, one thread each, with ten jobs of the own checks and the
sign-off command's five cores on a machine of 15.

=====================  ================================================  ==========
run                    result on ``final.odb``                           run time
=====================  ================================================  ==========
``dft-scan``           pass, 16 chains of 383 to 387 flops, 1,062        24 s
                       shift cycles
``dft-scan-macros``    pass, no clock edge of a macro with an enable     24 s
                       high, no word changed
``dft-capture``        pass, 2 patterns, 12,328 responses, 8 strobes     40 s
                       of 22 outputs, 10 macro words written in
                       capture, all as the reference
``dft-bist``           pass, status 0x24000, 10,312 core cycles          38 s
``dft-bist-fault``     pass, status 0x04020 (done, ``u_ti.u_pilot[1]``   35 s
                       alone failing)
``dft-reset-x``        pass on RTL and netlist, 1,013 core cycles, no    0 s, 5 s
                       unknown control output
``dft-scan-slow``      pass, no annotation error                         1,471 s
``dft-scan-fast``      pass, no annotation error                         1,517 s
``dft-capture-slow``   pass, 2 patterns, every response as the           1,719 s
                       zero-delay reference
``dft-capture-fast``   pass, as at slow                                  1,677 s
``dft-bist-slow``      pass, status 0x24000                              1,612 s
``dft-bist-fast``      pass, status 0x24000                              1,465 s
=====================  ================================================  ==========

``make dft-bist-fault-all``, run by hand (``make -j 4``) on the same netlist
after ``make signoff`` had ended, passed for all 14 macros: each stuck cell
gave that macro's fail bit alone, from 0x04001 (``u_ti.u_cell[0]``) to
0x06000 (``u_fe.u_class``), 29 to 40 s a run with four runs side by side.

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

* The capture runs load random states, so they show the procedure and the
  netlist, not fault coverage. The production patterns have bench checks of
  their own (Production scan patterns).
* Capture pulses come one tester cycle apart, so the simulated capture is not
  at speed.
* Icarus runs no timing checks, so the timed runs find a violation only where
  it changes a value.
* The SRAM models are the kit's behavioural ones, so BIST shows the
  sequencer, collars and status path, and a stuck cell or read bit, but says
  nothing about the macros' own faults.
* The scan flops' negative hold times are not modelled, so a timed shift can
  fail where the timer passes (see Timed runs).
