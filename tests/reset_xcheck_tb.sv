`timescale 1ns/1ps

module reset_xcheck_tb;

    logic        clk = 1'b0;
    logic        rst_n;
    logic        reg_clk = 1'b0;
    logic        reg_rst_n;
    logic        res0_valid;
    logic        res0_ready;
    logic [15:0] res0_index;
    logic [7:0]  res0_band;
    logic        res0_segment;
    logic        res0_end;
    logic        res1_valid;
    logic        res1_ready;
    logic [15:0] res1_index;
    logic [7:0]  res1_band;
    logic        res1_segment;
    logic        res1_end;
    logic        pkt_valid;
    logic        pkt_ready;
    logic [63:0] pkt_data;
    logic        pkt_last;
    logic        reg_req;
    logic        reg_write;
    logic [11:0] reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        reg_error;
    logic        scan_en;
    logic        test_mode;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;
    integer      errors = 0;
    integer      cycle;

    always #4.3475 clk = ~clk;
    always #20.0 reg_clk = ~reg_clk;

    pinega_hec dut (.*);

    // control outputs only; data buses may stay unknown until written
    // each bit on its own, since $isunknown of a concatenation misreads in Icarus
    task automatic check_controls(input string phase);
        if ($isunknown(res0_ready) || $isunknown(res1_ready) || $isunknown(pkt_valid)
            || $isunknown(pkt_last) || $isunknown(reg_ack) || $isunknown(reg_error)) begin
            $display("XCHECK FAIL %s at %0t: res0_ready=%b res1_ready=%b pkt_valid=%b pkt_last=%b reg_ack=%b reg_error=%b",
                     phase, $time, res0_ready, res1_ready, pkt_valid, pkt_last, reg_ack, reg_error);
            errors = errors + 1;
        end
    endtask

    initial begin
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        res0_valid = 1'b0;
        res1_valid = 1'b0;
        res0_index = 'x;
        res0_band = 'x;
        res0_segment = 'x;
        res0_end = 'x;
        res1_index = 'x;
        res1_band = 'x;
        res1_segment = 'x;
        res1_end = 'x;
        pkt_ready = 1'b1;
        reg_req = 1'b0;
        reg_write = 'x;
        reg_addr = 'x;
        reg_wdata = 'x;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 'x;

        // every flop starts unknown; the resets alone must settle the controls
        repeat (4) @(posedge reg_clk);
        check_controls("in reset");
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(negedge clk);
            if (cycle > 4)
                check_controls("after reset");
        end

        if (errors == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL %0d unknown control outputs", errors);
        $finish;
    end

endmodule
