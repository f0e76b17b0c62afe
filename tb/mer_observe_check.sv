module mer_observe_check #(
  parameter int WIDTH = 64,
  parameter int ADDRESS_BITS = 10,
  parameter int TREES = 6
) (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren,
  input logic [ADDRESS_BITS-1:0] address,
  input logic [WIDTH-1:0] din,
  input logic [WIDTH-1:0] mask,
  input logic bist_en,
  input logic bist_men,
  input logic bist_wen,
  input logic bist_ren,
  input logic [ADDRESS_BITS-1:0] bist_address,
  input logic [WIDTH-1:0] bist_din,
  input logic [TREES-1:0] observe
);

  localparam int TAPS_MAX = 3 + ADDRESS_BITS + WIDTH + 2 + 4 + ADDRESS_BITS + 1;

  // TAPS FROM THE MACRO PINS
  // Only the two channel average wrappers drive A_BM, and they are told apart
  // by their instance names, so that a wrapper built with the wrong mask
  // setting fails here.
  bit mask_taps;
  int tap_count;
  logic [TAPS_MAX-1:0] taps;

  function automatic bit path_contains(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    mask_taps = path_contains($sformatf("%m"), "u_acc.u_chan");
    tap_count = 3 + 2 * ADDRESS_BITS + WIDTH + 5 + (mask_taps ? 2 : 0);
    if ((tap_count + 15) / 16 != TREES) begin
      $error("%0d taps need %0d observation flops, the wrapper has %0d", tap_count, (tap_count + 15) / 16, TREES);
    end
  end

  always_comb begin
    int n;

    taps = '0;
    n = 0;
    taps[n++] = men;
    taps[n++] = wen;
    for (int i = 0; i < ADDRESS_BITS; i++) begin
      taps[n++] = address[i];
    end
    for (int i = 0; i < WIDTH; i++) begin
      taps[n++] = din[i];
    end
    if (mask_taps) begin
      taps[n++] = mask[0];
    end
    taps[n++] = bist_en;
    taps[n++] = bist_men;
    taps[n++] = bist_wen;
    for (int i = 0; i < ADDRESS_BITS; i++) begin
      taps[n++] = bist_address[i];
    end
    taps[n++] = bist_din[0];

    // Read enables and upper mask pin last
    taps[n++] = ren;
    taps[n++] = bist_ren;
    if (mask_taps) begin
      taps[n++] = mask[WIDTH/2];
    end
  end

  function automatic logic [TREES-1:0] trees(input logic [TAPS_MAX-1:0] values);
    logic [16*TREES+TAPS_MAX-1:0] padded;

    padded = {{(16 * TREES){1'b0}}, values};
    for (int t = 0; t < TREES; t++) begin
      trees[t] = ^padded[16*t +: 16];
    end
  endfunction

  // SAMPLE AT THE RISING EDGE
  // The mode is the chip's test_mode pin, read from the bench, so that a gate
  // enable wired to the wrong net is caught as well.
  logic test_edge;
  logic [TREES-1:0] expected;
  bit edge_seen = 1'b0;

  always @(posedge clk) begin
    test_edge = crake_mer_tb.test_mode;
    expected = trees(taps);
    edge_seen = 1'b1;
  end

  // JUDGE AT THE FALLING EDGE
  // The flops have no reset, so they start at X, or at 0 in Verilator. The
  // hold check compares the exact previous value, X included, from time zero
  // on, and a flop that changes between two edges is caught at the next one.
  logic [TREES-1:0] last_observe;
  int hold_edges = 0;
  int capture_edges = 0;
  int capture_changes = 0;
  int hold_violations = 0;
  int capture_violations = 0;

  initial begin
    last_observe = observe;
  end

  always @(negedge clk) begin
    if (edge_seen && test_edge === 1'b0) begin
      hold_edges++;
      if (observe !== last_observe) begin
        hold_violations++;
        if (hold_violations == 1) begin
          $error("with test_mode low a core_clk edge changes observe from %b to %b", last_observe, observe);
        end
      end
    end else if (edge_seen && test_edge === 1'b1) begin
      capture_edges++;
      if (observe !== last_observe) begin
        capture_changes++;
      end
      if (observe !== expected) begin
        capture_violations++;
        if (capture_violations == 1) begin
          $error("with test_mode high a core_clk edge captures observe %b, the taps at the macro pins give %b", observe,
                 expected);
        end
      end
    end
    last_observe = observe;
    edge_seen = 1'b0;
  end

  // RESULT OF THE RUN
  // A run given +observe_capture is meant to capture, so it fails if no edge
  // in test mode was checked.
  final begin
    $display("observe check %m: %0d hold edges, %0d capture edges (%0d changing a flop), %0d hold and %0d capture violations",
             hold_edges, capture_edges, capture_changes, hold_violations, capture_violations);
    if (hold_edges == 0) begin
      $error("no core_clk edge with test_mode low was checked");
    end
    if ($test$plusargs("observe_capture") && capture_edges == 0) begin
      $error("no core_clk edge with test_mode high was checked");
    end
  end

endmodule

module mer_request_observe_check (
  input logic ring_clk,
  input logic core_soft_reset,
  input logic fe_soft_reset,
  input logic [3:0] request_observe
);

  // SAMPLE AT THE RISING EDGE
  // rst_n, tap_trst_n and test_mode are the chip's pins, read from the bench.
  logic test_edge;
  logic core_request_n;
  logic fe_request_n;
  logic [3:0] expected;
  bit edge_seen = 1'b0;

  always @(posedge ring_clk) begin
    test_edge = crake_mer_tb.test_mode;
    core_request_n = crake_mer_tb.rst_n && !core_soft_reset;
    fe_request_n = crake_mer_tb.rst_n && !fe_soft_reset;
    expected[0] = core_request_n && test_edge;
    expected[1] = fe_request_n && test_edge;
    expected[2] = core_request_n && fe_request_n && test_edge;
    expected[3] = core_request_n && crake_mer_tb.tap_trst_n && test_edge;
    edge_seen = 1'b1;
  end

  // JUDGE AT THE FALLING EDGE
  logic [3:0] last_observe;
  int mission_edges = 0;
  int capture_edges = 0;
  int capture_changes = 0;
  int violations = 0;

  initial begin
    last_observe = request_observe;
  end

  always @(negedge ring_clk) begin
    if (edge_seen) begin
      if (test_edge === 1'b1) begin
        capture_edges++;
        if (request_observe !== last_observe) begin
          capture_changes++;
        end
      end else begin
        mission_edges++;
      end
      if (request_observe !== expected) begin
        violations++;
        if (violations == 1) begin
          $error("a ring_clk edge with test_mode %b captures request_observe %b, the requests give %b", test_edge,
                 request_observe, expected);
        end
      end
    end
    last_observe = request_observe;
    edge_seen = 1'b0;
  end

  // RESULT OF THE RUN
  final begin
    $display("observe check %m: %0d mission edges, %0d capture edges (%0d changing a flop), %0d violations", mission_edges,
             capture_edges, capture_changes, violations);
    if (mission_edges == 0) begin
      $error("no ring_clk edge with test_mode low was checked");
    end
    if ($test$plusargs("observe_capture") && capture_edges == 0) begin
      $error("no ring_clk edge with test_mode high was checked");
    end
  end

endmodule

// Bound into the patched RTL alone, in an own build of the bench.
bind mer_sram_1024x64 mer_observe_check #(
  .WIDTH(64),
  .ADDRESS_BITS(10),
  .TREES($bits(observe))
) u_observe_check (
  .clk(clk),
  .men(u_macro.A_MEN),
  .wen(u_macro.A_WEN),
  .ren(u_macro.A_REN),
  .address(u_macro.A_ADDR),
  .din(u_macro.A_DIN),
  .mask(u_macro.A_BM),
  .bist_en(u_macro.A_BIST_EN),
  .bist_men(u_macro.A_BIST_MEN),
  .bist_wen(u_macro.A_BIST_WEN),
  .bist_ren(u_macro.A_BIST_REN),
  .bist_address(u_macro.A_BIST_ADDR),
  .bist_din(u_macro.A_BIST_DIN),
  .observe(observe)
);

bind mer_sram_1024x32 mer_observe_check #(
  .WIDTH(32),
  .ADDRESS_BITS(10),
  .TREES($bits(observe))
) u_observe_check (
  .clk(clk),
  .men(u_macro.A_MEN),
  .wen(u_macro.A_WEN),
  .ren(u_macro.A_REN),
  .address(u_macro.A_ADDR),
  .din(u_macro.A_DIN),
  .mask(u_macro.A_BM),
  .bist_en(u_macro.A_BIST_EN),
  .bist_men(u_macro.A_BIST_MEN),
  .bist_wen(u_macro.A_BIST_WEN),
  .bist_ren(u_macro.A_BIST_REN),
  .bist_address(u_macro.A_BIST_ADDR),
  .bist_din(u_macro.A_BIST_DIN),
  .observe(observe)
);

bind mer_sram_256x32 mer_observe_check #(
  .WIDTH(32),
  .ADDRESS_BITS(8),
  .TREES($bits(observe))
) u_observe_check (
  .clk(clk),
  .men(u_macro.A_MEN),
  .wen(u_macro.A_WEN),
  .ren(u_macro.A_REN),
  .address(u_macro.A_ADDR),
  .din(u_macro.A_DIN),
  .mask(u_macro.A_BM),
  .bist_en(u_macro.A_BIST_EN),
  .bist_men(u_macro.A_BIST_MEN),
  .bist_wen(u_macro.A_BIST_WEN),
  .bist_ren(u_macro.A_BIST_REN),
  .bist_address(u_macro.A_BIST_ADDR),
  .bist_din(u_macro.A_BIST_DIN),
  .observe(observe)
);

bind mer_resets mer_request_observe_check u_observe_check (
  .ring_clk(ring_clk),
  .core_soft_reset(core_soft_reset),
  .fe_soft_reset(fe_soft_reset),
  .request_observe(request_observe)
);
