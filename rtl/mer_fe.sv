// Front-end interface, clock-crossing FIFOs, frame tracker and class map.
module mer_fe
  import mer_pkg::*;
#(
  parameter int CARRIERS = 4096
) (
  input  logic fe_clk,
  input  logic fe_rst_n,
  input  logic fe_link_rst_n,
  input  logic [9:0] cell_re,
  input  logic [9:0] cell_im,
  input  logic valid_in,
  input  logic symbol_in,
  input  logic frame_in,
  output logic hold_out,
  output logic [15:0] res_data_out,
  output logic res_valid_out,
  output logic res_last_out,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic core_link_rst_n,
  input  logic scan_shift,
  input  mer_config_t cfg,
  input  logic cfg_break,
  input  logic hold_request,
  output logic held,
  output mer_config_t active,
  output logic restart,
  output logic frame_locked,
  output logic fifo_overflow,
  output mer_fe_cell_t cell_out,
  input  logic res_word_valid,
  input  logic [15:0] res_word,
  input  logic res_word_last,
  output logic res_space,
  output logic res_link_up,
  output logic res_last_sent,
  input  logic host_en,
  input  logic host_write,
  input  logic [7:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic [31:0] host_rdata,
  input  mer_bist_t bist,
  input  logic bist_select,
  output logic bist_fail
);

  // FRONT-END DOMAIN
  logic [9:0] port_re;
  logic [9:0] port_im;
  logic port_valid;
  logic port_symbol;
  logic port_frame;
  logic core_ready;
  logic cell_write;
  logic cell_full;
  logic [4:0] cell_level;
  logic overflow_toggle;
  logic result_read;
  logic [16:0] result_read_data;
  logic result_empty;
  logic last_sent;                 // last word of a readout has left the port

  // CORE DOMAIN
  logic cell_read;
  logic [21:0] cell_read_data;
  logic cell_empty;
  logic overflow_synced;
  logic overflow_seen;
  logic result_write;
  logic [4:0] result_level;
  logic class_read;
  logic [7:0] class_address;
  logic [31:0] class_word;

  // PORT REGISTERS
  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      port_re <= '0;
      port_im <= '0;
      port_valid <= 1'b0;
      port_symbol <= 1'b0;
      port_frame <= 1'b0;
    end else begin
      port_re <= cell_re;
      port_im <= cell_im;
      port_valid <= valid_in;
      port_symbol <= symbol_in;
      port_frame <= frame_in;
    end
  end

  // CELL FIFO WRITE SIDE
  // The front end writes only once the core side is seen out of reset, because
  // the two link resets are released by separate synchronizers.
  mer_sync u_core_ready (
    .clk(fe_clk),
    .rst_n(fe_link_rst_n),
    .d(res_link_up),
    .q(core_ready)
  );

  assign cell_write = port_valid && core_ready;

  always_ff @(posedge fe_clk or negedge fe_link_rst_n) begin
    if (!fe_link_rst_n) begin
      hold_out <= 1'b1;
      overflow_toggle <= 1'b0;
    end else begin
      hold_out <= !core_ready || cell_level >= 5'd10;
      if (cell_write && cell_full) begin
        overflow_toggle <= !overflow_toggle;
      end
    end
  end

  mer_fe_fifo #(
    .WIDTH(22)
  ) u_cell_fifo (
    .write_clk(fe_clk),
    .write_rst_n(fe_link_rst_n),
    .write(cell_write),
    .write_data({port_frame, port_symbol, port_im, port_re}),
    .full(cell_full),
    .level(cell_level),
    .read_clk(core_clk),
    .read_rst_n(core_link_rst_n),
    .read(cell_read),
    .read_data(cell_read_data),
    .empty(cell_empty)
  );

  // RESULT FIFO READ SIDE
  assign result_read = !result_empty;

  always_ff @(posedge fe_clk or negedge fe_link_rst_n) begin
    if (!fe_link_rst_n) begin
      res_data_out <= '0;
      res_valid_out <= 1'b0;
      res_last_out <= 1'b0;
    end else begin
      res_valid_out <= result_read;
      if (result_read) begin
        res_data_out <= result_read_data[15:0];
        res_last_out <= result_read_data[16];
      end else begin
        res_last_out <= 1'b0;
      end
    end
  end

  // The FPGA takes a word at the edge after the port register loads it, so the
  // flag rises there. A reset before that edge leaves it low.
  always_ff @(posedge fe_clk or negedge fe_link_rst_n) begin
    if (!fe_link_rst_n) begin
      last_sent <= 1'b0;
    end else if (res_valid_out) begin
      last_sent <= res_last_out;
    end
  end

  mer_fe_fifo #(
    .WIDTH(17)
  ) u_result_fifo (
    .write_clk(core_clk),
    .write_rst_n(core_link_rst_n),
    .write(result_write),
    .write_data({res_word_last, res_word}),
    .full(),
    .level(result_level),
    .read_clk(fe_clk),
    .read_rst_n(fe_link_rst_n),
    .read(result_read),
    .read_data(result_read_data),
    .empty(result_empty)
  );

  // LINK STATUS
  always_ff @(posedge core_clk or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      res_link_up <= 1'b0;
      res_space <= 1'b0;
    end else begin
      res_link_up <= 1'b1;
      res_space <= result_level != 5'd16;
    end
  end

  assign result_write = res_word_valid && res_space;

  // Only the core reset clears this synchronizer. A front-end reset can only
  // lower the flag, and that reaches the readout state through the two flops.
  mer_sync u_last_sent_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(last_sent),
    .q(res_last_sent)
  );

  // OVERFLOW EVENT
  mer_sync u_overflow_sync (
    .clk(core_clk),
    .rst_n(core_link_rst_n),
    .d(overflow_toggle),
    .q(overflow_synced)
  );

  always_ff @(posedge core_clk or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      overflow_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow_synced;
    end
  end

  assign fifo_overflow = overflow_synced != overflow_seen;

  // FRAME TRACKER
  mer_fe_tracker #(
    .CARRIERS(CARRIERS)
  ) u_tracker (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .link_rst_n(core_link_rst_n),
    .link_up(res_link_up),
    .cfg(cfg),
    .cfg_break(cfg_break),
    .bist_running(bist.en),
    .hold_request(hold_request),
    .held(held),
    .active(active),
    .restart(restart),
    .frame_locked(frame_locked),
    .fifo_empty(cell_empty),
    .fifo_data(cell_read_data),
    .fifo_read(cell_read),
    .class_disturbed(host_en || bist.en),
    .class_read(class_read),
    .class_address(class_address),
    .class_word(class_word),
    .cell_out(cell_out)
  );

  // CLASS MAP
  // The ring drives the host port only while the pipeline is held, when the
  // tracker reads nothing, so the port needs no arbitration.
  mer_sram_256x32 u_class (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_shift(scan_shift),
    .en(host_en || class_read),
    .write(host_en && host_write),
    .addr(host_en ? host_addr : class_address),
    .wdata(host_wdata),
    .wmask('1),
    .rdata(class_word),
    .bist(bist),
    .bist_select(bist_select),
    .bist_fail(bist_fail)
  );

  assign host_rdata = class_word;

endmodule
