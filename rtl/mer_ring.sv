// Host ring: shift register and frame handling on ring_clk, execution in the core.
module mer_ring
  import mer_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_link_rst_n,
  input  logic ring_sdi,
  input  logic ring_load,
  output logic ring_sdo,
  output logic core_soft_reset,
  output logic fe_soft_reset,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  output mer_config_t cfg,
  output logic cfg_break,
  output logic hold_request,
  input  logic held,
  output logic class_en,
  output logic class_write,
  output logic level_en,
  output logic level_write,
  output logic [7:0] table_addr,
  output logic [31:0] table_wdata,
  input  logic [31:0] class_rdata,
  input  logic [31:0] level_rdata,
  input  logic frame_locked,
  input  logic fifo_overflow,
  input  logic readout_active,
  input  logic sweep_active,
  input  logic [15:0] symbol_count,
  input  logic bist_active,
  input  logic readout_done,
  input  logic readout_abandoned,
  input  logic period_restarted,
  input  logic bist_done,
  output logic irq
);

  // OPERATIONS AND STATUS CODES
  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_WRITE_REG = 4'd1;
  localparam logic [3:0] OP_READ_LEVEL = 4'd6;
  localparam logic [3:0] OP_RESET = 4'd7;
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_PENDING = 4'd1;
  localparam logic [3:0] STATUS_CORE_IN_RESET = 4'd2;
  localparam logic [3:0] STATUS_REFUSED_RESET = 4'd3;
  localparam logic [3:0] STATUS_BAD_COMMAND = 4'd5;

  logic [63:0] shift;
  logic [3:0] frame_op;
  logic crossing;

  // Command in execution and its response
  logic [3:0] command_op;
  logic [7:0] command_tag;
  logic [15:0] command_address;
  logic [31:0] command_data;
  logic [3:0] result_status;
  logic [31:0] result_data;

  // Handshake
  logic waiting;
  logic send;
  logic request;
  logic acknowledge;
  logic acknowledge_sync;
  logic [3:0] response_status;
  logic [31:0] response_data;

  // FRAME
  assign frame_op = shift[63:60];
  assign crossing = (frame_op >= OP_WRITE_REG) && (frame_op <= OP_READ_LEVEL);
  assign send = ring_load && !waiting && crossing && ring_link_rst_n;
  assign ring_sdo = shift[63];

  // The response of the previous command leaves while the next frame comes in
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift <= 64'd0;
    end else if (ring_load) begin
      shift <= {command_op, result_status, command_tag, command_address, result_data};
    end else begin
      shift <= {shift[62:0], ring_sdi};
    end
  end

  // COMMAND
  // A frame loaded while a command is pending is dropped and the pending response kept
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      command_op <= OP_NOP;
      command_tag <= 8'd0;
      command_address <= 16'd0;
      command_data <= 32'd0;
    end else if (ring_load && !waiting) begin
      command_op <= frame_op;
      command_tag <= shift[55:48];
      command_address <= shift[47:32];
      command_data <= shift[31:0];
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      result_status <= STATUS_OK;
      result_data <= 32'd0;
      waiting <= 1'b0;
    end else if (ring_load && !waiting) begin
      result_data <= shift[31:0];
      waiting <= send;
      if (send) begin
        result_status <= STATUS_PENDING;
      end else if (crossing) begin
        result_status <= STATUS_CORE_IN_RESET;
      end else if ((frame_op == OP_NOP) || (frame_op == OP_RESET)) begin
        result_status <= STATUS_OK;
      end else begin
        result_status <= STATUS_BAD_COMMAND;
      end
    end else if (waiting && !ring_link_rst_n) begin
      result_status <= STATUS_REFUSED_RESET;
      waiting <= 1'b0;
    end else if (waiting && (acknowledge_sync == request)) begin
      result_status <= response_status;
      result_data <= response_data;
      waiting <= 1'b0;
    end
  end

  // SOFT RESETS
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      core_soft_reset <= 1'b0;
      fe_soft_reset <= 1'b0;
    end else if (ring_load && !waiting && (frame_op == OP_RESET)) begin
      core_soft_reset <= shift[0];
      fe_soft_reset <= shift[1];
    end
  end

  // RING END OF THE HANDSHAKE
  always_ff @(posedge ring_clk or negedge ring_link_rst_n) begin
    if (!ring_link_rst_n) begin
      request <= 1'b0;
    end else if (send) begin
      request <= !request;
    end
  end

  mer_sync u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_link_rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // CORE END
  mer_ring_registers u_registers (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .command_request(request),
    .command_op(command_op[2:0]),
    .command_address(command_address),
    .command_data(command_data),
    .command_acknowledge(acknowledge),
    .response_status(response_status),
    .response_data(response_data),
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
    .irq(irq)
  );

endmodule
