// Correlator accumulation schedule
module corr_accumulate_control #(
    parameter int LAG_LANES = 8,
    localparam int PASSES = 16 / LAG_LANES,
    localparam int PASS_BITS = (PASSES > 1) ? $clog2(PASSES) : 1,
    localparam int LANE_CYCLES = 16 * PASSES,
    localparam int ROW_CYCLES = (LANE_CYCLES > 32) ? LANE_CYCLES : 32,
    localparam int CYCLE_BITS = $clog2(ROW_CYCLES)
) (
    input  logic                 clk,
    input  logic                 rst_n,

    input  logic [2:0]           x_ready,
    input  logic                 load_full,
    input  logic                 snapshot_free,

    output logic                 x_consumed,
    output logic                 x_release,
    output logic [2:0]           x_rotate,
    output logic                 y_copy,
    output logic                 y_rotate,

    output logic                 mac_valid,
    output logic [PASS_BITS-1:0] mac_pass,
    output logic [1:0]           mac_row,
    output logic                 mac_clear,
    output logic                 mac_rotate,

    output logic                 square_valid,
    output logic                 square_from_x,
    output logic [1:0]           square_row,
    output logic                 square_first,
    output logic                 square_first_row,
    output logic [4:0]           square_index,

    output logic                 snap_load,
    output logic [2:0]           snap_offset
);

    typedef enum logic [1:0] {
        IDLE,
        ENERGY,
        WAIT,
        ROW
    } state_t;

    state_t                state;
    logic [5:0]            energy_count;
    logic [2:0]            offset_index;
    logic [1:0]            row;
    logic [CYCLE_BITS-1:0] cycle;
    logic [2:0]            offset_done;

    logic                  energy_row_ready;
    logic                  energy_stall;
    logic                  lane_active;
    logic                  row_last_cycle;
    logic                  offset_last;
    logic                  pixel_last;
    logic [1:0]            next_row;
    logic [2:0]            next_offset;
    logic                  start_now;
    logic                  start_next;

    assign energy_row_ready = (energy_count[5:4] == 2'd0) ? x_ready[0] : (energy_count[5:4] == 2'd1) ? x_ready[1] : x_ready[2];
    assign energy_stall = (energy_count[3:0] == 4'd0) && !energy_row_ready;
    assign lane_active = (state == ROW) && (int'(cycle) < LANE_CYCLES);
    assign row_last_cycle = (state == ROW) && (cycle == CYCLE_BITS'(ROW_CYCLES - 1));
    assign offset_last = row_last_cycle && (row == 2'd2);
    assign pixel_last = offset_last && (offset_index == 3'd7);
    assign next_row = (row == 2'd2) ? 2'd0 : row + 2'd1;
    assign next_offset = (row == 2'd2) ? offset_index + 3'd1 : offset_index;

    // A last row also waits until the previous offset's snapshot has been read
    assign start_now = (state == WAIT) && load_full && ((row != 2'd2) || snapshot_free);
    assign start_next = row_last_cycle && !pixel_last && load_full && ((next_row != 2'd2) || snapshot_free);

    // Walk the pixel, energy of x first and then 24 rows
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            energy_count <= 6'd0;
            offset_index <= 3'd0;
            row <= 2'd0;
            cycle <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (x_ready[0]) begin
                        state <= ENERGY;
                        energy_count <= 6'd0;
                    end
                end
                ENERGY: begin
                    if (!energy_stall) begin
                        energy_count <= energy_count + 6'd1;
                        if (energy_count == 6'd47) begin
                            energy_count <= 6'd0;
                            state <= WAIT;
                            offset_index <= 3'd0;
                            row <= 2'd0;
                        end
                    end
                end
                WAIT: begin
                    if (start_now) begin
                        state <= ROW;
                        cycle <= '0;
                    end
                end
                default: begin
                    cycle <= cycle + 1'b1;
                    if (row_last_cycle) begin
                        cycle <= '0;
                        row <= next_row;
                        offset_index <= next_offset;
                        if (pixel_last) begin
                            state <= IDLE;
                        end else if (!start_next) begin
                            state <= WAIT;
                        end
                    end
                end
            endcase
        end
    end

    // Buffer moves
    assign x_consumed = pixel_last;
    assign y_copy = start_now || start_next;
    assign y_rotate = (state == ROW);

    always_comb begin
        x_rotate = 3'd0;
        if ((state == ENERGY) && !energy_stall) begin
            x_rotate[energy_count[5:4]] = 1'b1;
        end else if (lane_active) begin
            x_rotate[row] = 1'b1;
        end
    end

    // Lane operands
    assign mac_valid = lane_active;
    assign mac_pass = PASS_BITS'(cycle >> 4);
    assign mac_row = row;
    assign mac_clear = (row == 2'd0) && (cycle[3:0] == 4'd0);
    assign mac_rotate = (cycle[3:0] == 4'd15);

    // Squarer operands
    assign square_valid = ((state == ENERGY) && !energy_stall) || ((state == ROW) && (int'(cycle) < 32));
    assign square_from_x = (state == ENERGY);
    assign square_row = energy_count[5:4];
    assign square_first = (state == ENERGY) ? (energy_count == 6'd0) : ((row == 2'd0) && (cycle == '0));
    assign square_first_row = (row == 2'd0);
    assign square_index = cycle[4:0];

    // Load the snapshot once the offset's last product is in its accumulator
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_done <= 3'd0;
        end else begin
            offset_done <= {offset_done[1:0], offset_last};
        end
    end

    assign snap_load = offset_done[2];

    always_ff @(posedge clk) begin
        if (offset_last) begin
            snap_offset <= offset_index;
        end
    end

    // The next pixel's words may be requested once the last snapshot is taken
    assign x_release = snap_load && (snap_offset == 3'd7);

endmodule
