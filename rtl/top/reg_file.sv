// Register file
module reg_file (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        acc_req,
    input  logic        acc_write,
    input  logic [15:0] acc_addr,
    input  logic [31:0] acc_wdata,
    output logic        acc_done,
    output logic [31:0] acc_rdata,
    input  logic [6:0]  status_row,
    input  logic        status_busy,
    input  logic        status_discarding,
    input  logic        status_draining,
    input  logic        err_row,
    input  logic        err_early_start,
    input  logic        err_outside_map,
    input  logic        err_start_row,
    input  logic        pixel_sent,
    input  logic        end_lag,
    input  logic [1:0]  stall_count_inc,
    output logic        enable,
    output logic        run,
    output logic [15:0] pitch_rate,
    output logic [15:0] energy_min,
    output logic [7:0]  conf_min
);

    localparam logic [15:0] ADDR_ID = 16'h0000;
    localparam logic [15:0] ADDR_CTRL = 16'h0004;
    localparam logic [15:0] ADDR_PITCH_RATE = 16'h0008;
    localparam logic [15:0] ADDR_ENERGY_MIN = 16'h000C;
    localparam logic [15:0] ADDR_STATUS = 16'h0010;
    localparam logic [15:0] ADDR_ERRORS = 16'h0014;
    localparam logic [15:0] ADDR_PIXEL_COUNT = 16'h0018;
    localparam logic [15:0] ADDR_STALL_COUNT = 16'h001C;
    localparam logic [15:0] ADDR_END_LAG_COUNT = 16'h0020;
    localparam logic [15:0] ADDR_CONF_MIN = 16'h0024;

    localparam logic [31:0] ID_VALUE = {16'h5357, 8'h03, 4'h0, 4'(swe_pkg::LAG_LANES)};

    logic        request_synced;
    logic        taken;
    logic        perform;
    logic        write_access;
    logic [3:0]  errors;
    logic [3:0]  errors_clear;
    logic        halt_on_error;
    logic [31:0] pixel_count;
    logic [31:0] stall_count;
    logic [31:0] end_lag_count;
    logic [31:0] read_value;

    // Synchronize the request level
    bit_sync u_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .data_in(acc_req),
        .data_out(request_synced)
    );

    // Perform once on the rising request. taken has no reset, so that the reset's clear of
    // request_synced can only end perform, never start it, and acc_rdata keeps its word.
    always_ff @(posedge clk) begin
        taken <= request_synced;
    end

    assign perform = request_synced & ~taken;
    assign write_access = perform & acc_write;

    // Raise done one edge after the access, so that a reset that cuts the access holds it low
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_done <= 1'b0;
        end else begin
            acc_done <= taken & (request_synced | ~acc_done);
        end
    end

    // Writable registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
            halt_on_error <= 1'b0;
            pitch_rate <= 16'd3000;
            energy_min <= 16'd16;
            conf_min <= 8'd0;
        end else if (write_access) begin
            if (acc_addr == ADDR_CTRL) begin
                enable <= acc_wdata[0];
                halt_on_error <= acc_wdata[1];
            end
            if (acc_addr == ADDR_PITCH_RATE) begin
                pitch_rate <= acc_wdata[15:0];
            end
            if (acc_addr == ADDR_ENERGY_MIN) begin
                energy_min <= acc_wdata[15:0];
            end
            if (acc_addr == ADDR_CONF_MIN) begin
                conf_min <= acc_wdata[7:0];
            end
        end
    end

    // Sticky errors, a new event wins over the clear
    assign errors_clear = (write_access && (acc_addr == ADDR_ERRORS)) ? acc_wdata[3:0] : 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            errors <= 4'd0;
        end else begin
            errors <= (errors & ~errors_clear) | {err_start_row, err_outside_map, err_early_start, err_row};
        end
    end

    // The block runs while enable is 1, unless halt_on_error is 1 and an error is recorded
    assign run = enable & ~(halt_on_error & (|errors));

    // Counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_count <= 32'd0;
            stall_count <= 32'd0;
            end_lag_count <= 32'd0;
        end else begin
            pixel_count <= pixel_count + 32'(pixel_sent);
            stall_count <= stall_count + 32'(stall_count_inc);
            end_lag_count <= end_lag_count + 32'(end_lag);
        end
    end

    // Read select
    always_comb begin
        case (acc_addr)
            ADDR_ID: read_value = ID_VALUE;
            ADDR_CTRL: read_value = {30'd0, halt_on_error, enable};
            ADDR_PITCH_RATE: read_value = {16'd0, pitch_rate};
            ADDR_ENERGY_MIN: read_value = {16'd0, energy_min};
            ADDR_STATUS: read_value = {21'd0, status_draining, status_discarding, status_busy, 1'b0, status_row};
            ADDR_ERRORS: read_value = {28'd0, errors};
            ADDR_PIXEL_COUNT: read_value = pixel_count;
            ADDR_STALL_COUNT: read_value = stall_count;
            ADDR_END_LAG_COUNT: read_value = end_lag_count;
            ADDR_CONF_MIN: read_value = {24'd0, conf_min};
            default: read_value = 32'd0;
        endcase
    end

    // Hold read data for the control side, taken on every access so that it is known after the first;
    // no reset, so a core reset never changes it under a read
    always_ff @(posedge clk) begin
        if (perform) begin
            acc_rdata <= read_value;
        end
    end

    // Read data changes only inside an access
    property read_data_held;
        @(posedge clk) disable iff (!rst_n)
        !perform |=> $stable(acc_rdata);
    endproperty
    assert property (read_data_held);

endmodule
