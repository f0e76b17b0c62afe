module macro (core_clk,
    fe_valid,
    scan_en,
    test_mode,
    fe_cell_re,
    fe_res_data);
 input core_clk;
 input fe_valid;
 input scan_en;
 input test_mode;
 input [0:0] fe_cell_re;
 output [0:0] fe_res_data;

 wire core_clk_core;
 wire valid_in;
 wire scan_en_in;
 wire test_mode_in;
 wire \cell_re[0] ;
 wire \res_data_pad[0] ;
 wire scan_select;
 wire tie_high_net;
 wire tie_dly_net;
 wire tie_low_net;
 wire \u_level.enable ;
 wire \u_level.write ;
 wire \u_level.read ;
 wire \u_level.addr[0] ;
 wire \u_level.step ;
 wire \u_level.addr_next[0] ;
 wire \u_level.addend[0] ;
 wire \u_level.rdata[0] ;
 wire \u_level.sum[0] ;
 wire \u_level.hit ;
 wire hit_next;
 wire \u_level.dout[0] ;
 wire \u_level.dout[1] ;
 wire \u_level.dout[2] ;
 wire \u_level.dout[3] ;
 wire \u_level.dout[4] ;
 wire \u_level.dout[5] ;
 wire \u_level.dout[6] ;
 wire \u_level.dout[7] ;
 wire \u_level.dout[8] ;
 wire \u_level.dout[9] ;
 wire \u_level.dout[10] ;
 wire \u_level.dout[11] ;
 wire \u_level.dout[12] ;
 wire \u_level.dout[13] ;
 wire \u_level.dout[14] ;
 wire \u_level.dout[15] ;
 wire \u_level.dout[16] ;
 wire \u_level.dout[17] ;
 wire \u_level.dout[18] ;
 wire \u_level.dout[19] ;
 wire \u_level.dout[20] ;
 wire \u_level.dout[21] ;
 wire \u_level.dout[22] ;
 wire \u_level.dout[23] ;
 wire \u_level.dout[24] ;
 wire \u_level.dout[25] ;
 wire \u_level.dout[26] ;
 wire \u_level.dout[27] ;
 wire \u_level.dout[28] ;
 wire \u_level.dout[29] ;
 wire \u_level.dout[30] ;
 wire \u_level.dout[31] ;

 sg13g2_IOPadIn u_pad_core_clk (.p2c(core_clk_core),
    .pad(core_clk));
 sg13g2_IOPadIn u_pad_fe_valid (.p2c(valid_in),
    .pad(fe_valid));
 sg13g2_IOPadIn u_pad_scan_en (.p2c(scan_en_in),
    .pad(scan_en));
 sg13g2_IOPadIn u_pad_test_mode (.p2c(test_mode_in),
    .pad(test_mode));
 sg13g2_IOPadIn \g_cell_re[0].u_pad  (.p2c(\cell_re[0] ),
    .pad(fe_cell_re[0]));
 sg13g2_IOPadOut30mA \g_res_data[0].u_pad  (.c2p(\res_data_pad[0] ),
    .pad(fe_res_data[0]));
 sg13g2_tiehi u_tie_high (.L_HI(tie_high_net));
 sg13g2_tiehi u_tie_dly (.L_HI(tie_dly_net));
 sg13g2_tielo u_tie_low (.L_LO(tie_low_net));
 sg13g2_sdfrbpq_1 \u_level.enable$_DFF_P_  (.Q(\u_level.enable ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\cell_re[0] ),
    .D(valid_in),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_level.write$_DFF_P_  (.Q(\u_level.write ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_level.enable ),
    .D(valid_in),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_level.addr[0]$_DFF_P_  (.Q(\u_level.addr[0] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_level.write ),
    .D(valid_in),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_level.step$_DFF_P_  (.Q(\u_level.step ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_level.addr[0] ),
    .D(valid_in),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_level.addend[0]$_DFF_P_  (.Q(\u_level.addend[0] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_level.step ),
    .D(valid_in),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_level.rdata[0]$_DFF_P_  (.Q(\u_level.rdata[0] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_level.addend[0] ),
    .D(\u_level.dout[0] ),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_level.hit$_DFF_P_  (.Q(\u_level.hit ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_level.rdata[0] ),
    .D(hit_next),
    .SCE(scan_en_in));
 sg13g2_inv_1 u_read (.A(\u_level.write ),
    .Y(\u_level.read ));
 sg13g2_xor2_1 u_addr_step (.A(\u_level.addr[0] ),
    .B(\u_level.step ),
    .X(\u_level.addr_next[0] ));
 sg13g2_xor2_1 u_sum (.A(\u_level.rdata[0] ),
    .B(\u_level.addend[0] ),
    .X(\u_level.sum[0] ));
 sg13g2_and2_1 u_hit (.A(\u_level.dout[1] ),
    .B(valid_in),
    .X(hit_next));
 RM_IHPSG13_1P_256x32_c2_bm_bist \u_level.u_macro  (.A_CLK(core_clk_core),
    .A_REN(\u_level.read ),
    .A_WEN(\u_level.write ),
    .A_MEN(\u_level.enable ),
    .A_DLY(tie_dly_net),
    .A_BIST_EN(tie_low_net),
    .A_BIST_CLK(core_clk_core),
    .A_BIST_REN(tie_low_net),
    .A_BIST_WEN(tie_low_net),
    .A_BIST_MEN(tie_low_net),
    .A_ADDR({tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    \u_level.addr_next[0] }),
    .A_BIST_ADDR({tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net}),
    .A_BIST_BM({tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net}),
    .A_BIST_DIN({tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net}),
    .A_BM({tie_dly_net,
    tie_dly_net,
    tie_dly_net,
    tie_dly_net,
    tie_dly_net,
    tie_dly_net,
    tie_dly_net,
    tie_dly_net,
    tie_dly_net,
    tie_dly_net,
    tie_dly_net,
    tie_dly_net,
    tie_dly_net,
    tie_dly_net,
    tie_dly_net,
    tie_dly_net,
    tie_dly_net,
    tie_dly_net,
    tie_dly_net,
    tie_dly_net,
    tie_dly_net,
    tie_dly_net,
    tie_dly_net,
    tie_dly_net,
    tie_dly_net,
    tie_dly_net,
    tie_dly_net,
    tie_dly_net,
    tie_dly_net,
    tie_dly_net,
    tie_dly_net,
    tie_dly_net}),
    .A_DIN({tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    tie_low_net,
    \u_level.sum[0] }),
    .A_DOUT({\u_level.dout[31] ,
    \u_level.dout[30] ,
    \u_level.dout[29] ,
    \u_level.dout[28] ,
    \u_level.dout[27] ,
    \u_level.dout[26] ,
    \u_level.dout[25] ,
    \u_level.dout[24] ,
    \u_level.dout[23] ,
    \u_level.dout[22] ,
    \u_level.dout[21] ,
    \u_level.dout[20] ,
    \u_level.dout[19] ,
    \u_level.dout[18] ,
    \u_level.dout[17] ,
    \u_level.dout[16] ,
    \u_level.dout[15] ,
    \u_level.dout[14] ,
    \u_level.dout[13] ,
    \u_level.dout[12] ,
    \u_level.dout[11] ,
    \u_level.dout[10] ,
    \u_level.dout[9] ,
    \u_level.dout[8] ,
    \u_level.dout[7] ,
    \u_level.dout[6] ,
    \u_level.dout[5] ,
    \u_level.dout[4] ,
    \u_level.dout[3] ,
    \u_level.dout[2] ,
    \u_level.dout[1] ,
    \u_level.dout[0] }));
 sg13g2_and2_1 u_scan_select (.A(test_mode_in),
    .B(scan_en_in),
    .X(scan_select));
 sg13g2_mux2_1 \g_scan_out[0].u_mux  (.A0(\u_level.rdata[0] ),
    .A1(\u_level.hit ),
    .S(scan_select),
    .X(\res_data_pad[0] ));
endmodule
