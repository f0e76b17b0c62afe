// Kit flop of the capture reference, which the bench can load through its own clock.
module reference_flop (
  output Q,
  input CLK,
  input D,
  input RESET_B
);

  logic value = 1'b0;

  sg13g2_dfrbpq_1 u_cell (
    .Q(Q),
    .CLK(scan_capture_tb.loading ? scan_capture_tb.load_clock : CLK),
    .D(scan_capture_tb.loading ? value : D),
    .RESET_B(RESET_B)
  );

endmodule
