module chain_test (core_clk,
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
 wire \u_fe.stage[0] ;
 wire \u_fe.stage[1] ;
 wire \u_fe.stage[2] ;
 wire stage_and;
 wire stage_xor;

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
 sg13g2_sdfrbpq_1 \u_fe.stage[0]$_DFF_P_  (.Q(\u_fe.stage[0] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\cell_re[0] ),
    .D(valid_in),
    .SCE(scan_en_in));
 sg13g2_and2_1 u_stage_and (.A(\u_fe.stage[0] ),
    .B(valid_in),
    .X(stage_and));
 sg13g2_sdfrbpq_1 \u_fe.stage[1]$_DFF_P_  (.Q(\u_fe.stage[1] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_fe.stage[0] ),
    .D(stage_and),
    .SCE(scan_en_in));
 sg13g2_xor2_1 u_stage_xor (.A(\u_fe.stage[1] ),
    .B(valid_in),
    .X(stage_xor));
 sg13g2_sdfrbpq_1 \u_fe.stage[2]$_DFF_P_  (.Q(\u_fe.stage[2] ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_fe.stage[1] ),
    .D(stage_xor),
    .SCE(scan_en_in));
 sg13g2_and2_1 u_scan_select (.A(test_mode_in),
    .B(scan_en_in),
    .X(scan_select));
 sg13g2_mux2_1 \g_scan_out[0].u_mux  (.A0(\u_fe.stage[0] ),
    .A1(\u_fe.stage[2] ),
    .S(scan_select),
    .X(\res_data_pad[0] ));
endmodule
