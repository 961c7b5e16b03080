`timescale 1ns/1ps

module pinega_hec_tb;

    localparam int LANE_DEPTH = 1 << 17;
    localparam int SEGMENT_DEPTH = 1 << 16;
    localparam int REGISTER_DEPTH = 4096;
    localparam int SEGMENTS = 4;
    localparam int MAX_ERRORS = 5;

    localparam logic [11:0] ID = 12'h000;
    localparam logic [11:0] CODER = 12'h001;
    localparam logic [11:0] BANDS = 12'h002;
    localparam logic [11:0] ACC_INIT = 12'h003;
    localparam logic [11:0] PACKET = 12'h004;
    localparam logic [11:0] STATUS = 12'h008;
    localparam logic [11:0] TABLE0 = 12'h800;
    localparam logic [11:0] TABLE1 = 12'hA00;

    localparam logic [31:0] ID_VALUE = 32'h4845_4331;
    // D 16, gamma0 1, gamma* 6, Umax 18
    localparam logic [31:0] CODER_RESET = 32'd16 | (32'd1 << 8) | (32'd6 << 12) | (32'd18 << 16);
    localparam logic [31:0] PACKET_RESET = 32'h0000_001F;
    localparam logic [31:0] REFUSED = 32'h0001_0000;

    localparam int READY_ALWAYS = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_BURSTS = 2;
    localparam int READY_LOW = 3;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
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
    logic        reg_clk = 1'b0;
    logic        reg_rst_n = 1'b1;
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

    pinega_hec dut (.*);

    // run settings
    string test_name = "workload";
    real   period_ns = 8.695;
    int    seed = 1;
    real   watchdog_ns = 4.0e6;
    int    errors = 0;
    bit    checks_on = 1'b0;

    // case data
    string       case_name = "";
    logic [31:0] counts [0:7];
    logic [47:0] register_writes [0:REGISTER_DEPTH-1];
    logic [31:0] lane_samples [0:2*LANE_DEPTH-1];
    logic [63:0] expected_words [0:SEGMENTS*SEGMENT_DEPTH-1];
    logic [31:0] table_image [0:511];
    int          register_count = 0;
    int          lane_count [0:1] = '{0, 0};
    int          expected_count [0:SEGMENTS-1] = '{0, 0, 0, 0};
    int          case_bands = 1;
    logic [31:0] case_config [0:4] = '{0, 0, 0, 0, 0};

    // what the bench has written into the code tables
    logic [31:0] table_shadow [0:1023];
    bit          shadow_valid [0:1023];

    // traffic settings
    int idle_percent = 0;
    int idle_max = 1;
    bit random_interleave = 1'b0;
    bit hold_end = 1'b0;
    bit meet_end = 1'b0;
    int ready_mode = READY_ALWAYS;
    int ready_percent = 100;

    // traffic state
    int  offer_order [0:2*LANE_DEPTH-1];
    int  offer_length [0:1] = '{0, 0};
    int  hold_position [0:1] = '{-1, -1};
    int  safe_position [0:1] = '{0, 0};
    int  accepted [0:1] = '{0, 0};
    bit  lane_go [0:1] = '{1'b0, 1'b0};
    bit  lane_done [0:1] = '{1'b1, 1'b1};
    bit  lane_holding [0:1] = '{1'b0, 1'b0};
    bit  end_release = 1'b0;
    bit  traffic_abort = 1'b0;
    bit  traffic_active = 1'b0;
    int  total_accepted = 0;
    real end_accept_ns [0:1] = '{0.0, 0.0};
    real first_accept_ns = 0.0;
    real last_accept_ns = 0.0;
    int  stall_cycles = 0;

    // output checker state
    int received [0:SEGMENTS-1] = '{0, 0, 0, 0};
    bit in_packet = 1'b0;
    int packet_segment = 0;
    int words_left = 0;
    bit previous_valid = 1'b0;
    bit previous_ready = 1'b0;
    logic [63:0] previous_data = '0;
    bit previous_last = 1'b0;
    bit output_progress = 1'b0;

    // register port state
    int ack_timeout = 4000;
    int last_access_edges = 0;
    logic ack_error = 1'b0;
    real idle_edge_ns = -1.0;
    bit previous_ack = 1'b0;
    bit previous_req = 1'b0;
    logic [31:0] previous_rdata = '0;
    logic previous_error = 1'b0;
    int core_release_edges = 0;

    logic [31:0] random_state [0:3];

    // clocks
    initial begin
        int high_ps;
        int low_ps;
        void'($value$plusargs("period_ns=%f", period_ns));
        high_ps = $rtoi(period_ns * 500.0);
        low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
        #2.0;
        forever begin
            clk = 1'b1;
            #(high_ps / 1000.0);
            clk = 1'b0;
            #(low_ps / 1000.0);
        end
    end

    // reg_clk is offset by an odd 13.3 ns so that its edges drift across clk
    initial begin
        #13.3;
        forever begin
            reg_clk = 1'b1;
            #20.0;
            reg_clk = 1'b0;
            #20.0;
        end
    end

    // reporting
    task automatic finish_bench();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL test %s: %0d errors", test_name, errors);
        end
        $finish;
    endtask

    task automatic fail(string message);
        errors++;
        $display("error at %0.1f ns: %s", $realtime, message);
        if (errors >= MAX_ERRORS) begin
            $display("stopping after %0d errors", errors);
            finish_bench();
        end
    endtask

    task automatic stop(string message);
        errors++;
        $display("error at %0.1f ns: %s", $realtime, message);
        finish_bench();
    endtask

    initial begin
        #1.0;
        while ($realtime < watchdog_ns) begin
            #1000.0;
        end
        stop($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    end

    // random streams: 0 and 1 lanes, 2 packet ready, 3 register traffic
    function automatic int random_below(int stream, int limit);
        logic [31:0] state;
        state = random_state[stream];
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        random_state[stream] = state;
        return (limit <= 1) ? 0 : int'(state % limit);
    endfunction

    function automatic bit chance(int stream, int percent);
        return random_below(stream, 100) < percent;
    endfunction

    // case files
    function automatic bit readable(string path);
        int fd;
        fd = $fopen(path, "r");
        if (fd == 0) begin
            return 1'b0;
        end
        $fclose(fd);
        return 1'b1;
    endfunction

    task automatic load_case(string name);
        string folder;
        string files [0:8];
        folder = {"tests/cases/", name, "/"};
        files = '{"counts.hex", "registers.hex", "lane0.hex", "lane1.hex", "segment0.hex",
                  "segment1.hex", "segment2.hex", "segment3.hex", "table.hex"};
        foreach (files[i]) begin
            if (!readable({folder, files[i]})) begin
                stop({"case file ", folder, files[i], " is missing"});
            end
        end

        $readmemh({folder, "counts.hex"}, counts);
        register_count = int'(counts[0]);
        lane_count[0] = int'(counts[1]);
        lane_count[1] = int'(counts[2]);
        for (int s = 0; s < SEGMENTS; s++) begin
            expected_count[s] = int'(counts[3 + s]);
        end
        if (register_count > REGISTER_DEPTH || lane_count[0] > LANE_DEPTH || lane_count[1] > LANE_DEPTH) begin
            stop({"case ", name, " is larger than the bench can hold"});
        end
        for (int s = 0; s < SEGMENTS; s++) begin
            if (expected_count[s] > SEGMENT_DEPTH) begin
                stop({"case ", name, " is larger than the bench can hold"});
            end
        end

        $readmemh({folder, "registers.hex"}, register_writes);
        $readmemh({folder, "lane0.hex"}, lane_samples, 0);
        $readmemh({folder, "lane1.hex"}, lane_samples, LANE_DEPTH);
        $readmemh({folder, "segment0.hex"}, expected_words, 0 * SEGMENT_DEPTH);
        $readmemh({folder, "segment1.hex"}, expected_words, 1 * SEGMENT_DEPTH);
        $readmemh({folder, "segment2.hex"}, expected_words, 2 * SEGMENT_DEPTH);
        $readmemh({folder, "segment3.hex"}, expected_words, 3 * SEGMENT_DEPTH);
        $readmemh({folder, "table.hex"}, table_image);
        case_name = name;

        // configuration the case runs with
        case_config = '{0, CODER_RESET, 0, 0, PACKET_RESET};
        for (int i = 0; i < register_count; i++) begin
            if (register_writes[i][43:32] >= CODER && register_writes[i][43:32] <= PACKET) begin
                case_config[register_writes[i][34:32]] = register_writes[i][31:0];
            end
        end
        case_bands = int'(case_config[2][7:0]) + 1;
        $display("case %s: %0d and %0d samples, %0d %0d %0d %0d words, Nz %0d", name, lane_count[0],
                 lane_count[1], expected_count[0], expected_count[1], expected_count[2], expected_count[3],
                 case_bands);
    endtask

    // register port
    // a request follows at once when reg_ack was just seen low, else at the next edge
    task automatic reg_raise(bit write, logic [11:0] address, logic [31:0] data);
        if ($realtime != idle_edge_ns) begin
            @(posedge reg_clk);
        end
        #1.0;
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
    endtask

    task automatic reg_await_ack(output logic [31:0] rdata, output int edges);
        edges = 0;
        do begin
            @(posedge reg_clk);
            edges++;
            if (edges > ack_timeout) begin
                stop($sformatf("no reg_ack for access to %03h within %0d reg_clk cycles", reg_addr, ack_timeout));
            end
        end while (!reg_ack);
        rdata = reg_rdata;
        ack_error = reg_error;
    endtask

    task automatic reg_lower();
        #1.0;
        reg_req = 1'b0;
        reg_wdata = {16'(random_below(3, 65536)), 16'(random_below(3, 65536))};
    endtask

    task automatic reg_await_idle();
        int edges;
        edges = 0;
        while (reg_ack || edges == 0) begin
            @(posedge reg_clk);
            edges++;
            if (edges > ack_timeout) begin
                stop($sformatf("reg_ack stays high after the request for %03h fell", reg_addr));
            end
        end
        idle_edge_ns = $realtime;
    endtask

    task automatic reg_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] rdata);
        reg_raise(write, address, data);
        reg_await_ack(rdata, last_access_edges);
        if (ack_error !== 1'b0) begin
            fail($sformatf("%s %03h: reg_error %b with a normal acknowledge", write ? "write" : "read", address,
                           ack_error));
        end
        reg_lower();
        reg_await_idle();
    endtask

    task automatic reg_write_expect(logic [11:0] address, logic [31:0] data, logic [31:0] status);
        logic [31:0] rdata;
        reg_access(1'b1, address, data, rdata);
        if (rdata !== status) begin
            fail($sformatf("write %08h to %03h: status %0h, expected %0h", data, address, rdata, status));
        end
        if (address >= TABLE0 && address < 12'hC00 && status == 0) begin
            table_shadow[address - TABLE0] = data;
            shadow_valid[address - TABLE0] = 1'b1;
        end
    endtask

    task automatic reg_read_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
        logic [31:0] rdata;
        reg_access(1'b0, address, 32'h0, rdata);
        if ((rdata & mask) !== (expected & mask)) begin
            fail($sformatf("read %03h: got %08h, expected %08h (mask %08h)", address, rdata, expected, mask));
        end
    endtask

    task automatic read_table_expect(logic [11:0] address);
        if (!shadow_valid[address - TABLE0]) begin
            stop($sformatf("table word %03h was never written", address));
        end
        reg_read_expect(address, table_shadow[address - TABLE0]);
    endtask

    task automatic timed_table_read(logic [11:0] address, int bound);
        read_table_expect(address);
        if (last_access_edges > bound) begin
            fail($sformatf("table read %03h took %0d reg_clk cycles, bound %0d", address, last_access_edges, bound));
        end
    endtask

    task automatic apply_registers(bit tables, bit settings);
        logic [11:0] address;
        logic [31:0] data;
        int word;
        for (int i = 0; i < register_count; i++) begin
            if (!register_writes[i][44]) begin
                stop($sformatf("case %s: registers.hex line %0d is not a write", case_name, i + 1));
            end
            address = register_writes[i][43:32];
            data = register_writes[i][31:0];
            if (address >= TABLE0 && address < 12'hC00) begin
                word = int'(address - TABLE0);
                if (tables && !(shadow_valid[word] && table_shadow[word] == data)) begin
                    reg_write_expect(address, data, 0);
                end
            end else if (settings) begin
                reg_write_expect(address, data, 0);
            end
        end
    endtask

    task automatic check_reset_values();
        reg_read_expect(ID, ID_VALUE);
        reg_read_expect(CODER, CODER_RESET);
        reg_read_expect(BANDS, 0);
        reg_read_expect(ACC_INIT, 0);
        reg_read_expect(PACKET, PACKET_RESET);
        reg_read_expect(STATUS, 0);
    endtask

    // lanes
    task automatic offer(int lane, bit valid, logic [31:0] sample);
        if (!valid) begin
            sample = {16'(random_below(lane, 65536)), 16'(random_below(lane, 65536))};
        end
        if (lane == 0) begin
            res0_valid = valid;
            res0_index = sample[15:0];
            res0_band = sample[23:16];
            res0_segment = sample[24];
            res0_end = sample[25];
        end else begin
            res1_valid = valid;
            res1_index = sample[15:0];
            res1_band = sample[23:16];
            res1_segment = sample[24];
            res1_end = sample[25];
        end
    endtask

    function automatic bit lane_ready(int lane);
        return (lane == 0) ? res0_ready : res1_ready;
    endfunction

    // offer order of a lane, and the positions where every segment has begun its last image
    task automatic build_order(int lane);
        int base;
        int count;
        int position;
        int final_index [0:1];
        int last_image_start [0:1];
        int pending [0:1];
        int next [0:1];
        int queue [0:1][$];
        bit segment;
        base = lane * LANE_DEPTH;
        count = lane_count[lane];
        final_index = '{-1, -1};
        last_image_start = '{-1, -1};
        pending = '{1, 1};
        for (int i = 0; i < count; i++) begin
            segment = lane_samples[base + i][24];
            if (pending[segment]) begin
                last_image_start[segment] = i;
                pending[segment] = 0;
            end
            if (lane_samples[base + i][25]) begin
                pending[segment] = 1;
            end
            final_index[segment] = i;
            queue[segment].push_back(i);
        end

        position = 0;
        hold_position[lane] = -1;
        if (hold_end) begin
            for (int i = 0; i < count; i++) begin
                if (i != final_index[0] && i != final_index[1]) begin
                    offer_order[base + position] = i;
                    position++;
                end
            end
            hold_position[lane] = position;
            for (int s = 0; s < 2; s++) begin
                if (final_index[s] >= 0) begin
                    offer_order[base + position] = final_index[s];
                    position++;
                end
            end
        end else if (meet_end && final_index[lane] >= 0 && last_image_start[1 - lane] >= 0) begin
            // the other segment opens its last image in the cycle before this segment's last sample
            for (int i = 0; i < count; i++) begin
                segment = lane_samples[base + i][24];
                if (i != final_index[lane] && !(segment != lane && i >= last_image_start[1 - lane])) begin
                    offer_order[base + position] = i;
                    position++;
                end
            end
            offer_order[base + position] = last_image_start[1 - lane];
            offer_order[base + position + 1] = final_index[lane];
            position += 2;
            for (int i = last_image_start[1 - lane] + 1; i < count; i++) begin
                if (lane_samples[base + i][24] != lane) begin
                    offer_order[base + position] = i;
                    position++;
                end
            end
        end else if (random_interleave) begin
            next = '{0, 0};
            while (position < count) begin
                if (next[0] >= queue[0].size()) begin
                    segment = 1;
                end else if (next[1] >= queue[1].size()) begin
                    segment = 0;
                end else begin
                    segment = random_below(lane, 2) == 1;
                end
                offer_order[base + position] = queue[segment][next[segment]];
                next[segment]++;
                position++;
            end
        end else begin
            for (int i = 0; i < count; i++) begin
                offer_order[base + i] = i;
            end
            position = count;
        end
        offer_length[lane] = position;

        safe_position[lane] = 0;
        for (int p = 0; p < position; p++) begin
            if (offer_order[base + p] == last_image_start[0] || offer_order[base + p] == last_image_start[1]) begin
                safe_position[lane] = p + 1;
            end
        end
    endtask

    function automatic int pick_idle(int lane);
        if (idle_percent == 0 || !chance(lane, idle_percent)) begin
            return 0;
        end
        return 1 + random_below(lane, idle_max);
    endfunction

    task automatic drive_lane(int lane);
        int idle;
        logic [31:0] sample;
        #1.0;
        for (int position = 0; position < offer_length[lane]; position++) begin
            if (position == hold_position[lane]) begin
                offer(lane, 1'b0, '0);
                lane_holding[lane] = 1'b1;
                while (!end_release && !traffic_abort) begin
                    @(posedge clk);
                    #1.0;
                end
            end
            idle = pick_idle(lane);
            if (idle > 0) begin
                offer(lane, 1'b0, '0);
                repeat (idle) begin
                    @(posedge clk);
                    #1.0;
                end
            end
            if (traffic_abort) begin
                break;
            end

            sample = lane_samples[lane * LANE_DEPTH + offer_order[lane * LANE_DEPTH + position]];
            offer(lane, 1'b1, sample);
            do begin
                @(posedge clk);
            end while (!lane_ready(lane) && !traffic_abort);
            if (traffic_abort) begin
                break;
            end

            accepted[lane]++;
            total_accepted++;
            if (sample[25]) begin
                end_accept_ns[lane] = $realtime;
            end
            if (total_accepted == 1) begin
                first_accept_ns = $realtime;
            end
            last_accept_ns = $realtime;
            #1.0;
        end
        offer(lane, 1'b0, '0);
        lane_done[lane] = 1'b1;
    endtask

    initial begin
        forever begin
            @(posedge clk);
            if (lane_go[0]) begin
                lane_go[0] = 1'b0;
                drive_lane(0);
            end
        end
    end

    initial begin
        forever begin
            @(posedge clk);
            if (lane_go[1]) begin
                lane_go[1] = 1'b0;
                drive_lane(1);
            end
        end
    end

    // packet ready
    int ready_phase_left = 0;
    int ready_phase = 0;

    always @(posedge clk) begin
        #1.0;
        case (ready_mode)
            READY_RANDOM: pkt_ready = chance(2, ready_percent);
            READY_BURSTS: begin
                if (ready_phase_left == 0) begin
                    ready_phase = (ready_phase + 1) % 4;
                    case (ready_phase)
                        0: ready_phase_left = 200 + random_below(2, 400);
                        1: ready_phase_left = 1500 + random_below(2, 2500);
                        2: ready_phase_left = 300 + random_below(2, 600);
                        default: ready_phase_left = 100 + random_below(2, 300);
                    endcase
                end
                ready_phase_left--;
                case (ready_phase)
                    0: pkt_ready = 1'b1;
                    1: pkt_ready = 1'b0;
                    2: pkt_ready = chance(2, 50);
                    default: pkt_ready = chance(2, 10);
                endcase
            end
            READY_LOW: pkt_ready = 1'b0;
            default: pkt_ready = 1'b1;
        endcase
    end

    // output checker
    function automatic void clear_expectations();
        for (int s = 0; s < SEGMENTS; s++) begin
            received[s] = 0;
            expected_count[s] = 0;
        end
        in_packet = 1'b0;
    endfunction

    task automatic take_word(logic [63:0] data, bit last);
        int segment;
        int index;
        bit expect_last;
        if (!in_packet) begin
            segment = int'(data[55:53]);
            if (segment >= SEGMENTS || data[51:44] == 0 || data[51:44] > 128) begin
                fail($sformatf("header %016h: segment or payload out of range", data));
                in_packet = !last;
                return;
            end
            packet_segment = segment;
            words_left = int'(data[51:44]);
            in_packet = 1'b1;
            expect_last = 1'b0;
        end else begin
            words_left--;
            expect_last = words_left == 0;
        end

        segment = packet_segment;
        index = received[segment];
        if (index >= expected_count[segment]) begin
            fail($sformatf("segment %0d word %0d: nothing expected, got %016h", segment, index, data));
        end else if (data !== expected_words[segment * SEGMENT_DEPTH + index]) begin
            fail($sformatf("segment %0d word %0d: expected %016h, got %016h", segment, index,
                           expected_words[segment * SEGMENT_DEPTH + index], data));
        end
        received[segment] = index + 1;

        if (last !== expect_last) begin
            fail($sformatf("segment %0d word %0d: pkt_last %0b, header gives %0b", segment, index, last,
                           expect_last));
        end
        if (last) begin
            in_packet = 1'b0;
        end
    endtask

    always @(posedge clk) begin
        output_progress = 1'b0;
        if (!rst_n) begin
            if (checks_on && (res0_ready || res1_ready || pkt_valid)) begin
                fail($sformatf("core reset held: res0_ready %0b res1_ready %0b pkt_valid %0b", res0_ready,
                               res1_ready, pkt_valid));
            end
            in_packet = 1'b0;
            previous_valid = 1'b0;
        end else if (checks_on) begin
            if (previous_valid && !previous_ready) begin
                if (!pkt_valid) begin
                    fail("pkt_valid fell before its word was taken");
                end else if (pkt_data !== previous_data || pkt_last !== previous_last) begin
                    fail($sformatf("pkt_data or pkt_last changed while not taken: %016h %0b, then %016h %0b",
                                   previous_data, previous_last, pkt_data, pkt_last));
                end
            end
            if (in_packet && !pkt_valid) begin
                fail($sformatf("pkt_valid fell inside a packet of segment %0d", packet_segment));
            end
            if (pkt_valid && pkt_ready) begin
                take_word(pkt_data, pkt_last);
                output_progress = 1'b1;
            end
            previous_valid = pkt_valid;
            previous_ready = pkt_ready;
            previous_data = pkt_data;
            previous_last = pkt_last;
        end
    end

    // progress watchdog, counting only cycles in which the output could move
    always @(posedge clk) begin
        if (!traffic_active || !pkt_ready || output_progress || (res0_valid && res0_ready) ||
            (res1_valid && res1_ready)) begin
            stall_cycles = 0;
        end else begin
            stall_cycles++;
            if (stall_cycles > 20000) begin
                stop($sformatf("case %s makes no progress: lanes at %0d/%0d and %0d/%0d samples", case_name,
                               accepted[0], offer_length[0], accepted[1], offer_length[1]));
            end
        end
    end

    // register port checks
    always @(posedge reg_clk) begin
        if (!rst_n) begin
            core_release_edges = 0;
        end else if (core_release_edges < 3) begin
            core_release_edges++;
        end
        if (checks_on) begin
            if (!reg_rst_n && reg_ack) begin
                fail("reg_ack high while reg_rst_n is held");
            end
            if (!rst_n && reg_ack) begin
                fail("reg_ack high while rst_n is held");
            end
            if ((!reg_rst_n || !rst_n) && reg_error !== 1'b0) begin
                fail($sformatf("reg_error %b while a reset is held (rst_n %b, reg_rst_n %b)", reg_error, rst_n,
                               reg_rst_n));
            end
            if (rst_n && core_release_edges <= 2 && reg_ack) begin
                fail("reg_ack high within two reg_clk edges of the core reset ending");
            end
            if (reg_ack && !previous_ack && !previous_req) begin
                fail("reg_ack rose with no request pending");
            end
            if (reg_ack && $isunknown(reg_error)) begin
                fail("reg_error unknown while reg_ack is high");
            end
            if (reg_ack && previous_ack && reg_rdata !== previous_rdata) begin
                fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack is high", previous_rdata,
                               reg_rdata));
            end
            if (reg_ack && previous_ack && reg_error !== previous_error) begin
                fail($sformatf("reg_error changed from %b to %b while reg_ack is high", previous_error, reg_error));
            end
        end
        previous_ack = reg_ack;
        previous_req = reg_req;
        previous_rdata = reg_rdata;
        previous_error = reg_error;
    end

    always @(posedge reg_ack) begin
        if (checks_on && !rst_n) begin
            fail("reg_ack rose while the core reset is held");
        end
    end

    // traffic
    task automatic start_traffic();
        for (int lane = 0; lane < 2; lane++) begin
            build_order(lane);
        end
        for (int s = 0; s < SEGMENTS; s++) begin
            received[s] = 0;
            expected_count[s] = int'(counts[3 + s]);
        end
        accepted = '{0, 0};
        total_accepted = 0;
        lane_holding = '{1'b0, 1'b0};
        end_release = 1'b0;
        traffic_abort = 1'b0;
        lane_done = '{1'b0, 1'b0};
        traffic_active = 1'b1;
        stall_cycles = 0;
        @(posedge clk);
        lane_go = '{1'b1, 1'b1};
    endtask

    function automatic bit lanes_done();
        return lane_done[0] && lane_done[1];
    endfunction

    function automatic bit outputs_done();
        for (int s = 0; s < SEGMENTS; s++) begin
            if (received[s] < expected_count[s]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // every segment of the case has begun its last image
    function automatic bit images_final();
        return accepted[0] >= safe_position[0] && accepted[1] >= safe_position[1];
    endfunction

    task automatic await_position(int lane, int count);
        while (accepted[lane] < count && !lane_done[lane]) begin
            @(posedge clk);
        end
    endtask

    task automatic finish_traffic();
        while (!lanes_done() || !outputs_done()) begin
            @(posedge clk);
        end
        repeat (200) @(posedge clk);
        traffic_active = 1'b0;
        if (in_packet) begin
            fail($sformatf("case %s: a packet of segment %0d is still open", case_name, packet_segment));
        end
        reg_read_expect(STATUS, 0, 32'hF);
        $display("case %s: %0d samples, %0d %0d %0d %0d words checked", case_name, total_accepted, received[0],
                 received[1], received[2], received[3]);
    endtask

    task automatic abort_traffic();
        traffic_abort = 1'b1;
        clear_expectations();
        while (!lanes_done()) begin
            @(posedge clk);
        end
        traffic_active = 1'b0;
    endtask

    task automatic run_case(string name, bit table_reads = 1'b0);
        load_case(name);
        apply_registers(1'b1, 1'b1);
        start_traffic();
        while (table_reads && !(lanes_done() && outputs_done())) begin
            read_table_expect(((random_below(3, 2) == 1) ? TABLE1 : TABLE0) + 12'(random_below(3, 512)));
        end
        finish_traffic();
    endtask

    function automatic real rate_msamples();
        if (total_accepted < 2 || last_accept_ns <= first_accept_ns) begin
            return 0.0;
        end
        return real'(total_accepted) * 1000.0 / (last_accept_ns - first_accept_ns);
    endfunction

    // resets
    task automatic core_reset_assert();
        rst_n = 1'b0;
        traffic_abort = 1'b1;
        clear_expectations();
    endtask

    task automatic core_reset_release();
        rst_n = 1'b1;
    endtask

    task automatic hold_reset(int edges);
        repeat (edges) @(posedge reg_clk);
        #7.1;
    endtask

    // tests
    task automatic test_workload();
        real rate;
        load_case("workload");
        apply_registers(1'b1, 1'b1);
        $display("FIGURE workload_start_ns %0.1f", $realtime);
        start_traffic();
        finish_traffic();
        $display("FIGURE workload_end_ns %0.1f", $realtime);
        rate = rate_msamples();
        $display("FIGURE msamples_per_s %0.2f", rate);
        if (rate < 200.0) begin
            fail($sformatf("workload runs at %0.2f Msamples/s, below 200", rate));
        end
    endtask

    task automatic test_forwarding();
        idle_percent = 40;
        idle_max = 3;
        run_case("nz1");
        run_case("nz2");
        run_case("nz3");
        random_interleave = 1'b1;
        run_case("nz1");
        random_interleave = 1'b0;
        idle_percent = 0;
        meet_end = 1'b1;
        run_case("nz2");
        meet_end = 1'b0;
    endtask

    task automatic test_one_segment();
        real rate;
        real half;
        run_case("one_segment");
        rate = rate_msamples();
        half = 500.0 / period_ns;
        $display("FIGURE one_segment_msamples_per_s %0.2f", rate);
        if (rate < 0.97 * half || rate > 1.03 * half) begin
            fail($sformatf("one segment runs at %0.2f Msamples/s, not half rate %0.2f", rate, half));
        end
    endtask

    // long_codes completes two words in one cycle. pkt_ready is kept rare so
    // that the buffer regions fill and a lane's queue still holds a word when
    // such a sample arrives.
    task automatic test_escapes();
        run_case("escapes");
        random_interleave = 1'b1;
        ready_mode = READY_RANDOM;
        ready_percent = 5;
        run_case("long_codes");
    endtask

    task automatic test_backpressure();
        ready_mode = READY_BURSTS;
        random_interleave = 1'b1;
        run_case("workload");
        random_interleave = 1'b0;
        ready_mode = READY_RANDOM;
        ready_percent = 30;
        run_case("long_packets");
    endtask

    // A table read that reaches the core later would find the lane past its
    // flush words, so the request must follow the end flag closely.
    task automatic check_flush_timing(int lane);
        if ($realtime - end_accept_ns[lane] > 2.0 * period_ns) begin
            stop($sformatf("a table read for the lane %0d flush comes %0.1f ns after its end flag", lane,
                           $realtime - end_accept_ns[lane]));
        end
    endtask

    task automatic flush_table_read(int lane, int bound);
        check_flush_timing(lane);
        timed_table_read(((lane == 1) ? TABLE1 : TABLE0) + 12'(random_below(3, 512)), bound);
    endtask

    task automatic test_table();
        logic [11:0] address;
        logic [31:0] original;
        int idle_edges;
        int bound;
        int reads;

        load_case("workload");
        apply_registers(1'b1, 1'b1);
        reg_read_expect(TABLE1 + 12'd5, table_shadow[512 + 5]);
        idle_edges = last_access_edges;
        bound = idle_edges + int'($ceil((case_bands + 24) * period_ns / 40.0)) + 1;

        // reads and a refused write while both lanes code
        start_traffic();
        while (!images_final()) begin
            @(posedge clk);
        end
        reg_read_expect(STATUS, 32'hF, 32'hF);
        for (int lane = 0; lane < 2; lane++) begin
            address = ((lane == 1) ? TABLE1 : TABLE0) + 12'(random_below(3, 512));
            reg_write_expect(address, ~table_shadow[address - TABLE0], 1);
            reg_read_expect(STATUS, REFUSED | 32'hF, REFUSED | 32'hF);
            read_table_expect(address);
            reg_write_expect(STATUS, REFUSED, 0);
            reg_read_expect(STATUS, 32'hF, REFUSED | 32'hF);
        end
        if (lanes_done()) begin
            fail("table: the workload ended before the refused writes were done");
        end

        // reads in mid-image
        reads = 0;
        while (accepted[0] + 300 < offer_length[0]) begin
            timed_table_read(((reads % 2) ? TABLE1 : TABLE0) + 12'(random_below(3, 512)), bound);
            reads++;
        end

        // a read raised as lane 1 takes its first end flag, so that it reaches the lane among the flush words
        await_position(1, offer_length[1] - 1);
        flush_table_read(1, bound);
        $display("table read at a lane 1 flush: %0d reg_clk cycles, %0d with the lanes idle", last_access_edges,
                 idle_edges);
        while (!outputs_done()) begin
            timed_table_read(((reads % 2) ? TABLE1 : TABLE0) + 12'(random_below(3, 512)), bound);
            reads++;
        end
        $display("table: %0d reads while the lanes coded", reads);
        finish_traffic();

        // writes with every segment closed
        for (int lane = 0; lane < 2; lane++) begin
            address = ((lane == 1) ? TABLE1 : TABLE0) + 12'(random_below(3, 512));
            original = table_shadow[address - TABLE0];
            reg_write_expect(address, original ^ 32'h5A5A_5A5A, 0);
            read_table_expect(address);
            reg_write_expect(address, original, 0);
            read_table_expect(address);
        end
        reg_read_expect(STATUS, 0, REFUSED | 32'hF);

        // lane 1 idle while lane 0 codes one segment
        load_case("one_segment");
        apply_registers(1'b1, 1'b1);
        start_traffic();
        await_position(0, lane_count[0] / 4);
        reg_read_expect(STATUS, 32'h1, 32'hF);
        address = TABLE1 + 12'(random_below(3, 512));
        original = table_shadow[address - TABLE0];
        reg_write_expect(address, ~original, 0);
        read_table_expect(address);
        reg_write_expect(address, original, 0);
        address = TABLE0 + 12'(random_below(3, 512));
        reg_write_expect(address, ~table_shadow[address - TABLE0], 1);
        reg_read_expect(STATUS, REFUSED | 32'h1, REFUSED | 32'hF);
        reg_write_expect(STATUS, REFUSED, 0);
        for (int i = 0; i < 8 && !lanes_done(); i++) begin
            read_table_expect(TABLE0 + 12'(random_below(3, 512)));
        end
        if (lanes_done()) begin
            fail("table: one_segment ended before its flush read");
        end

        // the same at the lane 0 flush
        await_position(0, offer_length[0]);
        flush_table_read(0, bound);
        $display("table read at a lane 0 flush: %0d reg_clk cycles", last_access_edges);
        finish_traffic();
    endtask

    // handshake phases at which a core reset is asserted
    localparam int RAISED = 0;
    localparam int TAKEN = 1;
    localparam int PERFORMED = 2;
    localparam int ACK_HIGH = 3;
    localparam int ACK_FALLING = 4;
    localparam int RAISED_IN_RESET = 5;

    // accesses met by a core reset
    localparam int CONFIG_WRITE = 0;
    localparam int TABLE_READ = 1;
    localparam int REFUSED_WRITE = 2;

    function automatic logic [31:0] config_reset_value(logic [11:0] address);
        case (address)
            CODER: return CODER_RESET;
            PACKET: return PACKET_RESET;
            default: return 32'h0;
        endcase
    endfunction

    // lead is how many reg_clk edges ahead of the calibrated ack the reset falls in the PERFORMED phase
    task automatic core_reset_at(int phase, int lead, int access);
        string phase_names [0:5];
        logic [31:0] rdata;
        logic [31:0] expected;
        logic [31:0] value;
        logic [11:0] address;
        bit write;
        int lane;
        int edges;

        phase_names = '{"request raised", "request taken", "access performed", "ack high", "ack falling",
                        "request raised in reset"};
        load_case("short");
        apply_registers(1'b1, 1'b1);
        idle_percent = 75;
        idle_max = 2;
        start_traffic();
        await_position(0, lane_count[0] / 4);
        case (access)
            TABLE_READ: begin
                address = TABLE0 + 12'(random_below(3, 1024));
                write = 1'b0;
                value = 32'h0;
                expected = table_shadow[address - TABLE0];
            end
            REFUSED_WRITE: begin
                address = TABLE0 + 12'(random_below(3, 1024));
                write = 1'b1;
                value = ~table_shadow[address - TABLE0];
                expected = 32'h1;
            end
            default: begin
                address = BANDS + 12'(random_below(3, 3));
                write = 1'b1;
                value = 32'h0000_0005 + 32'(random_below(3, 16));
                expected = 32'h0;
            end
        endcase
        lane = int'(address[9]);

        case (phase)
            RAISED: begin
                reg_raise(write, address, value);
                #1.0;
                core_reset_assert();
                hold_reset(4);
            end
            TAKEN: begin
                reg_raise(write, address, value);
                @(posedge reg_clk);
                #1.0;
                core_reset_assert();
                hold_reset(4);
            end
            PERFORMED: begin
                // the configuration write that sets the timing keeps the case's own value
                reg_access(write, address, (access == CONFIG_WRITE) ? case_config[address[2:0]] : value, rdata);
                if (rdata !== expected) begin
                    fail($sformatf("core reset: access to %03h ahead of the reset returned %08h, expected %08h",
                                   address, rdata, expected));
                end
                edges = last_access_edges;
                reg_raise(write, address, value);
                repeat (edges - lead) @(posedge reg_clk);
                #20.0;
                if (access == REFUSED_WRITE && lane_done[lane]) begin
                    fail($sformatf("core reset: lane %0d finished before the refused write to %03h was cut off",
                                   lane, address));
                end
                core_reset_assert();
                hold_reset(4);
            end
            ACK_HIGH: begin
                reg_raise(write, address, value);
                reg_await_ack(rdata, edges);
                if (ack_error !== 1'b0 || rdata !== expected) begin
                    fail($sformatf("core reset: access to %03h ahead of the reset returned %08h with reg_error %b",
                                   address, rdata, ack_error));
                end
                #1.0;
                core_reset_assert();
                #1.0;
                if (reg_ack !== 1'b0) begin
                    fail("reg_ack still high 1 ns after rst_n fell");
                end
                hold_reset(4);
            end
            ACK_FALLING: begin
                reg_raise(1'b1, CODER, 32'h0008_0A08);
                reg_await_ack(rdata, edges);
                if (ack_error !== 1'b0 || rdata !== 32'h0) begin
                    fail($sformatf("core reset: write to CODER ahead of the reset returned %08h with reg_error %b",
                                   rdata, ack_error));
                end
                reg_lower();
                #1.0;
                core_reset_assert();
                hold_reset(4);
            end
            default: begin
                // the port sees the reset through a synchronizer, so the request comes after its first two edges
                @(posedge reg_clk);
                #3.0;
                core_reset_assert();
                repeat (2) @(posedge reg_clk);
                reg_raise(write, address, value);
                hold_reset(3);
            end
        endcase
        core_reset_release();

        // the first reg_clk cycle after the reset
        if (phase == ACK_FALLING) begin
            address = CODER;
            expected = CODER_RESET;
            reg_raise(1'b0, CODER, 32'h0);
        end
        reg_await_ack(rdata, edges);

        // a request held from before the reset is ended with reg_error, one raised in it is served
        case (phase)
            RAISED: begin
                $display("core reset 1 ns after reg_req rose: access to %03h acknowledged with reg_error %b",
                         address, ack_error);
            end
            TAKEN, PERFORMED, ACK_HIGH: begin
                if (ack_error !== 1'b1) begin
                    fail($sformatf("core reset at %s: access to %03h acknowledged with reg_error %b, expected 1",
                                   phase_names[phase], address, ack_error));
                end
            end
            default: begin
                if (ack_error !== 1'b0) begin
                    fail($sformatf("core reset at %s: access to %03h acknowledged with reg_error %b, expected 0",
                                   phase_names[phase], address, ack_error));
                end
            end
        endcase
        if (ack_error === 1'b0 && rdata !== expected) begin
            fail($sformatf("core reset at %s: access to %03h returned %08h, expected %08h", phase_names[phase],
                           address, rdata, expected));
        end
        if ($isunknown(ack_error)) begin
            fail($sformatf("core reset at %s: reg_error unknown with reg_ack", phase_names[phase]));
        end
        reg_lower();
        reg_await_idle();
        abort_traffic();

        // a configuration write ended by the reset is lost with the rest of the configuration
        if (phase == ACK_FALLING) begin
            reg_read_expect(BANDS, 0);
            reg_read_expect(ACC_INIT, 0);
            reg_read_expect(PACKET, PACKET_RESET);
        end else if (access == CONFIG_WRITE) begin
            reg_read_expect(address, (ack_error === 1'b0) ? value : config_reset_value(address));
        end

        // the reset closed every segment, so a repeat of the refused write would now be done
        if (access == REFUSED_WRITE) begin
            reg_access(1'b0, address, 32'h0, rdata);
            if (rdata !== table_shadow[address - TABLE0]) begin
                fail($sformatf("core reset: table word %03h reads %08h after a cut-off refused write, expected %08h",
                               address, rdata, table_shadow[address - TABLE0]));
                reg_write_expect(address, table_shadow[address - TABLE0], 0);
            end
        end
        reg_read_expect(STATUS, 0, 32'hF);

        // replay from the start, tables kept
        idle_percent = 0;
        apply_registers(1'b0, 1'b1);
        start_traffic();
        finish_traffic();
    endtask

    task automatic test_core_reset();
        core_reset_at(RAISED, 0, CONFIG_WRITE);
        core_reset_at(TAKEN, 0, CONFIG_WRITE);
        core_reset_at(RAISED_IN_RESET, 0, CONFIG_WRITE);
        core_reset_at(RAISED_IN_RESET, 0, TABLE_READ);
        core_reset_at(PERFORMED, 2, CONFIG_WRITE);
        core_reset_at(PERFORMED, 3, CONFIG_WRITE);
        core_reset_at(PERFORMED, 2, TABLE_READ);
        core_reset_at(PERFORMED, 2, REFUSED_WRITE);
        core_reset_at(ACK_HIGH, 0, CONFIG_WRITE);
        core_reset_at(ACK_HIGH, 0, TABLE_READ);
        core_reset_at(ACK_FALLING, 0, CONFIG_WRITE);
    endtask

    // register-port reset at one phase, while the core codes the workload
    task automatic reg_reset_at(int phase, logic [11:0] address, logic [31:0] value);
        logic [31:0] rdata;
        logic [31:0] previous;
        int edges;

        reg_access(1'b0, address, 32'h0, previous);
        case (phase)
            0: begin
                // request not yet seen: held into the reset, then dropped
                reg_raise(1'b1, address, value);
                #2.0;
                reg_rst_n = 1'b0;
                repeat (2) @(posedge reg_clk);
                reg_lower();
                hold_reset(2);
            end
            1: begin
                // request seen by the core, ack not yet back
                reg_access(1'b1, address, previous, rdata);
                edges = last_access_edges;
                reg_raise(1'b1, address, value);
                repeat (edges - 2) @(posedge reg_clk);
                #20.0;
                reg_rst_n = 1'b0;
                reg_lower();
                hold_reset(3);
            end
            3: begin
                // request seen by the core for one cycle: the reset follows the first core edge that samples it
                // The port may hold off a request raised just after reg_ack falls, so the handshake is left
                // idle first to have the request taken at the next edge.
                repeat (4) @(posedge reg_clk);
                reg_raise(1'b1, address, value);
                @(posedge reg_clk);
                #0.5;
                @(posedge clk);
                #1.0;
                reg_rst_n = 1'b0;
                reg_lower();
                hold_reset(3);
            end
            default: begin
                // ack high
                reg_raise(1'b1, address, value);
                reg_await_ack(rdata, edges);
                if (rdata !== 32'h0 || ack_error !== 1'b0) begin
                    fail($sformatf("write %08h to %03h: status %0h with reg_error %b", value, address, rdata,
                                   ack_error));
                end
                #1.0;
                reg_rst_n = 1'b0;
                @(posedge reg_clk);
                reg_lower();
                hold_reset(2);
            end
        endcase
        reg_rst_n = 1'b1;

        // the next access starts in the first reg_clk cycle after the reset
        reg_read_expect(address, (phase == 0) ? previous : value);
    endtask

    // register-port reset while a lane 0 table read waits for the flush words
    task automatic reg_reset_in_table_wait();
        logic [11:0] address;
        logic [11:0] next_address;
        address = TABLE0 + 12'(random_below(3, 511));
        next_address = address + 12'd1;
        while (table_shadow[next_address - TABLE0] == table_shadow[address - TABLE0]) begin
            next_address++;
        end

        await_position(0, offer_length[0] - 1);
        check_flush_timing(0);
        reg_raise(1'b0, address, 32'h0);
        @(posedge reg_clk);
        #0.5;
        repeat (3) @(posedge clk);
        #1.0;
        reg_rst_n = 1'b0;
        reg_lower();
        hold_reset(3);
        reg_rst_n = 1'b1;

        // a word unlike the cut-off one, so that its data cannot answer this read
        read_table_expect(next_address);
    endtask

    // register-port reset while a lane 0 table read waits behind a stalled lane
    task automatic reg_reset_behind_stall();
        logic [11:0] address;
        logic [31:0] packet_words;
        logic [31:0] rdata;
        int stalled;
        int edges;

        // a word other than 0, so that the read's data cannot pass for a write status
        address = TABLE0 + 12'(random_below(3, 512));
        while (table_shadow[address - TABLE0] == 0) begin
            address = TABLE0 + ((address - TABLE0 + 12'd1) & 12'h1FF);
        end
        packet_words = 32'h0000_000F;

        // pkt_ready held low until the lane 0 regions are full
        load_case("workload");
        apply_registers(1'b1, 1'b1);
        ready_mode = READY_LOW;
        start_traffic();
        stalled = 0;
        while (stalled < 200) begin
            @(posedge clk);
            stalled = (res0_valid && !res0_ready) ? stalled + 1 : 0;
            if (lane_done[0]) begin
                stop("reg_reset: lane 0 ran to the end of workload without stalling");
            end
        end
        reg_read_expect(STATUS, 32'hF, 32'hF);

        // the read reaches the core but gets no bubble
        reg_raise(1'b0, address, 32'h0);
        repeat (24) begin
            @(posedge reg_clk);
            if (reg_ack) begin
                stop($sformatf("reg_reset: read of %03h acknowledged while lane 0 is stalled", address));
            end
        end
        reg_rst_n = 1'b0;
        reg_lower();
        hold_reset(3);
        reg_rst_n = 1'b1;

        // the write must wait for the cut-off read, which waits for the lane
        reg_raise(1'b1, PACKET, packet_words);
        edges = 0;
        while (edges < 24 && !reg_ack) begin
            @(posedge reg_clk);
            edges++;
        end
        if (reg_ack) begin
            fail("reg_reset: write to PACKET acknowledged before the cut-off table read could finish");
        end
        ready_mode = READY_ALWAYS;
        reg_await_ack(rdata, edges);
        if (rdata !== 32'h0 || ack_error !== 1'b0) begin
            fail($sformatf("reg_reset: write to PACKET after the cut-off read of %03h returned %08h with reg_error %b",
                           address, rdata, ack_error));
        end
        reg_lower();
        reg_await_idle();
        reg_read_expect(PACKET, packet_words);
        finish_traffic();
    endtask

    task automatic test_reg_reset();
        load_case("workload");
        apply_registers(1'b1, 1'b1);
        start_traffic();
        while (!images_final()) begin
            @(posedge clk);
        end
        for (int round = 0; round < 2; round++) begin
            for (int phase = 0; phase < 4; phase++) begin
                reg_reset_at(phase, CODER + 12'(phase + round) % 4, 32'h0000_0010 + 32'(phase * 3 + round));
            end
        end
        if (lanes_done()) begin
            fail("reg_reset: the workload ended before the resets were done");
        end
        reg_reset_in_table_wait();
        finish_traffic();
        reg_reset_behind_stall();
        run_case("short");
    endtask

    // configuration written while segments are open takes effect at their next image
    task automatic test_config();
        logic [47:0] next_writes [0:4];
        int next_count;
        bit differs;

        load_case("small_range");
        next_count = 0;
        for (int i = 0; i < register_count; i++) begin
            if (register_writes[i][43:32] >= CODER && register_writes[i][43:32] <= PACKET && next_count < 5) begin
                next_writes[next_count] = register_writes[i];
                next_count++;
            end
        end

        load_case("short");
        differs = 1'b0;
        for (int i = 0; i < next_count; i++) begin
            if (case_config[next_writes[i][34:32]] != next_writes[i][31:0]) begin
                differs = 1'b1;
            end
        end
        if (!differs) begin
            stop("config: small_range and short share one configuration");
        end
        apply_registers(1'b1, 1'b1);
        hold_end = 1'b1;
        start_traffic();
        while (!(lane_holding[0] || lane_done[0]) || !(lane_holding[1] || lane_done[1])) begin
            @(posedge clk);
        end
        reg_read_expect(STATUS, 32'hF, 32'hF);
        for (int i = 0; i < next_count; i++) begin
            reg_write_expect(next_writes[i][43:32], next_writes[i][31:0], 0);
            reg_read_expect(next_writes[i][43:32], next_writes[i][31:0]);
        end
        end_release = 1'b1;
        finish_traffic();
        hold_end = 1'b0;

        load_case("small_range");
        apply_registers(1'b1, 1'b0);
        start_traffic();
        finish_traffic();
    endtask

    task automatic test_random();
        string names [0:4];
        names = '{"short", "nz2", "escapes", "small_range", "rescale"};
        idle_percent = 30;
        idle_max = 4;
        random_interleave = 1'b1;
        ready_mode = READY_RANDOM;
        ready_percent = 60;
        foreach (names[i]) begin
            run_case(names[i], 1'b1);
        end
    endtask

    // main
    initial begin
        for (int i = 0; i < 1024; i++) begin
            shadow_valid[i] = 1'b0;
            table_shadow[i] = '0;
        end
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        for (int i = 0; i < 4; i++) begin
            random_state[i] = 32'h9E37_79B9 * (seed + 1) + 32'h85EB_CA6B * i + 1;
        end
        $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

        #0.5;
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        repeat (2) @(posedge clk);
        checks_on = 1'b1;
        repeat (4) @(posedge reg_clk);
        #5.0;
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        check_reset_values();
        reg_write_expect(12'h005, 32'hFFFF_FFFF, 0);
        reg_read_expect(12'h005, 0);
        reg_read_expect(12'h7FF, 0);

        case (test_name)
            "workload": test_workload();
            "forwarding": test_forwarding();
            "one_segment": test_one_segment();
            "escapes": test_escapes();
            "rescale": begin
                run_case("rescale");
                run_case("small_range");
                run_case("thresholds");
            end
            "wide": begin
                run_case("nz256");
                run_case("long_packets");
            end
            "backpressure": test_backpressure();
            "table": test_table();
            "core_reset": test_core_reset();
            "reg_reset": test_reg_reset();
            "config": test_config();
            "random": test_random();
            default: stop({"unknown test ", test_name});
        endcase
        finish_bench();
    end

endmodule
