module small (clk,
    reg_clk,
    rst_n,
    reg_rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out,
    a,
    b,
    y);
 input clk;
 input reg_clk;
 input rst_n;
 input reg_rst_n;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input a;
 input b;
 output y;

 wire n1;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire o1;
 wire r;
 wire gclk;
 wire core_rst;
 wire high;
 wire mem_en;
 wire so0;
 wire [31:0] dout;

 sg13g2_nand2_1 u_nand (.A(a),
    .B(b),
    .Y(n1));
 sg13g2_sdfrbpq_1 f0 (.CLK(clk),
    .D(n1),
    .RESET_B(core_rst),
    .SCD(scan_in[0]),
    .SCE(scan_en),
    .Q(q0));
 sg13g2_or2_1 u_or (.A(q0),
    .B(b),
    .X(o1));
 sg13g2_and2_1 u_and (.A(q0),
    .B(o1),
    .X(r));
 sg13g2_slgcp_1 u_gate (.CLK(clk),
    .GATE(a),
    .SCE(scan_en),
    .GCLK(gclk));
 sg13g2_sdfrbpq_1 f1 (.CLK(gclk),
    .D(r),
    .RESET_B(core_rst),
    .SCD(q0),
    .SCE(scan_en),
    .Q(q1));
 sg13g2_inv_1 u_inv (.A(q1),
    .Y(mem_en));
 RM_IHPSG13_1P_512x32_c2_bm_bist u_mem (.A_MEN(mem_en),
    .A_DOUT(dout));
 sg13g2_tiehi u_high (.L_HI(high));
 sg13g2_sdfrbpq_1 f2 (.CLK(clk),
    .D(dout[0]),
    .RESET_B(high),
    .SCD(q1),
    .SCE(scan_en),
    .Q(q2));
 sg13g2_mux2_1 u_reset (.A0(q2),
    .A1(rst_n),
    .S(test_mode),
    .X(core_rst));
 sg13g2_buf_1 u_out0 (.A(q2),
    .X(so0));
 sg13g2_sdfrbpq_1 g0 (.CLK(reg_clk),
    .D(n1),
    .RESET_B(reg_rst_n),
    .SCD(scan_in[1]),
    .SCE(scan_en),
    .Q(q3));
 sg13g2_sdfrbpq_1 g1 (.CLK(reg_clk),
    .D(q3),
    .RESET_B(reg_rst_n),
    .SCD(q3),
    .SCE(scan_en),
    .Q(q4));
 assign scan_out[0] = so0;
 assign scan_out[1] = q4;
 assign y = r;
endmodule
