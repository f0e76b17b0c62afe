// Square of a signed value from folded partial products.
module mer_eq_square #(
  parameter int WIDTH = 16
) (
  input  logic signed [WIDTH-1:0] value,
  output logic [2*WIDTH-2:0] square
);

  localparam int BITS = WIDTH - 1;
  localparam int OUT = 2 * WIDTH - 1;

  logic negative;
  logic [BITS-1:0] folded;                 // magnitude less one when negative
  logic [OUT-1:0] row [BITS+1];

  assign negative = value[WIDTH-1];
  assign folded = value[BITS-1:0] ^ {BITS{negative}};

  // Row i holds a_i 4^i and the cross terms a_i a_j 2^(i+j+1) for j above i
  for (genvar i = 0; i < BITS; i++) begin : g_row
    logic [OUT-1:0] terms;
    assign terms = (OUT'(1) << (2 * i)) | (OUT'(folded >> (i + 1)) << (2 * i + 2));
    assign row[i] = folded[i] ? terms : '0;
  end

  // (a + 1)^2 = a^2 + 2a + 1 for a negative value
  assign row[BITS] = negative ? OUT'({folded, 1'b1}) : '0;

  always_comb begin
    square = '0;
    for (int i = 0; i <= BITS; i++) begin
      square = square + row[i];
    end
  end

endmodule
