// Register FIFO of the frequency interpolator, one push and one pop per cycle.
module mer_fi_fifo #(
  parameter int DEPTH = 40,
  parameter int POINTER_BITS = 6,
  parameter int WIDTH = 33
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic empty
);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [POINTER_BITS-1:0] write_index;
  logic [POINTER_BITS-1:0] read_index;
  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] read_next;
  logic full;
  logic accept;

  assign write_next = write_index == POINTER_BITS'(DEPTH - 1) ? '0 : write_index + 1'b1;
  assign read_next = read_index == POINTER_BITS'(DEPTH - 1) ? '0 : read_index + 1'b1;

  // A push into a full FIFO is dropped, so that a stream outside the sizing
  // loses cells instead of leaving the pointers inconsistent.
  assign accept = push && (!full || pop);

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      empty <= 1'b1;
      full <= 1'b0;
    end else if (clear) begin
      write_index <= '0;
      read_index <= '0;
      empty <= 1'b1;
      full <= 1'b0;
    end else begin
      if (accept) begin
        write_index <= write_next;
      end
      if (pop) begin
        read_index <= read_next;
      end
      if (accept && !pop) begin
        empty <= 1'b0;
        full <= write_next == read_index;
      end else if (pop && !accept) begin
        full <= 1'b0;
        empty <= read_next == write_index;
      end
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (accept) begin
      entries[write_index] <= push_data;
    end
  end

  assign head = entries[read_index];

endmodule
