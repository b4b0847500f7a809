--- a/tb/aed_top_tb.sv
+++ b/tb/aed_top_tb.sv
@@ -18,6 +18,8 @@
   localparam int NO_SYNDROME = 99;
   localparam int AXI_RESET_SETTLE = 24;
   localparam int ERROR_LIMIT = 200;
+  localparam int MAX_COUNTER_ROWS = 64;
+  localparam logic [11:0] ALL_LANES = 12'hFFF;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -29,6 +31,7 @@
   localparam logic [7:0] DECODES_ADDRESS = 8'hA0;
   localparam logic [7:0] FAILURES_ADDRESS = 8'hA4;
   localparam logic [7:0] OVERRUNS_ADDRESS = 8'hA8;
+  localparam logic [7:0] LANE_ENABLE_ADDRESS = 8'hAC;
 
   localparam int PENDING = 0;
   localparam int DONE = 1;
@@ -38,6 +41,7 @@
   typedef enum int {ACCEPTED, DROPPED, IGNORED} outcome_t;
 
   typedef struct packed {
+    logic [11:0]           mask;
     logic [3:0]            prior;
     logic [LANES-1:0][6:0] shift;
     logic [71:0]           syndrome;
@@ -57,6 +61,7 @@
     logic [143:0] bits;
     logic [11:0]  consistent;
     logic [3:0]   winner;
+    logic [11:0]  mask;
     int           label;
     bit           at_peak;
   } expected_t;
@@ -102,6 +107,11 @@
     int counter;
   } increment_t;
 
+  typedef struct {
+    int          edge_number;
+    logic [11:0] value;
+  } lane_event_t;
+
   // Design ports
   logic         clk = 1'b0;
   logic         rst_n = 1'b0;
@@ -203,7 +213,8 @@
   vector_t   vectors[$];
   int        file_first[string];
   int        file_size[string];
-  logic [339:0] load_buffer [MAX_ROWS];
+  logic [351:0] load_buffer [MAX_ROWS];
+  logic [39:0]  counter_buffer [MAX_COUNTER_ROWS];
 
   expected_t expected[$];
   int        last_accepted = -NEVER;
@@ -217,6 +228,10 @@
   increment_t      increments[$];
   int              clear_edges[$];
   int              pending_clears[$];
+  lane_event_t     lane_events[$];
+  int              lane_reset_first[$];
+  int              lane_reset_last[$];
+  int              file_counters[int];
 
   int core_window_start[$];
   int core_window_end[$];
@@ -360,8 +375,9 @@
   end
 
   // Vector files
-  function automatic vector_t unpack_row(logic [339:0] row);
+  function automatic vector_t unpack_row(logic [351:0] row, bit masked);
     vector_t v;
+    v.mask = masked ? row[351:340] : ALL_LANES;
     v.prior = row[339:336];
     for (int k = 0; k < LANES; k++) v.shift[k] = row[252 + 7 * k +: 7];
     v.syndrome = row[251:180];
@@ -375,7 +391,7 @@
   endfunction
 
   // Files that are missing are reported when a test needs them
-  function automatic void load_file(string name);
+  function automatic void load_file(string name, bit masked = 0);
     string path = {"tests/cases/", name};
     int handle;
     int rows = 0;
@@ -388,11 +404,11 @@
     file_first[name] = vectors.size();
     for (int i = 0; i < MAX_ROWS; i++) begin
       if (load_buffer[i] == '1) ended = 1;
-      else if (ended || load_buffer[i][2:0] != 3'b000) begin
+      else if (ended || load_buffer[i][2:0] != 3'b000 || (!masked && load_buffer[i][351:340] != 0)) begin
         report_error($sformatf("%s row %0d is not in the vector format", name, i));
         return;
       end else begin
-        vectors.push_back(unpack_row(load_buffer[i]));
+        vectors.push_back(unpack_row(load_buffer[i], masked));
         rows++;
       end
     end
@@ -410,6 +426,27 @@
   function automatic void load_files();
     string names[$] = '{"workload.hex", "r1_sequence.hex", "priors.hex", "shifts.hex", "ties.hex", "lanes.hex"};
     while (names.size() > 0) load_file(names.pop_front());
+    load_file("lane_enable/lane_masks.hex", 1);
+  endfunction
+
+  // Counter values that the model gives for a vector file, by register address
+  function automatic void load_counter_file(string name);
+    string path = {"tests/cases/", name};
+    int handle;
+    handle = $fopen(path, "r");
+    if (handle == 0) begin
+      report_error({"cannot read the counter file ", path});
+      return;
+    end
+    $fclose(handle);
+    foreach (counter_buffer[i]) counter_buffer[i] = '1;
+    $readmemh(path, counter_buffer);
+    for (int i = 0; i < MAX_COUNTER_ROWS && counter_buffer[i] != '1; i++) begin
+      if (counter_index(counter_buffer[i][39:32]) < 0) report_error($sformatf("%s row %0d names no counter", name, i));
+      else file_counters[int'(counter_buffer[i][39:32])] = int'(counter_buffer[i][31:0]);
+    end
+    if (file_counters.size() == 0) report_error({"no counters in ", path});
+    note($sformatf("loaded %0d counter values from %s", file_counters.size(), path));
   endfunction
 
   function automatic bit need_file(string name);
@@ -424,12 +461,30 @@
         report_error($sformatf("%s row %0d: lane %0d shift out of range", name, row, k));
     if ($countones(v.bits) != int'(v.weight))
       report_error($sformatf("%s row %0d: weight %0d does not match the correction", name, row, v.weight));
-    if (v.fail && (v.consistent != 0 || v.winner != 0))
-      report_error($sformatf("%s row %0d: a failed decode with a consistent lane or a winner", name, row));
+    if (v.mask == 0)
+      report_error($sformatf("%s row %0d: no lane enabled", name, row));
+    if ((v.consistent & ~v.mask) != 0)
+      report_error($sformatf("%s row %0d: a disabled lane is marked consistent", name, row));
+    if (v.fail && (v.consistent != 0 || v.winner != lowest_lane(v.mask)))
+      report_error($sformatf("%s row %0d: a failed decode with a consistent lane or not the lowest enabled lane", name, row));
     if (!v.fail && (v.winner > 11 || !v.consistent[v.winner]))
       report_error($sformatf("%s row %0d: the winner is not a consistent lane", name, row));
   endfunction
 
+  function automatic logic [3:0] lowest_lane(logic [11:0] mask);
+    for (int k = 0; k < LANES; k++) if (mask[k]) return 4'(k);
+    return 4'd0;
+  endfunction
+
+  // A mask that keeps the winner leaves the result as it was and clears the disabled lanes' flags
+  function automatic bit masked_vector(vector_t v, logic [11:0] mask, output vector_t masked);
+    masked = v;
+    if (v.fail || v.mask != ALL_LANES || !mask[v.winner]) return 0;
+    masked.mask = mask;
+    masked.consistent = v.consistent & mask;
+    return 1;
+  endfunction
+
   function automatic vector_t vector_at(string name, int row);
     return vectors[file_first[name] + (row % file_size[name])];
   endfunction
@@ -443,6 +498,7 @@
     entry.bits = v.bits;
     entry.consistent = v.consistent;
     entry.winner = v.winner;
+    entry.mask = v.mask;
     entry.label = label;
     entry.at_peak = 0;
     return entry;
@@ -505,6 +561,7 @@
     if (counter == DECODES_COUNTER) return "DECODES";
     if (counter == FAILURES_COUNTER) return "FAILURES";
     if (counter == OVERRUNS_COUNTER) return "OVERRUNS";
+    if (word == LANE_ENABLE_ADDRESS) return "LANE_ENABLE";
     return $sformatf("undefined 0x%02h", word);
   endfunction
 
@@ -525,6 +582,40 @@
     return register_before(index, NEVER);
   endfunction
 
+  function automatic logic [11:0] lane_enable_before(int e);
+    logic [11:0] value = ALL_LANES;
+    int best = -NEVER;
+    foreach (lane_events[i])
+      if (lane_events[i].edge_number < e && lane_events[i].edge_number >= best) begin
+        best = lane_events[i].edge_number;
+        value = lane_events[i].value;
+      end
+    return value;
+  endfunction
+
+  function automatic logic [11:0] lane_enable_latest();
+    return lane_enable_before(NEVER);
+  endfunction
+
+  // The core reset reaches LANE_ENABLE at an aclk edge from F + 2 to F + 4, so a read there may return
+  // either value. A write from F + 1 to E1 + 4 is overridden by the reset and its response is not judged.
+  function automatic bit lane_read_uncertain(int e);
+    foreach (lane_reset_first[i]) if (e > lane_reset_first[i] && e <= lane_reset_first[i] + 3) return 1;
+    return 0;
+  endfunction
+
+  function automatic bit lane_write_lost(int e);
+    foreach (lane_reset_first[i]) if (e >= lane_reset_first[i] && e <= lane_reset_last[i]) return 1;
+    return 0;
+  endfunction
+
+  function automatic bit in_axi_reset(int e);
+    foreach (axi_window_start[i])
+      if (e >= axi_window_start[i] && (axi_window_end[i] == NEVER || e <= axi_window_end[i] - AXI_RESET_SETTLE))
+        return 1;
+    return 0;
+  endfunction
+
   function automatic int counter_before(int counter, int e);
     int last_clear = -NEVER;
     int count = 0;
@@ -586,6 +677,9 @@
       known = !in_axi_window(e);
     end else if (counter >= 0) begin
       value = counter_before(counter, e);
+    end else if (word == LANE_ENABLE_ADDRESS) begin
+      value = {20'b0, lane_enable_before(e)};
+      known = !lane_read_uncertain(e);
     end else begin
       response = SLVERR;
     end
@@ -607,11 +701,31 @@
         if (data[3:0] > 11 || data[6:4] > 5) transfers[id].expected_response = SLVERR;
         else register_events.push_back('{edge_number: e, index: index, value: data[6:0]});
       end
+    end else if (word == LANE_ENABLE_ADDRESS) begin
+      note_lane_write(id);
     end else begin
       transfers[id].expected_response = SLVERR;
     end
   endfunction
 
+  // LANE_ENABLE takes the bytes whose strobes are set, and refuses a merged value of 0
+  function automatic void note_lane_write(int id);
+    logic [31:0] data = transfers[id].data;
+    logic [3:0] strobe = transfers[id].strobe;
+    int e = transfers[id].handshake_edge;
+    logic [11:0] old = lane_enable_before(e);
+    logic [11:0] merged = {strobe[1] ? data[11:8] : old[11:8], strobe[0] ? data[7:0] : old[7:0]};
+    if (in_axi_reset(e)) report_error($sformatf("bench schedule: LANE_ENABLE written at edge %0d during axi_rst_n", e));
+    if (lane_write_lost(e)) begin
+      transfers[id].checkable = 0;
+      note($sformatf("LANE_ENABLE write at edge %0d meets rst_n, value and response not judged", e));
+    end else if (merged == 0) begin
+      transfers[id].expected_response = SLVERR;
+    end else begin
+      lane_events.push_back('{edge_number: e, value: merged});
+    end
+  endfunction
+
   // Reset control
   always @(posedge clk) begin
     #(reset_ps);
@@ -626,6 +740,7 @@
     end
     if (t == core_release_at) begin
       rst_n = 1'b1;
+      lane_reset_last[lane_reset_last.size() - 1] = t + 5;
       core_first_high = t + 1;
       first_allowed = t + 17;
       core_window_end[core_window_end.size() - 1] = t + 17;
@@ -662,6 +777,9 @@
     previous_correction_n = -1;
     core_window_start.push_back(t + 1);
     core_window_end.push_back(NEVER);
+    lane_events.push_back('{edge_number: t + 3, value: ALL_LANES});
+    lane_reset_first.push_back(t + 2);
+    lane_reset_last.push_back(NEVER);
     note("rst_n asserted");
   endfunction
 
@@ -823,10 +941,15 @@
     if (entry.fail) increments.push_back('{edge_number: t, counter: FAILURES_COUNTER});
     else increments.push_back('{edge_number: t, counter: int'(entry.winner)});
     for (int k = 0; k < LANES; k++)
-      if (!entry.consistent[k]) increments.push_back('{edge_number: t, counter: 12 + k});
+      if (entry.mask[k] && !entry.consistent[k]) increments.push_back('{edge_number: t, counter: 12 + k});
 
-    $display("[%0d] correction tag 0x%02h label %0d: latency %0d, fail %0b, lane %0d, weight %0d%s", t, cor_tag,
-             entry.label, measured, cor_fail, entry.winner, cor_weight,
+    // Every write is known by now, so the mask that the expectation assumed can be confirmed
+    if (lane_enable_before(entry.n + 1) !== entry.mask)
+      report_error($sformatf("bench schedule: tag 0x%02h expected with mask 0x%03h, LANE_ENABLE after edge %0d is 0x%03h",
+                             entry.tag, entry.mask, entry.n, lane_enable_before(entry.n + 1)));
+
+    $display("[%0d] correction tag 0x%02h label %0d mask 0x%03h: latency %0d, fail %0b, lane %0d, weight %0d%s", t,
+             cor_tag, entry.label, entry.mask, measured, cor_fail, entry.winner, cor_weight,
              (cor_bits === entry.bits && cor_weight === entry.weight && cor_fail === entry.fail
               && cor_tag === entry.tag) ? ", correct" : ", WRONG");
   endfunction
@@ -1167,7 +1290,7 @@
           if (done) begin
             s_axi_bready = 1'b0;
             transfer_status[id] = DONE;
-            if (transfers[id].response !== transfers[id].expected_response)
+            if (transfers[id].checkable && transfers[id].response !== transfers[id].expected_response)
               report_error($sformatf("write 0x%08h to %s strobe %04b: BRESP %02b, expected %02b", transfers[id].data,
                                      register_name(transfers[id].address), transfers[id].strobe,
                                      transfers[id].response, transfers[id].expected_response));
@@ -1349,6 +1472,7 @@
       read_register(shift_address(lane));
       lane++;
     end
+    read_register(LANE_ENABLE_ADDRESS);
   endtask
 
   // Decode scheduling: register programming and syndrome presentation in one process
@@ -1386,6 +1510,7 @@
           wait_transfer(issue_write(shift_address(lane), {25'b0, v.shift[lane]}, 4'hF, 0, 0));
         lane++;
       end
+      if (lane_enable_latest() != v.mask) wait_transfer(issue_write(LANE_ENABLE_ADDRESS, {20'b0, v.mask}, 4'hF, 0, 0));
 
       // Present at the earliest edge allowed
       if (mode != PROGRAM_ONLY) begin
@@ -1451,8 +1576,9 @@
     fork
       watch_counters();
     join_none
+    // Hold the peak rate from the second row, because the first may follow an earlier file's decodes
     while (row < count) begin
-      decode_vector(vector_at(name, row), row, peak);
+      decode_vector(vector_at(name, row), row, peak && row > 0);
       row++;
     end
     drain();
@@ -1480,6 +1606,8 @@
     core_window_end.push_back(NEVER);
     axi_window_start.push_back(0);
     axi_window_end.push_back(NEVER);
+    lane_reset_first.push_back(0);
+    lane_reset_last.push_back(NEVER);
     core_release_at = 16;
     axi_release_at = 16;
     wait (period_ps > 0);
@@ -1489,7 +1617,7 @@
     if (transfer_status[id] != DONE || transfers[id].response !== OKAY) stop_run("the ID register could not be read");
     id_value = transfers[id].data;
     check_units = int'(id_value[15:8]);
-    if (id_value[7:0] != 8'd12 || id_value[23:16] != 8'd12 || id_value[31:24] != 8'd0
+    if (id_value[7:0] != 8'd12 || id_value[23:16] != 8'd12 || id_value[31:24] != 8'd1
         || check_units < 6 || check_units > 12 || 72 % check_units != 0) begin
       report_error($sformatf("ID reads 0x%08h", id_value));
       stop_run($sformatf("ID register 0x%08h does not name a valid configuration", id_value));
@@ -1542,7 +1670,7 @@
     logic [31:0] data;
     logic [7:0] aliases [7] = '{8'h0D, 8'h0E, 8'h0F, 8'h13, 8'h3F, 8'hA3, 8'hFF};
     logic [6:0] out_of_range [7] = '{7'h0C, 7'h2D, 7'h5F, 7'h60, 7'h73, 7'h7F, 7'h6B};
-    logic [7:0] read_only [12] = '{8'h00, 8'h08, 8'h40, 8'h6C, 8'h70, 8'h9C, 8'hA0, 8'hA4, 8'hA8, 8'hAC, 8'hC0, 8'hFC};
+    logic [7:0] read_only [12] = '{8'h00, 8'h08, 8'h40, 8'h6C, 8'h70, 8'h9C, 8'hA0, 8'hA4, 8'hA8, 8'hB0, 8'hC0, 8'hFC};
     logic [3:0] strobes [6] = '{4'b1110, 4'b0000, 4'b0001, 4'b1110, 4'b0110, 4'b1110};
     logic [7:0] strobe_targets [6] = '{8'h0C, 8'h0C, 8'h0C, 8'h20, 8'h20, 8'h04};
     logic [31:0] strobe_data [6] = '{32'h3, 32'h4, 32'hFFFF_FF07, 32'h21, 32'h7F, 32'h1};
@@ -2299,6 +2427,535 @@
     finish_test();
   endtask
 
+  // Lane enable
+  task automatic start_watch();
+    watching = 1;
+    fork
+      watch_counters();
+    join_none
+  endtask
+
+  task automatic stop_watch();
+    watching = 0;
+    while (watch_running) tick();
+  endtask
+
+  task automatic read_value(logic [7:0] address, output logic [31:0] value);
+    int id = issue_read(address, 0, 0);
+    wait_transfer(id);
+    value = transfers[id].data;
+  endtask
+
+  task automatic write_lanes(logic [31:0] data, logic [3:0] strobe);
+    wait_transfer(issue_write(LANE_ENABLE_ADDRESS, data, strobe, 0, 0));
+  endtask
+
+  task automatic check_counter_sum();
+    logic [31:0] value;
+    logic [31:0] decodes;
+    logic [31:0] failures;
+    logic [31:0] wins = 0;
+    int lane = 0;
+    while (lane < LANES) begin
+      read_value(counter_address(lane), value);
+      wins += value;
+      lane++;
+    end
+    read_value(DECODES_ADDRESS, decodes);
+    read_value(FAILURES_ADDRESS, failures);
+    if (decodes !== failures + wins)
+      report_error($sformatf("DECODES %0d, FAILURES %0d and WIN_k summing to %0d", decodes, failures, wins));
+    else note($sformatf("DECODES %0d = FAILURES %0d + WIN_k %0d", decodes, failures, wins));
+  endtask
+
+  task automatic check_lane_counters(int lane);
+    logic [31:0] wins;
+    logic [31:0] fails;
+    read_value(counter_address(lane), wins);
+    read_value(counter_address(12 + lane), fails);
+    if (wins !== 0 || fails !== 0)
+      report_error($sformatf("disabled lane %0d counted: WIN_%0d %0d, LANE_FAIL_%0d %0d", lane, lane, wins, lane, fails));
+  endtask
+
+  function automatic bit find_pair(bit fail, int reset_settings, output vector_t masked, output vector_t full);
+    string name = "lane_enable/lane_masks.hex";
+    if (!file_first.exists(name)) return 0;
+    for (int i = 0; i + 1 < file_size[name]; i++) begin
+      vector_t a = vector_at(name, i);
+      vector_t b = vector_at(name, i + 1);
+      if (a.mask != ALL_LANES && b.mask == ALL_LANES && a.syndrome == b.syndrome && same_settings(a, b)
+          && a.fail == fail && !b.fail && a.bits != b.bits
+          && (reset_settings < 0 || default_settings(a) == reset_settings[0])) begin
+        masked = a;
+        full = b;
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  // LANE_ENABLE written with its handshake at edge n + offset of a syndrome sampled at edge n
+  task automatic timed_lane_write(vector_t current, vector_t written, int offset, int label);
+    vector_t used = offset <= 0 ? written : current;
+    expected_t entry;
+    outcome_t outcome;
+    int id;
+    int n;
+    if (lane_enable_latest() != current.mask || !same_settings(current, written) || current.syndrome != written.syndrome)
+      report_error($sformatf("bench schedule: label %0d does not start from its first mask", label));
+    wait_past(earliest_edge() + offset - 8);
+    align_to_aclk();
+    while (cycle + 4 - offset < earliest_edge()) begin
+      tick();
+      align_to_aclk();
+    end
+
+    // An immediate write completes at the second aclk edge after the one it follows
+    n = cycle + 4 - offset;
+    id = issue_write(LANE_ENABLE_ADDRESS, {20'b0, written.mask}, 4'hF, 0, 0);
+    wait_until(n - 1);
+    entry = expect_vector(used, label);
+    entry.tag = 8'(8'h40 + label);
+    outcome = present(entry, used.syndrome);
+    if (outcome != ACCEPTED) report_error($sformatf("bench schedule: label %0d not accepted", label));
+    wait_transfer(id);
+    if (transfers[id].handshake_edge - n != offset)
+      report_error($sformatf("bench schedule: LANE_ENABLE written at edge %0d, syndrome sampled at %0d, wanted offset %0d",
+                             transfers[id].handshake_edge, n, offset));
+    else note($sformatf("LANE_ENABLE 0x%03h written at edge %0d, syndrome sampled at %0d: decoded with 0x%03h",
+                        written.mask, transfers[id].handshake_edge, n, used.mask));
+  endtask
+
+  // Register access
+  task automatic test_lane_registers();
+    int index;
+    int first;
+    int second;
+    logic [3:0] strobe;
+    logic [11:0] old_value;
+    logic [11:0] zero_old [3] = '{12'h0A5, 12'h500, 12'h5A5};
+    logic [31:0] zero_data [3] = '{32'hFFFF_FF00, 32'hFFFF_F0FF, 32'hFFFF_F000};
+    logic [11:0] full_values [6] = '{12'h001, 12'h800, 12'hA5C, 12'h123, 12'h5A3, 12'hFFF};
+    logic [7:0] aliases [7] = '{8'hAD, 8'hAE, 8'hAF, 8'hB1, 8'hB2, 8'hB3, 8'hFF};
+    start_up();
+    watchdog_limit = cycle + 20000;
+
+    note("reset value and aliases");
+    read_register(LANE_ENABLE_ADDRESS);
+    index = 0;
+    while (index < 7) begin
+      start_on_phase(index[0]);
+      read_register(aliases[index]);
+      if (index >= 3) write_register(aliases[index], 32'h0000_0001);
+      index++;
+    end
+
+    note("undefined addresses from 0xB0: reads and writes refused, LANE_ENABLE unchanged");
+    write_lanes(32'h0000_0A5A, 4'hF);
+    index = 'hB0;
+    while (index <= 'hFF) begin
+      start_on_phase(index[2]);
+      read_register(8'(index));
+      write_register(8'(index), {20'hFFFFF, 12'(index)});
+      index += 4;
+    end
+    read_register(LANE_ENABLE_ADDRESS);
+    read_settings();
+    read_register(DECODES_ADDRESS);
+
+    note("full strobes, bits 31:12 ignored");
+    index = 0;
+    while (index < 6) begin
+      start_on_phase(index[0]);
+      write_lanes({20'(32'hA5A5A * index), full_values[index]}, 4'hF);
+      start_on_phase(!index[0]);
+      read_register(LANE_ENABLE_ADDRESS);
+      index++;
+    end
+
+    note("each strobe pattern on 0x5A5");
+    index = 0;
+    while (index < 16) begin
+      strobe = 4'(index);
+      write_lanes(32'h0000_05A5, 4'hF);
+      start_on_phase(index[1]);
+      write_lanes(32'hFFFF_FC3C, strobe);
+      read_register(LANE_ENABLE_ADDRESS);
+      read_register(8'hAC | 8'(index % 4));
+      index++;
+    end
+
+    // Each strobe case is refused where the merged value is 0, and taken where the other byte keeps a lane
+    note("merged value of 0 refused in every strobe case");
+    index = 0;
+    while (index < 12) begin
+      int kind = index % 3;
+      strobe = {2'(index / 3), kind == 0 ? 2'b01 : kind == 1 ? 2'b10 : 2'b11};
+      write_lanes({20'b0, zero_old[kind]}, 4'hF);
+      start_on_phase(index[0]);
+      write_lanes(zero_data[kind], strobe);
+      read_register(LANE_ENABLE_ADDRESS);
+      if (kind < 2) begin
+        write_lanes(32'h0000_05A5, 4'hF);
+        write_lanes(zero_data[kind], strobe);
+        read_register(LANE_ENABLE_ADDRESS);
+      end
+      index++;
+    end
+    write_lanes(32'h0000_0000, 4'h0);
+    write_lanes(32'h0000_0000, 4'b1100);
+    read_register(LANE_ENABLE_ADDRESS);
+    write_lanes(32'h0000_0000, 4'hF);
+    write_lanes(32'hFFFF_F000, 4'b0011);
+    read_register(LANE_ENABLE_ADDRESS);
+
+    note("single lanes written through one byte");
+    write_lanes(32'h0000_0800, 4'hF);
+    write_lanes(32'h0000_0001, 4'b0010);
+    write_lanes(32'h0000_0000, 4'b0010);
+    write_lanes(32'h0000_0080, 4'b0001);
+    write_lanes(32'h0000_0000, 4'b0001);
+    read_register(LANE_ENABLE_ADDRESS);
+
+    note("write and read of LANE_ENABLE at the same edge");
+    index = 0;
+    while (index < 2) begin
+      old_value = lane_enable_latest();
+      start_on_phase(index[0]);
+      first = issue_write(LANE_ENABLE_ADDRESS, index == 0 ? 32'h0000_0F0F : 32'h0000_0000, 4'hF, 0, 0);
+      second = issue_read(LANE_ENABLE_ADDRESS, 0, 0);
+      wait_transfer(first);
+      wait_transfer(second);
+      if (transfers[first].handshake_edge != transfers[second].handshake_edge)
+        report_error($sformatf("write and read presented together completed at edges %0d and %0d",
+                               transfers[first].handshake_edge, transfers[second].handshake_edge));
+      else if (transfers[second].data !== {20'b0, old_value})
+        report_error($sformatf("read at the write's edge returned 0x%08h, not the old value", transfers[second].data));
+      read_register(LANE_ENABLE_ADDRESS);
+      index++;
+    end
+
+    note("held responses of LANE_ENABLE writes, next request with the other response code");
+    index = 0;
+    while (index < 2) begin
+      start_on_phase(index[0]);
+      first = issue_write(LANE_ENABLE_ADDRESS, index == 0 ? 32'h0000_0000 : 32'h0000_0333, 4'hF, 5, 0);
+      second = issue_write(LANE_ENABLE_ADDRESS, index == 0 ? 32'h0000_0444 : 32'h0000_0000, 4'hF, 0, 1);
+      wait_transfer(first);
+      wait_transfer(second);
+      if (transfers[second].handshake_edge <= transfers[first].response_edge)
+        report_error($sformatf("write accepted at edge %0d while the response was held until %0d",
+                               transfers[second].handshake_edge, transfers[first].response_edge));
+      read_register(LANE_ENABLE_ADDRESS);
+      index++;
+    end
+
+    note("other registers still take byte 0 alone");
+    write_strobe(PRIOR_ADDRESS, 32'h0000_0107, 4'b0010);
+    write_strobe(shift_address(11), 32'h0000_0000, 4'b0010);
+    read_settings();
+    write_lanes(32'h0000_0FFF, 4'b0011);
+    read_register(LANE_ENABLE_ADDRESS);
+    finish_test();
+  endtask
+
+  // Decodes with every kind of mask, checked line by line and in the counters, then release 1.2's vector files
+  task automatic test_lane_masks();
+    string name = "lane_enable/lane_masks.hex";
+    string release_files [5] = '{"r1_sequence.hex", "priors.hex", "shifts.hex", "ties.hex", "lanes.hex"};
+    int ones;
+    int address;
+    int index;
+    int rows;
+    bit seen [6];
+    logic [31:0] value;
+    start_up();
+    if (!need_file(name)) stop_run("lane mask vectors missing");
+    foreach (release_files[f]) if (!need_file(release_files[f])) stop_run({release_files[f], " missing"});
+    load_counter_file("lane_enable/lane_masks_counters.hex");
+    for (int i = 0; i < file_size[name]; i++) begin
+      vector_t v = vector_at(name, i);
+      ones = $countones(v.mask);
+      if (ones == 1) seen[v.fail] = 1;
+      if (ones == 6) seen[2 + v.fail] = 1;
+      if (v.mask == 12'hFFE) seen[4 + v.fail] = 1;
+    end
+    foreach (seen[i])
+      if (!seen[i])
+        report_error($sformatf("%s has no line with %s and %s", name, i < 2 ? "one lane" : i < 4 ? "six lanes" : "lane 0 disabled",
+                               i % 2 ? "no enabled lane consistent" : "a winner"));
+    watchdog_limit = cycle + (file_size[name] + 2) * (interval + 200) + 4000;
+    stream_file(name, file_size[name], 1);
+    drain();
+
+    note("counters against the model's counts");
+    read_all_counters();
+    for (int counter = 0; counter < FAILURES_COUNTER + 1; counter++)
+      if (!file_counters.exists(int'(counter_address(counter))))
+        report_error($sformatf("the counter file has no value for %s", register_name(counter_address(counter))));
+    void'(file_counters.first(address));
+    index = file_counters.size();
+    while (index > 0) begin
+      read_value(8'(address), value);
+      if (value !== 32'(file_counters[address]))
+        report_error($sformatf("%s reads %0d, the model counts %0d", register_name(8'(address)), value, file_counters[address]));
+      void'(file_counters.next(address));
+      index--;
+    end
+    check_counter_sum();
+
+    // The scheduler writes PRIOR, SHIFT_k and LANE_ENABLE wherever they differ from the last mask line, so
+    // each file decodes at 0xFFF with its own settings. The counters carry on from the mask set.
+    foreach (release_files[f]) begin
+      rows = row_count(release_files[f], 0);
+      watchdog_limit = cycle + (rows + 2) * (interval + 200) + 4000;
+      stream_file(release_files[f], rows, release_files[f] == "r1_sequence.hex");
+      drain();
+      read_all_counters();
+    end
+    finish_test();
+  endtask
+
+  // Writes around the accepting edge and during decodes
+  task automatic test_lane_timing();
+    vector_t masked;
+    vector_t full;
+    vector_t failing;
+    vector_t winning;
+    vector_t reduced;
+    start_up();
+    if (!find_pair(0, -1, masked, full) || !find_pair(1, -1, failing, winning))
+      stop_run("lane mask pairs with a winner and with no enabled lane consistent are needed");
+    if (!masked_vector(winning, winning.consistent, reduced) || reduced.mask == ALL_LANES)
+      stop_run("the unmasked line of the failing pair needs a lane that is not consistent");
+    watchdog_limit = cycle + 20 * interval + 8000;
+    start_watch();
+
+    note($sformatf("LANE_ENABLE 0x%03h and 0x%03h written two edges before to two edges after the accepting edge",
+                   masked.mask, full.mask));
+    program_for(full);
+    timed_lane_write(full, masked, -2, 0);
+    timed_lane_write(masked, full, -1, 1);
+    timed_lane_write(full, masked, 0, 2);
+    timed_lane_write(masked, full, 1, 3);
+    decode_vector(full, 4, 1);
+    timed_lane_write(full, masked, 2, 5);
+    decode_vector(masked, 6, 1);
+
+    note($sformatf("LANE_ENABLE 0x%03h, 0x%03h and 0x%03h on one syndrome", failing.mask, winning.mask, reduced.mask));
+    program_for(winning);
+    timed_lane_write(winning, failing, 0, 7);
+    timed_lane_write(failing, winning, 1, 8);
+    decode_vector(winning, 9, 1);
+    timed_lane_write(winning, reduced, -1, 10);
+    timed_lane_write(reduced, winning, 2, 11);
+    decode_vector(winning, 12, 1);
+
+    // The next decode's copy loads as the previous correction leaves, so both must keep their own masks
+    note("LANE_ENABLE written in the middle of decodes at the peak rate");
+    ticks(150);
+    write_lanes({20'b0, reduced.mask}, 4'hF);
+    decode_vector(reduced, 13, 1);
+    ticks(150);
+    write_lanes({20'b0, failing.mask}, 4'hF);
+    decode_vector(failing, 14, 1);
+    ticks(150);
+    write_lanes({20'b0, winning.mask}, 4'hF);
+    decode_vector(winning, 15, 1);
+    drain();
+    stop_watch();
+    read_all_counters();
+    check_counter_sum();
+    finish_test();
+  endtask
+
+  // rst_n alone with lanes disabled
+  task automatic test_lane_reset_core();
+    vector_t masked;
+    vector_t full;
+    expected_t entry;
+    outcome_t outcome;
+    int write_id;
+    int read_id;
+    int late_id;
+    int step;
+    int start;
+    int n;
+    logic [31:0] value;
+    start_up();
+    if (!find_pair(1, -1, masked, full)) stop_run("no lane mask pair with a failing masked line for the core reset test");
+    watchdog_limit = cycle + 10 * interval + 8000;
+
+    note($sformatf("decodes with LANE_ENABLE 0x%03h, rst_n during the second", masked.mask));
+    decode_vector(masked, 0, 0);
+    decode_vector(masked, 1, 1);
+    n = last_accepted;
+    wait_until(n + 100);
+    align_to_aclk();
+    write_id = issue_write(PRIOR_ADDRESS, {28'b0, masked.prior}, 4'hF, 4, 0);
+    read_id = issue_read(LANE_ENABLE_ADDRESS, 6, 0);
+    schedule_core_reset(cycle + 10, 8);
+    wait_until(core_assert_at + 2);
+    entry = expect_vector(full, 90);
+    entry.tag = 8'h90;
+    outcome = present(entry, full.syndrome);
+    if (outcome != IGNORED) report_error("bench schedule: syndrome during rst_n not ignored by the model");
+
+    note("LANE_ENABLE read presented as rst_n rises, then the same syndrome with every lane at the 16th edge");
+    wait_until(core_release_at);
+    late_id = issue_read(LANE_ENABLE_ADDRESS, 0, 0);
+    wait_until(core_first_high + 15);
+    entry = expect_vector(full, 2);
+    entry.tag = 8'hA2;
+    outcome = present(entry, full.syndrome);
+    if (outcome != ACCEPTED) report_error("bench schedule: syndrome at the 16th edge not accepted by the model");
+    wait_transfer(write_id);
+    wait_transfer(read_id);
+    wait_transfer(late_id);
+    if (transfer_status[write_id] != DONE || transfer_status[read_id] != DONE || transfer_status[late_id] != DONE)
+      report_error("a transfer did not complete across rst_n");
+    else if (transfers[write_id].handshake_edge > core_assert_at + 2 || transfers[write_id].response_edge < core_assert_at + 3
+             || transfers[read_id].handshake_edge > core_assert_at + 2 || transfers[read_id].response_edge < core_assert_at + 3)
+      report_error("bench schedule: the B and R responses were not owed at F + 2");
+    else if (transfers[late_id].handshake_edge < core_first_high + 6 || transfers[late_id].handshake_edge > core_first_high + 8)
+      report_error($sformatf("read that waited through rst_n completed at edge %0d, E1 is %0d", transfers[late_id].handshake_edge,
+                             core_first_high));
+    drain();
+    read_all_counters();
+    read_settings();
+
+    note("bits 7:0 written alone after rst_n merge with the reset value");
+    write_lanes(32'h0000_0000, 4'b0001);
+    read_register(LANE_ENABLE_ADDRESS);
+
+    note("rst_n asserted in each cycle of a LANE_ENABLE write");
+    step = 0;
+    while (step < 9) begin
+      int d = step - 1;
+      step++;
+      write_lanes({20'b0, masked.mask}, 4'hF);
+      reset_case = $sformatf("rst_n at offset %0d of a LANE_ENABLE write", d);
+      align_to_aclk();
+      start = cycle + 2;
+      schedule_core_reset(start + d, 8);
+      ticks(2);
+      write_id = issue_write(LANE_ENABLE_ADDRESS, 32'h0000_00F0, 4'hF, 0, 0);
+      wait_transfer(write_id);
+      if (transfer_status[write_id] != DONE) report_error($sformatf("LANE_ENABLE write with rst_n at offset %0d did not complete", d));
+      wait_past(core_release_at + 4);
+      read_register(LANE_ENABLE_ADDRESS);
+    end
+    reset_case = "";
+
+    // The reset leaves 0xFFF, so only a write that completes after it leaves 0x001
+    note("LANE_ENABLE requests presented just before rst_n wait through it");
+    step = 0;
+    while (step < 2) begin
+      request_across_core_reset("LANE_ENABLE write", step[0], 0, LANE_ENABLE_ADDRESS, 32'h0000_0001, 4'b0011, write_id);
+      read_value(LANE_ENABLE_ADDRESS, value);
+      if (value !== 32'h0000_0001)
+        report_error($sformatf("LANE_ENABLE write, %s phase: LANE_ENABLE reads 0x%03h after rst_n, expected 0x001",
+                               phase_name(step[0]), value));
+      step++;
+    end
+    step = 0;
+    while (step < 2) begin
+      write_lanes({20'b0, masked.mask}, 4'hF);
+      request_across_core_reset("LANE_ENABLE read", step[0], 1, LANE_ENABLE_ADDRESS, {20'b0, ALL_LANES}, 4'h0, read_id);
+      step++;
+    end
+
+    note("decodes after the sweep");
+    decode_vector(masked, 3, 0);
+    decode_vector(full, 4, 1);
+    drain();
+    read_all_counters();
+    check_counter_sum();
+    finish_test();
+  endtask
+
+  // axi_rst_n alone with a lane disabled
+  task automatic test_lane_reset_axi();
+    vector_t masked;
+    vector_t full;
+    vector_t inconsistent;
+    vector_t others[$];
+    string files [3] = '{"lane_enable/lane_masks.hex", "lanes.hex", "shifts.hex"};
+    int lane;
+    int index;
+    int write_id;
+    int read_id;
+    int n;
+    bit found = 0;
+    start_up();
+    if (!find_pair(0, 1, masked, full) || masked.mask[full.winner])
+      stop_run("no lane mask pair at the reset settings whose masked line disables the unmasked winner");
+    lane = full.winner;
+
+    // Lines that would show the disabled lane: its own mask, and one where it is not consistent
+    for (int i = 0; i < file_size[files[0]]; i++)
+      if (vector_at(files[0], i).mask == masked.mask && vector_at(files[0], i).syndrome != masked.syndrome)
+        others.push_back(vector_at(files[0], i));
+    foreach (files[f])
+      if (file_first.exists(files[f]))
+        for (int i = 0; i < file_size[files[f]] && !found; i++) begin
+          vector_t v = vector_at(files[f], i);
+          if (!v.fail && !v.consistent[lane] && masked_vector(v, masked.mask, inconsistent)) found = 1;
+        end
+    if (!found) stop_run($sformatf("no vector in which lane %0d is not consistent and does not win", lane));
+    others.push_back(inconsistent);
+    watchdog_limit = cycle + (others.size() * 2 + 8) * interval + 8000;
+
+    note($sformatf("lane %0d disabled, decodes that would show it", lane));
+    write_lanes({20'b0, masked.mask}, 4'hF);
+    read_register(LANE_ENABLE_ADDRESS);
+    index = 0;
+    while (index < others.size()) begin
+      decode_vector(others[index], index, 0);
+      index++;
+    end
+    decode_vector(masked, 10, 0);
+    n = last_accepted;
+
+    note("axi_rst_n around the next accepting edge, with transfers owed and a correction leaving");
+    wait_until(n + interval - 40);
+    write_id = issue_write(LANE_ENABLE_ADDRESS, {20'b0, masked.mask}, 4'hF, 100, 0);
+    read_id = issue_read(LANE_ENABLE_ADDRESS, 100, 0);
+    schedule_axi_reset(n + interval - 6, 10);
+    decode_vector(masked, 11, 1);
+    wait_transfer(write_id);
+    wait_transfer(read_id);
+    if (transfer_status[write_id] != ABORTED || transfer_status[read_id] != ABORTED
+        || transfers[write_id].handshake_edge < 0 || transfers[read_id].handshake_edge < 0)
+      report_error("transfers held across axi_rst_n were not owed and then abandoned");
+
+    note("request in the first aclk cycle after axi_rst_n rises: LANE_ENABLE kept");
+    wait_past(axi_release_at);
+    read_register(LANE_ENABLE_ADDRESS);
+    check_lane_counters(lane);
+    read_settings();
+    read_all_counters();
+
+    note($sformatf("decodes with lane %0d still disabled, never rewritten", lane));
+    decode_vector(masked, 12, 0);
+    index = 0;
+    while (index < others.size()) begin
+      decode_vector(others[index], 20 + index, 0);
+      index++;
+    end
+    decode_vector(masked, 13, 0);
+    drain();
+    read_all_counters();
+    check_lane_counters(lane);
+    check_counter_sum();
+
+    note("LANE_ENABLE write of every lane waiting behind a PRIOR write when axi_rst_n falls");
+    write_behind_axi_reset("LANE_ENABLE write behind a PRIOR write", LANE_ENABLE_ADDRESS, {20'b0, ALL_LANES}, 4'b0011,
+                           LANE_ENABLE_ADDRESS);
+    read_settings();
+    finish_test();
+  endtask
+
   initial begin
     wait (period_ps > 0);
     note($sformatf("test %s, clk period %0d ps", test_name, period_ps));
@@ -2316,6 +2973,11 @@
       "shifts": test_file("shifts.hex");
       "ties": test_file("ties.hex");
       "lanes": test_file("lanes.hex");
+      "lane_registers": test_lane_registers();
+      "lane_masks": test_lane_masks();
+      "lane_timing": test_lane_timing();
+      "lane_reset_core": test_lane_reset_core();
+      "lane_reset_axi": test_lane_reset_axi();
       default: conclude({"unknown test ", test_name});
     endcase
     conclude("");
