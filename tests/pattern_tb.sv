`timescale 1ns/10ps

module pattern_tb;

    localparam int PERIOD = 40;
    localparam int INPUT_DELAY = 10;
    localparam int STROBE_DELAY = 30;
    localparam int REPORT_LIMIT = 200;

    logic clk = 1'b0;
    logic reg_clk = 1'b0;

    // stimulus and response buses around the netlist, written from its port list
    `include "pattern_ports.svh"

    logic [1:0]             pulses;
    logic [INPUT_BITS-1:0]  next_stimulus;
    logic [OUTPUT_BITS-1:0] expected;
    string                  path;
    integer                 vectors;
    integer                 fields;
    int                     line;
    longint                 compared;
    int                     mismatches;

    // One line a tester period: the pulsed clocks rise at its start and fall
    // at 20 ns, the inputs change at 10 ns and the outputs are strobed at
    // 30 ns. An x in the expected outputs is not compared.
    initial begin
        stimulus = '0;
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
            fields = $fscanf(vectors, "%b %b %b\n", pulses, next_stimulus, expected);
            if (fields != 3) begin
                $display("VECTORS FAIL line %0d of %s does not read", line + 1, path);
                $fatal(1);
            end
            line++;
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
                    if (response[bit_index] !== expected[bit_index]) begin
                        if (mismatches < REPORT_LIMIT) begin
                            $display("MISMATCH %0d %0d %b %b", line, bit_index, expected[bit_index], response[bit_index]);
                        end
                        mismatches++;
                    end
                end
            end
            #(PERIOD - STROBE_DELAY);
        end
        $display("VECTORS DONE %0d lines, %0d bits compared, %0d mismatches", line, compared, mismatches);
        $finish;
    end

endmodule
