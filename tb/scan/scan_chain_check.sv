// Scan chain flush check

`timescale 1ns / 1ps

module scan_chain_check #(
    parameter int CHAIN = 0,
    parameter int MARKER_BITS = 32,
    parameter logic [MARKER_BITS-1:0] MARKER = 32'hE1C3_5A0F,
    parameter int PATTERN_BITS = 512
) (
    input  logic clk,
    input  logic scan_out,
    output logic scan_in,
    output logic done,
    output logic failed
);

    localparam int TOTAL_BITS = MARKER_BITS + PATTERN_BITS;

    int length;
    int invert_arg;
    logic invert;
    int seed;
    logic [31:0] lfsr;
    logic sent [TOTAL_BITS];
    logic [MARKER_BITS-1:0] recent;
    logic expected;
    int measured;
    int errors;
    int first_error;

    initial begin
        scan_in = 1'b0;
        done = 1'b0;
        failed = 1'b0;
        invert_arg = 0;
        seed = 1;
        measured = -1;
        errors = 0;
        first_error = -1;
        recent = 'x;

        // Read the chain's expected length
        if (!$value$plusargs($sformatf("chain%0d_length=%%d", CHAIN), length) || length < 1) begin
            $display("scan flush: chain %0d, no length given, FAIL", CHAIN);
            failed = 1'b1;
            done = 1'b1;
        end
        void'($value$plusargs($sformatf("chain%0d_invert=%%d", CHAIN), invert_arg));
        invert = invert_arg != 0;
        void'($value$plusargs("seed=%d", seed));

        // Build the marker, then a pseudo-random pattern
        lfsr = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101) ^ (32'(CHAIN) << 20);
        if (lfsr == 32'd0) begin
            lfsr = 32'd1;
        end
        for (int bit_index = 0; bit_index < TOTAL_BITS; bit_index++) begin
            if (bit_index < MARKER_BITS) begin
                sent[bit_index] = MARKER[MARKER_BITS - 1 - bit_index];
            end else begin
                sent[bit_index] = lfsr[0];
                lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'd0);
            end
        end

        // Shift on the falling edge and compare what leaves the chain
        if (!done) begin
            for (int cycle = 0; cycle < length + TOTAL_BITS; cycle++) begin
                @(negedge clk);
                recent = {recent[MARKER_BITS-2:0], scan_out ^ invert};
                if (measured < 0 && recent === MARKER) begin
                    measured = cycle - MARKER_BITS + 1;
                end
                if (cycle >= length) begin
                    expected = sent[cycle - length] ^ invert;
                    if (scan_out !== expected) begin
                        errors++;
                        if (first_error < 0) begin
                            first_error = cycle - length;
                        end
                    end
                end
                scan_in = cycle < TOTAL_BITS ? sent[cycle] : 1'b0;
            end

            // Report the chain
            if (errors == 0) begin
                $display("scan flush: chain %0d, %0d flops, pass", CHAIN, length);
            end else begin
                failed = 1'b1;
                if (measured < 0) begin
                    $display("scan flush: chain %0d, %0d flops, FAIL (%0d of %0d bits wrong from bit %0d, marker not seen)",
                             CHAIN, length, errors, TOTAL_BITS, first_error);
                end else begin
                    $display("scan flush: chain %0d, %0d flops, FAIL (%0d of %0d bits wrong from bit %0d, marker after %0d shifts)",
                             CHAIN, length, errors, TOTAL_BITS, first_error, measured);
                end
            end
            done = 1'b1;
        end
    end

endmodule
