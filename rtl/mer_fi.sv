// Frequency interpolator: channel estimate between neighbouring pilot columns.
module mer_fi
  import mer_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  mer_config_t active,
  input  mer_ti_cell_t cell_in,
  output mer_fi_cell_t cell_out
);

  localparam int LINE_DEPTH = 40;
  localparam int WAITING_BITS = 33;
  localparam int SEGMENT_DEPTH = 4;
  localparam int SEGMENT_BITS = 82;

  // One window cell in the delay line
  typedef struct packed {
    logic [9:0] y_re;
    logic [9:0] y_im;
    logic sym_start;                       // first window cell of its symbol
    logic segment_start;                   // first cell of its segment
    logic [4:0] offset;                    // 0 on a column
    logic delayed_pilot;
    logic [1:0] cell_class;
    logic take;
    logic [1:0] phase;
  } waiting_t;

  // The run of cells that share a left column, closed by the next column or a flush
  typedef struct packed {
    logic [15:0] left_re;
    logic [15:0] left_im;
    logic [16:0] span_re;                  // right column minus left, 0 after a flush
    logic [16:0] span_im;
    logic [15:0] recip;                    // DX_RECIP of the segment's symbol
  } segment_t;

  // ARRIVAL
  mer_ti_cell_t arrival;
  logic arrival_valid;

  // OPEN SEGMENT
  logic open_cells;                        // cells wait for the next column
  logic [15:0] open_left_re;
  logic [15:0] open_left_im;
  logic start_pending;                     // symbol started, no window cell yet
  logic [15:0] symbol_recip;
  logic start_flush;
  logic end_flush;
  logic closing;

  // DELAY LINE AND SEGMENTS
  waiting_t waiting_in;
  waiting_t head;
  logic line_push;
  logic line_empty;
  segment_t segment_in;
  segment_t segment_head;
  logic segment_push;
  logic segment_pop;
  logic segments_empty;
  logic segments_clear;

  // INTERPOLATION
  logic issue;
  logic pick_valid;
  logic step_valid;
  logic sum_valid;
  logic out_valid;
  waiting_t pick;
  logic [15:0] left_re;
  logic [15:0] left_im;
  logic signed [16:0] span_re;
  logic signed [16:0] span_im;
  logic [15:0] recip;
  logic [15:0] issue_recip;
  logic [20:0] fraction;                   // m R, or 2^16 on a column
  logic signed [16:0] span;
  logic signed [38:0] product;
  logic [15:0] step_re;
  logic [15:0] step_im;
  waiting_t result;
  logic [CARRIER_BITS-1:0] carrier;
  logic [15:0] h_re;
  logic [15:0] h_im;

  // ARRIVAL
  // The input is registered so that a flush caused by sym_start goes into the
  // segment FIFO one cycle ahead of the segment that the new cell may close.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= cell_in.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cell_in.valid) begin
      arrival <= cell_in;
    end
  end

  // SEGMENT CLOSING
  // A window column closes the segment it belongs to even when it is its only cell.
  assign start_flush = cell_in.valid && cell_in.sym_start && open_cells;
  assign closing = arrival_valid && arrival.column && (arrival.in_window || open_cells);
  assign end_flush = arrival_valid && arrival.in_window && !arrival.column && arrival.sym_last;

  assign segment_push = start_flush || closing || end_flush;
  assign segment_in.left_re = open_left_re;
  assign segment_in.left_im = open_left_im;
  assign segment_in.span_re = closing ? {arrival.h_re[15], arrival.h_re} - {open_left_re[15], open_left_re} : '0;
  assign segment_in.span_im = closing ? {arrival.h_im[15], arrival.h_im} - {open_left_im[15], open_left_im} : '0;
  assign segment_in.recip = symbol_recip;

  // DX_RECIP can change at the symbol mark while the previous symbol's cells
  // still wait here, so it is taken as its first cell enters and kept per segment.
  always_ff @(posedge clk) begin
    if (cell_in.valid && cell_in.sym_start) begin
      symbol_recip <= active.dx_recip;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_cells <= 1'b0;
      start_pending <= 1'b0;
    end else if (start_flush) begin
      open_cells <= 1'b0;
    end else if (arrival_valid) begin
      if (arrival.column) begin
        open_cells <= 1'b0;
      end else if (arrival.in_window) begin
        open_cells <= !arrival.sym_last;
      end
      if (arrival.in_window) begin
        start_pending <= 1'b0;
      end else if (arrival.sym_start) begin
        start_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_valid && arrival.column) begin
      open_left_re <= arrival.h_re;
      open_left_im <= arrival.h_im;
    end
  end

  // DELAY LINE
  assign line_push = arrival_valid && arrival.in_window;
  assign waiting_in.y_re = arrival.y_re;
  assign waiting_in.y_im = arrival.y_im;
  assign waiting_in.sym_start = arrival.sym_start || start_pending;
  assign waiting_in.segment_start = !open_cells;
  assign waiting_in.offset = arrival.offset;
  assign waiting_in.delayed_pilot = arrival.delayed_pilot;
  assign waiting_in.cell_class = arrival.cell_class;
  assign waiting_in.take = arrival.take;
  assign waiting_in.phase = arrival.phase;

  mer_fi_fifo #(
    .DEPTH(LINE_DEPTH),
    .POINTER_BITS(6),
    .WIDTH(WAITING_BITS)
  ) u_line (
    .clk(clk),
    .rst_n(rst_n),
    .clear(1'b0),
    .push(line_push),
    .push_data(waiting_in),
    .pop(issue),
    .head(head),
    .empty(line_empty)
  );

  // With the line empty and no cell arriving no segment can be pending. Clearing
  // the FIFO then realigns it after an overflow, which only back-to-back symbols
  // of a few cells, or Dx shrinking at a broken symbol, can cause.
  assign segments_clear = line_empty && !arrival_valid;

  mer_fi_fifo #(
    .DEPTH(SEGMENT_DEPTH),
    .POINTER_BITS(2),
    .WIDTH(SEGMENT_BITS)
  ) u_segments (
    .clk(clk),
    .rst_n(rst_n),
    .clear(segments_clear),
    .push(segment_push),
    .push_data(segment_in),
    .pop(segment_pop),
    .head(segment_head),
    .empty(segments_empty)
  );

  // ISSUE
  // The head leaves once its segment is closed, and never in the cycle after
  // another cell left, which keeps the output to one cell every two cycles.
  // With no segment open every waiting segment is closed, so the head leaves
  // even if an overflow lost its segment; the line then drains and realigns.
  assign issue = !line_empty && !pick_valid && (!head.segment_start || !segments_empty || !open_cells);
  assign segment_pop = issue && head.segment_start && !segments_empty;
  assign issue_recip = head.segment_start ? segment_head.recip : recip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      step_valid <= 1'b0;
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      pick_valid <= issue;
      step_valid <= pick_valid;
      sum_valid <= step_valid;
      out_valid <= sum_valid;
    end
  end

  // The segment registers hold the current segment between its first and last cell
  always_ff @(posedge clk) begin
    if (issue) begin
      pick <= head;
      fraction <= head.offset == 5'd0 ? 21'h10000 : head.offset * issue_recip;
    end
    if (segment_pop) begin
      left_re <= segment_head.left_re;
      left_im <= segment_head.left_im;
      span_re <= segment_head.span_re;
      span_im <= segment_head.span_im;
      recip <= segment_head.recip;
    end
  end

  // SPAN STEP
  // One multiplier takes I in the first cycle after issue and Q in the second.
  // Only bits 31:16 of the product reach the 16-bit sum.
  assign span = pick_valid ? span_re : span_im;
  assign product = span * signed'({1'b0, fraction});

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      step_re <= product[31:16];
    end
    if (step_valid) begin
      step_im <= product[31:16];
    end
  end

  // OUTPUT
  // The fields and I settle a cycle before Q and valid. h_im holds the left
  // estimate for that cycle, because the segment registers may move on. The
  // window cells of a symbol are consecutive carriers from 0, so the carrier is
  // counted here instead of being stored in the delay line.
  always_ff @(posedge clk) begin
    if (step_valid) begin
      result <= pick;
      carrier <= pick.sym_start ? '0 : carrier + 1'b1;
      h_re <= left_re + step_re;
      h_im <= left_im;
    end
    if (sum_valid) begin
      h_im <= h_im + step_im;
    end
  end

  assign cell_out.valid = out_valid;
  assign cell_out.y_re = result.y_re;
  assign cell_out.y_im = result.y_im;
  assign cell_out.sym_start = result.sym_start;
  assign cell_out.carrier = carrier;
  assign cell_out.h_re = h_re;
  assign cell_out.h_im = h_im;
  assign cell_out.delayed_pilot = result.delayed_pilot;
  assign cell_out.cell_class = result.cell_class;
  assign cell_out.take = result.take;
  assign cell_out.phase = result.phase;

endmodule
