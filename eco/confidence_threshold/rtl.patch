diff -ru a/rtl/top/reg_file.sv b/rtl/top/reg_file.sv
--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -21,7 +21,8 @@
     input  logic [1:0]  stall_count_inc,
     output logic        enable,
     output logic [15:0] pitch_rate,
-    output logic [15:0] energy_min
+    output logic [15:0] energy_min,
+    output logic [7:0]  conf_min
 );
 
     localparam logic [15:0] ADDR_ID = 16'h0000;
@@ -33,8 +34,9 @@
     localparam logic [15:0] ADDR_PIXEL_COUNT = 16'h0018;
     localparam logic [15:0] ADDR_STALL_COUNT = 16'h001C;
     localparam logic [15:0] ADDR_END_LAG_COUNT = 16'h0020;
+    localparam logic [15:0] ADDR_CONF_MIN = 16'h0024;
 
-    localparam logic [31:0] ID_VALUE = {16'h5357, 8'h01, 4'h0, 4'(swe_pkg::LAG_LANES)};
+    localparam logic [31:0] ID_VALUE = {16'h5357, 8'h02, 4'h0, 4'(swe_pkg::LAG_LANES)};
 
     logic        request_synced;
     logic        perform;
@@ -72,6 +74,7 @@
             enable <= 1'b0;
             pitch_rate <= 16'd3000;
             energy_min <= 16'd16;
+            conf_min <= 8'd0;
         end else if (write_access) begin
             if (acc_addr == ADDR_CTRL) begin
                 enable <= acc_wdata[0];
@@ -82,6 +85,9 @@
             if (acc_addr == ADDR_ENERGY_MIN) begin
                 energy_min <= acc_wdata[15:0];
             end
+            if (acc_addr == ADDR_CONF_MIN) begin
+                conf_min <= acc_wdata[7:0];
+            end
         end
     end
 
@@ -121,6 +127,7 @@
             ADDR_PIXEL_COUNT: read_value = pixel_count;
             ADDR_STALL_COUNT: read_value = stall_count;
             ADDR_END_LAG_COUNT: read_value = end_lag_count;
+            ADDR_CONF_MIN: read_value = {24'd0, conf_min};
             default: read_value = 32'd0;
         endcase
     end
diff -ru a/rtl/top/speed_regression.sv b/rtl/top/speed_regression.sv
--- a/rtl/top/speed_regression.sv
+++ b/rtl/top/speed_regression.sv
@@ -16,6 +16,7 @@
     output logic             pixel_sent,
     output logic             end_lag,
     input  logic [15:0]      pitch_rate,
+    input  logic [7:0]       conf_min,
     output logic             out_valid,
     input  logic             out_ready,
     output logic [31:0]      out_data
@@ -91,6 +92,7 @@
     logic [20:0]       slope;
     logic [7:0]        confidence;
     logic              speed_saturated;
+    logic              speed_masked;
 
     logic              divider_load;
     logic [63:0]       divider_load_value;
@@ -483,6 +485,9 @@
         .accumulator(accumulator)
     );
 
+    // Send no speed below the least confidence
+    assign speed_masked = speed_saturated || (confidence < conf_min);
+
     // Hold the word until the scan converter takes it
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -490,7 +495,7 @@
             out_data <= 32'd0;
         end else if ((state == RESULT) && !tag_discard) begin
             out_valid <= 1'b1;
-            out_data[31:16] <= speed_saturated ? 16'hFFFF : accumulator[15:0];
+            out_data[31:16] <= speed_masked ? 16'hFFFF : accumulator[15:0];
             out_data[15:8] <= confidence;
             out_data[7] <= tag_map_first;
             out_data[6] <= tag_row_first;
diff -ru a/rtl/top/swe_mapper.sv b/rtl/top/swe_mapper.sv
--- a/rtl/top/swe_mapper.sv
+++ b/rtl/top/swe_mapper.sv
@@ -33,6 +33,7 @@
     logic              enable;
     logic [15:0]       pitch_rate;
     logic [15:0]       energy_min;
+    logic [7:0]        conf_min;
 
     logic              wr_en;
     logic [3:0]        wr_bank;
@@ -320,6 +321,7 @@
         .pixel_sent(pixel_sent),
         .end_lag(end_lag),
         .pitch_rate(pitch_rate),
+        .conf_min(conf_min),
         .out_valid(out_valid),
         .out_ready(out_ready),
         .out_data(out_data)
@@ -348,7 +350,8 @@
         .stall_count_inc(stall_count_inc),
         .enable(enable),
         .pitch_rate(pitch_rate),
-        .energy_min(energy_min)
+        .energy_min(energy_min),
+        .conf_min(conf_min)
     );
 
     ctrl_port u_ctrl (
