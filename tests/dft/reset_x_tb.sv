`timescale 1ns/1ps
module reset_x_tb;

  localparam real CORE_PERIOD = 9.943;
  localparam real FE_PERIOD = 36.456;
  localparam real RING_PERIOD = 80.0;
  localparam real TCK_PERIOD = 100.0;
  localparam int WINDOW_CYCLES = 600;
  localparam logic [31:0] IDCODE = 32'h0C3E_5001;

  // PORTS
  logic core_clk = 1'b0;
  logic fe_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tap_tck = 1'b0;
  logic rst_n = 1'b0;
  logic tap_trst_n = 1'b0;
  logic tap_tms = 1'b1;
  wire fe_hold;
  wire [15:0] fe_res_data;
  wire fe_res_valid;
  wire fe_res_last;
  wire irq;
  wire ring_sdo;
  wire tap_tdo;

  crake_mer dut (
    .fe_cell_re(10'd0),
    .fe_cell_im(10'd0),
    .fe_clk(fe_clk),
    .fe_valid(1'b0),
    .fe_symbol(1'b0),
    .fe_frame(1'b0),
    .fe_hold(fe_hold),
    .fe_res_data(fe_res_data),
    .fe_res_valid(fe_res_valid),
    .fe_res_last(fe_res_last),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .irq(irq),
    .ring_clk(ring_clk),
    .ring_sdi(1'b0),
    .ring_sdo(ring_sdo),
    .ring_load(1'b0),
    .tap_tck(tap_tck),
    .tap_tms(tap_tms),
    .tap_tdi(1'b0),
    .tap_tdo(tap_tdo),
    .tap_trst_n(tap_trst_n),
    .test_mode(1'b0),
    .scan_en(1'b0)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(FE_PERIOD / 2.0) fe_clk = ~fe_clk;
  end

  initial begin
    #3.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #7.7;
    forever #(TCK_PERIOD / 2.0) tap_tck = ~tap_tck;
  end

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
