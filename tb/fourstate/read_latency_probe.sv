// Read latency probe of one partition

`timescale 1ns / 1ps

module read_latency_probe (
    input logic        clk,
    input logic        rd_req_valid,
    input logic        rd_req_ready,
    input logic [3:0]  rd_req_bank,
    input logic        rd_data_valid,
    input logic [19:0] lane_load
);

    import read_latency_record::*;

    // Edges at which one read enters the request register, the top and the input register
    typedef struct {
        int         loaded;
        int         accepted;
        int         returned;
        logic [3:0] bank;
        bit         contended;
    } read_t;

    int         port = -1;
    string      name;
    int         edge_count = 0;
    read_t      reads [$];
    int         returned_count = 0;
    bit         held = 1'b0;
    logic [3:0] held_bank;

    // Find the partition from the instance path
    initial begin
        string path;

        path = $sformatf("%m");
        for (int index = 0; index + 6 < path.len(); index++) begin
            if (path.substr(index, index + 5) == "u_corr") begin
                port = path[index + 6] - "0";
            end
        end
        name = $sformatf("u_corr%0d", port);
        if (port < 0 || port > 3) begin
            $display("read-latency: FAIL probe at %s has no partition number", path);
            $error("probe without a partition");
        end
    end

    always @(posedge clk) begin
        edge_count++;
    end

    function automatic void fail(string text);
        errors[port]++;
        if (errors[port] <= 5) begin
            $display("read-latency: FAIL %s %s at %0t ps", name, text, $time);
        end
    endfunction

    // Follow the pins at the falling edge, after edge_count edges
    always @(negedge clk) begin
        logic [15:0] banks;

        // Match a lane register load at the next edge to the oldest returned word
        if (lane_load != '0) begin
            if ($countones(lane_load) != 1) begin
                fail($sformatf("loads %0d lane sample registers from one word", $countones(lane_load)));
            end
            if (returned_count == 0 || reads[0].returned > edge_count) begin
                fail("loads a lane sample register with no returned word");
            end else begin
                record_read(reads[0], edge_count + 1);
                void'(reads.pop_front());
                returned_count--;
            end
        end

        // Match rd_data_valid, taken at the next edge, to the oldest open read
        if (rd_data_valid === 1'b1) begin
            if (returned_count >= reads.size()) begin
                fail("sees rd_data_valid with no read open");
            end else begin
                reads[returned_count].returned = edge_count + 1;
                returned_count++;
                returned[port]++;
            end
        end else if (rd_data_valid !== 1'b0) begin
            fail("sees rd_data_valid unknown");
        end

        // Note a new request in the request register
        if (rd_req_valid === 1'b1 && !held) begin
            read_t read;

            read.loaded = edge_count;
            read.accepted = -1;
            read.returned = -1;
            read.bank = rd_req_bank;
            read.contended = (reads.size() > returned_count) && reads[reads.size() - 1].contended;
            reads.push_back(read);
            requests[port]++;
        end else if (held && rd_req_bank !== held_bank) begin
            fail("changes rd_req_bank while the request waits");
        end

        // Note the acceptance at the next edge
        if (rd_req_valid === 1'b1 && rd_req_ready === 1'b1) begin
            reads[reads.size() - 1].accepted = edge_count + 1;
            held = 1'b0;
        end else begin
            held = (rd_req_valid === 1'b1);
            held_bank = rd_req_bank;
        end

        // Publish the banks still wanted
        banks = '0;
        for (int index = returned_count; index < reads.size(); index++) begin
            banks[reads[index].bank] = 1'b1;
        end
        wanted_banks[port] = banks;
    end

    // Mark open reads whose bank another port wants, and every read queued behind them
    always @(posedge clk) begin
        logic [15:0] others;

        others = '0;
        for (int other = 0; other < 4; other++) begin
            if (other != port) begin
                others = others | wanted_banks[other];
            end
        end
        for (int index = returned_count; index < reads.size(); index++) begin
            if (others[reads[index].bank]) begin
                reads[index].contended = 1'b1;
            end
            if (index > returned_count && reads[index - 1].contended) begin
                reads[index].contended = 1'b1;
            end
        end
    end

    // Count a finished read
    function automatic void record_read(read_t read, int lane_edge);
        int total;

        total = lane_edge - read.loaded;
        if (fastest[port] < 0 || total < fastest[port]) begin
            fastest[port] = total;
        end
        if (total > slowest[port]) begin
            slowest[port] = total;
        end
        if (!read.contended) begin
            measured[port]++;
            if (total > worst[port]) begin
                worst[port] = total;
                worst_accept[port] = read.accepted - read.loaded;
                worst_return[port] = read.returned - read.loaded;
            end
        end
    endfunction

endmodule
