`timescale 1ns/10ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int PERIOD = 40;
    localparam int MAX_CYCLES = 8192;
    localparam int MIN_WINDOW = 128;

    logic        clk = 1'b0;
    logic        reg_clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        reg_rst_n = 1'b1;
    logic        scan_en = 1'b1;
    logic        test_mode = 1'b1;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;

    always #(PERIOD / 2) clk = ~clk;
    always #(PERIOD / 2) reg_clk = ~reg_clk;

    // functional inputs are held at 0, outputs are left open
    pinega_hec dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .res0_valid   (1'b0),
        .res0_ready   (),
        .res0_index   (16'd0),
        .res0_band    (8'd0),
        .res0_segment (1'b0),
        .res0_end     (1'b0),
        .res1_valid   (1'b0),
        .res1_ready   (),
        .res1_index   (16'd0),
        .res1_band    (8'd0),
        .res1_segment (1'b0),
        .res1_end     (1'b0),
        .pkt_valid    (),
        .pkt_ready    (1'b0),
        .pkt_data     (),
        .pkt_last     (),
        .reg_clk      (reg_clk),
        .reg_rst_n    (reg_rst_n),
        .reg_req      (1'b0),
        .reg_write    (1'b0),
        .reg_addr     (12'd0),
        .reg_wdata    (32'd0),
        .reg_ack      (),
        .reg_rdata    (),
        .reg_error    (),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    int   expected [CHAINS];
    logic pattern  [CHAINS][MAX_CYCLES];
    logic observed [CHAINS][MAX_CYCLES];
    int   cycles;
    int   longest;
    int   length;
    int   lag;
    int   source;
    int   unknown;
    int   failures;
    bit [31:0] state;

    // lag at which a chain's output repeats the pattern sent into a scan input
    function automatic int find_lag(input int chain, input int from, input bit inverted);
        int t;
        for (int lag = 1; lag <= cycles - MIN_WINDOW; lag++) begin
            t = lag;
            while (t < cycles && observed[chain][t] === (pattern[from][t - lag] ^ inverted)) begin
                t++;
            end
            if (t == cycles) begin
                return lag;
            end
        end
        return 0;
    endfunction

    initial begin
        // chain lengths from the flow's report
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            length = 0;
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) || length <= 0) begin
                $display("SCAN FAIL chain %0d: no length given by the flow's chain report", chain);
                $fatal(1);
            end
            expected[chain] = length;
            longest = expected[chain] > longest ? expected[chain] : longest;
        end
        cycles = 2 * longest + 2 * MIN_WINDOW;
        if (cycles > MAX_CYCLES) begin
            $display("SCAN FAIL chain of %0d flops is longer than the bench allows", longest);
            $fatal(1);
        end

        // Each chain takes the next stretch of one 32-bit maximal-length sequence.
        // No 32 bits of it recur within its period, so no chain's pattern is a
        // shifted copy of another's.
        state = 32'h1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int t = 0; t < cycles; t++) begin
                pattern[chain][t] = state[0];
                state = {1'b0, state[31:1]} ^ (state[0] ? 32'h80200003 : 32'h0);
            end
        end

        // sample just before each rising edge, then present the next bit
        #(PERIOD / 4);
        for (int t = 0; t < cycles; t++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed[chain][t] = scan_out[chain];
                scan_in[chain] = pattern[chain][t];
            end
            #(PERIOD);
        end

        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            lag = find_lag(chain, chain, 1'b0);
            if (lag == expected[chain]) begin
                $display("SCAN PASS chain %0d: %0d flops, as reported", chain, lag);
            end else if (lag != 0) begin
                $display("SCAN FAIL chain %0d: shifts through %0d flops, the flow reports %0d", chain, lag, expected[chain]);
                failures++;
            end else begin
                failures++;
                lag = find_lag(chain, chain, 1'b1);
                source = chain;
                for (int other = 0; other < CHAINS && lag == 0; other++) begin
                    if (other != chain) begin
                        lag = find_lag(chain, other, 1'b0);
                        source = other;
                    end
                end
                unknown = 0;
                for (int t = expected[chain]; t < cycles; t++) begin
                    unknown += $isunknown(observed[chain][t]);
                end
                if (lag == 0) begin
                    $display("SCAN FAIL chain %0d: broken, its pattern never reaches scan_out[%0d] (%0d unknown bits after cycle %0d)",
                             chain, chain, unknown, expected[chain]);
                end else if (source == chain) begin
                    $display("SCAN FAIL chain %0d: inverted, %0d flops, the flow reports %0d", chain, lag, expected[chain]);
                end else begin
                    $display("SCAN FAIL chain %0d: scan_out[%0d] carries the pattern of scan_in[%0d] after %0d flops",
                             chain, chain, source, lag);
                end
            end
        end

        if (failures == 0) begin
            $display("SCAN PASS %0d chains, %0d cycles at %0d ns", CHAINS, cycles, PERIOD);
        end else begin
            $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
            $fatal(1);
        end
        $finish;
    end

endmodule
