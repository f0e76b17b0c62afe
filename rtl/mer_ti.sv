// Time interpolator: cell history, pilot estimates and interpolation between symbols.
module mer_ti
  import mer_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_shift,
  input  mer_config_t active,
  input  mer_fe_cell_t cell_in,
  output mer_ti_cell_t cell_out,
  input  mer_bist_t bist,
  input  logic [5:0] bist_select,
  output logic [5:0] bist_fail
);

  // A cell rests two cycles in each stage register, because cells come at most every second cycle
  logic [5:1] stage_valid;
  mer_fe_cell_t read_cell;                 // cycles 1 and 2, read in flight
  mer_fe_cell_t write_cell;                // cycles 3 and 4, write back
  mer_fe_cell_t final_cell;                // cycle 5, output
  logic symbol_dy4;
  logic [15:0] symbol_gain;
  logic read_dy4;
  logic write_dy4;

  // MEMORY PORTS
  logic [63:0] cell_wdata [4];
  logic [63:0] cell_rdata [4];
  logic [63:0] pilot_wdata [2];
  logic [63:0] pilot_rdata [2];

  // PILOT ESTIMATE
  logic [9:0] pilot_y;
  logic pilot_sign;
  logic signed [10:0] pilot_value;
  logic signed [10:0] operand;             // s y, I then Q
  logic signed [27:0] product;
  logic [19:0] scaled_re;                  // s y G >>> 6, before saturation
  logic [19:0] scaled_im;
  logic [15:0] estimate_re;
  logic [15:0] estimate_im;

  // TIME INTERPOLATION
  logic [63:0] pilot_word;
  logic latest;                            // this symbol's estimate is the newer end
  logic [15:0] base_re;
  logic [15:0] base_im;
  logic [15:0] target_re;
  logic [15:0] target_im;
  logic [2:0] weight;                      // quarters of the span
  logic signed [16:0] span_re;
  logic signed [16:0] span_im;
  logic [15:0] span_base_re;
  logic [15:0] span_base_im;
  logic [2:0] span_weight;
  logic signed [19:0] weighted_re;
  logic signed [19:0] weighted_im;
  logic [15:0] interpolated_re;
  logic [15:0] interpolated_im;
  logic [19:0] delayed;
  logic [15:0] h_re;
  logic [15:0] h_im;

  function automatic logic [15:0] saturate(input logic [19:0] value);
    if (value[19:15] == {5{value[19]}}) begin
      return value[15:0];
    end
    return value[19] ? 16'h8000 : 16'h7fff;
  endfunction

  // SYMBOL SETTINGS
  // The tracker applies new settings while the last cell of the previous symbol
  // is still on its way here, so Dy and the pilot gain are taken as a symbol's
  // first cell enters and kept until the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_dy4 <= 1'b0;
      symbol_gain <= '0;
    end else if (cell_in.valid && cell_in.sym_start) begin
      symbol_dy4 <= active.dy4;
      symbol_gain <= active.pilot_gain;
    end
  end

  // STAGES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], cell_in.valid};
    end
  end

  always_ff @(posedge clk) begin
    if (cell_in.valid) begin
      read_cell <= cell_in;
      read_dy4 <= cell_in.sym_start ? active.dy4 : symbol_dy4;
    end
    if (stage_valid[2]) begin
      write_cell <= read_cell;
      write_dy4 <= read_dy4;
    end
    if (stage_valid[4]) begin
      final_cell <= write_cell;
    end
  end

  // CELL HISTORY BANKS
  // Each bank reads at the edge after the cell is taken, waits one cycle for the
  // read data register and writes at the next edge, with write data that is only
  // wiring. Consecutive window carriers use different banks, so a bank's next
  // cell reads after that write.
  for (genvar b = 0; b < 4; b++) begin : u_cell
    logic hit;
    logic enable;
    logic write;
    logic pending;                         // read done, data on its way
    logic [9:0] addr;

    assign hit = cell_in.valid && cell_in.in_window && cell_in.carrier[1:0] == 2'(b);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
        write <= 1'b0;
        pending <= 1'b0;
      end else begin
        enable <= hit || pending;
        write <= pending;
        pending <= enable && !write;
      end
    end

    always_ff @(posedge clk) begin
      if (hit) begin
        addr <= cell_in.carrier[CARRIER_BITS-1:2];
      end
    end

    assign cell_wdata[b] = {4'b0000, write_cell.y_re, write_cell.y_im, cell_rdata[b][59:20]};

    mer_sram_1024x64 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .scan_shift(scan_shift),
      .en(enable),
      .write(write),
      .addr(addr),
      .wdata(cell_wdata[b]),
      .wmask({64{1'b1}}),
      .rdata(cell_rdata[b]),
      .bist(bist),
      .bist_select(bist_select[MACRO_CELL+b]),
      .bist_fail(bist_fail[MACRO_CELL+b])
    );
  end

  // PILOT ESTIMATE BANKS
  // Same schedule as the history banks, with the write only for a pilot cell.
  for (genvar b = 0; b < 2; b++) begin : u_pilot
    logic hit;
    logic store;
    logic enable;
    logic write;
    logic pending;
    logic [9:0] addr;

    assign hit = cell_in.valid && cell_in.column && cell_in.column_index[0] == 1'(b);
    assign store = pending && read_cell.pilot;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
        write <= 1'b0;
        pending <= 1'b0;
      end else begin
        enable <= hit || store;
        write <= store;
        pending <= enable && !write;
      end
    end

    always_ff @(posedge clk) begin
      if (hit) begin
        addr <= cell_in.column_index[COLUMN_BITS-1:1];
      end
    end

    assign pilot_wdata[b] = {estimate_re, estimate_im, pilot_rdata[b][63:32]};

    mer_sram_1024x64 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .scan_shift(scan_shift),
      .en(enable),
      .write(write),
      .addr(addr),
      .wdata(pilot_wdata[b]),
      .wmask({64{1'b1}}),
      .rdata(pilot_rdata[b]),
      .bist(bist),
      .bist_select(bist_select[MACRO_PILOT-MACRO_CELL+b]),
      .bist_fail(bist_fail[MACRO_PILOT-MACRO_CELL+b])
    );
  end

  // PILOT ESTIMATE
  // Computed for every column cell, since the newest estimate also feeds the
  // interpolation of a Dy = 4 column in its pilot symbol. One multiplier takes
  // I in cycle 1 and Q in cycle 2.
  assign pilot_y = stage_valid[1] ? read_cell.y_im : cell_in.y_re;
  assign pilot_sign = stage_valid[1] ? read_cell.pilot_sign : cell_in.pilot_sign;
  assign pilot_value = signed'({pilot_y[9], pilot_y});

  always_ff @(posedge clk) begin
    operand <= pilot_sign ? -pilot_value : pilot_value;
  end

  assign product = operand * signed'({1'b0, symbol_gain});

  always_ff @(posedge clk) begin
    if (stage_valid[1] && read_cell.column) begin
      scaled_re <= product[25:6];
    end
    if (stage_valid[2] && read_cell.column) begin
      scaled_im <= product[25:6];
    end
  end

  assign estimate_re = saturate(scaled_re);
  assign estimate_im = saturate(scaled_im);

  // ENDS OF THE SPAN
  assign pilot_word = pilot_rdata[write_cell.column_index[0]];
  assign latest = write_dy4 && write_cell.pilot_age == 2'd0;
  assign base_re = latest ? pilot_word[63:48] : pilot_word[31:16];
  assign base_im = latest ? pilot_word[47:32] : pilot_word[15:0];
  assign target_re = latest ? estimate_re : pilot_word[63:48];
  assign target_im = latest ? estimate_im : pilot_word[47:32];

  // Dy = 2 is weighted in quarters too: w = 1 - a halves becomes 2 - 2a quarters
  always_comb begin
    if (write_dy4) begin
      weight = latest ? 3'd1 : {1'b0, write_cell.pilot_age} + 3'd1;
    end else begin
      weight = write_cell.pilot_age[0] ? 3'd0 : 3'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[3] && write_cell.column) begin
      span_base_re <= base_re;
      span_base_im <= base_im;
      span_re <= signed'({target_re[15], target_re}) - signed'({base_re[15], base_re});
      span_im <= signed'({target_im[15], target_im}) - signed'({base_im[15], base_im});
      span_weight <= weight;
    end
    if (stage_valid[3] && write_cell.in_window) begin
      delayed <= cell_rdata[write_cell.carrier[1:0]][19:0];
    end
  end

  // INTERPOLATION
  assign weighted_re = span_re * signed'({1'b0, span_weight});
  assign weighted_im = span_im * signed'({1'b0, span_weight});
  assign interpolated_re = span_base_re + weighted_re[17:2];
  assign interpolated_im = span_base_im + weighted_im[17:2];

  always_ff @(posedge clk) begin
    if (stage_valid[4] && write_cell.column) begin
      h_re <= interpolated_re;
      h_im <= interpolated_im;
    end
  end

  // OUTPUT
  assign cell_out.valid = stage_valid[5];
  assign cell_out.y_re = delayed[19:10];
  assign cell_out.y_im = delayed[9:0];
  assign cell_out.sym_start = final_cell.sym_start;
  assign cell_out.sym_last = final_cell.sym_last;
  assign cell_out.in_window = final_cell.in_window;
  assign cell_out.carrier = final_cell.carrier;
  assign cell_out.column = final_cell.column;
  assign cell_out.offset = final_cell.offset;
  assign cell_out.h_re = h_re;
  assign cell_out.h_im = h_im;
  assign cell_out.delayed_pilot = final_cell.delayed_pilot;
  assign cell_out.cell_class = final_cell.cell_class;
  assign cell_out.take = final_cell.take;
  assign cell_out.phase = final_cell.phase;

endmodule
