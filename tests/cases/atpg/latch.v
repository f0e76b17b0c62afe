module latch (core_clk,
    fe_clk,
    fe_symbol,
    fe_valid,
    scan_en,
    test_mode,
    fe_cell_re,
    fe_res_data);
 input core_clk;
 input fe_clk;
 input fe_symbol;
 input fe_valid;
 input scan_en;
 input test_mode;
 input [0:0] fe_cell_re;
 output [0:0] fe_res_data;

 wire core_clk_core;
 wire fe_clk_core;
 wire symbol_in;
 wire valid_in;
 wire scan_en_in;
 wire test_mode_in;
 wire \cell_re[0] ;
 wire \res_data_pad[0] ;
 wire scan_select;
 wire tie_high_net;
 wire scan_net_1;
 wire \u_fe.port_valid ;
 wire \u_core.valid ;
 wire start_next;
 wire \u_core.start_latched ;
 wire \u_core.start ;

 sg13g2_IOPadIn u_pad_core_clk (.p2c(core_clk_core),
    .pad(core_clk));
 sg13g2_IOPadIn u_pad_fe_clk (.p2c(fe_clk_core),
    .pad(fe_clk));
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
 sg13g2_sdfrbpq_1 \u_fe.port_valid$_DFF_P_  (.Q(\u_fe.port_valid ),
    .CLK(fe_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\cell_re[0] ),
    .D(valid_in),
    .SCE(scan_en_in));
 sg13g2_dllrq_1 scan_lockup_1 (.D(\u_fe.port_valid ),
    .GATE_N(fe_clk_core),
    .RESET_B(tie_high_net),
    .Q(scan_net_1));
 sg13g2_sdfrbpq_1 \u_core.valid$_DFF_P_  (.Q(\u_core.valid ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(scan_net_1),
    .D(\u_fe.port_valid ),
    .SCE(scan_en_in));
 sg13g2_and2_1 u_start (.A(valid_in),
    .B(symbol_in),
    .X(start_next));
 sg13g2_dllrq_1 u_start_latch (.D(start_next),
    .GATE_N(core_clk_core),
    .RESET_B(tie_high_net),
    .Q(\u_core.start_latched ));
 sg13g2_sdfrbpq_1 \u_core.start$_DFF_P_  (.Q(\u_core.start ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\u_core.valid ),
    .D(\u_core.start_latched ),
    .SCE(scan_en_in));
 sg13g2_and2_1 u_scan_select (.A(test_mode_in),
    .B(scan_en_in),
    .X(scan_select));
 sg13g2_mux2_1 \g_scan_out[0].u_mux  (.A0(\u_core.valid ),
    .A1(\u_core.start ),
    .S(scan_select),
    .X(\res_data_pad[0] ));
endmodule
