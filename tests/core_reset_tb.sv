`timescale 1ns/1ps

module core_reset_tb;

    localparam int IDLE = 0;
    localparam int BUSY = 1;
    localparam int IMAGE = 2;
    localparam int SAMPLES = 256;
    localparam int WORDS = 256;
    localparam int PERIOD_PS = 8695;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        reg_clk = 1'b0;
    logic        reg_rst_n = 1'b0;
    logic [1:0]  offer_valid = '0;
    logic [31:0] offer [2] = '{32'h0, 32'h0};
    logic [1:0]  ready;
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
    logic [7:0]  scan_out;

    pinega_hec dut (
        .clk, .rst_n,
        .res0_valid(offer_valid[0]), .res0_ready(ready[0]), .res0_index(offer[0][15:0]),
        .res0_band(offer[0][23:16]), .res0_segment(offer[0][24]), .res0_end(offer[0][25]),
        .res1_valid(offer_valid[1]), .res1_ready(ready[1]), .res1_index(offer[1][15:0]),
        .res1_band(offer[1][23:16]), .res1_segment(offer[1][24]), .res1_end(offer[1][25]),
        .pkt_valid, .pkt_ready, .pkt_data, .pkt_last,
        .reg_clk, .reg_rst_n, .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_error,
        .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'h0), .scan_out
    );

    // run settings
    string data = "build/checks/core_reset";
    real   only_width = 0.0;
    int    traffic = 1;

    // image set of the trial
    int          sets = 0;
    logic [31:0] counts [8];
    logic [47:0] registers [2048];
    logic [31:0] samples [2 * SAMPLES];
    logic [63:0] expected [4 * WORDS];

    // lanes
    int          mode [2] = '{IDLE, IDLE};
    int          position [2] = '{0, 0};
    int          taken [2] = '{0, 0};
    bit          busy_segment [2] = '{1'b0, 1'b0};
    logic [31:0] random_state = 32'h2545_F491;

    // packet checker
    bit          collecting = 1'b0;
    bit          in_packet = 1'b0;
    int          packet_segment = 0;
    int          words_left = 0;
    int          received [4];
    int          differ_index [4];
    logic [63:0] differ_word [4];
    string       fault = "";
    int          low_edges = 0;
    realtime     reset_fall = 0.0;
    int          reg_edges = 0;

    initial begin
        #2.0;
        forever begin
            clk = 1'b1;
            #((PERIOD_PS / 2) / 1000.0);
            clk = 1'b0;
            #((PERIOD_PS - PERIOD_PS / 2) / 1000.0);
        end
    end

    always #20.0 reg_clk = ~reg_clk;

    always @(posedge reg_clk) begin
        reg_edges++;
    end

    function automatic logic [31:0] random_next();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // busy traffic: alternating segments, mostly 65535, now and then an image end
    function automatic logic [31:0] busy_sample(int lane);
        logic [15:0] value;
        logic        last;
        value = (random_next() % 10 != 0) ? 16'hFFFF : 16'(random_next());
        last = random_next() % 256 == 0;
        busy_segment[lane] = !busy_segment[lane];
        return {6'b0, last, busy_segment[lane], 8'h0, value};
    endfunction

    always @(posedge clk) begin
        for (int lane = 0; lane < 2; lane++) begin
            if (offer_valid[lane] && ready[lane]) begin
                taken[lane]++;
                position[lane]++;
            end
            case (mode[lane])
                BUSY: begin
                    if (!offer_valid[lane] || ready[lane]) begin
                        offer[lane] <= busy_sample(lane);
                    end
                    offer_valid[lane] <= 1'b1;
                end
                IMAGE: begin
                    if (position[lane] < counts[1 + lane]) begin
                        offer[lane] <= samples[lane * SAMPLES + position[lane]];
                        offer_valid[lane] <= 1'b1;
                    end else begin
                        offer_valid[lane] <= 1'b0;
                    end
                end
                default: offer_valid[lane] <= 1'b0;
            endcase
        end
    end

    // no port takes a transfer while the core is in reset
    // A netlist's ready and valid fall a few cell delays after rst_n, so an
    // edge within 1 ns of the fall is not judged.
    always @(posedge clk) begin
        if (!rst_n) begin
            low_edges++;
            if ($realtime - reset_fall >= 1.0 && (ready !== 2'b00 || pkt_valid !== 1'b0)) begin
                if (fault == "") begin
                    fault = $sformatf("res0_ready %b res1_ready %b pkt_valid %b while rst_n is low", ready[0],
                                      ready[1], pkt_valid);
                end
            end
        end
    end

    // packet stream after the reset, sorted by segment
    function automatic void take_word(logic [63:0] word, logic last);
        int segment;
        int index;
        bit expect_last;
        if (!in_packet) begin
            if (word[55:53] > 3 || word[51:44] == 0 || word[51:44] > 128) begin
                if (fault == "") begin
                    fault = $sformatf("header %016h out of range", word);
                end
                return;
            end
            packet_segment = int'(word[55:53]);
            words_left = int'(word[51:44]);
            in_packet = 1'b1;
            expect_last = 1'b0;
        end else begin
            words_left--;
            expect_last = words_left == 0;
        end
        segment = packet_segment;
        index = received[segment];
        if (differ_index[segment] < 0 &&
            (index >= counts[3 + segment] || word !== expected[segment * WORDS + index])) begin
            differ_index[segment] = index;
            differ_word[segment] = word;
        end
        received[segment]++;
        if (last !== expect_last && fault == "") begin
            fault = $sformatf("segment %0d word %0d: pkt_last %b where the header gives %0b", segment, index, last,
                              expect_last);
        end
        if (last) begin
            in_packet = 1'b0;
        end
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            in_packet = 1'b0;
        end else if (collecting && pkt_valid && pkt_ready) begin
            take_word(pkt_data, pkt_last);
        end
    end

    task automatic register_write(logic [11:0] address, logic [31:0] value, output string error);
        int edges;
        @(posedge reg_clk);
        #1.0;
        reg_addr = address;
        reg_wdata = value;
        reg_write = 1'b1;
        reg_req = 1'b1;
        edges = 0;
        do begin
            @(posedge reg_clk);
            edges++;
        end while (!reg_ack && edges < 200);
        error = "";
        if (!reg_ack || reg_error !== 1'b0 || reg_rdata !== 32'h0) begin
            error = $sformatf("write %08h to %03h: reg_ack %b reg_error %b status %08h", value, address, reg_ack,
                              reg_error, reg_rdata);
        end
        #1.0;
        reg_req = 1'b0;
        while (reg_ack) begin
            @(posedge reg_clk);
        end
    endtask

    task automatic load_set(int number);
        string folder;
        folder = $sformatf("%s/set%0d/", data, number);
        foreach (counts[line]) begin
            counts[line] = 'x;
        end
        $readmemh({folder, "counts.hex"}, counts);
        for (int line = 0; line < 7; line++) begin
            if ($isunknown(counts[line]) || counts[line] == 0) begin
                $display("CORE RESET FAIL image set %0d in %s is missing or empty", number, data);
                $finish;
            end
        end
        if (counts[0] > 2048 || counts[1] > SAMPLES || counts[2] > SAMPLES || counts[3] > WORDS ||
            counts[4] > WORDS || counts[5] > WORDS || counts[6] > WORDS) begin
            $display("CORE RESET FAIL image set %0d is larger than the bench holds", number);
            $finish;
        end

        $readmemh({folder, "registers.hex"}, registers, 0, counts[0] - 1);
        $readmemh({folder, "lane0.hex"}, samples, 0, counts[1] - 1);
        $readmemh({folder, "lane1.hex"}, samples, SAMPLES, SAMPLES + counts[2] - 1);
        for (int segment = 0; segment < 4; segment++) begin
            $readmemh({folder, $sformatf("segment%0d.hex", segment)}, expected, segment * WORDS,
                      segment * WORDS + counts[3 + segment] - 1);
        end
    endtask

    function automatic logic [31:0] reset_value(logic [11:0] address);
        case (address)
            12'h001: return 32'h0012_6110;
            12'h004: return 32'h0000_001F;
            default: return 32'h0;
        endcase
    endfunction

    // after a core reset only the configuration that differs from the reset values
    task automatic configure(bit boot, output string error);
        logic [11:0] address;
        logic [31:0] value;
        error = "";
        for (int line = 0; line < counts[0] && error == ""; line++) begin
            address = registers[line][43:32];
            value = registers[line][31:0];
            if (boot || (address < 12'h800 && value != reset_value(address))) begin
                // The port may end a request that it samples at the first two
                // reg_clk edges after rst_n falls with reg_error, so the write
                // is raised after them.
                while (!boot && reg_edges < 2) begin
                    @(posedge reg_clk);
                end
                register_write(address, value, error);
            end
        end
    endtask

    // resets and their results
    real phases [$];
    real widths [$];
    real trial_phase [$];
    real trial_width [$];
    int  trial_busy [$];
    int  failed = 0;
    int  coded = 0;
    int  by_edges [4] = '{0, 0, 0, 0};
    int  failed_by_edges [4] = '{0, 0, 0, 0};

    // Phases are 0.15 ns off a 0.3 ns grid and widths on it, so that neither
    // edge of rst_n comes within 0.12 ns of a clk edge over three cycles.
    initial begin
        void'($value$plusargs("data=%s", data));
        void'($value$plusargs("width=%f", only_width));
        void'($value$plusargs("traffic=%d", traffic));

        for (int step = 0; step < 29; step++) begin
            phases.push_back(0.15 + 0.3 * step);
        end
        widths = '{0.3, 1.5, 3.3, 4.8, 6.6, 8.4, 9.3, 11.7, 14.1, 16.5, 18.6, 20.4, 21.3, 23.4, 26.1};
        if (only_width != 0.0) begin
            widths = '{only_width};
        end
        foreach (widths[w]) begin
            foreach (phases[p]) begin
                trial_phase.push_back(phases[p]);
                trial_width.push_back(widths[w]);
                trial_busy.push_back(traffic);
            end
        end

        // a reset of each width on idle lanes
        foreach (widths[w]) begin
            trial_phase.push_back(phases[(w * 7) % phases.size()]);
            trial_width.push_back(widths[w]);
            trial_busy.push_back(0);
        end
    end

    // whole run, at about 300 core cycles a reset
    initial begin
        #1.0;
        wait (trial_phase.size() > 0);
        #(1.0e6 + trial_phase.size() * 6.0e3);
        $display("CORE RESET FAIL watchdog at %0.0f ns", $realtime);
        $finish;
    end

    initial begin
        int edges;
        int cycles;
        int wait_cycles;
        int quiet;
        int differ;
        int first;
        int index;
        string where;

        #1.0;
        wait (trial_phase.size() > 0);
        counts[0] = 'x;
        $readmemh({data, "/sets.hex"}, counts, 0, 0);
        sets = int'(counts[0]);
        if ($isunknown(counts[0]) || sets == 0) begin
            $display("CORE RESET FAIL no image sets in %s", data);
            $finish;
        end

        // tables and configuration at boot
        load_set(0);
        #100.0;
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        configure(1'b1, where);
        if (where != "") begin
            $display("CORE RESET FAIL at boot: %s", where);
            $finish;
        end

        foreach (trial_phase[trial]) begin
            load_set(trial % sets);

            // both lanes coding
            @(negedge clk);
            taken = '{0, 0};
            if (trial_busy[trial] != 0) begin
                mode = '{BUSY, BUSY};
                cycles = 100 + int'(random_next() % 100);
                repeat (cycles) @(posedge clk);
                if (taken[0] < 20 || taken[1] < 20) begin
                    $display("CORE RESET FAIL trial %0d: lanes took only %0d and %0d samples before the reset", trial,
                             taken[0], taken[1]);
                    $finish;
                end
                coded += taken[0] + taken[1];
            end

            // rst_n low at a phase of clk, for a width
            @(posedge clk);
            #(trial_phase[trial]);
            rst_n = 1'b0;
            reset_fall = $realtime;
            mode = '{IDLE, IDLE};
            offer_valid = '0;
            collecting = 1'b0;
            low_edges = 0;
            reg_edges = 0;
            fault = "";
            #(trial_width[trial]);
            rst_n = 1'b1;
            edges = low_edges;

            // one new image on every segment
            for (int segment = 0; segment < 4; segment++) begin
                received[segment] = 0;
                differ_index[segment] = -1;
            end
            in_packet = 1'b0;
            collecting = 1'b1;
            configure(1'b0, where);
            if (where != "" && fault == "") begin
                fault = where;
            end
            @(negedge clk);
            position = '{0, 0};
            mode = '{IMAGE, IMAGE};

            wait_cycles = 0;
            quiet = 0;
            while (wait_cycles < 1500 && quiet < 32) begin
                @(negedge clk);
                wait_cycles++;
                if (position[0] >= counts[1] && position[1] >= counts[2] && received[0] >= counts[3] &&
                    received[1] >= counts[4] && received[2] >= counts[5] && received[3] >= counts[6] &&
                    !pkt_valid) begin
                    quiet++;
                end else begin
                    quiet = 0;
                end
            end
            mode = '{IDLE, IDLE};
            collecting = 1'b0;

            // verdict
            differ = 0;
            first = -1;
            for (int segment = 0; segment < 4; segment++) begin
                if (differ_index[segment] < 0 && received[segment] != counts[3 + segment]) begin
                    differ_index[segment] = received[segment];
                end
                if (differ_index[segment] >= 0) begin
                    differ++;
                    if (first < 0) begin
                        first = segment;
                    end
                end
            end
            if (edges > 3) begin
                edges = 3;
            end
            by_edges[edges]++;
            if (differ > 0 || fault != "") begin
                failed++;
                failed_by_edges[edges]++;
                where = fault;
                if (first >= 0) begin
                    index = differ_index[first];
                    if (index >= received[first]) begin
                        where = $sformatf("segment %0d ends after %0d of the model's %0d words", first,
                                          received[first], counts[3 + first]);
                    end else if (index >= counts[3 + first]) begin
                        where = $sformatf("segment %0d word %0d is %016h, past the model's %0d words", first, index,
                                          differ_word[first], counts[3 + first]);
                    end else begin
                        where = $sformatf("segment %0d word %0d is %016h, model %016h", first, index,
                                          differ_word[first], expected[first * WORDS + index]);
                    end
                    where = $sformatf("%s; %0d of 4 segments differ", where, differ);
                    if (fault != "") begin
                        where = {where, "; ", fault};
                    end
                end
                $display("trial %0d: phase %0.2f ns width %0.1f ns (%0.2f cycles, %0d edges low), %s, set %0d: %s",
                         trial, trial_phase[trial], trial_width[trial], trial_width[trial] * 1000.0 / PERIOD_PS,
                         edges, trial_busy[trial] ? "busy" : "idle", trial % sets, where);
            end
        end

        $display("resets by clk edges seen low: 0: %0d of %0d failed, 1: %0d of %0d, 2: %0d of %0d, 3: %0d of %0d",
                 failed_by_edges[0], by_edges[0], failed_by_edges[1], by_edges[1], failed_by_edges[2], by_edges[2],
                 failed_by_edges[3], by_edges[3]);
        if (failed == 0) begin
            $display("CORE RESET PASS %0d resets, %0d phases, widths %0.1f to %0.1f ns, %0d samples coded %s",
                     trial_phase.size(), phases.size(), widths[0], widths[widths.size() - 1], coded,
                     "before them, every image as the model");
        end else begin
            $display("CORE RESET FAIL %0d of %0d resets spoiled an image", failed, trial_phase.size());
        end
        $finish;
    end

endmodule
