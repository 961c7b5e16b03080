module register_port (
    input  logic        reg_clk,
    input  logic        reset_n,
    input  logic        core_reset_n,
    input  logic        test_mode,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        reg_error,
    output logic        request,
    output logic        request_write,
    output logic [11:0] request_address,
    output logic [31:0] request_wdata,
    input  logic        acknowledge,
    input  logic [31:0] read_data_hold
);

    logic [44:0] request_fields;
    logic        request_q;
    logic        pending;
    logic        core_up;
    logic        core_up_sync;
    logic        port_reset_n;
    logic        acknowledge_sync;
    logic        start;
    logic        acknowledge_rise;
    logic        cut_off;

    // core reset as seen from this side
    // The request, reg_ack and reg_error clear as soon as the core reset
    // asserts and stay clear until two reg_clk edges after it releases, so
    // the core always sees the request low before it serves another one.
    reset_sync u_core_state (
        .clk          (reg_clk),
        .reset_n      (core_reset_n),
        .test_mode    (test_mode),
        .reset_n_sync (core_up)
    );

    assign port_reset_n = reset_n && core_up;

    // core_up falls between edges, so the decisions below use this copy
    bit_sync u_core_state_sync (
        .clk     (reg_clk),
        .reset_n (reset_n),
        .d       (core_up),
        .q       (core_up_sync)
    );

    bit_sync u_acknowledge_sync (
        .clk     (reg_clk),
        .reset_n (reset_n),
        .d       (acknowledge),
        .q       (acknowledge_sync)
    );

    // start only when both sides are idle, because the core may still be
    // sampling the fields of the last request
    assign start = reg_req && !pending && !acknowledge_sync && core_up_sync;
    assign acknowledge_rise = request_q && acknowledge_sync && !reg_ack;

    // a request that the host still holds after a core reset cleared it
    assign cut_off = reg_req && pending && !request_q && !reg_ack && core_up_sync;

    // field holding registers
    always_ff @(posedge reg_clk) begin
        if (start) begin
            request_fields <= {reg_write, reg_addr, reg_wdata};
        end
    end

    // the host's access, from start until it lowers reg_req
    always_ff @(posedge reg_clk or negedge reset_n) begin
        if (!reset_n) begin
            pending <= 1'b0;
        end else if (start) begin
            pending <= 1'b1;
        end else if (!reg_req && (reg_ack || !request_q)) begin
            pending <= 1'b0;
        end
    end

    // handshake
    always_ff @(posedge reg_clk or negedge port_reset_n) begin
        if (!port_reset_n) begin
            request_q <= 1'b0;
        end else if (start) begin
            request_q <= 1'b1;
        end else if (reg_ack && !reg_req) begin
            request_q <= 1'b0;
        end
    end

    always_ff @(posedge reg_clk or negedge port_reset_n) begin
        if (!port_reset_n) begin
            reg_ack <= 1'b0;
            reg_error <= 1'b0;
        end else if (acknowledge_rise) begin
            reg_ack <= 1'b1;
            reg_error <= 1'b0;
        end else if (cut_off) begin
            reg_ack <= 1'b1;
            reg_error <= 1'b1;
        end else if (!reg_req) begin
            reg_ack <= 1'b0;
            reg_error <= 1'b0;
        end
    end

    // read data, loaded as the synchronized acknowledge rises
    always_ff @(posedge reg_clk) begin
        if (acknowledge_rise) begin
            reg_rdata <= read_data_hold;
        end
    end

    assign request = request_q;
    assign request_write = request_fields[44];
    assign request_address = request_fields[43:32];
    assign request_wdata = request_fields[31:0];

endmodule
