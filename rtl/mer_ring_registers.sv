// Core end of the host ring: command execution, registers, events and interrupt.
module mer_ring_registers
  import mer_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic command_request,
  input  logic [2:0] command_op,
  input  logic [15:0] command_address,
  input  logic [31:0] command_data,
  output logic command_acknowledge,
  output logic [3:0] response_status,
  output logic [31:0] response_data,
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
  localparam logic [2:0] OP_WRITE_REG = 3'd1;
  localparam logic [2:0] OP_READ_REG = 3'd2;
  localparam logic [2:0] OP_WRITE_CLASS = 3'd3;
  localparam logic [2:0] OP_READ_CLASS = 3'd4;
  localparam logic [2:0] OP_WRITE_LEVEL = 3'd5;
  localparam logic [2:0] OP_READ_LEVEL = 3'd6;
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_REFUSED_NOT_HELD = 4'd4;
  localparam logic [3:0] STATUS_BAD_COMMAND = 4'd5;

  // REGISTER ADDRESSES
  localparam logic [3:0] ADDRESS_ID = 4'h0;
  localparam logic [3:0] ADDRESS_CONTROL = 4'h1;
  localparam logic [3:0] ADDRESS_STATUS = 4'h2;
  localparam logic [3:0] ADDRESS_EVENTS = 4'h3;
  localparam logic [3:0] ADDRESS_IRQ_ENABLE = 4'h4;
  localparam logic [3:0] ADDRESS_WINDOW_START = 4'h5;
  localparam logic [3:0] ADDRESS_SYMBOL_CELLS = 4'h6;
  localparam logic [3:0] ADDRESS_PILOT = 4'h7;
  localparam logic [3:0] ADDRESS_DX_RECIP = 4'h8;
  localparam logic [3:0] ADDRESS_PILOT_GAIN = 4'h9;
  localparam logic [3:0] ADDRESS_PRBS_INIT = 4'hA;
  localparam logic [3:0] ADDRESS_FRAME_PN = 4'hB;
  localparam logic [3:0] ADDRESS_FRAME = 4'hC;
  localparam logic [3:0] ADDRESS_PERIOD = 4'hD;
  localparam logic [3:0] ADDRESS_CHAN_SHIFT = 4'hE;
  localparam logic [31:0] PART_ID = 32'hC3E5_0100;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    TABLE_ENABLE,
    TABLE_READ,
    TABLE_DATA
  } state_t;

  state_t state;
  logic request_sync;
  logic new_command;
  logic [2:0] op;
  logic [15:0] address;
  logic [3:0] register;
  logic [31:0] data;

  // Decoded command
  logic write_reg;
  logic read_reg;
  logic table_op;
  logic table_write;
  logic class_op;
  logic register_valid;
  logic register_writable;
  logic table_valid;
  logic bad_command;
  logic not_held;
  logic execute_ok;
  logic register_write;
  logic table_read;
  logic answer;
  logic [3:0] status_next;
  logic [31:0] data_next;
  logic [31:0] register_value;

  // Register contents
  logic [1:0] control;
  logic [5:0] events;
  logic [5:0] irq_enable;
  logic [5:0] event_set;
  logic [5:0] event_clear;
  logic [14:0] window_start;
  logic [14:0] symbol_cells;
  logic [6:0] pilot;                 // dy4, dx
  logic [15:0] dx_recip;
  logic [15:0] pilot_gain;
  logic [10:0] prbs_init;
  logic [31:0] frame_pn;
  logic [15:0] frame;                // close, skip, length
  logic [15:0] period;
  logic [3:0] chan_shift;
  logic [31:0] status_word;

  // REQUEST FROM THE RING
  mer_sync u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(command_request),
    .q(request_sync)
  );

  assign new_command = (request_sync != command_acknowledge) && (state == IDLE);

  // COMMAND CAPTURE
  mer_ring_bank #(
    .WIDTH(51)
  ) u_command (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .load(new_command),
    .d({command_op, command_address, command_data}),
    .q({op, address, data})
  );

  assign register = address[3:0];
  assign table_addr = address[7:0];
  assign table_wdata = data;

  // DECODE
  assign write_reg = op == OP_WRITE_REG;
  assign read_reg = op == OP_READ_REG;
  assign table_op = (op >= OP_WRITE_CLASS) && (op <= OP_READ_LEVEL);
  assign table_write = (op == OP_WRITE_CLASS) || (op == OP_WRITE_LEVEL);
  assign class_op = (op == OP_WRITE_CLASS) || (op == OP_READ_CLASS);
  assign register_valid = (address[15:4] == 12'd0) && (register != 4'hF);
  assign register_writable = register_valid && (register != ADDRESS_ID) && (register != ADDRESS_STATUS);
  assign table_valid = address[15:8] == 8'd0;

  assign bad_command = (write_reg && !register_writable) || (read_reg && !register_valid) || (table_op && !table_valid);

  // Require the hold request as well as held, because held falls a few cycles after it
  assign not_held = table_op && !(held && hold_request);

  assign execute_ok = (state == EXECUTE) && !bad_command && !not_held;
  assign register_write = execute_ok && write_reg;
  assign table_read = execute_ok && table_op && !table_write;
  assign answer = ((state == EXECUTE) && !table_read) || (state == TABLE_DATA);

  // SEQUENCE
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (new_command) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (table_read) begin
            state <= TABLE_ENABLE;
          end else begin
            state <= IDLE;
          end
        end
        TABLE_ENABLE: begin
          state <= TABLE_READ;
        end
        TABLE_READ: begin
          state <= TABLE_DATA;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // TABLE ACCESS
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      class_en <= 1'b0;
      class_write <= 1'b0;
      level_en <= 1'b0;
      level_write <= 1'b0;
    end else begin
      class_en <= execute_ok && table_op && class_op;
      class_write <= execute_ok && table_write && class_op;
      level_en <= execute_ok && table_op && !class_op;
      level_write <= execute_ok && table_write && !class_op;
    end
  end

  // RESPONSE
  always_comb begin
    status_next = STATUS_OK;
    if (state == EXECUTE) begin
      if (bad_command) begin
        status_next = STATUS_BAD_COMMAND;
      end else if (not_held) begin
        status_next = STATUS_REFUSED_NOT_HELD;
      end
    end
  end

  always_comb begin
    data_next = data;
    if (state == TABLE_DATA) begin
      data_next = class_op ? class_rdata : level_rdata;
    end else if (read_reg && register_valid) begin
      data_next = register_value;
    end
  end

  mer_ring_bank #(
    .WIDTH(36)
  ) u_response (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .load(answer),
    .d({status_next, data_next}),
    .q({response_status, response_data})
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      command_acknowledge <= 1'b0;
    end else if (answer) begin
      command_acknowledge <= !command_acknowledge;
    end
  end

  // CONTROL AND INTERRUPT ENABLE
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      control <= 2'd0;
      irq_enable <= 6'd0;
    end else if (register_write) begin
      if (register == ADDRESS_CONTROL) begin
        control <= data[1:0];
      end
      if (register == ADDRESS_IRQ_ENABLE) begin
        irq_enable <= data[5:0];
      end
    end
  end

  // EVENTS
  assign event_set = {bist_done, fifo_overflow, bist_done, period_restarted, readout_abandoned, readout_done};
  assign event_clear = (register_write && (register == ADDRESS_EVENTS)) ? data[5:0] : 6'd0;

  // Reset leaves TABLES_STALE set, because the tables power up with random contents
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      events <= 6'b10_0000;
    end else begin
      events <= (events & ~event_clear) | event_set;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      irq <= 1'b0;
      hold_request <= 1'b1;
      cfg_break <= 1'b0;
    end else begin
      irq <= |(events & irq_enable);
      hold_request <= control[1] || events[5] || bist_active;
      cfg_break <= (register_write && (register >= ADDRESS_WINDOW_START) && (register <= ADDRESS_FRAME)) || (execute_ok && table_write);
    end
  end

  // CONFIGURATION BANKS
  mer_ring_bank #(
    .WIDTH(15),
    .RESET_VALUE(15'd0)
  ) u_window_start (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .load(register_write && (register == ADDRESS_WINDOW_START)),
    .d(data[14:0]),
    .q(window_start)
  );

  mer_ring_bank #(
    .WIDTH(15),
    .RESET_VALUE(15'd6817)
  ) u_symbol_cells (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .load(register_write && (register == ADDRESS_SYMBOL_CELLS)),
    .d(data[14:0]),
    .q(symbol_cells)
  );

  mer_ring_bank #(
    .WIDTH(7),
    .RESET_VALUE(7'h0C)
  ) u_pilot (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .load(register_write && (register == ADDRESS_PILOT)),
    .d({data[8], data[5:0]}),
    .q(pilot)
  );

  mer_ring_bank #(
    .WIDTH(16),
    .RESET_VALUE(16'd5461)
  ) u_dx_recip (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .load(register_write && (register == ADDRESS_DX_RECIP)),
    .d(data[15:0]),
    .q(dx_recip)
  );

  mer_ring_bank #(
    .WIDTH(16),
    .RESET_VALUE(16'd3072)
  ) u_pilot_gain (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .load(register_write && (register == ADDRESS_PILOT_GAIN)),
    .d(data[15:0]),
    .q(pilot_gain)
  );

  mer_ring_bank #(
    .WIDTH(11),
    .RESET_VALUE(11'h7FF)
  ) u_prbs_init (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .load(register_write && (register == ADDRESS_PRBS_INIT)),
    .d(data[10:0]),
    .q(prbs_init)
  );

  mer_ring_bank #(
    .WIDTH(32),
    .RESET_VALUE(32'd0)
  ) u_frame_pn (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .load(register_write && (register == ADDRESS_FRAME_PN)),
    .d(data),
    .q(frame_pn)
  );

  mer_ring_bank #(
    .WIDTH(16),
    .RESET_VALUE(16'd100)
  ) u_frame (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .load(register_write && (register == ADDRESS_FRAME)),
    .d({data[20], data[18:16], data[11:0]}),
    .q(frame)
  );

  mer_ring_bank #(
    .WIDTH(16),
    .RESET_VALUE(16'd100)
  ) u_period (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .load(register_write && (register == ADDRESS_PERIOD)),
    .d(data[15:0]),
    .q(period)
  );

  mer_ring_bank #(
    .WIDTH(4),
    .RESET_VALUE(4'd4)
  ) u_chan_shift (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .load(register_write && (register == ADDRESS_CHAN_SHIFT)),
    .d(data[3:0]),
    .q(chan_shift)
  );

  always_comb begin
    cfg.window_start = window_start;
    cfg.symbol_cells = symbol_cells;
    cfg.dx = pilot[5:0];
    cfg.dy4 = pilot[6];
    cfg.dx_recip = dx_recip;
    cfg.pilot_gain = pilot_gain;
    cfg.prbs_init = prbs_init;
    cfg.frame_pn = frame_pn;
    cfg.frame_len = frame[11:0];
    cfg.frame_skip = frame[14:12];
    cfg.frame_close = frame[15];
    cfg.period = period;
    cfg.chan_shift = chan_shift;
    cfg.run = control[0];
  end

  // READ MULTIPLEXER
  assign status_word = {symbol_count, 10'd0, events[5], bist_active, sweep_active, readout_active, frame_locked, held};

  always_comb begin
    case (register)
      ADDRESS_ID: register_value = PART_ID;
      ADDRESS_CONTROL: register_value = {30'd0, control};
      ADDRESS_STATUS: register_value = status_word;
      ADDRESS_EVENTS: register_value = {26'd0, events};
      ADDRESS_IRQ_ENABLE: register_value = {26'd0, irq_enable};
      ADDRESS_WINDOW_START: register_value = {17'd0, window_start};
      ADDRESS_SYMBOL_CELLS: register_value = {17'd0, symbol_cells};
      ADDRESS_PILOT: register_value = {23'd0, pilot[6], 2'd0, pilot[5:0]};
      ADDRESS_DX_RECIP: register_value = {16'd0, dx_recip};
      ADDRESS_PILOT_GAIN: register_value = {16'd0, pilot_gain};
      ADDRESS_PRBS_INIT: register_value = {21'd0, prbs_init};
      ADDRESS_FRAME_PN: register_value = frame_pn;
      ADDRESS_FRAME: register_value = {11'd0, frame[15], 1'b0, frame[14:12], 4'd0, frame[11:0]};
      ADDRESS_PERIOD: register_value = {16'd0, period};
      ADDRESS_CHAN_SHIFT: register_value = {28'd0, chan_shift};
      default: register_value = 32'd0;
    endcase
  end

endmodule
