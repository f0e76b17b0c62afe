module fanout (core_clk,
    fe_frame,
    fe_symbol,
    scan_en,
    test_mode,
    fe_cell_re,
    fe_res_data);
 input core_clk;
 input fe_frame;
 input fe_symbol;
 input scan_en;
 input test_mode;
 input [0:0] fe_cell_re;
 output [0:0] fe_res_data;

 wire core_clk_core;
 wire frame_in;
 wire symbol_in;
 wire scan_en_in;
 wire test_mode_in;
 wire \cell_re[0] ;
 wire \res_data_pad[0] ;
 wire scan_select;
 wire tie_high_net;
 wire test_mode_inv;
 wire symbol_copy;
 wire symbol_mission;
 wire parity_next;
 wire \u_fe.symbol ;
 wire \u_fe.symbol_mission ;
 wire \u_fe.parity ;

 sg13g2_IOPadIn u_pad_core_clk (.p2c(core_clk_core),
    .pad(core_clk));
 sg13g2_IOPadIn u_pad_fe_frame (.p2c(frame_in),
    .pad(fe_frame));
 sg13g2_IOPadIn u_pad_fe_symbol (.p2c(symbol_in),
    .pad(fe_symbol));
 sg13g2_IOPadIn u_pad_scan_en (.p2c(scan_en_in),
    .pad(scan_en));
 sg13g2_IOPadIn u_pad_test_mode (.p2c(test_mode_in),
    .pad(test_mode));
 sg13g2_IOPadIn \g_cell_re[0].u_pad  (.p2c(\cell_re[0] ),
    .pad(fe_cell_re[0]));
 sg13g2_IOPadOut30mA \g_res_data[0].u_pad  (.c2p(\res_data_pad[0] ),
    .pad(fe_res_data[0]));
 sg13g2_tiehi u_tie_high (.L_HI(tie_high_net));
 sg13g2_inv_1 u_test_mode_inv (.A(test_mode_in),
    .Y(test_mode_inv));
 sg13g2_buf_1 u_copy (.A(symbol_in),
    .X(symbol_copy));
 sg13g2_and2_1 u_mission (.A(symbol_in),
    .B(test_mode_inv),
    .X(symbol_mission));
 sg13g2_xor2_1 u_parity (.A(symbol_in),
    .B(frame_in),
    .X(parity_next));
 sg13g2_sdfrbpq_1 \u_fe.symbol$_DFF_P_  (.Q(\u_fe.symbol ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\cell_re[0] ),
    .D(symbol_copy),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_fe.symbol_mission$_DFF_P_  (.Q(\u_fe.symbol_mission ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_fe.symbol ),
    .D(symbol_mission),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_fe.parity$_DFF_P_  (.Q(\u_fe.parity ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_fe.symbol_mission ),
    .D(parity_next),
    .SCE(scan_en_in));
 sg13g2_and2_1 u_scan_select (.A(test_mode_in),
    .B(scan_en_in),
    .X(scan_select));
 sg13g2_mux2_1 \g_scan_out[0].u_mux  (.A0(\u_fe.symbol ),
    .A1(\u_fe.parity ),
    .S(scan_select),
    .X(\res_data_pad[0] ));
endmodule
