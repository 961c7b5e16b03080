`timescale 1ns/10ps

module scan_shift_tb;

    localparam int PERIOD = 40;
    localparam int INPUT_DELAY = 10;
    localparam int STROBE_DELAY = 30;
    localparam int MAX_CYCLES = 8192;
    localparam int MIN_WINDOW = 128;
    localparam int REPORT_LIMIT = 10;

    logic        clk = 1'b0;
    logic        reg_clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        reg_rst_n = 1'b1;
    logic        scan_en;
    logic        test_mode;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;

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

    // chains, their inversions and reset clears, written from the chain description
    `include "chain_table.svh"

    logic pattern  [CHAINS][MAX_CYCLES];
    logic observed [CHAINS][MAX_CYCLES];
    logic [7:0] next_scan_in = '0;
    logic next_scan_en;
    logic next_test_mode;
    logic next_rst_n = 1'b1;
    logic next_reg_rst_n = 1'b1;
    logic [7:0] strobed;
    bit   total_parity [CHAINS];
    int   cycles;
    int   lag;
    int   source;
    int   unknown;
    int   failures;
    int   wrong;
    int   core_count;
    int   register_count;
    bit [31:0] state;

    // One tester period: the clocks rise at its start if pulsed, the inputs
    // change 10 ns later, the clocks fall at 20 ns and the outputs are strobed at 30 ns.
    task automatic tick(input bit pulse);
        clk = pulse;
        reg_clk = pulse;
        #(INPUT_DELAY);
        scan_in = next_scan_in;
        scan_en = next_scan_en;
        test_mode = next_test_mode;
        rst_n = next_rst_n;
        reg_rst_n = next_reg_rst_n;
        #(PERIOD / 2 - INPUT_DELAY);
        clk = 1'b0;
        reg_clk = 1'b0;
        #(STROBE_DELAY - PERIOD / 2);
        strobed = scan_out;
        take_snapshot();
        #(PERIOD - STROBE_DELAY);
    endtask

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

    // Load every cell with 1 and unload what the previous check left. The
    // first tick has no pulse, so that its strobe shows the last cell.
    task automatic shift_ones(input bit check, input bit core_reset);
        int   position;
        logic value;
        logic expected;
        string reset_name;
        if (core_reset) begin
            reset_name = "rst_n";
        end else begin
            reset_name = "reg_rst_n";
        end
        for (int t = 0; t <= LONGEST; t++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                position = LONGEST - 1 - t;
                next_scan_in[chain] = position >= 0 && position < chain_length[chain] ? ~into_parity[chain][position] : 1'b0;
            end
            tick(t > 0);
            for (int chain = 0; chain < CHAINS && check; chain++) begin
                position = chain_length[chain] - 1 - t;
                if (t < LONGEST && position >= 0) begin
                    value = strobed[chain] ^ out_parity[chain][position];
                    expected = core_reset ? ~core_cleared[chain][position] : ~register_cleared[chain][position];
                    if (value !== expected) begin
                        if (wrong < REPORT_LIMIT) begin
                            $display("SCAN FAIL %s: chain %0d cell %0d (%s) reads %b, the description gives %b",
                                     reset_name, chain, position, cell_name[chain][position], value, expected);
                        end
                        wrong++;
                    end
                end
            end
        end
    endtask

    // capture mode, one reset pulse with both clocks stopped, shift mode
    task automatic pulse_reset(input bit core_reset);
        next_scan_en = CAPTURE_ENABLE;
        next_test_mode = CAPTURE_TEST_MODE;
        tick(1'b0);
        tick(1'b0);
        if (core_reset) begin
            next_rst_n = 1'b0;
        end else begin
            next_reg_rst_n = 1'b0;
        end
        tick(1'b0);
        next_rst_n = 1'b1;
        next_reg_rst_n = 1'b1;
        tick(1'b0);
        tick(1'b0);
        next_scan_en = SHIFT_ENABLE;
        next_test_mode = SHIFT_TEST_MODE;
        tick(1'b0);
    endtask

    initial begin
        load_table();
        scan_en = SHIFT_ENABLE;
        test_mode = SHIFT_TEST_MODE;
        next_scan_en = SHIFT_ENABLE;
        next_test_mode = SHIFT_TEST_MODE;
        cycles = 2 * LONGEST + 2 * MIN_WINDOW;
        if (cycles > MAX_CYCLES || CHAINS > 8) begin
            $display("SCAN FAIL %0d chains of up to %0d flops do not fit the bench", CHAINS, LONGEST);
            $fatal(1);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            total_parity[chain] = into_parity[chain][chain_length[chain] - 1] ^ out_parity[chain][chain_length[chain] - 1];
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

        // shift
        for (int t = 0; t < cycles; t++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                next_scan_in[chain] = pattern[chain][t];
            end
            tick(1'b1);
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed[chain][t] = strobed[chain];
            end
        end

        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            lag = find_lag(chain, chain, total_parity[chain]);
            if (lag == chain_length[chain]) begin
                $display("SCAN PASS chain %0d: %0d flops, as described", chain, lag);
            end else if (lag != 0) begin
                $display("SCAN FAIL chain %0d: shifts through %0d flops, the description gives %0d", chain, lag, chain_length[chain]);
                failures++;
            end else begin
                failures++;
                lag = find_lag(chain, chain, !total_parity[chain]);
                source = chain;
                for (int other = 0; other < CHAINS && lag == 0; other++) begin
                    if (other != chain) begin
                        lag = find_lag(chain, other, total_parity[chain]);
                        source = other;
                    end
                end
                unknown = 0;
                for (int t = chain_length[chain]; t < cycles; t++) begin
                    unknown += $isunknown(observed[chain][t]);
                end
                if (lag == 0) begin
                    $display("SCAN FAIL chain %0d: broken, its pattern never reaches scan_out[%0d] (%0d unknown bits after cycle %0d)",
                             chain, chain, unknown, chain_length[chain]);
                end else if (source == chain) begin
                    $display("SCAN FAIL chain %0d: inverted against the description, %0d flops, the description gives %0d",
                             chain, lag, chain_length[chain]);
                end else begin
                    $display("SCAN FAIL chain %0d: scan_out[%0d] carries the pattern of scan_in[%0d] after %0d flops",
                             chain, chain, source, lag);
                end
            end
        end

        // Cell order, from the value each cell holds after the last shift. A
        // pulse takes the bit set in the tick before it, hence cycles - 2.
        for (int chain = 0; chain < CHAINS; chain++) begin
            wrong = 0;
            for (int position = 0; position < chain_length[chain]; position++) begin
                if (held[chain][position] !== (pattern[chain][cycles - 2 - position] ^ into_parity[chain][position])) begin
                    if (wrong < REPORT_LIMIT) begin
                        $display("SCAN FAIL chain %0d cell %0d (%s) holds %b, the description's order gives %b", chain, position,
                                 cell_name[chain][position], held[chain][position], pattern[chain][cycles - 2 - position] ^ into_parity[chain][position]);
                    end
                    wrong++;
                end
            end
            if (wrong > 0) begin
                $display("SCAN FAIL chain %0d: %0d of %0d cells out of the described order", chain, wrong, chain_length[chain]);
                failures++;
            end
        end

        // resets in test mode, each alone
        wrong = 0;
        shift_ones(1'b0, 1'b0);
        pulse_reset(1'b1);
        shift_ones(1'b1, 1'b1);
        pulse_reset(1'b0);
        shift_ones(1'b1, 1'b0);
        core_count = 0;
        register_count = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int position = 0; position < chain_length[chain]; position++) begin
                core_count += core_cleared[chain][position];
                register_count += register_cleared[chain][position];
            end
        end
        if (wrong > 0) begin
            $display("SCAN FAIL resets: %0d cells differ from the description's clears", wrong);
            failures++;
        end else begin
            $display("SCAN PASS resets: rst_n clears %0d cells and reg_rst_n %0d, as described", core_count, register_count);
        end

        if (failures == 0) begin
            $display("SCAN PASS %0d chains, %0d cycles at %0d ns", CHAINS, cycles + 3 * (LONGEST + 1) + 12, PERIOD);
        end else begin
            $display("SCAN FAIL %0d checks", failures);
            $fatal(1);
        end
        $finish;
    end

endmodule
