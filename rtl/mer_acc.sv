// Per-carrier error sums and channel averages, periods, readout and sweep.
module mer_acc
  import mer_pkg::*;
#(
  parameter int CARRIERS = 4096
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_shift,
  input  mer_config_t active,
  input  logic restart,
  input  mer_eq_cell_t cell_in,
  output logic res_word_valid,
  output logic [15:0] res_word,
  output logic res_word_last,
  input  logic res_space,
  input  logic res_link_up,
  input  logic res_last_sent,
  output logic readout_active,
  output logic sweep_active,
  output logic [15:0] symbol_count,
  output logic readout_done,
  output logic readout_abandoned,
  output logic period_restarted,
  input  mer_bist_t bist,
  input  logic [5:0] bist_select,
  output logic [5:0] bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    SWEEP,
    HEADER,
    READ,
    WAIT,
    WORDS,
    CLEAR,
    FINISH
  } state_t;

  localparam logic [15:0] HEADER_MARK = 16'hC3E5;
  localparam logic [11:0] LAST_CARRIER = 12'(CARRIERS - 1);

  // Symbol decision
  logic bist_running;
  logic abandon_period;
  logic symbol_start;
  logic count_below;
  logic count_full;
  logic readout_start;
  logic symbol_take;
  logic take_blocked;                    // no symbol start since the last abandon
  logic symbol_taken;
  logic symbol_first;
  logic cell_taken;
  logic cell_first;
  logic cell_data;
  logic cell_channel;
  logic busy;
  logic [15:0] phase_count [4];

  // Cell pipeline: arrival, issue, read data
  logic arrive_err;
  logic arrive_chan;
  logic [CARRIER_BITS-1:0] arrive_carrier;
  logic [ENERGY_BITS-1:0] arrive_energy;
  logic [15:0] arrive_h_re;
  logic [15:0] arrive_h_im;
  logic arrive_first;
  logic issue_err;
  logic issue_chan;
  logic [CARRIER_BITS-1:0] issue_carrier;
  logic [ENERGY_BITS-1:0] issue_energy;
  logic [15:0] issue_h_re;
  logic [15:0] issue_h_im;
  logic issue_first;
  logic update_err;
  logic update_chan;
  logic [CARRIER_BITS-1:0] update_carrier;
  logic [ENERGY_BITS-1:0] update_energy;
  logic signed [15:0] update_h_re;
  logic signed [15:0] update_h_im;
  logic update_first;
  logic err_conflict;
  logic chan_conflict;
  logic conflict;
  logic issue;
  logic update_write;

  // Banks
  logic [3:0] err_en;
  logic [3:0] err_write;
  logic [9:0] err_addr [4];
  logic [31:0] err_rdata [4];
  logic [31:0] err_wdata;
  logic [1:0] chan_en;
  logic [1:0] chan_write;
  logic [9:0] chan_addr [2];
  logic [63:0] chan_rdata [2];
  logic [63:0] chan_wdata;
  logic [63:0] chan_wmask;
  logic [9:0] read_word;
  logic [9:0] write_word;
  logic zero_write;

  // Sums
  logic [1:0] err_pick;
  logic chan_pick;
  logic half_pick;
  logic [31:0] err_read;
  logic [32:0] err_total;
  logic [31:0] err_sum;
  logic [63:0] chan_read;
  logic [31:0] chan_half;
  logic signed [15:0] average_re;
  logic signed [15:0] average_im;
  logic signed [16:0] delta_re;
  logic signed [16:0] delta_im;
  logic signed [16:0] move_re;
  logic signed [16:0] move_im;
  logic [15:0] next_re;
  logic [15:0] next_im;

  // Readout and sweep
  state_t state;
  logic [CARRIER_BITS-1:0] index;
  logic [2:0] step;
  logic link_lost;
  logic out_pending;
  logic out_free;
  logic [15:0] header_word;
  logic [15:0] carrier_word;
  logic [7:0] readout_number;
  logic restarted;
  logic header_restarted;
  logic header_dy4;
  logic [14:0] header_window;
  logic [15:0] header_count;

  // PERIOD ABANDON
  // BIST overwrites the banks, so its end abandons the period like a restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_running <= 1'b0;
    end else begin
      bist_running <= bist.en;
    end
  end

  assign abandon_period = restart || (bist_running && !bist.en);

  // STALE TAKE
  // A symbol decided before a break can still start here after the abandon,
  // from a cell that waited in u_fi for its right column or a symbol held
  // across BIST, so the first symbol start after an abandon is never taken.
  // No genuine take is lost, because the clean-symbol count restarts at every
  // break and the symbols that bring it back to the threshold come here first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_blocked <= 1'b0;
    end else if (abandon_period) begin
      take_blocked <= 1'b1;
    end else if (symbol_start) begin
      take_blocked <= 1'b0;
    end
  end

  // SYMBOL DECISION
  assign busy = readout_active || sweep_active;
  assign symbol_start = cell_in.valid && cell_in.sym_start;
  assign count_below = symbol_count < active.period;
  assign count_full = !count_below && symbol_count != '0;
  assign readout_start = symbol_start && !busy && count_full && !abandon_period;
  assign symbol_take = cell_in.take && active.run && !busy && count_below && !take_blocked;
  assign cell_taken = symbol_start ? symbol_take : symbol_taken;
  assign cell_first = symbol_start ? symbol_count == '0 : symbol_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_taken <= 1'b0;
      symbol_first <= 1'b0;
    end else if (abandon_period) begin
      symbol_taken <= 1'b0;
    end else if (symbol_start) begin
      symbol_taken <= symbol_take;
      symbol_first <= symbol_count == '0;
    end
  end

  // COUNTS
  // The total moves into the header when the readout starts, so STATUS shows
  // the new period at once. The phase counts wait for the header words.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= '0;
    end else if (sweep_active || readout_start) begin
      symbol_count <= '0;
    end else if (symbol_start && symbol_take) begin
      symbol_count <= symbol_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        phase_count[p] <= '0;
      end
    end else if (sweep_active || (state == FINISH && !out_pending)) begin
      for (int p = 0; p < 4; p++) begin
        phase_count[p] <= '0;
      end
    end else if (symbol_start && symbol_take) begin
      phase_count[cell_in.phase] <= phase_count[cell_in.phase] + 16'd1;
    end
  end

  // ARRIVAL
  assign cell_data = cell_in.cell_class == CLASS_DATA;
  assign cell_channel = cell_in.cell_class == CLASS_CHANNEL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_err <= 1'b0;
      arrive_chan <= 1'b0;
    end else if (cell_in.valid) begin
      arrive_err <= cell_taken && cell_data && !cell_in.delayed_pilot;
      arrive_chan <= cell_taken && (cell_data || cell_channel);
    end else if (issue || sweep_active) begin
      arrive_err <= 1'b0;
      arrive_chan <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cell_in.valid) begin
      arrive_carrier <= cell_in.carrier;
      arrive_energy <= cell_in.energy;
      arrive_h_re <= cell_in.h_re;
      arrive_h_im <= cell_in.h_im;
      arrive_first <= cell_first;
    end
  end

  // ISSUE
  // A symbol's first carrier can follow the last carrier of the previous
  // symbol in the same bank, so its read waits one cycle for that bank's
  // write. The read after a wait never meets a write.
  assign update_write = (update_err || update_chan) && !sweep_active;
  assign err_conflict = arrive_err && update_err && arrive_carrier[1:0] == update_carrier[1:0];
  assign chan_conflict = arrive_chan && update_chan && arrive_carrier[0] == update_carrier[0];
  assign conflict = err_conflict || chan_conflict;
  assign issue = (arrive_err || arrive_chan) && !conflict && !sweep_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_err <= 1'b0;
      issue_chan <= 1'b0;
      update_err <= 1'b0;
      update_chan <= 1'b0;
    end else begin
      issue_err <= issue && arrive_err;
      issue_chan <= issue && arrive_chan;
      update_err <= issue_err;
      update_chan <= issue_chan;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_carrier <= arrive_carrier;
      issue_energy <= arrive_energy;
      issue_h_re <= arrive_h_re;
      issue_h_im <= arrive_h_im;
      issue_first <= arrive_first;
    end
    update_carrier <= issue_carrier;
    update_energy <= issue_energy;
    update_h_re <= issue_h_re;
    update_h_im <= issue_h_im;
    update_first <= issue_first;
  end

  // BANK PICKS
  // The read data multiplexers select from a register to keep the select off
  // the read-modify-write path. Between cells they follow the readout carrier.
  always_ff @(posedge clk) begin
    if (issue_err || issue_chan) begin
      err_pick <= issue_carrier[1:0];
      chan_pick <= issue_carrier[0];
      half_pick <= issue_carrier[1];
    end else begin
      err_pick <= index[1:0];
      chan_pick <= index[0];
      half_pick <= index[1];
    end
  end

  // ERROR SUM
  assign err_read = err_rdata[err_pick];
  assign err_total = {1'b0, err_read} + 33'(update_energy);
  assign err_sum = err_total[32] ? '1 : err_total[31:0];

  // CHANNEL AVERAGE
  assign chan_read = chan_rdata[chan_pick];
  assign chan_half = half_pick ? chan_read[63:32] : chan_read[31:0];
  assign average_re = chan_half[31:16];
  assign average_im = chan_half[15:0];
  assign delta_re = update_h_re - average_re;
  assign delta_im = update_h_im - average_im;
  assign move_re = delta_re >>> active.chan_shift;
  assign move_im = delta_im >>> active.chan_shift;
  assign next_re = update_first ? update_h_re : 16'(average_re + move_re);
  assign next_im = update_first ? update_h_im : 16'(average_im + move_im);

  // BANK ACCESS
  assign zero_write = sweep_active || state == CLEAR;
  assign read_word = (state == READ) ? index[11:2] : arrive_carrier[11:2];
  assign write_word = update_write ? update_carrier[11:2] : index[11:2];
  assign err_wdata = zero_write ? '0 : err_sum;
  assign chan_wdata = zero_write ? '0 : {next_re, next_im, next_re, next_im};

  always_comb begin
    if (sweep_active) begin
      chan_wmask = '1;
    end else if (half_pick) begin
      chan_wmask = {{32{1'b1}}, 32'd0};
    end else begin
      chan_wmask = {32'd0, {32{1'b1}}};
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      err_write[b] = sweep_active;
      err_en[b] = sweep_active;
      if (update_write && update_err && update_carrier[1:0] == 2'(b)) begin
        err_write[b] = 1'b1;
        err_en[b] = 1'b1;
      end
      if (state == CLEAR && index[1:0] == 2'(b)) begin
        err_write[b] = 1'b1;
        err_en[b] = 1'b1;
      end
      if (issue && arrive_err && arrive_carrier[1:0] == 2'(b)) begin
        err_en[b] = 1'b1;
      end
      if (state == READ && index[1:0] == 2'(b)) begin
        err_en[b] = 1'b1;
      end
      err_addr[b] = err_write[b] ? write_word : read_word;
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      chan_write[c] = sweep_active;
      chan_en[c] = sweep_active;
      if (update_write && update_chan && update_carrier[0] == 1'(c)) begin
        chan_write[c] = 1'b1;
        chan_en[c] = 1'b1;
      end
      if (state == CLEAR && index[0] == 1'(c)) begin
        chan_write[c] = 1'b1;
        chan_en[c] = 1'b1;
      end
      if (issue && arrive_chan && arrive_carrier[0] == 1'(c)) begin
        chan_en[c] = 1'b1;
      end
      if (state == READ && index[0] == 1'(c)) begin
        chan_en[c] = 1'b1;
      end
      chan_addr[c] = chan_write[c] ? write_word : read_word;
    end
  end

  // MEMORIES
  for (genvar b = 0; b < 4; b++) begin : u_err
    mer_sram_1024x32 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .scan_shift(scan_shift),
      .en(err_en[b]),
      .write(err_write[b]),
      .addr(err_addr[b]),
      .wdata(err_wdata),
      .wmask({32{1'b1}}),
      .rdata(err_rdata[b]),
      .bist(bist),
      .bist_select(bist_select[2+b]),
      .bist_fail(bist_fail[2+b])
    );
  end

  for (genvar c = 0; c < 2; c++) begin : u_chan
    mer_sram_1024x64 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .scan_shift(scan_shift),
      .en(chan_en[c]),
      .write(chan_write[c]),
      .addr(chan_addr[c]),
      .wdata(chan_wdata),
      .wmask(chan_wmask),
      .rdata(chan_rdata[c]),
      .bist(bist),
      .bist_select(bist_select[c]),
      .bist_fail(bist_fail[c])
    );
  end

  // READOUT WORDS
  assign out_free = !out_pending || res_space;
  assign res_word_valid = out_pending && res_space;
  assign link_lost = readout_active && !res_link_up;

  always_comb begin
    case (step)
      3'd0: header_word = HEADER_MARK;
      3'd1: header_word = {readout_number, 6'd0, header_dy4, header_restarted};
      3'd2: header_word = {1'b0, header_window};
      3'd3: header_word = header_count;
      3'd4: header_word = phase_count[0];
      3'd5: header_word = phase_count[1];
      3'd6: header_word = phase_count[2];
      default: header_word = phase_count[3];
    endcase
  end

  always_comb begin
    case (step[1:0])
      2'd0: carrier_word = err_read[31:16];
      2'd1: carrier_word = err_read[15:0];
      2'd2: carrier_word = chan_half[31:16];
      default: carrier_word = chan_half[15:0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_pending <= 1'b0;
      res_word_last <= 1'b0;
    end else if (link_lost) begin
      out_pending <= 1'b0;
    end else if (state == HEADER && out_free) begin
      out_pending <= 1'b1;
      res_word_last <= 1'b0;
    end else if (state == WORDS && out_free) begin
      out_pending <= 1'b1;
      res_word_last <= step[1:0] == 2'd3 && index == LAST_CARRIER;
    end else if (res_space) begin
      out_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == HEADER && out_free) begin
      res_word <= header_word;
    end else if (state == WORDS && out_free) begin
      res_word <= carrier_word;
    end
  end

  // HEADER FIELDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restarted <= 1'b0;
      header_restarted <= 1'b0;
      header_dy4 <= 1'b0;
      header_window <= '0;
      header_count <= '0;
    end else if (readout_start) begin
      restarted <= 1'b0;
      header_restarted <= restarted;
      header_count <= symbol_count;
      header_dy4 <= active.dy4;
      header_window <= active.window_start;
    end else if (abandon_period) begin
      restarted <= 1'b1;
    end
  end

  // READOUT AND SWEEP
  // The sweep steps index by four, so index[11:2] walks the bank words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SWEEP;
      index <= '0;
      step <= '0;
      readout_number <= '0;
      readout_done <= 1'b0;
      readout_abandoned <= 1'b0;
    end else begin
      readout_done <= 1'b0;
      readout_abandoned <= 1'b0;
      if (link_lost) begin
        state <= SWEEP;
        index <= '0;
        readout_number <= readout_number + 8'd1;
        readout_abandoned <= 1'b1;
      end else begin
        case (state)
          IDLE: begin
            if (abandon_period) begin
              state <= SWEEP;
              index <= '0;
            end else if (readout_start) begin
              state <= HEADER;
              step <= '0;
            end
          end
          SWEEP: begin
            index <= index + 12'd4;
            if (index[11:2] == '1) begin
              state <= IDLE;
            end
          end
          // The header takes eight cycles or more, long enough for the last
          // accumulated cells to write back before the first carrier is read.
          HEADER: begin
            if (out_free) begin
              step <= step + 3'd1;
              if (step == 3'd7) begin
                state <= READ;
                index <= '0;
              end
            end
          end
          READ: begin
            state <= WAIT;
          end
          WAIT: begin
            state <= WORDS;
            step <= '0;
          end
          WORDS: begin
            if (out_free) begin
              step <= step + 3'd1;
              if (step[1:0] == 2'd3) begin
                state <= CLEAR;
              end
            end
          end
          CLEAR: begin
            if (index == LAST_CARRIER) begin
              state <= FINISH;
            end else begin
              index <= index + 12'd1;
              state <= READ;
            end
          end
          // The readout stays active until its last word has left the port
          // register, so that a front-end reset up to then abandons it.
          default: begin
            if (res_last_sent) begin
              state <= IDLE;
              readout_number <= readout_number + 8'd1;
              readout_done <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  assign readout_active = state != IDLE && state != SWEEP;
  assign sweep_active = state == SWEEP;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_restarted <= 1'b0;
    end else begin
      period_restarted <= abandon_period;
    end
  end

endmodule
