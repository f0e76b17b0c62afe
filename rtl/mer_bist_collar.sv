// Sticky compare of one macro's read data against the March background.
module mer_bist_collar #(
  parameter int WIDTH = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic check,
  input  logic expect_bit,
  input  logic [WIDTH-1:0] rdata,
  output logic fail
);

  logic mismatch;

  assign mismatch = rdata != {WIDTH{expect_bit}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (check && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
