module pinega_hec (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        res0_valid,
    output logic        res0_ready,
    input  logic [15:0] res0_index,
    input  logic [7:0]  res0_band,
    input  logic        res0_segment,
    input  logic        res0_end,
    input  logic        res1_valid,
    output logic        res1_ready,
    input  logic [15:0] res1_index,
    input  logic [7:0]  res1_band,
    input  logic        res1_segment,
    input  logic        res1_end,
    output logic        pkt_valid,
    input  logic        pkt_ready,
    output logic [63:0] pkt_data,
    output logic        pkt_last,
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        reg_error,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    logic            core_reset_n;
    logic            core_reset_clocked_n;
    logic            table_reset_n;
    logic            reg_reset_n;

    logic            request;
    logic            request_write;
    logic [11:0]     request_address;
    logic [31:0]     request_wdata;
    logic            acknowledge;
    logic [31:0]     read_data_hold;

    logic [4:0]      cfg_dynamic_range;
    logic [3:0]      cfg_count_exponent;
    logic [3:0]      cfg_rescale_size;
    logic [5:0]      cfg_unary_limit;
    logic [7:0]      cfg_bands_minus1;
    logic [28:0]     cfg_acc_init;
    logic [6:0]      cfg_packet_words_minus1;

    logic [1:0]      table_start;
    logic            table_write;
    logic [8:0]      table_address;
    logic [31:0]     table_wdata;
    logic [1:0]      table_done;
    logic [1:0][31:0] table_rdata;
    logic [1:0]      table_refused;
    logic [3:0]      segment_open;

    logic [1:0]      word_valid;
    logic [1:0]      word_ready;
    logic [1:0][63:0] word_data;
    logic [1:0]      word_segment;
    logic [1:0]      word_last;

    logic            buffer_write_enable;
    logic [8:0]      buffer_write_address;
    logic [63:0]     buffer_write_data;
    logic            buffer_read_enable;
    logic [8:0]      buffer_read_address;
    logic [63:0]     buffer_read_data;

    // driven by the chains stitched after placement
    assign scan_out = 8'd0;

    // resets
    reset_sync u_core_reset (
        .clk          (clk),
        .reset_n      (rst_n),
        .test_mode    (test_mode),
        .reset_n_sync (core_reset_n)
    );

    // The flops that drive the code-table macros take the core reset at a
    // clock edge. An asynchronous clear could move a macro address inside
    // its hold window and damage words that are loaded only at boot.
    bit_sync u_table_reset (
        .clk     (clk),
        .reset_n (1'b1),
        .d       (core_reset_n),
        .q       (core_reset_clocked_n)
    );

    assign table_reset_n = test_mode ? core_reset_n : core_reset_clocked_n;

    reset_sync u_reg_reset (
        .clk          (reg_clk),
        .reset_n      (reg_rst_n),
        .test_mode    (test_mode),
        .reset_n_sync (reg_reset_n)
    );

    // register port
    register_port u_register_port (
        .reg_clk         (reg_clk),
        .reset_n         (reg_reset_n),
        .core_reset_n    (core_reset_n),
        .test_mode       (test_mode),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .reg_error       (reg_error),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .acknowledge     (acknowledge),
        .read_data_hold  (read_data_hold)
    );

    register_core u_register_core (
        .clk                     (clk),
        .reset_n                 (core_reset_n),
        .scan_en                 (scan_en),
        .request                 (request),
        .request_write           (request_write),
        .request_address         (request_address),
        .request_wdata           (request_wdata),
        .acknowledge             (acknowledge),
        .read_data_hold          (read_data_hold),
        .segment_open            (segment_open),
        .cfg_dynamic_range       (cfg_dynamic_range),
        .cfg_count_exponent      (cfg_count_exponent),
        .cfg_rescale_size        (cfg_rescale_size),
        .cfg_unary_limit         (cfg_unary_limit),
        .cfg_bands_minus1        (cfg_bands_minus1),
        .cfg_acc_init            (cfg_acc_init),
        .cfg_packet_words_minus1 (cfg_packet_words_minus1),
        .table_start             (table_start),
        .table_write             (table_write),
        .table_address           (table_address),
        .table_wdata             (table_wdata),
        .table_done              (table_done),
        .table_rdata             (table_rdata),
        .table_refused           (table_refused)
    );

    // lanes
    hec_lane u_lane0 (
        .clk                (clk),
        .rst_n              (core_reset_n),
        .table_rst_n        (table_reset_n),
        .scan_en            (scan_en),
        .in_valid           (res0_valid),
        .in_ready           (res0_ready),
        .in_index           (res0_index),
        .in_band            (res0_band),
        .in_segment         (res0_segment),
        .in_end             (res0_end),
        .cfg_dynamic_range  (cfg_dynamic_range),
        .cfg_count_exponent (cfg_count_exponent),
        .cfg_rescale_size   (cfg_rescale_size),
        .cfg_unary_limit    (cfg_unary_limit),
        .cfg_bands_minus1   (cfg_bands_minus1),
        .cfg_acc_init       (cfg_acc_init),
        .table_start        (table_start[0]),
        .table_write        (table_write),
        .table_address      (table_address),
        .table_wdata        (table_wdata),
        .table_done         (table_done[0]),
        .table_rdata        (table_rdata[0]),
        .table_refused      (table_refused[0]),
        .segment_open       (segment_open[1:0]),
        .word_valid         (word_valid[0]),
        .word_ready         (word_ready[0]),
        .word_data          (word_data[0]),
        .word_segment       (word_segment[0]),
        .word_last          (word_last[0])
    );

    hec_lane u_lane1 (
        .clk                (clk),
        .rst_n              (core_reset_n),
        .table_rst_n        (table_reset_n),
        .scan_en            (scan_en),
        .in_valid           (res1_valid),
        .in_ready           (res1_ready),
        .in_index           (res1_index),
        .in_band            (res1_band),
        .in_segment         (res1_segment),
        .in_end             (res1_end),
        .cfg_dynamic_range  (cfg_dynamic_range),
        .cfg_count_exponent (cfg_count_exponent),
        .cfg_rescale_size   (cfg_rescale_size),
        .cfg_unary_limit    (cfg_unary_limit),
        .cfg_bands_minus1   (cfg_bands_minus1),
        .cfg_acc_init       (cfg_acc_init),
        .table_start        (table_start[1]),
        .table_write        (table_write),
        .table_address      (table_address),
        .table_wdata        (table_wdata),
        .table_done         (table_done[1]),
        .table_rdata        (table_rdata[1]),
        .table_refused      (table_refused[1]),
        .segment_open       (segment_open[3:2]),
        .word_valid         (word_valid[1]),
        .word_ready         (word_ready[1]),
        .word_data          (word_data[1]),
        .word_segment       (word_segment[1]),
        .word_last          (word_last[1])
    );

    // packets
    packet_assembler u_assembler (
        .clk                     (clk),
        .reset_n                 (core_reset_n),
        .scan_en                 (scan_en),
        .cfg_packet_words_minus1 (cfg_packet_words_minus1),
        .segment_open            (segment_open),
        .word_valid              (word_valid),
        .word_ready              (word_ready),
        .word_data               (word_data),
        .word_segment            (word_segment),
        .word_last               (word_last),
        .write_enable            (buffer_write_enable),
        .write_address           (buffer_write_address),
        .write_data              (buffer_write_data),
        .read_enable             (buffer_read_enable),
        .read_address            (buffer_read_address),
        .read_data               (buffer_read_data),
        .pkt_valid               (pkt_valid),
        .pkt_ready               (pkt_ready),
        .pkt_data                (pkt_data),
        .pkt_last                (pkt_last)
    );

    packet_buffer u_buffer (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .scan_en       (scan_en),
        .write_enable  (buffer_write_enable),
        .write_address (buffer_write_address),
        .write_data    (buffer_write_data),
        .read_enable   (buffer_read_enable),
        .read_address  (buffer_read_address),
        .read_data     (buffer_read_data)
    );

endmodule
