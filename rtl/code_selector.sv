module code_selector
    import lane_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        table_rst_n,
    input  logic        scan_en,
    input  logic        stall,

    input  item_kind_t  in_kind,
    input  logic        in_segment,
    input  logic [7:0]  in_band,
    input  logic [15:0] in_index,
    input  logic        in_first_pixel,
    input  logic        in_rescale,
    input  logic        in_rescale_bit,
    input  logic [28:0] in_acc,
    input  logic [10:0] in_counter,
    input  logic [11:0] in_margin,
    input  logic [15:0] in_threshold_high [CODES],
    input  logic        in_threshold_round [CODES],

    input  logic [4:0]  dynamic_range [2],
    input  logic [3:0]  rescale_size [2],
    input  logic [5:0]  unary_limit [2],

    output item_kind_t  forward_kind,
    output logic        forward_segment,
    output logic [28:0] forward_acc,

    output logic        walk_read,
    output logic [3:0]  walk_code,
    output logic [3:0]  walk_offset,
    output logic        walk_refused,
    output logic [28:0] head,
    output logic [5:0]  head_length,
    output logic [5:0]  zeros
);

    logic        stage_clk;
    logic [7:0]  forward_band;
    logic [15:0] below;
    logic [29:0] sum;
    logic [14:0] at_least;
    logic        low_entropy;
    logic [3:0]  code;
    logic [3:0]  parameter_k;

    logic        s4_first_pixel;
    logic        s4_rescale;
    logic        s4_rescale_bit;
    logic [15:0] s4_index;
    logic        s4_low_entropy;
    logic [3:0]  s4_code;
    logic [3:0]  s4_parameter_k;

    logic [4:0]  range;
    logic [5:0]  limit_u;
    logic [3:0]  limit;
    logic        sample_low;
    logic        escape;
    logic [15:0] quotient;
    logic [15:0] residual;
    logic        fits_high;
    logic        fits_escape;
    logic [16:0] mark_range;
    logic [16:0] mark_parameter;
    logic [15:0] unary_head;
    logic [16:0] golomb_head;
    logic [16:0] golomb_mark;
    logic [4:0]  golomb_length;
    logic [5:0]  golomb_zeros;

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (~stall),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    // S4 low-entropy code
    for (genvar i = 0; i < CODES; i++) begin : g_threshold
        assign below[i] = {in_acc, ~in_threshold_round[i]} < {13'd0, in_threshold_high[i], 1'b1};
    end

    assign low_entropy = below[0];

    always_comb begin
        code = 4'd0;
        for (int i = 1; i < CODES; i++) begin
            if (below[i]) begin
                code = 4'(i);
            end
        end
    end

    // S4 code parameter
    assign sum = {1'b0, in_acc} + {18'd0, in_margin};

    for (genvar j = 0; j < 15; j++) begin : g_parameter
        assign at_least[j] = (sum >> (j + 2)) >= 30'(in_counter);
    end

    always_comb begin
        parameter_k = 4'd0;
        for (int j = 1; j < 15; j++) begin
            if (at_least[j] && (j + 2 <= int'(dynamic_range[in_segment]))) begin
                parameter_k = 4'(j);
            end
        end
    end

    // drives the table address, so cleared at an edge
    always_ff @(posedge stage_clk) begin
        if (!table_rst_n) begin
            forward_kind <= ITEM_NONE;
        end else begin
            forward_kind <= in_kind;
        end
    end

    always_ff @(posedge stage_clk) begin
        forward_segment <= in_segment;
        forward_band <= in_band;
        forward_acc <= in_acc;
        s4_index <= in_index;
        s4_first_pixel <= in_first_pixel;
        s4_rescale <= in_rescale;
        s4_rescale_bit <= in_rescale_bit;
        s4_low_entropy <= low_entropy;
        s4_code <= code;
        s4_parameter_k <= parameter_k;
    end

    // S5 walk symbol
    assign range = dynamic_range[forward_segment];
    assign limit_u = unary_limit[forward_segment];
    assign sample_low = (forward_kind == ITEM_SAMPLE) & ~s4_first_pixel & s4_low_entropy;
    assign walk_read = sample_low | (forward_kind == ITEM_FLUSH_WORD);
    assign walk_code = (forward_kind == ITEM_FLUSH_WORD) ? forward_band[3:0] : s4_code;
    assign walk_refused = forward_band[0];
    assign limit = symbol_limit(walk_code);
    assign escape = s4_index > 16'(limit);

    always_comb begin
        if (forward_kind == ITEM_FLUSH_WORD) begin
            walk_offset = limit + 4'd2;
        end else if (escape) begin
            walk_offset = limit + 4'd1;
        end else begin
            walk_offset = s4_index[3:0];
        end
    end

    // S5 reversed GPO2 codeword
    // Both candidates and their rescale marks are formed side by side, so the
    // escape subtract stays off the shift path.
    assign quotient = s4_index >> s4_parameter_k;
    assign residual = s4_index - 16'(limit) - 16'd1;
    assign fits_high = quotient < 16'(limit_u);
    assign fits_escape = residual < 16'(limit_u);
    assign mark_range = 17'(s4_rescale_bit) << range;
    assign mark_parameter = 17'(s4_rescale_bit) << (s4_parameter_k + 4'd1);
    assign unary_head = ((s4_index & ((16'd1 << s4_parameter_k) - 16'd1)) << 1) | 16'd1;

    always_comb begin
        golomb_head = '0;
        golomb_mark = '0;
        golomb_length = '0;
        golomb_zeros = '0;
        if (s4_first_pixel) begin
            golomb_head = 17'(s4_index);
            golomb_mark = mark_range;
            golomb_length = range;
        end else if (sample_low && !escape) begin
            golomb_mark = 17'(s4_rescale_bit);
        end else if (sample_low && fits_escape) begin
            golomb_head = 17'd1;
            golomb_mark = {15'd0, s4_rescale_bit, 1'b0};
            golomb_length = 5'd1;
            golomb_zeros = residual[5:0];
        end else if (sample_low) begin
            golomb_head = 17'(residual);
            golomb_mark = mark_range;
            golomb_length = range;
            golomb_zeros = limit_u;
        end else if (fits_high) begin
            golomb_head = 17'(unary_head);
            golomb_mark = mark_parameter;
            golomb_length = 5'(s4_parameter_k) + 5'd1;
            golomb_zeros = quotient[5:0];
        end else begin
            golomb_head = 17'(s4_index);
            golomb_mark = mark_range;
            golomb_length = range;
            golomb_zeros = limit_u;
        end
    end

    always_comb begin
        head = '0;
        head_length = '0;
        zeros = '0;
        case (forward_kind)
            ITEM_SAMPLE: begin
                zeros = golomb_zeros;
                if (s4_rescale) begin
                    head = 29'(golomb_mark | golomb_head);
                    head_length = 6'(golomb_length) + 6'd1;
                end else begin
                    head = 29'(golomb_head);
                    head_length = 6'(golomb_length);
                end
            end
            ITEM_FLUSH_ACC: begin
                head = forward_acc;
                head_length = 6'd2 + 6'(range) + 6'(rescale_size[forward_segment]);
            end
            ITEM_CLOSE: begin
                head = 29'd1;
                head_length = 6'd1;
            end
            default: ;
        endcase
    end

endmodule
