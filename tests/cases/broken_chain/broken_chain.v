// Stitched netlist with a break in chain 1

module broken_chain (core_clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire logic_0;
 wire logic_1;
 wire scan_0_0;
 wire scan_0_0_inv;
 wire scan_0_1;
 wire scan_0_2;
 wire scan_0_2_buf;
 wire scan_1_0;
 wire scan_1_1;
 wire scan_1_2;
 wire scan_1_3;
 wire func_0;

 TIELOx1_ASAP7_75t_L tie_lo (.L(logic_0));
 TIEHIx1_ASAP7_75t_L tie_hi (.H(logic_1));
 ICGx1_ASAP7_75t_R u_gate (.CLK(core_clk),
    .ENA(logic_0),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L \u_a.flop[0]$_DFF_P_  (.CLK(core_clk),
    .D(func_0),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(scan_0_0));
 INVx1_ASAP7_75t_L scan_inv_0 (.A(scan_0_0),
    .Y(scan_0_0_inv));
 SDFHx1_ASAP7_75t_SL \u_a.flop[1]$_DFF_P_  (.CLK(core_clk),
    .D(logic_1),
    .SE(scan_en),
    .SI(scan_0_0_inv),
    .QN(scan_0_1));
 SDFHx2_ASAP7_75t_L \u_a.flop[2]$_DFF_P_  (.CLK(gated_clk),
    .D(scan_0_1),
    .SE(scan_en),
    .SI(scan_0_1),
    .QN(scan_0_2));
 BUFx2_ASAP7_75t_L scan_buf_0 (.A(scan_0_2),
    .Y(scan_0_2_buf));
 DLLx1_ASAP7_75t_L scan_lockup_0 (.CLK(core_clk),
    .D(scan_0_2_buf),
    .Q(scan_out[0]));
 SDFHx1_ASAP7_75t_L \u_b.flop[0]$_DFF_P_  (.CLK(gated_clk),
    .D(logic_0),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(scan_1_0));
 SDFHx1_ASAP7_75t_L \u_b.flop[1]$_DFF_P_  (.CLK(gated_clk),
    .D(scan_1_0),
    .SE(scan_en),
    .SI(scan_1_0),
    .QN(scan_1_1));
 NAND2xp5_ASAP7_75t_L u_func (.A(scan_1_1),
    .B(scan_0_0),
    .Y(func_0));
 SDFHx1_ASAP7_75t_L \u_b.flop[2]$_DFF_P_  (.CLK(core_clk),
    .D(scan_1_1),
    .SE(scan_en),
    .SI(logic_0),
    .QN(scan_1_2));
 SDFHx1_ASAP7_75t_SL \u_b.flop[3]$_DFF_P_  (.CLK(core_clk),
    .D(func_0),
    .SE(scan_en),
    .SI(scan_1_2),
    .QN(scan_1_3));
 DLLx1_ASAP7_75t_L scan_lockup_1 (.CLK(core_clk),
    .D(scan_1_3),
    .Q(scan_out[1]));
 TAPCELL_ASAP7_75t_L tap_0 ();
endmodule
