// Dispatcher job issue against run

`timescale 1ns / 1ps

module dispatcher_halt_check (
    input logic       clk,
    input logic       rst_n,
    input logic       enable,
    input logic [3:0] job_valid
);

    // Number the rising edges from time 0, as the bench does. Values are read at the edge,
    // before the registers change, so a rise of job_valid seen here happened at the edge
    // before, which ended the cycle whose run was read at that edge.
    longint unsigned edges = 0;
    longint unsigned issues = 0;
    longint unsigned late_issues = 0;
    longint unsigned first_late_edge = 0;
    longint unsigned issue_edge [$];
    logic [3:0]      valid_before = 4'd0;
    logic            run_before = 1'b0;

    always @(posedge clk) begin
        edges++;
        if (rst_n === 1'b1 && (job_valid & ~valid_before) != 4'd0) begin
            issues++;
            issue_edge.push_back(edges - 1);

            // a job placed at the edge that ends a cycle in which the block does not run
            if (run_before !== 1'b1) begin
                late_issues++;
                if (late_issues == 1)
                    first_late_edge = edges - 1;
            end
        end
        valid_before = rst_n === 1'b1 ? job_valid : 4'd0;
        run_before = enable;
    end

    // Forget the edges noted so far
    function automatic void forget();
        issue_edge.delete();
    endfunction

    // No job_valid rises at an edge that ends a cycle in which enable (run) is 0
    for (genvar c = 0; c < 4; c++) begin : g_corr
        no_issue_halted: assert property (@(posedge clk) disable iff (!rst_n)
            $rose(job_valid[c]) |-> $past(enable))
            else $error("dispatcher_halt_check: job_valid[%0d] rose after a cycle without run", c);
    end

endmodule
