`timescale 1ns/10ps

module pattern_load_tb;

    localparam int PERIOD = 40;
    localparam int INPUT_DELAY = 10;
    localparam int STROBE_DELAY = 30;
    localparam int REPORT_LIMIT = 200;

    logic clk = 1'b0;
    logic reg_clk = 1'b0;

    // stimulus and response buses around the netlist, written from its port list
    `include "pattern_ports.svh"

    // apply_load and release_load for every chain cell's data, and cell_q for its Q
    `include "pattern_cells.svh"

    string                  kind;
    logic [1:0]             pulses;
    logic [INPUT_BITS-1:0]  next_stimulus;
    logic [OUTPUT_BITS-1:0] expected;
    logic [CELLS-1:0]       expected_state;
    string                  path;
    integer                 vectors;
    integer                 fields;
    int                     line;
    longint                 compared;
    int                     mismatches;

    task automatic report(input int position, input logic want, input logic got);
        if (mismatches < REPORT_LIMIT) $display("MISMATCH %0d %0d %b %b", line, position, want, got);
        mismatches++;
    endtask

    // Four kinds of line: L forces the bits that the next pulse loads into
    // every cell at once, R releases them, S compares every cell with the
    // clocks stopped, and V is one tester period as in the serial bench.
    initial begin
        stimulus = '0;
        load_bits = '0;
        if (!$value$plusargs("vectors=%s", path)) begin
            $display("VECTORS FAIL no +vectors= file given");
            $fatal(1);
        end
        vectors = $fopen(path, "r");
        if (vectors == 0) begin
            $display("VECTORS FAIL cannot open %s", path);
            $fatal(1);
        end
        line = 0;
        compared = 0;
        mismatches = 0;
        while (!$feof(vectors)) begin
            fields = $fscanf(vectors, "%s ", kind);
            line++;
            if (fields != 1) begin
                $display("VECTORS FAIL line %0d of %s does not read", line, path);
                $fatal(1);
            end
            if (kind == "L") begin
                fields = $fscanf(vectors, "%b\n", load_bits);
                if (fields != 1) begin
                    $display("VECTORS FAIL line %0d of %s does not read", line, path);
                    $fatal(1);
                end
                apply_load();
            end else if (kind == "R") begin
                release_load();
            end else if (kind == "S") begin
                fields = $fscanf(vectors, "%b\n", expected_state);
                if (fields != 1) begin
                    $display("VECTORS FAIL line %0d of %s does not read", line, path);
                    $fatal(1);
                end
                for (int index = 0; index < CELLS; index++) begin
                    if (expected_state[index] !== 1'bx) begin
                        compared++;
                        if (cell_q[index] !== expected_state[index]) report(index, expected_state[index], cell_q[index]);
                    end
                end
            end else if (kind == "V") begin
                fields = $fscanf(vectors, "%b %b %b\n", pulses, next_stimulus, expected);
                if (fields != 3) begin
                    $display("VECTORS FAIL line %0d of %s does not read", line, path);
                    $fatal(1);
                end
                clk = pulses[1];
                reg_clk = pulses[0];
                #(INPUT_DELAY);
                stimulus = next_stimulus;
                #(PERIOD / 2 - INPUT_DELAY);
                clk = 1'b0;
                reg_clk = 1'b0;
                #(STROBE_DELAY - PERIOD / 2);
                for (int bit_index = 0; bit_index < OUTPUT_BITS; bit_index++) begin
                    if (expected[bit_index] !== 1'bx) begin
                        compared++;
                        if (response[bit_index] !== expected[bit_index])
                            report(bit_index, expected[bit_index], response[bit_index]);
                    end
                end
                #(PERIOD - STROBE_DELAY);
            end else begin
                $display("VECTORS FAIL line %0d of %s starts with '%s'", line, path, kind);
                $fatal(1);
            end
        end
        $display("VECTORS DONE %0d lines, %0d bits compared, %0d mismatches", line, compared, mismatches);
        $finish;
    end

endmodule
