// Crake-MER chip top: pad ring, resets and the core units.
module crake_mer
  import mer_pkg::*;
#(
  parameter int CARRIERS = 4096
) (
  input  logic [9:0] fe_cell_re,
  input  logic [9:0] fe_cell_im,
  input  logic fe_clk,
  input  logic fe_valid,
  input  logic fe_symbol,
  input  logic fe_frame,
  output logic fe_hold,
  output logic [15:0] fe_res_data,
  output logic fe_res_valid,
  output logic fe_res_last,
  input  logic core_clk,
  input  logic rst_n,
  output logic irq,
  input  logic ring_clk,
  input  logic ring_sdi,
  output logic ring_sdo,
  input  logic ring_load,
  input  logic tap_tck,
  input  logic tap_tms,
  input  logic tap_tdi,
  output logic tap_tdo,
  input  logic tap_trst_n,
  input  logic test_mode,
  input  logic scan_en
);

  // PAD SIDE NETS
  logic [9:0] cell_re;
  logic [9:0] cell_im;
  logic fe_clk_core;
  logic valid_in;
  logic symbol_in;
  logic frame_in;
  logic hold_out;
  logic [15:0] res_data_out;
  logic [15:0] res_data_pad;
  logic res_valid_out;
  logic res_last_out;
  logic core_clk_core;
  logic rst_n_core;
  logic irq_out;
  logic ring_clk_core;
  logic ring_sdi_in;
  logic ring_sdo_out;
  logic ring_load_in;
  logic tap_tck_core;
  logic tap_tms_in;
  logic tap_tdi_in;
  logic tap_tdo_out;
  logic tap_trst_n_in;
  logic test_mode_in;
  logic scan_en_in;
  logic scan_shift;
  logic [15:0] scan_out;

  // RESETS
  logic core_soft_reset;
  logic fe_soft_reset;
  logic core_rst_n;
  logic core_link_rst_n;
  logic core_tap_link_rst_n;
  logic fe_rst_n;
  logic fe_link_rst_n;
  logic ring_rst_n;
  logic ring_link_rst_n;
  logic tck_rst_n;
  logic tck_link_rst_n;

  // CORE NETS
  mer_config_t cfg;
  mer_config_t active;
  logic cfg_break;
  logic hold_request;
  logic held;
  logic restart;
  logic frame_locked;
  logic fifo_overflow;
  mer_fe_cell_t fe_cell;
  mer_ti_cell_t ti_cell;
  mer_fi_cell_t fi_cell;
  mer_eq_cell_t eq_cell;
  logic res_word_valid;
  logic [15:0] res_word;
  logic res_word_last;
  logic res_space;
  logic res_link_up;
  logic res_last_sent;
  logic readout_active;
  logic sweep_active;
  logic [15:0] symbol_count;
  logic readout_done;
  logic readout_abandoned;
  logic period_restarted;
  logic class_en;
  logic class_write;
  logic level_en;
  logic level_write;
  logic [7:0] table_addr;
  logic [31:0] table_wdata;
  logic [31:0] class_rdata;
  logic [31:0] level_rdata;
  mer_bist_t bist;
  logic [MACROS-1:0] bist_select;
  logic [MACROS-1:0] bist_fail;
  logic bist_active;
  logic bist_done;
  logic bist_request;
  logic [15:0] bist_control;
  logic bist_acknowledge;
  logic [15:0] bist_status;


  // WEST PADS
  for (genvar i = 0; i < 10; i++) begin : g_cell_re
    sg13g2_IOPadIn u_pad (
      .pad(fe_cell_re[i]),
      .p2c(cell_re[i])
    );
  end

  for (genvar i = 0; i < 10; i++) begin : g_cell_im
    sg13g2_IOPadIn u_pad (
      .pad(fe_cell_im[i]),
      .p2c(cell_im[i])
    );
  end

  // SOUTH PADS
  sg13g2_IOPadIn u_pad_fe_clk (
    .pad(fe_clk),
    .p2c(fe_clk_core)
  );

  sg13g2_IOPadIn u_pad_fe_valid (
    .pad(fe_valid),
    .p2c(valid_in)
  );

  sg13g2_IOPadIn u_pad_fe_symbol (
    .pad(fe_symbol),
    .p2c(symbol_in)
  );

  sg13g2_IOPadIn u_pad_fe_frame (
    .pad(fe_frame),
    .p2c(frame_in)
  );

  sg13g2_IOPadOut30mA u_pad_fe_hold (
    .pad(fe_hold),
    .c2p(hold_out)
  );

  for (genvar i = 0; i < 16; i++) begin : g_res_data
    sg13g2_IOPadOut30mA u_pad (
      .pad(fe_res_data[i]),
      .c2p(res_data_pad[i])
    );
  end

  sg13g2_IOPadOut30mA u_pad_fe_res_valid (
    .pad(fe_res_valid),
    .c2p(res_valid_out)
  );

  sg13g2_IOPadOut30mA u_pad_fe_res_last (
    .pad(fe_res_last),
    .c2p(res_last_out)
  );

  // EAST PADS
  sg13g2_IOPadIn u_pad_core_clk (
    .pad(core_clk),
    .p2c(core_clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_core)
  );

  sg13g2_IOPadOut16mA u_pad_irq (
    .pad(irq),
    .c2p(irq_out)
  );

  sg13g2_IOPadIn u_pad_ring_clk (
    .pad(ring_clk),
    .p2c(ring_clk_core)
  );

  sg13g2_IOPadIn u_pad_ring_sdi (
    .pad(ring_sdi),
    .p2c(ring_sdi_in)
  );

  sg13g2_IOPadOut16mA u_pad_ring_sdo (
    .pad(ring_sdo),
    .c2p(ring_sdo_out)
  );

  sg13g2_IOPadIn u_pad_ring_load (
    .pad(ring_load),
    .p2c(ring_load_in)
  );

  sg13g2_IOPadIn u_pad_tap_tck (
    .pad(tap_tck),
    .p2c(tap_tck_core)
  );

  sg13g2_IOPadIn u_pad_tap_tms (
    .pad(tap_tms),
    .p2c(tap_tms_in)
  );

  sg13g2_IOPadIn u_pad_tap_tdi (
    .pad(tap_tdi),
    .p2c(tap_tdi_in)
  );

  sg13g2_IOPadOut16mA u_pad_tap_tdo (
    .pad(tap_tdo),
    .c2p(tap_tdo_out)
  );

  sg13g2_IOPadIn u_pad_tap_trst_n (
    .pad(tap_trst_n),
    .p2c(tap_trst_n_in)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_in)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(scan_en_in)
  );

  // SUPPLY PADS
  (* keep *) sg13g2_IOPadVdd u_vdd_w0 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_w1 ();
  (* keep *) sg13g2_IOPadVss u_vss_w0 ();
  (* keep *) sg13g2_IOPadVss u_vss_w1 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_w0 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss u_vss_s0 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_s2 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_s1 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_s2 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss u_vss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_e0 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_n0 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss u_vss_n0 ();
  (* keep *) sg13g2_IOPadVss u_vss_n1 ();
  // SCAN OUTPUT MUXES
  assign scan_shift = test_mode_in && scan_en_in;

  // The flow connects each chain's last flop to A1 when it stitches the chains
  assign scan_out = '0;

  for (genvar i = 0; i < 16; i++) begin : g_scan_out
    (* keep *) sg13g2_mux2_1 u_mux (
      .A0(res_data_out[i]),
      .A1(scan_out[i]),
      .S(scan_shift),
      .X(res_data_pad[i])
    );
  end

  // RESETS
  mer_resets u_resets (
    .core_clk(core_clk_core),
    .fe_clk(fe_clk_core),
    .ring_clk(ring_clk_core),
    .tap_tck(tap_tck_core),
    .rst_n(rst_n_core),
    .tap_trst_n(tap_trst_n_in),
    .core_soft_reset(core_soft_reset),
    .fe_soft_reset(fe_soft_reset),
    .test_mode(test_mode_in),
    .core_rst_n(core_rst_n),
    .core_link_rst_n(core_link_rst_n),
    .core_tap_link_rst_n(core_tap_link_rst_n),
    .fe_rst_n(fe_rst_n),
    .fe_link_rst_n(fe_link_rst_n),
    .ring_rst_n(ring_rst_n),
    .ring_link_rst_n(ring_link_rst_n),
    .tck_rst_n(tck_rst_n),
    .tck_link_rst_n(tck_link_rst_n)
  );

  // INTERFACE AND FRAME TRACKER
  mer_fe #(
    .CARRIERS(CARRIERS)
  ) u_fe (
    .fe_clk(fe_clk_core),
    .fe_rst_n(fe_rst_n),
    .fe_link_rst_n(fe_link_rst_n),
    .cell_re(cell_re),
    .cell_im(cell_im),
    .valid_in(valid_in),
    .symbol_in(symbol_in),
    .frame_in(frame_in),
    .hold_out(hold_out),
    .res_data_out(res_data_out),
    .res_valid_out(res_valid_out),
    .res_last_out(res_last_out),
    .core_clk(core_clk_core),
    .core_rst_n(core_rst_n),
    .core_link_rst_n(core_link_rst_n),
    .scan_shift(scan_shift),
    .cfg(cfg),
    .cfg_break(cfg_break),
    .hold_request(hold_request),
    .held(held),
    .active(active),
    .restart(restart),
    .frame_locked(frame_locked),
    .fifo_overflow(fifo_overflow),
    .cell_out(fe_cell),
    .res_word_valid(res_word_valid),
    .res_word(res_word),
    .res_word_last(res_word_last),
    .res_space(res_space),
    .res_link_up(res_link_up),
    .res_last_sent(res_last_sent),
    .host_en(class_en),
    .host_write(class_write),
    .host_addr(table_addr),
    .host_wdata(table_wdata),
    .host_rdata(class_rdata),
    .bist(bist),
    .bist_select(bist_select[MACRO_CLASS]),
    .bist_fail(bist_fail[MACRO_CLASS])
  );

  // TIME INTERPOLATOR
  mer_ti u_ti (
    .clk(core_clk_core),
    .rst_n(core_rst_n),
    .scan_shift(scan_shift),
    .active(active),
    .cell_in(fe_cell),
    .cell_out(ti_cell),
    .bist(bist),
    .bist_select(bist_select[MACRO_CHAN-1:MACRO_CELL]),
    .bist_fail(bist_fail[MACRO_CHAN-1:MACRO_CELL])
  );

  // FREQUENCY INTERPOLATOR
  mer_fi u_fi (
    .clk(core_clk_core),
    .rst_n(core_rst_n),
    .active(active),
    .cell_in(ti_cell),
    .cell_out(fi_cell)
  );

  // EQUALIZER AND SLICER
  mer_eq u_eq (
    .clk(core_clk_core),
    .rst_n(core_rst_n),
    .scan_shift(scan_shift),
    .cell_in(fi_cell),
    .cell_out(eq_cell),
    .host_en(level_en),
    .host_write(level_write),
    .host_addr(table_addr),
    .host_wdata(table_wdata),
    .host_rdata(level_rdata),
    .bist(bist),
    .bist_select(bist_select[MACRO_LEVEL]),
    .bist_fail(bist_fail[MACRO_LEVEL])
  );

  // ACCUMULATORS AND READOUT
  mer_acc #(
    .CARRIERS(CARRIERS)
  ) u_acc (
    .clk(core_clk_core),
    .rst_n(core_rst_n),
    .scan_shift(scan_shift),
    .active(active),
    .restart(restart),
    .cell_in(eq_cell),
    .res_word_valid(res_word_valid),
    .res_word(res_word),
    .res_word_last(res_word_last),
    .res_space(res_space),
    .res_link_up(res_link_up),
    .res_last_sent(res_last_sent),
    .readout_active(readout_active),
    .sweep_active(sweep_active),
    .symbol_count(symbol_count),
    .readout_done(readout_done),
    .readout_abandoned(readout_abandoned),
    .period_restarted(period_restarted),
    .bist(bist),
    .bist_select(bist_select[MACRO_LEVEL-1:MACRO_CHAN]),
    .bist_fail(bist_fail[MACRO_LEVEL-1:MACRO_CHAN])
  );

  // HOST RING
  mer_ring u_ring (
    .ring_clk(ring_clk_core),
    .ring_rst_n(ring_rst_n),
    .ring_link_rst_n(ring_link_rst_n),
    .ring_sdi(ring_sdi_in),
    .ring_load(ring_load_in),
    .ring_sdo(ring_sdo_out),
    .core_soft_reset(core_soft_reset),
    .fe_soft_reset(fe_soft_reset),
    .core_clk(core_clk_core),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en_in),
    .cfg(cfg),
    .cfg_break(cfg_break),
    .hold_request(hold_request),
    .held(held),
    .class_en(class_en),
    .class_write(class_write),
    .level_en(level_en),
    .level_write(level_write),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .class_rdata(class_rdata),
    .level_rdata(level_rdata),
    .frame_locked(frame_locked),
    .fifo_overflow(fifo_overflow),
    .readout_active(readout_active),
    .sweep_active(sweep_active),
    .symbol_count(symbol_count),
    .bist_active(bist_active),
    .readout_done(readout_done),
    .readout_abandoned(readout_abandoned),
    .period_restarted(period_restarted),
    .bist_done(bist_done),
    .irq(irq_out)
  );

  // TEST ACCESS PORT
  mer_tap u_tap (
    .tck(tap_tck_core),
    .tck_rst_n(tck_rst_n),
    .tck_link_rst_n(tck_link_rst_n),
    .tms(tap_tms_in),
    .tdi(tap_tdi_in),
    .tdo(tap_tdo_out),
    .bist_request(bist_request),
    .bist_control(bist_control),
    .bist_acknowledge(bist_acknowledge),
    .bist_status(bist_status)
  );

  // MEMORY BIST
  mer_mbist u_mbist (
    .clk(core_clk_core),
    .rst_n(core_rst_n),
    .link_rst_n(core_tap_link_rst_n),
    .bist_request(bist_request),
    .bist_control(bist_control),
    .bist_acknowledge(bist_acknowledge),
    .bist_status(bist_status),
    .held(held),
    .readout_active(readout_active),
    .sweep_active(sweep_active),
    .bist(bist),
    .bist_select(bist_select),
    .bist_fail(bist_fail),
    .bist_active(bist_active),
    .bist_done(bist_done)
  );

endmodule
