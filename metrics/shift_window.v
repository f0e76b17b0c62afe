`timescale 1ns/1ps
module shift_window;

  string path;

  initial begin
    if (!$value$plusargs("vcd=%s", path)) begin
      $display("WINDOW FAIL no +vcd=FILE");
      $fatal(1);
    end
    wait (scan_shift_tb.fill_cycles > 0);
    repeat (scan_shift_tb.longest + 4) @(posedge scan_shift_tb.clock);
    $dumpfile(path);
    $dumpvars(2, scan_shift_tb.dut);
    repeat (scan_shift_tb.fill_cycles - scan_shift_tb.longest - 8) @(posedge scan_shift_tb.clock);
    $display("WINDOW %0d shift cycles to %0d ns", scan_shift_tb.fill_cycles - scan_shift_tb.longest - 8, $time);
    $finish;
  end

endmodule
