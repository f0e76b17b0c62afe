diff -ruN a/rtl/crake_mer.sv b/rtl/crake_mer.sv
--- a/rtl/crake_mer.sv	2026-12-23 08:28:03.226995069 +0000
+++ b/rtl/crake_mer.sv	2026-12-23 08:28:03.241577039 +0000
@@ -325,6 +325,7 @@
     .core_rst_n(core_rst_n),
     .core_link_rst_n(core_link_rst_n),
     .scan_shift(scan_shift),
+    .test_mode(test_mode_in),
     .cfg(cfg),
     .cfg_break(cfg_break),
     .hold_request(hold_request),
@@ -355,6 +356,7 @@
     .clk(core_clk_core),
     .rst_n(core_rst_n),
     .scan_shift(scan_shift),
+    .test_mode(test_mode_in),
     .active(active),
     .cell_in(fe_cell),
     .cell_out(ti_cell),
@@ -377,6 +379,7 @@
     .clk(core_clk_core),
     .rst_n(core_rst_n),
     .scan_shift(scan_shift),
+    .test_mode(test_mode_in),
     .cell_in(fi_cell),
     .cell_out(eq_cell),
     .host_en(level_en),
@@ -396,6 +399,7 @@
     .clk(core_clk_core),
     .rst_n(core_rst_n),
     .scan_shift(scan_shift),
+    .test_mode(test_mode_in),
     .active(active),
     .restart(restart),
     .cell_in(eq_cell),
diff -ruN a/rtl/mer_acc.sv b/rtl/mer_acc.sv
--- a/rtl/mer_acc.sv	2026-12-23 08:28:03.227117888 +0000
+++ b/rtl/mer_acc.sv	2026-12-23 08:28:03.242172765 +0000
@@ -7,6 +7,7 @@
   input  logic clk,
   input  logic rst_n,
   input  logic scan_shift,
+  input  logic test_mode,
   input  mer_config_t active,
   input  logic restart,
   input  mer_eq_cell_t cell_in,
@@ -379,6 +380,7 @@
       .clk(clk),
       .rst_n(rst_n),
       .scan_shift(scan_shift),
+      .test_mode(test_mode),
       .en(err_en[b]),
       .write(err_write[b]),
       .addr(err_addr[b]),
@@ -392,10 +394,13 @@
   end
 
   for (genvar c = 0; c < 2; c++) begin : u_chan
-    mer_sram_1024x64 u_sram (
+    mer_sram_1024x64 #(
+      .OBSERVE_MASK(1'b1)
+    ) u_sram (
       .clk(clk),
       .rst_n(rst_n),
       .scan_shift(scan_shift),
+      .test_mode(test_mode),
       .en(chan_en[c]),
       .write(chan_write[c]),
       .addr(chan_addr[c]),
diff -ruN a/rtl/mer_eq.sv b/rtl/mer_eq.sv
--- a/rtl/mer_eq.sv	2026-12-23 08:28:03.228351086 +0000
+++ b/rtl/mer_eq.sv	2026-12-23 08:28:03.242560488 +0000
@@ -5,6 +5,7 @@
   input  logic clk,
   input  logic rst_n,
   input  logic scan_shift,
+  input  logic test_mode,
   input  mer_fi_cell_t cell_in,
   output mer_eq_cell_t cell_out,
   input  logic host_en,
@@ -238,6 +239,7 @@
     .clk(clk),
     .rst_n(rst_n),
     .scan_shift(scan_shift),
+    .test_mode(test_mode),
     .en(host_en || level_read),
     .write(host_en && host_write),
     .addr(host_en ? host_addr : bin),
diff -ruN a/rtl/mer_fe.sv b/rtl/mer_fe.sv
--- a/rtl/mer_fe.sv	2026-12-23 08:28:03.228476692 +0000
+++ b/rtl/mer_fe.sv	2026-12-23 08:28:03.243346070 +0000
@@ -20,6 +20,7 @@
   input  logic core_rst_n,
   input  logic core_link_rst_n,
   input  logic scan_shift,
+  input  logic test_mode,
   input  mer_config_t cfg,
   input  logic cfg_break,
   input  logic hold_request,
@@ -248,6 +249,7 @@
     .clk(core_clk),
     .rst_n(core_rst_n),
     .scan_shift(scan_shift),
+    .test_mode(test_mode),
     .en(host_en || class_read),
     .write(host_en && host_write),
     .addr(host_en ? host_addr : class_address),
diff -ruN a/rtl/mer_resets.sv b/rtl/mer_resets.sv
--- a/rtl/mer_resets.sv	2026-12-23 08:28:03.228940597 +0000
+++ b/rtl/mer_resets.sv	2026-12-23 08:28:03.243681138 +0000
@@ -45,6 +45,7 @@
   logic fe_request_n;
   logic link_request_n;
   logic tap_link_request_n;
+  (* keep *) logic [3:0] request_observe;
 
   // REQUESTS
   assign core_request_n = rst_n && !core_soft_reset;
@@ -52,6 +53,18 @@
   assign link_request_n = core_request_n && fe_request_n;
   assign tap_link_request_n = core_request_n && tap_trst_n;
 
+  // TEST OBSERVATION
+  // In test mode every synchronizer takes rst_n, so the requests reach no
+  // flop. Each is observed in a ring_clk scan flop with no reset, through an
+  // AND with test_mode, so that in mission mode no asynchronous reset input
+  // reaches a flop's data pin.
+  always_ff @(posedge ring_clk) begin
+    request_observe[0] <= core_request_n && test_mode;
+    request_observe[1] <= fe_request_n && test_mode;
+    request_observe[2] <= link_request_n && test_mode;
+    request_observe[3] <= tap_link_request_n && test_mode;
+  end
+
   // CORE DOMAIN
   mer_reset_sync u_core (
     .clk(core_clk),
diff -ruN a/rtl/mer_sram_1024x32.sv b/rtl/mer_sram_1024x32.sv
--- a/rtl/mer_sram_1024x32.sv	2026-12-23 08:28:03.229139294 +0000
+++ b/rtl/mer_sram_1024x32.sv	2026-12-23 08:28:03.244035288 +0000
@@ -5,6 +5,7 @@
   input  logic clk,
   input  logic rst_n,
   input  logic scan_shift,
+  input  logic test_mode,
   input  logic en,
   input  logic write,
   input  logic [9:0] addr,
@@ -19,14 +20,20 @@
   logic [31:0] dout;
   logic in_range;
   logic bist_take;
+  logic men;
+  logic bist_en;
+  logic bist_men;
 
   assign in_range = 1'b1;
   assign bist_take = bist_select && in_range;
+  assign men = en && !scan_shift;
+  assign bist_en = bist.en && bist_select;
+  assign bist_men = bist.men && bist_take && !scan_shift;
 
   // MACRO
   RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
     .A_CLK(clk),
-    .A_MEN(en && !scan_shift),
+    .A_MEN(men),
     .A_WEN(write),
     .A_REN(!write),
     .A_ADDR(addr),
@@ -35,8 +42,8 @@
     .A_DOUT(dout),
     .A_BM(wmask),
     .A_BIST_CLK(clk),
-    .A_BIST_EN(bist.en && bist_select),
-    .A_BIST_MEN(bist.men && bist_take && !scan_shift),
+    .A_BIST_EN(bist_en),
+    .A_BIST_MEN(bist_men),
     .A_BIST_WEN(bist.wen),
     .A_BIST_REN(bist.ren),
     .A_BIST_ADDR(bist.addr[9:0]),
@@ -49,6 +56,37 @@
     rdata <= dout;
   end
 
+  // TEST OBSERVATION
+  // Each distinct signal on a macro input pin is a tap, the BIST data bit
+  // once. Clocks, A_DLY, A_BIST_BM and tied pins are not taps. From bit 0 the
+  // taps feed XOR trees of 16, each into an observe-only scan flop with no
+  // reset. The read enables come last, so that no tree holds an enable and
+  // its complement.
+  // The flops' clock gate opens only in test mode.
+  localparam int TAPS = 60;
+  localparam int TREES = (TAPS + 15) / 16;
+
+  logic [TAPS-1:0] taps;
+  logic [16*TREES-1:0] tap_groups;
+  logic observe_clk;
+  (* keep *) logic [TREES-1:0] observe;
+
+  assign taps = {bist.ren, !write, bist.data, bist.addr[9:0], bist.wen, bist_men, bist_en, wdata, addr, write, men};
+  assign tap_groups = (16 * TREES)'(taps);
+
+  mer_clock_gate u_observe_gate (
+    .clk(clk),
+    .enable(test_mode),
+    .test_enable(1'b0),
+    .gated_clk(observe_clk)
+  );
+
+  always_ff @(posedge observe_clk) begin
+    for (int t = 0; t < TREES; t++) begin
+      observe[t] <= ^tap_groups[16*t +: 16];
+    end
+  end
+
   // COLLAR
   mer_bist_collar #(
     .WIDTH(32)
diff -ruN a/rtl/mer_sram_1024x64.sv b/rtl/mer_sram_1024x64.sv
--- a/rtl/mer_sram_1024x64.sv	2026-12-23 08:28:03.229178155 +0000
+++ b/rtl/mer_sram_1024x64.sv	2026-12-23 08:28:03.244630747 +0000
@@ -1,10 +1,15 @@
 // Wrapper of one 1024x64 single-port SRAM with its read data register and BIST collar.
 module mer_sram_1024x64
   import mer_pkg::*;
-(
+#(
+  // The parent drives the write mask as two halves, one signal each: the
+  // test points then observe one pin of each half
+  parameter bit OBSERVE_MASK = 1'b0
+) (
   input  logic clk,
   input  logic rst_n,
   input  logic scan_shift,
+  input  logic test_mode,
   input  logic en,
   input  logic write,
   input  logic [9:0] addr,
@@ -19,14 +24,20 @@
   logic [63:0] dout;
   logic in_range;
   logic bist_take;
+  logic men;
+  logic bist_en;
+  logic bist_men;
 
   assign in_range = 1'b1;
   assign bist_take = bist_select && in_range;
+  assign men = en && !scan_shift;
+  assign bist_en = bist.en && bist_select;
+  assign bist_men = bist.men && bist_take && !scan_shift;
 
   // MACRO
   RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
     .A_CLK(clk),
-    .A_MEN(en && !scan_shift),
+    .A_MEN(men),
     .A_WEN(write),
     .A_REN(!write),
     .A_ADDR(addr),
@@ -35,8 +46,8 @@
     .A_DOUT(dout),
     .A_BM(wmask),
     .A_BIST_CLK(clk),
-    .A_BIST_EN(bist.en && bist_select),
-    .A_BIST_MEN(bist.men && bist_take && !scan_shift),
+    .A_BIST_EN(bist_en),
+    .A_BIST_MEN(bist_men),
     .A_BIST_WEN(bist.wen),
     .A_BIST_REN(bist.ren),
     .A_BIST_ADDR(bist.addr[9:0]),
@@ -49,6 +60,42 @@
     rdata <= dout;
   end
 
+  // TEST OBSERVATION
+  // Each distinct signal on a macro input pin is a tap, the BIST data bit
+  // once. Clocks, A_DLY, A_BIST_BM and tied pins are not taps. From bit 0 the
+  // taps feed XOR trees of 16, each into an observe-only scan flop with no
+  // reset. The read enables come last, so that no tree holds an enable and
+  // its complement.
+  // The upper mask pin comes last for the same reason.
+  // The flops' clock gate opens only in test mode.
+  localparam int TAPS = OBSERVE_MASK ? 94 : 92;
+  localparam int TREES = (TAPS + 15) / 16;
+
+  logic [TAPS-1:0] taps;
+  logic [16*TREES-1:0] tap_groups;
+  logic observe_clk;
+  (* keep *) logic [TREES-1:0] observe;
+
+  if (OBSERVE_MASK) begin : g_mask_taps
+    assign taps = {wmask[32], bist.ren, !write, bist.data, bist.addr[9:0], bist.wen, bist_men, bist_en, wmask[0], wdata, addr, write, men};
+  end else begin : g_taps
+    assign taps = {bist.ren, !write, bist.data, bist.addr[9:0], bist.wen, bist_men, bist_en, wdata, addr, write, men};
+  end
+  assign tap_groups = (16 * TREES)'(taps);
+
+  mer_clock_gate u_observe_gate (
+    .clk(clk),
+    .enable(test_mode),
+    .test_enable(1'b0),
+    .gated_clk(observe_clk)
+  );
+
+  always_ff @(posedge observe_clk) begin
+    for (int t = 0; t < TREES; t++) begin
+      observe[t] <= ^tap_groups[16*t +: 16];
+    end
+  end
+
   // COLLAR
   mer_bist_collar #(
     .WIDTH(64)
diff -ruN a/rtl/mer_sram_256x32.sv b/rtl/mer_sram_256x32.sv
--- a/rtl/mer_sram_256x32.sv	2026-12-23 08:28:03.229211345 +0000
+++ b/rtl/mer_sram_256x32.sv	2026-12-23 08:28:03.245163518 +0000
@@ -5,6 +5,7 @@
   input  logic clk,
   input  logic rst_n,
   input  logic scan_shift,
+  input  logic test_mode,
   input  logic en,
   input  logic write,
   input  logic [7:0] addr,
@@ -19,15 +20,21 @@
   logic [31:0] dout;
   logic in_range;
   logic bist_take;
+  logic men;
+  logic bist_en;
+  logic bist_men;
 
   // The 256-word macro takes the low quarter of the March address range
   assign in_range = bist.addr[9:8] == 2'b00;
   assign bist_take = bist_select && in_range;
+  assign men = en && !scan_shift;
+  assign bist_en = bist.en && bist_select;
+  assign bist_men = bist.men && bist_take && !scan_shift;
 
   // MACRO
   RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
     .A_CLK(clk),
-    .A_MEN(en && !scan_shift),
+    .A_MEN(men),
     .A_WEN(write),
     .A_REN(!write),
     .A_ADDR(addr),
@@ -36,8 +43,8 @@
     .A_DOUT(dout),
     .A_BM(wmask),
     .A_BIST_CLK(clk),
-    .A_BIST_EN(bist.en && bist_select),
-    .A_BIST_MEN(bist.men && bist_take && !scan_shift),
+    .A_BIST_EN(bist_en),
+    .A_BIST_MEN(bist_men),
     .A_BIST_WEN(bist.wen),
     .A_BIST_REN(bist.ren),
     .A_BIST_ADDR(bist.addr[7:0]),
@@ -50,6 +57,37 @@
     rdata <= dout;
   end
 
+  // TEST OBSERVATION
+  // Each distinct signal on a macro input pin is a tap, the BIST data bit
+  // once. Clocks, A_DLY, A_BIST_BM and tied pins are not taps. From bit 0 the
+  // taps feed XOR trees of 16, each into an observe-only scan flop with no
+  // reset. The read enables come last, so that no tree holds an enable and
+  // its complement.
+  // The flops' clock gate opens only in test mode.
+  localparam int TAPS = 56;
+  localparam int TREES = (TAPS + 15) / 16;
+
+  logic [TAPS-1:0] taps;
+  logic [16*TREES-1:0] tap_groups;
+  logic observe_clk;
+  (* keep *) logic [TREES-1:0] observe;
+
+  assign taps = {bist.ren, !write, bist.data, bist.addr[7:0], bist.wen, bist_men, bist_en, wdata, addr, write, men};
+  assign tap_groups = (16 * TREES)'(taps);
+
+  mer_clock_gate u_observe_gate (
+    .clk(clk),
+    .enable(test_mode),
+    .test_enable(1'b0),
+    .gated_clk(observe_clk)
+  );
+
+  always_ff @(posedge observe_clk) begin
+    for (int t = 0; t < TREES; t++) begin
+      observe[t] <= ^tap_groups[16*t +: 16];
+    end
+  end
+
   // COLLAR
   mer_bist_collar #(
     .WIDTH(32)
diff -ruN a/rtl/mer_ti.sv b/rtl/mer_ti.sv
--- a/rtl/mer_ti.sv	2026-12-23 08:28:03.229313643 +0000
+++ b/rtl/mer_ti.sv	2026-12-23 08:28:03.245641979 +0000
@@ -5,6 +5,7 @@
   input  logic clk,
   input  logic rst_n,
   input  logic scan_shift,
+  input  logic test_mode,
   input  mer_config_t active,
   input  mer_fe_cell_t cell_in,
   output mer_ti_cell_t cell_out,
@@ -143,6 +144,7 @@
       .clk(clk),
       .rst_n(rst_n),
       .scan_shift(scan_shift),
+      .test_mode(test_mode),
       .en(enable),
       .write(write),
       .addr(addr),
@@ -192,6 +194,7 @@
       .clk(clk),
       .rst_n(rst_n),
       .scan_shift(scan_shift),
+      .test_mode(test_mode),
       .en(enable),
       .write(write),
       .addr(addr),
