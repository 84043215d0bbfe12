// Correlator read sequencer
module corr_read_sequencer (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        job_valid,
    output logic        job_take,
    input  logic [5:0]  job_line,
    input  logic [2:0]  job_slot_above,
    input  logic [2:0]  job_slot_centre,
    input  logic [2:0]  job_slot_below,
    input  logic [15:0] job_energy_min,

    output logic [5:0]  pixel_line,
    output logic [15:0] pixel_energy_min,

    input  logic        x_release,
    input  logic        load_release,

    output logic        rd_req_valid,
    input  logic        rd_req_ready,
    output logic [3:0]  rd_req_bank,
    output logic [7:0]  rd_req_addr
);

    typedef enum logic [1:0] {
        IDLE,
        TRACE_X,
        TRACE_Y,
        DONE
    } state_t;

    state_t      state;
    logic [1:0]  row;
    logic [2:0]  word;
    logic [2:0]  offset_index;
    logic [3:0]  x_space;
    logic [3:0]  load_space;

    logic        space;
    logic        want;
    logic        issue;
    logic        last_word;
    logic        last_row;
    logic [2:0]  slot;
    logic signed [3:0] offset;
    logic signed [7:0] neighbour_sum;
    logic [5:0]  neighbour_line;
    logic [5:0]  line;
    logic [2:0]  word_address;

    // Slot of the row being read
    always_comb begin
        case (row)
            2'd0: slot = job_slot_above;
            2'd1: slot = job_slot_centre;
            default: slot = job_slot_below;
        endcase
    end

    // Clamp the neighbour line to the map
    always_comb begin
        offset = offset_index[2] ? $signed({1'b0, offset_index}) - 4'sd3 : $signed({1'b0, offset_index}) - 4'sd4;
        neighbour_sum = $signed({2'b00, pixel_line}) + 8'(offset);
        if (neighbour_sum < 0) begin
            neighbour_line = 6'd0;
        end else if (neighbour_sum > 63) begin
            neighbour_line = 6'd63;
        end else begin
            neighbour_line = neighbour_sum[5:0];
        end
    end

    assign line = (state == TRACE_X) ? pixel_line : neighbour_line;
    assign word_address = (state == TRACE_X) ? word + 3'd2 : word;

    // Issue only into space that the buffers have left
    assign space = (state == TRACE_X) ? (x_space != 4'd0) : (load_space != 4'd0);
    assign want = ((state == TRACE_X) || (state == TRACE_Y)) && space;
    assign issue = want && (!rd_req_valid || rd_req_ready);
    assign last_word = (state == TRACE_X) ? (word == 3'd3) : (word == 3'd7);
    assign last_row = (row == 2'd2);

    // The job stays at the head of the skid buffer until its pixel leaves the x buffer
    assign job_take = x_release;
    assign pixel_line = job_line;
    assign pixel_energy_min = job_energy_min;

    // Walk the pixel's traces
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            row <= 2'd0;
            word <= 3'd0;
            offset_index <= 3'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (job_valid && (x_space == 4'd12)) begin
                        state <= TRACE_X;
                        row <= 2'd0;
                        word <= 3'd0;
                        offset_index <= 3'd0;
                    end
                end
                DONE: begin
                    if (x_release) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    if (issue) begin
                        word <= last_word ? 3'd0 : word + 3'd1;
                        if (last_word) begin
                            row <= last_row ? 2'd0 : row + 2'd1;
                        end
                        if (last_word && last_row) begin
                            if (state == TRACE_X) begin
                                state <= TRACE_Y;
                            end else if (offset_index == 3'd7) begin
                                state <= DONE;
                            end else begin
                                offset_index <= offset_index + 3'd1;
                            end
                        end
                    end
                end
            endcase
        end
    end

    // Count free words in the trace buffers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_space <= 4'd12;
            load_space <= 4'd8;
        end else begin
            if (x_release) begin
                x_space <= 4'd12;
            end else if (issue && (state == TRACE_X)) begin
                x_space <= x_space - 4'd1;
            end
            if (load_release) begin
                load_space <= 4'd8;
            end else if (issue && (state == TRACE_Y)) begin
                load_space <= load_space - 4'd1;
            end
        end
    end

    // Request register at the pin
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_req_valid <= 1'b0;
            rd_req_bank <= 4'd0;
            rd_req_addr <= 8'd0;
        end else if (issue) begin
            rd_req_valid <= 1'b1;
            rd_req_bank <= {slot, line[5]};
            rd_req_addr <= {line[4:0], word_address};
        end else if (rd_req_ready) begin
            rd_req_valid <= 1'b0;
        end
    end

endmodule
