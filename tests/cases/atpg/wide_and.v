module wide_and (core_clk,
    scan_en,
    test_mode,
    fe_cell_re,
    fe_res_data);
 input core_clk;
 input scan_en;
 input test_mode;
 input [1:0] fe_cell_re;
 output [1:0] fe_res_data;

 wire core_clk_core;
 wire scan_en_in;
 wire test_mode_in;
 wire \cell_re[0] ;
 wire \cell_re[1] ;
 wire \res_data_pad[0] ;
 wire \res_data_pad[1] ;
 wire scan_select;
 wire tie_high_net;
 wire \u_acc.count[0] ;
 wire \u_acc.count[1] ;
 wire \u_acc.count[2] ;
 wire \u_acc.count[3] ;
 wire \u_acc.count[4] ;
 wire \u_acc.count[5] ;
 wire \u_acc.count[6] ;
 wire \u_acc.count[7] ;
 wire \u_acc.count[8] ;
 wire \u_acc.count[9] ;
 wire \u_acc.count[10] ;
 wire \u_acc.count[11] ;
 wire \u_acc.count[12] ;
 wire \u_acc.count[13] ;
 wire \u_acc.count[14] ;
 wire \u_acc.count[15] ;
 wire \u_acc.count[16] ;
 wire \u_acc.count[17] ;
 wire \u_acc.count[18] ;
 wire \u_acc.count[19] ;
 wire \u_acc.count[20] ;
 wire \u_acc.count[21] ;
 wire \u_acc.count[22] ;
 wire \u_acc.count[23] ;
 wire \u_acc.count[24] ;
 wire \u_acc.count[25] ;
 wire \u_acc.count[26] ;
 wire \u_acc.count[27] ;
 wire \u_acc.count[28] ;
 wire \u_acc.count[29] ;
 wire \u_acc.count[30] ;
 wire \u_acc.count[31] ;
 wire \u_acc.ones_quad[0] ;
 wire \u_acc.ones_quad[1] ;
 wire \u_acc.ones_quad[2] ;
 wire \u_acc.ones_quad[3] ;
 wire \u_acc.ones_quad[4] ;
 wire \u_acc.ones_quad[5] ;
 wire \u_acc.ones_quad[6] ;
 wire \u_acc.ones_quad[7] ;
 wire \u_acc.ones_half[0] ;
 wire \u_acc.ones_half[1] ;
 wire full_next;
 wire \u_acc.full ;

 sg13g2_IOPadIn u_pad_core_clk (.p2c(core_clk_core),
    .pad(core_clk));
 sg13g2_IOPadIn u_pad_scan_en (.p2c(scan_en_in),
    .pad(scan_en));
 sg13g2_IOPadIn u_pad_test_mode (.p2c(test_mode_in),
    .pad(test_mode));
 sg13g2_IOPadIn \g_cell_re[0].u_pad  (.p2c(\cell_re[0] ),
    .pad(fe_cell_re[0]));
 sg13g2_IOPadIn \g_cell_re[1].u_pad  (.p2c(\cell_re[1] ),
    .pad(fe_cell_re[1]));
 sg13g2_IOPadOut30mA \g_res_data[0].u_pad  (.c2p(\res_data_pad[0] ),
    .pad(fe_res_data[0]));
 sg13g2_IOPadOut30mA \g_res_data[1].u_pad  (.c2p(\res_data_pad[1] ),
    .pad(fe_res_data[1]));
 sg13g2_tiehi u_tie_high (.L_HI(tie_high_net));
 sg13g2_sdfrbpq_1 \u_acc.full$_DFF_P_  (.Q(\u_acc.full ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\cell_re[0] ),
    .D(full_next),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_acc.count[0]$_DFF_P_  (.Q(\u_acc.count[0] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_acc.full ),
    .D(\u_acc.count[0] ),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_acc.count[1]$_DFF_P_  (.Q(\u_acc.count[1] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_acc.count[0] ),
    .D(\u_acc.count[1] ),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_acc.count[2]$_DFF_P_  (.Q(\u_acc.count[2] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_acc.count[1] ),
    .D(\u_acc.count[2] ),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_acc.count[3]$_DFF_P_  (.Q(\u_acc.count[3] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_acc.count[2] ),
    .D(\u_acc.count[3] ),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_acc.count[4]$_DFF_P_  (.Q(\u_acc.count[4] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_acc.count[3] ),
    .D(\u_acc.count[4] ),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_acc.count[5]$_DFF_P_  (.Q(\u_acc.count[5] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_acc.count[4] ),
    .D(\u_acc.count[5] ),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_acc.count[6]$_DFF_P_  (.Q(\u_acc.count[6] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_acc.count[5] ),
    .D(\u_acc.count[6] ),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_acc.count[7]$_DFF_P_  (.Q(\u_acc.count[7] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_acc.count[6] ),
    .D(\u_acc.count[7] ),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_acc.count[8]$_DFF_P_  (.Q(\u_acc.count[8] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_acc.count[7] ),
    .D(\u_acc.count[8] ),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_acc.count[9]$_DFF_P_  (.Q(\u_acc.count[9] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_acc.count[8] ),
    .D(\u_acc.count[9] ),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_acc.count[10]$_DFF_P_  (.Q(\u_acc.count[10] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_acc.count[9] ),
    .D(\u_acc.count[10] ),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_acc.count[11]$_DFF_P_  (.Q(\u_acc.count[11] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_acc.count[10] ),
    .D(\u_acc.count[11] ),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_acc.count[12]$_DFF_P_  (.Q(\u_acc.count[12] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_acc.count[11] ),
    .D(\u_acc.count[12] ),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_acc.count[13]$_DFF_P_  (.Q(\u_acc.count[13] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_acc.count[12] ),
    .D(\u_acc.count[13] ),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_acc.count[14]$_DFF_P_  (.Q(\u_acc.count[14] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_acc.count[13] ),
    .D(\u_acc.count[14] ),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_acc.count[15]$_DFF_P_  (.Q(\u_acc.count[15] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_acc.count[14] ),
    .D(\u_acc.count[15] ),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_acc.count[16]$_DFF_P_  (.Q(\u_acc.count[16] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\cell_re[1] ),
    .D(\u_acc.count[16] ),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_acc.count[17]$_DFF_P_  (.Q(\u_acc.count[17] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_acc.count[16] ),
    .D(\u_acc.count[17] ),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_acc.count[18]$_DFF_P_  (.Q(\u_acc.count[18] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_acc.count[17] ),
    .D(\u_acc.count[18] ),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_acc.count[19]$_DFF_P_  (.Q(\u_acc.count[19] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_acc.count[18] ),
    .D(\u_acc.count[19] ),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_acc.count[20]$_DFF_P_  (.Q(\u_acc.count[20] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_acc.count[19] ),
    .D(\u_acc.count[20] ),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_acc.count[21]$_DFF_P_  (.Q(\u_acc.count[21] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_acc.count[20] ),
    .D(\u_acc.count[21] ),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_acc.count[22]$_DFF_P_  (.Q(\u_acc.count[22] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_acc.count[21] ),
    .D(\u_acc.count[22] ),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_acc.count[23]$_DFF_P_  (.Q(\u_acc.count[23] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_acc.count[22] ),
    .D(\u_acc.count[23] ),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_acc.count[24]$_DFF_P_  (.Q(\u_acc.count[24] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_acc.count[23] ),
    .D(\u_acc.count[24] ),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_acc.count[25]$_DFF_P_  (.Q(\u_acc.count[25] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_acc.count[24] ),
    .D(\u_acc.count[25] ),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_acc.count[26]$_DFF_P_  (.Q(\u_acc.count[26] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_acc.count[25] ),
    .D(\u_acc.count[26] ),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_acc.count[27]$_DFF_P_  (.Q(\u_acc.count[27] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_acc.count[26] ),
    .D(\u_acc.count[27] ),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_acc.count[28]$_DFF_P_  (.Q(\u_acc.count[28] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_acc.count[27] ),
    .D(\u_acc.count[28] ),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_acc.count[29]$_DFF_P_  (.Q(\u_acc.count[29] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_acc.count[28] ),
    .D(\u_acc.count[29] ),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_acc.count[30]$_DFF_P_  (.Q(\u_acc.count[30] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_acc.count[29] ),
    .D(\u_acc.count[30] ),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_acc.count[31]$_DFF_P_  (.Q(\u_acc.count[31] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_acc.count[30] ),
    .D(\u_acc.count[31] ),
    .SCE(scan_en_in));
 sg13g2_and4_1 \u_acc.u_ones_quad[0]  (.A(\u_acc.count[0] ),
    .B(\u_acc.count[1] ),
    .C(\u_acc.count[2] ),
    .D(\u_acc.count[3] ),
    .X(\u_acc.ones_quad[0] ));
 sg13g2_and4_1 \u_acc.u_ones_quad[1]  (.A(\u_acc.count[4] ),
    .B(\u_acc.count[5] ),
    .C(\u_acc.count[6] ),
    .D(\u_acc.count[7] ),
    .X(\u_acc.ones_quad[1] ));
 sg13g2_and4_1 \u_acc.u_ones_quad[2]  (.A(\u_acc.count[8] ),
    .B(\u_acc.count[9] ),
    .C(\u_acc.count[10] ),
    .D(\u_acc.count[11] ),
    .X(\u_acc.ones_quad[2] ));
 sg13g2_and4_1 \u_acc.u_ones_quad[3]  (.A(\u_acc.count[12] ),
    .B(\u_acc.count[13] ),
    .C(\u_acc.count[14] ),
    .D(\u_acc.count[15] ),
    .X(\u_acc.ones_quad[3] ));
 sg13g2_and4_1 \u_acc.u_ones_quad[4]  (.A(\u_acc.count[16] ),
    .B(\u_acc.count[17] ),
    .C(\u_acc.count[18] ),
    .D(\u_acc.count[19] ),
    .X(\u_acc.ones_quad[4] ));
 sg13g2_and4_1 \u_acc.u_ones_quad[5]  (.A(\u_acc.count[20] ),
    .B(\u_acc.count[21] ),
    .C(\u_acc.count[22] ),
    .D(\u_acc.count[23] ),
    .X(\u_acc.ones_quad[5] ));
 sg13g2_and4_1 \u_acc.u_ones_quad[6]  (.A(\u_acc.count[24] ),
    .B(\u_acc.count[25] ),
    .C(\u_acc.count[26] ),
    .D(\u_acc.count[27] ),
    .X(\u_acc.ones_quad[6] ));
 sg13g2_and4_1 \u_acc.u_ones_quad[7]  (.A(\u_acc.count[28] ),
    .B(\u_acc.count[29] ),
    .C(\u_acc.count[30] ),
    .D(\u_acc.count[31] ),
    .X(\u_acc.ones_quad[7] ));
 sg13g2_and4_1 \u_acc.u_ones_half[0]  (.A(\u_acc.ones_quad[0] ),
    .B(\u_acc.ones_quad[1] ),
    .C(\u_acc.ones_quad[2] ),
    .D(\u_acc.ones_quad[3] ),
    .X(\u_acc.ones_half[0] ));
 sg13g2_and4_1 \u_acc.u_ones_half[1]  (.A(\u_acc.ones_quad[4] ),
    .B(\u_acc.ones_quad[5] ),
    .C(\u_acc.ones_quad[6] ),
    .D(\u_acc.ones_quad[7] ),
    .X(\u_acc.ones_half[1] ));
 sg13g2_and2_1 \u_acc.u_full  (.A(\u_acc.ones_half[0] ),
    .B(\u_acc.ones_half[1] ),
    .X(full_next));
 sg13g2_and2_1 u_scan_select (.A(test_mode_in),
    .B(scan_en_in),
    .X(scan_select));
 sg13g2_mux2_1 \g_scan_out[0].u_mux  (.A0(\u_acc.full ),
    .A1(\u_acc.count[15] ),
    .S(scan_select),
    .X(\res_data_pad[0] ));
 sg13g2_mux2_1 \g_scan_out[1].u_mux  (.A0(\u_acc.full ),
    .A1(\u_acc.count[31] ),
    .S(scan_select),
    .X(\res_data_pad[1] ));
endmodule
