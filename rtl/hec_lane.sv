module hec_lane
    import lane_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        table_rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    output logic        in_ready,
    input  logic [15:0] in_index,
    input  logic [7:0]  in_band,
    input  logic        in_segment,
    input  logic        in_end,
    input  logic [4:0]  cfg_dynamic_range,
    input  logic [3:0]  cfg_count_exponent,
    input  logic [3:0]  cfg_rescale_size,
    input  logic [5:0]  cfg_unary_limit,
    input  logic [7:0]  cfg_bands_minus1,
    input  logic [28:0] cfg_acc_init,
    input  logic        table_start,
    input  logic        table_write,
    input  logic [8:0]  table_address,
    input  logic [31:0] table_wdata,
    output logic        table_done,
    output logic [31:0] table_rdata,
    output logic        table_refused,
    output logic [1:0]  segment_open,
    output logic        word_valid,
    input  logic        word_ready,
    output logic [63:0] word_data,
    output logic        word_segment,
    output logic        word_last
);

    logic        stall;

    logic [4:0]  dynamic_range [2];
    logic [3:0]  count_exponent [2];
    logic [3:0]  rescale_size [2];
    logic [5:0]  unary_limit [2];
    logic [7:0]  bands_minus1 [2];
    logic [28:0] acc_init [2];

    item_kind_t  flush_kind;
    logic        flush_segment;
    logic [7:0]  flush_index;
    logic        flush_grant;
    logic        close_done;
    logic        close_segment;

    item_kind_t  issue_kind;
    logic        issue_segment;
    logic [7:0]  issue_band;
    logic [15:0] issue_index;
    logic        issue_end;
    logic        issue_opening;
    logic        sample_end;
    logic        sample_opening;

    item_kind_t  stats_kind;
    logic        stats_segment;
    logic [7:0]  stats_band;
    logic [15:0] stats_index;
    logic        stats_first_pixel;
    logic        stats_rescale;
    logic        stats_rescale_bit;
    logic [28:0] stats_acc;
    logic [10:0] stats_counter;
    logic [11:0] stats_margin;
    logic [15:0] threshold_high [CODES];
    logic        threshold_round [CODES];

    item_kind_t  forward_kind;
    logic        forward_segment;
    logic [28:0] forward_acc;

    logic        walk_read;
    logic [3:0]  walk_code;
    logic [3:0]  walk_offset;
    logic        walk_refused;
    logic [28:0] select_head;
    logic [5:0]  select_head_length;
    logic [5:0]  select_zeros;

    item_kind_t  pack_kind;
    logic        pack_segment;
    logic [28:0] pack_head;
    logic [5:0]  pack_head_length;
    logic [5:0]  pack_zeros;
    logic [25:0] pack_code;
    logic [4:0]  pack_code_length;

    lane_input u_input (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .stall              (stall),
        .in_valid           (in_valid),
        .in_ready           (in_ready),
        .in_index           (in_index),
        .in_band            (in_band),
        .in_segment         (in_segment),
        .in_end             (in_end),
        .cfg_dynamic_range  (cfg_dynamic_range),
        .cfg_count_exponent (cfg_count_exponent),
        .cfg_rescale_size   (cfg_rescale_size),
        .cfg_unary_limit    (cfg_unary_limit),
        .cfg_bands_minus1   (cfg_bands_minus1),
        .cfg_acc_init       (cfg_acc_init),
        .dynamic_range      (dynamic_range),
        .count_exponent     (count_exponent),
        .rescale_size       (rescale_size),
        .unary_limit        (unary_limit),
        .bands_minus1       (bands_minus1),
        .acc_init           (acc_init),
        .segment_open       (segment_open),
        .table_start        (table_start),
        .table_write        (table_write),
        .flush_kind         (flush_kind),
        .flush_segment      (flush_segment),
        .flush_index        (flush_index),
        .flush_grant        (flush_grant),
        .close_done         (close_done),
        .close_segment      (close_segment),
        .issue_kind         (issue_kind),
        .issue_segment      (issue_segment),
        .issue_band         (issue_band),
        .issue_index        (issue_index),
        .issue_end          (issue_end),
        .issue_opening      (issue_opening)
    );

    assign sample_end = (issue_kind == ITEM_SAMPLE) & issue_end;
    assign sample_opening = (issue_kind == ITEM_SAMPLE) & issue_opening;

    lane_flush u_flush (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (sample_end),
        .start_segment (issue_segment),
        .bands_minus1  (bands_minus1),
        .grant         (flush_grant),
        .flush_kind    (flush_kind),
        .flush_segment (flush_segment),
        .flush_index   (flush_index)
    );

    stats_unit u_stats (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .stall               (stall),
        .issue_kind          (issue_kind),
        .issue_segment       (issue_segment),
        .issue_band          (issue_band),
        .issue_index         (issue_index),
        .issue_opening       (issue_opening),
        .count_exponent      (count_exponent),
        .rescale_size        (rescale_size),
        .acc_init            (acc_init),
        .forward_acc         (forward_acc),
        .out_kind            (stats_kind),
        .out_segment         (stats_segment),
        .out_band            (stats_band),
        .out_index           (stats_index),
        .out_first_pixel     (stats_first_pixel),
        .out_rescale         (stats_rescale),
        .out_rescale_bit     (stats_rescale_bit),
        .out_acc             (stats_acc),
        .out_counter         (stats_counter),
        .out_margin          (stats_margin),
        .out_threshold_high  (threshold_high),
        .out_threshold_round (threshold_round)
    );

    code_selector u_selector (
        .clk                (clk),
        .rst_n              (rst_n),
        .table_rst_n        (table_rst_n),
        .scan_en            (scan_en),
        .stall              (stall),
        .in_kind            (stats_kind),
        .in_segment         (stats_segment),
        .in_band            (stats_band),
        .in_index           (stats_index),
        .in_first_pixel     (stats_first_pixel),
        .in_rescale         (stats_rescale),
        .in_rescale_bit     (stats_rescale_bit),
        .in_acc             (stats_acc),
        .in_counter         (stats_counter),
        .in_margin          (stats_margin),
        .in_threshold_high  (threshold_high),
        .in_threshold_round (threshold_round),
        .dynamic_range      (dynamic_range),
        .rescale_size       (rescale_size),
        .unary_limit        (unary_limit),
        .forward_kind       (forward_kind),
        .forward_segment    (forward_segment),
        .forward_acc        (forward_acc),
        .walk_read          (walk_read),
        .walk_code          (walk_code),
        .walk_offset        (walk_offset),
        .walk_refused       (walk_refused),
        .head               (select_head),
        .head_length        (select_head_length),
        .zeros              (select_zeros)
    );

    table_walker u_walker (
        .clk             (clk),
        .rst_n           (rst_n),
        .table_rst_n     (table_rst_n),
        .scan_en         (scan_en),
        .stall           (stall),
        .open_valid      (sample_opening),
        .open_segment    (issue_segment),
        .in_kind         (forward_kind),
        .in_segment      (forward_segment),
        .in_read         (walk_read),
        .in_code         (walk_code),
        .in_offset       (walk_offset),
        .in_refused      (walk_refused),
        .in_head         (select_head),
        .in_head_length  (select_head_length),
        .in_zeros        (select_zeros),
        .table_address   (table_address),
        .table_write     (table_write),
        .table_wdata     (table_wdata),
        .table_done      (table_done),
        .table_rdata     (table_rdata),
        .table_refused   (table_refused),
        .out_kind        (pack_kind),
        .out_segment     (pack_segment),
        .out_head        (pack_head),
        .out_head_length (pack_head_length),
        .out_zeros       (pack_zeros),
        .out_code        (pack_code),
        .out_code_length (pack_code_length)
    );

    bit_packer u_packer (
        .clk            (clk),
        .rst_n          (rst_n),
        .table_rst_n    (table_rst_n),
        .scan_en        (scan_en),
        .stall          (stall),
        .in_kind        (pack_kind),
        .in_segment     (pack_segment),
        .in_head        (pack_head),
        .in_head_length (pack_head_length),
        .in_zeros       (pack_zeros),
        .in_code        (pack_code),
        .in_code_length (pack_code_length),
        .close_done     (close_done),
        .close_segment  (close_segment),
        .word_valid     (word_valid),
        .word_ready     (word_ready),
        .word_data      (word_data),
        .word_segment   (word_segment),
        .word_last      (word_last)
    );

endmodule
