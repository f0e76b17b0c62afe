// Reset synchronizer: asserts at once, releases two clock edges later.
module mer_reset_sync (
  input  logic clk,
  input  logic request_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  logic meta;
  logic sync;

  always_ff @(posedge clk or negedge request_n) begin
    if (!request_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // Scan controls every reset from the pad
  assign rst_n = test_mode ? test_rst_n : sync;

endmodule
