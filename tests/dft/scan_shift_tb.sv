`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 40.0;
  localparam real STROBE = 30.0;
  localparam int WALK_SPACING = 13;

  // PORTS
  logic [9:0] fe_cell_re = '0;
  logic [9:0] fe_cell_im = '0;
  logic clock = 1'b0;
  wire fe_hold;
  wire [15:0] fe_res_data;
  wire fe_res_valid;
  wire fe_res_last;
  wire irq;
  wire ring_sdo;
  wire tap_tdo;
  logic rst_n = 1'b1;
  logic tap_trst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;

  // One timing generator drives all four clock pads
  crake_mer dut (
    .fe_cell_re(fe_cell_re),
    .fe_cell_im(fe_cell_im),
    .fe_clk(clock),
    .fe_valid(1'b0),
    .fe_symbol(1'b0),
    .fe_frame(1'b0),
    .fe_hold(fe_hold),
    .fe_res_data(fe_res_data),
    .fe_res_valid(fe_res_valid),
    .fe_res_last(fe_res_last),
    .core_clk(clock),
    .rst_n(rst_n),
    .irq(irq),
    .ring_clk(clock),
    .ring_sdi(1'b0),
    .ring_sdo(ring_sdo),
    .ring_load(1'b0),
    .tap_tck(clock),
    .tap_tms(1'b0),
    .tap_tdi(1'b0),
    .tap_tdo(tap_tdo),
    .tap_trst_n(tap_trst_n),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

  initial begin
    string path;

    if ($value$plusargs("sdf=%s", path)) begin
      $sdf_annotate(path, dut);
    end
  end

  // CHAIN DESCRIPTION
  int length [CHAINS];
  int scan_in [CHAINS];
  int scan_out [CHAINS];
  int lockups [CHAINS];
  int inverted [CHAINS];
  string in_port [CHAINS];
  string out_port [CHAINS];
  int longest = 0;
  int flop_total = 0;

  task automatic read_chains(input string path);
    int file;
    int number;
    int fields;
    int in_number;
    int out_number;
    int flops;
    int latches;
    int flip;
    int found;
    string line;
    string in_name;
    string out_name;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot read %s", path);
      $fatal(1);
    end
    found = 0;
    while ($fgets(line, file)) begin
      fields = $sscanf(line, "chain %d in %d %s out %d %s flops %d lockups %d inverted %d", number, in_number, in_name,
                       out_number, out_name, flops, latches, flip);
      if (fields == 8 && number >= 0 && number < CHAINS) begin
        scan_in[number] = in_number;
        scan_out[number] = out_number;
        in_port[number] = in_name;
        out_port[number] = out_name;
        length[number] = flops;
        lockups[number] = latches;
        inverted[number] = flip;
        found++;
      end
    end
    $fclose(file);
    if (found != CHAINS) begin
      $display("SCAN FAIL %s describes %0d chains, not %0d", path, found, CHAINS);
      $fatal(1);
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (scan_in[c] < 0 || scan_in[c] > 15 || scan_out[c] < 0 || scan_out[c] > 15) begin
        $display("SCAN FAIL chain %0d has no scan input or output in the description", c);
        $fatal(1);
      end
      longest = (length[c] > longest) ? length[c] : longest;
      flop_total += length[c];
    end
  endtask

  // PATTERN
  // An alternating 0011 sequence, shifted by one bit for each chain, fills
  // every chain first. A single one per chain follows, each chain's one
  // WALK_SPACING cycles after the previous chain's, and then zeros until the
  // last one has left the longest chain.
  int fill_cycles;
  int walk_start;
  int total_cycles;

  function automatic logic stimulus(input int c, input int cycle);
    if (cycle < 0) begin
      return 1'bx;
    end
    if (cycle < fill_cycles) begin
      return 1'(((cycle + c) >> 1) & 1);
    end
    return 1'(cycle == walk_start + WALK_SPACING * c);
  endfunction

  // Scan inputs by number, 0 to 9 on fe_cell_re and 10 to 15 on fe_cell_im
  function automatic void drive(input int number, input logic value);
    if (number < 10) begin
      fe_cell_re[number] = value;
    end else begin
      fe_cell_im[number - 10] = value;
    end
  endfunction

  // MACROS IN SHIFT
  // With test_mode and scan_en high, no macro may see an enabled clock edge,
  // so every word filled at the start must still be there at the end
`ifdef MACRO_WATCH
  function automatic logic [63:0] watch_word(input int macro, input int address);
    logic [63:0] x;

    x = 64'h9E37_79B9_7F4A_7C15 * (64'(macro) * 64'h1_0000 + 64'(address + 1));
    x = x ^ (x >> 31);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    return x ^ (x >> 29);
  endfunction

  `include "macro_watch.svh"

  initial begin
    fill_watched_macros();
  end
`endif

  // CHECK
  int errors [CHAINS];
  int first_error [CHAINS];
  logic first_seen [CHAINS];
  logic first_wanted [CHAINS];

  initial begin
    string path;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL no +chains=FILE");
      $fatal(1);
    end
    read_chains(path);
    fill_cycles = longest + 64;
    walk_start = fill_cycles + 8;
    total_cycles = walk_start + WALK_SPACING * CHAINS + longest + 8;

    for (int c = 0; c < CHAINS; c++) begin
      errors[c] = 0;
      first_error[c] = -1;
    end

    // Scan inputs change at each falling edge, and the outputs are strobed
    // STROBE after the rising edge
    for (int c = 0; c < CHAINS; c++) begin
      drive(scan_in[c], stimulus(c, 0));
    end
    #(PERIOD / 2.0);
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      clock = 1'b1;
      #(PERIOD / 2.0);
      clock = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        drive(scan_in[c], stimulus(c, cycle + 1));
      end
      #(STROBE - PERIOD / 2.0);
      for (int c = 0; c < CHAINS; c++) begin
        logic wanted;
        logic seen;

        seen = fe_res_data[scan_out[c]];
        wanted = stimulus(c, cycle - length[c] + 1);
        if (wanted !== 1'bx) begin
          wanted = wanted ^ 1'(inverted[c]);
          if (seen !== wanted) begin
            if (errors[c] == 0) begin
              first_error[c] = cycle;
              first_seen[c] = seen;
              first_wanted[c] = wanted;
            end
            errors[c]++;
          end
        end
      end
      #(PERIOD - STROBE);
    end

    // REPORT
    begin
      int failed;

      failed = 0;
      for (int c = 0; c < CHAINS; c++) begin
        string result;

        result = "ok";
        if (errors[c] != 0) begin
          result = $sformatf("%0d errors, first at cycle %0d: %b, expected %b", errors[c], first_error[c], first_seen[c],
                             first_wanted[c]);
          failed++;
        end
        $display("chain %2d  %-14s -> %-16s %4d flops  %2d lockup latches  %s", c, in_port[c], out_port[c], length[c],
                 lockups[c], result);
      end
      $display("%0d shift cycles at %0.0f ns, %0d flops on %0d chains", total_cycles, PERIOD, flop_total, CHAINS);
`ifdef MACRO_WATCH
      begin
        int written;

        count_changed_words();
        written = 0;
        for (int m = 0; m < WATCHED_MACROS; m++) begin
          $display("macro %-34s %0d of %0d clock edges enabled, %0d words changed", watched_names[m],
                   enabled_edges[m], clock_edges[m], changed_words[m]);
          written += (enabled_edges[m] != 0 || changed_words[m] != 0) ? 1 : 0;
        end
        if (written != 0) begin
          $display("SCAN MACROS FAIL %0d of %0d macros enabled or written in shift", written, WATCHED_MACROS);
          $fatal(1);
        end
      end
`endif
      if (failed != 0) begin
        $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
        $fatal(1);
      end
      $display("SCAN PASS");
`ifdef MACRO_WATCH
      $display("SCAN MACROS PASS");
`endif
      $finish;
    end
  end

endmodule
