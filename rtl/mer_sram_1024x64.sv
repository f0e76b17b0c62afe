// Wrapper of one 1024x64 single-port SRAM with its read data register and BIST collar.
module mer_sram_1024x64
  import mer_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_shift,
  input  logic en,
  input  logic write,
  input  logic [9:0] addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata,
  input  mer_bist_t bist,
  input  logic bist_select,
  output logic bist_fail
);

  logic [63:0] dout;
  logic in_range;
  logic bist_take;

  assign in_range = 1'b1;
  assign bist_take = bist_select && in_range;

  // MACRO
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(en && !scan_shift),
    .A_WEN(write),
    .A_REN(!write),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM(wmask),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist.en && bist_select),
    .A_BIST_MEN(bist.men && bist_take && !scan_shift),
    .A_BIST_WEN(bist.wen),
    .A_BIST_REN(bist.ren),
    .A_BIST_ADDR(bist.addr[9:0]),
    .A_BIST_DIN({64{bist.data}}),
    .A_BIST_BM({64{1'b1}})
  );

  // READ DATA REGISTER
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

  // COLLAR
  mer_bist_collar #(
    .WIDTH(64)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .clear(bist.clear),
    .check(bist.check && bist_take),
    .expect_bit(bist.expected),
    .rdata(rdata),
    .fail(bist_fail)
  );

endmodule
