Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and each finding came with a failing case. A second
set of cases from reading the plan followed later (S1 to S5), and working the
plan into the specification turned up a few more (P1 to P5). The fixes are in
the specification. Each row names the bench run (``+test=NAME``) or flow step
that covers it.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 22 6 30 24 14

   * - #
     - finding
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - Accumulation restarts on stale interpolator history
     - high
     - After ``rst_n``, a window move or an early symbol mark, the first
       symbols are equalized against old or random estimates (35 dB reads as
       about 22 dB).
     - Clean-symbol count restarts at every history break; symbols are taken
       only once it reaches the threshold; writes act at a symbol mark; sweep
       after core reset; the header reports the counts.
     - ``window``, ``reset_core``, ``reset_chip``, ``phases``
   * - R2
     - Handshakes across a one-sided reset replay or lose commands
     - high
     - ``rst_n`` after a TAP BIST start clears only the core's copy of the
       toggle, so BIST runs again and wipes all macros.
     - Both ends of each ring and TAP handshake clear when either domain is
       reset; a command in flight is reported refused.
     - ``reset_chip``, ``reset_tap``, ``reset_core``
   * - R3
     - A one-sided reset leaves FIFO pointers inconsistent
     - high
     - A core soft reset in mid-traffic zeroes the read pointer only, so
       consumed cells are replayed.
     - Both FIFOs clear both pointer sets on either reset; ``fe_hold`` high and
       ``fe_res_valid`` low until both sides are out of reset.
     - ``reset_core``, ``reset_fe``, ``reset_fifo`` (see the note below)
   * - R4
     - ``tap_tdo`` cannot meet a 50% budget against the rising edge
     - high
     - TDO launches at the falling edge, so a rising-edge output delay leaves
       negative time.
     - Output delay against the falling edge (``-clock_fall``), reason beside
       the constraint.
     - sign-off timing of ``tap_tdo`` in every mode (runs r4, r6, r7, r13,
       r14 and r15, no miss);
       ``bist`` (tester-style TDO sampling)
   * - R5
     - Macro strips in front of signal pads
     - high
     - A fourth strip flush with the south-east corner covers seven result
       pads.
     - No macro within 100 um of a signal pad's edge segment; fourth strip
       lifted 150 um; cell-data pads on the southern west edge.
     - floorplan check in CI
   * - R6
     - BIST during traffic wipes the tables and a readout
     - medium
     - BIST started during a readout sends March data as sums and leaves every
       level at 0.
     - BIST only while held and no readout or sweep; ``TABLES_STALE`` and
       ``irq`` at its end; hold until the host reloads and clears it.
     - ``bist``
   * - R7
     - Window-edge carriers have no bracketing pilot column
     - medium
     - Dx = 24, window 0 to 4095: carriers 4081 to 4095 need column 4104.
     - Column cells within Dx of each edge pass for their estimates; pilot
       memory indexed from floor(start / Dx).
     - ``window``
   * - R8
     - The tracker ignores the frame structure
     - medium
     - P2 symbols with other pilots and constellations enter the pilot memory
       and the sums every frame.
     - Host sets skipped start symbols and a closing symbol; they stay out;
       a frame mark is a history break.
     - ``frame``
   * - R9
     - Scan nets out of the time-interpolator channel exceed 300 um
     - medium
     - A chain entering the closed channel crosses a strip, at least 376 um.
     - The channel opens through the west column; chains are stitched through
       registers there.
     - scan stitching, the floorplan check in CI, ``make dft-scan``;
       ``make metrics-floorplan`` on the final database (r15: longest scan
       net 264.0 um; r6 had 305.3 um where hold repair put a delay cell at
       the driver's end, which the ECO's scan repeater now splits)
   * - R10
     - Front-end input hold binds at the slow corner
     - medium
     - A 3.0 ns ``fe_clk`` tree at slow fails hold by about 1 ns on 23 inputs.
     - About 2.0 ns of insertion at slow, or delay cells on the inputs.
     - sign-off hold at slow, typical and fast on the ``fe_`` inputs (runs
       r4, r6, r7, r13, r14 and r15, no miss); ``make metrics-insertion``
   * - R11
     - ``core_cycles_per_cell`` cannot be measured in the sustained run
     - medium
     - At 27.43 MHz the ratio reads 3.67.
     - A throughput run clocks ``fe_clk`` above 50.3 MHz.
     - ``throughput``

Second review cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 6 30 24 10

   * - #
     - case
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - Accumulation restarts with the wrong pilot phase after a reset
     - high
     - Dy = 4, core reset in symbol 21: the tracker restarts at 0 while the
       stream is at symbol 22, so data cells are taken as pilots until the next
       frame mark.
     - Frame lock: after any reset or symbol error, nothing is written or
       counted until a frame mark.
     - ``reset_core``
   * - S2
     - A window change or BIST in mid-period mixes old sums
     - high
     - After 40 of 100 symbols the window moves; word 0 ends as two carriers'
       sums reported as 100 symbols.
     - Every break but a normal frame mark abandons the period: sweep, counts
       to zero, ``PERIOD_RESTARTED``.
     - ``window``, ``bist``
   * - S3
     - A front-end reset during readout leaves sums uncleared
     - medium
     - Readout cut after carrier 999; carriers 1000 to 4095 keep their sums
       into the next period.
     - Sweep after every abandoned readout before the next period.
     - ``reset_fe``
   * - S4
     - Skipped frame-start symbols count toward the history
     - medium
     - Two P2 symbols skipped with Dy = 4: accumulation starts with one
       estimate from the previous frame.
     - Skipped and closing symbols hold the clean count at zero.
     - ``frame``
   * - S5
     - The symbol count is the wrong divisor on pilot columns
     - medium
     - Dy = 2: a pilot-column carrier holds about half as many data cells as
       the reported count.
     - Delayed pilots add no error; the header gives the count per pilot
       phase.
     - ``frame``, ``phases``

A FIFO side reset with its own domain alone was tried on four copies of the
RTL, one for each side of the two FIFOs. When a write side keeps its pointer
through the other domain's reset, the cleared read side reads stale words
after the reset. ``reset_core`` catches this for the cell FIFO (stale cells
relock the tracker) and ``reset_fe`` for the result FIFO.

When a read side keeps its pointer, it drains the stale words during the
reset, while the logic behind it is still held, so no port shows it as long
as both clocks run. ``reset_fifo`` therefore stops the other domain's clock
across each such reset:

* ``fe_clk`` stops during a core soft reset in mid-readout. The result FIFO's
  stale words then come out after the reset as words outside any readout.
* ``core_clk`` stops during a front-end soft reset with a frame mark waiting in
  the cell FIFO. A kept read pointer then hands the mark to the tracker, and
  the chip reports a frame lock that the model does not have.

``reset_fifo`` also repeats both write-side cases. After each of its four
resets the stream is running when ``fe_hold`` falls, so a cell is presented in
the first ``fe_clk`` cycle of the open port, and a ring frame follows the
release at once. After the last reset that first cell is a frame mark, and a
copy of the RTL that drops the first cell after a reset fails on the
``FRAME_LOCKED`` read that follows. ``reset_chip``, ``reset_core`` and
``reset_fe`` resume the stream a few cycles later and pass on that copy.

Two checks on the FIFOs' internal state (``tb/mer_fe_fifo_check.sv``) are bound
into both FIFOs in an RTL build of the bench, outside the sign-off bench,
which may not reach inside the design:

* at every edge of either clock, both pointer sets are 0 while either side is
  in reset;
* every word read is the oldest one written since the last reset.

Every run passes with them on the RTL. On the four copies ``reset_fifo`` fails
at its ports and in both checks:

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - side that keeps its pointer
     - runs that fail
     - port failure in ``reset_fifo``
     - first failure of the word check
   * - cell FIFO write side
     - ``reset_core``, ``reset_fifo``
     - ``FRAME_LOCKED`` set after the core soft reset
     - word 0 read with nothing written
   * - cell FIFO read side
     - ``reset_fifo``
     - ``FRAME_LOCKED`` set after the front-end soft reset
     - word 6 read with nothing written
   * - result FIFO write side
     - ``reset_fe``, ``reset_fifo``
     - word 0x0000 where a readout should begin
     - word 0 read with nothing written
   * - result FIFO read side
     - ``reset_fifo``
     - word 0x003C where a readout should begin
     - word 2 read with nothing written

The pointer check fails on every copy at the reset itself.

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 6 30 24 10

   * - #
     - finding
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - Dy + 2 clean symbols are too few with Dy = 4
     - high
     - A column with its pilot two symbols before the current one interpolates
       from an estimate six symbols back, outside a Dy + 2 window.
     - Thresholds of 4 (Dy = 2) and 7 (Dy = 4) completed symbols, and the
       current symbol must write pilots.
     - ``frame``, ``window``
   * - P2
     - With Dy = 2 the newest two estimates do not bracket the delayed symbol
     - medium
     - Symbol l writes a pilot at l; the pair (l - 2, l) does not contain
       d = l - 3.
     - Dy = 2 interpolates between the stored pair read before the write.
     - ``workload``
   * - P3
     - Host tables hold random data after power-up
     - medium
     - Traffic starts after ``rst_n`` with a random class map and level table.
     - ``TABLES_STALE`` is set by every core reset and holds the pipeline until
       the host clears it.
     - ``bist``, ``reset_core``
   * - P4
     - A readout could not be timed against accumulation
     - low
     - The plan leaves open which symbols a readout skips.
     - The symbol that completes the period starts the readout and is not
       taken; the next period starts after the readout.
     - ``workload``
   * - P5
     - Per-dimension slicing cannot read rotated 64- and 256-QAM at 30 to 35 dB
     - medium
     - Rotated 256-QAM (3.58 degrees) projects to levels 39 LSB apart, below a
       bin of 64 LSB and below the noise at 35 dB: the model reads 48 dB for a
       true 34 dB.
     - No fix in the chip, because the slicer is the requirement's. The
       specification states the valid range; the host measures such a
       transmitter with its rotation off.
     - model test (expected failure, listed)

Mutants that survive
--------------------

The sign-off mutant draw leaves five survivors, and the bench still catches 27
of 30 over all modules and 18 of 20 in control logic. None of the five can be
caught at the chip's ports:

.. list-table::
   :header-rows: 1
   :widths: 5 30 55

   * - #
     - change
     - reason
   * - 8
     - ``u_acc.u_chan[0]`` macro enabled during scan shift
     - A channel bank is used during shift only by traffic or a sweep, and the
       ``rst_n`` that must end every shift (scan chains leave every register
       unknown on a netlist) sweeps both accumulator memories before any output
       can show the difference. The host tables, which ``rst_n`` keeps, are
       written during shift in ``reset_chip``. The macro pins show it: the
       SRAM wrapper checks below catch the same change (a patch that gives
       ``u_chan[0]`` a scan_shift of 0) in ``reset_chip`` and ``scan_macros``,
       and ``dft-scan-macros`` watches the pins of the final netlist in
       shift. The sign-off bench, which sees only the ports, still lets the
       mutant through.
   * - 21
     - ``u_acc.u_err[1]`` collar compare never enabled
     - The collar only reports a failing macro, and the macro model never
       fails, so BIST passes either way. Only a BIST run with a fault placed
       in that macro can see it. ``bist_collars`` of the SRAM wrapper checks
       below is that run on the RTL, with a stuck read bit in every macro: a
       patch that turns off the compare of the four ``u_err`` collars fails
       it with status 0x070ff for 0x07fff. ``make dft-bist-fault-all`` is the
       same on the final netlist, once for every macro: a stuck cell in
       ``u_acc.u_err[1]`` gave status 0x04200, that macro alone failing, and
       each of the other 13 macros was reported alone in the same way (r7
       database). The sign-off bench still lets the mutant through.
   * - 23
     - phase counts cleared in state ``WORDS`` instead of ``FINISH``
     - Equivalent in every reachable case. The result port has no
       back-pressure and at least one symbol passes between readouts, so the
       result FIFO is empty when a readout starts, every readout reaches its
       first carrier with no word pending, and the mutant clears the counts
       there, after the header has sent them and while no symbol is taken.
       ``phases`` runs two periods back to back, so counts left uncleared
       after a readout fail there (tried on a copy of the RTL).
   * - 96
     - any two error-sum updates taken as a bank conflict
     - Every second data cell then waits one cycle for its read, which the
       two-cycle cell slot absorbs, so every sum and output is unchanged.
   * - 99
     - arrival flags cleared in every cycle without a cell
     - Only a cell that waits on a bank conflict is lost. Two cells of one bank
       meet only across a symbol boundary, and the 80 cells outside the
       processing range put at least 160 core cycles between them, so no
       stream within the specification raises a conflict. A monitor on both
       conflict signals saw none in any run of the bench.

SRAM wrapper checks
-------------------

``tb/mer_sram_check.sv`` is bound into every SRAM wrapper in an RTL build of
the bench of its own (``make bench-macros``, part of ``make ci``), outside
the sign-off bench, which sees only the chip's ports. It flags any macro
clock edge that finds ``A_MEN`` or ``A_BIST_MEN`` high while the
``test_mode`` and ``scan_en`` pins are both high, and with ``+read_fault``
holds ``A_DOUT[0]`` of every macro at 0. The build runs ``reset_chip`` and
``bist`` of the sign-off bench and two cases of its own: ``scan_macros``
(``rst_n`` released in shift, so that the bank sweep runs there, a BIST start
in shift, and traffic into the accumulators when shift begins) and
``bist_collars`` with ``+read_fault``, whose BIST must report all 14 macros
failing (status 0x07fff). All four pass on the RTL. Each patch in
``tests/cases/macros`` makes it fail:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - patch
     - result
   * - ``chan0_enabled_in_shift.patch``, ``u_chan[0]`` given a scan_shift
       of 0
     - ``reset_chip`` and ``scan_macros`` fail: a clock edge in scan shift
       finds ``A_MEN`` 1 at ``u_acc.u_chan[0]``
   * - ``err_collars_never_compare.patch``, the compare of the
       ``mer_sram_1024x32`` collar turned off
     - ``bist_collars`` fails: BIST status 0x070ff, expected 0x07fff


Production-test job
-------------------

Release 1.1 adds stuck-at ATPG on the final netlist. Five cases of its review
against the test procedures and the specification's scan, modes and
test-access sections (T1 to T5) and the weaknesses that the coverage work
found (W1 on) are below, each with the test or run that covers it. ``pytest atpg`` runs in ``make ci``, and the
other targets are part of ``make atpg``.

.. list-table::
   :header-rows: 1
   :widths: 4 24 30 26 16

   * - #
     - finding
     - failing case
     - fix
     - covered by
   * - T1
     - Faults held by a test pin must stay in the denominator of test
       coverage
     - With ``test_mode`` at 1, ``rst_n`` drives every flop's reset, so
       stuck-at-1 on each ``RESET_B`` and on the reset tree is never tested
     - Only tied and redundant faults leave the denominator. Held faults are
       class UT, counted by pin group in the coverage report
     - case ``held`` (``pytest atpg``); the coverage report's UT groups
   * - T2
     - UNSAT on the constrained model is no proof of redundancy
     - A bit of a read-modify-write adder that feeds only ``A_DIN`` is UNSAT
       with the macro unobserved
     - Classes in a fixed order of models: RE only on the relaxed model (held
       pins free, macro inputs observed), then UT, then ML
     - cases ``redundant``, ``held``, ``macro``; ``make atpg-prove`` (every
       RE fault and a sample of UT faults proven by Yosys miters)
   * - T3
     - The event-simulator cross-check must be able to fail where the model
       is weakest
     - A ``force`` on a cell input forces the whole net; a uniform sample
       hits only easy faults; untestable claims cannot fail a simulation
     - Branch faults inserted on the one pin, stem faults on the driver; a
       fixed-seed sample stratified by mechanism; untestable claims proven
       by miters built from the netlist alone
     - ``make atpg-inject``, ``make atpg-prove``, ``make atpg-cases``
   * - T4
     - The SRAMs must be unknown in the bench
     - A bench that fills every macro passes patterns that fail good dies
     - Macro outputs X in every pattern; the full set runs with the memories
       and read registers set to X, and again with another fill
     - ``make atpg-sim`` (X), ``make atpg-sim-fill`` (random fill); the
       masked-bit count in the coverage report
   * - T5
     - A solver time-out as the abort makes the pattern set unrepeatable
     - Under load a fault that solves in 9 s takes 11 s and aborts, and
       compaction changes every later pattern
     - Budgets in solver conflicts, pinned seed and threads, fixed merge
       order
     - ``make atpg-repeat`` against ``runs/atpg4/summary.json`` (run r14:
       the program run again from an empty folder gave it; run r15, from a
       clean clone, gave it again)
   * - W1
     - Antenna pins on macro outputs came out redundant
     - The fault was put on the antenna's own pin node, which drives
       nothing, since the net's driver is a macro and no fault site
     - The stuck value now acts on the net (the macro output's node); the
       four faults are ML
     - ``make atpg-prove`` (all RE claims); an antenna pin
       (``ANTENNA_1/A``) in its bad claims. The present layout has no diode
       on a macro output, so that claim is on a logic net; the macro-output
       case was held on release 1.0's netlist (``ANTENNA_355/A``, run a1)
   * - W2
     - The three-valued chain test cannot credit a scan enable stuck at 0
     - The flop then takes its functional data in shift, which depends on
       flops that the fault itself fills, so the flush stays X
     - A SAT proof that no start value and no macro output lets the flush
       pass: 5,359 faults move from UT to DC; 1,187 stay UT
     - cases ``sat_chain_loop``, ``sat_chain_escape``, ``sat_chain_lockup``
       with a brute-force cross-check (``pytest atpg``)
   * - W3
     - A functional latch held open is called UT, not RE
     - ``u_start_latch/GATE_N`` stuck at 0 in case ``latch``: the relaxed
       model observes the latch's stored value, which the fault changes
       while the latch is closed, although the latch is open whenever it is
       read
     - Left as is: the fault stays in the denominator, so coverage is not
       overstated. The formal check proves it redundant
     - listed miss in case ``latch`` (``pytest atpg``)
   * - W4
     - Capture-order faults are not redundant
     - In case ``capture_order`` a flop always captures 0 in the procedure's
       order, so a fault on its data is untestable, though a single frame
       detects it
     - Counted as UT in a group of its own (capture order and clock edges),
       not RE
     - cases ``capture_order``, ``falling_edge`` and the swapped-order bad
       case (``pytest atpg``)
   * - W5
     - Test coverage stays below 95%
     - Run a4: 93.77%, with 18,478 macro-limited and 1,445 held faults
       (release 1.0's run a1: 93.14%)
     - Design-for-test changes proposed in the analysis notes (Stuck-at test
       coverage); the reset capture procedure is made, the observation of
       the macro inputs only in release 2.0 on release 1.0's database
     - the coverage report (``runs/atpg4/coverage.rst``)
   * - W6
     - The fault injection cannot show a 0 or 1 for clock-path faults of the
       chain test
     - Five of run a4's 132 sampled faults, chain-test faults on clock pins
       (``clkbuf_leaf_491_core_clk_core_regs/A`` SA0, and SA1 on the
       ``CLK`` pins of ``u_eq.info[5][22]$_DFFE_PP_``,
       ``u_fe.u_result_fifo.words[14][13]$_DFFE_PP_``, ``u_fi.h_re[9]$_DFFE_PP_``
       and ``u_fi.u_line.entries[2][3]$_DFFE_PP_``), miss at their named
       strobe with X: the bench starts the unclocked flops at X, where the
       program credits the fault for both start values (run a3's sample had
       two such faults)
     - Left as is and listed; the strobe fails in the bench and the 127 other
       sampled faults miss with a 0 or 1
     - ``make atpg-inject`` (run a4's set in run r15), the test procedures
       (Bench checks)
   * - W7
     - The report's UT pin groups do not separate the reset synchronizers'
       bypassed legs
     - Its rule puts reset logic with a flop in its fan-in under "soft
       resets", so the 473 faults of that group also hold the reset nets
       behind the synchronizers' test muxes, and the muxes' own pins fall
       under "other"
     - Left as is and listed; the totals and classes do not depend on the
       grouping
     - the test procedures (Results), read against the netlist names of
       run a1

Release 2.0 plan
----------------

Release 2.0 adds observation points at the SRAM inputs and on the reset
requests, a reset capture procedure, spare cells and antenna diodes, as a
full-layer ECO on release 1.0's routed database. Its plan went through the
same review before the ECO was built, against the requirements and the
project as it stands. The tap and flop counts, the coverage estimate,
unknowns from the macros in capture, utilization, cell count, hold, insertion
delay, power, IR drop, shift time, equivalence with ``test_mode`` at 0 and the
antenna diodes were found consistent. Four faults were found, and the fixes
are in the specification (Scan, Floorplan, Timing budgets). The covering
runs are those of the ECO run e2 and the ATPG run a2 (see Runs); each row
says what ran and what it gave.

.. list-table::
   :header-rows: 1
   :widths: 4 22 6 30 24 14

   * - #
     - finding
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - Spare scan flops break the project's ATPG and scan check
     - high
     - About 60 spare ``sg13g2_sdf*`` flops on no chain with a tied clock. The
       ATPG model builder stops (flops in no chain, a clock pin behind a tie
       cell) and the floorplan check fails (scan flops on no chain), so the
       coverage target cannot be measured and ``make signoff`` fails.
     - Spare flops use a non-scan master (``sg13g2_dfrbp_1``) and every spare
       has a ``spare_`` name. The ATPG model, the floorplan and scan check and
       the structure check skip or list ``spare_*`` with a written reason, and
       their faults are classed as tied.
     - ``pytest atpg`` (in ``make ci``): case ``spare`` (an unused group,
       every pin fault TI, and a spare wired in by a metal fix, tested) and
       its bad inputs (a used spare flop off the chains, an unchained one)
       pass. Run a2 on the ECO netlist: 1,064 spare cells left out as tied
       (5,624 pin faults). The floorplan and scan check on the ECO database
       lists 76 spare flops and passes, and fails on
       ``tests/cases/unchained_flop.tcl`` (``make eco-check-floorplan-case``)
   * - E2
     - Insertion into the nearest chains breaks the 2% balance
     - high
     - Chains are 382 to 386 flops, and 2% caps the longest at 389 while a
       chain stays at 382. The three or four chains through the time
       interpolator channel would take 9 to 20 observation flops each
       (386 + 15 = 401 against 382 is 4.7%).
     - The new flops are inserted into the stitch walk at their places and the
       whole walk is cut again into 16 equal pieces. The rewired scan nets are
       exceptions of the frozen check.
     - the floorplan and scan check on the ECO database (run e2): 16 chains
       of 388 to 390 flops (0.51%), 111 lockup latches, longest scan net
       232.1 um, no net across a macro; ``make dft-scan`` on the ECO netlist
       (run e2, see its record)
   * - E3
     - The observation path cannot meet one ``core_clk`` cycle
     - high
     - The macros' setup on ``A_DIN`` and ``A_ADDR`` at slow is -0.31 to
       -0.94 ns and a scan flop's is positive, and four XOR2 levels take 1.1
       to 1.3 ns. An observation flop needs 1.4 to 1.9 ns more than the macro
       pin whose slack it shares, which is a fraction of a nanosecond on the
       read-modify-write paths of ``u_acc`` and ``u_ti``.
     - Maximum delay of one 40 ns tester cycle to the observation flops'
       ``D`` pins, ignoring clock latency, hold kept, with its written reason.
       Their clock gates open only in test mode and hang on ungated
       register-tree leaves with a load to spare.
     - sign-off timing of ``crake_mer_eco1`` in every mode with the
       exception's reason (run e2), and ``make bench-observe`` (flops hold in
       mission mode and capture the XOR of their taps in test mode): 13 runs
       pass, and it fails on ``tests/cases/observe/tap_left_off.patch`` and
       ``gate_open_in_mission.patch``. Run e2 also found the gates' single
       drive too weak for the flops' clock-pin slew; each flop has a clock
       buffer
   * - E4
     - Soft-reset observation and a ``tap_trst_n`` pulse reach nothing
     - medium
     - The soft resets are ``ring_clk`` scan flop outputs, already observed.
       The 473 held faults sit in the request gates and the synchronizers'
       ``request_n`` legs. In test mode every synchronizer takes ``rst_n``, so
       a ``tap_trst_n`` pulse resets no flop.
     - The four request nets, each ANDed with ``test_mode``, are observed in
       ``ring_clk`` flops. The ``tap_trst_n`` reset pulse is dropped, and the
       ATPG drives ``tap_trst_n`` as a capture input.
     - run a2's coverage report: soft-reset group 458 faults first detected
       by reset captures, 27 left untestable (UT 473 in a1); ``tap_trst_n``
       tree 23 of 26 detected, 3 UT (15 UT in a1). The crossings check of
       ``crake_mer_eco1`` passes 15 of 15 with the ``tap_trst_n`` capture
       entry (run e2)

Faults found at the ports after release 1.0
-------------------------------------------

Three faults were found in the RTL of release 1.0 (and of the release 2.0
patch, which does not touch them) with the mission clocks at their nominal
frequencies, the third by reading the RTL and the constraints. They were
mended in ``rtl/`` together. Each row names the test that fails on release
1.0's RTL and passes on the mended one.

.. list-table::
   :header-rows: 1
   :widths: 4 22 6 30 24 14

   * - #
     - finding
     - severity
     - failing case
     - fix
     - test or run
   * - F1
     - A symbol that began before a history break is taken after it
     - high
     - ``WINDOW_START`` 308, a front-end soft reset or an early frame mark
       after cell 308 of a taken symbol and before 312, or BIST while the
       pipeline is held in mid-symbol: ``STATUS`` reads one taken symbol at
       l = 3 (0x00010002 for 0x00000002), the readout comes a symbol early
       and carrier 0 holds a cell of the cut symbol. The take decision waits
       with a window cell in ``u_fi`` for its right column, or with a symbol
       held across BIST, and reaches ``u_acc`` after the abandon.
     - ``u_acc`` refuses the take of the first symbol start after every
       period abandon. That symbol is the stale one or has ``take`` clear,
       since C restarts at every break.
     - bench run ``breaks`` (cases a to d in one run)
   * - F2
     - ``READOUT_DONE`` before the last word has left the port
     - medium
     - A front-end soft reset 2, 8 or 14 ``fe_clk`` cycles before the
       readout's last word: the last words never appear, yet ``EVENTS``
       reads ``READOUT_DONE``. The readout ended when its last word entered
       the result FIFO, so the reset no longer abandoned it.
     - The readout ends on a flag set when the word with ``fe_res_last`` has
       left the port register, synchronized to ``core_clk``.
     - bench run ``reset_fe`` (cuts 2 to 20 words before the end, and one
       with ``fe_clk`` stopped a word short)
   * - F3
     - Link resets assert at any phase of their clock into registers that
       feed another reset group
     - high
     - The front-end soft reset (a ``ring_clk`` register) and ``tap_trst_n``
       cleared ``core_link_rst_n`` and ``core_tap_link_rst_n`` directly, and
       ``rst_n`` and the core soft reset cleared ``tck_link_rst_n``; the
       registers behind them feed ``core_clk`` and ``tap_tck`` registers that
       stay running, on untimed paths. A ``tap_trst_n`` pulse could also
       clear the BIST control word while the core took a request.
     - Those requests pass through a hold and a ``mer_sync`` of the
       receiving clock, and each end of the TAP handshake waits for the
       other's hold. The BIST control word has no reset, and a flag masks it
       at Capture-DR.
     - ``make bench-resets``: every link reset that falls with its domain
       out of reset falls with a rising edge of its clock, and the BIST
       control word holds while a request is on its way (run
       ``reset_tap_start``); release 1.0's RTL fails all seven runs. The
       paths from each link reset's assertion through the clear arcs into
       other reset groups, which sign-off does not time: ``make
       metrics-link-resets`` on the final database, every mode and corner
