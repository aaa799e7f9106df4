// Scan shift through both chains of the scanned tile netlist

`timescale 1ns/10ps

module scan_shift_tb;
    parameter int LENGTH0 = 1;
    parameter int LENGTH1 = 1;

    localparam int PATTERN0 = LENGTH0 + 20;
    localparam int PATTERN1 = LENGTH1 + 20;
    localparam int CYCLES = (PATTERN0 + LENGTH0 > PATTERN1 + LENGTH1) ? PATTERN0 + LENGTH0 : PATTERN1 + LENGTH1;

    logic core_clk = 0;
    logic [1:0] scan_in = 0;
    wire [1:0] scan_out;

    // Every other input is left open, because shifting ignores the D pins
    hsr_tile dut (
        .core_clk   (core_clk),
        .core_rst_n (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Pseudo-random patterns, one per chain
    bit pattern0 [PATTERN0];
    bit pattern1 [PATTERN1];
    int unsigned state = 32'h1d872b41;

    function automatic bit next_bit();
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state[0];
    endfunction

    // A bit taken by the first flop at edge k is at scan_out after edge
    // k + LENGTH - 1, inverted once for every flop
    int errors0 = 0;
    int errors1 = 0;
    int checked0 = 0;
    int checked1 = 0;

    task automatic compare(input int chain, input int length, input int edge_index, input bit out_bit,
                           input bit expected, inout int errors, inout int checked);
        if (out_bit !== expected) begin
            if (errors < 5)
                $display("chain %0d: edge %0d, scan_out %b, expected %b", chain, edge_index, out_bit, expected);
            errors++;
        end
        checked++;
    endtask

    initial begin
        foreach (pattern0[i]) pattern0[i] = next_bit();
        foreach (pattern1[i]) pattern1[i] = next_bit();

        for (int k = 0; k < CYCLES; k++) begin
            scan_in[0] = k < PATTERN0 ? pattern0[k] : next_bit();
            scan_in[1] = k < PATTERN1 ? pattern1[k] : next_bit();
            #5 core_clk = 1;
            #5 core_clk = 0;
            if (k >= LENGTH0 - 1 && k - LENGTH0 + 1 < PATTERN0)
                compare(0, LENGTH0, k, scan_out[0], pattern0[k - LENGTH0 + 1] ^ LENGTH0[0], errors0, checked0);
            if (k >= LENGTH1 - 1 && k - LENGTH1 + 1 < PATTERN1)
                compare(1, LENGTH1, k, scan_out[1], pattern1[k - LENGTH1 + 1] ^ LENGTH1[0], errors1, checked1);
        end

        $display("chain 0: %0d flops, %0d bits checked, %0d wrong", LENGTH0, checked0, errors0);
        $display("chain 1: %0d flops, %0d bits checked, %0d wrong", LENGTH1, checked1, errors1);
        if (errors0 == 0 && errors1 == 0 && checked0 == PATTERN0 && checked1 == PATTERN1)
            $display("SCAN SHIFT PASS");
        else
            $display("SCAN SHIFT FAIL");
        $finish;
    end
endmodule
