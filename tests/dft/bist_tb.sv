`timescale 1ns/1ps
module bist_tb;

  localparam real CORE_PERIOD = 9.943;
  localparam real FE_PERIOD = 36.456;
  localparam real RING_PERIOD = 80.0;
  localparam real TCK_PERIOD = 100.0;
  localparam int CYCLE_LIMIT = 25000;
  localparam int POLL_LIMIT = 200;

  // RING AND TAP CODES
  localparam logic [3:0] RING_NOP = 4'd0;
  localparam logic [3:0] RING_WRITE_REG = 4'd1;
  localparam logic [3:0] RING_READ_REG = 4'd2;
  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [31:0] HOLD = 32'h0000_0002;
  localparam logic [3:0] IR_BIST_CONTROL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [13:0] ALL_MACROS = 14'h3FFF;

  `include "mission_harness.svh"

  initial begin
    string path;

    if ($value$plusargs("sdf=%s", path)) begin
      $sdf_annotate(path, dut);
    end
  end

  // FAULTY MACRO
  // A stuck memory cell in one macro, from dft.mk's fault run, must make that
  // macro alone fail
`ifdef STUCK_CELL
  `include "stuck_cell.svh"
`else
  localparam string STUCK_MACRO = "";
  localparam string STUCK_FAULT = "";
`endif

  longint core_cycles = 0;

  always @(posedge core_clk) begin
    core_cycles++;
  end

  task automatic fail(input string reason);
    $display("BIST FAIL %s", reason);
    $fatal(1);
  endtask

  initial begin
    #2ms;
    fail("watchdog at 2 ms");
  end

  // HOST RING
  // The ring is driven as a tester does, one vector a cycle at the falling
  // edge: ring_sdo is sampled, then ring_sdi and ring_load change. A frame is
  // 64 shift vectors and a load vector, and the next frame or ring_idle must
  // follow at once, or the load repeats. A load brings the response to the
  // previous frame, so the response shifted out with a frame answers the frame
  // loaded two loads before it.
  logic [7:0] ring_tag = 8'd0;
  logic [27:0] ring_sent [$];

  task automatic ring_frame(input logic [3:0] op, input logic [15:0] address, input logic [31:0] data,
                            output logic [63:0] response, output logic [27:0] answered);
    logic [63:0] frame;

    ring_tag++;
    frame = {op, 4'd0, ring_tag, address, data};
    for (int i = 63; i >= 0; i--) begin
      @(negedge ring_clk);
      response[i] = ring_sdo;
      ring_sdi <= frame[i];
      ring_load <= 1'b0;
    end
    @(negedge ring_clk);
    ring_sdi <= 1'b0;
    ring_load <= 1'b1;
    answered = (ring_sent.size() >= 2) ? ring_sent[ring_sent.size() - 2] : 28'd0;
    ring_sent.push_back({op, address, ring_tag});
  endtask

  task automatic ring_idle();
    @(negedge ring_clk);
    ring_load <= 1'b0;
  endtask

  // TEST ACCESS PORT
  longint update_cycle = 0;
  longint capture_cycle = 0;

  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tap_tck);
    tap_tms <= tms;
    tap_tdi <= tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] instruction);
    logic [3:0] captured;
    logic bit_out;
    logic unused;

    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== 4'b0001) begin
      fail($sformatf("instruction register captured %b, not 0001", captured));
    end
  endtask

  // The capture falls at the rising edge that leaves Capture-DR, the update
  // at the falling edge in Update-DR
  task automatic tap_dr(input int length, input logic [31:0] data, output logic [31:0] captured);
    logic bit_out;
    logic unused;

    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    capture_cycle = core_cycles;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, unused);
    @(negedge tap_tck);
    update_cycle = core_cycles;
    tap_tms <= 1'b0;
    @(posedge tap_tck);
  endtask

  // STATUS DECODING
  function automatic string macro_name(input int number);
    if (number < 4) begin
      return $sformatf("u_ti.u_cell[%0d]", number);
    end else if (number < 6) begin
      return $sformatf("u_ti.u_pilot[%0d]", number - 4);
    end else if (number < 8) begin
      return $sformatf("u_acc.u_chan[%0d]", number - 6);
    end else if (number < 12) begin
      return $sformatf("u_acc.u_err[%0d]", number - 8);
    end else if (number == 12) begin
      return "u_eq.u_level";
    end
    return "u_fe.u_class";
  endfunction

  function automatic string decode(input logic [17:0] status);
    string text;

    text = $sformatf("0x%05h", status);
    text = {text, status[17] ? " pass" : "", status[16] ? " refused" : "", status[15] ? " running" : "",
            status[14] ? " done" : ""};
    for (int m = 0; m < 14; m++) begin
      if (status[m] !== 1'b0) begin
        text = {text, " fail:", macro_name(m)};
      end
    end
    return text;
  endfunction

  // PROCEDURE
  initial begin
    logic [63:0] response;
    logic [27:0] answered;
    logic status_read;
    logic [31:0] captured;
    logic unused;
    longint start_cycle;
    longint cycles;
    int polls;

    // Resets
    #400;
    rst_n <= 1'b1;
    #200;
    tap_trst_n <= 1'b1;

    // Pipeline hold through the ring, then STATUS until HELD is set and
    // neither a readout nor the sweep runs
    ring_frame(RING_WRITE_REG, CONTROL, HOLD, response, answered);
    ring_frame(RING_READ_REG, STATUS, 32'd0, response, answered);
    polls = 0;
    do begin
      ring_frame(RING_READ_REG, STATUS, 32'd0, response, answered);
      status_read = answered[27:24] == RING_READ_REG && answered[23:8] == STATUS && response[55:48] === answered[7:0]
                    && response[59:56] === 4'd0;
      polls++;
      if (polls > POLL_LIMIT) begin
        fail($sformatf("STATUS never shows HELD without readout or sweep: response 0x%016h", response));
      end
    end while (!(status_read && response[0] === 1'b1 && response[2] === 1'b0 && response[3] === 1'b0));
    ring_idle();
    $display("STATUS 0x%08h after %0d reads, core cycle %0d", response[31:0], polls, core_cycles);

    // Test-Logic-Reset to Run-Test/Idle, then start all macros
    tap_step(1'b0, 1'b0, unused);
    tap_ir(IR_BIST_CONTROL);
    tap_dr(16, {17'd0, 1'b1, ALL_MACROS}, captured);
    start_cycle = update_cycle;
    tap_ir(IR_BIST_STATUS);

    polls = 0;
    do begin
      tap_dr(18, 32'd0, captured);
      polls++;
      if (polls > POLL_LIMIT) begin
        fail($sformatf("no done after %0d status reads: %s", polls, decode(captured[17:0])));
      end
    end while (captured[14] !== 1'b1 && captured[16] !== 1'b1);
    cycles = capture_cycle - start_cycle;

    // Result
    $display("BIST_STATUS %s after %0d reads", decode(captured[17:0]), polls);
    $display("bist_core_cycles %0d from the start's Update-DR to the capture that shows done", cycles);
    for (int m = 0; m < 14; m++) begin
      $display("macro %2d  %-16s %s", m, macro_name(m), captured[m] === 1'b0 ? "pass" : "fail");
    end
    if (cycles >= CYCLE_LIMIT) begin
      fail($sformatf("%0d core cycles, not under %0d", cycles, CYCLE_LIMIT));
    end
    if (STUCK_MACRO != "") begin
      logic [17:0] wanted;

      wanted = 18'h04000;
      for (int m = 0; m < 14; m++) begin
        wanted[m] = macro_name(m) == STUCK_MACRO;
      end
      $display("%s of %s from the bench", STUCK_FAULT, STUCK_MACRO);
      if (captured[17:0] !== wanted) begin
        $display("BIST FAULT MISSED status %s, expected 0x%05h (done, %s alone failing)", decode(captured[17:0]), wanted,
                 STUCK_MACRO);
        $fatal(1);
      end
      $display("BIST FAULT DETECTED");
      $finish;
    end
    if (captured[17:0] !== 18'h24000) begin
      fail($sformatf("status %s, expected 0x24000 (pass and done, no fail bit)", decode(captured[17:0])));
    end
    $display("BIST PASS");
    $finish;
  end

endmodule
