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
    .request_n(core_request_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(core_rst_n)
  );

  mer_reset_sync u_core_link (
    .clk(core_clk),
    .request_n(link_request_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(core_link_rst_n)
  );

  mer_reset_sync u_core_tap_link (
    .clk(core_clk),
    .request_n(tap_link_request_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(core_tap_link_rst_n)
  );

  // FRONT-END DOMAIN
  mer_reset_sync u_fe (
    .clk(fe_clk),
    .request_n(fe_request_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(fe_rst_n)
  );

  mer_reset_sync u_fe_link (
    .clk(fe_clk),
    .request_n(link_request_n),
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
    .request_n(core_request_n),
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

  mer_reset_sync u_tck_link (
    .clk(tap_tck),
    .request_n(tap_link_request_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(tck_link_rst_n)
  );

endmodule
