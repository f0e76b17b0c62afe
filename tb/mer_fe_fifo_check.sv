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

  // A front-end soft reset clears the front-end side at once and reaches the
  // core side through a hold that asserts at once, a two-flop synchronizer
  // and a reset synchronizer that asserts at once. The synchronizer takes two
  // edges, and one more where the request meets an edge, so the side still
  // running must show its pointers at 0 after this many of its own edges.
  localparam int CLEAR_EDGES = 3;

  // Words written since both sides last left reset, oldest first
  logic [WIDTH-1:0] written [$];

  function automatic bit in_reset();
    return write_rst_n !== 1'b1 || read_rst_n !== 1'b1;
  endfunction

  function automatic bit write_cleared();
    return {write_binary, write_gray} === '0;
  endfunction

  function automatic bit read_cleared();
    return {read_binary, read_gray} === '0;
  endfunction

  // SIDE IN RESET
  // Checked on the edges of both clocks, so that a side whose clock stands is
  // still seen from the other. One report per reset is enough.
  bit reported = 1'b0;

  task automatic report_pointers(input string edge_name, input string rule);
    if (!reported) begin
      reported = 1'b1;
      $error("%m: at a %s edge %s (write %b, read %b) the pointers are write %0d (Gray %b), read %0d (Gray %b)", edge_name,
             rule, write_rst_n, read_rst_n, write_binary, write_gray, read_binary, read_gray);
    end
  endtask

  task automatic check_reset_side(input string edge_name);
    if (!in_reset()) begin
      reported = 1'b0;
    end else if ((write_rst_n !== 1'b1 && !write_cleared()) || (read_rst_n !== 1'b1 && !read_cleared())) begin
      report_pointers(edge_name, "a side in reset has not cleared its own");
    end
  endtask

  always @(posedge write_clk) begin
    check_reset_side("write clock");
  end

  always @(posedge read_clk) begin
    check_reset_side("read clock");
  end

  // SIDE STILL RUNNING
  // Edges of its own clock since the other side entered reset
  int write_edges = 0;
  int read_edges = 0;
  int followed = 0;
  int slowest = 0;

  task automatic note_followed(input int edges);
    followed++;
    if (edges > slowest) begin
      slowest = edges;
    end
  endtask

  always @(posedge write_clk) begin
    if (write_rst_n === 1'b1 && read_rst_n !== 1'b1) begin
      write_edges++;
      if (write_edges > CLEAR_EDGES && !write_cleared()) begin
        report_pointers("write clock", $sformatf("%0d edges after the read side entered reset", write_edges - 1));
      end
    end else begin
      if (write_rst_n !== 1'b1 && write_edges > 0) begin
        note_followed(write_edges);
      end
      write_edges = 0;
    end
  end

  always @(posedge read_clk) begin
    if (read_rst_n === 1'b1 && write_rst_n !== 1'b1) begin
      read_edges++;
      if (read_edges > CLEAR_EDGES && !read_cleared()) begin
        report_pointers("read clock", $sformatf("%0d edges after the write side entered reset", read_edges - 1));
      end
    end else begin
      if (read_rst_n !== 1'b1 && read_edges > 0) begin
        note_followed(read_edges);
      end
      read_edges = 0;
    end
  end

  // WORDS ACROSS A RESET
  // A side in reset takes no word. While only the other side is in reset, the
  // running reader may still take words written before that reset, in order,
  // and a word the running writer adds is never read, because its pointers
  // clear before both sides leave reset. A word read must be the oldest one
  // written since both sides last left reset, so a stale word read after a
  // reset fails here even where no port shows it.
  int finished = 0;
  int dropped = 0;

  always @(posedge write_clk) begin
    if (write === 1'b1 && full === 1'b0) begin
      if (write_rst_n !== 1'b1) begin
        $error("%m: word %0d (0x%0h) is written with the write side in reset", write_binary[3:0], write_data);
      end else if (read_rst_n !== 1'b1) begin
        dropped++;
      end else begin
        written.push_back(write_data);
      end
    end
  end

  always @(posedge read_clk) begin
    if (read === 1'b1 && empty === 1'b0) begin
      if (read_rst_n !== 1'b1) begin
        $error("%m: word %0d (0x%0h) is read with the read side in reset", read_binary[3:0], read_data);
      end else if (written.size() == 0) begin
        $error("%m: word %0d (0x%0h) is read with write reset %b, but no word written since the last reset waits",
               read_binary[3:0], read_data, write_rst_n);
      end else begin
        if (read_data !== written[0]) begin
          $error("%m: word %0d reads 0x%0h, the oldest word written since the last reset is 0x%0h", read_binary[3:0],
                 read_data, written[0]);
        end
        if (write_rst_n !== 1'b1) begin
          finished++;
        end
        void'(written.pop_front());
      end
    end
  end

  // LEAVING RESET
  always @(posedge write_rst_n or posedge read_rst_n) begin
    if (!in_reset()) begin
      if (!(write_cleared() && read_cleared())) begin
        $error("%m: both sides leave reset with the pointers at write %0d (Gray %b), read %0d (Gray %b)", write_binary,
               write_gray, read_binary, read_gray);
      end
      written.delete();
    end
  end

  final begin
    $display("fifo check %m: %0d resets followed on the running side, at most %0d edges later, %0d words read and %0d dropped in between",
             followed, slowest, finished, dropped);
  end

endmodule

// Bound into both FIFOs in an RTL build of the bench alone. The sign-off bench
// may not reach inside the design, and it also runs on netlists.
bind mer_fe_fifo mer_fe_fifo_check #(
  .WIDTH(WIDTH)
) u_check (
  .*
);
