// Scan shift through every chain of a scanned netlist, tile or top

`timescale 1ns/10ps

module scan_shift_tb;
    // WIDTH, MOST (the longest chain) and chain_length(), written by the check
    `include "scan_chains.svh"

    localparam int EXTRA = 20;
    localparam int CYCLES = 2 * MOST + EXTRA;

    logic clk = 0;
    logic [WIDTH-1:0] scan_in = '0;
    wire [WIDTH-1:0] scan_out;

    // Every other input is left open, because shifting ignores the D pins. Both
    // clocks of the top run together at the shift clock.
`ifdef SCAN_TOP
    hsr_top dut (
        .core_clk   (clk),
        .apb_clk    (clk),
        .core_rst_n (1'b1),
        .apb_rst_n  (1'b1),
        .scan_en    (1'b1),
        .scan_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`else
    hsr_tile dut (
        .core_clk   (clk),
        .core_rst_n (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`endif

    // Pseudo-random patterns, one per chain
    bit patterns [WIDTH][MOST + EXTRA];
    int unsigned state = 32'h1d872b41;

    function automatic bit next_bit();
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state[0];
    endfunction

    // A bit taken by the first flop at edge k is at scan_out after edge
    // k + length - 1, inverted once for every flop
    int errors [WIDTH];
    int checked [WIDTH];

    initial begin
        int length;
        int first;
        int wrong;
        int ones;
        int incomplete;
        bit expected;

        // A pattern of one value would pass a chain stuck at that value
        incomplete = 0;
        for (int c = 0; c < WIDTH; c++) begin
            ones = 0;
            for (int i = 0; i < chain_length(c) + EXTRA; i++) begin
                patterns[c][i] = next_bit();
                ones += patterns[c][i];
            end
            if (ones == 0 || ones == chain_length(c) + EXTRA) incomplete++;
            errors[c] = 0;
            checked[c] = 0;
        end

        for (int k = 0; k < CYCLES; k++) begin
            for (int c = 0; c < WIDTH; c++)
                scan_in[c] = k < chain_length(c) + EXTRA ? patterns[c][k] : next_bit();
            #5 clk = 1;
            #5 clk = 0;
            for (int c = 0; c < WIDTH; c++) begin
                length = chain_length(c);
                first = k - length + 1;
                if (first >= 0 && first < length + EXTRA) begin
                    expected = patterns[c][first] ^ length[0];
                    if (scan_out[c] !== expected) begin
                        if (errors[c] < 5)
                            $display("chain %0d: edge %0d, scan_out %b, expected %b", c, k, scan_out[c], expected);
                        errors[c]++;
                    end
                    checked[c]++;
                end
            end
        end

        wrong = 0;
        for (int c = 0; c < WIDTH; c++) begin
            $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", c, chain_length(c), checked[c], errors[c]);
            wrong += errors[c];
            if (checked[c] != chain_length(c) + EXTRA) incomplete++;
        end
        if (wrong == 0 && incomplete == 0)
            $display("SCAN SHIFT PASS");
        else
            $display("SCAN SHIFT FAIL");
        $finish;
    end
endmodule
