module redundant (core_clk,
    fe_frame,
    fe_symbol,
    fe_valid,
    scan_en,
    test_mode,
    fe_cell_re,
    fe_res_data);
 input core_clk;
 input fe_frame;
 input fe_symbol;
 input fe_valid;
 input scan_en;
 input test_mode;
 input [0:0] fe_cell_re;
 output [0:0] fe_res_data;

 wire core_clk_core;
 wire frame_in;
 wire symbol_in;
 wire valid_in;
 wire scan_en_in;
 wire test_mode_in;
 wire \cell_re[0] ;
 wire \res_data_pad[0] ;
 wire scan_select;
 wire tie_high_net;
 wire symbol_n;
 wire valid_symbol;
 wire valid_frame_only;
 wire result_next;
 wire \u_fe.result ;
 wire \u_fe.port_valid ;

 sg13g2_IOPadIn u_pad_core_clk (.p2c(core_clk_core),
    .pad(core_clk));
 sg13g2_IOPadIn u_pad_fe_frame (.p2c(frame_in),
    .pad(fe_frame));
 sg13g2_IOPadIn u_pad_fe_symbol (.p2c(symbol_in),
    .pad(fe_symbol));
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
 sg13g2_and2_1 u_both (.A(valid_in),
    .B(symbol_in),
    .X(valid_symbol));
 sg13g2_inv_1 u_symbol_n (.A(symbol_in),
    .Y(symbol_n));
 sg13g2_or3_1 u_frame_only (.A(valid_in),
    .B(symbol_n),
    .C(frame_in),
    .X(valid_frame_only));
 sg13g2_or2_1 u_merge (.A(valid_symbol),
    .B(valid_frame_only),
    .X(result_next));
 sg13g2_sdfrbpq_1 \u_fe.result$_DFF_P_  (.Q(\u_fe.result ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\cell_re[0] ),
    .D(result_next),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_fe.port_valid$_DFF_P_  (.Q(\u_fe.port_valid ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_fe.result ),
    .D(valid_in),
    .SCE(scan_en_in));
 sg13g2_and2_1 u_scan_select (.A(test_mode_in),
    .B(scan_en_in),
    .X(scan_select));
 sg13g2_mux2_1 \g_scan_out[0].u_mux  (.A0(\u_fe.result ),
    .A1(\u_fe.port_valid ),
    .S(scan_select),
    .X(\res_data_pad[0] ));
endmodule
