module spare (core_clk,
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
 wire valid_buffered;
 wire \u_fe.valid ;
 wire \u_fe.valid_n ;
 wire \u_fe.valid_late ;
 wire spare_0_low;
 wire spare_0_nand2_0_Y;
 wire spare_0_inv_0_Y;
 wire spare_0_dfrbp_0_Q;
 wire spare_0_dfrbp_0_Q_N;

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
 sg13g2_buf_4 spare_1_buf_0 (.A(valid_in),
    .X(valid_buffered));
 sg13g2_sdfrbpq_1 \u_fe.valid$_DFF_P_  (.Q(\u_fe.valid ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\cell_re[0] ),
    .D(valid_buffered),
    .SCE(scan_en_in));
 sg13g2_dfrbp_1 \u_fe.valid_late$_DFF_P_  (.CLK(core_clk_core),
    .D(\u_fe.valid ),
    .RESET_B(tie_high_net),
    .Q(\u_fe.valid_late ));
 sg13g2_inv_1 u_valid_n (.A(\u_fe.valid ),
    .Y(\u_fe.valid_n ));
 sg13g2_and2_1 u_scan_select (.A(test_mode_in),
    .B(scan_en_in),
    .X(scan_select));
 sg13g2_mux2_1 \g_scan_out[0].u_mux  (.A0(\u_fe.valid_n ),
    .A1(\u_fe.valid ),
    .S(scan_select),
    .X(\res_data_pad[0] ));
 sg13g2_tielo spare_0_tielo_0 (.L_LO(spare_0_low));
 sg13g2_nand2_2 spare_0_nand2_0 (.A(spare_0_low),
    .B(spare_0_low),
    .Y(spare_0_nand2_0_Y));
 sg13g2_inv_2 spare_0_inv_0 (.A(spare_0_low),
    .Y(spare_0_inv_0_Y));
 sg13g2_dfrbp_1 spare_0_dfrbp_0 (.CLK(spare_0_low),
    .D(spare_0_low),
    .RESET_B(spare_0_low),
    .Q(spare_0_dfrbp_0_Q),
    .Q_N(spare_0_dfrbp_0_Q_N));
endmodule
