// Pixel receiver and scoreboard

`timescale 1ns / 1ps

module pixel_sink (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        out_valid,
    output logic        out_ready,
    input  logic [31:0] out_data
);

    localparam int MAX_WORDS = 32768;
    localparam int MAX_SEGMENTS = 64;

    logic [31:0] expected [0:MAX_WORDS-1];
    logic [63:0] segment_table [0:MAX_SEGMENTS+1];

    // segments: words [start, start + length), of which the first `minimum` must arrive
    int segments;
    int segment_start [MAX_SEGMENTS];
    int segment_length [MAX_SEGMENTS];
    int segment_minimum [MAX_SEGMENTS];
    int current;
    int position;

    bit          checking;
    int unsigned total;
    int unsigned since_reset;
    int unsigned errors;
    int unsigned stall_percent;
    longint unsigned cycle;
    longint unsigned word_cycle [0:MAX_WORDS-1];

    logic        held_valid;
    bit          pending;
    logic [31:0] pending_word;
    logic [31:0] held_data;

    initial begin
        out_ready = 1'b1;
        segments = 0;
        current = 0;
        position = 0;
        checking = 1'b0;
        total = 0;
        since_reset = 0;
        errors = 0;
        stall_percent = 0;
        cycle = 0;
        held_valid = 1'b0;
        held_data = '0;
        pending = 1'b0;
    end

    string       first_error = "";
    realtime     first_error_time = 0.0;

    function automatic void fail(string text);
        if (errors == 0) begin
            first_error = text;
            first_error_time = $realtime;
        end
        errors++;
        if (errors <= 10)
            $display("ERROR %0t ns out_*: %s", $time, text);
    endfunction

    function automatic string describe(input logic [31:0] word);
        return $sformatf("%08h (speed %0d, confidence %0d, map start %0b, row start %0b, line %0d)", word,
                         word[31:16], word[15:8], word[7], word[6], word[5:0]);
    endfunction

    // Load the expected words and their segments; returns 0 when the files are not usable
    function automatic bit load(input string stem);
        $readmemh({stem, ".exp.hex"}, expected);
        $readmemh({stem, ".seg.hex"}, segment_table);
        if (segment_table[0][63:56] !== 8'ha5) begin
            fail({"no usable segment file ", stem, ".seg.hex"});
            return 1'b0;
        end
        segments = int'(segment_table[0][55:32]);
        if (segments > MAX_SEGMENTS) begin
            fail("too many segments");
            return 1'b0;
        end
        for (int s = 0; s < segments; s++) begin
            segment_start[s] = int'(segment_table[s + 1][63:40]);
            segment_length[s] = int'(segment_table[s + 1][39:20]);
            segment_minimum[s] = int'(segment_table[s + 1][19:0]);
        end
        if (segment_table[segments + 1] !== 64'hffff_ffff_ffff_ffff) begin
            fail("segment file does not end where its header says");
            return 1'b0;
        end
        if (int'(segment_table[0][31:0]) > 0 && ^expected[int'(segment_table[0][31:0]) - 1] === 1'bx) begin
            fail({"expected words missing in ", stem, ".exp.hex"});
            return 1'b0;
        end
        checking = 1'b1;
        return 1'b1;
    endfunction

    // Match one word against the current segment or the next one that may start
    function automatic void score(input logic [31:0] word);
        forever begin
            if (current >= segments) begin
                fail({"unexpected pixel ", describe(word)});
                return;
            end
            if (position < segment_length[current]
                && word === expected[segment_start[current] + position]) begin
                position++;
                return;
            end
            if (position >= segment_minimum[current]) begin
                current++;
                position = 0;
                continue;
            end
            if (position < segment_length[current])
                fail($sformatf("pixel %0d of segment %0d: expected %s, got %s", position, current,
                               describe(expected[segment_start[current] + position]), describe(word)));
            else
                fail($sformatf("pixel %0d of segment %0d beyond its end: got %s", position, current,
                               describe(word)));
            position++;
            return;
        end
    endfunction

    // Every segment before `count` has had its certain words, the last of them `last` so far
    function automatic bit satisfied(input int count, input int last);
        int minimum;
        if (current >= count)
            return 1'b1;
        for (int s = current; s < count; s++) begin
            minimum = (s == count - 1) ? last : segment_minimum[s];
            if (s == current ? position < minimum : minimum > 0)
                return 1'b0;
        end
        return 1'b1;
    endfunction

    // Allow no more words of a segment than are already in or offered now
    function automatic void close(input int segment);
        if (segment < current)
            return;
        if (segment > current)
            segment_length[segment] = 0;
        else if (position + int'(held_valid || pending) < segment_length[segment])
            segment_length[segment] = position + int'(held_valid || pending);
        if (segment_minimum[segment] > segment_length[segment])
            segment_minimum[segment] = segment_length[segment];
    endfunction

    // Core reset: whatever was not sent of the segments so far is lost
    function automatic void reset_cut(input int count);
        for (int s = current; s < count; s++) begin
            if (s == current) begin
                if (position < segment_length[s])
                    segment_length[s] = position;
            end else begin
                segment_length[s] = 0;
            end
            if (segment_minimum[s] > segment_length[s])
                segment_minimum[s] = segment_length[s];
        end
        since_reset = 0;
    endfunction

    // Bench random numbers, seeded from +seed
    logic [31:0] random_state = 32'h9e3779b9;

    function automatic int unsigned random_below(input int unsigned limit);
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state % limit;
    endfunction

    // Choose ready for the next rising edge: random, with an occasional long stall
    int unsigned stall_left = 0;
    function automatic logic next_ready();
        if (stall_percent == 0) begin
            stall_left = 0;
            return 1'b1;
        end
        if (stall_percent >= 100)
            return 1'b0;
        if (stall_left != 0) begin
            stall_left--;
            return 1'b0;
        end
        if (random_below(3000) == 0) begin
            stall_left = 300 + random_below(3700);
            return 1'b0;
        end
        return random_below(100) >= stall_percent;
    endfunction

    // A word noted at a falling edge moves at the next rising edge if core_rst_n is high there
    logic reset_high_at_edge = 1'b0;
    always @(posedge core_clk)
        reset_high_at_edge = core_rst_n === 1'b1;

    function automatic void take(input logic [31:0] word);
        if (total < MAX_WORDS)
            word_cycle[total] = cycle;
        total++;
        since_reset++;
        if (checking)
            score(word);
        if (total % 2048 == 0)
            $display("%0t ns %0d pixels taken", $time, total);
    endfunction

    // At each falling edge: set ready, check the sender's hold rule, and note the word
    // that moves at the next rising edge
    always @(negedge core_clk) begin
        logic ready;
        cycle++;
        if (pending && reset_high_at_edge)
            take(pending_word);
        pending = 1'b0;
        ready = next_ready();
        out_ready <= ready;
        if (core_rst_n === 1'b1) begin
            if (held_valid && (out_valid !== 1'b1 || out_data !== held_data))
                fail($sformatf("out_valid or out_data changed before the pixel was taken (held %s)",
                               describe(held_data)));
            if (out_valid === 1'bx)
                fail("out_valid is unknown");
            if (out_valid === 1'b1 && ready) begin
                if (^out_data === 1'bx)
                    fail("out_data is unknown");
                pending = 1'b1;
                pending_word = out_data;
            end
            held_valid = out_valid === 1'b1 && !ready;
            held_data = out_data;
        end else begin
            if (out_valid !== 1'b0)
                fail("out_valid is not low during core_rst_n");
            held_valid = 1'b0;
        end
    end

endmodule
