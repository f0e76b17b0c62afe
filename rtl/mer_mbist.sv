// March C- sequencer for the macro BIST ports and the core end of the TAP handshake.
module mer_mbist
  import mer_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic link_rst_n,
  input  logic bist_request,
  input  logic [15:0] bist_control,
  output logic bist_acknowledge,
  output logic [15:0] bist_status,
  input  logic held,
  input  logic readout_active,
  input  logic sweep_active,
  output mer_bist_t bist,
  output logic [MACROS-1:0] bist_select,
  input  logic [MACROS-1:0] bist_fail,
  output logic bist_active,
  output logic bist_done
);

  // STATUS CODES
  // Refused is sent as running and done together, so the word fits the 16-bit status path
  localparam logic [1:0] CODE_IDLE = 2'b00;
  localparam logic [1:0] CODE_DONE = 2'b01;
  localparam logic [1:0] CODE_RUNNING = 2'b10;
  localparam logic [1:0] CODE_REFUSED = 2'b11;

  localparam int CLAIM_CYCLES = 4;
  localparam int HOLDOFF_BITS = 6;

  typedef enum logic [2:0] {
    IDLE,
    CLAIM,
    ENTER,
    MARCH,
    FINISH,
    DONE
  } state_t;

  // Position of the op on the bus
  typedef enum logic [1:0] {
    FIRST,
    SECOND,
    DRAIN
  } step_t;

  state_t state;
  step_t step;
  logic [1:0] claim_count;
  logic [1:0] code;
  logic free;
  logic claim_end;
  logic refusal;
  logic report;
  logic [MACROS-1:0] fail_report;

  // Handshake
  logic request_sync;
  logic request_seen;
  logic new_request;
  logic send_pending;
  logic [HOLDOFF_BITS-1:0] holdoff;

  // March
  logic enable;
  logic memory_enable;
  logic write_enable;
  logic read_enable;
  logic [9:0] address;
  logic [2:0] element;
  logic read_pipe;
  logic expect_pipe;
  logic check;
  logic expect_bit;
  logic clear;
  logic has_read;
  logic has_write;
  logic down;
  logic last_address;
  logic address_done;
  logic finished;
  logic [2:0] next_element;
  logic [9:0] next_address;
  logic next_has_read;
  logic stall;

  // REQUEST FROM THE TAP
  mer_sync u_request_sync (
    .clk(clk),
    .rst_n(link_rst_n),
    .d(bist_request),
    .q(request_sync)
  );

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  assign new_request = request_sync != request_seen;
  assign free = held && !readout_active && !sweep_active;

  // RUN CONTROL
  assign claim_end = (state == CLAIM) && (claim_count == 2'd0);
  assign refusal = new_request && !((state == IDLE) && free);
  assign report = refusal || claim_end || (state == DONE);

  // The hold is claimed first and held checked again after it, because a hold
  // released just before the request can still show held for a few cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      claim_count <= 2'd0;
      code <= CODE_IDLE;
      bist_select <= '0;
      bist_active <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      bist_done <= 1'b0;
      if (refusal) begin
        code <= CODE_REFUSED;
      end
      case (state)
        IDLE: begin
          bist_active <= 1'b0;
          if (new_request) begin
            bist_select <= bist_control[MACROS-1:0];
          end
          if (new_request && free) begin
            state <= CLAIM;
            claim_count <= 2'(CLAIM_CYCLES - 1);
            bist_active <= 1'b1;
          end
        end
        CLAIM: begin
          claim_count <= claim_count - 2'd1;
          if (claim_end && free) begin
            state <= ENTER;
            code <= CODE_RUNNING;
          end else if (claim_end) begin
            state <= IDLE;
            code <= CODE_REFUSED;
            bist_active <= 1'b0;
          end
        end
        ENTER: begin
          state <= MARCH;
        end
        MARCH: begin
          if (finished) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (!read_enable && !read_pipe) begin
            state <= DONE;
            bist_done <= 1'b1;
          end
        end
        DONE: begin
          state <= IDLE;
          code <= CODE_DONE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // STATUS TO THE TAP
  // Each word stays on the bus for a hold-off after its toggle, long enough for
  // the TAP to sample it at 10 MHz. Words asked for meanwhile are merged.
  assign fail_report = (code == CODE_RUNNING) ? '0 : bist_fail;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      send_pending <= 1'b1;
      holdoff <= '0;
      bist_acknowledge <= 1'b0;
      bist_status <= 16'd0;
    end else begin
      if ((holdoff == '0) && send_pending) begin
        send_pending <= 1'b0;
        holdoff <= '1;
        bist_acknowledge <= !bist_acknowledge;
        bist_status <= {code, fail_report};
      end else if (holdoff != '0) begin
        holdoff <= holdoff - 1'b1;
      end
      if (report) begin
        send_pending <= 1'b1;
      end
    end
  end

  // MARCH ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign has_read = element != 3'd0;
  assign has_write = element != 3'd5;
  assign down = (element == 3'd3) || (element == 3'd4);
  assign last_address = down ? (address == 10'd0) : (address == 10'd1023);
  assign address_done = (step != FIRST) || !(has_read && has_write);
  assign finished = address_done && last_address && (element == 3'd5);
  assign next_element = last_address ? element + 3'd1 : element;
  assign next_has_read = next_element != 3'd0;

  always_comb begin
    if (!last_address) begin
      next_address = down ? address - 10'd1 : address + 10'd1;
    end else if ((element == 3'd2) || (element == 3'd3)) begin
      next_address = 10'd1023;
    end else begin
      next_address = 10'd0;
    end
  end

  // The 256-word collars qualify their compare with the address on the bus two
  // cycles after the read, so the address holds its quarter until the last read
  // of that quarter has been compared.
  assign stall = (next_address[9:8] != address[9:8]) && (read_enable || read_pipe);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      clear <= 1'b0;
      memory_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      address <= 10'd0;
      element <= 3'd0;
      step <= FIRST;
    end else begin
      clear <= 1'b0;
      memory_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      case (state)
        CLAIM: begin
          if (claim_end && free) begin
            enable <= 1'b1;
            clear <= 1'b1;
            address <= 10'd0;
            element <= 3'd0;
            step <= FIRST;
          end
        end
        ENTER: begin
          memory_enable <= 1'b1;
          write_enable <= 1'b1;
        end
        MARCH: begin
          if (!address_done) begin
            step <= SECOND;
            memory_enable <= 1'b1;
            write_enable <= 1'b1;
          end else if (finished || stall) begin
            step <= DRAIN;
          end else begin
            step <= FIRST;
            address <= next_address;
            element <= next_element;
            memory_enable <= 1'b1;
            write_enable <= !next_has_read;
            read_enable <= next_has_read;
          end
        end
        FINISH: begin
          if (!read_enable && !read_pipe) begin
            enable <= 1'b0;
          end
        end
        default: begin
          enable <= 1'b0;
        end
      endcase
    end
  end

  // COMPARE PIPELINE
  // The wrapper registers the macro output one cycle after the read edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= 1'b0;
      expect_pipe <= 1'b0;
      check <= 1'b0;
      expect_bit <= 1'b0;
    end else begin
      read_pipe <= read_enable;
      expect_pipe <= !element[0];
      check <= read_pipe;
      expect_bit <= expect_pipe;
    end
  end

  always_comb begin
    bist.en = enable;
    bist.men = memory_enable;
    bist.wen = write_enable;
    bist.ren = read_enable;
    bist.addr = address;
    bist.data = element[0];
    bist.clear = clear;
    bist.check = check;
    bist.expected = expect_bit;
  end

endmodule
