`timescale 1ns/1ps

module latency_tb;

    import lane_pkg::*;

    int limit = 12;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        reg_clk = 1'b0;
    logic        reg_rst_n = 1'b0;
    logic        res0_valid = 1'b0;
    logic        res0_ready;
    logic [15:0] res0_index = '0;
    logic [7:0]  res0_band = '0;
    logic        res0_segment = 1'b0;
    logic        res0_end = 1'b0;
    logic        res1_valid = 1'b0;
    logic        res1_ready;
    logic [15:0] res1_index = '0;
    logic [7:0]  res1_band = '0;
    logic        res1_segment = 1'b0;
    logic        res1_end = 1'b0;
    logic        pkt_valid;
    logic        pkt_ready = 1'b1;
    logic [63:0] pkt_data;
    logic        pkt_last;
    logic        reg_req = 1'b0;
    logic        reg_write = 1'b0;
    logic [11:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        reg_error;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    logic [31:0] counts [8];
    logic [47:0] registers [2048];
    logic [31:0] samples [8192];

    longint      cycle = 0;
    longint      accepted_at [$];
    longint      latency;
    longint      worst = 0;
    longint      measured = 0;
    integer      index;

    always #4.3475 clk = ~clk;
    always #20.0 reg_clk = ~reg_clk;

    pinega_hec dut (.*);

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (res0_valid && res0_ready)
            accepted_at.push_back(cycle);

        // the codeword is in the packer once its sample item is registered at P1
        if (rst_n && dut.u_lane0.u_packer.in_kind == ITEM_SAMPLE && !dut.u_lane0.u_packer.stall) begin
            if (accepted_at.size() == 0) begin
                $display("LATENCY FAIL a packer item with no accepted sample at cycle %0d", cycle);
                $finish;
            end
            latency = cycle - accepted_at.pop_front();
            measured = measured + 1;
            if (latency > worst)
                worst = latency;
        end
    end

    task automatic register_write(input logic [11:0] address, input logic [31:0] data);
        @(posedge reg_clk);
        reg_addr <= address;
        reg_wdata <= data;
        reg_write <= 1'b1;
        reg_req <= 1'b1;
        wait (reg_ack);
        @(posedge reg_clk);
        reg_req <= 1'b0;
        wait (!reg_ack);
    endtask

    initial begin
        void'($value$plusargs("limit=%d", limit));
        $readmemh("tests/cases/short/counts.hex", counts);
        $readmemh("tests/cases/short/registers.hex", registers);
        $readmemh("tests/cases/short/lane0.hex", samples);

        #100;
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        for (index = 0; index < counts[0]; index = index + 1)
            register_write(registers[index][43:32], registers[index][31:0]);

        // samples offered every cycle, no backpressure
        @(posedge clk);
        index = 0;
        while (index < counts[1]) begin
            res0_valid <= 1'b1;
            res0_end <= samples[index][25];
            res0_segment <= samples[index][24];
            res0_band <= samples[index][23:16];
            res0_index <= samples[index][15:0];
            @(posedge clk);
            if (res0_ready)
                index = index + 1;
        end
        res0_valid <= 1'b0;
        repeat (200) @(posedge clk);

        if (measured != counts[1])
            $display("LATENCY FAIL %0d samples accepted, %0d reached the packer", counts[1], measured);
        else if (worst > limit)
            $display("LATENCY FAIL worst %0d cycles, limit %0d", worst, limit);
        else
            $display("LATENCY PASS worst %0d cycles over %0d samples, limit %0d", worst, measured, limit);
        $finish;
    end

endmodule
