diff -ru a/rtl/aed_clock_reset.sv b/rtl/aed_clock_reset.sv
--- a/rtl/aed_clock_reset.sv
+++ b/rtl/aed_clock_reset.sv
@@ -11,6 +11,7 @@
   output logic               axi_phase,
   output logic               core_reset,
   output logic               core_reset_copy,
+  output logic               core_reset_tail,
   output logic               axi_reset,
   output logic [COLUMNS-1:0] tile_reset_n
 );
@@ -18,6 +19,7 @@
   logic core_retimed_n;
   logic core_reset_n;
   logic core_reset_previous;
+  logic [1:0] core_reset_later;
   logic aclk_enable;
   logic aclk_enable_next;
   logic axi_reset_n;
@@ -48,6 +50,15 @@
     core_reset_previous <= core_reset;
   end
 
+  // mark the three clk cycles after the core reset, for LANE_ENABLE (release 1.3)
+  // aclk has a known edge only from the third clk edge after the core reset's last one, since the aclk enable
+  // keeps its phase through the reset; LANE_ENABLE, which is on aclk, takes its reset value again there.
+  always_ff @(posedge clk) begin
+    core_reset_later <= {core_reset_later[0], core_reset_previous};
+  end
+
+  assign core_reset_tail = !core_reset && (core_reset_previous || (|core_reset_later));
+
   // toggle the aclk enable
   // The enable is forced low only at the edges of the core reset, never by its level, so that aclk keeps
   // running through the reset and a forced low can only stretch an aclk period to three clk cycles.
diff -ru a/rtl/aed_counters.sv b/rtl/aed_counters.sv
--- a/rtl/aed_counters.sv
+++ b/rtl/aed_counters.sv
@@ -12,6 +12,7 @@
   input  logic                               result_fail,
   input  logic [LANES-1:0]                   result_winner,
   input  logic [LANES-1:0]                   lane_consistent,
+  input  logic [LANES-1:0]                   lane_enable,
   input  logic                               overrun,
   output logic [LANES-1:0][COUNTER_BITS-1:0] win_count,
   output logic [LANES-1:0][COUNTER_BITS-1:0] lane_fail_count,
@@ -48,7 +49,7 @@
     end else begin
       for (int lane = 0; lane < LANES; lane++) begin
         win_count[lane] <= win_count[lane] + COUNTER_BITS'(result_valid && !result_fail && result_winner[lane]);
-        lane_fail_count[lane] <= lane_fail_count[lane] + COUNTER_BITS'(result_valid && !lane_consistent[lane]);
+        lane_fail_count[lane] <= lane_fail_count[lane] + COUNTER_BITS'(result_valid && lane_enable[lane] && !lane_consistent[lane]);
       end
       decode_count <= decode_count + COUNTER_BITS'(result_valid);
       failure_count <= failure_count + COUNTER_BITS'(result_valid && result_fail);
diff -ru a/rtl/aed_register_file.sv b/rtl/aed_register_file.sv
--- a/rtl/aed_register_file.sv
+++ b/rtl/aed_register_file.sv
@@ -3,9 +3,11 @@
 module aed_register_file import aed_pkg::*; (
   input  logic                   aclk,
   input  logic                   axi_reset,
+  input  logic                   core_reset,
+  input  logic                   core_reset_tail,
   input  logic                   scan_en,
   input  logic                   write_enable,
-  // Address bits 1 and 0, the upper data bits and strobes 3 to 1 select no field.
+  // Address bits 1 and 0, the upper data bits and strobes 3 and 2 select no field.
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [7:0]             write_address,
   input  logic [31:0]            write_data,
@@ -24,7 +26,8 @@
   output logic [3:0]             prior,
   output logic [LANES-1:0][3:0]  shift_x,
   output logic [LANES-1:0][2:0]  shift_y,
-  output logic                   clear_pending
+  output logic                   clear_pending,
+  output logic [LANES-1:0]       lane_enable
 );
 
   localparam int ID_WORD = 0;
@@ -37,8 +40,9 @@
   localparam int DECODES_WORD = LANE_FAIL_WORD + LANES;
   localparam int FAILURES_WORD = DECODES_WORD + 1;
   localparam int OVERRUNS_WORD = FAILURES_WORD + 1;
+  localparam int LANE_ENABLE_WORD = OVERRUNS_WORD + 1;
   localparam int WORDS = 64;
-  localparam logic [31:0] IDENTIFICATION = {8'd0, 8'(ITERATIONS), 8'(CHECK_UNITS), 8'(LANES)};
+  localparam logic [31:0] IDENTIFICATION = {8'd1, 8'(ITERATIONS), 8'(CHECK_UNITS), 8'(LANES)};
   localparam logic [3:0] PRIOR_RESET = 4'd4;
 
   logic [5:0]             write_word;
@@ -47,6 +51,9 @@
   logic                   prior_select;
   logic [LANES-1:0]       shift_select;
   logic                   shift_legal;
+  logic                   lane_enable_select;
+  logic [LANES-1:0]       lane_enable_merged;
+  logic                   lane_enable_legal;
   logic                   register_clk;
   logic [WORDS-1:0][31:0] register_view;
 
@@ -61,14 +68,23 @@
     end
   end
 
+  assign lane_enable_select = (write_word == 6'(LANE_ENABLE_WORD));
   assign shift_legal = (write_data[3:0] < 4'(TORUS_X)) && (write_data[6:4] < 3'(TORUS_Y));
-  assign write_error = !(control_select || prior_select || (|shift_select))
-                    || ((|shift_select) && write_strobe[0] && !shift_legal);
+
+  // merge the strobed bytes, and refuse a mask with no lane
+  assign lane_enable_merged[7:0] = write_strobe[0] ? write_data[7:0] : lane_enable[7:0];
+  assign lane_enable_merged[LANES-1:8] = write_strobe[1] ? write_data[LANES-1:8] : lane_enable[LANES-1:8];
+  assign lane_enable_legal = |lane_enable_merged;
+
+  assign write_error = !(control_select || prior_select || (|shift_select) || lane_enable_select)
+                    || ((|shift_select) && write_strobe[0] && !shift_legal)
+                    || (lane_enable_select && !lane_enable_legal);
 
   // gate the writable registers
+  // The core reset and the cycles after it open the gate too, because LANE_ENABLE is reset by rst_n alone.
   aed_clock_gate u_register_gate (
     .clk         (aclk),
-    .enable      (write_enable || axi_reset),
+    .enable      (write_enable || axi_reset || core_reset || core_reset_tail),
     .test_enable (scan_en),
     .gated_clk   (register_clk)
   );
@@ -94,6 +110,18 @@
     end
   end
 
+  // write the lane mask
+  // LANE_ENABLE keeps its value through axi_rst_n, so that a lane taken out at test stays out.
+  always_ff @(posedge register_clk) begin
+    if (core_reset) begin
+      lane_enable <= '1;
+    end else if (write_enable && lane_enable_select && lane_enable_legal) begin
+      lane_enable <= lane_enable_merged;
+    end else if (core_reset_tail) begin
+      lane_enable <= '1;
+    end
+  end
+
   // hold CLEAR for one aclk period
   always_ff @(posedge aclk) begin
     clear_pending <= write_enable && control_select && write_strobe[0] && write_data[0];
@@ -113,10 +141,11 @@
     register_view[DECODES_WORD] = decode_count;
     register_view[FAILURES_WORD] = failure_count;
     register_view[OVERRUNS_WORD] = overrun_count;
+    register_view[LANE_ENABLE_WORD] = {20'd0, lane_enable};
   end
 
   assign read_word = read_address[7:2];
   assign read_data = register_view[read_word];
-  assign read_error = (read_word > 6'(OVERRUNS_WORD));
+  assign read_error = (read_word > 6'(LANE_ENABLE_WORD));
 
 endmodule
diff -ru a/rtl/aed_selector.sv b/rtl/aed_selector.sv
--- a/rtl/aed_selector.sv
+++ b/rtl/aed_selector.sv
@@ -3,6 +3,7 @@
 module aed_selector import aed_pkg::*; (
   input  logic                              clk,
   input  logic                              core_reset,
+  input  logic [LANES-1:0]                  lane_enable,
   input  logic [LANES-1:0]                  lane_done,
   input  logic [LANES-1:0]                  lane_consistent,
   input  logic [LANES-1:0][WEIGHT_BITS-1:0] lane_weight,
@@ -36,6 +37,8 @@
   logic [LANES-1:0]       winner;
   logic                   fail;
   logic [WEIGHT_BITS-1:0] winner_weight;
+  logic [LANES-1:0]       first_enabled;
+  logic [WEIGHT_BITS-1:0] first_weight;
   logic                   select_valid;
   logic [LANES-1:0]       select;
   logic [WEIGHT_BITS-1:0] select_weight;
@@ -51,9 +54,10 @@
   endfunction
 
   // order lanes by consistency, then weight
+  // A disabled lane takes the key of an inconsistent one.
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
-      lane_key[lane] = {!lane_consistent[lane], lane_weight[lane]};
+      lane_key[lane] = {!(lane_consistent[lane] && lane_enable[lane]), lane_weight[lane]};
     end
   end
 
@@ -66,12 +70,12 @@
     end
   end
 
-  // qualify the result once all twelve lanes are done
+  // qualify the result once every enabled lane is done
   always_ff @(posedge clk) begin
     if (core_reset) begin
       group_valid <= 1'b0;
     end else begin
-      group_valid <= &lane_done;
+      group_valid <= &(lane_done | ~lane_enable);
     end
   end
 
@@ -91,12 +95,20 @@
     end
   end
 
-  // fall back to lane 0 when no lane is consistent
+  // fall back to the lowest enabled lane when no enabled lane is consistent
   assign fail = group_best[0].key[KEY_BITS-1] && group_best[1].key[KEY_BITS-1] && group_best[2].key[KEY_BITS-1];
+  assign first_enabled = lane_enable & ~(lane_enable - LANES'(1));
+
+  always_comb begin
+    first_weight = '0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      first_weight |= ({WEIGHT_BITS{first_enabled[lane]}} & lane_weight[lane]);
+    end
+  end
 
   always_ff @(posedge clk) begin
-    select <= fail ? LANES'(1) : winner;
-    select_weight <= fail ? lane_weight[0] : winner_weight;
+    select <= fail ? first_enabled : winner;
+    select_weight <= fail ? first_weight : winner_weight;
     select_fail <= fail;
   end
 
diff -ru a/rtl/aed_syndrome_input.sv b/rtl/aed_syndrome_input.sv
--- a/rtl/aed_syndrome_input.sv
+++ b/rtl/aed_syndrome_input.sv
@@ -11,12 +11,14 @@
   input  logic [3:0]                     prior,
   input  logic [LANES-1:0][3:0]          shift_x,
   input  logic [LANES-1:0][2:0]          shift_y,
+  input  logic [LANES-1:0]               lane_enable,
   output logic [COLUMNS-1:0]             column_start,
   output logic [COLUMNS-1:0][CHECKS-1:0] column_syndrome,
   output logic [COLUMNS-1:0][3:0]        column_prior,
   output logic [LANES-1:0][3:0]          lane_shift_x,
   output logic [LANES-1:0][2:0]          lane_shift_y,
   output logic [7:0]                     decode_tag,
+  output logic [LANES-1:0]               decode_lane_enable,
   output logic                           overrun,
   output logic                           busy
 );
@@ -84,6 +86,16 @@
     end
   end
 
+  // copy the lane mask for the decode
+  // The copy is reset, so that the done qualifier and cor_valid are defined whatever scan left in it.
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      decode_lane_enable <= '1;
+    end else if (accept) begin
+      decode_lane_enable <= lane_enable;
+    end
+  end
+
   // broadcast start, syndrome and prior, one copy per column next to its two tiles
   for (genvar column = 0; column < COLUMNS; column++) begin : g_column
     (* keep *)
diff -ru a/rtl/aed_top.sv b/rtl/aed_top.sv
--- a/rtl/aed_top.sv
+++ b/rtl/aed_top.sv
@@ -41,9 +41,13 @@
   logic                                   aclk;
   logic                                   core_reset;
   logic                                   core_reset_copy;
+  logic                                   core_reset_tail;
   logic                                   axi_reset;
   logic [COLUMNS-1:0]                     tile_reset_n;
   logic [COLUMNS-1:0]                     column_start;
+  logic [LANES-1:0]                       lane_enable;
+  logic [LANES-1:0]                       decode_lane_enable;
+  logic [LANES-1:0]                       lane_start;
   logic [COLUMNS-1:0][CHECKS-1:0]         column_syndrome;
   logic [COLUMNS-1:0][3:0]                column_prior;
   logic [LANES-1:0][3:0]                  lane_shift_x;
@@ -87,6 +91,7 @@
     .axi_phase    (axi_phase),
     .core_reset   (core_reset),
     .core_reset_copy (core_reset_copy),
+    .core_reset_tail (core_reset_tail),
     .axi_reset    (axi_reset),
     .tile_reset_n (tile_reset_n)
   );
@@ -101,22 +106,31 @@
     .prior           (prior),
     .shift_x         (shift_x),
     .shift_y         (shift_y),
+    .lane_enable     (lane_enable),
     .column_start    (column_start),
     .column_syndrome (column_syndrome),
     .column_prior    (column_prior),
     .lane_shift_x    (lane_shift_x),
     .lane_shift_y    (lane_shift_y),
     .decode_tag      (decode_tag),
+    .decode_lane_enable (decode_lane_enable),
     .overrun         (overrun),
     .busy            (busy)
   );
 
+  // start only the enabled lanes of each column
+  always_comb begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      lane_start[lane] = column_start[lane / 2] && decode_lane_enable[lane];
+    end
+  end
+
   // decode in twelve lanes, lane 2k in the lower and lane 2k + 1 in the upper row of column k
   // Top scan chain k threads the six chains of tile k in series.
   aed_tile u_tile_0 (
     .clk        (clk),
     .rst_n      (tile_reset_n[0]),
-    .start      (column_start[0]),
+    .start      (lane_start[0]),
     .syn_bits   (column_syndrome[0]),
     .shift_x    (lane_shift_x[0]),
     .shift_y    (lane_shift_y[0]),
@@ -134,7 +148,7 @@
   aed_tile u_tile_1 (
     .clk        (clk),
     .rst_n      (tile_reset_n[0]),
-    .start      (column_start[0]),
+    .start      (lane_start[1]),
     .syn_bits   (column_syndrome[0]),
     .shift_x    (lane_shift_x[1]),
     .shift_y    (lane_shift_y[1]),
@@ -152,7 +166,7 @@
   aed_tile u_tile_2 (
     .clk        (clk),
     .rst_n      (tile_reset_n[1]),
-    .start      (column_start[1]),
+    .start      (lane_start[2]),
     .syn_bits   (column_syndrome[1]),
     .shift_x    (lane_shift_x[2]),
     .shift_y    (lane_shift_y[2]),
@@ -170,7 +184,7 @@
   aed_tile u_tile_3 (
     .clk        (clk),
     .rst_n      (tile_reset_n[1]),
-    .start      (column_start[1]),
+    .start      (lane_start[3]),
     .syn_bits   (column_syndrome[1]),
     .shift_x    (lane_shift_x[3]),
     .shift_y    (lane_shift_y[3]),
@@ -188,7 +202,7 @@
   aed_tile u_tile_4 (
     .clk        (clk),
     .rst_n      (tile_reset_n[2]),
-    .start      (column_start[2]),
+    .start      (lane_start[4]),
     .syn_bits   (column_syndrome[2]),
     .shift_x    (lane_shift_x[4]),
     .shift_y    (lane_shift_y[4]),
@@ -206,7 +220,7 @@
   aed_tile u_tile_5 (
     .clk        (clk),
     .rst_n      (tile_reset_n[2]),
-    .start      (column_start[2]),
+    .start      (lane_start[5]),
     .syn_bits   (column_syndrome[2]),
     .shift_x    (lane_shift_x[5]),
     .shift_y    (lane_shift_y[5]),
@@ -224,7 +238,7 @@
   aed_tile u_tile_6 (
     .clk        (clk),
     .rst_n      (tile_reset_n[3]),
-    .start      (column_start[3]),
+    .start      (lane_start[6]),
     .syn_bits   (column_syndrome[3]),
     .shift_x    (lane_shift_x[6]),
     .shift_y    (lane_shift_y[6]),
@@ -242,7 +256,7 @@
   aed_tile u_tile_7 (
     .clk        (clk),
     .rst_n      (tile_reset_n[3]),
-    .start      (column_start[3]),
+    .start      (lane_start[7]),
     .syn_bits   (column_syndrome[3]),
     .shift_x    (lane_shift_x[7]),
     .shift_y    (lane_shift_y[7]),
@@ -260,7 +274,7 @@
   aed_tile u_tile_8 (
     .clk        (clk),
     .rst_n      (tile_reset_n[4]),
-    .start      (column_start[4]),
+    .start      (lane_start[8]),
     .syn_bits   (column_syndrome[4]),
     .shift_x    (lane_shift_x[8]),
     .shift_y    (lane_shift_y[8]),
@@ -278,7 +292,7 @@
   aed_tile u_tile_9 (
     .clk        (clk),
     .rst_n      (tile_reset_n[4]),
-    .start      (column_start[4]),
+    .start      (lane_start[9]),
     .syn_bits   (column_syndrome[4]),
     .shift_x    (lane_shift_x[9]),
     .shift_y    (lane_shift_y[9]),
@@ -296,7 +310,7 @@
   aed_tile u_tile_10 (
     .clk        (clk),
     .rst_n      (tile_reset_n[5]),
-    .start      (column_start[5]),
+    .start      (lane_start[10]),
     .syn_bits   (column_syndrome[5]),
     .shift_x    (lane_shift_x[10]),
     .shift_y    (lane_shift_y[10]),
@@ -314,7 +328,7 @@
   aed_tile u_tile_11 (
     .clk        (clk),
     .rst_n      (tile_reset_n[5]),
-    .start      (column_start[5]),
+    .start      (lane_start[11]),
     .syn_bits   (column_syndrome[5]),
     .shift_x    (lane_shift_x[11]),
     .shift_y    (lane_shift_y[11]),
@@ -336,6 +350,7 @@
   aed_selector u_selector (
     .clk             (clk),
     .core_reset      (core_reset),
+    .lane_enable     (decode_lane_enable),
     .lane_done       (lane_done),
     .lane_consistent (lane_consistent),
     .lane_weight     (lane_weight),
@@ -380,6 +395,8 @@
   aed_register_file u_register_file (
     .aclk            (aclk),
     .axi_reset       (axi_reset),
+    .core_reset      (core_reset),
+    .core_reset_tail (core_reset_tail),
     .scan_en         (scan_en),
     .write_enable    (write_enable),
     .write_address   (s_axi_awaddr),
@@ -398,7 +415,8 @@
     .prior           (prior),
     .shift_x         (shift_x),
     .shift_y         (shift_y),
-    .clear_pending   (clear_pending)
+    .clear_pending   (clear_pending),
+    .lane_enable     (lane_enable)
   );
 
   // count results and overruns
@@ -412,6 +430,7 @@
     .result_fail     (result_fail),
     .result_winner   (result_winner),
     .lane_consistent (lane_consistent),
+    .lane_enable     (decode_lane_enable),
     .overrun         (overrun),
     .win_count       (win_count),
     .lane_fail_count (lane_fail_count),
