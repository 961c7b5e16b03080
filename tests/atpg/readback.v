module readback (clk,
    reg_clk,
    rst_n,
    reg_rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input reg_clk;
 input rst_n;
 input reg_rst_n;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire toggle_q;
 wire toggle_d;
 wire write0_q;
 wire write1_q;
 wire read0_q;
 wire read1_q;
 wire read2_q;
 wire read3_q;
 wire collide_q;
 wire unknown_enable_q;
 wire unknown_address_q;
 wire collide_buf;
 wire unknown_enable_buf;
 wire unknown_address_buf;
 wire write_enable;
 wire enable_x;
 wire address_x;
 wire address;
 wire low;
 wire high;
 wire [31:0] dout;

 sg13g2_sdfrbpq_1 toggle (.CLK(clk),
    .D(toggle_d),
    .RESET_B(rst_n),
    .SCD(scan_in[0]),
    .SCE(scan_en),
    .Q(toggle_q));
 sg13g2_sdfrbpq_1 write0 (.CLK(clk),
    .D(write1_q),
    .RESET_B(rst_n),
    .SCD(toggle_q),
    .SCE(scan_en),
    .Q(write0_q));
 sg13g2_sdfrbpq_1 write1 (.CLK(clk),
    .D(collide_q),
    .RESET_B(rst_n),
    .SCD(write0_q),
    .SCE(scan_en),
    .Q(write1_q));
 sg13g2_sdfrbpq_1 read0 (.CLK(clk),
    .D(dout[0]),
    .RESET_B(rst_n),
    .SCD(write1_q),
    .SCE(scan_en),
    .Q(read0_q));
 sg13g2_sdfrbpq_1 read1 (.CLK(clk),
    .D(dout[1]),
    .RESET_B(rst_n),
    .SCD(read0_q),
    .SCE(scan_en),
    .Q(read1_q));
 sg13g2_sdfrbpq_1 read2 (.CLK(clk),
    .D(dout[2]),
    .RESET_B(rst_n),
    .SCD(read1_q),
    .SCE(scan_en),
    .Q(read2_q));
 sg13g2_sdfrbpq_1 read3 (.CLK(clk),
    .D(dout[3]),
    .RESET_B(rst_n),
    .SCD(read2_q),
    .SCE(scan_en),
    .Q(read3_q));
 sg13g2_sdfrbpq_1 collide (.CLK(reg_clk),
    .D(collide_q),
    .RESET_B(reg_rst_n),
    .SCD(scan_in[1]),
    .SCE(scan_en),
    .Q(collide_q));
 sg13g2_sdfrbpq_1 unknown_enable (.CLK(reg_clk),
    .D(unknown_enable_q),
    .RESET_B(reg_rst_n),
    .SCD(collide_q),
    .SCE(scan_en),
    .Q(unknown_enable_q));
 sg13g2_sdfrbpq_1 unknown_address (.CLK(reg_clk),
    .D(unknown_address_q),
    .RESET_B(reg_rst_n),
    .SCD(unknown_enable_q),
    .SCE(scan_en),
    .Q(unknown_address_q));
 sg13g2_inv_1 u_toggle (.A(toggle_q),
    .Y(toggle_d));
 sg13g2_buf_2 u_collide (.A(collide_q),
    .X(collide_buf));
 sg13g2_buf_2 u_unknown_enable (.A(unknown_enable_q),
    .X(unknown_enable_buf));
 sg13g2_buf_2 u_unknown_address (.A(unknown_address_q),
    .X(unknown_address_buf));
 sg13g2_or4_1 u_write (.A(write0_q),
    .B(collide_buf),
    .C(unknown_address_buf),
    .D(enable_x),
    .X(write_enable));
 sg13g2_and2_1 u_enable_x (.A(unknown_enable_buf),
    .B(read0_q),
    .X(enable_x));
 sg13g2_and2_1 u_address_x (.A(unknown_address_buf),
    .B(read0_q),
    .X(address_x));
 sg13g2_nor2b_1 u_address (.A(write0_q),
    .B_N(address_x),
    .Y(address));
 RM_IHPSG13_2P_512x32_c2_bm_bist u_ram (.A_CLK(clk),
    .A_MEN(write_enable),
    .A_WEN(write_enable),
    .A_REN(low),
    .A_ADDR({low, low, low, low, low, low, low, address, toggle_q}),
    .A_DIN({low, low, low, low,
        low, low, low, low, low, low, low, low,
        low, low, low, low, low, low, low, low,
        low, low, low, low, low, low, low, low,
        unknown_address_buf, unknown_enable_buf, collide_buf, toggle_q}),
    .A_DLY(high),
    .A_BM({high, high, high, high, high, high, high, high,
        high, high, high, high, high, high, high, high,
        high, high, high, high, high, high, high, high,
        high, high, high, high, high, high, high, high}),
    .A_BIST_CLK(low),
    .A_BIST_EN(low),
    .A_BIST_MEN(low),
    .A_BIST_WEN(low),
    .A_BIST_REN(low),
    .A_BIST_ADDR({low, low, low, low, low, low, low, low,
        low}),
    .A_BIST_DIN({low, low, low, low, low, low, low, low,
        low, low, low, low, low, low, low, low,
        low, low, low, low, low, low, low, low,
        low, low, low, low, low, low, low, low}),
    .A_BIST_BM({low, low, low, low, low, low, low, low,
        low, low, low, low, low, low, low, low,
        low, low, low, low, low, low, low, low,
        low, low, low, low, low, low, low, low}),
    .B_CLK(clk),
    .B_MEN(high),
    .B_WEN(low),
    .B_REN(high),
    .B_ADDR({low, low, low, low, low, low, low, low, toggle_q}),
    .B_DIN({low, low, low, low, low, low, low, low,
        low, low, low, low, low, low, low, low,
        low, low, low, low, low, low, low, low,
        low, low, low, low, low, low, low, low}),
    .B_DLY(high),
    .B_DOUT(dout),
    .B_BM({low, low, low, low, low, low, low, low,
        low, low, low, low, low, low, low, low,
        low, low, low, low, low, low, low, low,
        low, low, low, low, low, low, low, low}),
    .B_BIST_CLK(low),
    .B_BIST_EN(low),
    .B_BIST_MEN(low),
    .B_BIST_WEN(low),
    .B_BIST_REN(low),
    .B_BIST_ADDR({low, low, low, low, low, low, low, low,
        low}),
    .B_BIST_DIN({low, low, low, low, low, low, low, low,
        low, low, low, low, low, low, low, low,
        low, low, low, low, low, low, low, low,
        low, low, low, low, low, low, low, low}),
    .B_BIST_BM({low, low, low, low, low, low, low, low,
        low, low, low, low, low, low, low, low,
        low, low, low, low, low, low, low, low,
        low, low, low, low, low, low, low, low}));
 sg13g2_tielo u_low (.L_LO(low));
 sg13g2_tiehi u_high (.L_HI(high));
 assign scan_out[0] = read3_q;
 assign scan_out[1] = unknown_address_q;
endmodule
