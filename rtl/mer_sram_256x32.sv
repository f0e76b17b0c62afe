// Wrapper of one 256x32 single-port SRAM with its read data register and BIST collar.
module mer_sram_256x32
  import mer_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_shift,
  input  logic en,
  input  logic write,
  input  logic [7:0] addr,
  input  logic [31:0] wdata,
  input  logic [31:0] wmask,
  output logic [31:0] rdata,
  input  mer_bist_t bist,
  input  logic bist_select,
  output logic bist_fail
);

  logic [31:0] dout;
  logic in_range;
  logic bist_take;

  // The 256-word macro takes the low quarter of the March address range
  assign in_range = bist.addr[9:8] == 2'b00;
  assign bist_take = bist_select && in_range;

  // MACRO
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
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
    .A_BIST_ADDR(bist.addr[7:0]),
    .A_BIST_DIN({32{bist.data}}),
    .A_BIST_BM({32{1'b1}})
  );

  // READ DATA REGISTER
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

  // COLLAR
  mer_bist_collar #(
    .WIDTH(32)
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
