// Correlator sample buffers
module corr_sample_store (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    input  logic              rd_data_valid,
    input  logic [63:0]       rd_data,

    input  logic              x_consumed,
    input  logic [2:0]        x_rotate,
    input  logic              y_copy,
    input  logic              y_rotate,

    output logic [2:0]        x_ready,
    output logic              load_full,
    output logic [2:0][11:0]  x_head,
    output logic [31:0][11:0] y_window
);

    logic              data_valid;
    logic [63:0]       data;
    logic [3:0][11:0]  rounded;

    logic              response_x;
    logic [3:0]        x_count;
    logic [1:0]        x_row;
    logic [1:0]        x_word;
    logic [2:0]        y_word;
    logic [4:0]        y_row;

    logic [2:0][15:0][11:0] x_samples;
    logic [31:0][11:0]      load_samples;

    // Input register at the pin
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_valid <= 1'b0;
        end else begin
            data_valid <= rd_data_valid;
        end
    end

    always_ff @(posedge clk) begin
        data <= rd_data;
    end

    // Round each sample to 12 bits
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane++) begin : g_round
            logic signed [16:0] biased;
            logic signed [12:0] shifted;

            assign biased = $signed(data[16*lane +: 16]) + 17'sd8;
            assign shifted = biased[16:4];
            assign rounded[lane] = (shifted > 13'sd2047) ? 12'd2047 : shifted[11:0];
        end
    endgenerate

    // Follow the request order, 12 x words and then 24 rows of 8 words
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_x <= 1'b1;
            x_row <= 2'd0;
            x_word <= 2'd0;
            y_word <= 3'd0;
            y_row <= 5'd0;
        end else if (data_valid) begin
            if (response_x) begin
                x_word <= x_word + 2'd1;
                if (x_word == 2'd3) begin
                    x_row <= (x_row == 2'd2) ? 2'd0 : x_row + 2'd1;
                    response_x <= (x_row != 2'd2);
                end
            end else begin
                y_word <= y_word + 3'd1;
                if (y_word == 3'd7) begin
                    y_row <= (y_row == 5'd23) ? 5'd0 : y_row + 5'd1;
                    response_x <= (y_row == 5'd23);
                end
            end
        end
    end

    // Count x words and neighbour rows that have landed
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_count <= 4'd0;
            load_full <= 1'b0;
        end else begin
            if (x_consumed) begin
                x_count <= 4'd0;
            end else if (data_valid && response_x) begin
                x_count <= x_count + 4'd1;
            end
            if (y_copy) begin
                load_full <= 1'b0;
            end else if (data_valid && !response_x && (y_word == 3'd7)) begin
                load_full <= 1'b1;
            end
        end
    end

    // A word only lands in space that its request reserved
    assert property (@(posedge clk) disable iff (!rst_n) data_valid && response_x |-> (x_count != 4'd12));
    assert property (@(posedge clk) disable iff (!rst_n) data_valid && !response_x |-> !load_full);

    assign x_ready[0] = (x_count >= 4'd4);
    assign x_ready[1] = (x_count >= 4'd8);
    assign x_ready[2] = (x_count >= 4'd12);

    // Pixel trace rows, each word behind its own gate
    genvar row;
    genvar word;
    generate
        for (row = 0; row < 3; row++) begin : g_x_row
            for (word = 0; word < 4; word++) begin : g_x_word
                logic             write;
                logic             gated_clk;
                logic [3:0][11:0] samples;

                assign write = data_valid && response_x && (x_row == row) && (x_word == word);

                clock_gate u_gate (
                    .clk(clk),
                    .enable(write || x_rotate[row]),
                    .test_enable(scan_en),
                    .gated_clk(gated_clk)
                );

                // Rotate by one sample, or take the word
                always_ff @(posedge gated_clk) begin
                    for (int sample = 0; sample < 4; sample++) begin
                        if (x_rotate[row]) begin
                            samples[sample] <= x_samples[row][(4*word + sample + 1) % 16];
                        end else begin
                            samples[sample] <= rounded[sample];
                        end
                    end
                end

                assign x_samples[row][4*word +: 4] = samples;
            end

            assign x_head[row] = x_samples[row][0];
        end
    endgenerate

    // Neighbour load buffer, one gate a word
    generate
        for (word = 0; word < 8; word++) begin : g_load_word
            logic             write;
            logic             gated_clk;
            logic [3:0][11:0] samples;

            assign write = data_valid && !response_x && (y_word == word);

            clock_gate u_gate (
                .clk(clk),
                .enable(write),
                .test_enable(scan_en),
                .gated_clk(gated_clk)
            );

            always_ff @(posedge gated_clk) begin
                samples <= rounded;
            end

            assign load_samples[4*word +: 4] = samples;
        end
    endgenerate

    // Neighbour row in use by the lanes and the squarer
    logic compute_clk;

    clock_gate u_compute_gate (
        .clk(clk),
        .enable(y_copy || y_rotate),
        .test_enable(scan_en),
        .gated_clk(compute_clk)
    );

    always_ff @(posedge compute_clk) begin
        for (int sample = 0; sample < 32; sample++) begin
            if (y_copy) begin
                y_window[sample] <= load_samples[sample];
            end else begin
                y_window[sample] <= y_window[(sample + 1) % 32];
            end
        end
    end

endmodule
