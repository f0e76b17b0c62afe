module capture_order (core_clk,
    fe_clk,
    scan_en,
    test_mode,
    fe_cell_re,
    fe_res_data);
 input core_clk;
 input fe_clk;
 input scan_en;
 input test_mode;
 input [0:0] fe_cell_re;
 output [0:0] fe_res_data;

 wire core_clk_core;
 wire fe_clk_core;
 wire scan_en_in;
 wire test_mode_in;
 wire \cell_re[0] ;
 wire \res_data_pad[0] ;
 wire scan_select;
 wire tie_high_net;
 wire scan_net_1;
 wire \u_fe.mark ;
 wire \u_core.mark ;
 wire mark_toggle;

 sg13g2_IOPadIn u_pad_core_clk (.p2c(core_clk_core),
    .pad(core_clk));
 sg13g2_IOPadIn u_pad_fe_clk (.p2c(fe_clk_core),
    .pad(fe_clk));
 sg13g2_IOPadIn u_pad_scan_en (.p2c(scan_en_in),
    .pad(scan_en));
 sg13g2_IOPadIn u_pad_test_mode (.p2c(test_mode_in),
    .pad(test_mode));
 sg13g2_IOPadIn \g_cell_re[0].u_pad  (.p2c(\cell_re[0] ),
    .pad(fe_cell_re[0]));
 sg13g2_IOPadOut30mA \g_res_data[0].u_pad  (.c2p(\res_data_pad[0] ),
    .pad(fe_res_data[0]));
 sg13g2_tiehi u_tie_high (.L_HI(tie_high_net));
 sg13g2_sdfrbpq_1 \u_fe.mark$_DFF_P_  (.Q(\u_fe.mark ),
    .CLK(fe_clk_core),
    .RESET_B(tie_high_net),
    .SCD(\cell_re[0] ),
    .D(\u_core.mark ),
    .SCE(scan_en_in));
 sg13g2_dllrq_1 scan_lockup_1 (.D(\u_fe.mark ),
    .GATE_N(fe_clk_core),
    .RESET_B(tie_high_net),
    .Q(scan_net_1));
 sg13g2_xor2_1 u_toggle (.A(\u_fe.mark ),
    .B(\u_core.mark ),
    .X(mark_toggle));
 sg13g2_sdfrbpq_1 \u_core.mark$_DFF_P_  (.Q(\u_core.mark ),
    .CLK(core_clk_core),
    .RESET_B(tie_high_net),
    .SCD(scan_net_1),
    .D(mark_toggle),
    .SCE(scan_en_in));
 sg13g2_and2_1 u_scan_select (.A(test_mode_in),
    .B(scan_en_in),
    .X(scan_select));
 sg13g2_mux2_1 \g_scan_out[0].u_mux  (.A0(\u_fe.mark ),
    .A1(\u_core.mark ),
    .S(scan_select),
    .X(\res_data_pad[0] ));
endmodule
