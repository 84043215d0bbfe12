// Port cycle regression of the top-level bench
//
// Bound into swe_mapper_tb, it watches the pixel ports at each rising edge of core_clk and
// folds the cycle of every accepted input beat and of every taken output word, with the word,
// into one digest. At the end of the run it compares the digest, the counts and the cycle of
// the last transfer with those that tb/port_cycles_golden.svh holds for the run, which were
// recorded from the released RTL (verification plan, Port cycle regression). It prints
// nothing when they agree, so the bench's BENCH PASS stays its last line, and $error with
// BENCH FAIL when they differ or when no recording exists for the run.
//
// The interface document fixes no such cycle: a change of the RTL that moves a transfer by a
// cycle fails this check, and its recording must be made again with the change.
//
// +port_cycles_record prints the figures of the run instead, for the recording.
module port_cycles_monitor (
    input logic        core_clk,
    input logic        in_valid,
    input logic        in_ready,
    input logic        out_valid,
    input logic        out_ready,
    input logic [31:0] out_data
);

    `include "port_cycles_golden.svh"

    localparam logic [63:0] FNV_PRIME = 64'h0000_0100_0000_01b3;

    longint unsigned cycle = 0;
    longint unsigned last_cycle = 0;
    longint unsigned beats = 0;
    longint unsigned words = 0;
    logic [63:0]     digest = 64'hcbf2_9ce4_8422_2325;

    function automatic logic [63:0] fold(input logic [63:0] state, input logic [63:0] value);
        return (state ^ value) * FNV_PRIME;
    endfunction

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
        if (in_valid && in_ready) begin
            digest = fold(fold(digest, 64'h1), cycle);
            beats <= beats + 1;
            last_cycle <= cycle;
        end
        if (out_valid && out_ready) begin
            digest = fold(fold(fold(digest, 64'h2), cycle), {32'd0, out_data});
            words <= words + 1;
            last_cycle <= cycle;
        end
    end

    // The run's key: its test, seed and core period, as the bench reads them
    function automatic string run_key();
        string test_name;
        int    seed;
        real   period_ns;
        test_name = "workload";
        seed = 0;
        period_ns = 7.5;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        return $sformatf("%s seed %0d period %0.3f", test_name, seed, period_ns);
    endfunction

    final begin
        string           key;
        logic            known;
        longint unsigned want_beats;
        longint unsigned want_words;
        longint unsigned want_last;
        logic [63:0]     want_digest;
        key = run_key();
        if ($test$plusargs("port_cycles_record")) begin
            $display("PORT CYCLES run \"%s\" beats %0d words %0d last %0d digest %016h", key, beats, words,
                     last_cycle, digest);
        end else begin
            known = port_cycles_golden(key, want_beats, want_words, want_last, want_digest);
            if (!known) begin
                $error("port cycles: no recording for run \"%s\"", key);
                $display("BENCH FAIL: port cycles: no recording for run \"%s\"", key);
            end else if (beats != want_beats || words != want_words || last_cycle != want_last
                         || digest != want_digest) begin
                $error("port cycles: run \"%s\": %0d beats, %0d words, last transfer at cycle %0d, digest %016h; recorded %0d, %0d, %0d, %016h",
                       key, beats, words, last_cycle, digest, want_beats, want_words, want_last, want_digest);
                $display("BENCH FAIL: port cycles differ from the recording in run \"%s\"", key);
            end
        end
    end

endmodule

bind swe_mapper_tb port_cycles_monitor u_port_cycles (
    .core_clk  (core_clk),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
);
