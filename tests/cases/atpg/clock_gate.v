module clock_gate (core_clk,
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
 wire \u_acc.clock_enable ;
 wire \u_acc.gated_clk ;
 wire \u_acc.phase ;
 wire phase_next;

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
 sg13g2_sdfrbpq_1 \u_acc.clock_enable$_DFF_P_  (.Q(\u_acc.clock_enable ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\cell_re[0] ),
    .D(valid_in),
    .SCE(scan_en_in));
 sg13g2_slgcp_1 \u_acc.u_gate.u_cell  (.GATE(\u_acc.clock_enable ),
    .SCE(scan_en_in),
    .CLK(core_clk_core),
    .GCLK(\u_acc.gated_clk ));
 sg13g2_inv_1 u_phase_next (.A(\u_acc.phase ),
    .Y(phase_next));
 sg13g2_sdfrbpq_1 \u_acc.phase$_DFF_P_  (.Q(\u_acc.phase ),
    .CLK(\u_acc.gated_clk ),
    .RESET_B(tie_high_net),
    .SCD(\u_acc.clock_enable ),
    .D(phase_next),
    .SCE(scan_en_in));
 sg13g2_and2_1 u_scan_select (.A(test_mode_in),
    .B(scan_en_in),
    .X(scan_select));
 sg13g2_mux2_1 \g_scan_out[0].u_mux  (.A0(\u_acc.clock_enable ),
    .A1(\u_acc.phase ),
    .S(scan_select),
    .X(\res_data_pad[0] ));
endmodule
