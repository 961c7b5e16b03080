module bit_packer
    import lane_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        table_rst_n,
    input  logic        scan_en,
    output logic        stall,

    input  item_kind_t  in_kind,
    input  logic        in_segment,
    input  logic [28:0] in_head,
    input  logic [5:0]  in_head_length,
    input  logic [5:0]  in_zeros,
    input  logic [25:0] in_code,
    input  logic [4:0]  in_code_length,

    output logic        close_done,
    output logic        close_segment,

    output logic        word_valid,
    input  logic        word_ready,
    output logic [63:0] word_data,
    output logic        word_segment,
    output logic        word_last
);

    localparam int BITS = 75;
    localparam int WINDOW = 64 + BITS - 1;

    typedef struct packed {
        logic        last;
        logic        segment;
        logic [63:0] data;
    } queue_entry_t;

    logic             stage_clk;
    logic [6:0]       total;
    logic [25:0]      code_mask;
    logic [BITS-1:0]  aligned;

    logic             p1_valid;
    logic             p1_last;
    logic             p1_segment;
    logic [BITS-1:0]  p1_bits;
    logic [6:0]       p1_total;

    logic [63:0]      word [2];
    logic [5:0]       fill [2];
    logic [5:0]       fill_selected;
    logic [WINDOW-1:0] window;
    logic [7:0]       filled;
    logic             first_done;
    logic             second_done;
    logic [63:0]      word_next;
    logic [5:0]       fill_next;

    queue_entry_t     queue [3];
    queue_entry_t     queue_head;
    queue_entry_t     first_word;
    queue_entry_t     second_word;
    logic [1:0]       count;
    logic [1:0]       kept;
    logic [1:0]       pushed;
    logic [1:0]       count_next;
    logic             pop;

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (~stall),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    // P1 alignment
    assign total = 7'(in_head_length) + 7'(in_zeros) + 7'(in_code_length);
    assign code_mask = (26'd1 << in_code_length) - 26'd1;
    assign aligned = ({in_head, 46'd0} << (6'd29 - in_head_length)) | (BITS'(in_code & code_mask) << (7'(BITS) - total));

    // The walker's stage registers have no reset and still hold the lengths
    // of a cut image's items after a short core reset, so only the item's
    // kind makes a length valid.
    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            p1_valid <= 1'b0;
        end else begin
            p1_valid <= (in_kind == ITEM_CLOSE) | ((in_kind != ITEM_NONE) & (total != 7'd0));
        end
    end

    always_ff @(posedge stage_clk) begin
        p1_last <= in_kind == ITEM_CLOSE;
        p1_segment <= in_segment;
        p1_bits <= aligned;
        p1_total <= total;
    end

    // P2 merge, up to two words a cycle
    assign fill_selected = fill[p1_segment];
    assign window = {word[p1_segment], (BITS - 1)'(0)} | ({p1_bits, 63'd0} >> fill_selected);
    assign filled = 8'(fill_selected) + 8'(p1_total);
    assign first_done = p1_last | (filled >= 8'd64);
    assign second_done = filled >= 8'd128;

    always_comb begin
        if (p1_last) begin
            word_next = '0;
        end else if (second_done) begin
            word_next = {window[WINDOW-129:0], (192 - WINDOW)'(0)};
        end else if (first_done) begin
            word_next = window[WINDOW-65:WINDOW-128];
        end else begin
            word_next = window[WINDOW-1:WINDOW-64];
        end
    end

    assign fill_next = p1_last ? 6'd0 : filled[5:0];

    for (genvar s = 0; s < 2; s++) begin : g_segment
        logic        word_clk;
        logic [63:0] stored_word;
        logic [5:0]  stored_fill;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (~stall & p1_valid & (p1_segment == 1'(s))),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk or negedge rst_n) begin
            if (!rst_n) begin
                stored_word <= '0;
                stored_fill <= '0;
            end else begin
                stored_word <= word_next;
                stored_fill <= fill_next;
            end
        end

        assign word[s] = stored_word;
        assign fill[s] = stored_fill;
    end

    assign close_done = ~stall & p1_valid & p1_last;
    assign close_segment = p1_segment;

    // output queue
    // The lane stalls while fewer than two entries are free.
    assign first_word = {p1_last, p1_segment, window[WINDOW-1:WINDOW-64]};
    assign second_word = {1'b0, p1_segment, window[WINDOW-65:WINDOW-128]};
    assign word_valid = count != 2'd0;
    assign pop = word_valid & word_ready;
    assign kept = count - 2'(pop);
    assign pushed = (~stall & p1_valid) ? 2'(first_done) + 2'(second_done) : 2'd0;
    assign count_next = kept + pushed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else begin
            count <= count_next;
        end
    end

    // the stall gates the table enable, so it is cleared at an edge
    always_ff @(posedge clk) begin
        if (!table_rst_n) begin
            stall <= 1'b0;
        end else begin
            stall <= count_next >= 2'd2;
        end
    end

    // pushes happen only while at most one entry is full
    always_ff @(posedge clk) begin
        if (pop && kept != 2'd0) begin
            queue[0] <= queue[1];
        end else if (kept == 2'd0 && pushed != 2'd0) begin
            queue[0] <= first_word;
        end
    end

    always_ff @(posedge clk) begin
        if (pop && kept == 2'd2) begin
            queue[1] <= queue[2];
        end else if (kept == 2'd1 && pushed != 2'd0) begin
            queue[1] <= first_word;
        end else if (kept == 2'd0 && pushed == 2'd2) begin
            queue[1] <= second_word;
        end
    end

    always_ff @(posedge clk) begin
        if (kept == 2'd1 && pushed == 2'd2) begin
            queue[2] <= second_word;
        end
    end

    assign queue_head = queue[0];
    assign word_data = queue_head.data;
    assign word_segment = queue_head.segment;
    assign word_last = queue_head.last;

endmodule
