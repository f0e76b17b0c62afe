module tied (core_clk,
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
 wire tie_low_net;
 wire one;
 wire zero;
 wire valid_n;
 wire valid_or;
 wire valid_masked;
 wire \u_fe.valid_n ;
 wire \u_fe.valid_or ;
 wire \u_fe.valid_masked ;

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
 sg13g2_tielo u_tie_low (.L_LO(tie_low_net));
 sg13g2_inv_1 u_one (.A(tie_low_net),
    .Y(one));
 sg13g2_nand2_1 u_valid_n (.A(valid_in),
    .B(one),
    .Y(valid_n));
 sg13g2_nor2_1 u_zero (.A(one),
    .B(tie_low_net),
    .Y(zero));
 sg13g2_or2_1 u_hold (.A(valid_in),
    .B(zero),
    .X(valid_or));
 sg13g2_and2_1 u_mask (.A(valid_in),
    .B(tie_high_net),
    .X(valid_masked));
 sg13g2_sdfrbpq_1 \u_fe.valid_n$_DFF_P_  (.Q(\u_fe.valid_n ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\cell_re[0] ),
    .D(valid_n),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_fe.valid_or$_DFF_P_  (.Q(\u_fe.valid_or ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_fe.valid_n ),
    .D(valid_or),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_fe.valid_masked$_DFF_P_  (.Q(\u_fe.valid_masked ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_fe.valid_or ),
    .D(valid_masked),
    .SCE(scan_en_in));
 sg13g2_and2_1 u_scan_select (.A(test_mode_in),
    .B(scan_en_in),
    .X(scan_select));
 sg13g2_mux2_1 \g_scan_out[0].u_mux  (.A0(\u_fe.valid_n ),
    .A1(\u_fe.valid_masked ),
    .S(scan_select),
    .X(\res_data_pad[0] ));
endmodule
