`timescale 1ns/1ps
module scan_capture_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 512;
  localparam int OUTPUTS = 22;
  localparam real PERIOD = 40.0;
  localparam real CLOCK_FALL = 20.0;
  localparam real DRIVE = 20.0;
  localparam real STROBE = 30.0;
  localparam int REPORT_LIMIT = 8;

  // CAPTURE ORDER
  // One capture cycle for each domain: the ports' registers, the core, the
  // host ring, then the TAP
  localparam int FE = 0;
  localparam int CORE = 1;
  localparam int RING = 2;
  localparam int TCK = 3;
  int capture_order [4] = '{FE, CORE, RING, TCK};
  string domain_names [4] = '{"fe_clk", "core_clk", "ring_clk", "tap_tck"};

  // TESTER PINS
  logic [9:0] fe_cell_re = '0;
  logic [9:0] fe_cell_im = '0;
  logic fe_valid = 1'b0;
  logic fe_symbol = 1'b0;
  logic fe_frame = 1'b0;
  logic ring_sdi = 1'b0;
  logic ring_load = 1'b0;
  logic tap_tms = 1'b0;
  logic tap_tdi = 1'b0;
  logic rst_n = 1'b1;
  logic tap_trst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [3:0] clocks = '0;
  wire [OUTPUTS-1:0] outputs;

  crake_mer dut (
    .fe_cell_re(fe_cell_re),
    .fe_cell_im(fe_cell_im),
    .fe_clk(clocks[FE]),
    .fe_valid(fe_valid),
    .fe_symbol(fe_symbol),
    .fe_frame(fe_frame),
    .fe_hold(outputs[21]),
    .fe_res_data(outputs[20:5]),
    .fe_res_valid(outputs[4]),
    .fe_res_last(outputs[3]),
    .core_clk(clocks[CORE]),
    .rst_n(rst_n),
    .irq(outputs[2]),
    .ring_clk(clocks[RING]),
    .ring_sdi(ring_sdi),
    .ring_sdo(outputs[1]),
    .ring_load(ring_load),
    .tap_tck(clocks[TCK]),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(outputs[0]),
    .tap_trst_n(tap_trst_n),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

  // REFERENCE
  // The synthesized netlist before scan insertion, on the same inputs. Its
  // clocks run in the capture cycles alone and it never shifts: the bench loads
  // each pattern's state into its flops directly.
  logic [3:0] reference_clocks = '0;
  logic loading = 1'b0;
  logic load_clock = 1'b0;
  wire [OUTPUTS-1:0] reference_outputs;

  crake_mer_reference reference (
    .fe_cell_re(fe_cell_re),
    .fe_cell_im(fe_cell_im),
    .fe_clk(reference_clocks[FE]),
    .fe_valid(fe_valid),
    .fe_symbol(fe_symbol),
    .fe_frame(fe_frame),
    .fe_hold(reference_outputs[21]),
    .fe_res_data(reference_outputs[20:5]),
    .fe_res_valid(reference_outputs[4]),
    .fe_res_last(reference_outputs[3]),
    .core_clk(reference_clocks[CORE]),
    .rst_n(rst_n),
    .irq(reference_outputs[2]),
    .ring_clk(reference_clocks[RING]),
    .ring_sdi(ring_sdi),
    .ring_sdo(reference_outputs[1]),
    .ring_load(ring_load),
    .tap_tck(reference_clocks[TCK]),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(reference_outputs[0]),
    .tap_trst_n(tap_trst_n),
    .test_mode(1'b1),
    .scan_en(1'b0)
  );

  function automatic string output_name(input int i);
    if (i == 21) return "fe_hold";
    if (i >= 5) return $sformatf("fe_res_data[%0d]", i - 5);
    case (i)
      4: return "fe_res_valid";
      3: return "fe_res_last";
      2: return "irq";
      1: return "ring_sdo";
      default: return "tap_tdo";
    endcase
  endfunction

  initial begin
    string path;

    if ($value$plusargs("sdf=%s", path)) begin
      $sdf_annotate(path, dut);
    end
  end

  // CHAIN TABLES
  int scan_in [CHAINS];
  int scan_out [CHAINS];
  int out_inverted [CHAINS];
  int length [CHAINS];
  string names [CHAINS][MAX_LENGTH + 1];
  logic polarity [CHAINS][MAX_LENGTH + 1];
  logic state [CHAINS][MAX_LENGTH + 1];
  logic expected [CHAINS][MAX_LENGTH + 1];
  int longest = 0;
  int seed = 1;

  function automatic logic [63:0] macro_word(input int macro, input int address);
    logic [63:0] x;

    x = 64'h9E37_79B9_7F4A_7C15 * (64'(seed) * 64'h1_0000_0000 + 64'(macro) * 64'h1_0000 + 64'(address + 1));
    x = x ^ (x >> 31);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    return x ^ (x >> 29);
  endfunction

  `include "capture_tables.svh"

  function automatic string port_name(input int number);
    if (number < 10) begin
      return $sformatf("fe_cell_re[%0d]", number);
    end
    return $sformatf("fe_cell_im[%0d]", number - 10);
  endfunction

  function automatic void drive(input int number, input logic value);
    if (number < 10) begin
      fe_cell_re[number] = value;
    end else begin
      fe_cell_im[number - 10] = value;
    end
  endfunction

  // Bit applied at load cycle t of the longest chain's count. A shorter chain
  // takes padding first, which falls off its end.
  function automatic logic load_bit(input int c, input int t);
    int k;

    k = longest - t;
    if (k > length[c]) begin
      return 1'b0;
    end
    return state[c][k] ^ polarity[c][k];
  endfunction

  // CHECKS
  int compared [CHAINS];
  int errors [CHAINS];
  int unknown = 0;
  int output_errors = 0;
  int output_strobes = 0;
  int reports = 0;

  // Strobe s of an unload sees the flop s places before the chain's end
  task automatic check_unload(input int pattern, input int s);
    for (int c = 0; c < CHAINS; c++) begin
      int k;
      logic wanted;
      logic seen;

      k = length[c] - s;
      if (k < 1) begin
        continue;
      end
      wanted = expected[c][k] ^ out_inverted[c][0] ^ polarity[c][k];
      seen = outputs[5 + scan_out[c]];
      compared[c]++;
      if (wanted !== 1'b0 && wanted !== 1'b1) begin
        unknown++;
      end
      if (seen !== wanted) begin
        errors[c]++;
        if (reports < REPORT_LIMIT) begin
          $display("pattern %0d chain %0d flop %0d %s: unloaded %b, reference captured %b", pattern, c, k, names[c][k],
                   seen, wanted);
          reports++;
        end
      end
    end
  endtask

  task automatic check_outputs(input int pattern, input int domain);
    output_strobes++;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (outputs[i] !== reference_outputs[i] || (outputs[i] !== 1'b0 && outputs[i] !== 1'b1)) begin
        output_errors++;
        if (reports < REPORT_LIMIT) begin
          $display("pattern %0d after the %s pulse: %s is %b, reference %b", pattern, domain_names[domain],
                   output_name(i), outputs[i], reference_outputs[i]);
          reports++;
        end
      end
    end
  endtask

  // PROCEDURE
  // Every cycle is PERIOD long. A pulsed clock rises at 0 and falls at
  // CLOCK_FALL, inputs change at DRIVE and outputs are strobed at STROBE.
  int patterns = 2;

  initial begin
    int shift_cycles;
    int macros_differing;
    int macro_writes;
    string first_macro;
    int failed;

    void'($value$plusargs("patterns=%d", patterns));
    void'($value$plusargs("seed=%d", seed));
    shift_cycles = 0;
    foreach (polarity[c, k]) begin
      polarity[c][k] = 1'b0;
    end
    describe_chains();
    for (int c = 0; c < CHAINS; c++) begin
      longest = (length[c] > longest) ? length[c] : longest;
      compared[c] = 0;
      errors[c] = 0;
    end
    fill_macros();

    for (int p = 0; p <= patterns; p++) begin
      int pattern_seed;
      int changed;
      logic [19:0] capture_inputs;

      // The next pattern's state, or zeros behind the last unload
      pattern_seed = seed * 7919 + p;
      for (int c = 0; c < CHAINS; c++) begin
        for (int k = 1; k <= length[c]; k++) begin
          state[c][k] = (p < patterns) ? 1'($random(pattern_seed)) : 1'b0;
        end
      end
      capture_inputs = $random(pattern_seed);

      // scan_en rises in a cycle without clocks, and the strobe sees the last
      // flop of each chain
      scan_en = 1'b1;
      #(DRIVE);
      for (int c = 0; c < CHAINS; c++) begin
        drive(scan_in[c], load_bit(c, 0));
      end
      #(STROBE - DRIVE);
      if (p > 0) begin
        check_unload(p - 1, 0);
      end
      #(PERIOD - STROBE);

      // Load this pattern while the last one is unloaded
      for (int t = 0; t < longest; t++) begin
        clocks = 4'b1111;
        #(CLOCK_FALL);
        clocks = 4'b0000;
        for (int c = 0; c < CHAINS; c++) begin
          drive(scan_in[c], (t + 1 < longest) ? load_bit(c, t + 1) : 1'b0);
        end
        #(STROBE - CLOCK_FALL);
        if (p > 0) begin
          check_unload(p - 1, t + 1);
        end
        #(PERIOD - STROBE);
      end
      shift_cycles += longest + 1;
      if (p == patterns) begin
        break;
      end

      // scan_en falls in a cycle without clocks, the functional inputs take
      // the pattern's values and the reference takes the loaded state
      scan_en = 1'b0;
      load_clock = 1'b0;
      loading = 1'b1;
      load_reference();
      #1;
      load_clock = 1'b1;
      #1;
      loading = 1'b0;
      #(DRIVE - 2);
      {fe_cell_re, fe_cell_im} = {capture_inputs[9:0], capture_inputs[19:10]};
      {fe_valid, fe_symbol, fe_frame, ring_sdi, ring_load, tap_tms, tap_tdi} = 7'($random(pattern_seed));
      #(PERIOD - DRIVE);

      // Capture cycles
      for (int i = 0; i < 4; i++) begin
        clocks[capture_order[i]] = 1'b1;
        reference_clocks[capture_order[i]] = 1'b1;
        #(CLOCK_FALL);
        clocks = 4'b0000;
        reference_clocks = 4'b0000;
        #(STROBE - CLOCK_FALL);
        check_outputs(p, capture_order[i]);
        #(PERIOD - STROBE);
      end
      sample_reference();
      changed = 0;
      for (int c = 0; c < CHAINS; c++) begin
        for (int k = 1; k <= length[c]; k++) begin
          changed += (expected[c][k] !== state[c][k]) ? 1 : 0;
        end
      end
      {fe_cell_re, fe_cell_im} = '0;
      {fe_valid, fe_symbol, fe_frame, ring_sdi, ring_load, tap_tms, tap_tdi} = '0;
      $display("pattern %0d loaded in %0d shift cycles, captured on %s, %s, %s, %s, %0d flops changed", p, longest,
               domain_names[capture_order[0]], domain_names[capture_order[1]], domain_names[capture_order[2]],
               domain_names[capture_order[3]], changed);
    end

    // REPORT
    compare_macros(macros_differing, first_macro, macro_writes);
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d  %-14s -> fe_res_data[%0d]  %4d flops  %5d responses  %0d errors", c, port_name(scan_in[c]),
               scan_out[c], length[c], compared[c], errors[c]);
      failed += (errors[c] != 0 || compared[c] != patterns * length[c]) ? 1 : 0;
    end
    $display("outputs: %0d strobes of %0d outputs, %0d differ from the reference", output_strobes, OUTPUTS,
             output_errors);
    $display("macros: %0d words written in capture, %0d words of %0d macros differ from the reference %s", macro_writes,
             macros_differing, MACRO_COUNT, first_macro);
    if (failed != 0 || output_errors != 0 || macros_differing != 0 || unknown != 0) begin
      $display("CAPTURE FAIL %0d of %0d chains, %0d output strobes, %0d macro words, %0d unknown responses", failed,
               CHAINS, output_errors, macros_differing, unknown);
      $fatal(1);
    end
    $display("%0d patterns, %0d shift cycles at %0.0f ns, every response as the reference's", patterns, shift_cycles,
             PERIOD);
    $display("CAPTURE PASS");
    $finish;
  end

endmodule
