// Control port driver and checker

`timescale 1ns / 1ps

module ctrl_master (
    input  logic        ctrl_clk,
    input  logic        ctrl_rst_n,
    input  logic        core_rst_n,
    output logic        reg_req,
    input  logic        reg_ack,
    output logic        reg_write,
    output logic [15:0] reg_addr,
    output logic [31:0] reg_wdata,
    input  logic [31:0] reg_rdata
);

    int unsigned errors;
    int unsigned accesses;
    int unsigned access_limit = 400;
    bit          busy;
    bit          aligned;

    // state seen at the previous falling edge of ctrl_clk
    logic        ack_before = 1'b0;
    logic        req_at_edge = 1'b0;

    always @(posedge ctrl_clk)
        req_at_edge = reg_req;

    // times of the last core reset, to judge an acknowledge that rose in between
    realtime     core_reset_fall = -1.0;
    realtime     core_reset_rise = -1.0;
    always @(negedge core_rst_n)
        core_reset_fall = $realtime;
    always @(posedge core_rst_n)
        core_reset_rise = $realtime;

    // rising edges of ctrl_clk since the last fall of core_rst_n, and an acknowledge that rose
    // after that fall while core_rst_n was low
    int unsigned edges_since_core_fall = 0;
    bit          ack_in_core_reset = 1'b0;
    always @(posedge ctrl_clk)
        if (edges_since_core_fall < 1000)
            edges_since_core_fall++;
    always @(negedge core_rst_n) begin
        edges_since_core_fall = 0;
        ack_in_core_reset = 1'b0;
    end

    function automatic bit core_in_reset_at(input realtime moment);
        if (core_reset_fall < 0.0 || core_reset_fall > moment)
            return 1'b0;
        return core_reset_rise < core_reset_fall || core_reset_rise > moment;
    endfunction

    initial begin
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
        errors = 0;
        accesses = 0;
        busy = 1'b0;
        aligned = 1'b0;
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
            $display("ERROR %0t ns control port: %s", $time, text);
    endfunction

    // Check the four-phase rules at every falling edge. The values read here held since the
    // previous falling edge, so also at the rising edge in between, where reg_ack changed.
    always @(negedge ctrl_clk) begin
        if (!ctrl_rst_n && reg_ack !== 1'b0)
            fail("reg_ack is not low during ctrl_rst_n");
        if (reg_ack === 1'b1 && ack_before === 1'b0) begin
            if (req_at_edge !== 1'b1)
                fail("reg_ack rose without reg_req");
            // an access that the core performed before the reset may still be acknowledged at the
            // first or second ctrl_clk edge after core_rst_n falls, never later in the reset
            if (core_in_reset_at($realtime - 10.0)) begin
                if (edges_since_core_fall > 2)
                    fail("reg_ack rose while core_rst_n was low, later than the second ctrl_clk edge after its fall");
                else
                    ack_in_core_reset = 1'b1;
            end
        end
        if (reg_ack === 1'b0 && ack_before === 1'b1 && req_at_edge === 1'b1 && ctrl_rst_n)
            fail("reg_ack fell while reg_req was high");
        if (ctrl_rst_n && reg_ack === 1'bx)
            fail("reg_ack is unknown");
        ack_before = reg_ack;
    end

    // Take the port for one access at a time
    task automatic acquire();
        while (busy)
            @(negedge ctrl_clk);
        busy = 1'b1;
    endtask

    // Run one four-phase access, driving at falling edges; cut is set when ctrl_rst_n ends it
    task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output bit cut);
        int unsigned wait_cycles;
        acquire();
        cut = 1'b0;
        rdata = '0;

        // a caller just after a falling edge may start at once
        if (!aligned) begin
            @(negedge ctrl_clk);
            #0.1;
        end
        aligned = 1'b0;
        wait_cycles = 0;
        while (reg_ack !== 1'b0 && ctrl_rst_n) begin
            @(negedge ctrl_clk);
            #0.1;
            wait_cycles++;
            if (wait_cycles == access_limit) begin
                fail("reg_ack stays high before an access");
                break;
            end
        end

        // request and hold until acknowledged
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        wait_cycles = 0;
        do begin
            @(negedge ctrl_clk);
            #0.1;
            wait_cycles++;
            if (!ctrl_rst_n) begin
                cut = 1'b1;
                break;
            end
            if (wait_cycles == access_limit) begin
                fail($sformatf("no reg_ack for the access to 0x%04h", address));
                cut = 1'b1;
                break;
            end
        end while (reg_ack !== 1'b1);

        // read data and release
        if (!cut)
            rdata = reg_rdata;
        if (!cut && !write && ^reg_rdata === 1'bx)
            fail($sformatf("reg_rdata unknown for 0x%04h", address));
        reg_req = 1'b0;
        if (!cut) begin
            wait_cycles = 0;
            do begin
                @(negedge ctrl_clk);
                #0.1;
                wait_cycles++;
                if (!ctrl_rst_n) begin
                    cut = 1'b1;
                    break;
                end
                if (reg_ack === 1'b1 && !write && reg_rdata !== rdata)
                    fail($sformatf("reg_rdata changed while reg_ack was high (0x%04h)", address));
                if (wait_cycles == access_limit) begin
                    fail("reg_ack does not fall");
                    break;
                end
            end while (reg_ack !== 1'b0);
        end
        accesses++;
        busy = 1'b0;
    endtask

    task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] unused;
        bit cut;
        access(1'b1, address, data, unused, cut);
        if (cut)
            fail($sformatf("write to 0x%04h was cut", address));
    endtask

    task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
        bit cut;
        access(1'b0, address, '0, data, cut);
        if (cut)
            fail($sformatf("read of 0x%04h was cut", address));
    endtask

    task automatic check_reg(input logic [15:0] address, input logic [31:0] mask,
                             input logic [31:0] expected, input string what);
        logic [31:0] data;
        read_reg(address, data);
        if ((data & mask) !== (expected & mask))
            fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                           what, address, data, expected, mask));
    endtask

endmodule
