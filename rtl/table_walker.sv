module table_walker
    import lane_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        table_rst_n,
    input  logic        scan_en,
    input  logic        stall,

    input  logic        open_valid,
    input  logic        open_segment,

    input  item_kind_t  in_kind,
    input  logic        in_segment,
    input  logic        in_read,
    input  logic [3:0]  in_code,
    input  logic [3:0]  in_offset,
    input  logic        in_refused,
    input  logic [28:0] in_head,
    input  logic [5:0]  in_head_length,
    input  logic [5:0]  in_zeros,

    input  logic [8:0]  table_address,
    input  logic        table_write,
    input  logic [31:0] table_wdata,
    output logic        table_done,
    output logic [31:0] table_rdata,
    output logic        table_refused,

    output item_kind_t  out_kind,
    output logic        out_segment,
    output logic [28:0] out_head,
    output logic [5:0]  out_head_length,
    output logic [5:0]  out_zeros,
    output logic [25:0] out_code,
    output logic [4:0]  out_code_length
);

    typedef struct packed {
        logic        segment;
        logic        read;
        logic [3:0]  code;
        logic        refused;
        logic [28:0] head;
        logic [5:0]  head_length;
        logic [5:0]  zeros;
    } stage_t;

    logic        stage_clk;
    logic [8:0]  state [2][CODES];
    logic [8:0]  state_selected;
    logic [8:0]  node;
    logic        bypass;
    logic        ram_enable;
    logic        ram_write;
    logic [8:0]  ram_address;
    logic [31:0] read_data;

    item_kind_t  s5_kind;
    stage_t      s5;
    item_kind_t  s6_kind;
    stage_t      s6;
    logic [31:0] table_q;

    logic        complete;
    logic        update;
    logic        emit;
    logic [8:0]  next_node;

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (~stall),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    // S7 decode
    assign complete = table_q[31];
    assign update = (s6_kind == ITEM_SAMPLE) & s6.read;
    assign emit = (update & complete) | (s6_kind == ITEM_FLUSH_WORD);
    assign next_node = complete ? root_base(s6.code) : table_q[8:0];

    // prefix states
    for (genvar s = 0; s < 2; s++) begin : g_segment
        logic restart;

        assign restart = open_valid & (open_segment == 1'(s));

        for (genvar i = 0; i < CODES; i++) begin : g_code
            logic       state_clk;
            logic [8:0] stored;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (restart | (~stall & update & (s6.segment == 1'(s)) & (s6.code == 4'(i)))),
                .test_enable (scan_en),
                .gated_clk   (state_clk)
            );

            always_ff @(posedge state_clk) begin
                stored <= (restart | complete) ? root_base(4'(i)) : table_q[8:0];
            end

            assign state[s][i] = stored;
        end
    end

    // S5 state select and table address
    // The next sample of a segment is in S5 while the previous one decodes in
    // S7, so the decoded state goes straight into the address.
    assign bypass = update & (s6.segment == in_segment) & (s6.code == in_code);
    assign state_selected = state[in_segment][in_code];
    assign node = bypass ? next_node : state_selected;
    assign ram_enable = ~stall & (in_read | (in_kind == ITEM_TABLE));
    assign ram_write = (in_kind == ITEM_TABLE) & table_write & ~in_refused;
    assign ram_address = (in_kind == ITEM_TABLE) ? table_address : node + 9'(in_offset);

    sram_1p_512x32 u_ram (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (ram_write),
        .address    (ram_address),
        .write_data (table_wdata),
        .read_data  (read_data)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            s5_kind <= ITEM_NONE;
            out_kind <= ITEM_NONE;
        end else begin
            s5_kind <= in_kind;
            out_kind <= s6_kind;
        end
    end

    // drives the table address, so cleared at an edge
    always_ff @(posedge stage_clk) begin
        if (!table_rst_n) begin
            s6_kind <= ITEM_NONE;
        end else begin
            s6_kind <= s5_kind;
        end
    end

    always_ff @(posedge stage_clk) begin
        s5.segment <= in_segment;
        s5.read <= in_read;
        s5.code <= in_code;
        s5.refused <= in_refused;
        s5.head <= in_head;
        s5.head_length <= in_head_length;
        s5.zeros <= in_zeros;
        s6 <= s5;
        table_q <= read_data;
    end

    // S7 codeword
    always_ff @(posedge stage_clk) begin
        out_segment <= s6.segment;
        out_head <= s6.head;
        out_head_length <= s6.head_length;
        out_zeros <= s6.zeros;
        out_code <= table_q[25:0];
        out_code_length <= emit ? table_q[30:26] : 5'd0;
    end

    assign table_done = (s6_kind == ITEM_TABLE) & ~stall;
    assign table_rdata = table_q;
    assign table_refused = s6.refused;

endmodule
