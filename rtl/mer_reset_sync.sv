// Reset synchronizer: asserts at once, releases two clock edges later.
module mer_reset_sync (
  input  logic clk,
  input  logic request_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  logic clear_n;
  logic meta;
  logic sync;

  // Scan controls every reset from the pad, the synchronizer's own flops too,
  // so that shifting the soft-reset flops cannot clear a chain
  assign clear_n = test_mode ? test_rst_n : request_n;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  assign rst_n = test_mode ? test_rst_n : sync;

endmodule
