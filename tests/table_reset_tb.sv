`timescale 1ns/1ps

module table_reset_tb;

    string       case_name = "short";
    int          resets = 6;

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
    logic [31:0] lane0_samples [16384];
    logic [31:0] lane1_samples [16384];

    realtime     last_edge = 0.0;
    bit          watching = 1'b0;
    int          violations = 0;
    int          busy_hits [2] = '{0, 0};
    int          index;

    always #4.3475 clk = ~clk;
    always #20.0 reg_clk = ~reg_clk;

    pinega_hec dut (.*);

    always @(posedge clk) begin
        last_edge = $realtime;
    end

    // every input of a code-table macro may change only in the time step of a clock edge
    always @(dut.u_lane0.u_walker.u_ram.enable or dut.u_lane0.u_walker.u_ram.write or
             dut.u_lane0.u_walker.u_ram.address or dut.u_lane0.u_walker.u_ram.write_data) begin
        if (watching && $realtime != last_edge) begin
            violations++;
            $display("lane 0 table inputs changed at %0.3f ns, last clock edge at %0.3f ns", $realtime, last_edge);
        end
    end

    always @(dut.u_lane1.u_walker.u_ram.enable or dut.u_lane1.u_walker.u_ram.write or
             dut.u_lane1.u_walker.u_ram.address or dut.u_lane1.u_walker.u_ram.write_data) begin
        if (watching && $realtime != last_edge) begin
            violations++;
            $display("lane 1 table inputs changed at %0.3f ns, last clock edge at %0.3f ns", $realtime, last_edge);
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

    // configuration writes of the case; the tables survive a core reset
    task automatic configure(input bit tables);
        for (int line = 0; line < counts[0]; line++) begin
            if (tables || registers[line][43:32] < 12'h800) begin
                register_write(registers[line][43:32], registers[line][31:0]);
            end
        end
    endtask

    // both lanes offered every cycle until the reset point or the end of the case
    task automatic drive(input int stop_at);
        int taken [2] = '{0, 0};
        @(posedge clk);
        for (int cycle = 0; cycle < stop_at && (taken[0] < counts[1] || taken[1] < counts[2]); cycle++) begin
            res0_valid <= taken[0] < counts[1];
            {res0_end, res0_segment, res0_band, res0_index} <= lane0_samples[taken[0]][25:0];
            res1_valid <= taken[1] < counts[2];
            {res1_end, res1_segment, res1_band, res1_index} <= lane1_samples[taken[1]][25:0];
            @(posedge clk);
            if (res0_valid && res0_ready) begin
                taken[0]++;
            end
            if (res1_valid && res1_ready) begin
                taken[1]++;
            end
        end
        res0_valid <= 1'b0;
        res1_valid <= 1'b0;
    endtask

    initial begin
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("resets=%d", resets));
        $readmemh({"tests/cases/", case_name, "/counts.hex"}, counts);
        $readmemh({"tests/cases/", case_name, "/registers.hex"}, registers);
        $readmemh({"tests/cases/", case_name, "/lane0.hex"}, lane0_samples);
        $readmemh({"tests/cases/", case_name, "/lane1.hex"}, lane1_samples);

        #100;
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        configure(1'b1);

        // core reset 0.3 ns after an edge, at a different point of the case each time
        for (int round = 0; round < resets; round++) begin
            watching = 1'b1;
            drive(20 + round * 13);
            for (int lane = 0; lane < 2; lane++) begin
                if (lane == 0 ? dut.u_lane0.u_walker.u_ram.enable : dut.u_lane1.u_walker.u_ram.enable) begin
                    busy_hits[lane]++;
                end
            end
            #0.3;
            rst_n = 1'b0;
            repeat (5) @(posedge clk);
            #1.0;
            rst_n = 1'b1;
            repeat (20) @(posedge clk);
            configure(1'b0);
        end
        drive(1 << 30);
        repeat (50) @(posedge clk);

        if (busy_hits[0] == 0 || busy_hits[1] == 0) begin
            $display("TABLES FAIL no reset met a table read in progress (lane 0: %0d, lane 1: %0d)",
                     busy_hits[0], busy_hits[1]);
        end else if (violations != 0) begin
            $display("TABLES FAIL %0d changes of table inputs between clock edges", violations);
        end else begin
            $display("TABLES PASS %0d core resets, %0d and %0d of them during table reads", resets,
                     busy_hits[0], busy_hits[1]);
        end
        $finish;
    end

endmodule
