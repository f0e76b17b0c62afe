`timescale 1ns/1ps
module reset_x_tb;

  localparam real CORE_PERIOD = 9.943;
  localparam real FE_PERIOD = 36.456;
  localparam real RING_PERIOD = 80.0;
  localparam real TCK_PERIOD = 100.0;
  localparam int WINDOW_CYCLES = 600;
  localparam logic [31:0] IDCODE = 32'h0C3E_5001;

  `include "mission_harness.svh"

  // CONTROL OUTPUTS
  // Checked when the window opens and at every change inside it
  wire [5:0] controls = {fe_hold, fe_res_valid, fe_res_last, irq, ring_sdo, tap_tdo};
  string names [6] = '{"tap_tdo", "ring_sdo", "irq", "fe_res_last", "fe_res_valid", "fe_hold"};
  logic checking = 1'b0;
  int faults = 0;
  int changes = 0;
  int cycles = 0;

  function automatic void check();
    for (int i = 0; i < 6; i++) begin
      if (controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
        if (faults < 10) begin
          $display("%0.1f ns: %s is %b", $realtime, names[i], controls[i]);
        end
        faults++;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    if (checking) begin
      cycles++;
    end
  end

  always @(controls) begin
    if (checking) begin
      changes++;
      check();
    end
  end

  // SEQUENCE
  initial begin
    logic [31:0] idcode;

    #400;
    rst_n <= 1'b1;
    #0.5;
    checking = 1'b1;
    check();
    #200;
    tap_trst_n <= 1'b1;

    // Test-Logic-Reset, Run-Test/Idle, Select-DR, Capture-DR, Shift-DR, so
    // that tap_tdo carries IDCODE
    repeat (2) @(posedge tap_tck);
    idcode = '0;
    @(negedge tap_tck) tap_tms <= 1'b0;
    @(negedge tap_tck) tap_tms <= 1'b1;
    @(negedge tap_tck) tap_tms <= 1'b0;
    @(negedge tap_tck) tap_tms <= 1'b0;
    for (int i = 0; i < 32; i++) begin
      @(negedge tap_tck) tap_tms <= (i == 31);
      @(posedge tap_tck) idcode[i] = tap_tdo;
    end
    @(negedge tap_tck) tap_tms <= 1'b1;
    @(negedge tap_tck) tap_tms <= 1'b0;

    repeat (WINDOW_CYCLES) @(posedge core_clk);
    check();
    $display("%0d core cycles after rst_n, %0d changes of the control outputs, IDCODE 0x%08h", cycles, changes, idcode);
    if (faults != 0) begin
      $display("RESET X FAIL %0d unknown values on the control outputs", faults);
      $fatal(1);
    end
    if (idcode !== IDCODE) begin
      $display("RESET X FAIL IDCODE reads 0x%08h, not 0x%08h", idcode, IDCODE);
      $fatal(1);
    end
    $display("RESET X PASS");
    $finish;
  end

endmodule
