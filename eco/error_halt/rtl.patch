diff -ru a/rtl/top/reg_file.sv b/rtl/top/reg_file.sv
--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -20,6 +20,7 @@
     input  logic        end_lag,
     input  logic [1:0]  stall_count_inc,
     output logic        enable,
+    output logic        run,
     output logic [15:0] pitch_rate,
     output logic [15:0] energy_min,
     output logic [7:0]  conf_min
@@ -36,13 +37,14 @@
     localparam logic [15:0] ADDR_END_LAG_COUNT = 16'h0020;
     localparam logic [15:0] ADDR_CONF_MIN = 16'h0024;
 
-    localparam logic [31:0] ID_VALUE = {16'h5357, 8'h02, 4'h0, 4'(swe_pkg::LAG_LANES)};
+    localparam logic [31:0] ID_VALUE = {16'h5357, 8'h03, 4'h0, 4'(swe_pkg::LAG_LANES)};
 
     logic        request_synced;
     logic        perform;
     logic        write_access;
     logic [3:0]  errors;
     logic [3:0]  errors_clear;
+    logic        halt_on_error;
     logic [31:0] pixel_count;
     logic [31:0] stall_count;
     logic [31:0] end_lag_count;
@@ -72,12 +74,14 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             enable <= 1'b0;
+            halt_on_error <= 1'b0;
             pitch_rate <= 16'd3000;
             energy_min <= 16'd16;
             conf_min <= 8'd0;
         end else if (write_access) begin
             if (acc_addr == ADDR_CTRL) begin
                 enable <= acc_wdata[0];
+                halt_on_error <= acc_wdata[1];
             end
             if (acc_addr == ADDR_PITCH_RATE) begin
                 pitch_rate <= acc_wdata[15:0];
@@ -102,6 +106,9 @@
         end
     end
 
+    // The block runs while enable is 1, unless halt_on_error is 1 and an error is recorded
+    assign run = enable & ~(halt_on_error & (|errors));
+
     // Counters
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -119,7 +126,7 @@
     always_comb begin
         case (acc_addr)
             ADDR_ID: read_value = ID_VALUE;
-            ADDR_CTRL: read_value = {31'd0, enable};
+            ADDR_CTRL: read_value = {30'd0, halt_on_error, enable};
             ADDR_PITCH_RATE: read_value = {16'd0, pitch_rate};
             ADDR_ENERGY_MIN: read_value = {16'd0, energy_min};
             ADDR_STATUS: read_value = {21'd0, status_draining, status_discarding, status_busy, 1'b0, status_row};
diff -ru a/rtl/top/swe_mapper.sv b/rtl/top/swe_mapper.sv
--- a/rtl/top/swe_mapper.sv
+++ b/rtl/top/swe_mapper.sv
@@ -31,6 +31,7 @@
     logic              ctrl_rst_sync_n;
 
     logic              enable;
+    logic              run;
     logic [15:0]       pitch_rate;
     logic [15:0]       energy_min;
     logic [7:0]        conf_min;
@@ -117,7 +118,7 @@
     trace_writer u_writer (
         .clk(core_clk),
         .rst_n(core_rst_sync_n),
-        .enable(enable),
+        .enable(run),
         .in_valid(in_valid),
         .in_ready(in_ready),
         .in_data(in_data),
@@ -144,7 +145,7 @@
     job_dispatcher u_dispatch (
         .clk(core_clk),
         .rst_n(core_rst_sync_n),
-        .enable(enable),
+        .enable(run),
         .energy_min(energy_min),
         .wr_en(wr_en),
         .wr_slot(wr_bank[3:1]),
@@ -349,6 +350,7 @@
         .end_lag(end_lag),
         .stall_count_inc(stall_count_inc),
         .enable(enable),
+        .run(run),
         .pitch_rate(pitch_rate),
         .energy_min(energy_min),
         .conf_min(conf_min)
