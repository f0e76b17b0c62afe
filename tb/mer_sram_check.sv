// SRAM wrapper checks of the own bench build (make bench-macros), bound into
// every mer_sram_* wrapper. The sign-off bench sees only the chip's ports;
// these checks look at the macro pins, which the ports cannot show.
//
// MACROS QUIET IN SHIFT
// No clock edge of a macro may find A_MEN or A_BIST_MEN high while the
// chip's test_mode and scan_en pins are both high. The pins are read from the
// bench, so that a wrapper given the wrong scan_shift is caught as well.
//
// STUCK READ BIT
// With +read_fault, A_DOUT[0] of every macro is held at 0 for the whole run,
// so that a BIST run must report every macro as failing.
module mer_sram_check (
  input logic clk,
  input logic men,
  input logic bist_men
);

  int enabled_in_shift = 0;
  logic shift_pins;

  assign shift_pins = crake_mer_tb.test_mode && crake_mer_tb.scan_en;

  always @(posedge clk) begin
    if (shift_pins === 1'b1 && (men !== 1'b0 || bist_men !== 1'b0)) begin
      enabled_in_shift++;
      if (enabled_in_shift == 1) begin
        $error("%m: a clock edge in scan shift finds A_MEN %b, A_BIST_MEN %b", men, bist_men);
      end
    end
  end

  // The name resolves upwards to the wrapper's macro instance.
  initial begin
    if ($test$plusargs("read_fault")) begin
      force u_macro.A_DOUT[0] = 1'b0;
    end
  end

endmodule

bind mer_sram_1024x64 mer_sram_check u_sram_check (
  .clk(clk),
  .men(u_macro.A_MEN),
  .bist_men(u_macro.A_BIST_MEN)
);

bind mer_sram_1024x32 mer_sram_check u_sram_check (
  .clk(clk),
  .men(u_macro.A_MEN),
  .bist_men(u_macro.A_BIST_MEN)
);

bind mer_sram_256x32 mer_sram_check u_sram_check (
  .clk(clk),
  .men(u_macro.A_MEN),
  .bist_men(u_macro.A_BIST_MEN)
);
