module falling_edge (fe_clk,
    fe_valid,
    scan_en,
    tap_tck,
    tap_tdi,
    tap_tdo,
    test_mode,
    fe_cell_re,
    fe_res_data);
 input fe_clk;
 input fe_valid;
 input scan_en;
 input tap_tck;
 input tap_tdi;
 output tap_tdo;
 input test_mode;
 input [0:0] fe_cell_re;
 output [0:0] fe_res_data;

 wire fe_clk_core;
 wire valid_in;
 wire scan_en_in;
 wire tap_tck_core;
 wire tap_tdi_in;
 wire test_mode_in;
 wire \cell_re[0] ;
 wire \res_data_pad[0] ;
 wire scan_select;
 wire tie_high_net;
 wire tap_tck_inv;
 wire scan_net_1;
 wire \u_fe.port_valid ;
 wire tap_tdo_out;
 wire tdo_next;
 wire \u_tap.bypass ;

 sg13g2_IOPadIn u_pad_fe_clk (.p2c(fe_clk_core),
    .pad(fe_clk));
 sg13g2_IOPadIn u_pad_fe_valid (.p2c(valid_in),
    .pad(fe_valid));
 sg13g2_IOPadIn u_pad_scan_en (.p2c(scan_en_in),
    .pad(scan_en));
 sg13g2_IOPadIn u_pad_tap_tck (.p2c(tap_tck_core),
    .pad(tap_tck));
 sg13g2_IOPadIn u_pad_tap_tdi (.p2c(tap_tdi_in),
    .pad(tap_tdi));
 sg13g2_IOPadOut16mA u_pad_tap_tdo (.c2p(tap_tdo_out),
    .pad(tap_tdo));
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
 sg13g2_inv_1 u_tck_inv (.A(tap_tck_core),
    .Y(tap_tck_inv));
 sg13g2_sdfrbpq_1 \tap_tdo_out$_DFF_NN0_  (.Q(tap_tdo_out),
    .CLK(tap_tck_inv),
    .RESET_B(tie_high_net),
    .SCD(scan_net_1),
    .D(tdo_next),
    .SCE(scan_en_in));
 sg13g2_sdfrbpq_1 \u_tap.bypass$_DFF_P_  (.Q(\u_tap.bypass ),
    .CLK(tap_tck_core),
    .RESET_B(tie_high_net),
    .SCD(tap_tdo_out),
    .D(tap_tdi_in),
    .SCE(scan_en_in));
 sg13g2_xor2_1 u_tdo_mix (.A(\u_tap.bypass ),
    .B(tap_tdi_in),
    .X(tdo_next));
 sg13g2_and2_1 u_scan_select (.A(test_mode_in),
    .B(scan_en_in),
    .X(scan_select));
 sg13g2_mux2_1 \g_scan_out[0].u_mux  (.A0(\u_fe.port_valid ),
    .A1(\u_tap.bypass ),
    .S(scan_select),
    .X(\res_data_pad[0] ));
endmodule
