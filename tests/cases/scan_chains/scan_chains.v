// ------------------------------------------------------------------------
// scan_chains.v  Two-chain scan netlist for scan_shift.py
// ------------------------------------------------------------------------

module scan_chains (clk,
    pclk,
    rst_n,
    presetn,
    scan_en,
    test_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input pclk;
 input rst_n;
 input presetn;
 input scan_en;
 input test_mode;
 input [1:0] data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire scan_en_buffer_out;
 wire scan_en_branch;
 wire scan_in_buffer_0_out;
 wire scan_out_buffer_0_out;
 wire gated_clk;
 wire gate_enable;
 wire pclk_buffered;
 wire tie_high;
 wire reset_stage;
 wire reset_gate;
 wire q0;
 wire q1;
 wire q1_inverted;
 wire q2;
 wire q3;
 wire q4;
 wire d0;
 wire d1;
 wire d2;
 wire d3;
 wire d4;
 wire p0;
 wire p1;
 wire p2;
 wire pd1;

 TAPCELL_ASAP7_75t_L TAP_0 ();
 TIEHIx1_ASAP7_75t_L tie_cell (.H(tie_high));
 BUFx4_ASAP7_75t_R scan_en_buffer (.A(scan_en),
    .Y(scan_en_buffer_out));
 BUFx2_ASAP7_75t_L scan_en_branch_buffer (.A(scan_en_buffer_out),
    .Y(scan_en_branch));
 BUFx4_ASAP7_75t_R scan_in_buffer_0 (.A(scan_in[0]),
    .Y(scan_in_buffer_0_out));
 BUFx2_ASAP7_75t_L pclk_buffer (.A(pclk),
    .Y(pclk_buffered));
 DFFASRHQNx1_ASAP7_75t_L \u_clk_reset_sync.g_sync.stage1$_DFF_P_  (.CLK(clk),
    .D(tie_high),
    .QN(reset_stage),
    .RESETN(rst_n),
    .SETN(tie_high));
 NAND2x1_ASAP7_75t_R reset_mux (.A(test_mode),
    .B(reset_stage),
    .Y(reset_gate));
 AND2x2_ASAP7_75t_R gate_and (.A(data_in[0]),
    .B(data_in[1]),
    .Y(gate_enable));
 ICGx1_ASAP7_75t_R \u_core.u_gate.u_cell  (.ENA(gate_enable),
    .GCLK(gated_clk),
    .SE(scan_en_buffer_out),
    .CLK(clk));
 XOR2x2_ASAP7_75t_R d0_gate (.A(q0),
    .B(data_in[0]),
    .Y(d0));
 NAND2x1_ASAP7_75t_R d1_gate (.A(q0),
    .B(reset_gate),
    .Y(d1));
 NOR2x1_ASAP7_75t_R d2_gate (.A(q1_inverted),
    .B(q3),
    .Y(d2));
 XNOR2x2_ASAP7_75t_R d3_gate (.A(q2),
    .B(q4),
    .Y(d3));
 INVx1_ASAP7_75t_R d4_gate (.A(q3),
    .Y(d4));
 SDFHx1_ASAP7_75t_L \u_core.count[0]$_DFF_P_  (.CLK(clk),
    .D(d0),
    .QN(q0),
    .SE(scan_en_buffer_out),
    .SI(scan_in_buffer_0_out));
 SDFHx1_ASAP7_75t_L \u_core.count[1]$_DFF_P_  (.CLK(clk),
    .D(d1),
    .QN(q1),
    .SE(scan_en_buffer_out),
    .SI(q0));
 INVx1_ASAP7_75t_R chain_inverter (.A(q1),
    .Y(q1_inverted));
 SDFHx2_ASAP7_75t_R \u_core.hold[0]$_SDFFE_PP0P_  (.CLK(gated_clk),
    .D(d2),
    .QN(q2),
    .SE(scan_en_buffer_out),
    .SI(q1_inverted));
 SDFHx1_ASAP7_75t_L _000101_ (.CLK(gated_clk),
    .D(d3),
    .QN(q3),
    .SE(scan_en_branch),
    .SI(q2));
 SDFHx1_ASAP7_75t_L \u_core.hold[2]$_DFF_P_  (.CLK(gated_clk),
    .D(d4),
    .QN(q4),
    .SE(scan_en_branch),
    .SI(q3));
 BUFx4_ASAP7_75t_R scan_out_buffer_0 (.A(q4),
    .Y(scan_out_buffer_0_out));
 BUFx2_ASAP7_75t_L data_out_buffer (.A(q4),
    .Y(data_out));
 OR2x2_ASAP7_75t_R pd1_gate (.A(p0),
    .B(p2),
    .Y(pd1));
 SDFHx1_ASAP7_75t_L \u_bridge.state[0]$_DFF_P_  (.CLK(pclk_buffered),
    .D(p2),
    .QN(p0),
    .SE(scan_en_buffer_out),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \u_bridge.state[1]$_DFF_P_  (.CLK(pclk_buffered),
    .D(pd1),
    .QN(p1),
    .SE(scan_en_buffer_out),
    .SI(p0));
 SDFHx1_ASAP7_75t_L \u_bridge.state[2]$_DFF_P_  (.CLK(pclk_buffered),
    .D(p1),
    .QN(p2),
    .SE(scan_en_buffer_out),
    .SI(p1));
 assign scan_out[0] = scan_out_buffer_0_out;
 assign scan_out[1] = p2;
endmodule
