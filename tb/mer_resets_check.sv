module mer_link_reset_check #(
  parameter string NAME = "link reset"
) (
  input logic clk,
  input logic link_rst_n,
  input logic domain_rst_n,
  input logic test_mode
);

  realtime edge_time = -1.0;
  realtime pins_time = -1.0;
  int alone = 0;
  int late = 0;

  always @(posedge clk) begin
    edge_time = $realtime;
  end

  always @(posedge test_mode or negedge test_mode) begin
    pins_time = $realtime;
  end

  // A fall is judged 1 ps later, once every reset of its time step has
  // settled. It is exempt where the domain's own reset clears the loads too,
  // and where a test pin change releases a held request.
  always @(negedge link_rst_n) begin
    realtime fall;

    fall = $realtime;
    #0.001;
    if (domain_rst_n === 1'b1 && test_mode === 1'b0 && pins_time != fall) begin
      alone++;
      if (edge_time != fall) begin
        late++;
        $error("%m: %s fell at %0.3f ns with its domain out of reset, %0.3f ns after the last rising clock edge", NAME,
               fall, fall - edge_time);
      end
    end
  end

  final begin
    $display("reset check %s: %0d falls with its domain out of reset, %0d of them off a clock edge", NAME, alone, late);
  end

endmodule

module mer_resets_check (
  input logic core_clk,
  input logic ring_clk,
  input logic tap_tck,
  input logic test_mode,
  input logic core_rst_n,
  input logic core_link_rst_n,
  input logic core_tap_link_rst_n,
  input logic ring_rst_n,
  input logic ring_link_rst_n,
  input logic tck_rst_n,
  input logic tck_link_rst_n
);

  // CORE SIDE
  mer_link_reset_check #(
    .NAME("core_link_rst_n")
  ) u_core_link (
    .clk(core_clk),
    .link_rst_n(core_link_rst_n),
    .domain_rst_n(core_rst_n),
    .test_mode(test_mode)
  );

  mer_link_reset_check #(
    .NAME("core_tap_link_rst_n")
  ) u_core_tap_link (
    .clk(core_clk),
    .link_rst_n(core_tap_link_rst_n),
    .domain_rst_n(core_rst_n),
    .test_mode(test_mode)
  );

  // RING AND TAP SIDES
  mer_link_reset_check #(
    .NAME("ring_link_rst_n")
  ) u_ring_link (
    .clk(ring_clk),
    .link_rst_n(ring_link_rst_n),
    .domain_rst_n(ring_rst_n),
    .test_mode(test_mode)
  );

  mer_link_reset_check #(
    .NAME("tck_link_rst_n")
  ) u_tck_link (
    .clk(tap_tck),
    .link_rst_n(tck_link_rst_n),
    .domain_rst_n(tck_rst_n),
    .test_mode(test_mode)
  );

endmodule

module mer_bist_control_check (
  input logic clk,
  input logic bist_request,
  input logic [15:0] bist_control,
  input logic request_sync,
  input logic request_seen
);

  // Time of the request toggle on its way to the core, below 0 when none is
  realtime toggle_time = -1.0;
  logic last_request = 1'bx;
  int toggles = 0;

  // A toggle stays on its way until the core end has followed it. Both ends
  // may clear at a reset, and that ends it too.
  always @(bist_request) begin
    if ((last_request === 1'b0 || last_request === 1'b1) && (bist_request === 1'b0 || bist_request === 1'b1)) begin
      toggles++;
      if (toggle_time < 0.0) begin
        toggle_time = $realtime;
      end
    end
    last_request = bist_request;
  end

  always @(posedge clk) begin
    if (bist_request === request_sync && request_sync === request_seen) begin
      toggle_time = -1.0;
    end
  end

  // A start loads the word in the time step of its toggle, so only a later
  // change fails.
  always @(bist_control) begin
    if (toggle_time >= 0.0 && $realtime > toggle_time) begin
      $error("%m: the BIST control word changed to 0x%04h at %0.3f ns with the request toggle of %0.3f ns on its way to the core",
             bist_control, $realtime, toggle_time);
    end
  end

  final begin
    $display("bist control check: %0d request toggles", toggles);
  end

endmodule

// Bound into the reset block in an RTL build of the bench alone, because the
// sign-off bench may not reach inside the design.
bind mer_resets mer_resets_check u_reset_check (
  .*
);

// The core end of the TAP handshake reads the control word as mer_mbist sees it.
bind mer_mbist mer_bist_control_check u_control_check (
  .*
);
