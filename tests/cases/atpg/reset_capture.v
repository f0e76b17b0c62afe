module reset_capture (core_clk,
    fe_valid,
    rst_n,
    tap_trst_n,
    scan_en,
    test_mode,
    fe_cell_re,
    fe_res_data);
 input core_clk;
 input fe_valid;
 input rst_n;
 input tap_trst_n;
 input scan_en;
 input test_mode;
 input [0:0] fe_cell_re;
 output [0:0] fe_res_data;

 wire core_clk_core;
 wire valid_in;
 wire rst_n_core;
 wire tap_trst_n_core;
 wire scan_en_in;
 wire test_mode_in;
 wire \cell_re[0] ;
 wire \res_data_pad[0] ;
 wire scan_select;
 wire tie_high_net;
 wire rst_n_inv;
 wire test_mode_inv;
 wire tap_request;
 wire \u_resets.u_core.clear_n ;
 wire \u_resets.u_core.meta ;
 wire \u_resets.u_core.sync ;
 wire \u_resets.request_observe[0] ;
 wire core_rst_n;
 wire \u_core.valid ;
 wire core_soft_reset;

 sg13g2_IOPadIn u_pad_core_clk (.p2c(core_clk_core),
    .pad(core_clk));
 sg13g2_IOPadIn u_pad_fe_valid (.p2c(valid_in),
    .pad(fe_valid));
 sg13g2_IOPadIn u_pad_rst_n (.p2c(rst_n_core),
    .pad(rst_n));
 sg13g2_IOPadIn u_pad_tap_trst_n (.p2c(tap_trst_n_core),
    .pad(tap_trst_n));
 sg13g2_IOPadIn u_pad_scan_en (.p2c(scan_en_in),
    .pad(scan_en));
 sg13g2_IOPadIn u_pad_test_mode (.p2c(test_mode_in),
    .pad(test_mode));
 sg13g2_IOPadIn \g_cell_re[0].u_pad  (.p2c(\cell_re[0] ),
    .pad(fe_cell_re[0]));
 sg13g2_IOPadOut30mA \g_res_data[0].u_pad  (.c2p(\res_data_pad[0] ),
    .pad(fe_res_data[0]));
 sg13g2_tiehi u_tie_high (.L_HI(tie_high_net));
 sg13g2_inv_1 u_rst_n_inv (.A(rst_n_core),
    .Y(rst_n_inv));
 sg13g2_inv_1 u_test_mode_inv (.A(test_mode_in),
    .Y(test_mode_inv));
 sg13g2_a21oi_1 u_clear (.A1(test_mode_inv),
    .A2(core_soft_reset),
    .B1(rst_n_inv),
    .Y(\u_resets.u_core.clear_n ));
 sg13g2_sdfrbpq_1 \u_resets.u_core.meta$_DFF_PN0_  (.Q(\u_resets.u_core.meta ),
    .CLK(core_clk_core),
    .RESET_B(\u_resets.u_core.clear_n ),
    .SCD(\u_core.valid ),
    .D(tie_high_net),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_resets.u_core.sync$_DFF_PN0_  (.Q(\u_resets.u_core.sync ),
    .CLK(core_clk_core),
    .RESET_B(\u_resets.u_core.clear_n ),
    .SCD(\u_resets.u_core.meta ),
    .D(\u_resets.u_core.meta ),
    .SCE(scan_en_in));
 sg13g2_mux2_1 u_bypass (.A0(\u_resets.u_core.sync ),
    .A1(rst_n_core),
    .S(test_mode_in),
    .X(core_rst_n));
 sg13g2_sdfrbpq_1 \u_core.valid$_DFF_PN0_  (.Q(\u_core.valid ),
    .CLK(core_clk_core),
    .RESET_B(core_rst_n),
    .SCD(\cell_re[0] ),
    .D(valid_in),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_core.soft_reset$_DFF_PN0_  (.Q(core_soft_reset),
    .CLK(core_clk_core),
    .RESET_B(core_rst_n),
    .SCD(\u_resets.u_core.sync ),
    .D(\u_core.valid ),
    .SCE(scan_en_in));
 sg13g2_and2_1 u_tap_request (.A(tap_trst_n_core),
    .B(test_mode_in),
    .X(tap_request));
 sg13g2_sdfrbpq_1 \u_resets.request_observe[0]$_DFF_P_  (.Q(\u_resets.request_observe[0] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(core_soft_reset),
    .D(tap_request),
    .SCE(scan_en_in));
 sg13g2_and2_1 u_scan_select (.A(test_mode_in),
    .B(scan_en_in),
    .X(scan_select));
 sg13g2_mux2_1 \g_scan_out[0].u_mux  (.A0(\u_core.valid ),
    .A1(\u_resets.request_observe[0] ),
    .S(scan_select),
    .X(\res_data_pad[0] ));
endmodule
