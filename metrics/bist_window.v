`timescale 1ns/1ps
module bist_window;

  string path;

  // The 256-word macros are enabled only while the address is below 256, so
  // the window opens when the level table's macro is enabled and closes
  // before its first 256 words are written. All 14 macros write every cycle
  // in between.
  initial begin
    if (!$value$plusargs("vcd=%s", path)) begin
      $display("WINDOW FAIL no +vcd=FILE");
      $fatal(1);
    end
    @(posedge bist_tb.dut.\u_eq.u_level.u_macro .A_BIST_MEN);
    repeat (8) @(posedge bist_tb.core_clk);
    $dumpfile(path);
    $dumpvars(2, bist_tb.dut);
    repeat (200) @(posedge bist_tb.core_clk);
    $display("WINDOW 200 core cycles to %0d ns", $time);
    $finish;
  end

endmodule
