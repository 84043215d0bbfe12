// Control port around a core reset

`timescale 1ps / 1ps

module core_reset_ack_tb;

    // Registers and the words they hold
    localparam logic [15:0] ADDR_PITCH_RATE = 16'h0008;
    localparam logic [15:0] ADDR_ENERGY_MIN = 16'h000C;
    localparam logic [15:0] ADDR_CONF_MIN = 16'h0024;
    localparam logic [31:0] PITCH_RESET = 32'd3000;
    localparam logic [31:0] PITCH_BEFORE = 32'd6699;
    localparam logic [31:0] PITCH_WRITE = 32'd11325;
    localparam logic [31:0] PITCH_SECOND = 32'd15951;

    // Times in ps
    localparam longint CORE_PERIOD = 7500;
    localparam longint SWEEP_STEP = 250;
    localparam longint SETTLE = 100000;
    localparam longint WATCHDOG = 64'd20_000_000_000;

    // Both clocks keep every edge on a 50 ps grid, and every assertion and release lies 25 ps
    // off that grid, so no reset edge meets a clock edge in the same time step.
    localparam longint SWEEP_OFFSET = 125;
    localparam longint RELEASE_OFFSET = 1025;

    // The controller drives its outputs 100 ps after a ctrl_clk edge, not with a non-blocking
    // assignment, because Verilator runs those in a task as blocking ones and the port would
    // then see them at the same edge.
    localparam longint DRIVE_DELAY = 100;

    // Control reset, at least 4 ctrl_clk cycles and 40 ns (interface document, Resets)
    localparam int CTRL_RESET_CYCLES = 4;
    localparam longint CTRL_RESET_MIN = 40000;

    localparam int ACCESS_EDGES = 400;
    localparam longint CORE_SWEEP_PERIODS [3] = '{20000, 6000, 13300};
    localparam longint CONTROL_SWEEP_PERIODS [3] = '{20000, 6000, 3600};

    // Clocks and resets
    bit core_clk = 1'b0;
    bit ctrl_clk = 1'b0;
    bit core_rst_n = 1'b0;
    bit ctrl_rst_n = 1'b0;
    longint ctrl_half = 10000;

    // Ports of the design
    bit          in_valid = 1'b0;
    logic        in_ready;
    bit   [63:0] in_data = '0;
    bit   [7:0]  in_mark = '0;
    logic        out_valid;
    bit          out_ready = 1'b1;
    logic [31:0] out_data;
    bit          reg_req = 1'b0;
    logic        reg_ack;
    bit          reg_write = 1'b0;
    bit   [15:0] reg_addr = '0;
    bit   [31:0] reg_wdata = '0;
    logic [31:0] reg_rdata;
    bit          scan_en = 1'b0;
    bit          test_mode = 1'b0;
    bit   [10:0] scan_in = '0;
    logic [10:0] scan_out;

    swe_mapper dut (
        .core_clk   (core_clk),
        .ctrl_clk   (ctrl_clk),
        .core_rst_n (core_rst_n),
        .ctrl_rst_n (ctrl_rst_n),
        .in_valid   (in_valid),
        .in_ready   (in_ready),
        .in_data    (in_data),
        .in_mark    (in_mark),
        .out_valid  (out_valid),
        .out_ready  (out_ready),
        .out_data   (out_data),
        .reg_req    (reg_req),
        .reg_ack    (reg_ack),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_rdata  (reg_rdata),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Run state
    string       context_text = "start";
    int unsigned errors = 0;
    string       first_error = "";
    int unsigned rule_errors [string];
    bit          checking = 1'b0;

    function automatic string ns(longint time_ps);
        return $sformatf("%0.3f ns", real'(time_ps) / 1000.0);
    endfunction

    function automatic void fail(string rule, string text);
        string line;
        line = $sformatf("%s: %s: %s", context_text, rule, text);
        errors++;
        if (rule_errors.exists(rule))
            rule_errors[rule]++;
        else
            rule_errors[rule] = 1;
        if (errors == 1)
            first_error = line;
        if (errors <= 40)
            $display("ERROR %s %s", ns($time), line);
    endfunction

    task automatic finish_run();
        foreach (rule_errors[rule])
            $display("core-reset-ack: rule %s: %0d errors", rule, rule_errors[rule]);
        if (errors == 0)
            $display("BENCH PASS");
        else begin
            $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
            $fatal(1, "core-reset-ack: stopped with errors");
        end
        $finish;
    endtask

    // Core clock 7.5 ns
    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    // Control clock, whose half period may change while both resets are asserted
    initial begin
        #3100;
        forever begin
            ctrl_clk = ~ctrl_clk;
            #(ctrl_half);
        end
    end

    // End a run that hangs
    initial begin
        #(WATCHDOG);
        fail("watchdog", $sformatf("the run reached %s", ns(WATCHDOG)));
        finish_run();
    end

    // Track the core domain's reset. Its two-flop synchronizer lets the core leave reset at the
    // second core_clk edge after the release.
    bit core_left_reset = 1'b0;
    int release_edges = 0;

    always @(negedge core_rst_n) begin
        core_left_reset = 1'b0;
        release_edges = 0;
    end

    always @(posedge core_clk) begin
        if (core_rst_n && !core_left_reset) begin
            release_edges++;
            if (release_edges == 2)
                core_left_reset = 1'b1;
        end
    end

    // Assertion of the current sweep point
    bit     point_reset = 1'b0;
    longint assert_time = 0;
    longint assert_edge = 0;

    // Control reset of the current sweep point. control_cut stays set until the first ctrl_clk
    // edge after the assertion, at which reg_ack may be seen to have fallen with reg_req high.
    bit     control_cut = 1'b0;
    longint cut_rises = 0;

    always @(negedge ctrl_rst_n)
        control_cut = 1'b1;

    // Earliest acknowledge of an access that the port takes at the ctrl_clk edge take_time. The
    // port passes it on at the next edge, the core performs it at the third core_clk edge after
    // that (w) and reports it done at w+1, and reg_ack rises at the third ctrl_clk edge after w+1
    // at the earliest (interface document, Halt on error).
    localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
    longint ctrl_period = 20000;
    int     request_edges = 0;
    longint earliest_ack = NEVER;

    function automatic longint earliest_acknowledge(longint take_time);
        longint pass_time;
        longint done_time;
        pass_time = take_time + ctrl_period;
        done_time = CORE_PERIOD / 2 + ((pass_time - CORE_PERIOD / 2) / CORE_PERIOD + 4) * CORE_PERIOD;
        return take_time + ((done_time - take_time) / ctrl_period + 3) * ctrl_period;
    endfunction

    // Count ctrl_clk edges and check the four phases on each. Values are read before the
    // design's registers change at the edge, so an edge's effect shows at the next one.
    longint ctrl_edges = 0;
    longint ctrl_edge_time = 0;
    bit     req_before = 1'b0;
    bit     write_before = 1'b0;
    logic   ack_before = 1'b0;
    logic [31:0] rdata_before = '0;

    always @(posedge ctrl_clk) begin
        ctrl_edges++;
        ctrl_edge_time = $time;
        if (checking) begin
            if ($isunknown(reg_ack) || $isunknown(reg_rdata))
                fail("unknown", $sformatf("reg_ack %b, reg_rdata %h at ctrl_clk edge %0d", reg_ack, reg_rdata, ctrl_edges));
            if (ack_before === 1'b0 && reg_ack === 1'b1 && !req_before)
                fail("four-phase", $sformatf("reg_ack rose at edge %0d with reg_req low", ctrl_edges - 1));
            if (ack_before === 1'b1 && reg_ack === 1'b0 && req_before && !control_cut)
                fail("four-phase", $sformatf("reg_ack fell at edge %0d with reg_req high", ctrl_edges - 1));
            if (!ctrl_rst_n && reg_ack !== 1'b0)
                fail("reset-ack", $sformatf("reg_ack high at ctrl_clk edge %0d with ctrl_rst_n low", ctrl_edges));
            if (ack_before === 1'b1 && reg_ack === 1'b1 && !write_before && reg_rdata !== rdata_before)
                fail("read-data-held", $sformatf("reg_rdata changed from %h to %h at edge %0d while reg_ack was high",
                                                 rdata_before, reg_rdata, ctrl_edges - 1));
        end
        req_before = reg_req;
        write_before = reg_write;
        ack_before = reg_ack;
        rdata_before = reg_rdata;
        control_cut = 1'b0;

        // Find the edge at which the port can take the access at the earliest
        if (ctrl_rst_n && reg_req) begin
            request_edges++;
            if (request_edges == 2)
                earliest_ack = earliest_acknowledge($time);
        end else begin
            request_edges = 0;
            earliest_ack = NEVER;
        end
    end

    // Catch an unknown between edges too
    always @(reg_ack or reg_rdata) begin
        if (checking && ($isunknown(reg_ack) || $isunknown(reg_rdata)))
            fail("unknown", $sformatf("reg_ack %b, reg_rdata %h", reg_ack, reg_rdata));
    end

    // Note each rise of reg_ack, and hold it to the edges that the core reset allows
    longint ack_rises = 0;
    longint rise_time = 0;
    longint rise_edge = 0;

    always @(posedge reg_ack) begin
        if (checking) begin
            ack_rises++;
            rise_time = $time;
            rise_edge = ctrl_edges;
            if ($time != ctrl_edge_time)
                fail("off-edge", "reg_ack rose between ctrl_clk edges");
            if ($time < earliest_ack)
                fail("early-ack", earliest_ack == NEVER
                     ? "reg_ack rose before the port could take an access"
                     : $sformatf("reg_ack rose %s before the earliest edge for the access", ns(earliest_ack - $time)));
            if (point_reset && $time > assert_time && rise_edge - assert_edge > 2 && !core_left_reset)
                fail("ack-in-reset", $sformatf("reg_ack rose at ctrl_clk edge %0d after the assertion, before the core domain left reset",
                                               rise_edge - assert_edge));
        end
    end

    // Result of one access
    typedef struct {
        logic [31:0] word;
        longint      rise_time;
        longint      rise_edge;
        longint      rises;
    } access_result;

    // Run one access from this ctrl_clk edge to the edge at which reg_ack is seen low. reg_req
    // falls at the first edge that sees reg_ack high.
    task automatic run_access_at(input logic [15:0] address, input bit write, input logic [31:0] data,
                                 output access_result result);
        longint rises_before;
        int waited;

        rises_before = ack_rises;
        #(DRIVE_DELAY);
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;

        waited = 0;
        do begin
            @(posedge ctrl_clk);
            waited++;
        end while (reg_ack !== 1'b1 && waited < ACCESS_EDGES);
        if (reg_ack !== 1'b1) begin
            fail("timeout", $sformatf("no reg_ack within %0d ctrl_clk edges of reg_req", ACCESS_EDGES));
            finish_run();
        end
        result.word = reg_rdata;
        result.rise_time = rise_time;
        result.rise_edge = rise_edge;
        #(DRIVE_DELAY);
        reg_req = 1'b0;

        waited = 0;
        do begin
            @(posedge ctrl_clk);
            waited++;
        end while (reg_ack !== 1'b0 && waited < ACCESS_EDGES);
        if (reg_ack !== 1'b0) begin
            fail("timeout", $sformatf("reg_ack still high %0d ctrl_clk edges after reg_req fell", ACCESS_EDGES));
            finish_run();
        end
        result.rises = ack_rises - rises_before;
    endtask

    task automatic run_access(input bit write, input logic [31:0] data, output access_result result);
        run_access_at(ADDR_PITCH_RATE, write, data, result);
    endtask

    // Assert core_rst_n at a given time and hold it
    task automatic pulse_core_reset(input longint at_time, input longint length);
        #(at_time - $time);
        point_reset = 1'b1;
        assert_time = $time;
        assert_edge = ctrl_edges;
        core_rst_n = 1'b0;
        #(length);
        core_rst_n = 1'b1;
    endtask

    // Wait for the core domain and let both clocks settle
    task automatic settle();
        longint settle_end;
        wait (core_left_reset);
        settle_end = $time + SETTLE;
        while ($time < settle_end)
            @(posedge ctrl_clk);
    endtask

    // Write the known word, then wait for the start phase
    longint start_phase = 0;

    task automatic prepare();
        access_result result;
        settle();
        run_access(1'b1, PITCH_BEFORE, result);
        settle();
        while ($time % CORE_PERIOD != start_phase)
            @(posedge ctrl_clk);
    endtask

    task automatic read_back(output logic [31:0] word);
        access_result result;
        settle();
        run_access(1'b0, '0, result);
        if (result.rises != 1)
            fail("ack-count", $sformatf("read-back acknowledged %0d times", result.rises));
        word = result.word;
    endtask

    // Reference times of the current clock, from the start edge
    longint reset_length;
    longint read_ack;
    longint write_ack;
    longint first_ack;
    longint second_req;
    longint second_ack;

    // Find the acknowledge edges with no reset, twice each, so that a start that does not
    // repeat the same timing is caught
    task automatic find_references();
        access_result first;
        access_result second;
        logic [31:0] word;
        longint start;
        longint found [2][5];

        for (int run = 0; run < 2; run++) begin
            prepare();
            start = $time;
            run_access(1'b0, '0, first);
            found[run][0] = first.rise_time - start;
            if (first.word !== PITCH_BEFORE || first.rises != 1)
                fail("reference", $sformatf("read returned %h with %0d acknowledges", first.word, first.rises));

            prepare();
            start = $time;
            run_access(1'b1, PITCH_WRITE, first);
            found[run][1] = first.rise_time - start;
            read_back(word);
            if (word !== PITCH_WRITE)
                fail("reference", $sformatf("write of %h read back as %h", PITCH_WRITE, word));

            prepare();
            start = $time;
            run_access(1'b0, '0, first);
            found[run][2] = first.rise_time - start;
            found[run][3] = $time - start;
            run_access(1'b1, PITCH_SECOND, second);
            found[run][4] = second.rise_time - start;
            if (first.word !== PITCH_BEFORE)
                fail("reference", $sformatf("first read of the pair returned %h", first.word));
            read_back(word);
            if (word !== PITCH_SECOND)
                fail("reference", $sformatf("second write of the pair read back as %h", word));
        end

        for (int index = 0; index < 5; index++) begin
            if (found[1][index] != found[0][index])
                fail("reference", $sformatf("the second reference run acknowledged at other edges (%s against %s)",
                                            ns(found[1][index]), ns(found[0][index])));
        end
        read_ack = found[0][0];
        write_ack = found[0][1];
        first_ack = found[0][2];
        second_req = found[0][3];
        second_ack = found[0][4];
        $display("core-reset-ack: ctrl_clk %s, reg_ack rises %s after reg_req for a read, %s for a write",
                 ns(ctrl_period), ns(read_ack), ns(write_ack));
        $display("core-reset-ack: ctrl_clk %s, read then write: acknowledges at %s and %s, second reg_req at %s",
                 ns(ctrl_period), ns(first_ack), ns(second_ack), ns(second_req));
    endtask

    // Classify one access that met the reset against the edge E at which reg_ack rises with no
    // reset: acknowledged before the assertion, within two edges after it, or after the release
    typedef enum {BEFORE_RESET, WITHIN_TWO_EDGES, AFTER_RELEASE} ack_outcome;

    function automatic ack_outcome check_acknowledge(string name, access_result result, longint reference);
        longint edges_after;
        edges_after = result.rise_edge - assert_edge;
        if (result.rises != 1)
            fail("ack-count", $sformatf("%s acknowledged %0d times", name, result.rises));
        if (assert_time > reference - ctrl_period && result.rise_time != reference)
            fail("last-cycle", $sformatf("%s: core_rst_n fell %s before the edge E at %s, and reg_ack did not rise at E but at %s",
                                         name, ns(reference - assert_time), ns(reference), ns(result.rise_time)));
        if (result.rise_time < assert_time)
            return BEFORE_RESET;
        if (edges_after <= 2)
            return WITHIN_TWO_EDGES;
        return AFTER_RELEASE;
    endfunction

    // Sweep A: a read, with core_rst_n asserted at each phase up to its acknowledge
    task automatic sweep_read();
        access_result result;
        ack_outcome outcome;
        longint start;
        int early = 0;
        int late = 0;
        int errors_before = errors;
        int points = 0;

        context_text = $sformatf("ctrl_clk %s sweep A", ns(ctrl_period));
        $display("core-reset-ack: %s (read) from %s before E", context_text, ns(read_ack));
        for (longint lead = SWEEP_OFFSET; lead <= read_ack; lead += SWEEP_STEP) begin
            prepare();
            start = $time;
            fork
                pulse_core_reset(start + read_ack - lead, reset_length);
                run_access(1'b0, '0, result);
            join
            settle();
            point_reset = 1'b0;
            points++;

            outcome = check_acknowledge("read", result, start + read_ack);
            if (outcome == BEFORE_RESET) begin
                fail("reference", $sformatf("assertion %s before E: read acknowledged before the assertion", ns(lead)));
            end else if (outcome == WITHIN_TWO_EDGES) begin
                early++;
                if (result.word !== PITCH_BEFORE)
                    fail("early-word", $sformatf("assertion %s before E: read acknowledged within two edges returned %h, not %h",
                                                 ns(lead), result.word, PITCH_BEFORE));
            end else begin
                late++;
                if (result.word !== PITCH_RESET)
                    fail("late-word", $sformatf("assertion %s before E: read acknowledged after the release returned %h, not %h",
                                                ns(lead), result.word, PITCH_RESET));
            end
        end

        if (early == 0 || late == 0)
            fail("outcome-missing", $sformatf("%0d reads with the word before the reset, %0d with the reset value", early, late));
        $display("core-reset-ack: %s (read): %0d phases, %0d acknowledged within two edges with the word before the reset, %0d after the release with 3000, %0d errors",
                 context_text, points, early, late, errors - errors_before);
    endtask

    // Sweep B: a write, the same way, then a read-back
    task automatic sweep_write();
        access_result result;
        ack_outcome outcome;
        logic [31:0] word;
        longint start;
        int cleared = 0;
        int written = 0;
        int errors_before = errors;
        int points = 0;

        context_text = $sformatf("ctrl_clk %s sweep B", ns(ctrl_period));
        $display("core-reset-ack: %s (write) from %s before E", context_text, ns(write_ack));
        for (longint lead = SWEEP_OFFSET; lead <= write_ack; lead += SWEEP_STEP) begin
            prepare();
            start = $time;
            fork
                pulse_core_reset(start + write_ack - lead, reset_length);
                run_access(1'b1, PITCH_WRITE, result);
            join
            settle();
            read_back(word);
            point_reset = 1'b0;
            points++;

            outcome = check_acknowledge("write", result, start + write_ack);
            if (outcome == BEFORE_RESET) begin
                fail("reference", $sformatf("assertion %s before E: write acknowledged before the assertion", ns(lead)));
            end else if (outcome == WITHIN_TWO_EDGES) begin
                cleared++;
                if (word !== PITCH_RESET)
                    fail("early-word", $sformatf("assertion %s before E: write acknowledged within two edges left %h, not %h",
                                                 ns(lead), word, PITCH_RESET));
            end else begin
                written++;
                if (word !== PITCH_WRITE)
                    fail("late-word", $sformatf("assertion %s before E: write acknowledged after the release left %h, not %h",
                                                ns(lead), word, PITCH_WRITE));
            end
        end

        if (cleared == 0 || written == 0)
            fail("outcome-missing", $sformatf("%0d writes cleared by the reset, %0d written", cleared, written));
        $display("core-reset-ack: %s (write): %0d phases, %0d acknowledged within two edges and cleared to 3000, %0d written after the release, %0d errors",
                 context_text, points, cleared, written, errors - errors_before);
    endtask

    // Sweep C: a read and a write that follows at once, with core_rst_n asserted at each phase
    // from the read's acknowledge to the write's
    task automatic sweep_pair();
        access_result first;
        access_result second;
        ack_outcome outcome;
        logic [31:0] word;
        longint start;
        longint span;
        longint rises_after;
        int cleared = 0;
        int written = 0;
        int errors_before = errors;
        int points = 0;

        span = second_ack - first_ack;
        if (second_req + 4 * ctrl_period - first_ack > span)
            span = second_req + 4 * ctrl_period - first_ack;
        context_text = $sformatf("ctrl_clk %s sweep C", ns(ctrl_period));
        $display("core-reset-ack: %s (read, then write at once) over %s after the read's E", context_text, ns(span));
        for (longint lag = SWEEP_OFFSET; lag <= span; lag += SWEEP_STEP) begin
            prepare();
            start = $time;
            fork
                pulse_core_reset(start + first_ack + lag, reset_length);
                begin
                    run_access(1'b0, '0, first);
                    run_access(1'b1, PITCH_SECOND, second);
                end
            join
            rises_after = ack_rises;
            settle();
            read_back(word);
            point_reset = 1'b0;
            points++;

            if (first.word !== PITCH_BEFORE || first.rises != 1)
                fail("first-access", $sformatf("assertion %s after the read's E: read returned %h with %0d acknowledges",
                                               ns(lag), first.word, first.rises));
            if (ack_rises != rises_after + 1)
                fail("ack-count", $sformatf("assertion %s after the read's E: reg_ack rose %0d times after the write ended",
                                            ns(lag), ack_rises - rises_after - 1));
            outcome = check_acknowledge("write", second, start + second_ack);
            if (outcome != AFTER_RELEASE) begin
                cleared++;
                if (word !== PITCH_RESET)
                    fail("early-word", $sformatf("assertion %s after the read's E: write acknowledged at edge %0d after it left %h, not %h",
                                                 ns(lag), second.rise_edge - assert_edge, word, PITCH_RESET));
            end else begin
                written++;
                if (word !== PITCH_SECOND)
                    fail("late-word", $sformatf("assertion %s after the read's E: write acknowledged after the release left %h, not %h",
                                                ns(lag), word, PITCH_SECOND));
            end
        end

        if (cleared == 0 || written == 0)
            fail("outcome-missing", $sformatf("%0d writes cleared by the reset, %0d written", cleared, written));
        $display("core-reset-ack: %s (read, then write): %0d phases, %0d writes cleared to 3000, %0d written after the release, %0d errors",
                 context_text, points, cleared, written, errors - errors_before);
    endtask

    // Words that the core registers hold, as last written or found
    logic [31:0] energy_value = 32'd16;
    logic [31:0] pitch_value = PITCH_RESET;
    logic [31:0] conf_value = 32'd0;
    int unsigned fresh_count = 0;
    longint      control_reset_length = CTRL_RESET_MIN;
    bit          short_control_reset = 1'b0;

    function automatic logic [31:0] fresh_energy();
        fresh_count++;
        return 32'h1000 + fresh_count % 32'h1000;
    endfunction

    // Assert ctrl_rst_n at a given time and hold it
    task automatic pulse_control_reset(input longint at_time, input longint length);
        #(at_time - $time);
        cut_rises = ack_rises;
        ctrl_rst_n = 1'b0;
        #(length);
        ctrl_rst_n = 1'b1;
    endtask

    // Start the cut access on ENERGY_MIN at this ctrl_clk edge and follow the four phases until
    // ctrl_rst_n falls. Lower reg_req at the first edge of the reset, and return at the first
    // edge after the release.
    task automatic run_cut_access(input bit write, input logic [31:0] data, output bit seen, output logic [31:0] word);
        seen = 1'b0;
        word = '0;
        #(DRIVE_DELAY);
        reg_write = write;
        reg_addr = ADDR_ENERGY_MIN;
        reg_wdata = data;
        reg_req = 1'b1;

        forever begin
            @(posedge ctrl_clk);
            if (!ctrl_rst_n)
                break;
            if (reg_req && reg_ack === 1'b1) begin
                seen = 1'b1;
                word = reg_rdata;
                #(DRIVE_DELAY);
                reg_req = 1'b0;
            end
        end

        #(DRIVE_DELAY);
        reg_req = 1'b0;
        wait (ctrl_rst_n);
        @(posedge ctrl_clk);
    endtask

    function automatic void check_read(string name, access_result result, logic [31:0] expected);
        if (result.rises != 1)
            fail("ack-count", $sformatf("read of %s acknowledged %0d times", name, result.rises));
        if (result.word !== expected)
            fail("read-word", $sformatf("read of %s returned %h, not %h", name, result.word, expected));
    endfunction

    // Write fresh words to PITCH_RATE and CONF_MIN and read all three registers back, each
    // access as soon as the four phases allow. Return the word read from ENERGY_MIN.
    task automatic run_follow_up(output logic [31:0] energy_word);
        access_result result;

        fresh_count++;
        pitch_value = 32'h5000 + fresh_count % 32'h1000;
        conf_value = 32'd1 + fresh_count % 32'd254;

        run_access_at(ADDR_PITCH_RATE, 1'b1, pitch_value, result);
        if (result.rises != 1)
            fail("ack-count", $sformatf("write of PITCH_RATE acknowledged %0d times", result.rises));
        run_access_at(ADDR_CONF_MIN, 1'b1, conf_value, result);
        if (result.rises != 1)
            fail("ack-count", $sformatf("write of CONF_MIN acknowledged %0d times", result.rises));

        run_access_at(ADDR_PITCH_RATE, 1'b0, '0, result);
        check_read("PITCH_RATE", result, pitch_value);
        run_access_at(ADDR_ENERGY_MIN, 1'b0, '0, result);
        if (result.rises != 1)
            fail("ack-count", $sformatf("read of ENERGY_MIN acknowledged %0d times", result.rises));
        energy_word = result.word;
        run_access_at(ADDR_CONF_MIN, 1'b0, '0, result);
        check_read("CONF_MIN", result, conf_value);
    endtask

    // Wait for the start phase without the known write of prepare
    task automatic align();
        settle();
        while ($time % CORE_PERIOD != start_phase)
            @(posedge ctrl_clk);
    endtask

    // Sweep D: a write and a read of ENERGY_MIN in turn, with ctrl_rst_n asserted at each phase
    // from reg_req's rise until reg_ack falls, then five accesses at once after the release
    task automatic sweep_control_reset();
        access_result result;
        logic [31:0] energy_new;
        logic [31:0] energy_word;
        logic [31:0] cut_word;
        longint start;
        longint span;
        longint access_ack;
        longint rises_before;
        bit write;
        bit seen;
        int performed = 0;
        int dropped = 0;
        int read_acknowledged = 0;
        int read_cut = 0;
        int errors_before = errors;
        int points = 0;

        context_text = $sformatf("ctrl_clk %s sweep D", ns(ctrl_period));

        // Time the access with no reset, as a write and as a read
        align();
        start = $time;
        energy_new = fresh_energy();
        run_access_at(ADDR_ENERGY_MIN, 1'b1, energy_new, result);
        access_ack = result.rise_time - start;
        energy_value = energy_new;
        run_follow_up(energy_word);
        if (energy_word !== energy_value)
            fail("reference", $sformatf("ENERGY_MIN read %h after a write of %h", energy_word, energy_value));

        align();
        start = $time;
        run_access_at(ADDR_ENERGY_MIN, 1'b0, '0, result);
        check_read("ENERGY_MIN", result, energy_value);
        if (result.rise_time - start != access_ack)
            fail("reference", $sformatf("read acknowledged %s after reg_req, write %s", ns(result.rise_time - start), ns(access_ack)));

        span = access_ack + 3 * ctrl_period;
        $display("core-reset-ack: %s (control reset) up to %s after reg_req, reg_ack rises at %s, ctrl_rst_n held %s",
                 context_text, ns(span), ns(access_ack), ns(control_reset_length));

        for (longint lead = SWEEP_OFFSET; lead < span; lead += SWEEP_STEP) begin
            write = points % 2 == 0;
            energy_new = fresh_energy();
            context_text = $sformatf("ctrl_clk %s sweep D, ctrl_rst_n %s after reg_req", ns(ctrl_period), ns(lead));
            align();
            start = $time;
            rises_before = ack_rises;
            fork
                pulse_control_reset(start + lead, control_reset_length);
                run_cut_access(write, energy_new, seen, cut_word);
            join
            run_follow_up(energy_word);
            points++;

            if (cut_rises - rises_before > 1)
                fail("ack-count", $sformatf("cut access acknowledged %0d times before the reset", cut_rises - rises_before));
            if (ack_rises - cut_rises != 5)
                fail("ack-count", $sformatf("reg_ack rose %0d times for the five accesses after the reset", ack_rises - cut_rises));

            // Check that a cut write is whole or absent, and present once acknowledged
            if (write && energy_word === energy_new) begin
                performed++;
                energy_value = energy_new;
            end else if (write && energy_word === energy_value) begin
                dropped++;
                if (cut_rises != rises_before)
                    fail("cut-write", "write acknowledged before the reset was not performed");
            end else if (write) begin
                fail("read-word", $sformatf("ENERGY_MIN read %h, neither %h before the write nor %h", energy_word, energy_value, energy_new));
                energy_value = energy_word;
            end

            // Check that a cut read leaves ENERGY_MIN alone and returns its word if acknowledged
            if (!write && cut_rises != rises_before)
                read_acknowledged++;
            else if (!write)
                read_cut++;
            if (!write && seen && cut_word !== energy_value)
                fail("read-word", $sformatf("read of ENERGY_MIN before the reset returned %h, not %h", cut_word, energy_value));
            if (!write && energy_word !== energy_value) begin
                fail("read-word", $sformatf("ENERGY_MIN read %h after a cut read, not %h", energy_word, energy_value));
                energy_value = energy_word;
            end
        end

        context_text = $sformatf("ctrl_clk %s sweep D", ns(ctrl_period));
        if (performed == 0 || dropped == 0 || read_acknowledged == 0 || read_cut == 0)
            fail("outcome-missing", $sformatf("writes %0d performed and %0d dropped, reads %0d acknowledged and %0d cut",
                                              performed, dropped, read_acknowledged, read_cut));
        $display("core-reset-ack: %s (control reset): %0d phases, writes %0d performed and %0d dropped, reads %0d acknowledged and %0d cut, %0d errors",
                 context_text, points, performed, dropped, read_acknowledged, read_cut, errors - errors_before);
    endtask

    // Both resets, then the sweeps of one ctrl_clk period
    task automatic run_clock(input longint period, input bit core_sweeps, input bit control_sweep);
        access_result result;

        context_text = $sformatf("ctrl_clk %s reset", ns(period));
        checking = 1'b0;
        core_rst_n = 1'b0;
        ctrl_rst_n = 1'b0;
        ctrl_half = period / 2;
        ctrl_period = period;
        reset_length = 3 * period > 4 * CORE_PERIOD ? 3 * period : 4 * CORE_PERIOD;
        control_reset_length = CTRL_RESET_CYCLES * period > CTRL_RESET_MIN ? CTRL_RESET_CYCLES * period : CTRL_RESET_MIN;
        if (short_control_reset)
            control_reset_length = CTRL_RESET_CYCLES * period;
        repeat (8)
            @(posedge ctrl_clk);
        #(RELEASE_OFFSET);
        ctrl_rst_n = 1'b1;
        core_rst_n = 1'b1;
        settle();
        checking = 1'b1;
        if (core_sweeps)
            $display("core-reset-ack: ctrl_clk %s, core_rst_n held %s at each assertion", ns(period), ns(reset_length));

        // Check the reset value first
        @(posedge ctrl_clk);
        run_access(1'b0, '0, result);
        if (result.word !== PITCH_RESET)
            fail("reset-value", $sformatf("PITCH_RATE read %h after reset", result.word));

        @(posedge ctrl_clk);
        start_phase = $time % CORE_PERIOD;
        context_text = $sformatf("ctrl_clk %s reference", ns(period));
        if (core_sweeps) begin
            find_references();
            sweep_read();
            sweep_write();
            sweep_pair();
        end
        if (control_sweep)
            sweep_control_reset();
    endtask

    // With +short_ctrl_reset, run sweep D at 3.6 ns alone with ctrl_rst_n held 4 cycles, under
    // its 40 ns minimum, which must fail
    initial begin
        short_control_reset = $test$plusargs("short_ctrl_reset");
        if (short_control_reset) begin
            $display("core-reset-ack: core_clk 7.500 ns, ctrl_clk 3.600 ns, ctrl_rst_n held %0d cycles only, steps of %s",
                     CTRL_RESET_CYCLES, ns(SWEEP_STEP));
            run_clock(3600, 1'b0, 1'b1);
        end else begin
            $display("core-reset-ack: core_clk 7.500 ns, ctrl_clk 20.000, 6.000 and 13.300 ns for the core reset, 20.000, 6.000 and 3.600 ns for the control reset, steps of %s",
                     ns(SWEEP_STEP));
            foreach (CORE_SWEEP_PERIODS[i])
                run_clock(CORE_SWEEP_PERIODS[i], 1'b1, 1'b0);
            foreach (CONTROL_SWEEP_PERIODS[i])
                run_clock(CONTROL_SWEEP_PERIODS[i], 1'b0, 1'b1);
        end
        context_text = "end";
        finish_run();
    end

endmodule
