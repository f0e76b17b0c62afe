module crake_mer_tb;

  // SIZES
  localparam int CELLS_MAX = 1 << 18;
  localparam int ACTIONS_MAX = 4096;
  localparam int WORDS_MAX = 1 << 17;
  localparam int CARRIERS = 4096;
  localparam int READOUT_WORDS = 8 + 4 * CARRIERS;
  localparam int NEVER = 32'h7FFF_FFFF;

  // ACTION CODES
  localparam logic [7:0] OP_RING = 8'h01;
  localparam logic [7:0] OP_POLL_REG = 8'h02;
  localparam logic [7:0] OP_WAIT_READOUTS = 8'h03;
  localparam logic [7:0] OP_WAIT_WORDS = 8'h04;
  localparam logic [7:0] OP_CHIP_RESET = 8'h05;
  localparam logic [7:0] OP_TAP_RESET = 8'h06;
  localparam logic [7:0] OP_WAIT_CORE = 8'h07;
  localparam logic [7:0] OP_TAP_IR = 8'h08;
  localparam logic [7:0] OP_TAP_DR = 8'h09;
  localparam logic [7:0] OP_TAP_POLL = 8'h0A;
  localparam logic [7:0] OP_BIST_RUN = 8'h0B;
  localparam logic [7:0] OP_IRQ = 8'h0C;
  localparam logic [7:0] OP_THROUGHPUT = 8'h0D;
  localparam logic [7:0] OP_JOIN = 8'h0E;
  localparam logic [7:0] OP_END = 8'h0F;
  localparam logic [7:0] OP_TIME_MARK = 8'h10;
  localparam logic [7:0] OP_HOLD = 8'h11;
  localparam logic [7:0] OP_TEST_PINS = 8'h12;
  localparam logic [7:0] OP_CORE_CLOCK = 8'h13;
  localparam logic [7:0] OP_STALL = 8'h14;
  localparam logic [7:0] OP_IGNORE_HOLD = 8'h15;
  localparam logic [7:0] OP_FE_CLOCK = 8'h16;

  // RING OPERATIONS AND STATUS
  localparam logic [3:0] RING_NOP = 4'd0;
  localparam logic [3:0] RING_READ_REG = 4'd2;
  localparam logic [3:0] RING_RESET = 4'd7;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_BIST_CONTROL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

  // PORTS
  logic [9:0] fe_cell_re = '0;
  logic [9:0] fe_cell_im = '0;
  logic fe_clk = 1'b0;
  logic fe_valid = 1'b0;
  logic fe_symbol = 1'b0;
  logic fe_frame = 1'b0;
  logic fe_hold;
  logic [15:0] fe_res_data;
  logic fe_res_valid;
  logic fe_res_last;
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic irq;
  logic ring_clk = 1'b0;
  logic ring_sdi = 1'b0;
  logic ring_sdo;
  logic ring_load = 1'b0;
  logic tap_tck = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;
  logic tap_trst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  crake_mer dut (
    .fe_cell_re(fe_cell_re),
    .fe_cell_im(fe_cell_im),
    .fe_clk(fe_clk),
    .fe_valid(fe_valid),
    .fe_symbol(fe_symbol),
    .fe_frame(fe_frame),
    .fe_hold(fe_hold),
    .fe_res_data(fe_res_data),
    .fe_res_valid(fe_res_valid),
    .fe_res_last(fe_res_last),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .irq(irq),
    .ring_clk(ring_clk),
    .ring_sdi(ring_sdi),
    .ring_sdo(ring_sdo),
    .ring_load(ring_load),
    .tap_tck(tap_tck),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .tap_trst_n(tap_trst_n),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

  // CASE FILES
  string test;
  string folder;
  logic [23:0] cells [CELLS_MAX];
  logic [63:0] actions [4 * ACTIONS_MAX];
  logic [19:0] expected [WORDS_MAX];
  logic [31:0] settings [4];
  int cell_total = 0;
  int action_total = 0;
  int word_total = 0;

  // CLOCK PERIODS
  real core_period = 9.943;
  real fe_period = 36.456;
  real ring_period = 80.0;
  real tck_period = 100.0;
  bit started = 1'b0;

  // STATE SHARED BY THE PROCESSES
  longint core_cycles = 0;
  int next_cell = 0;
  int pause_at = 0;
  int hold_age = 0;
  longint accepted = 0;
  int readouts_done = 0;
  int words_in_readout = 0;
  int expect_base = 0;
  int readout_errors = 0;
  int readout_cell = 0;
  string differences[12];
  bit discarding = 1'b0;
  int words_discarded = 0;
  int ring_edges = 0;
  int tck_edges = 0;
  int forked = 0;
  int current_action = 0;
  bit trace = 1'b0;
  bit core_clock_on = 1'b1;
  bit fe_clock_on = 1'b1;
  int ignore_left = 0;
  bit core_soft_reset = 1'b0;
  bit fe_soft_reset = 1'b0;
  int reset_age = 0;

  // Set from scan shift until the next rst_n. Scan chains in a netlist leave
  // every register unknown meanwhile, so no output is judged.
  bit quiet = 1'b0;

  // LOAD THE CASE
  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    void'($value$plusargs("period_ns=%f", core_period));
    trace = $test$plusargs("trace");
    folder = {"tests/cases/", test, "/"};

    for (int i = 0; i < CELLS_MAX; i++) begin
      cells[i] = '1;
    end
    for (int i = 0; i < 4 * ACTIONS_MAX; i++) begin
      actions[i] = '1;
    end
    for (int i = 0; i < WORDS_MAX; i++) begin
      expected[i] = '1;
    end
    settings[0] = 36456;
    settings[1] = 20000;
    $readmemh({folder, "settings.hex"}, settings);
    $readmemh({folder, "cells.hex"}, cells);
    $readmemh({folder, "actions.hex"}, actions);
    $readmemh({folder, "expect.hex"}, expected);

    cell_total = 0;
    while (cell_total < CELLS_MAX && cells[cell_total][23:22] == 2'b00) begin
      cell_total++;
    end
    action_total = 0;
    while (action_total < ACTIONS_MAX && actions[4 * action_total] != '1) begin
      action_total++;
    end
    word_total = 0;
    while (word_total < WORDS_MAX && expected[word_total][19:17] == 3'b000) begin
      word_total++;
    end
    fe_period = real'(settings[0]) / 1000.0;
    $display("case %s: %0d cells, %0d actions, %0d result words, fe_clk %0.3f ns", test, cell_total, action_total, word_total, fe_period);
    if (action_total == 0) begin
      fail("the case has no actions");
    end
    started = 1'b1;
  end

  // CLOCKS
  // core_clk and fe_clk stop low while their flags are clear.
  initial begin
    wait (started);
    forever begin
      #(core_period / 2.0);
      if (core_clock_on || core_clk) begin
        core_clk = ~core_clk;
      end
    end
  end

  initial begin
    wait (started);
    #1.3;
    forever begin
      #(fe_period / 2.0);
      if (fe_clock_on || fe_clk) begin
        fe_clk = ~fe_clk;
      end
    end
  end

  initial begin
    wait (started);
    #3.1;
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    wait (started);
    #7.7;
    forever #(tck_period / 2.0) tap_tck = ~tap_tck;
  end

  always @(posedge core_clk) begin
    core_cycles++;
  end

  always @(posedge ring_clk) begin
    ring_edges++;
  end

  always @(posedge tap_tck) begin
    tck_edges++;
  end

  // WATCHDOG
  initial begin
    wait (started);
    #(real'(settings[1]) * 1000.0);
    $display("watchdog: action %0d of %0d, cell %0d of %0d, pause at %0d, fe_hold %b, %0d readouts, %0d words of the next",
             current_action, action_total, next_cell, cell_total, pause_at, fe_hold, readouts_done, words_in_readout);
    fail($sformatf("watchdog expired after %0d us", settings[1]));
  end

  // The caller's process stops here, so nothing after a failure is printed.
  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $finish;
    wait (1'b0);
  endtask

  // Monitors on every clock edge report through here rather than call fail,
  // because a process that can wait is several times slower to wake.
  string fault = "";

  function automatic void report(input string reason);
    if (fault == "") begin
      fault = reason;
    end
  endfunction

  initial begin
    wait (fault != "");
    fail(fault);
  end

  // FPGA MODEL
  // Cells are driven on the falling edge and taken at the next rising edge.
  // After fe_hold is seen high two more cells go out, which the port allows,
  // unless the case makes the FPGA ignore fe_hold for some cells.
  always @(negedge fe_clk) begin
    if (started) begin
      hold_age = fe_hold ? hold_age + 1 : 0;
      if (next_cell < cell_total && next_cell < pause_at && (hold_age <= 2 || ignore_left > 0)) begin
        fe_frame <= cells[next_cell][21];
        fe_symbol <= cells[next_cell][20];
        fe_cell_re <= cells[next_cell][19:10];
        fe_cell_im <= cells[next_cell][9:0];
        fe_valid <= 1'b1;
        next_cell = next_cell + 1;
        if (ignore_left > 0) begin
          ignore_left--;
        end
      end else begin
        fe_valid <= 1'b0;
        fe_symbol <= 1'b0;
        fe_frame <= 1'b0;
      end
    end
  end

  always @(posedge fe_clk) begin
    if (fe_valid) begin
      accepted++;
    end
  end

  // PORTS IN RESET
  // While either FIFO side is in reset fe_hold is high and fe_res_valid low.
  // The soft reset bits act only outside test mode.
  always @(negedge fe_clk) begin
    if (started && !quiet && (!rst_n || ((core_soft_reset || fe_soft_reset) && !test_mode))) begin
      reset_age++;
      if (reset_age > 3 && fe_hold !== 1'b1) begin
        report("fe_hold is not high while a FIFO side is in reset");
      end
      if (reset_age > 3 && fe_res_valid !== 1'b0) begin
        report("fe_res_valid is not low while a FIFO side is in reset");
      end
    end else begin
      reset_age = 0;
    end
  end

  // RESULT COLLECTOR
  always @(negedge fe_clk) begin
    if (started && rst_n && !quiet && fe_res_last === 1'b1 && fe_res_valid !== 1'b1) begin
      report("fe_res_last is high without fe_res_valid");
    end
    if (started && rst_n && !quiet && fe_res_valid) begin
      if (discarding) begin
        words_discarded++;
      end else begin
        take_word(fe_res_data, fe_res_last);
      end
    end
  end

  function automatic void take_word(input logic [15:0] data, input logic last);
    int at;
    logic [16:0] want;

    if (words_in_readout == 0) begin
      readout_cell = next_cell;
    end
    at = expect_base + words_in_readout;
    if (at >= word_total) begin
      report($sformatf("result word 0x%04h after the %0d expected readouts", data, readouts_done));
      return;
    end
    want = expected[at][16:0];

    // The first word is judged at once, because a stray word would otherwise
    // pass as the start of a readout that a later reset cuts short.
    if (words_in_readout == 0 && {last, data} != want) begin
      report($sformatf("result word 0x%05h (bit 16 last) where readout %0d should begin with 0x%05h", {last, data}, readouts_done,
                       want));
      return;
    end
    if ({last, data} != want) begin
      if (readout_errors < 12) begin
        differences[readout_errors] = $sformatf("readout %0d word %0d (%s): got 0x%05h, expected 0x%05h (bit 16 last)",
                                                readouts_done, words_in_readout, word_name(words_in_readout), {last, data}, want);
      end
      readout_errors++;
    end
    words_in_readout++;
    if (last || want[16]) begin
      if (words_in_readout != READOUT_WORDS) begin
        report($sformatf("readout %0d ended after %0d words, expected %0d", readouts_done, words_in_readout, READOUT_WORDS));
        return;
      end
      if (readout_errors > 0) begin
        for (int i = 0; i < readout_errors && i < 12; i++) begin
          $display("%s", differences[i]);
        end
        report($sformatf("readout %0d, begun near cell %0d, differs from the model in %0d words", readouts_done, readout_cell,
                         readout_errors));
        return;
      end
      $display("readout %0d, begun near cell %0d, matches the model (%0d taken symbols)", readouts_done, readout_cell,
               expected[expect_base + 3][15:0]);
      expect_base += READOUT_WORDS;
      words_in_readout = 0;
      readouts_done++;
    end
  endfunction

  function automatic string word_name(input int index);
    string fields[4] = '{"error sum high", "error sum low", "channel I", "channel Q"};
    string header[8] = '{"header mark", "number and flags", "window start", "taken symbols", "phase 0", "phase 1", "phase 2", "phase 3"};

    if (index < 8) begin
      return header[index];
    end
    return $sformatf("carrier %0d %s", (index - 8) / 4, fields[(index - 8) % 4]);
  endfunction

  // A readout that a bench reset cuts short is dropped, with whatever trickles out until the reset ends.
  task automatic begin_discard(input string why);
    if (words_in_readout > 0) begin
      $display("readout %0d cut by %s after %0d words: discarded", readouts_done, why, words_in_readout);
    end
    words_in_readout = 0;
    readout_errors = 0;
    discarding = 1'b1;
  endtask

  task automatic end_discard();
    repeat (8) @(posedge fe_clk);
    if (words_discarded > 0) begin
      $display("%0d result words dropped during the reset", words_discarded);
    end
    words_discarded = 0;
    discarding = 1'b0;
  endtask

  // HOST RING
  typedef struct {
    logic [63:0] frame;
    logic [3:0] status;
    logic [31:0] mask;
    logic [31:0] value;
    logic [8:0] tag;                       // bit 8: the slot carries another frame's tag
    bit cleared;
    int action;
  } ring_expect_t;

  ring_expect_t ring_pending[$];
  logic [63:0] ring_response = '0;
  bit ring_busy = 1'b0;

  // A load puts the previous command's response into the shift register,
  // and the next 64 shift edges bring it out whether or not a frame follows.
  logic [63:0] ring_out = '0;
  int ring_out_count = 0;

  always @(posedge ring_clk) begin
    if (ring_load) begin
      ring_out_count = 0;
    end else if (ring_out_count < 64) begin
      ring_out[63 - ring_out_count] = ring_sdo;
      ring_out_count++;
    end
  end

  // Past the response, ring_sdo repeats ring_sdi of 64 shift edges before.
  logic [63:0] sdo_shadow = '0;
  logic [63:0] sdo_known = '0;

  always @(posedge ring_clk) begin
    if (started && rst_n && !quiet && sdo_known[63] && ring_sdo !== sdo_shadow[63]) begin
      report($sformatf("ring_sdo is %b, the ring_sdi bit of 64 shift edges before was %b", ring_sdo, sdo_shadow[63]));
    end
    if (ring_load) begin
      sdo_known = '0;
    end else begin
      sdo_shadow = {sdo_shadow[62:0], ring_sdi};
      sdo_known = {sdo_known[62:0], 1'b1};
    end
  end

  task automatic ring_shift(input logic [63:0] frame);
    wait (ring_edges >= 2);
    for (int i = 63; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_sdi <= frame[i];
    end
  endtask

  // The frame loaded now brings the response to the one before the last.
  task automatic ring_load_frame(input ring_expect_t entry);
    @(negedge ring_clk);
    ring_sdi <= 1'b0;
    if (ring_pending.size() >= 2 && quiet) begin
      void'(ring_pending.pop_front());
    end else if (ring_pending.size() >= 2) begin
      if (ring_out_count < 64) begin
        fail($sformatf("ring response incomplete before frame 0x%016h", entry.frame));
      end
      ring_check(ring_pending.pop_front(), ring_out);
    end
    ring_load <= 1'b1;
    @(negedge ring_clk);
    ring_load <= 1'b0;
    ring_pending.push_back(entry);
  endtask

  task automatic ring_check(input ring_expect_t entry, input logic [63:0] response);
    if (trace) begin
      $display("%0t ring: frame 0x%016h answered 0x%016h", $realtime, entry.frame, response);
    end
    if (entry.cleared) begin
      if (response != 64'd0) begin
        fail($sformatf("ring response after reset is 0x%016h, not cleared", response));
      end
    end else begin
      if (response[59:56] != entry.status) begin
        fail($sformatf("ring frame 0x%016h (action %0d): status %0d, expected %0d (response 0x%016h)",
                       entry.frame, entry.action, response[59:56], entry.status, response));
      end
      if (response[55:48] != (entry.tag[8] ? entry.tag[7:0] : entry.frame[55:48])) begin
        fail($sformatf("ring frame 0x%016h (action %0d): tag 0x%02h in the response", entry.frame, entry.action, response[55:48]));
      end
      if ((response[31:0] & entry.mask) != (entry.value & entry.mask)) begin
        fail($sformatf("ring frame 0x%016h (action %0d): data 0x%08h, expected 0x%08h under mask 0x%08h",
                       entry.frame, entry.action, response[31:0], entry.value, entry.mask));
      end
    end
    ring_response = response;
  endtask

  // After rst_n the shift register and the response are cleared.
  task automatic ring_restart();
    ring_edges = 0;
    ring_out_count = 0;
    sdo_shadow = '0;
    sdo_known = '1;
    core_soft_reset = 1'b0;
    fe_soft_reset = 1'b0;
    ring_pending.delete();
    repeat (2) begin
      ring_pending.push_back('{frame: 64'd0, status: 4'd0, mask: 32'd0, value: 32'd0, tag: 9'd0, cleared: 1'b1,
                               action: current_action});
    end
  endtask

  task automatic ring_lock();
    wait (!ring_busy);
    ring_busy = 1'b1;
  endtask

  task automatic ring_frame(input logic [63:0] frame, input logic [3:0] status, input logic [31:0] mask, input logic [31:0] value,
                            input int action, input logic [8:0] tag = 9'd0);
    ring_expect_t entry;

    entry.frame = frame;
    entry.status = status;
    entry.mask = mask;
    entry.value = value;
    entry.tag = tag;
    entry.cleared = 1'b0;
    entry.action = action;
    ring_lock();
    ring_shift(frame);
    if (frame[63:60] == RING_RESET && frame[1:0] != 2'b00) begin
      begin_discard("a soft reset");
    end
    ring_load_frame(entry);
    if (frame[63:60] == RING_RESET) begin
      core_soft_reset = frame[0];
      fe_soft_reset = frame[1];
    end
    if (frame[63:60] == RING_RESET && frame[1:0] == 2'b00 && discarding) begin
      end_discard();
    end
    ring_busy = 1'b0;
  endtask

  // Two NOPs bring out the responses still owed.
  task automatic ring_flush();
    repeat (2) begin
      ring_frame({RING_NOP, 60'd0}, 4'd0, 32'd0, 32'd0, current_action);
    end
  endtask

  task automatic ring_read(input logic [15:0] address, input int action, output logic [31:0] data);
    ring_frame({RING_READ_REG, 4'd0, 8'hEE, address, 32'd0}, 4'd0, 32'd0, 32'd0, action);
    ring_flush();
    data = ring_response[31:0];
  endtask

  // TEST ACCESS PORT
  bit tap_busy = 1'b0;
  bit tap_in_reset_state = 1'b1;
  longint tap_update_cycle = 0;
  longint tap_capture_cycle = 0;

  always @(tap_tdo) begin
    if (started && tap_trst_n && tap_tck && !quiet) begin
      report("tap_tdo changed while tap_tck was high, not on the falling edge");
    end
  end

  task automatic tap_cycle(input logic tms, input logic tdi, output logic tdo);
    @(negedge tap_tck);
    tap_tms <= tms;
    tap_tdi <= tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_lock();
    wait (!tap_busy);
    tap_busy = 1'b1;
    wait (tck_edges >= 2);
    if (tap_in_reset_state) begin
      logic unused;
      tap_cycle(1'b0, 1'b0, unused);
      tap_in_reset_state = 1'b0;
    end
  endtask

  task automatic tap_ir(input logic [3:0] instruction, input int action);
    logic [3:0] captured;
    logic unused;

    tap_lock();
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_cycle(i == 3, instruction[i], captured[i]);
    end
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_busy = 1'b0;
    if (captured != 4'b0001) begin
      fail($sformatf("TAP action %0d: instruction register captured %b, expected 0001", action, captured));
    end
  endtask

  // The capture edge is the one leaving Capture-DR, the update falls in Update-DR.
  task automatic tap_dr(input int length, input logic [63:0] data, output logic [63:0] captured);
    logic unused;

    tap_lock();
    captured = '0;
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_capture_cycle = core_cycles;
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1, data[i], captured[i]);
    end
    tap_cycle(1'b1, 1'b0, unused);
    @(negedge tap_tck);
    tap_update_cycle = core_cycles;
    tap_tms <= 1'b0;
    @(posedge tap_tck);
    tap_busy = 1'b0;
  endtask

  task automatic tap_poll(input int length, input logic [31:0] mask, input logic [31:0] value, input int tries, input int action,
                          output logic [63:0] captured);
    for (int n = 0; n < tries; n++) begin
      tap_dr(length, 64'd0, captured);
      if ((captured[31:0] & mask) == (value & mask)) begin
        return;
      end
    end
    fail($sformatf("TAP action %0d: register reads 0x%0h after %0d scans, expected 0x%0h under mask 0x%0h",
                   action, captured, tries, value, mask));
  endtask

  // THROUGHPUT
  // The window runs from one rise of fe_hold to another, so the cell FIFO is
  // equally full at both ends and the count is exact to a cell or two.
  task automatic throughput(input longint warmup, input longint window);
    realtime t0;
    realtime t1;
    longint a0;
    longint a1;
    real ratio;
    longint stop;
    real shown;

    stop = core_cycles + warmup;
    wait (core_cycles >= stop);
    hold_rise();
    t0 = $realtime;
    a0 = accepted;
    stop = core_cycles + window;
    wait (core_cycles >= stop);
    hold_rise();
    t1 = $realtime;
    a1 = accepted;
    ratio = (t1 - t0) / core_period / real'(a1 - a0);
    shown = real'(longint'(ratio * 1000.0)) / 1000.0;
    $display("%0d cells accepted in %0.1f core cycles", a1 - a0, (t1 - t0) / core_period);
    $display("FIGURE core_cycles_per_cell %0.3f", shown);
    if (shown > 2.0) begin
      fail($sformatf("the core takes a cell every %0.3f core cycles, more than 2.0", shown));
    end
  endtask

  task automatic hold_rise();
    longint limit;

    limit = core_cycles + 20000;
    do begin
      @(negedge fe_clk);
    end while (fe_hold && core_cycles < limit);
    do begin
      @(negedge fe_clk);
    end while (!fe_hold && core_cycles < limit);
    if (core_cycles >= limit) begin
      fail("fe_hold does not throttle the port");
    end
  endtask

  // MEMORY BIST THROUGH THE TAP
  task automatic bist_run(input logic [13:0] select, input logic [31:0] mask, input logic [31:0] value, input int action);
    logic [63:0] captured;
    longint start;
    longint cycles;

    tap_ir(IR_BIST_CONTROL, action);
    tap_dr(16, {48'd0, 2'b01, select}, captured);
    start = tap_update_cycle;
    tap_ir(IR_BIST_STATUS, action);
    for (int n = 0; n < 400; n++) begin
      tap_dr(18, 64'd0, captured);
      if (captured[14] || captured[16]) begin
        break;
      end
    end
    if (!captured[14]) begin
      fail($sformatf("BIST shows no done bit: status 0x%05h", captured[17:0]));
    end
    cycles = tap_capture_cycle - start;
    $display("BIST status 0x%05h, %0d core cycles from start to done", captured[17:0], cycles);
    $display("FIGURE bist_core_cycles %0d", cycles);
    if ((captured[31:0] & mask) != (value & mask)) begin
      fail($sformatf("BIST status 0x%05h, expected 0x%05h under mask 0x%05h", captured[17:0], value, mask));
    end
  endtask

  // RESETS
  // The test pins can be changed halfway through the low time, so that scan
  // shift ends with every register in reset.
  task automatic chip_reset(input real low_ns, input bit set_pins, input logic [1:0] pins);
    @(negedge core_clk);
    rst_n <= 1'b0;
    begin_discard("rst_n");
    ring_busy = 1'b1;
    #(low_ns / 2.0);
    if (set_pins) begin
      test_mode <= pins[0];
      scan_en <= pins[1];
    end
    #(low_ns / 2.0);
    quiet = test_mode && scan_en;
    rst_n <= 1'b1;
    ring_sdi <= 1'b0;
    ring_load <= 1'b0;
    ring_restart();
    ring_busy = 1'b0;
    end_discard();
  endtask

  task automatic tap_reset(input real low_ns);
    wait (!tap_busy);
    tap_busy = 1'b1;
    @(negedge tap_tck);
    tap_trst_n <= 1'b0;
    tap_tms <= 1'b1;
    #(low_ns);
    tap_trst_n <= 1'b1;
    tck_edges = 0;
    tap_in_reset_state = 1'b1;
    tap_busy = 1'b0;
  endtask

  // ACTIONS
  function automatic int next_pause(input int from);
    for (int a = from; a < action_total; a++) begin
      if (actions[4 * a + 1][8]) begin
        return int'(actions[4 * a][31:0]);
      end
    end
    return NEVER;
  endfunction

  task automatic act(input int a);
    logic [63:0] trigger;
    logic [63:0] op;
    logic [63:0] arg;
    logic [63:0] value;
    logic [31:0] data;
    logic [63:0] captured;
    int count;
    longint stop;

    trigger = actions[4 * a];
    op = actions[4 * a + 1];
    arg = actions[4 * a + 2];
    value = actions[4 * a + 3];
    count = int'(op[31:16]);

    case (op[7:0])
      OP_RING: begin
        if (op[10]) begin
          wait (next_cell >= int'(trigger[31:0]) - count);
        end
        ring_frame(arg, op[15:12], op[63:32], value[31:0], a, value[40:32]);

        // Cells up to the pause point would only meet the reset, so they are dropped.
        if (op[10] && next_cell < pause_at) begin
          next_cell = pause_at;
        end
      end

      OP_POLL_REG: begin
        for (int n = 0; n <= count; n++) begin
          if (n == count) begin
            fail($sformatf("action %0d: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", a, arg[15:0], data,
                           value[31:0], op[63:32]));
          end
          ring_read(arg[15:0], a, data);
          if ((data & op[63:32]) == (value[31:0] & op[63:32])) begin
            break;
          end
        end
      end

      OP_WAIT_READOUTS: begin
        wait (readouts_done >= count);
      end

      OP_WAIT_WORDS: begin
        wait (words_in_readout >= count);
      end

      OP_CHIP_RESET: begin
        chip_reset(real'(arg), value[8], value[1:0]);
      end

      OP_TAP_RESET: begin
        tap_reset(real'(arg));
      end

      OP_WAIT_CORE: begin
        stop = core_cycles + longint'(arg);
        wait (core_cycles >= stop);
      end

      OP_TAP_IR: begin
        tap_ir(arg[3:0], a);
      end

      OP_TAP_DR: begin
        tap_dr(count, arg, captured);
        if ((captured[31:0] & op[63:32]) != (value[31:0] & op[63:32])) begin
          fail($sformatf("TAP action %0d: captured 0x%0h, expected 0x%0h under mask 0x%08h", a, captured, value[31:0], op[63:32]));
        end
      end

      OP_TAP_POLL: begin
        tap_poll(count, op[63:32], value[31:0], int'(arg[63:32]), a, captured);
      end

      OP_BIST_RUN: begin
        bist_run(arg[13:0], op[63:32], value[31:0], a);
      end

      OP_IRQ: begin
        repeat (16) @(posedge ring_clk);
        if (irq !== op[16]) begin
          fail($sformatf("action %0d: irq is %b, expected %b", a, irq, op[16]));
        end
      end

      OP_HOLD: begin
        @(negedge fe_clk);
        if (fe_hold !== op[16]) begin
          fail($sformatf("action %0d: fe_hold is %b, expected %b", a, fe_hold, op[16]));
        end
      end

      OP_TEST_PINS: begin
        @(negedge fe_clk);
        test_mode <= arg[0];
        scan_en <= arg[1];
        if (arg[0] && arg[1]) begin
          quiet = 1'b1;
        end
        repeat (2) @(negedge fe_clk);
      end

      OP_CORE_CLOCK: begin
        core_clock_on = op[16];
        #(4.0 * core_period);
      end

      // The delay lets a concurrent action restart fe_clk behind a ring
      // frame, which waits for fe_clk edges once it releases a soft reset.
      OP_FE_CLOCK: begin
        #(real'(arg));
        fe_clock_on = op[16];
        #(4.0 * fe_period);
      end

      // With the core taking nothing, fe_hold may rise at ten used words at
      // the earliest, and the two cells sent after it must still fit.
      OP_STALL: begin
        stop = core_cycles + 100000;
        wait (hold_age > 4 || core_cycles >= stop);
        if (hold_age <= 4) begin
          fail($sformatf("action %0d: fe_hold does not stop the stream", a));
        end
        count = next_cell - int'(trigger[31:0]);
        $display("fe_hold stopped the stream after %0d cells", count);
        if (count < 12 || count > 16) begin
          fail($sformatf("action %0d: %0d cells were sent before fe_hold stopped the stream, not 12 to 16", a, count));
        end
        next_cell = int'(arg);
      end

      OP_IGNORE_HOLD: begin
        ignore_left = count;
      end

      OP_THROUGHPUT: begin
        throughput(longint'(arg), longint'(value));
      end

      OP_JOIN: begin
        wait (forked == 0);
      end

      OP_TIME_MARK: begin
        if (count == 0) begin
          $display("FIGURE traffic_start_ns %0.0f", $realtime);
        end else begin
          $display("FIGURE traffic_end_ns %0.0f", $realtime);
        end
      end

      OP_END: begin
        wait (forked == 0);
        ring_flush();
        if (discarding || words_in_readout > 0) begin
          fail($sformatf("a readout is unfinished at the end: %0d words", words_in_readout));
        end
        if (expect_base != word_total) begin
          fail($sformatf("%0d readouts compared, %0d expected", readouts_done, word_total / READOUT_WORDS));
        end
        $display("%0d readouts compared, %0d of %0d cells sent", readouts_done, next_cell, cell_total);
        $display("BENCH PASS");
        $finish;
        wait (1'b0);
      end

      default: begin
        fail($sformatf("action %0d has the unknown code 0x%02h", a, op[7:0]));
      end
    endcase
  endtask

  // Actions run in order. Each starts once the cell it names is due, and a
  // pausing one stops the stream before that cell until it is done.
  initial begin : sequencer
    wait (started);
    #400;
    rst_n <= 1'b1;
    ring_restart();
    #200;
    tap_trst_n <= 1'b1;
    tck_edges = 0;

    for (int a = 0; a < action_total; a++) begin
      int trigger;
      bit pause;

      current_action = a;
      trigger = int'(actions[4 * a][31:0]);
      pause = actions[4 * a + 1][8];
      pause_at = next_pause(a);
      if (pause && next_cell > trigger) begin
        fail($sformatf("action %0d should pause the stream at cell %0d, which was sent already (%0d)", a, trigger, next_cell));
      end
      if (!actions[4 * a + 1][10]) begin
        wait (next_cell >= trigger);
      end
      if (actions[4 * a + 1][9]) begin
        forked++;
        fork
          automatic int each = a;
          begin
            act(each);
            forked--;
          end
        join_none

        // Let the forked action take the ring or the TAP before the next one.
        #0.001;
      end else begin
        act(a);
      end
    end
    fail("the actions ended without an END");
  end

endmodule
