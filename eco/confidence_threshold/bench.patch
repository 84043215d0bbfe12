diff -ruN a/tb/pixel_sink.sv b/tb/pixel_sink.sv
--- a/tb/pixel_sink.sv
+++ b/tb/pixel_sink.sv
@@ -29,6 +29,7 @@
     int unsigned since_reset;
     int unsigned errors;
     int unsigned stall_percent;
+    int unsigned take_limit;
     longint unsigned cycle;
     longint unsigned word_cycle [0:MAX_WORDS-1];
 
@@ -47,6 +48,7 @@
         since_reset = 0;
         errors = 0;
         stall_percent = 0;
+        take_limit = 32'hffff_ffff;
         cycle = 0;
         held_valid = 1'b0;
         held_data = '0;
@@ -179,9 +181,12 @@
         return random_state % limit;
     endfunction
 
-    // Choose ready for the next rising edge: random, with an occasional long stall
+    // Choose ready for the next rising edge: random, with an occasional long stall, and low
+    // once take_limit words are in
     int unsigned stall_left = 0;
     function automatic logic next_ready();
+        if (total >= take_limit)
+            return 1'b0;
         if (stall_percent == 0) begin
             stall_left = 0;
             return 1'b1;
diff -ruN a/tb/swe_mapper_tb.sv b/tb/swe_mapper_tb.sv
--- a/tb/swe_mapper_tb.sv
+++ b/tb/swe_mapper_tb.sv
@@ -14,6 +14,9 @@
     localparam logic [15:0] ADDR_PIXEL_COUNT = 16'h0018;
     localparam logic [15:0] ADDR_STALL_COUNT = 16'h001C;
     localparam logic [15:0] ADDR_END_LAG_COUNT = 16'h0020;
+    localparam logic [15:0] ADDR_CONF_MIN = 16'h0024;
+
+    localparam logic [23:0] ID_NAME_VERSION = 24'h5357_02;
 
     localparam int MAX_COMMANDS = 4096;
 
@@ -335,6 +338,35 @@
         end
     endtask
 
+    // Hold out_ready low once this many pixels are in, until the next pixel is offered
+    logic [31:0] held_word;
+
+    task automatic hold_out(input int unsigned pixels);
+        if (u_sink.total > pixels) begin
+            fail($sformatf("out_* to be held after %0d pixels, but %0d are in already", pixels, u_sink.total));
+            return;
+        end
+        u_sink.take_limit = pixels;
+        while (u_sink.total < pixels || out_valid !== 1'b1)
+            @(negedge core_clk);
+        #0.1;
+        held_word = out_data;
+        $display("%0t ns %s: out_* held after %0d pixels, offering %s", $time, test_name, u_sink.total,
+                 u_sink.describe(held_word));
+    endtask
+
+    // Release out_ready; the held pixel must still offer the word that it had
+    task automatic release_out();
+        if (u_sink.take_limit == 32'hffff_ffff) begin
+            fail("out_* released without a hold");
+            return;
+        end
+        if (out_valid !== 1'b1 || out_data !== held_word)
+            fail($sformatf("the held pixel changed to %s before it was taken", u_sink.describe(out_data)));
+        u_sink.take_limit = 32'hffff_ffff;
+        $display("%0t ns %s: out_* released", $time, test_name);
+    endtask
+
     // Toggle enable in the background while a random-traffic phase runs
     task automatic toggle_enable();
         while (toggling) begin
@@ -350,7 +382,11 @@
     // Load the files of a run
     function automatic bit load_case(input string name);
         string stem;
-        stem = {"tests/cases/", name};
+        string folder;
+        // +cases= names the folder of a patched copy of the cases
+        folder = "tests/cases/";
+        void'($value$plusargs("cases=%s", folder));
+        stem = {folder, name};
         $readmemh({stem, ".maps.hex"}, u_source.map_words);
         $readmemh({stem, ".stim.hex"}, stim);
         if (stim[0][63:56] !== 8'ha5) begin
@@ -486,6 +522,10 @@
 
                 8'h11: trickle(int'(command[47:32]), int'(command[31:0]));
 
+                8'h12: hold_out(command[31:0]);
+
+                8'h13: release_out();
+
                 default: begin
                     fail($sformatf("unknown stimulus command %016h", command));
                     break;
@@ -571,6 +611,8 @@
         if (!load_case(name))
             return;
         read_reg(ADDR_ID, id);
+        if (id[31:8] !== ID_NAME_VERSION || id[7:4] !== 4'h0 || (id[3:0] !== 4'd4 && id[3:0] !== 4'd8))
+            fail($sformatf("ID reads 0x%08h", id));
         lag_lanes = id[3:0];
         write_reg(ADDR_CTRL, 32'h1);
         run_stim();
@@ -601,7 +643,7 @@
     task automatic registers();
         logic [31:0] data;
         logic [31:0] value;
-        logic [15:0] unmapped [14] = '{16'h0024, 16'h0028, 16'h0040, 16'h0100, 16'h1000, 16'h8004, 16'h8008,
+        logic [15:0] unmapped [14] = '{16'h0030, 16'h0028, 16'h0040, 16'h0100, 16'h1000, 16'h8004, 16'h8008,
                                        16'hfffc, 16'h0001, 16'h0002, 16'h0003, 16'h0005, 16'h000a, 16'h0016};
         bit cleared [0:63];
         int first_set;
@@ -609,7 +651,7 @@
         // identification and reset values
         $display("%0t ns registers: reset values", $time);
         read_reg(ADDR_ID, data);
-        if (data[31:8] !== 24'h5357_01 || data[7:4] !== 4'h0 || (data[3:0] !== 4'd4 && data[3:0] !== 4'd8))
+        if (data[31:8] !== ID_NAME_VERSION || data[7:4] !== 4'h0 || (data[3:0] !== 4'd4 && data[3:0] !== 4'd8))
             fail($sformatf("ID reads 0x%08h", data));
         lag_lanes = data[3:0];
         check_reg(ADDR_CTRL, 32'hffff_ffff, 32'h0, "CTRL reset");
@@ -620,6 +662,7 @@
         check_reg(ADDR_PIXEL_COUNT, 32'hffff_ffff, 32'h0, "PIXEL_COUNT reset");
         check_reg(ADDR_STALL_COUNT, 32'hffff_ffff, 32'h0, "STALL_COUNT reset");
         check_reg(ADDR_END_LAG_COUNT, 32'hffff_ffff, 32'h0, "END_LAG_COUNT reset");
+        check_reg(ADDR_CONF_MIN, 32'hffff_ffff, 32'h0, "CONF_MIN reset");
 
         // read-write fields and the bits beside them
         $display("%0t ns registers: read-write fields", $time);
@@ -631,12 +674,26 @@
             check_reg(ADDR_PITCH_RATE, 32'hffff_ffff, {16'h0, value[15:0]}, "PITCH_RATE");
             write_reg(ADDR_ENERGY_MIN, ~value);
             check_reg(ADDR_ENERGY_MIN, 32'hffff_ffff, {16'h0, ~value[15:0]}, "ENERGY_MIN");
+            write_reg(ADDR_CONF_MIN, {value[15:0], value[31:16]});
+            check_reg(ADDR_CONF_MIN, 32'hffff_ffff, {24'h0, value[23:16]}, "CONF_MIN");
         end
         write_reg(ADDR_PITCH_RATE, 32'hffff_a5c3);
         write_reg(ADDR_ENERGY_MIN, 32'h0000_5a3c);
         check_reg(ADDR_PITCH_RATE, 32'hffff_ffff, 32'h0000_a5c3, "PITCH_RATE");
         check_reg(ADDR_ENERGY_MIN, 32'hffff_ffff, 32'h0000_5a3c, "ENERGY_MIN");
 
+        // each bit of CONF_MIN alone, then bits 31:8 alone, which read 0 and change nothing
+        for (int bit_index = 0; bit_index < 8; bit_index++) begin
+            write_reg(ADDR_CONF_MIN, 32'h1 << bit_index);
+            check_reg(ADDR_CONF_MIN, 32'hffff_ffff, 32'h1 << bit_index, "CONF_MIN one bit");
+        end
+        write_reg(ADDR_CONF_MIN, 32'hffff_ffff);
+        check_reg(ADDR_CONF_MIN, 32'hffff_ffff, 32'h0000_00ff, "CONF_MIN all ones");
+        write_reg(ADDR_CONF_MIN, 32'hffff_ff00);
+        check_reg(ADDR_CONF_MIN, 32'hffff_ffff, 32'h0, "CONF_MIN after a write of bits 31:8");
+        write_reg(ADDR_CONF_MIN, 32'h0000_00c5);
+        check_reg(ADDR_CONF_MIN, 32'hffff_ffff, 32'h0000_00c5, "CONF_MIN");
+
         // read-only registers ignore writes
         $display("%0t ns registers: read-only registers", $time);
         write_reg(ADDR_ID, 32'h0);
@@ -644,7 +701,7 @@
         write_reg(ADDR_PIXEL_COUNT, 32'hffff_ffff);
         write_reg(ADDR_STALL_COUNT, 32'hffff_ffff);
         write_reg(ADDR_END_LAG_COUNT, 32'hffff_ffff);
-        check_reg(ADDR_ID, 32'hffff_fff0, 32'h5357_0100, "ID after a write");
+        check_reg(ADDR_ID, 32'hffff_fff0, {ID_NAME_VERSION, 8'h00}, "ID after a write");
         check_reg(ADDR_STATUS, 32'hffff_ffff, 32'h0, "STATUS after a write");
         check_reg(ADDR_PIXEL_COUNT, 32'hffff_ffff, 32'h0, "PIXEL_COUNT after a write");
         check_reg(ADDR_STALL_COUNT, 32'hffff_ffff, 32'h0, "STALL_COUNT after a write");
@@ -659,6 +716,7 @@
         check_reg(ADDR_CTRL, 32'hffff_ffff, 32'h0, "CTRL after unmapped writes");
         check_reg(ADDR_PITCH_RATE, 32'hffff_ffff, 32'h0000_a5c3, "PITCH_RATE after unmapped writes");
         check_reg(ADDR_ENERGY_MIN, 32'hffff_ffff, 32'h0000_5a3c, "ENERGY_MIN after unmapped writes");
+        check_reg(ADDR_CONF_MIN, 32'hffff_ffff, 32'h0000_00c5, "CONF_MIN after unmapped writes");
         check_reg(ADDR_ERRORS, 32'hffff_ffff, 32'h0, "ERRORS after unmapped writes");
 
         // raise every ERRORS bit from the input port
@@ -722,6 +780,7 @@
         // both resets with test_mode set, which bypasses the reset synchronizers
         $display("%0t ns registers: resets in test mode", $time);
         write_reg(ADDR_PITCH_RATE, 32'h0000_1234);
+        write_reg(ADDR_CONF_MIN, 32'h0000_0042);
         write_reg(ADDR_CTRL, 32'h1);
         wait_core(1);
         test_mode = 1'b1;
@@ -739,8 +798,9 @@
         wait_core(10);
         check_reg(ADDR_CTRL, 32'hffff_ffff, 32'h0, "CTRL after the resets in test mode");
         check_reg(ADDR_PITCH_RATE, 32'hffff_ffff, 32'd3000, "PITCH_RATE after the resets in test mode");
+        check_reg(ADDR_CONF_MIN, 32'hffff_ffff, 32'h0, "CONF_MIN after the resets in test mode");
         read_reg(ADDR_ID, data);
-        if (data[31:8] !== 24'h5357_01)
+        if (data[31:8] !== ID_NAME_VERSION)
             fail($sformatf("ID reads 0x%08h after the resets in test mode", data));
     endtask
 
@@ -859,8 +919,9 @@
         check_reg(ADDR_ENERGY_MIN, 32'hffff_ffff, 32'd16, "ENERGY_MIN after the first reset");
         check_reg(ADDR_ERRORS, 32'hffff_ffff, 32'h0, "ERRORS after the first reset");
         check_reg(ADDR_STATUS, 32'hffff_ffff, 32'h0, "STATUS after the first reset");
+        check_reg(ADDR_CONF_MIN, 32'hffff_ffff, 32'h0, "CONF_MIN after the first reset");
         read_reg(ADDR_ID, id);
-        if (id[31:8] !== 24'h5357_01)
+        if (id[31:8] !== ID_NAME_VERSION)
             fail($sformatf("ID reads 0x%08h after the first reset", id));
 
         for (int kind = 0; kind < 3; kind++) begin
@@ -931,7 +992,7 @@
 
         case (test_name)
             "workload", "ready_random", "two_maps", "abandon", "error_after_complete", "edges",
-            "input_pause", "resets_mid_traffic", "corner_cases":
+            "input_pause", "resets_mid_traffic", "corner_cases", "confidence_threshold":
                 if (test_name == "workload")
                     workload();
                 else
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -140,6 +140,13 @@
      - Take this many pixels one at a time, with ``out_ready`` low for this many core cycles
        before each
      - 47:32 pixels, 31:0 cycles
+   * - 0x12
+     - Hold ``out_ready`` low once this many pixels have arrived in the run, and wait until the
+       next pixel is offered. A register written now applies from the pixel after the held one.
+     - 31:0 pixels
+   * - 0x13
+     - Check that the held pixel still offers its word, then release ``out_ready``
+     -
 
 Expected words
 --------------
diff -ruN a/tests/cases/confidence_threshold.exp.hex b/tests/cases/confidence_threshold.exp.hex
--- a/tests/cases/confidence_threshold.exp.hex
+++ b/tests/cases/confidence_threshold.exp.hex
@@ -0,0 +1,641 @@
+// Generated by model/gen_cases.py (python3 model/gen_cases.py); do not edit.
+0c35f7c0
+0bfdf101
+10753e02
+386c0403
+0f9e7704
+0cf7fb05
+12486f06
+0e8ffb07
+0c77f608
+0dc9fe09
+0d2dea0a
+0eaff40b
+138c790c
+1cb1260d
+0d28fd0e
+0ca9fe0f
+08a4c410
+0dc66d11
+0b33fb12
+0a7cf713
+1df12d14
+ffff0015
+ffff0016
+0e2df917
+169e3518
+ffff0019
+174f561a
+1194711b
+20f72b1c
+16444d1d
+1217b41e
+58b9061f
+0f499920
+11849621
+3f090a22
+0cf5fd23
+0d0ffc24
+0ce7fb25
+033d0026
+11f77727
+0bf0fd28
+0c67f929
+0d1cf72a
+0d08fa2b
+0c33fc2c
+23db172d
+0cadf92e
+1b61292f
+37f20930
+22970d31
+0c709032
+0df39633
+14d51934
+29e10735
+3e130236
+0ff2a237
+ffff0038
+18000839
+0d6ddc3a
+ffff003b
+182e4d3c
+9536013d
+02db003e
+ffff003f
+0bf8f840
+0e02fc01
+0ccbfe02
+50600103
+0d38fa04
+0cd6fd05
+0c15fe06
+0d6ff807
+0ce6f908
+0d49fb09
+0cb8f90a
+0dcdfa0b
+0d0bfa0c
+135b620d
+0ca9fe0e
+11918e0f
+21641010
+0daaf611
+0bc2fc12
+11bb7613
+22272b14
+02fa0015
+20522316
+0d62fc17
+1afb3d18
+32401919
+23781e1a
+0d8afe1b
+18c3161c
+183d2c1d
+0e1df41e
+1eba211f
+0cb8fc20
+11e07d21
+102b8e22
+0c6bfc23
+0d07fd24
+0d3ef925
+0d15fa26
+0b72f227
+0c15fe28
+0d2bfc29
+0d21f72a
+0d39fb2b
+0bd7fb2c
+11f1882d
+10488f2e
+1199632f
+0ded8d30
+bf3c0031
+12954732
+0c8afb33
+6afa0734
+032f0035
+11657536
+10e89437
+11128b38
+0da3f639
+0cb3f13a
+26170f3b
+0dbef93c
+0bb6fb3d
+0c1afa3e
+ffff003f
+0c22fe40
+0bb6f901
+0c6dfe02
+0b91fd03
+0bc0f904
+0c83fe05
+0c00fd06
+0cc7f807
+ffff1508
+0c6dfc09
+0c9ffb0a
+0cc0fb0b
+0d08fd0c
+0c93fd0d
+0c51fe0e
+0c40fc0f
+0d41f710
+ffff6e11
+0be9fe12
+13666f13
+124f6f14
+ffff0015
+ffff4416
+0d01fa17
+0c1cf718
+ffff3119
+0dbef81a
+ffff611b
+104a7c1c
+0cb9fb1d
+0c73fd1e
+0ae8fe1f
+0c5cfe20
+0b5cfc21
+0c0bf822
+0c0dfd23
+0c35fc24
+0ce7f925
+0cddfc26
+0c29fa27
+0c26fe28
+0d21fc29
+0c9bf92a
+0d81fd2b
+ffff482c
+0db5fb2d
+0c6afb2e
+0f41882f
+0b7cf630
+ffff1c31
+0c71f432
+0ca7fa33
+0bf8fa34
+ffff0035
+ffff0636
+0ce6fa37
+0ceefa38
+0b55fd39
+0ccffb3a
+ffff6e3b
+0cdafa3c
+0bd6fa3d
+0be6fb3e
+1307d53f
+0a44fd40
+0d08fd01
+0c2afe02
+0c23fe03
+0b9efe04
+0bb9fe05
+0be3fe06
+0be0fd07
+0c08fe08
+0c27fd09
+0c0ffd0a
+0c02fe0b
+0cc3fd0c
+0c50fd0d
+0c16fd0e
+0bfdfc0f
+0b9afc10
+0c31fd11
+0c24fe12
+ffff5913
+ffff2014
+ffff0015
+11288616
+0cd2fc17
+0bdffd18
+0c57f919
+0cbcfc1a
+0d57fc1b
+0c99fd1c
+0c55fd1d
+0c2bfe1e
+0bdafd1f
+0c1efe20
+0b67fe21
+0c0cf922
+0bcdfe23
+0be5fe24
+0d18fc25
+0c5cfe26
+0bd2fe27
+0c02fe28
+0c49fd29
+0be0fb2a
+0bfafd2b
+0baefe2c
+0c6efe2d
+0c5afd2e
+0c59fc2f
+0ba5fd30
+0bfafa31
+0bfdfb32
+0c8dfa33
+0c20fe34
+0bbffd35
+0bdafb36
+0c71fb37
+0c2afe38
+0ba3fd39
+0bfcfd3a
+0ceafc3b
+0c74fc3c
+0baafd3d
+0ce4fc3e
+0f88eb3f
+0bb8ff40
+0bb8ff01
+0bb8ff02
+0bb8ff03
+0bb8ff04
+0bb8ff05
+0bb8ff06
+0bb8ff07
+0bb8ff08
+0bb8ff09
+0bb8ff0a
+0bb8ff0b
+0bb8ff0c
+0bb8ff0d
+0bb8ff0e
+0bb8ff0f
+0bb8ff10
+0bb8ff11
+0bb8ff12
+0bb8ff13
+0bb8ff14
+0bb8ff15
+0bb8ff16
+0bb8ff17
+0bb8ff18
+0bb8ff19
+0bb8ff1a
+0bb8ff1b
+0bb8ff1c
+0bb8ff1d
+0bb8ff1e
+0bb8ff1f
+0bb8ff20
+0bb8ff21
+0bb8ff22
+0bb8ff23
+0bb8ff24
+0bb8ff25
+0bb8ff26
+0bb8ff27
+0bb8ff28
+0bb8ff29
+0bb8ff2a
+0bb8ff2b
+0bb8ff2c
+0bb8ff2d
+0bb8ff2e
+0bb8ff2f
+0bb8ff30
+0bb8ff31
+0bb8ff32
+0bb8ff33
+0bb8ff34
+0bb8ff35
+0bb8ff36
+0bb8ff37
+0bb8ff38
+0bb8ff39
+0bb8ff3a
+0bb8ff3b
+0bb8ff3c
+0bb8ff3d
+0bb8ff3e
+0bb8ff3f
+ffff8740
+ffff4601
+ffff6502
+ffffde03
+fffffc04
+fffffa05
+ffff0006
+fffffa07
+fffffb08
+fffff109
+fffffa0a
+fffff70b
+fffffc0c
+fffff00d
+ffff150e
+ffff050f
+fffffc10
+ffff0011
+ffff8912
+ffff1713
+ffffe014
+ffff1815
+ffff0016
+ffffa617
+fffffa18
+ffffed19
+ffffe61a
+ffff541b
+fffff51c
+ffff751d
+fffffb1e
+fffff91f
+ffff9d20
+ffff4b21
+ffff5022
+fffff623
+fffff924
+fffffc25
+fffffe26
+fffffc27
+fffffb28
+ffff1729
+ffffaf2a
+fffff42b
+ffffec2c
+ffffe92d
+fffffd2e
+ffff062f
+fffff830
+fffffa31
+ffffe832
+ffff3433
+fffffc34
+ffff4f35
+fffff836
+ffff6737
+fffffb38
+ffffb239
+ffff4a3a
+ffffc23b
+fffffc3c
+fffff03d
+fffffa3e
+fffff93f
+ffff0040
+0a5d4701
+072bf602
+ffff0003
+ffff0004
+0b5a6405
+07997906
+0c7f5d07
+0c114c08
+18321c09
+1a7e160a
+1b51100b
+05b9fe0c
+057cfe0d
+352e020e
+09515e0f
+09c3f010
+1e3e0f11
+11066912
+075cee13
+0d103d14
+07a5e315
+0dee1716
+62e70217
+12992018
+ffff0019
+0577fd1a
+365f041b
+0db5d01c
+ffff001d
+05a3fa1e
+2095131f
+205b0f20
+0541fd21
+08e88b22
+0e3b3323
+079ef124
+0f937825
+0f016226
+22ae1827
+ffff0028
+0eda0d29
+0bf2292a
+0cdb3e2b
+0550fe2c
+0533fc2d
+ffff002e
+3ab4032f
+1bcc1930
+0bc96d31
+10e53732
+087dd633
+0ce6b134
+34f90b35
+071ce436
+ffff0037
+431d0338
+090d8e39
+16f94a3a
+05a0f93b
+05a1fe3c
+23fd193d
+ffff003e
+0783f53f
+04470040
+0592fd01
+cff60002
+0b605a03
+20230904
+0713cd05
+0534fe06
+0565fd07
+0c3b3508
+1d070809
+0953950a
+182c110b
+0557fe0c
+053ef90d
+04cdfe0e
+0540fe0f
+5f790010
+054efe11
+05cefa12
+0536fe13
+0525fd14
+0536fe15
+08613e16
+053efa17
+04e9fb18
+081cc319
+05b9961a
+25bf041b
+07bbc41c
+053cfd1d
+0d0a3f1e
+0606ac1f
+0549fd20
+051ffd21
+055cfc22
+0568fe23
+056ffd24
+05cdfb25
+04e5fe26
+1dea1627
+ffff2e28
+ffff2c29
+ffff7c2a
+057ffe2b
+052dfd2c
+053bfe2d
+053efe2e
+ffff1e2f
+0578fb30
+0573fd31
+0591fe32
+0593fe33
+ffff0034
+0576fe35
+0544fd36
+0587fe37
+ffff2c38
+055efe39
+ffff223a
+0528fd3b
+0565fe3c
+ffff333d
+053bfe3e
+0673f33f
+ffff0040
+0554fb01
+ffff0002
+ffff2303
+05bcf804
+05b7fd05
+ffff2e06
+056dfc07
+05acfe08
+0563fb09
+052afd0a
+ffff520b
+0504fe0c
+04f4fd0d
+ffff160e
+ffff2b0f
+04a6fe10
+ffff2b11
+ffff0712
+ffff2613
+ffffa514
+ffff1d15
+ffff8616
+054ff317
+ffff0518
+ffff0019
+ffff7f1a
+ffff1c1b
+ffff001c
+0521fe1d
+ffff2e1e
+ffff001f
+ffff2c20
+051dfe21
+ffff4c22
+ffff7623
+0578fe24
+04edfe25
+04affe26
+ffff4227
+ffff0028
+050efc29
+ffff032a
+ffff7d2b
+053efd2c
+ffff8d2d
+056cfe2e
+05d7fd2f
+057cfd30
+04e4fe31
+059afe32
+05e5fe33
+0558fe34
+ffff9935
+0517e436
+ffff4237
+ffff4538
+ffff0639
+ffff6f3a
+ffff9a3b
+057bfd3c
+ffff173d
+0556fd3e
+ffff913f
+ffff0040
+059bfd01
+04dffe02
+054afe03
+054dfc04
+054dfe05
+ffff1206
+059afe07
+05aafe08
+ffff8709
+0521fd0a
+ffff000b
+0501fe0c
+04f9fc0d
+04e3fe0e
+ffff750f
+054bfd10
+05affe11
+ffff8612
+0561fb13
+0588fb14
+0532fe15
+ffffc416
+05adf817
+ffff0918
+ffff3319
+05b5fc1a
+ffff391b
+ffff001c
+04d6fe1d
+04f5fe1e
+05ccfa1f
+04fefe20
+0510fe21
+057efd22
+054bfa23
+0539fd24
+04a7fe25
+053ffa26
+0529fc27
+ffff3e28
+0344f929
+04dff82a
+ffff862b
+055cfd2c
+ffff822d
+056bfe2e
+05bdfe2f
+055bfe30
+0544fd31
+053bfe32
+ffffb333
+ffff2134
+ffffb035
+06aede36
+ffff0a37
+ffff6e38
+ffff0239
+ffff853a
+0521fc3b
+0534fe3c
+ffff403d
+0568fd3e
+ffff303f
diff -ruN a/tests/cases/confidence_threshold.maps.hex b/tests/cases/confidence_threshold.maps.hex
--- a/tests/cases/confidence_threshold.maps.hex
+++ b/tests/cases/confidence_threshold.maps.hex
@@ -0,0 +1,1025 @@
+// Generated by model/gen_cases.py (python3 model/gen_cases.py); do not edit.
+0c0f0001
+00001fff
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+803a0100
+803a01c0
+803a0181
+804000dd
+804000d1
+8040003e
+808d01bb
+808d01e6
+808d01ba
+808d01ab
+808d017d
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+80400100
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+0000f15a
+0000f17c
+0000f1e2
+0000f288
+0000f369
+0000f480
+0000f5c2
+0000f729
+0000f8a8
+0000fa37
+0000fbcb
+0000fd5a
+0000fedb
+00000047
+00000195
+000002c0
+000003c6
+000004a2
+00000554
+000005dc
+0000063b
+00000673
+00000689
+0000067f
+0000065b
+0000061f
+000005d2
+00000576
+00000511
+000004a6
+00000439
+000003cc
+00000361
+000002fb
+0000029b
+00000242
+000001f0
+000001a7
+00000165
+0000012b
+000000f9
+000000cd
+000000a8
+00000089
+0000006e
+00000058
+00000046
+00000037
+0000002b
+00000022
+0000001a
+00000014
+0000000f
+0000000b
+00000009
+00000006
+00000005
+00000003
+00000003
+00000002
+00000001
+00000001
+00000000
+00000000
+00000000
+00000000
+0000ffff
+0000ffff
+0000fffe
+0000fffe
+0000fffd
+0000fffb
+0000fffa
+0000fff7
+0000fff5
+0000fff1
+0000ffec
+0000ffe5
+0000ffdd
+0000ffd3
+0000ffc6
+0000ffb6
+0000ffa3
+0000ff8a
+0000ff6d
+0000ff4a
+0000ff20
+0000feee
+0000feb4
+0000fe71
+0000fe24
+0000fdcc
+0000fd6a
+0000fcfe
+0000fc87
+0000fc07
+0000fb7f
+0000faf1
+0000fa5f
+0000f9cd
+0000f93e
+0000f8b8
+0000f83e
+0000f7d6
+0000f787
+0000f756
+0000f749
+0000f766
+0000f7b2
+0000f831
+0000f8e6
+0000f9d3
+0000faf8
+0000fc55
+0000fde4
+0000ffa2
+00000186
+00000388
+0000059c
+000007b6
+000009ca
+00000bca
+00000da7
+00000f56
+000010c9
+000011f5
+000012d3
+0000135a
+00001388
+0000135a
+000012d3
+000011f5
+000010c9
+00000f56
+00000da7
+00000bca
+000009ca
+000007b6
+0000059c
+00000388
+00000186
+0000ffa2
+0000fde4
+0000fc55
+0000faf8
+0000f9d3
+0000f8e6
+0000f831
+0000f7b2
+0000f766
+0000f749
+0000f756
+0000f787
+0000f7d6
+0000f83e
+0000f8b8
+0000f93e
+0000f9cd
+0000fa5f
+0000faf1
+0000fb7f
+0000fc07
+0000fc87
+0000fcfe
+0000fd6a
+0000fdcc
+0000fe24
+0000fe71
+0000feb4
+0000feee
+0000ff20
+0000ff4a
+0000ff6d
+0000ff8a
+0000ffa3
+0000ffb6
+0000ffc6
+0000ffd3
+0000ffdd
+0000ffe5
+0000ffec
+0000fff1
+0000fff5
+0000fff7
+0000fffa
+0000fffb
+0000fffd
+0000fffe
+0000fffe
+0000ffff
+0000ffff
+00000000
+00000000
+00000000
+00000000
+00000001
+00000001
+00000002
+00000003
+00000003
+00000005
+00000006
+00000009
+0000000b
+0000000f
+00000014
+0000001a
+00000022
+0000002b
+00000037
+00000046
+00000058
+0000006e
+00000089
+000000a8
+000000cd
+000000f9
+0000012b
+00000165
+000001a7
+000001f0
+00000242
+0000029b
+000002fb
+00000361
+000003cc
+00000439
+000004a6
+00000511
+00000576
+000005d2
+0000061f
+0000065b
+0000067f
+00000689
+00000673
+0000063b
+000005dc
+00000554
+000004a2
+000003c6
+000002c0
+00000195
+00000047
+0000fedb
+0000fd5a
+0000fbcb
+0000fa37
+0000f8a8
+0000f729
+0000f5c2
+0000f480
+0000f369
+0000f288
+0000f1e2
+0000f17c
+00000bb8
+00000bb4
+00000baa
+00000b98
+00000b7e
+00000b5e
+00000b37
+00000b09
+00000ad4
+00000a98
+00000a56
+00000a0d
+000009be
+0000096a
+0000090f
+000008af
+00000849
+000007df
+0000076f
+000006fb
+00000683
+00000606
+00000586
+00000503
+0000047c
+000003f3
+00000367
+000002d9
+00000249
+000001b8
+00000126
+00000093
+00000000
+0000ff6d
+0000feda
+0000fe48
+0000fdb7
+0000fd27
+0000fc99
+0000fc0d
+0000fb84
+0000fafd
+0000fa7a
+0000f9fa
+0000f97d
+0000f905
+0000f891
+0000f821
+0000f7b7
+0000f751
+0000f6f1
+0000f696
+0000f642
+0000f5f3
+0000f5aa
+0000f568
+0000f52c
+0000f4f7
+0000f4c9
+0000f4a2
+0000f482
+0000f468
+0000f456
+0000f44c
+0000f448
+0000f44c
+0000f456
+0000f468
+0000f482
+0000f4a2
+0000f4c9
+0000f4f7
+0000f52c
+0000f568
+0000f5aa
+0000f5f3
+0000f642
+0000f696
+0000f6f1
+0000f751
+0000f7b7
+0000f821
+0000f891
+0000f905
+0000f97d
+0000f9fa
+0000fa7a
+0000fafd
+0000fb84
+0000fc0d
+0000fc99
+0000fd27
+0000fdb7
+0000fe48
+0000feda
+0000ff6d
+00000000
+00000093
+00000126
+000001b8
+00000249
+000002d9
+00000367
+000003f3
+0000047c
+00000503
+00000586
+00000606
+00000683
+000006fb
+0000076f
+000007df
+00000849
+000008af
+0000090f
+0000096a
+000009be
+00000a0d
+00000a56
+00000a98
+00000ad4
+00000b09
+00000b37
+00000b5e
+00000b7e
+00000b98
+00000baa
+00000bb4
+00000bb8
+00000bb4
+00000baa
+00000b98
+00000b7e
+00000b5e
+00000b37
+00000b09
+00000ad4
+00000a98
+00000a56
+00000a0d
+000009be
+0000096a
+0000090f
+000008af
+00000849
+000007df
+0000076f
+000006fb
+00000683
+00000606
+00000586
+00000503
+0000047c
+000003f3
+00000367
+000002d9
+00000249
+000001b8
+00000126
+00000093
+00000000
+0000ff6d
+0000feda
+0000fe48
+0000fdb7
+0000fd27
+0000fc99
+0000fc0d
+0000fb84
+0000fafd
+0000fa7a
+0000f9fa
+0000f97d
+0000f905
+0000f891
+0000f821
+0000f7b7
+0000f751
+0000f6f1
+0000f696
+0000f642
+0000f5f3
+0000f5aa
+0000f568
+0000f52c
+0000f4f7
+0000f4c9
+0000f4a2
+0000f482
+0000f468
+0000f456
+0000f44c
+0000f448
+0000f44c
+0000f456
+0000f468
+0000f482
+0000f4a2
+0000f4c9
+0000f4f7
+0000f52c
+0000f568
+0000f5aa
+0000f5f3
+0000f642
+0000f696
+0000f6f1
+0000f751
+0000f7b7
+0000f821
+0000f891
+0000f905
+0000f97d
+0000f9fa
+0000fa7a
+0000fafd
+0000fb84
+0000fc0d
+0000fc99
+0000fd27
+0000fdb7
+0000fe48
+0000feda
+0000ff6d
+00000000
+00000093
+00000126
+000001b8
+00000249
+000002d9
+00000367
+000003f3
+0000047c
+00000503
+00000586
+00000606
+00000683
+000006fb
+0000076f
+000007df
+00000849
+000008af
+0000090f
+0000096a
+000009be
+00000a0d
+00000a56
+00000a98
+00000ad4
+00000b09
+00000b37
+00000b5e
+00000b7e
+00000b98
+00000baa
+00000bb4
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
diff -ruN a/tests/cases/confidence_threshold.seg.hex b/tests/cases/confidence_threshold.seg.hex
--- a/tests/cases/confidence_threshold.seg.hex
+++ b/tests/cases/confidence_threshold.seg.hex
@@ -0,0 +1,4 @@
+// Generated by model/gen_cases.py (python3 model/gen_cases.py); do not edit.
+a500000100000280
+0000000028000280
+ffffffffffffffff
diff -ruN a/tests/cases/confidence_threshold.stim.hex b/tests/cases/confidence_threshold.stim.hex
--- a/tests/cases/confidence_threshold.stim.hex
+++ b/tests/cases/confidence_threshold.stim.hex
@@ -0,0 +1,35 @@
+// Generated by model/gen_cases.py (python3 model/gen_cases.py); do not edit.
+a500000100000020
+0f00000000000001
+0600002400000000
+07000000fff00200
+0100007000000000
+0800000100100080
+0f00000000000002
+050000245a5a5a6f
+060000240000006f
+0100604000000000
+0800000100100100
+0f00000000000003
+05000024ffffffff
+06000024000000ff
+0100a04000000000
+0800000100100180
+0f00000000000004
+0500002400000001
+0100e02000000000
+08000001001001c0
+0f00000000000005
+0500002400000000
+0101006000000000
+12000000000001e7
+05000024000000c8
+06000024000000c8
+1300000000000000
+0800000100100280
+1000000000000000
+0a00001090000109
+0b00000000000000
+06000024000000c8
+07000000fff00200
+0000000000000000
