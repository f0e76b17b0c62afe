// Reset requests and their synchronizers for every clock domain.
module mer_resets (
  input  logic core_clk,
  input  logic fe_clk,
  input  logic ring_clk,
  input  logic tap_tck,
  input  logic rst_n,
  input  logic tap_trst_n,
  input  logic core_soft_reset,
  input  logic fe_soft_reset,
  input  logic test_mode,
  output logic core_rst_n,
  output logic core_link_rst_n,
  output logic core_tap_link_rst_n,
  output logic fe_rst_n,
  output logic fe_link_rst_n,
  output logic ring_rst_n,
  output logic ring_link_rst_n,
  output logic tck_rst_n,
  output logic tck_link_rst_n
);

  logic fe_request_held_n;
  logic fe_request_synced_n;
  logic tap_link_request_held_n;
  logic tap_link_request_synced_n;
  logic core_link_request_n;
  logic core_tap_request_n;
  logic fe_link_request_n;
  logic tck_link_request_n;
  logic tck_link_request_held_n;
  logic tck_link_request_synced_n;
  logic tck_link_request_core_n;
  logic tap_link_request_tck_n;
  logic core_clear_n;
  logic fe_clear_n;
  logic tap_link_clear_n;
  logic core_link_clear_n;
  logic core_tap_clear_n;
  logic fe_link_clear_n;
  logic tck_link_clear_n;
  logic [6:0] requests_n;
  logic [6:0] clears_n;
  logic core_request_n;
  logic fe_request_n;
  logic link_request_n;
  logic tap_link_request_n;

  // REQUESTS
  assign core_request_n = rst_n && !core_soft_reset;
  assign fe_request_n = rst_n && !fe_soft_reset;
  assign link_request_n = core_request_n && fe_request_n;
  assign tap_link_request_n = core_request_n && tap_trst_n;

  // CORE DOMAIN
  mer_reset_sync u_core (
    .clk(core_clk),
    .request_n(core_clear_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(core_rst_n)
  );

  // The front-end soft reset and tap_trst_n leave running the core_rst_n
  // registers that read the core link registers, so their requests are held
  // and then synchronized to core_clk, and the core link resets fall just
  // after a core_clk edge. The hold keeps a request that comes while core_clk
  // is stopped until the clock runs. The far ends clear at once, and their
  // changes reach the core only through two-flop synchronizers, which the core
  // link reset clears in the same cycle or earlier. rst_n and the core soft
  // reset clear both groups and act at once.
  mer_reset_sync u_fe_request_hold (
    .clk(core_clk),
    .request_n(fe_clear_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(fe_request_held_n)
  );

  mer_sync u_fe_request_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .d(fe_request_held_n),
    .q(fe_request_synced_n)
  );

  mer_reset_sync u_tap_link_request_hold (
    .clk(core_clk),
    .request_n(tap_link_clear_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(tap_link_request_held_n)
  );

  mer_sync u_tap_link_request_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .d(tap_link_request_held_n),
    .q(tap_link_request_synced_n)
  );

  assign core_link_request_n = core_request_n && fe_request_synced_n;
  assign core_tap_request_n = core_request_n && tap_link_request_synced_n && tck_link_request_core_n;

  mer_reset_sync u_core_link (
    .clk(core_clk),
    .request_n(core_link_clear_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(core_link_rst_n)
  );

  mer_reset_sync u_core_tap_link (
    .clk(core_clk),
    .request_n(core_tap_clear_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(core_tap_link_rst_n)
  );

  // FRONT-END DOMAIN
  mer_reset_sync u_fe (
    .clk(fe_clk),
    .request_n(fe_clear_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(fe_rst_n)
  );

  // The front end stays in reset until the core hold has released, which it
  // does only after core_clk has run and the core end has entered reset.
  assign fe_link_request_n = link_request_n && fe_request_held_n;

  mer_reset_sync u_fe_link (
    .clk(fe_clk),
    .request_n(fe_link_clear_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(fe_link_rst_n)
  );

  // RING DOMAIN
  mer_reset_sync u_ring (
    .clk(ring_clk),
    .request_n(rst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(ring_rst_n)
  );

  mer_reset_sync u_ring_link (
    .clk(ring_clk),
    .request_n(core_clear_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(ring_link_rst_n)
  );

  // TAP DOMAIN
  mer_reset_sync u_tck (
    .clk(tap_tck),
    .request_n(tap_trst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(tck_rst_n)
  );

  // The TAP end holds and synchronizes the request in the same way, because
  // the TAP registers outside its link group keep running through rst_n and
  // the core soft reset, and tap_tck may be stopped. tap_trst_n resets the
  // whole TAP and clears the TAP end at once through tck_rst_n. Each end stays
  // in reset until the other end's hold has released, so that neither end
  // leaves reset before the other has entered it.
  mer_reset_sync u_tck_link_request_hold (
    .clk(tap_tck),
    .request_n(tap_link_clear_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(tck_link_request_held_n)
  );

  mer_sync u_tck_link_request_sync (
    .clk(tap_tck),
    .rst_n(tck_rst_n),
    .d(tck_link_request_held_n),
    .q(tck_link_request_synced_n)
  );

  mer_sync u_tck_link_request_core_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .d(tck_link_request_held_n),
    .q(tck_link_request_core_n)
  );

  mer_sync u_tap_link_request_tck_sync (
    .clk(tap_tck),
    .rst_n(tck_rst_n),
    .d(tap_link_request_held_n),
    .q(tap_link_request_tck_n)
  );

  assign tck_link_request_n = tck_link_request_synced_n && tap_link_request_tck_n;

  mer_reset_sync u_tck_link (
    .clk(tap_tck),
    .request_n(tck_link_clear_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(tck_link_rst_n)
  );

  // TEST MODE SELECT
  // Kit muxes give every requested synchronizer rst_n in test mode, ahead of
  // the select in mer_reset_sync. Synthesis folds an RTL select of rst_n and a
  // request that implies rst_n into an OR with rst_n, and test_mode then no
  // longer blocks the soft-reset legs.
  for (genvar i = 0; i < 7; i++) begin : g_clear
    (* keep *) sg13g2_mux2_1 u_mux (
      .A0(requests_n[i]),
      .A1(rst_n),
      .S(test_mode),
      .X(clears_n[i])
    );
  end

  assign requests_n = {core_request_n, fe_request_n, tap_link_request_n, core_link_request_n,
                       core_tap_request_n, fe_link_request_n, tck_link_request_n};
  assign {core_clear_n, fe_clear_n, tap_link_clear_n, core_link_clear_n,
          core_tap_clear_n, fe_link_clear_n, tck_link_clear_n} = clears_n;

endmodule
