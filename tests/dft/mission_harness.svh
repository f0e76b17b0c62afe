// Shared by the mission-mode netlist benches (BIST through the TAP, and the
// reset check): the chip's ports, the chip, and its four clocks at their
// mission periods. The including module sets CORE_PERIOD, FE_PERIOD,
// RING_PERIOD and TCK_PERIOD. Pins that a bench leaves alone stay at their
// quiet values: resets low, TMS high, every other input low.
// PORTS
logic core_clk = 1'b0;
logic fe_clk = 1'b0;
logic ring_clk = 1'b0;
logic tap_tck = 1'b0;
logic rst_n = 1'b0;
logic tap_trst_n = 1'b0;
logic ring_sdi = 1'b0;
logic ring_load = 1'b0;
logic tap_tms = 1'b1;
logic tap_tdi = 1'b0;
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
  .ring_sdi(ring_sdi),
  .ring_sdo(ring_sdo),
  .ring_load(ring_load),
  .tap_tck(tap_tck),
  .tap_tms(tap_tms),
  .tap_tdi(tap_tdi),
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
