module mer_fe_fifo_check #(
  parameter int WIDTH = 22
) (
  input logic write_clk,
  input logic write_rst_n,
  input logic write,
  input logic [WIDTH-1:0] write_data,
  input logic full,
  input logic [4:0] write_binary,
  input logic [4:0] write_gray,
  input logic read_clk,
  input logic read_rst_n,
  input logic read,
  input logic [WIDTH-1:0] read_data,
  input logic empty,
  input logic [4:0] read_binary,
  input logic [4:0] read_gray
);

  // Words written since both sides last left reset, oldest first
  logic [WIDTH-1:0] written [$];

  function automatic bit in_reset();
    return write_rst_n !== 1'b1 || read_rst_n !== 1'b1;
  endfunction

  // BOTH POINTER SETS CLEARED
  // Checked on the edges of both clocks, so that a side whose clock stands is
  // still seen from the other. One report per reset is enough.
  bit reported = 1'b0;

  task automatic check_cleared(input string edge_name);
    if (!in_reset()) begin
      reported = 1'b0;
    end else if ({write_binary, write_gray, read_binary, read_gray} !== '0 && !reported) begin
      reported = 1'b1;
      $error("%m: at a %s edge with a side in reset (write %b, read %b) the pointers are write %0d (Gray %b), read %0d (Gray %b)",
             edge_name, write_rst_n, read_rst_n, write_binary, write_gray, read_binary, read_gray);
    end
  endtask

  always @(posedge write_clk) begin
    check_cleared("write clock");
  end

  always @(posedge read_clk) begin
    check_cleared("read clock");
  end

  // WORD ORDER
  // A word read must be the oldest one written since the last reset, so a
  // stale word read after a reset fails here even where no port shows it.
  always @(negedge write_rst_n or negedge read_rst_n) begin
    written.delete();
  end

  always @(posedge write_clk) begin
    if (in_reset()) begin
      written.delete();
    end else if (write === 1'b1 && full === 1'b0) begin
      written.push_back(write_data);
    end
  end

  always @(posedge read_clk) begin
    if (in_reset()) begin
      written.delete();
    end else if (read === 1'b1 && empty === 1'b0) begin
      if (written.size() == 0) begin
        $error("%m: word %0d (0x%0h) is read, but no word written since the last reset waits", read_binary[3:0],
               read_data);
      end else begin
        if (read_data !== written[0]) begin
          $error("%m: word %0d reads 0x%0h, the oldest word written since the last reset is 0x%0h", read_binary[3:0],
                 read_data, written[0]);
        end
        void'(written.pop_front());
      end
    end
  end

endmodule

// Bound into both FIFOs in an RTL build of the bench alone. The sign-off bench
// may not reach inside the design, and it also runs on netlists.
bind mer_fe_fifo mer_fe_fifo_check #(
  .WIDTH(WIDTH)
) u_check (
  .*
);
