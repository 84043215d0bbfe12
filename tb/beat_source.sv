// Displacement beat driver

`timescale 1ns / 1ps

module beat_source (
    input  logic        core_clk,
    input  logic        core_rst_n,
    output logic        in_valid,
    input  logic        in_ready,
    output logic [63:0] in_data,
    output logic [7:0]  in_mark
);

    localparam int MAP_WORDS = 1024;
    localparam int MAX_MAPS = 8;

    logic [31:0] map_words [0:MAP_WORDS*MAX_MAPS-1];

    int unsigned accepted;
    int unsigned gap_percent;
    bit          hold;

    initial begin
        in_valid = 1'b0;
        in_data = '0;
        in_mark = '0;
        accepted = 0;
        gap_percent = 0;
        hold = 1'b0;
    end

    // Bench random numbers, seeded from +seed so that every simulator draws the same
    logic [31:0] random_state = 32'h2545f491;

    function automatic int unsigned random_below(input int unsigned limit);
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state % limit;
    endfunction

    function automatic logic [31:0] hash32(input logic [31:0] value);
        logic [31:0] x;
        x = value;
        x = x ^ (x >> 16);
        x = x * 32'h7feb352d;
        x = x ^ (x >> 15);
        x = x * 32'h846ca68b;
        x = x ^ (x >> 16);
        return x;
    endfunction

    // One 16-bit sample of a synthetic map
    function automatic logic [15:0] sample(input int map, input int row, input int line, input int n);
        int base;
        logic [31:0] row_word;
        logic [63:0] zero_lines;
        logic [63:0] inverted_lines;
        int gain;
        int slope;
        int flags;
        int shift;
        int position;
        int index;
        int table_value;
        int value;
        int mask;
        logic [31:0] noise;

        base = map * MAP_WORDS;
        zero_lines = {map_words[base + 4], map_words[base + 3]};
        if (zero_lines[line])
            return 16'h0000;
        row_word = map_words[base + 8 + row];
        gain = int'(row_word[31:24]);
        slope = int'(row_word[23:16]);
        flags = int'(row_word[15:8]);
        shift = int'(row_word[7:0]);

        position = (shift + ((line * slope) >> 3)) & 255;
        index = (8 * n - position) & 255;
        table_value = int'($signed(map_words[base + ((flags & 2) != 0 ? 512 : 256) + index][15:0]));
        value = (table_value * gain) >>> 7;
        if ((flags & 4) != 0)
            value += int'($signed(map_words[base + 2][15:0]));
        if ((flags & 1) != 0) begin
            mask = int'(map_words[base + 1][15:0]);
            noise = hash32(map_words[base] ^ ((row << 13) | (line << 5) | n));
            value += int'(noise & mask) - ((mask + 1) >> 1);
        end
        inverted_lines = {map_words[base + 6], map_words[base + 5]};
        if (inverted_lines[line])
            value = -value;
        if (value > 32767)
            value = 32767;
        if (value < -32768)
            value = -32768;
        return value[15:0];
    endfunction

    function automatic logic [63:0] beat_data(input int map, input int row, input int index);
        int line;
        int word;
        logic [63:0] data;
        line = (index >> 3) & 63;
        word = index & 7;
        for (int lane = 0; lane < 4; lane++)
            data[16*lane +: 16] = sample(map, row, line, 4 * word + lane);
        return data;
    endfunction

    // Offer one beat and wait until it moves; cut when core_rst_n ends it. The bench drives
    // 0.1 ns after falling edges and reads the design's outputs between edges, so nothing
    // races a rising edge. While in_ready stays low the loop waits on clock edges alone,
    // because an extra time step in every cycle slows Verilator by about a tenth.
    task automatic offer(input logic [7:0] mark, input logic [63:0] data, output bit cut);
        int gap;
        bit ready_now;
        cut = 1'b0;

        // random gap before the beat, and a hold requested by the bench
        if (gap_percent != 0 && random_below(100) < gap_percent) begin
            gap = (random_below(16) == 0) ? 40 + random_below(360) : 1 + random_below(6);
            repeat (gap)
                @(negedge core_clk);
            #0.1;
        end
        if (!core_rst_n) begin
            cut = 1'b1;
            return;
        end
        wait (!hold);

        in_valid = 1'b1;
        in_mark = mark;
        in_data = data;
        forever begin
            ready_now = in_ready === 1'b1;
            @(posedge core_clk);
            if (!core_rst_n) begin
                @(negedge core_clk);
                #0.1;
                in_valid = 1'b0;
                cut = 1'b1;
                return;
            end
            @(negedge core_clk);
            if (ready_now)
                break;
        end
        #0.1;
        accepted++;
        in_valid = 1'b0;
    endtask

    // Send beats [first, first + count) of one row of a map, with the marker on the first beat
    task automatic send_beats(input int map, input int data_row, input logic [7:0] first_mark,
                              input int first, input int count, output bit cut);
        cut = 1'b0;
        for (int i = 0; i < count && !cut; i++)
            offer(i == 0 ? first_mark : {1'b0, first_mark[6:0]},
                  beat_data(map, data_row, (first + i) % 512), cut);
    endtask

    // Send whole rows in order, with the map start on row 0
    task automatic send_rows(input int map, input int first_row, input int rows, input bit start,
                             output bit cut);
        cut = 1'b0;
        for (int row = first_row; row < first_row + rows && !cut; row++)
            for (int index = 0; index < 512 && !cut; index++)
                offer({start && row == 0 && index == 0, 7'(row)}, beat_data(map, row, index), cut);
    endtask

endmodule
