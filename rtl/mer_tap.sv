// IEEE 1149.1 test access port with the BIST control and status registers.
module mer_tap (
  input  logic tck,
  input  logic tck_rst_n,
  input  logic tck_link_rst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic bist_request,
  output logic [15:0] bist_control,
  input  logic bist_acknowledge,
  input  logic [15:0] bist_status
);

  // INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_BIST_CONTROL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE = 32'h0C3E_5001;

  // CONTROLLER STATES
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  logic [3:0] state;
  logic [3:0] state_next;
  logic [3:0] instruction;
  logic [3:0] instruction_shift;
  logic [31:0] data;
  logic [31:0] data_shifted;
  logic select_control;
  logic select_status;
  logic select_idcode;
  logic start;
  logic control_loaded;            // a start has loaded bist_control since tap_trst_n

  // Status from the core and local refusals
  logic acknowledge_sync;
  logic acknowledge_seen;
  logic [15:0] status;
  logic waiting;
  logic refused_here;
  logic status_done;
  logic status_running;
  logic status_refused;
  logic status_pass;
  logic [17:0] status_word;

  // CONTROLLER
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      instruction_shift <= IR_CAPTURE;
      instruction <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        instruction_shift <= IR_CAPTURE;
      end else if (state == SHIFT_IR) begin
        instruction_shift <= {tdi, instruction_shift[3:1]};
      end
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= instruction_shift;
      end
    end
  end

  // DATA REGISTERS
  // One shift register serves every data register, and TDI enters at the top of the selected length
  assign select_idcode = instruction == IR_IDCODE;
  assign select_control = instruction == IR_BIST_CONTROL;
  assign select_status = instruction == IR_BIST_STATUS;

  always_comb begin
    data_shifted = {tdi, data[31:1]};
    if (select_status) begin
      data_shifted[17] = tdi;
    end
    if (select_control) begin
      data_shifted[15] = tdi;
    end
    if (!(select_idcode || select_control || select_status)) begin
      data_shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      data <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        data <= IDCODE;
      end else if (select_control) begin
        data <= control_loaded ? {16'd0, bist_control} : 32'd0;
      end else if (select_status) begin
        data <= {14'd0, status_word};
      end else begin
        data <= 32'd0;
      end
    end else if (state == SHIFT_DR) begin
      data <= data_shifted;
    end
  end

  // TDO changes on the falling edge, half a period ahead of the tester's strobe
  always_ff @(negedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else begin
      tdo <= data[0];
    end
  end

  // BIST REQUEST
  assign start = (state == UPDATE_DR) && select_control && data[14];

  // The core reads the control word when it sees the request toggle, which
  // tap_trst_n can flip by clearing it. The word therefore has no reset, so
  // that no clear can change it while the core takes it, and a flag masks
  // it at Capture-DR until the next start.
  always_ff @(posedge tck) begin
    if (start && tck_link_rst_n) begin
      bist_control <= data[15:0];
    end
  end

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      control_loaded <= 1'b0;
    end else if (start && tck_link_rst_n) begin
      control_loaded <= 1'b1;
    end
  end

  always_ff @(posedge tck or negedge tck_link_rst_n) begin
    if (!tck_link_rst_n) begin
      bist_request <= 1'b0;
    end else if (start) begin
      bist_request <= !bist_request;
    end
  end

  // BIST STATUS
  mer_sync u_acknowledge_sync (
    .clk(tck),
    .rst_n(tck_link_rst_n),
    .d(bist_acknowledge),
    .q(acknowledge_sync)
  );

  always_ff @(posedge tck or negedge tck_link_rst_n) begin
    if (!tck_link_rst_n) begin
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_sync;
    end
  end

  always_ff @(posedge tck or negedge tck_link_rst_n) begin
    if (!tck_link_rst_n) begin
      status <= 16'd0;
    end else if (acknowledge_sync != acknowledge_seen) begin
      status <= bist_status;
    end
  end

  // A start lost to a reset of the link is reported refused here, because the core end cannot
  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      waiting <= 1'b0;
      refused_here <= 1'b0;
    end else if (start) begin
      waiting <= tck_link_rst_n;
      refused_here <= !tck_link_rst_n;
    end else if (waiting && !tck_link_rst_n) begin
      waiting <= 1'b0;
      refused_here <= 1'b1;
    end else if (acknowledge_sync != acknowledge_seen) begin
      waiting <= 1'b0;
    end
  end

  // The core codes refused as running and done together
  assign status_running = status[15] && !status[14];
  assign status_done = status[14] && !status[15];
  assign status_refused = (status[15] && status[14]) || refused_here;
  assign status_pass = status_done && (status[13:0] == 14'd0);
  assign status_word = {status_pass, status_refused, status_running, status_done, status[13:0]};

endmodule
