// Mantaro-AED top-level testbench

module aed_top_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int LANES = 12;
  localparam int COUNTERS = 27;
  localparam int DECODES_COUNTER = 24;
  localparam int FAILURES_COUNTER = 25;
  localparam int OVERRUNS_COUNTER = 26;
  localparam int MAX_ROWS = 8192;
  localparam int POWER_UP_EDGES = 8;
  localparam int LATE_LIMIT = 64;
  localparam int AXI_TIMEOUT = 400;
  localparam int NEVER = 32'h3FFF_FFFF;
  localparam int NO_SYNDROME = 99;
  localparam int AXI_RESET_SETTLE = 24;
  localparam int ERROR_LIMIT = 200;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] CONTROL_ADDRESS = 8'h04;
  localparam logic [7:0] STATUS_ADDRESS = 8'h08;
  localparam logic [7:0] PRIOR_ADDRESS = 8'h0C;
  localparam logic [7:0] DECODES_ADDRESS = 8'hA0;
  localparam logic [7:0] FAILURES_ADDRESS = 8'hA4;
  localparam logic [7:0] OVERRUNS_ADDRESS = 8'hA8;

  localparam int PENDING = 0;
  localparam int DONE = 1;
  localparam int ABORTED = 2;
  localparam int TIMED_OUT = 3;

  typedef enum int {ACCEPTED, DROPPED, IGNORED} outcome_t;

  typedef struct packed {
    logic [3:0]            prior;
    logic [LANES-1:0][6:0] shift;
    logic [71:0]           syndrome;
    logic [7:0]            tag;
    logic                  fail;
    logic [7:0]            weight;
    logic [143:0]          bits;
    logic [LANES-1:0]      consistent;
    logic [3:0]            winner;
  } vector_t;

  typedef struct {
    int           n;
    logic [7:0]   tag;
    logic         fail;
    logic [7:0]   weight;
    logic [143:0] bits;
    logic [11:0]  consistent;
    logic [3:0]   winner;
    int           label;
    bit           at_peak;
  } expected_t;

  typedef struct {
    int          id;
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          hold;
    bit          overlap;
    bit          behind;
    int          not_before;
  } request_t;

  typedef struct {
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          hold;
    int          syndrome_offset;
    expected_t   entry;
    logic [71:0] syndrome;
    int          syndrome_edge;
    logic [1:0]  response;
    logic [31:0] expected_data;
    logic [1:0]  expected_response;
    bit          checkable;
    bit          immediate;
    int          present_cycle;
    int          handshake_edge;
    int          response_edge;
  } transfer_t;

  typedef struct {
    int         edge_number;
    int         index;
    logic [6:0] value;
  } register_event_t;

  typedef struct {
    int edge_number;
    int counter;
  } increment_t;

  // Design ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         syn_valid = 1'b0;
  logic [71:0]  syn_bits = '0;
  logic [7:0]   syn_tag = '0;
  wire          cor_valid;
  wire  [143:0] cor_bits;
  wire  [7:0]   cor_weight;
  wire  [7:0]   cor_tag;
  wire          cor_fail;
  wire          axi_phase;
  logic [7:0]   s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [7:0]   s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  wire  [11:0]  scan_out;

  aed_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .syn_valid     (syn_valid),
    .syn_bits      (syn_bits),
    .syn_tag       (syn_tag),
    .cor_valid     (cor_valid),
    .cor_bits      (cor_bits),
    .cor_weight    (cor_weight),
    .cor_tag       (cor_tag),
    .cor_fail      (cor_fail),
    .axi_phase     (axi_phase),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string test_name = "workload";
  real   period_ns = 0.943;
  int    period_ps = 0;
  int    engine_ps;
  int    response_ps;
  int    high_ps;
  int    low_ps;
  int    monitor_ps;
  int    clear_ps;
  int    reset_ps;
  int    drive_ps;
  int    decode_limit = 0;
  int    watchdog_limit = 400000;

  // Design figures, known after the ID read
  int          check_units = 0;
  int          interval = 0;
  int          latency = 0;
  logic [31:0] id_value = '0;

  // Bench state
  int    cycle = 0;
  int    error_count = 0;
  string first_error = "";
  bit    concluded = 0;

  vector_t   vectors[$];
  int        file_first[string];
  int        file_size[string];
  logic [339:0] load_buffer [MAX_ROWS];

  expected_t expected[$];
  int        last_accepted = -NEVER;
  int        first_allowed = NEVER;
  int        accepted_edges[$];
  int        accepted_count = 0;
  int        dropped_count = 0;
  int        ignored_count = 0;

  register_event_t register_events[$];
  increment_t      increments[$];
  int              clear_edges[$];
  int              pending_clears[$];

  int core_window_start[$];
  int core_window_end[$];
  int axi_window_start[$];
  int axi_window_end[$];

  int core_assert_at = -1;
  int core_release_at = -1;
  int axi_assert_at = -1;
  int axi_release_at = -1;
  int core_first_high = 0;
  int axi_reset_serial = 0;

  // aclk edges of the last axi_rst_n
  int axi_low_edges = 0;
  int axi_high_edges = 0;
  int axi_first_edge = -1;
  int axi_third_edge = -1;
  int axi_first_high_edge = -1;

  bit master_reset_with_slave = 0;
  bit master_reset_due = 0;
  string reset_case = "";

  bit phase_ring [1024];
  bit previous_phase = 0;

  int correction_count = 0;
  int latency_min = NEVER;
  int latency_max = 0;
  int interval_min = NEVER;
  int interval_max = 0;
  int previous_raise_edge = -1;
  int previous_correction_n = -1;

  transfer_t transfers[int];
  int        transfer_status[$];
  request_t  write_queue[$];
  request_t  read_queue[$];
  int          placement_offset[int];
  expected_t   placement_entry[int];
  logic [71:0] placement_syndrome[int];
  int        response_queue[$];
  int        data_queue[$];
  int        last_write = -1;
  int        last_read = -1;

  int read_count = 0;
  int write_count = 0;
  int status_checks = 0;

  bit         last_aclk_known = 0;
  bit         last_awvalid;
  bit         last_awready;
  bit         last_arvalid;
  bit         last_arready;
  bit         last_bvalid;
  bit         last_bready;
  bit         last_rvalid;
  bit         last_rready;
  logic [1:0] last_bresp;
  logic [1:0] last_rresp;
  logic [31:0] last_rdata;
  int         writes_owed = 0;
  int         reads_owed = 0;

  // Messages and verdict
  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic void report_error(string message);
    error_count++;
    if (first_error == "") first_error = $sformatf("cycle %0d: %s", cycle, message);
    if (error_count <= 25) $display("ERROR [%0d] %s", cycle, message);
    else if (error_count == 26) $display("ERROR further errors are counted, not printed");
  endfunction

  string verdict = "";

  function automatic void conclude(string reason);
    if (concluded) return;
    concluded = 1;
    if (reason != "") verdict = reason;
    else if (error_count > 0) verdict = $sformatf("%0d errors, first at %s", error_count, first_error);
    $finish;
  endfunction

  // Verdict last, after the simulator's own $finish line
  final begin
    if (!concluded) verdict = "the simulation ended before the test finished";
    if (latency_max > 0) begin
      $display("FIGURE latency_cycles %0d", latency_min);
      if (latency_max != latency_min) $display("FIGURE latency_cycles %0d", latency_max);
    end
    if (test_name == "workload") begin
      if (interval_max > 0) begin
        $display("FIGURE decode_interval_cycles %0d", interval_min);
        if (interval_max != interval_min) $display("FIGURE decode_interval_cycles %0d", interval_max);
      end
      if (check_units > 0) $display("FIGURE check_units %0d", check_units);
    end
    $display("SUMMARY test %s, %0d cycles: %0d corrections checked, %0d syndromes accepted, %0d dropped, %0d ignored, %0d writes, %0d reads, %0d errors",
             test_name, cycle, correction_count, accepted_count, dropped_count, ignored_count, write_count,
             read_count, error_count);
    if (verdict == "" && error_count == 0) $display("BENCH PASS");
    else if (verdict == "") $display("BENCH FAIL: %0d errors, first at %s", error_count, first_error);
    else $display("BENCH FAIL: %s", verdict);
  end

  // Clock
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("decodes=%d", decode_limit));
    period_ps = int'(period_ns * 1000.0);
    if (period_ps < 20) period_ps = 20;
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    monitor_ps = period_ps * 20 / 100;
    clear_ps = period_ps * 35 / 100;
    reset_ps = period_ps * 40 / 100;
    drive_ps = period_ps * 45 / 100;
    engine_ps = period_ps * 47 / 100;
    response_ps = period_ps * 48 / 100;
    forever begin
      #(low_ps) clk = 1'b1;
      #(high_ps) clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Watchdog
  always @(posedge clk) begin
    if (!concluded && cycle > watchdog_limit) begin
      report_error($sformatf("watchdog expired after %0d cycles", watchdog_limit));
      conclude($sformatf("watchdog expired after %0d cycles", watchdog_limit));
    end
    if (!concluded && error_count >= ERROR_LIMIT) conclude($sformatf("stopped after %0d errors, first at %s", error_count, first_error));
  end

  // Vector files
  function automatic vector_t unpack_row(logic [339:0] row);
    vector_t v;
    v.prior = row[339:336];
    for (int k = 0; k < LANES; k++) v.shift[k] = row[252 + 7 * k +: 7];
    v.syndrome = row[251:180];
    v.tag = row[179:172];
    v.fail = row[171];
    v.weight = row[170:163];
    v.bits = row[162:19];
    v.consistent = row[18:7];
    v.winner = row[6:3];
    return v;
  endfunction

  // Files that are missing are reported when a test needs them
  function automatic void load_file(string name);
    string path = {"tests/cases/", name};
    int handle;
    int rows = 0;
    bit ended = 0;
    handle = $fopen(path, "r");
    if (handle == 0) return;
    $fclose(handle);
    foreach (load_buffer[i]) load_buffer[i] = '1;
    $readmemh(path, load_buffer);
    file_first[name] = vectors.size();
    for (int i = 0; i < MAX_ROWS; i++) begin
      if (load_buffer[i] == '1) ended = 1;
      else if (ended || load_buffer[i][2:0] != 3'b000) begin
        report_error($sformatf("%s row %0d is not in the vector format", name, i));
        return;
      end else begin
        vectors.push_back(unpack_row(load_buffer[i]));
        rows++;
      end
    end
    file_size[name] = rows;
    if (rows == 0) begin
      report_error({"no vectors in ", path});
      file_first.delete(name);
      return;
    end
    if (rows == MAX_ROWS) report_error({"vector file too long for the bench: ", path});
    for (int i = 0; i < rows; i++) check_vector(vectors[file_first[name] + i], name, i);
    note($sformatf("loaded %0d vectors from %s", rows, path));
  endfunction

  function automatic void load_files();
    string names[$] = '{"workload.hex", "r1_sequence.hex", "priors.hex", "shifts.hex", "ties.hex", "lanes.hex"};
    while (names.size() > 0) load_file(names.pop_front());
  endfunction

  function automatic bit need_file(string name);
    if (file_first.exists(name)) return 1;
    report_error({"cannot read the vector file tests/cases/", name});
    return 0;
  endfunction

  function automatic void check_vector(vector_t v, string name, int row);
    for (int k = 0; k < LANES; k++)
      if (v.shift[k][3:0] > 11 || v.shift[k][6:4] > 5)
        report_error($sformatf("%s row %0d: lane %0d shift out of range", name, row, k));
    if ($countones(v.bits) != int'(v.weight))
      report_error($sformatf("%s row %0d: weight %0d does not match the correction", name, row, v.weight));
    if (v.fail && (v.consistent != 0 || v.winner != 0))
      report_error($sformatf("%s row %0d: a failed decode with a consistent lane or a winner", name, row));
    if (!v.fail && (v.winner > 11 || !v.consistent[v.winner]))
      report_error($sformatf("%s row %0d: the winner is not a consistent lane", name, row));
  endfunction

  function automatic vector_t vector_at(string name, int row);
    return vectors[file_first[name] + (row % file_size[name])];
  endfunction

  function automatic expected_t expect_vector(vector_t v, int label);
    expected_t entry;
    entry.n = 0;
    entry.tag = v.tag;
    entry.fail = v.fail;
    entry.weight = v.weight;
    entry.bits = v.bits;
    entry.consistent = v.consistent;
    entry.winner = v.winner;
    entry.label = label;
    entry.at_peak = 0;
    return entry;
  endfunction

  function automatic bit same_settings(vector_t a, vector_t b);
    return a.prior == b.prior && a.shift == b.shift;
  endfunction

  function automatic bit default_settings(vector_t v);
    if (v.prior != 4'd4) return 0;
    for (int k = 0; k < LANES; k++) if (v.shift[k] != reset_value(k + 1)) return 0;
    return 1;
  endfunction

  // Register and counter model
  function automatic logic [6:0] reset_value(int index);
    if (index == 0) return 7'd4;
    return 7'((((index - 1) % 6) << 4) | (index - 1));
  endfunction

  function automatic logic [7:0] shift_address(int lane);
    return 8'(8'h10 + 4 * lane);
  endfunction

  function automatic int register_index(logic [7:0] address);
    logic [7:0] word = address & 8'hFC;
    if (word == PRIOR_ADDRESS) return 0;
    if (word >= 8'h10 && word <= 8'h3C) return 1 + (int'(word) - 'h10) / 4;
    return -1;
  endfunction

  function automatic int counter_index(logic [7:0] address);
    logic [7:0] word = address & 8'hFC;
    if (word >= 8'h40 && word <= 8'h6C) return (int'(word) - 'h40) / 4;
    if (word >= 8'h70 && word <= 8'h9C) return 12 + (int'(word) - 'h70) / 4;
    if (word == DECODES_ADDRESS) return DECODES_COUNTER;
    if (word == FAILURES_ADDRESS) return FAILURES_COUNTER;
    if (word == OVERRUNS_ADDRESS) return OVERRUNS_COUNTER;
    return -1;
  endfunction

  function automatic logic [7:0] counter_address(int counter);
    if (counter < 12) return 8'(8'h40 + 4 * counter);
    if (counter < 24) return 8'(8'h70 + 4 * (counter - 12));
    return 8'(8'hA0 + 4 * (counter - 24));
  endfunction

  function automatic string register_name(logic [7:0] address);
    logic [7:0] word = address & 8'hFC;
    int counter = counter_index(word);
    int index = register_index(word);
    if (word == ID_ADDRESS) return "ID";
    if (word == CONTROL_ADDRESS) return "CONTROL";
    if (word == STATUS_ADDRESS) return "STATUS";
    if (index == 0) return "PRIOR";
    if (index > 0) return $sformatf("SHIFT_%0d", index - 1);
    if (counter >= 0 && counter < 12) return $sformatf("WIN_%0d", counter);
    if (counter >= 12 && counter < 24) return $sformatf("LANE_FAIL_%0d", counter - 12);
    if (counter == DECODES_COUNTER) return "DECODES";
    if (counter == FAILURES_COUNTER) return "FAILURES";
    if (counter == OVERRUNS_COUNTER) return "OVERRUNS";
    return $sformatf("undefined 0x%02h", word);
  endfunction

  // Value held before edge e
  function automatic logic [6:0] register_before(int index, int e);
    logic [6:0] value = reset_value(index);
    int best = -NEVER;
    foreach (register_events[i])
      if (register_events[i].index == index && register_events[i].edge_number < e
          && register_events[i].edge_number >= best) begin
        best = register_events[i].edge_number;
        value = register_events[i].value;
      end
    return value;
  endfunction

  function automatic logic [6:0] register_latest(int index);
    return register_before(index, NEVER);
  endfunction

  function automatic int counter_before(int counter, int e);
    int last_clear = -NEVER;
    int count = 0;
    foreach (clear_edges[i]) if (clear_edges[i] < e && clear_edges[i] > last_clear) last_clear = clear_edges[i];
    foreach (increments[i])
      if (increments[i].counter == counter && increments[i].edge_number < e && increments[i].edge_number > last_clear)
        count++;
    return count;
  endfunction

  function automatic bit in_core_window(int e);
    foreach (core_window_start[i]) if (e >= core_window_start[i] && e <= core_window_end[i]) return 1;
    return 0;
  endfunction

  function automatic bit in_axi_window(int e);
    foreach (axi_window_start[i]) if (e >= axi_window_start[i] && e <= axi_window_end[i]) return 1;
    return 0;
  endfunction

  function automatic bit window_overlaps(int first, int last);
    foreach (core_window_start[i]) if (first <= core_window_end[i] && last >= core_window_start[i]) return 1;
    foreach (axi_window_start[i]) if (first <= axi_window_end[i] && last >= axi_window_start[i]) return 1;
    return 0;
  endfunction

  // BUSY as a syndrome sampled at edge x would see it
  function automatic bit busy_at(int x);
    for (int i = accepted_edges.size() - 1; i >= 0; i--)
      if (accepted_edges[i] < x) return x - accepted_edges[i] < interval;
    return 0;
  endfunction

  // STATUS is compared only where BUSY is steady for a few edges around the read
  function automatic void status_expectation(int e, output logic [31:0] value, output bit known);
    bit busy = busy_at(e);
    known = 1;
    for (int x = e - 4; x <= e + 2; x++) if (busy_at(x) != busy || in_core_window(x)) known = 0;
    value = {31'b0, busy};
  endfunction

  function automatic void read_expectation(logic [7:0] address, int e, output logic [31:0] value,
                                           output logic [1:0] response, output bit known);
    logic [7:0] word = address & 8'hFC;
    int index = register_index(word);
    int counter = counter_index(word);
    value = '0;
    response = OKAY;
    known = 1;
    if (word == ID_ADDRESS) begin
      value = id_value;
      known = check_units > 0;
    end else if (word == CONTROL_ADDRESS) begin
      value = '0;
    end else if (word == STATUS_ADDRESS) begin
      status_expectation(e, value, known);
    end else if (index >= 0) begin
      value = {25'b0, register_before(index, e)};
      known = !in_axi_window(e);
    end else if (counter >= 0) begin
      value = counter_before(counter, e);
    end else begin
      response = SLVERR;
    end
  endfunction

  // Write outcome, registered at the handshake edge
  function automatic void note_write(int id);
    logic [7:0] word = transfers[id].address & 8'hFC;
    logic [31:0] data = transfers[id].data;
    int index = register_index(word);
    int e = transfers[id].handshake_edge;
    transfers[id].expected_response = OKAY;
    if (word == CONTROL_ADDRESS) begin
      if (transfers[id].strobe[0] && data[0]) pending_clears.push_back(e);
    end else if (index == 0) begin
      if (transfers[id].strobe[0]) register_events.push_back('{edge_number: e, index: 0, value: {3'b0, data[3:0]}});
    end else if (index > 0) begin
      if (transfers[id].strobe[0]) begin
        if (data[3:0] > 11 || data[6:4] > 5) transfers[id].expected_response = SLVERR;
        else register_events.push_back('{edge_number: e, index: index, value: data[6:0]});
      end
    end else begin
      transfers[id].expected_response = SLVERR;
    end
  endfunction

  // Reset control
  always @(posedge clk) begin
    #(reset_ps);
    reset_step();
  end

  function automatic void reset_step();
    int t = cycle;
    if (t == core_assert_at) begin
      rst_n = 1'b0;
      core_reset_begins(t);
    end
    if (t == core_release_at) begin
      rst_n = 1'b1;
      core_first_high = t + 1;
      first_allowed = t + 17;
      core_window_end[core_window_end.size() - 1] = t + 17;
      note($sformatf("rst_n released, first edge high %0d", t + 1));
    end
    if (t == axi_assert_at) begin
      axi_rst_n = 1'b0;
      axi_reset_begins(t);
    end
    if (t == axi_release_at) begin
      axi_rst_n = 1'b1;
      axi_window_end[axi_window_end.size() - 1] = t + 1 + AXI_RESET_SETTLE;
      if (s_axi_bvalid || s_axi_rvalid)
        report_error($sformatf("bvalid %0b rvalid %0b still high at the end of axi_rst_n", s_axi_bvalid, s_axi_rvalid));
      note($sformatf("axi_rst_n released, first edge high %0d", t + 1));
    end
    if (master_reset_due && t == axi_third_edge) begin
      master_reset_due = 0;
      reset_master();
      note($sformatf("AXI4-Lite master reset with the slave at A3, edge %0d", t));
    end
  endfunction

  function automatic void core_reset_begins(int t);
    foreach (expected[i])
      if (expected[i].n + latency <= t + 8)
        report_error($sformatf("bench schedule: a correction due at edge %0d is too close to rst_n", expected[i].n + latency));
    expected.delete();
    clear_edges.push_back(t + 1);
    pending_clears.delete();
    last_accepted = -NEVER;
    first_allowed = NEVER;
    accepted_edges.delete();
    previous_correction_n = -1;
    core_window_start.push_back(t + 1);
    core_window_end.push_back(NEVER);
    note("rst_n asserted");
  endfunction

  function automatic void axi_reset_begins(int t);
    for (int i = 0; i <= LANES; i++) register_events.push_back('{edge_number: t + 1, index: i, value: reset_value(i)});
    axi_window_start.push_back(t + 1);
    axi_window_end.push_back(NEVER);
    if (master_reset_with_slave) master_reset_due = 1;
    else reset_master();
    note("axi_rst_n asserted");
  endfunction

  // The master's own reset. With master_reset_with_slave it acts at A3 with the slave's, else at the pin.
  function automatic void reset_master();
    axi_reset_serial++;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    foreach (response_queue[i]) transfer_status[response_queue[i]] = ABORTED;
    foreach (data_queue[i]) transfer_status[data_queue[i]] = ABORTED;
    response_queue.delete();
    data_queue.delete();
    writes_owed = 0;
    reads_owed = 0;
    last_aclk_known = 0;
  endfunction

  task automatic schedule_core_reset(int start, int length);
    core_assert_at = start;
    core_release_at = start + length;
  endtask

  task automatic schedule_axi_reset(int start, int length);
    axi_assert_at = start;
    axi_release_at = start + length;
    axi_low_edges = 0;
    axi_high_edges = 0;
    axi_first_edge = -1;
    axi_third_edge = -1;
    axi_first_high_edge = -1;
  endtask

  // Syndrome input
  always @(posedge clk) begin
    #(clear_ps);
    if (syn_valid) begin
      syn_valid = 1'b0;
      syn_bits = ~syn_bits;
      syn_tag = ~syn_tag;
    end
  end

  function automatic outcome_t present(expected_t entry, logic [71:0] syndrome);
    int n = cycle + 1;
    outcome_t outcome;
    syn_valid = 1'b1;
    syn_bits = syndrome;
    syn_tag = entry.tag;
    if (!rst_n || n < first_allowed) outcome = IGNORED;
    else if (n - last_accepted < interval) outcome = DROPPED;
    else outcome = ACCEPTED;
    case (outcome)
      ACCEPTED: begin
        entry.n = n;
        entry.at_peak = n - last_accepted == interval;
        last_accepted = n;
        accepted_edges.push_back(n);
        expected.push_back(entry);
        accepted_count++;
      end
      DROPPED: begin
        increments.push_back('{edge_number: n + 1, counter: OVERRUNS_COUNTER});
        dropped_count++;
      end
      default: ignored_count++;
    endcase
    return outcome;
  endfunction

  function automatic void check_settings(vector_t v, int n);
    int lane = 0;
    if (register_before(0, n + 1) != {3'b0, v.prior})
      report_error($sformatf("bench schedule: PRIOR is not the vector's at edge %0d", n));
    while (lane < LANES) begin
      if (register_before(lane + 1, n + 1) != v.shift[lane])
        report_error($sformatf("bench schedule: SHIFT_%0d is not the vector's at edge %0d", lane, n));
      lane++;
    end
  endfunction

  // Monitor
  always @(posedge clk) begin
    #(monitor_ps);
    monitor_step();
  end

  function automatic void monitor_step();
    int t = cycle;
    // Judge no output before the power-up reset has acted: it reaches the logic two or three edges after the
    // pin, so outputs hold whatever the flip-flops started with until then.
    if (t < POWER_UP_EDGES) return;
    phase_ring[t % 1024] = axi_phase;
    if (axi_phase && previous_phase) report_error($sformatf("axi_phase high in cycles %0d and %0d", t - 1, t));
    previous_phase = axi_phase;
    if (axi_phase) begin
      for (int i = pending_clears.size() - 1; i >= 0; i--)
        if (t + 1 > pending_clears[i]) begin
          clear_edges.push_back(t + 1);
          pending_clears.delete(i);
        end
      check_axi_protocol(t + 1);
    end
    if (cor_valid) check_correction(t);
    if (expected.size() > 0 && latency > 0 && t + 1 > expected[0].n + latency + LATE_LIMIT) begin
      report_error($sformatf("no correction for the syndrome sampled at edge %0d (tag 0x%02h)", expected[0].n, expected[0].tag));
      void'(expected.pop_front());
    end
  endfunction

  function automatic void check_correction(int t);
    expected_t entry;
    int measured;
    int wrong;
    if (expected.size() == 0) begin
      report_error($sformatf("unexpected correction: tag 0x%02h weight %0d fail %0b", cor_tag, cor_weight, cor_fail));
      return;
    end
    entry = expected.pop_front();
    measured = t + 1 - entry.n;
    correction_count++;

    // Only a correction identified by its tag gives a latency figure
    if (cor_tag === entry.tag && measured < latency_min) latency_min = measured;
    if (cor_tag === entry.tag && measured > latency_max) latency_max = measured;
    if (measured != latency)
      report_error($sformatf("latency %0d for the syndrome sampled at edge %0d, expected %0d", measured, entry.n, latency));
    if (cor_tag !== entry.tag) report_error($sformatf("cor_tag 0x%02h, expected 0x%02h", cor_tag, entry.tag));
    if (cor_fail !== entry.fail) report_error($sformatf("tag 0x%02h: cor_fail %0b, expected %0b", entry.tag, cor_fail, entry.fail));
    if (cor_weight !== entry.weight)
      report_error($sformatf("tag 0x%02h: cor_weight %0d, expected %0d", entry.tag, cor_weight, entry.weight));
    if (cor_bits !== entry.bits) begin
      wrong = $countones(cor_bits ^ entry.bits);
      report_error($sformatf("tag 0x%02h: cor_bits differ in %0d positions, got %036h expected %036h",
                             entry.tag, wrong, cor_bits, entry.bits));
    end
    if (entry.at_peak && previous_correction_n == entry.n - interval) begin
      if (t - previous_raise_edge < interval_min) interval_min = t - previous_raise_edge;
      if (t - previous_raise_edge > interval_max) interval_max = t - previous_raise_edge;
      if (t - previous_raise_edge != interval)
        report_error($sformatf("corrections %0d cycles apart at the peak rate, expected %0d", t - previous_raise_edge, interval));
    end
    previous_raise_edge = t;
    previous_correction_n = entry.n;

    // Counter increments at the edge that raises cor_valid
    increments.push_back('{edge_number: t, counter: DECODES_COUNTER});
    if (entry.fail) increments.push_back('{edge_number: t, counter: FAILURES_COUNTER});
    else increments.push_back('{edge_number: t, counter: int'(entry.winner)});
    for (int k = 0; k < LANES; k++)
      if (!entry.consistent[k]) increments.push_back('{edge_number: t, counter: 12 + k});

    $display("[%0d] correction tag 0x%02h label %0d: latency %0d, fail %0b, lane %0d, weight %0d%s", t, cor_tag,
             entry.label, measured, cor_fail, entry.winner, cor_weight,
             (cor_bits === entry.bits && cor_weight === entry.weight && cor_fail === entry.fail
              && cor_tag === entry.tag) ? ", correct" : ", WRONG");
  endfunction

  // Reset edges in messages
  function automatic string case_prefix();
    return reset_case == "" ? "" : {reset_case, ": "};
  endfunction

  // A ?: of two string literals pads the shorter one, so the names come from functions.
  function automatic string phase_name(bit stretched);
    if (stretched) return "stretched";
    return "normal";
  endfunction

  function automatic string request_name(bit read);
    if (read) return "read";
    return "write";
  endfunction

  function automatic string offset_name(string base, int offset);
    if (offset == 0) return base;
    return offset > 0 ? $sformatf("%s + %0d", base, offset) : $sformatf("%s - %0d", base, -offset);
  endfunction

  // F + k until rst_n is released, E1 + k from its first edge high
  function automatic string core_edge_name(int e);
    if (core_first_high > core_assert_at && e >= core_first_high) return offset_name("E1", e - core_first_high);
    return offset_name("F", e - core_assert_at - 1);
  endfunction

  // aclk keeps its two-cycle period through axi_rst_n alone, so the edges go in pairs.
  function automatic string axi_edge_name(int e);
    if (axi_first_high_edge > 0 && e >= axi_first_high_edge) return $sformatf("B%0d", (e - axi_first_high_edge) / 2 + 1);
    if (axi_first_edge > 0 && e >= axi_first_edge) return $sformatf("A%0d", (e - axi_first_edge) / 2 + 1);
    return offset_name("A1", e - axi_first_edge);
  endfunction

  // Checks at each aclk edge x, on the values sampled there
  function automatic void check_axi_protocol(int x);
    bit quiet = in_axi_window(x);
    int blocked_last = core_first_high > core_assert_at ? core_first_high + 3 : NEVER;
    bit write_handshake = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
    bit read_handshake = s_axi_arvalid && s_axi_arready;
    bit slave_held = 0;
    string name;
    if (s_axi_awready !== s_axi_wready)
      report_error($sformatf("awready %0b and wready %0b differ at aclk edge %0d", s_axi_awready, s_axi_wready, x));

    // count the aclk edges of axi_rst_n
    if (x > axi_assert_at && x <= axi_release_at) begin
      axi_low_edges++;
      if (axi_low_edges == 1) axi_first_edge = x;
      if (axi_low_edges == 3) axi_third_edge = x;
      slave_held = axi_low_edges >= 3;
      name = $sformatf("A%0d", axi_low_edges);
    end else if (axi_release_at > axi_assert_at && x > axi_release_at && axi_high_edges < 4) begin
      axi_high_edges++;
      if (axi_high_edges == 1) axi_first_high_edge = x;
      slave_held = axi_low_edges >= 3;
      name = $sformatf("B%0d", axi_high_edges);
    end

    // no handshake from F + 2 to E1 + 3, nor from A3 to B4
    if (core_assert_at >= 0 && x >= core_assert_at + 3 && x <= blocked_last) begin
      if (write_handshake)
        report_error($sformatf("%swrite handshake at aclk edge %0d, %s, while rst_n holds the core", case_prefix(), x,
                               core_edge_name(x)));
      if (read_handshake)
        report_error($sformatf("%sread handshake at aclk edge %0d, %s, while rst_n holds the core", case_prefix(), x,
                               core_edge_name(x)));
    end
    if (slave_held) begin
      if (write_handshake)
        report_error($sformatf("%swrite handshake at aclk edge %0d, %s, while axi_rst_n holds the slave", case_prefix(),
                               x, name));
      if (read_handshake)
        report_error($sformatf("%sread handshake at aclk edge %0d, %s, while axi_rst_n holds the slave", case_prefix(),
                               x, name));
    end
    if (!quiet && last_aclk_known) begin
      if (s_axi_awready && !s_axi_awvalid) report_error($sformatf("awready without a request at aclk edge %0d", x));
      if (s_axi_arready && !s_axi_arvalid) report_error($sformatf("arready without a request at aclk edge %0d", x));
      if (s_axi_awready && last_awready && last_awvalid)
        report_error($sformatf("awready high after its handshake at aclk edge %0d", x));
      if (s_axi_arready && last_arready && last_arvalid)
        report_error($sformatf("arready high after its handshake at aclk edge %0d", x));
      if (s_axi_awready && last_bvalid && !last_bready)
        report_error($sformatf("awready raised while a B response was owed, aclk edge %0d", x));
      if (s_axi_arready && last_rvalid && !last_rready)
        report_error($sformatf("arready raised while an R response was owed, aclk edge %0d", x));
      if (last_bvalid && !last_bready && (!s_axi_bvalid || s_axi_bresp !== last_bresp))
        report_error($sformatf("B response not held until bready, aclk edge %0d", x));
      if (last_rvalid && !last_rready && (!s_axi_rvalid || s_axi_rresp !== last_rresp || s_axi_rdata !== last_rdata))
        report_error($sformatf("R response not held until rready, aclk edge %0d", x));
      if (s_axi_bvalid && writes_owed == 0) report_error($sformatf("bvalid without a write, aclk edge %0d", x));
      if (s_axi_rvalid && reads_owed == 0) report_error($sformatf("rvalid without a read, aclk edge %0d", x));
    end

    // Outstanding transfers
    if (write_handshake) writes_owed++;
    if (s_axi_bvalid && s_axi_bready && writes_owed > 0) writes_owed--;
    if (read_handshake) reads_owed++;
    if (s_axi_rvalid && s_axi_rready && reads_owed > 0) reads_owed--;

    last_awvalid = s_axi_awvalid;
    last_awready = s_axi_awready;
    last_arvalid = s_axi_arvalid;
    last_arready = s_axi_arready;
    last_bvalid = s_axi_bvalid;
    last_bready = s_axi_bready;
    last_bresp = s_axi_bresp;
    last_rvalid = s_axi_rvalid;
    last_rready = s_axi_rready;
    last_rresp = s_axi_rresp;
    last_rdata = s_axi_rdata;
    last_aclk_known = 1;
  endfunction

  // Cycle helpers
  function automatic bit phase_of(int c);
    if (c < 0) return 0;
    return phase_ring[c % 1024];
  endfunction

  task automatic tick();
    @(posedge clk);
    #(drive_ps);
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  task automatic wait_until(int target);
    while (cycle < target) tick();
    if (cycle > target) report_error($sformatf("bench fell behind its schedule, wanted cycle %0d", target));
  endtask

  task automatic stop_run(string reason);
    conclude(reason);
    forever tick();
  endtask

  task automatic wait_past(int target);
    while (cycle < target) tick();
  endtask

  task automatic align_to_aclk();
    while (!(axi_rst_n && phase_of(cycle - 1))) tick();
  endtask

  task automatic start_on_phase(bit phase);
    while (axi_phase !== phase) tick();
  endtask

  // AXI4-Lite master, one process per channel pair
  function automatic transfer_t start_transfer(request_t request);
    transfer_t t;
    t.address = request.address;
    t.data = request.data;
    t.strobe = request.strobe;
    t.hold = request.hold;
    t.syndrome_offset = placement_offset.exists(request.id) ? placement_offset[request.id] : NO_SYNDROME;
    t.entry = placement_entry.exists(request.id) ? placement_entry[request.id] : expect_vector('0, -1);
    t.syndrome = placement_syndrome.exists(request.id) ? placement_syndrome[request.id] : '0;
    t.syndrome_edge = -1;
    t.response = '0;
    t.expected_data = '0;
    t.expected_response = OKAY;
    t.checkable = 1;
    t.immediate = 0;
    t.present_cycle = cycle;
    t.handshake_edge = -1;
    t.response_edge = -1;
    return t;
  endfunction

  function automatic int issue_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, int hold, bit overlap);
    int id = transfer_status.size();
    transfer_status.push_back(PENDING);
    write_queue.push_back('{id: id, address: address, data: data, strobe: strobe, hold: hold,
                           overlap: overlap, behind: 0, not_before: cycle});
    return id;
  endfunction

  function automatic int issue_read(logic [7:0] address, int hold, bit overlap);
    int id = transfer_status.size();
    transfer_status.push_back(PENDING);
    read_queue.push_back('{id: id, address: address, data: '0, strobe: '0, hold: hold,
                          overlap: overlap, behind: 0, not_before: cycle});
    return id;
  endfunction

  // A write that takes over both valids at the handshake edge of the write before it
  function automatic int issue_write_behind(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    int id = issue_write(address, data, strobe, 0, 1);
    write_queue[write_queue.size() - 1].behind = 1;
    return id;
  endfunction

  // A syndrome placed on the handshake: offset 0 samples it at the write's edge, -1 one edge earlier
  function automatic int issue_write_with_syndrome(logic [7:0] address, logic [31:0] data, int offset,
                                                   expected_t entry, logic [71:0] syndrome);
    int id = transfer_status.size();
    placement_offset[id] = offset;
    placement_entry[id] = entry;
    placement_syndrome[id] = syndrome;
    return issue_write(address, data, 4'hF, 0, 0);
  endfunction

  function automatic bit response_owed(int id);
    if (id < 0 || transfer_status[id] != PENDING) return 0;
    return !(transfers[id].response_edge > 0 && transfers[id].response_edge <= cycle);
  endfunction

  task automatic engine_tick(int offset);
    @(posedge clk);
    #(offset);
  endtask

  // Write address and data
  initial begin
    int id;
    int serial;
    int edges_seen;
    bit address_done;
    bit data_done;
    bit placed;
    bit chained;
    outcome_t outcome;
    wait (period_ps > 0);
    chained = 0;
    forever begin
      if (!chained) engine_tick(engine_ps);
      chained = 0;
      if (write_queue.size() == 0 || !axi_rst_n || !phase_of(cycle - 1)) continue;
      if (cycle < write_queue[0].not_before || (response_owed(last_write) && !write_queue[0].overlap)) continue;
      id = write_queue[0].id;
      transfers[id] = start_transfer(write_queue.pop_front());
      serial = axi_reset_serial;
      edges_seen = 0;
      address_done = 0;
      data_done = 0;
      placed = 0;
      transfers[id].immediate = !s_axi_bvalid && writes_owed == 0;
      s_axi_awaddr = transfers[id].address;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = transfers[id].data;
      s_axi_wstrb = transfers[id].strobe;
      s_axi_wvalid = 1'b1;
      transfers[id].present_cycle = cycle;
      forever begin
        if (transfers[id].syndrome_offset != NO_SYNDROME && !placed && s_axi_awready && s_axi_wready
            && (transfers[id].syndrome_offset == 0) == axi_phase) begin
          outcome = present(transfers[id].entry, transfers[id].syndrome);
          transfers[id].syndrome_edge = cycle + 1;
          placed = 1;
          if (outcome != ACCEPTED) report_error("bench schedule: the syndrome placed on a write was not accepted");
        end
        if (axi_phase) begin
          edges_seen++;
          if (s_axi_awvalid && s_axi_awready) address_done = 1;
          if (s_axi_wvalid && s_axi_wready) data_done = 1;
          if (address_done && data_done) begin
            transfers[id].handshake_edge = cycle + 1;
            note_write(id);
            write_count++;
            if (transfers[id].immediate && edges_seen != 2 && !window_overlaps(transfers[id].present_cycle, cycle + 1))
              report_error($sformatf("write to %s completed at aclk edge %0d after the request, expected the second",
                                     register_name(transfers[id].address), edges_seen));
          end
        end
        engine_tick(engine_ps);
        if (axi_reset_serial != serial) begin
          transfer_status[id] = ABORTED;
          break;
        end
        if (phase_of(cycle - 1)) begin
          if (address_done) s_axi_awvalid = 1'b0;
          if (data_done) s_axi_wvalid = 1'b0;
          if (address_done && data_done) begin
            last_write = id;
            response_queue.push_back(id);
            chained = write_queue.size() > 0 && write_queue[0].behind;
            break;
          end
        end
        if (cycle - transfers[id].present_cycle > AXI_TIMEOUT) begin
          report_error($sformatf("write to %s not accepted within %0d cycles", register_name(transfers[id].address),
                                 AXI_TIMEOUT));
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          transfer_status[id] = TIMED_OUT;
          break;
        end
      end
    end
  end

  // Write response
  initial begin
    int id;
    int serial;
    int held;
    bit first;
    bit done;
    wait (period_ps > 0);
    forever begin
      engine_tick(response_ps);
      if (response_queue.size() == 0) continue;
      id = response_queue.pop_front();
      serial = axi_reset_serial;
      held = 0;
      done = 0;
      first = cycle == transfers[id].handshake_edge;
      if (phase_of(cycle - 1)) s_axi_bready = transfers[id].hold == 0;
      forever begin
        if (axi_phase) begin
          if (first && !s_axi_bvalid && !window_overlaps(transfers[id].handshake_edge, cycle + 1))
            report_error($sformatf("bvalid low at the first aclk edge after the write handshake at %0d",
                                   transfers[id].handshake_edge));
          first = 0;
          if (s_axi_bvalid && s_axi_bready) begin
            transfers[id].response = s_axi_bresp;
            transfers[id].response_edge = cycle + 1;
            done = 1;
          end else if (s_axi_bvalid) begin
            held++;
          end
        end
        engine_tick(response_ps);
        if (axi_reset_serial != serial) begin
          transfer_status[id] = ABORTED;
          break;
        end
        if (phase_of(cycle - 1)) begin
          if (done) begin
            s_axi_bready = 1'b0;
            transfer_status[id] = DONE;
            if (transfers[id].response !== transfers[id].expected_response)
              report_error($sformatf("write 0x%08h to %s strobe %04b: BRESP %02b, expected %02b", transfers[id].data,
                                     register_name(transfers[id].address), transfers[id].strobe,
                                     transfers[id].response, transfers[id].expected_response));
            break;
          end
          if (!s_axi_bready && held >= transfers[id].hold) s_axi_bready = 1'b1;
        end
        if (cycle - transfers[id].handshake_edge > AXI_TIMEOUT + 4 * transfers[id].hold) begin
          report_error($sformatf("no B response for the write to %s", register_name(transfers[id].address)));
          s_axi_bready = 1'b0;
          transfer_status[id] = TIMED_OUT;
          break;
        end
      end
    end
  end

  // Read address
  initial begin
    int id;
    int serial;
    int edges_seen;
    bit done;
    wait (period_ps > 0);
    forever begin
      engine_tick(engine_ps);
      if (read_queue.size() == 0 || !axi_rst_n || !phase_of(cycle - 1)) continue;
      if (cycle < read_queue[0].not_before || (response_owed(last_read) && !read_queue[0].overlap)) continue;
      id = read_queue[0].id;
      transfers[id] = start_transfer(read_queue.pop_front());
      serial = axi_reset_serial;
      edges_seen = 0;
      done = 0;
      transfers[id].immediate = !s_axi_rvalid && reads_owed == 0;
      s_axi_araddr = transfers[id].address;
      s_axi_arvalid = 1'b1;
      transfers[id].present_cycle = cycle;
      forever begin
        if (axi_phase) begin
          edges_seen++;
          if (s_axi_arready) begin
            done = 1;
            transfers[id].handshake_edge = cycle + 1;
            read_expectation(transfers[id].address, cycle + 1, transfers[id].expected_data,
                             transfers[id].expected_response, transfers[id].checkable);
            read_count++;
            if (transfers[id].immediate && edges_seen != 2 && !window_overlaps(transfers[id].present_cycle, cycle + 1))
              report_error($sformatf("read of %s completed at aclk edge %0d after the request, expected the second",
                                     register_name(transfers[id].address), edges_seen));
          end
        end
        engine_tick(engine_ps);
        if (axi_reset_serial != serial) begin
          transfer_status[id] = ABORTED;
          break;
        end
        if (phase_of(cycle - 1) && done) begin
          s_axi_arvalid = 1'b0;
          last_read = id;
          data_queue.push_back(id);
          break;
        end
        if (cycle - transfers[id].present_cycle > AXI_TIMEOUT) begin
          report_error($sformatf("read of %s not accepted within %0d cycles", register_name(transfers[id].address),
                                 AXI_TIMEOUT));
          s_axi_arvalid = 1'b0;
          transfer_status[id] = TIMED_OUT;
          break;
        end
      end
    end
  end

  // Read data
  initial begin
    int id;
    int serial;
    int held;
    bit first;
    bit done;
    wait (period_ps > 0);
    forever begin
      engine_tick(response_ps);
      if (data_queue.size() == 0) continue;
      id = data_queue.pop_front();
      serial = axi_reset_serial;
      held = 0;
      done = 0;
      first = cycle == transfers[id].handshake_edge;
      if (phase_of(cycle - 1)) s_axi_rready = transfers[id].hold == 0;
      forever begin
        if (axi_phase) begin
          if (first && !s_axi_rvalid && !window_overlaps(transfers[id].handshake_edge, cycle + 1))
            report_error($sformatf("rvalid low at the first aclk edge after the read handshake at %0d",
                                   transfers[id].handshake_edge));
          first = 0;
          if (s_axi_rvalid && s_axi_rready) begin
            transfers[id].response = s_axi_rresp;
            transfers[id].data = s_axi_rdata;
            transfers[id].response_edge = cycle + 1;
            done = 1;
          end else if (s_axi_rvalid) begin
            held++;
          end
        end
        engine_tick(response_ps);
        if (axi_reset_serial != serial) begin
          transfer_status[id] = ABORTED;
          break;
        end
        if (phase_of(cycle - 1)) begin
          if (done) begin
            s_axi_rready = 1'b0;
            transfer_status[id] = DONE;
            if (transfers[id].response !== transfers[id].expected_response)
              report_error($sformatf("read of %s: RRESP %02b, expected %02b", register_name(transfers[id].address),
                                     transfers[id].response, transfers[id].expected_response));
            else if (transfers[id].checkable && transfers[id].data !== transfers[id].expected_data)
              report_error($sformatf("read of %s at edge %0d: 0x%08h, expected 0x%08h",
                                     register_name(transfers[id].address), transfers[id].handshake_edge,
                                     transfers[id].data, transfers[id].expected_data));
            if (transfers[id].checkable && (transfers[id].address & 8'hFC) == STATUS_ADDRESS) status_checks++;
            break;
          end
          if (!s_axi_rready && held >= transfers[id].hold) s_axi_rready = 1'b1;
        end
        if (cycle - transfers[id].handshake_edge > AXI_TIMEOUT + 4 * transfers[id].hold) begin
          report_error($sformatf("no R response for the read of %s", register_name(transfers[id].address)));
          s_axi_rready = 1'b0;
          transfer_status[id] = TIMED_OUT;
          break;
        end
      end
    end
  end

  // Script side
  task automatic wait_transfer(int id);
    while (transfer_status[id] == PENDING) tick();
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    wait_transfer(issue_write(address, data, 4'hF, 0, 0));
  endtask

  task automatic write_strobe(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    wait_transfer(issue_write(address, data, strobe, 0, 0));
  endtask

  task automatic read_register(logic [7:0] address);
    wait_transfer(issue_read(address, 0, 0));
  endtask

  task automatic write_at_syndrome(logic [7:0] address, logic [31:0] data, int offset, expected_t entry,
                                   logic [71:0] syndrome);
    int id = issue_write_with_syndrome(address, data, offset, entry, syndrome);
    wait_transfer(id);
    if (transfers[id].syndrome_edge < 0) report_error("bench schedule: no syndrome placed on the write");
    else if (transfers[id].syndrome_edge - transfers[id].handshake_edge != offset)
      report_error($sformatf("write handshake at edge %0d, syndrome at %0d, wanted offset %0d",
                             transfers[id].handshake_edge, transfers[id].syndrome_edge, offset));
    else note($sformatf("%s written at edge %0d, syndrome sampled at edge %0d", register_name(address),
                        transfers[id].handshake_edge, transfers[id].syndrome_edge));
  endtask

  task automatic read_all_counters();
    int counter = 0;
    read_register(STATUS_ADDRESS);
    while (counter < COUNTERS) begin
      read_register(counter_address(counter));
      counter++;
    end
  endtask

  task automatic read_settings();
    int lane = 0;
    read_register(PRIOR_ADDRESS);
    while (lane < LANES) begin
      read_register(shift_address(lane));
      lane++;
    end
  endtask

  // Decode scheduling: register programming and syndrome presentation in one process
  vector_t decode_vectors[$];
  int      decode_labels[$];
  int      decode_modes[$];
  int      decodes_requested = 0;
  int      decodes_served = 0;

  localparam int PROGRAM_ONLY = 0;
  localparam int AS_SOON_AS_ALLOWED = 1;
  localparam int AT_PEAK_RATE = 2;

  initial begin
    vector_t v;
    int label;
    int mode;
    int target;
    int lane;
    outcome_t outcome;
    wait (period_ps > 0);
    forever begin
      tick();
      if (decode_vectors.size() == 0) continue;
      v = decode_vectors.pop_front();
      label = decode_labels.pop_front();
      mode = decode_modes.pop_front();
      target = last_accepted + interval;

      // Program what differs
      if (register_latest(0) != {3'b0, v.prior}) wait_transfer(issue_write(PRIOR_ADDRESS, {28'b0, v.prior}, 4'hF, 0, 0));
      lane = 0;
      while (lane < LANES) begin
        if (register_latest(lane + 1) != v.shift[lane])
          wait_transfer(issue_write(shift_address(lane), {25'b0, v.shift[lane]}, 4'hF, 0, 0));
        lane++;
      end

      // Present at the earliest edge allowed
      if (mode != PROGRAM_ONLY) begin
        if (earliest_edge() > target && mode == AT_PEAK_RATE && last_accepted > -NEVER)
          report_error($sformatf("bench could not keep the peak rate at label %0d", label));
        while (cycle < earliest_edge() - 1) tick();
        check_settings(v, cycle + 1);
        outcome = present(expect_vector(v, label), v.syndrome);
        if (outcome != ACCEPTED) report_error($sformatf("bench schedule: label %0d not accepted", label));
      end
      decodes_served++;
    end
  end

  task automatic request_decode(vector_t v, int label, int mode);
    decode_vectors.push_back(v);
    decode_labels.push_back(label);
    decode_modes.push_back(mode);
    decodes_requested++;
    while (decodes_served != decodes_requested) tick();
  endtask

  task automatic program_for(vector_t v);
    request_decode(v, -1, PROGRAM_ONLY);
  endtask

  task automatic decode_vector(vector_t v, int label, bit peak);
    request_decode(v, label, peak ? AT_PEAK_RATE : AS_SOON_AS_ALLOWED);
  endtask

  function automatic int earliest_edge();
    int target = cycle + 1;
    if (last_accepted + interval > target) target = last_accepted + interval;
    if (first_allowed > target) target = first_allowed;
    return target;
  endfunction

  // Read the result counters over and over while vectors stream. Each lane's consistency flag is then
  // compared within a decode or two of the one that set it, where a read at the end of the run would let a
  // wrong flag in one decode cancel an opposite one in another.
  bit watching = 0;
  bit watch_running = 0;

  task automatic watch_counters();
    int counter;
    watch_running = 1;
    while (watching) begin
      counter = 0;
      while (counter < OVERRUNS_COUNTER) begin
        read_register(counter_address(counter));
        counter++;
      end
    end
    watch_running = 0;
  endtask

  task automatic stream_file(string name, int count, bit peak);
    int row = 0;
    if (!file_first.exists(name)) return;
    note($sformatf("streaming %0d vectors of %s%s, counters read throughout", count, name,
                   peak ? " at the peak rate" : ""));
    watching = 1;
    fork
      watch_counters();
    join_none
    while (row < count) begin
      decode_vector(vector_at(name, row), row, peak);
      row++;
    end
    drain();
    watching = 0;
    while (watch_running) tick();
  endtask

  task automatic drain();
    int limit = cycle + latency + LATE_LIMIT + 8;
    while (expected.size() > 0 && cycle < limit) tick();
    ticks(4);
  endtask

  function automatic int row_count(string name, int preferred);
    int rows = file_first.exists(name) ? file_size[name] : 0;
    if (decode_limit > 0 && rows > 0) rows = decode_limit;
    if (preferred > 0 && preferred < rows) rows = preferred;
    return rows;
  endfunction

  // Start-up: both resets from time zero, then the ID register
  task automatic start_up();
    int id;
    core_window_start.push_back(0);
    core_window_end.push_back(NEVER);
    axi_window_start.push_back(0);
    axi_window_end.push_back(NEVER);
    core_release_at = 16;
    axi_release_at = 16;
    wait (period_ps > 0);
    wait_until(17);
    id = issue_read(ID_ADDRESS, 0, 0);
    wait_transfer(id);
    if (transfer_status[id] != DONE || transfers[id].response !== OKAY) stop_run("the ID register could not be read");
    id_value = transfers[id].data;
    check_units = int'(id_value[15:8]);
    if (id_value[7:0] != 8'd12 || id_value[23:16] != 8'd12 || id_value[31:24] != 8'd0
        || check_units < 6 || check_units > 12 || 72 % check_units != 0) begin
      report_error($sformatf("ID reads 0x%08h", id_value));
      stop_run($sformatf("ID register 0x%08h does not name a valid configuration", id_value));
    end
    interval = 3456 / check_units + 8;
    latency = 3456 / check_units + 10;
    note($sformatf("ID 0x%08h: N = %0d, latency %0d, interval %0d", id_value, check_units, latency, interval));
  endtask

  task automatic finish_test();
    drain();
    if (expected.size() > 0) report_error($sformatf("%0d corrections never arrived", expected.size()));
    ticks(8);
    conclude("");
  endtask

  // Kind 0: a decode won above lane 0 with a nonzero syndrome, 1: non-reset settings, 2: reset settings
  function automatic bit find_vector(string name, int kind, output vector_t found);
    if (!file_first.exists(name)) return 0;
    for (int i = 0; i < file_size[name]; i++) begin
      vector_t v = vector_at(name, i);
      case (kind)
        0: if (!v.fail && v.winner != 0 && v.syndrome != 0 && v.prior != 0) begin found = v; return 1; end
        1: if (!default_settings(v)) begin found = v; return 1; end
        default: if (default_settings(v)) begin found = v; return 1; end
      endcase
    end
    return 0;
  endfunction

  // Workload at the peak rate
  task automatic test_workload();
    start_up();
    if (!need_file("workload.hex")) stop_run("workload vectors missing");
    watchdog_limit = cycle + (row_count("workload.hex", 0) + 2) * interval + 4000;
    stream_file("workload.hex", row_count("workload.hex", 0), 1);
    drain();
    note("counter read-back");
    read_all_counters();
    finish_test();
  endtask

  // AXI4-Lite register behaviour
  task automatic register_suite(bit phase);
    int index;
    int first;
    int second;
    int third;
    logic [6:0] value;
    logic [31:0] data;
    logic [7:0] aliases [7] = '{8'h0D, 8'h0E, 8'h0F, 8'h13, 8'h3F, 8'hA3, 8'hFF};
    logic [6:0] out_of_range [7] = '{7'h0C, 7'h2D, 7'h5F, 7'h60, 7'h73, 7'h7F, 7'h6B};
    logic [7:0] read_only [12] = '{8'h00, 8'h08, 8'h40, 8'h6C, 8'h70, 8'h9C, 8'hA0, 8'hA4, 8'hA8, 8'hAC, 8'hC0, 8'hFC};
    logic [3:0] strobes [6] = '{4'b1110, 4'b0000, 4'b0001, 4'b1110, 4'b0110, 4'b1110};
    logic [7:0] strobe_targets [6] = '{8'h0C, 8'h0C, 8'h0C, 8'h20, 8'h20, 8'h04};
    logic [31:0] strobe_data [6] = '{32'h3, 32'h4, 32'hFFFF_FF07, 32'h21, 32'h7F, 32'h1};
    logic [7:0] held_targets [4] = '{8'h20, 8'h08, 8'h18, 8'hB4};
    logic [7:0] next_targets [4] = '{8'hB0, 8'h0C, 8'hD8, 8'h0C};

    note($sformatf("reset values, requests started on axi_phase = %0b", phase));
    index = 0;
    while (index < 64) begin
      start_on_phase(phase);
      read_register(8'(4 * index));
      index++;
    end
    index = 0;
    while (index < 7) begin
      start_on_phase(phase);
      read_register(aliases[index]);
      index++;
    end

    note("PRIOR write and read");
    index = 0;
    while (index < 16) begin
      data = index[0] ? (32'hFFFF_FFF0 | index) : index;
      start_on_phase(phase);
      write_register(PRIOR_ADDRESS | 8'(index % 4), data);
      start_on_phase(phase);
      read_register(PRIOR_ADDRESS);
      index++;
    end

    note("SHIFT_k write and read");
    index = 0;
    while (index < LANES) begin
      value = {3'((index + 2) % 6), 4'((5 * index + 3) % 12)};
      start_on_phase(phase);
      write_register(shift_address(index), index[0] ? {25'h1FF_FFFF, value} : {25'b0, value});
      start_on_phase(phase);
      read_register(shift_address(index));
      index++;
    end
    write_register(shift_address(0), {25'b0, 3'd5, 4'd11});
    read_register(shift_address(0));
    write_register(shift_address(11), 32'h0000_0080);
    read_register(shift_address(11));

    note("partial strobes");
    index = 0;
    while (index < 6) begin
      start_on_phase(phase);
      write_strobe(strobe_targets[index], strobe_data[index], strobes[index]);
      read_register(strobe_targets[index]);
      index++;
    end

    note("out-of-range shifts");
    index = 0;
    while (index < 7) begin
      start_on_phase(phase);
      write_register(shift_address(index + 3), {25'b0, out_of_range[index]});
      read_register(shift_address(index + 3));
      index++;
    end

    note("read-only and undefined addresses");
    index = 0;
    while (index < 12) begin
      start_on_phase(phase);
      write_register(read_only[index], 32'hFFFF_FFFF);
      read_register(read_only[index]);
      index++;
    end
    start_on_phase(phase);
    write_strobe(ID_ADDRESS, 32'h0000_0000, 4'b0000);
    start_on_phase(phase);
    write_register(CONTROL_ADDRESS, 32'h0000_0000);
    read_register(CONTROL_ADDRESS);

    note("write and read at the same edge");
    index = 0;
    while (index < 3) begin
      logic [7:0] write_address = index == 0 ? PRIOR_ADDRESS : shift_address(6);
      logic [7:0] read_address = index == 2 ? PRIOR_ADDRESS : write_address;
      logic [31:0] new_value = index == 0 ? 32'd13 : 32'h0000_0049 + index;
      logic [6:0] old_value = register_latest(register_index(read_address));
      index++;
      start_on_phase(phase);
      first = issue_write(write_address, new_value, 4'hF, 0, 0);
      second = issue_read(read_address, 0, 0);
      wait_transfer(first);
      wait_transfer(second);
      if (transfers[first].handshake_edge != transfers[second].handshake_edge)
        report_error($sformatf("write and read presented together completed at edges %0d and %0d",
                               transfers[first].handshake_edge, transfers[second].handshake_edge));
      else if (read_address == write_address && transfers[second].data !== {25'b0, old_value})
        report_error($sformatf("read at the write's edge returned 0x%08h, not the old value", transfers[second].data));
      read_register(read_address);
    end

    note("B back-pressure");
    start_on_phase(phase);
    first = issue_write(PRIOR_ADDRESS, 32'd9, 4'hF, 6, 0);
    second = issue_write(shift_address(2), 32'h0000_0015, 4'hF, 0, 1);
    third = issue_read(PRIOR_ADDRESS, 0, 0);
    wait_transfer(first);
    wait_transfer(second);
    wait_transfer(third);
    if (transfers[second].handshake_edge <= transfers[first].response_edge)
      report_error($sformatf("second write accepted at edge %0d while the B response was held until %0d",
                             transfers[second].handshake_edge, transfers[first].response_edge));
    if (transfer_status[third] != DONE || transfers[third].handshake_edge >= transfers[first].response_edge)
      report_error("read did not complete while a B response was held");
    read_register(shift_address(2));

    note("R back-pressure");
    start_on_phase(phase);
    first = issue_read(shift_address(2), 5, 0);
    second = issue_read(PRIOR_ADDRESS, 0, 1);
    third = issue_write(shift_address(8), 32'h0000_0037, 4'hF, 0, 0);
    wait_transfer(first);
    wait_transfer(second);
    wait_transfer(third);
    if (transfers[second].handshake_edge <= transfers[first].response_edge)
      report_error($sformatf("second read accepted at edge %0d while the R response was held until %0d",
                             transfers[second].handshake_edge, transfers[first].response_edge));
    if (transfer_status[third] != DONE || transfers[third].handshake_edge >= transfers[first].response_edge)
      report_error("write did not complete while an R response was held");
    read_register(shift_address(8));

    // The next request is presented while the response is held, so a response code that follows the
    // request's address instead of the handshake shows as a response that changes before its ready.
    note("held responses, next request with the other response code");
    index = 0;
    while (index < 4) begin
      start_on_phase(phase);
      if (index < 2) begin
        first = issue_write(held_targets[index], 32'h0000_0012, 4'hF, 5, 0);
        second = issue_write(next_targets[index], 32'd6, 4'hF, 0, 1);
      end else begin
        first = issue_read(held_targets[index], 5, 0);
        second = issue_read(next_targets[index], 0, 1);
      end
      wait_transfer(first);
      wait_transfer(second);
      if (transfers[second].handshake_edge <= transfers[first].response_edge)
        report_error($sformatf("request to %s accepted at edge %0d while the response to %s was held until %0d",
                               register_name(transfers[second].address), transfers[second].handshake_edge,
                               register_name(transfers[first].address), transfers[first].response_edge));
      index++;
    end
    read_settings();
  endtask

  // A write that takes effect at the sampling edge is used, one an edge later is not
  task automatic write_edge_decodes();
    vector_t v;
    expected_t entry;
    if (!find_any(0, v)) begin
      report_error("no vector with a winner above lane 0 for the write-edge decodes");
      return;
    end

    note("PRIOR = 0 written at the sampling edge: used");
    program_for(v);
    wait_past(earliest_edge() - 2);
    entry = expect_vector(v, 100);
    entry.tag = v.tag ^ 8'h11;
    entry.fail = 1;
    entry.weight = 0;
    entry.bits = '0;
    entry.consistent = '0;
    entry.winner = 0;
    write_at_syndrome(PRIOR_ADDRESS, 32'd0, 0, entry, v.syndrome);

    note("PRIOR = 0 written one edge after sampling: not used");
    program_for(v);
    wait_past(earliest_edge() - 1);
    entry = expect_vector(v, 101);
    entry.tag = v.tag ^ 8'h22;
    write_at_syndrome(PRIOR_ADDRESS, 32'd0, -1, entry, v.syndrome);

    note($sformatf("SHIFT_0 = lane %0d's shift at the sampling edge: used, lane 0 wins", v.winner));
    program_for(v);
    wait_past(earliest_edge() - 2);
    entry = expect_vector(v, 102);
    entry.tag = v.tag ^ 8'h33;
    entry.winner = 0;
    entry.consistent[0] = 1'b1;
    write_at_syndrome(shift_address(0), {25'b0, v.shift[v.winner]}, 0, entry, v.syndrome);

    note("SHIFT_0 written one edge after sampling: not used");
    program_for(v);
    wait_past(earliest_edge() - 1);
    entry = expect_vector(v, 103);
    entry.tag = v.tag ^ 8'h44;
    write_at_syndrome(shift_address(0), {25'b0, v.shift[v.winner]}, -1, entry, v.syndrome);

    drain();
    read_all_counters();
  endtask

  task automatic test_axi();
    start_up();
    watchdog_limit = 40000;
    register_suite(0);
    write_edge_decodes();

    note("restart with both resets, requests started on the other phase");
    align_to_aclk();
    schedule_core_reset(cycle + 1, 9);
    schedule_axi_reset(cycle + 1, 11);
    ticks(13);
    register_suite(1);
    finish_test();
  endtask

  // Overrun guard
  task automatic test_overrun();
    vector_t base;
    int label = 0;
    int n;
    start_up();
    if (!need_file("workload.hex")) stop_run("workload vectors missing");
    watchdog_limit = cycle + 12 * interval + 6000;
    base = vector_at("workload.hex", 0);
    program_for(base);

    note("accepted syndrome, then BUSY mid-decode");
    wait_past(earliest_edge() - 1);
    overrun_present(base, label, ACCEPTED);
    n = last_accepted;
    ticks(100);
    read_register(STATUS_ADDRESS);

    note($sformatf("interval %0d: dropped, %0d: accepted", interval - 1, interval));
    wait_until(n + interval - 2);
    overrun_present(base, label, DROPPED);
    tick();
    overrun_present(base, label, ACCEPTED);
    n = last_accepted;

    note("five consecutive syndromes during a decode: dropped");
    tick();
    repeat (5) begin
      overrun_present(base, label, DROPPED);
      tick();
    end
    wait_until(n + 200);
    overrun_present(base, label, DROPPED);
    read_register(STATUS_ADDRESS);
    read_register(OVERRUNS_ADDRESS);

    note($sformatf("interval %0d: accepted", interval + 1));
    wait_until(n + interval);
    overrun_present(base, label, ACCEPTED);
    n = last_accepted;

    note($sformatf("intervals %0d, %0d, %0d again", interval - 1, interval, interval + 1));
    wait_until(n + interval - 2);
    overrun_present(base, label, DROPPED);
    tick();
    overrun_present(base, label, ACCEPTED);
    n = last_accepted;
    wait_until(n + interval - 2);
    overrun_present(base, label, DROPPED);
    ticks(2);
    overrun_present(base, label, ACCEPTED);
    n = last_accepted;
    wait_until(n + interval - 1);
    overrun_present(base, label, ACCEPTED);

    drain();
    note("idle: BUSY reads 0");
    read_register(STATUS_ADDRESS);
    read_all_counters();
    if (status_checks < 3) report_error($sformatf("only %0d STATUS reads could be compared", status_checks));
    finish_test();
  endtask

  // The next vector with base's settings, or base's syndrome inverted when a drop is intended
  task automatic overrun_present(vector_t base, inout int label, input outcome_t wanted);
    vector_t v = base;
    expected_t entry;
    outcome_t outcome;
    for (int i = 1; i <= file_size["workload.hex"]; i++) begin
      v = vector_at("workload.hex", label + i);
      if (same_settings(v, base)) break;
      v = base;
    end
    label++;
    entry = expect_vector(v, label);
    entry.tag = 8'(label);
    outcome = present(entry, wanted == DROPPED ? ~v.syndrome : v.syndrome);
    if (outcome != wanted) report_error($sformatf("bench schedule: label %0d %s, wanted %s", label, outcome.name(), wanted.name()));
    else note($sformatf("syndrome label %0d at edge %0d: %s", label, cycle + 1, outcome.name()));
  endtask

  // Counter clear, with a read placed relative to the clear's handshake
  task automatic clear_with_read(logic [7:0] address, int read_delay, int wanted_read_offset);
    int write_id;
    int read_id;
    int clear_edge = -1;
    align_to_aclk();
    write_id = issue_write(CONTROL_ADDRESS, 32'd1, 4'hF, 0, 0);
    ticks(read_delay);
    read_id = issue_read(address, 0, 0);
    wait_transfer(write_id);
    wait_transfer(read_id);
    foreach (clear_edges[i]) if (clear_edges[i] > transfers[write_id].handshake_edge) clear_edge = clear_edges[i];
    note($sformatf("CLEAR at handshake edge %0d takes effect at %0d, %s read at %0d returned %0d",
                   transfers[write_id].handshake_edge, clear_edge, register_name(address),
                   transfers[read_id].handshake_edge, transfers[read_id].data));
    if (transfers[read_id].handshake_edge - transfers[write_id].handshake_edge != wanted_read_offset)
      report_error($sformatf("bench could not place the read %0d edges after the CLEAR handshake", wanted_read_offset));
  endtask

  function automatic int last_aclk_edge();
    for (int c = cycle; c > cycle - 8; c--) if (phase_of(c)) return c + 1;
    return 0;
  endfunction

  task automatic test_counters();
    int step;
    vector_t base;
    expected_t entry;
    outcome_t outcome;
    int raise_edge;
    int start;
    int write_id;
    int clear_edge;
    start_up();
    if (!need_file("workload.hex")) stop_run("workload vectors missing");
    watchdog_limit = cycle + 10 * interval + 8000;

    note("three decodes, then every counter");
    step = 0;
    while (step < 3) begin
      decode_vector(vector_at("workload.hex", step), step, 1);
      step++;
    end
    drain();
    read_all_counters();

    note("CLEAR while idle, read at the handshake edge");
    clear_with_read(DECODES_ADDRESS, 0, 0);
    read_all_counters();

    note("CLEAR during a decode, read at the edge the clear takes effect");
    base = vector_at("workload.hex", 3);
    decode_vector(base, 3, 0);
    ticks(20);
    entry = expect_vector(base, 50);
    repeat (3) begin
      void'(present(entry, ~base.syndrome));
      tick();
    end
    read_register(OVERRUNS_ADDRESS);
    clear_with_read(OVERRUNS_ADDRESS, 2, 2);
    read_register(OVERRUNS_ADDRESS);
    void'(present(entry, ~base.syndrome));
    ticks(30);
    note("CLEAR read one aclk edge after it takes effect");
    clear_with_read(OVERRUNS_ADDRESS, 4, 4);

    note("CLEAR colliding with an overrun increment");
    align_to_aclk();
    start = cycle;
    write_id = issue_write(CONTROL_ADDRESS, 32'd1, 4'hF, 0, 0);
    wait_until(start + 4);
    void'(present(entry, ~base.syndrome));
    tick();
    void'(present(entry, ~base.syndrome));
    wait_transfer(write_id);
    clear_edge = clear_edges[clear_edges.size() - 1];
    if (clear_edge != start + 6) report_error($sformatf("CLEAR took effect at edge %0d, expected %0d", clear_edge, start + 6));
    read_register(OVERRUNS_ADDRESS);
    drain();
    read_all_counters();

    note("CLEAR colliding with the increments of a correction");
    base = vector_at("workload.hex", 4);
    program_for(base);
    wait_past(earliest_edge() - 1);
    // Sample so that the correction is raised on an aclk edge
    while ((cycle + latency) % 2 != last_aclk_edge() % 2) tick();
    outcome = present(expect_vector(base, 4), base.syndrome);
    if (outcome != ACCEPTED) report_error("bench schedule: collision decode not accepted");
    raise_edge = cycle + latency;
    wait_until(raise_edge - 6);
    if (!phase_of(cycle - 1)) report_error("bench schedule: CLEAR not aligned to aclk");
    write_register(CONTROL_ADDRESS, 32'd1);
    clear_edge = clear_edges[clear_edges.size() - 1];
    if (clear_edge != raise_edge)
      report_error($sformatf("CLEAR took effect at edge %0d, the correction was raised at %0d", clear_edge, raise_edge));
    else note($sformatf("CLEAR and the correction's increments share edge %0d", raise_edge));
    drain();
    read_all_counters();

    note("a later correction counts");
    decode_vector(vector_at("workload.hex", 5), 5, 0);
    drain();
    read_all_counters();
    finish_test();
  endtask

  function automatic bit find_any(int kind, output vector_t found);
    string names[$] = '{"shifts.hex", "ties.hex", "priors.hex", "r1_sequence.hex", "workload.hex"};
    while (names.size() > 0) if (find_vector(names.pop_front(), kind, found)) return 1;
    return 0;
  endfunction

  // Requests that meet a reset
  // The request is presented after the aclk edge just before F, in the stretched phase with aclk edges at F - 1,
  // F + 1 and F + 4, or two edges before it, in the normal phase with edges at F - 2, F and F + 2. For a read,
  // value is what the register holds after the reset.
  task automatic request_across_core_reset(string label, bit stretched, bit read, logic [7:0] address,
                                           logic [31:0] value, logic [3:0] strobe, output int id);
    int first;
    int handshake;
    bit phase_seen;
    reset_case = $sformatf("%s, %s phase", label, phase_name(stretched));
    align_to_aclk();
    schedule_core_reset(stretched ? cycle + 2 : cycle + 3, 8);
    ticks(2);
    if (read) id = issue_read(address, 0, 0);
    else id = issue_write(address, value, strobe, 0, 0);
    first = core_assert_at + 1;
    note($sformatf("%s: %s of %s presented after aclk edge %0d, %s", reset_case, request_name(read),
                   register_name(address), cycle, offset_name("F", cycle - first)));
    wait_transfer(id);
    wait_past(core_release_at + 1);

    if (stretched)
      phase_seen = phase_of(first - 2) && phase_of(first) && !phase_of(first + 1) && !phase_of(first + 2)
                   && phase_of(first + 3);
    else phase_seen = phase_of(first - 3) && phase_of(first - 1) && phase_of(first + 1);
    if (!phase_seen && stretched) report_error($sformatf("%s: aclk edges not at F - 1, F + 1 and F + 4", reset_case));
    if (!phase_seen && !stretched) report_error($sformatf("%s: aclk edges not at F - 2, F and F + 2", reset_case));

    handshake = transfers[id].handshake_edge;
    if (transfer_status[id] != DONE)
      report_error($sformatf("%s: no handshake and response after rst_n", reset_case));
    else if (handshake < core_first_high + 6 || handshake > core_first_high + 8)
      report_error($sformatf("%s: handshake at edge %0d, %s, expected from E1 + 6 to E1 + 8", reset_case, handshake,
                             core_edge_name(handshake)));
    else if (transfers[id].response !== OKAY)
      report_error($sformatf("%s: response %02b at edge %0d, expected OKAY", reset_case, transfers[id].response,
                             transfers[id].response_edge));
    else if (read && transfers[id].data !== value)
      report_error($sformatf("%s: %s reads 0x%08h at %s, expected 0x%08h after the reset", reset_case,
                             register_name(address), transfers[id].data, core_edge_name(handshake), value));
    else note($sformatf("%s: handshake at %s, edge %0d, response OKAY at edge %0d", reset_case,
                        core_edge_name(handshake), handshake, transfers[id].response_edge));
    reset_case = "";
  endtask

  // The write waits behind a PRIOR write with its handshake at A1 - 2 and its B response accepted at A1. The
  // master is reset with the slave and holds both valids up to A3, so a ready shown at A3 would take the write.
  task automatic write_behind_axi_reset(string label, logic [7:0] address, logic [31:0] data, logic [3:0] strobe,
                                        logic [7:0] kept_address);
    int prior_id;
    int id;
    int read_id;
    logic [31:0] kept;
    reset_case = label;
    read_id = issue_read(kept_address, 0, 0);
    wait_transfer(read_id);
    kept = transfers[read_id].data;
    if (kept == 0)
      report_error($sformatf("bench schedule: %s: %s reads 0, so a write that took effect would not show", label,
                             register_name(kept_address)));

    align_to_aclk();
    master_reset_with_slave = 1;
    prior_id = issue_write(PRIOR_ADDRESS, 32'd9, 4'hF, 0, 0);
    id = issue_write_behind(address, data, strobe);
    schedule_axi_reset(cycle + 5, 10);
    note($sformatf("%s: PRIOR write presented after aclk edge %0d, %s write behind it, axi_rst_n low after cycle %0d",
                   label, cycle, register_name(address), axi_assert_at));
    wait_transfer(prior_id);
    wait_transfer(id);
    wait_past(axi_release_at + 1);
    master_reset_with_slave = 0;

    if (transfer_status[prior_id] != DONE || transfers[prior_id].handshake_edge != axi_first_edge - 2
        || transfers[prior_id].response_edge != axi_first_edge)
      report_error($sformatf("bench schedule: %s: PRIOR write handshake at edge %0d and B response at %0d, A1 is %0d",
                             label, transfers[prior_id].handshake_edge, transfers[prior_id].response_edge, axi_first_edge));
    if (transfers[id].present_cycle >= axi_first_edge)
      report_error($sformatf("bench schedule: %s: write presented in cycle %0d, after A1", label, transfers[id].present_cycle));
    if (transfers[id].handshake_edge >= 0)
      report_error($sformatf("%s: write handshake at edge %0d, %s, where it should have waited for the reset", label,
                             transfers[id].handshake_edge, axi_edge_name(transfers[id].handshake_edge)));
    else note($sformatf("%s: write still waiting at A3, edge %0d, and dropped by the master's reset", label,
                        axi_third_edge));

    read_id = issue_read(kept_address, 0, 0);
    wait_transfer(read_id);
    if (transfers[read_id].data !== kept)
      report_error($sformatf("%s: %s reads 0x%08h after axi_rst_n, 0x%08h before", label, register_name(kept_address),
                             transfers[read_id].data, kept));
    else note($sformatf("%s: %s reads 0x%08h after axi_rst_n, as before", label, register_name(kept_address), kept));
    reset_case = "";
  endtask

  // rst_n alone
  task automatic test_reset_core();
    int step;
    vector_t settings;
    expected_t entry;
    outcome_t outcome;
    int write_id;
    int read_id;
    int late_id;
    int start;
    int value;
    int decodes;
    start_up();
    if (!find_any(1, settings)) stop_run("no vector with non-reset settings for the core reset test");
    watchdog_limit = cycle + 8 * interval + 8000;
    program_for(settings);

    write_register(PRIOR_ADDRESS, settings.prior == 4'd5 ? 32'd6 : 32'd5);

    note("rst_n asserted in each cycle of a write and of a read");
    step = 0;
    while (step < 18) begin
        int kind = step / 9;
        int d = step % 9 - 1;
        step++;
        reset_case = $sformatf("rst_n at offset %0d of a %s", d, request_name(kind == 1));
        align_to_aclk();
        start = cycle + 2;
        schedule_core_reset(start + d, 8);
        ticks(2);
        value = (5 * (d + 2) + kind) % 12;
        if (kind == 0) write_id = issue_write(shift_address(d + 2), 32'(value), 4'hF, 0, 0);
        else write_id = issue_read(shift_address(d + 2), 0, 0);
        wait_transfer(write_id);
        if (transfer_status[write_id] != DONE)
          report_error($sformatf("transfer with rst_n at offset %0d did not complete", d));
        wait_past(core_release_at + 4);
      end
    reset_case = "";
    read_settings();
    program_for(settings);
    ticks(20);

    note("rst_n during a decode with B and R responses held");
    decode_vector(settings, 0, 0);
    drain();
    decode_vector(settings, 1, 0);
    ticks(60);
    align_to_aclk();
    start = cycle;
    write_id = issue_write(PRIOR_ADDRESS, {28'b0, settings.prior}, 4'hF, 4, 0);
    read_id = issue_read(DECODES_ADDRESS, 12, 0);
    schedule_core_reset(start + 10, 8);
    wait_until(core_assert_at + 2);
    entry = expect_vector(settings, 90);
    entry.tag = 8'h90;
    outcome = present(entry, settings.syndrome);
    if (outcome != IGNORED) report_error("bench schedule: syndrome during rst_n not ignored by the model");

    note("request in the first cycle after rst_n rises, syndrome at the 16th edge after it is sampled high");
    wait_until(core_release_at);
    late_id = issue_write(PRIOR_ADDRESS, {28'b0, settings.prior}, 4'hF, 0, 0);
    wait_until(core_first_high + 15);
    entry = expect_vector(settings, 2);
    entry.tag = 8'hA2;
    outcome = present(entry, settings.syndrome);
    if (outcome != ACCEPTED) report_error("bench schedule: syndrome at the 16th edge not accepted by the model");
    wait_transfer(write_id);
    wait_transfer(read_id);
    wait_transfer(late_id);
    if (transfer_status[write_id] != DONE || transfer_status[read_id] != DONE || transfer_status[late_id] != DONE)
      report_error("a transfer did not complete across rst_n");
    if (transfers[write_id].handshake_edge > core_assert_at + 2 || transfers[write_id].response_edge < core_assert_at + 3
        || transfers[read_id].handshake_edge > core_assert_at + 2 || transfers[read_id].response_edge < core_assert_at + 3)
      report_error("bench schedule: the B and R responses were not owed at F + 2");
    note($sformatf("held B completed at edge %0d, held R at %0d, rst_n low at edges %0d to %0d, request after it at %0d",
                   transfers[write_id].response_edge, transfers[read_id].response_edge, core_assert_at + 1,
                   core_release_at, transfers[late_id].handshake_edge));
    read_all_counters();
    read_settings();
    drain();

    note("second rst_n: syndromes during it and up to the 14th edge ignored, request presented during it");
    schedule_core_reset(cycle + 2, 8);
    wait_until(core_assert_at + 1);
    step = 0;
    while (step < 8) begin
      entry = expect_vector(settings, 91);
      entry.tag = 8'(8'h91 + step);
      void'(present(entry, settings.syndrome));
      if (step == 3) read_id = issue_read(PRIOR_ADDRESS, 0, 0);
      tick();
      step++;
    end
    // The 15th edge may go either way, depending on where the synchronizer resolves, so it is left out.
    wait_until(core_first_high + 13);
    entry = expect_vector(settings, 92);
    entry.tag = 8'h9F;
    outcome = present(entry, settings.syndrome);
    if (outcome != IGNORED) report_error("bench schedule: syndrome at the 14th edge not ignored by the model");
    tick();
    tick();
    entry = expect_vector(settings, 3);
    entry.tag = 8'hA3;
    outcome = present(entry, settings.syndrome);
    if (outcome != ACCEPTED) report_error("bench schedule: syndrome at the 16th edge not accepted by the model");
    wait_transfer(read_id);
    if (transfers[read_id].handshake_edge <= core_release_at)
      report_error($sformatf("read completed at edge %0d during rst_n", transfers[read_id].handshake_edge));
    drain();
    read_all_counters();
    read_settings();

    note("requests presented just before rst_n wait through it");
    decodes = counter_before(DECODES_COUNTER, cycle + 1);
    if (decodes == 0) report_error("bench schedule: DECODES is 0 before rst_n, so an early read would not show");
    request_across_core_reset("DECODES read", 0, 1, DECODES_ADDRESS, 32'd0, 4'h0, read_id);

    // A decode in flight keeps BUSY high up to the reset
    decode_vector(settings, 4, 0);
    note($sformatf("syndrome accepted at edge %0d, BUSY until rst_n", last_accepted));
    request_across_core_reset("STATUS read", 1, 1, STATUS_ADDRESS, 32'd0, 4'h0, read_id);

    request_across_core_reset("CLEAR write", 0, 0, CONTROL_ADDRESS, 32'd1, 4'b0001, write_id);
    request_across_core_reset("CLEAR write", 1, 0, CONTROL_ADDRESS, 32'd1, 4'b0001, write_id);

    note("counters count again after the CLEAR");
    decode_vector(settings, 5, 0);
    drain();
    read_all_counters();
    finish_test();
  endtask

  // axi_rst_n alone
  task automatic test_reset_axi();
    vector_t settings [3];
    vector_t plain;
    int write_id;
    int read_id;
    int n;
    int found = 0;
    string files [3] = '{"shifts.hex", "priors.hex", "workload.hex"};
    start_up();
    foreach (files[f])
      if (file_first.exists(files[f]))
        for (int i = 0; i < file_size[files[f]] && found < 3; i++) begin
          vector_t v = vector_at(files[f], i);
          if (!default_settings(v)) begin
            settings[found] = v;
            found++;
          end
        end
    if (found == 0 || !find_any(2, plain))
      stop_run("vectors with reset and with non-reset settings are needed for the AXI reset test");
    for (int i = found; i < 3; i++) settings[i] = settings[0];
    watchdog_limit = cycle + 10 * interval + 8000;

    note("decodes with programmed settings");
    decode_vector(settings[0], 0, 0);
    decode_vector(settings[1], 1, 1);
    n = last_accepted;

    note("axi_rst_n with transfers owed while a decode runs and its correction leaves");
    wait_until(n + latency - 40);
    write_id = issue_write(shift_address(5), 32'h0000_0001, 4'hF, 100, 0);
    read_id = issue_read(DECODES_ADDRESS, 100, 0);
    schedule_axi_reset(n + latency - 10, 10);
    wait_transfer(write_id);
    wait_transfer(read_id);
    if (transfer_status[write_id] != ABORTED || transfer_status[read_id] != ABORTED
        || transfers[write_id].handshake_edge < 0 || transfers[read_id].handshake_edge < 0)
      report_error("transfers held across axi_rst_n were not owed and then abandoned");

    note("request in the first aclk cycle after axi_rst_n rises, reset values");
    wait_past(axi_release_at);
    read_register(PRIOR_ADDRESS);
    read_settings();
    read_all_counters();

    note("decodes with the reset settings, then reprogrammed");
    decode_vector(plain, 2, 0);
    decode_vector(plain, 3, 1);
    decode_vector(settings[2], 4, 1);
    drain();
    read_all_counters();

    note("CLEAR waiting behind a PRIOR write when axi_rst_n falls");
    write_behind_axi_reset("CLEAR behind a PRIOR write", CONTROL_ADDRESS, 32'd1, 4'b0001, DECODES_ADDRESS);
    read_all_counters();
    finish_test();
  endtask

  // Both resets swept over the cycles of a write and a read
  task automatic test_reset_both();
    int step;
    vector_t settings;
    vector_t plain;
    int start;
    start_up();
    if (!find_any(1, settings)) stop_run("no vector with non-reset settings for the reset sweep");
    if (!find_any(2, plain)) stop_run("no vector with reset settings for the reset sweep");
    watchdog_limit = cycle + 6 * interval + 12000;

    program_for(settings);
    decode_vector(settings, 0, 0);
    ticks(30);

    step = 0;
    while (step < 20) begin
        int kind = step / 10;
        int d = step % 10 - 1;
        step++;
        reset_case = $sformatf("both resets at offset %0d of a %s", d, request_name(kind == 1));
        note(reset_case);
        align_to_aclk();
        start = cycle + 2;
        schedule_axi_reset(start + d, 10);
        schedule_core_reset(start + d + (d + 1) % 2, 8);
        ticks(2);
        if (kind == 0) write_register(PRIOR_ADDRESS, 32'd3);
        else read_register(shift_address(d + 2));
        wait_past(axi_release_at);
        read_register(PRIOR_ADDRESS);
        write_register(shift_address(d + 2), 32'h0000_0023);
        read_register(shift_address(d + 2));
        read_register(DECODES_ADDRESS);
      end
    reset_case = "";

    note("normal operation after the sweep");
    read_settings();
    decode_vector(plain, 1, 0);
    decode_vector(settings, 2, 1);
    drain();
    read_all_counters();
    finish_test();
  endtask

  // Vector files back to back
  task automatic test_file(string name);
    int rows;
    start_up();
    if (!need_file(name)) stop_run({name, " missing"});
    rows = row_count(name, 0);
    watchdog_limit = cycle + (rows + 2) * (interval + 200) + 4000;
    stream_file(name, rows, name == "r1_sequence.hex");
    drain();
    read_all_counters();
    finish_test();
  endtask

  initial begin
    wait (period_ps > 0);
    note($sformatf("test %s, clk period %0d ps", test_name, period_ps));
    load_files();
    case (test_name)
      "workload": test_workload();
      "axi": test_axi();
      "overrun": test_overrun();
      "counters": test_counters();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_both": test_reset_both();
      "r1_sequence": test_file("r1_sequence.hex");
      "priors": test_file("priors.hex");
      "shifts": test_file("shifts.hex");
      "ties": test_file("ties.hex");
      "lanes": test_file("lanes.hex");
      default: conclude({"unknown test ", test_name});
    endcase
    conclude("");
  end

endmodule
