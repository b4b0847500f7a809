// Four-state reset testbench

module reset_xcheck_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import aed_pkg::*;

  localparam int PERIOD = 943;
  localparam int HIGH_TIME = 472;
  localparam int DRIVE_DELAY = 100;
  localparam int POWER_UP_EDGES = 0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 10;

  // An output is checked from the 16th clk edge after the first edge that samples its reset pin high. The
  // plan lets the first syndrome be sampled at that edge, and both synchronized resets have ended by then.
  localparam int SETTLE_EDGES = 16;

  localparam int LATENCY = 3456 / CHECK_UNITS + 10;
  localparam int TAIL_EDGES = 8;
  localparam int REPORT_LIMIT = 5;
  localparam logic [7:0] DECODE_TAG = 8'hA5;

  // one error on left qubit (0, 0), which checks 4, 5 and 54 see
  localparam int ERROR_QUBIT = 0;
  localparam logic [CHECKS-1:0] SYNDROME = (CHECKS'(1) << 4) | (CHECKS'(1) << 5) | (CHECKS'(1) << 54);

`ifdef GATE_LEVEL
  // scan_out is left out, since in the netlist it is the last flop of a chain, which holds data
  localparam int CONTROLS = 7 + LANES;
`else
  localparam int CONTROLS = 8;
`endif
  localparam int AXI_CONTROLS_FIRST = 2;
  localparam int AXI_CONTROLS_LAST = 6;

  function automatic string control_name(int index);
    case (index)
      0: return "cor_valid";
      1: return "axi_phase";
      2: return "s_axi_awready";
      3: return "s_axi_wready";
      4: return "s_axi_bvalid";
      5: return "s_axi_arready";
      6: return "s_axi_rvalid";
`ifdef GATE_LEVEL
      default: return $sformatf("u_tile_%0d.start", index - 7);
`else
      default: return "scan_out";
`endif
    endcase
  endfunction

  logic                       clk;
  logic                       rst_n;
  logic                       axi_rst_n;
  logic                       syn_valid;
  logic [CHECKS-1:0]          syn_bits;
  logic [7:0]                 syn_tag;
  logic                       cor_valid;
  logic [QUBITS-1:0]          cor_bits;
  logic [WEIGHT_BITS-1:0]     cor_weight;
  logic [7:0]                 cor_tag;
  logic                       cor_fail;
  logic                       axi_phase;
  logic [7:0]                 s_axi_awaddr;
  logic                       s_axi_awvalid;
  logic                       s_axi_awready;
  logic [31:0]                s_axi_wdata;
  logic [3:0]                 s_axi_wstrb;
  logic                       s_axi_wvalid;
  logic                       s_axi_wready;
  logic [1:0]                 s_axi_bresp;
  logic                       s_axi_bvalid;
  logic                       s_axi_bready;
  logic [7:0]                 s_axi_araddr;
  logic                       s_axi_arvalid;
  logic                       s_axi_arready;
  logic [31:0]                s_axi_rdata;
  logic [1:0]                 s_axi_rresp;
  logic                       s_axi_rvalid;
  logic                       s_axi_rready;
  logic                       test_mode;
  logic                       scan_en;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  aed_top dut (.*);

  // clock, 943 ps
  initial clk = 1'b0;

  always begin
    #(PERIOD - HIGH_TIME) clk = 1'b1;
    #HIGH_TIME clk = 1'b0;
  end

  int edge_count = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

`ifdef GATE_LEVEL
  // tile pins, which the top's netlist keeps whether the tile is simulated from RTL or from its netlist
  logic [LANES-1:0] tile_start;
  logic [LANES-1:0] tile_done;

  assign tile_start = {
    dut.u_tile_11.start, dut.u_tile_10.start, dut.u_tile_9.start, dut.u_tile_8.start, dut.u_tile_7.start,
    dut.u_tile_6.start, dut.u_tile_5.start, dut.u_tile_4.start, dut.u_tile_3.start, dut.u_tile_2.start,
    dut.u_tile_1.start, dut.u_tile_0.start
  };

  assign tile_done = {
    dut.u_tile_11.done, dut.u_tile_10.done, dut.u_tile_9.done, dut.u_tile_8.done, dut.u_tile_7.done,
    dut.u_tile_6.done, dut.u_tile_5.done, dut.u_tile_4.done, dut.u_tile_3.done, dut.u_tile_2.done,
    dut.u_tile_1.done, dut.u_tile_0.done
  };
`endif

  // control outputs, in the order of control_name
  logic [CONTROLS-1:0] control_unknown;

  always_comb begin
    control_unknown[0] = $isunknown(cor_valid);
    control_unknown[1] = $isunknown(axi_phase);
    control_unknown[2] = $isunknown(s_axi_awready);
    control_unknown[3] = $isunknown(s_axi_wready);
    control_unknown[4] = $isunknown(s_axi_bvalid);
    control_unknown[5] = $isunknown(s_axi_arready);
    control_unknown[6] = $isunknown(s_axi_rvalid);
`ifdef GATE_LEVEL
    for (int lane = 0; lane < LANES; lane++) control_unknown[7 + lane] = $isunknown(tile_start[lane]);
`else
    control_unknown[7] = $isunknown(scan_out);
`endif
  end

`ifndef GATE_LEVEL
  // registers behind clock gates
  logic [LANES-1:0] tile_running;

  assign tile_running = {
    dut.u_tile_11.u_control.running, dut.u_tile_10.u_control.running, dut.u_tile_9.u_control.running,
    dut.u_tile_8.u_control.running, dut.u_tile_7.u_control.running, dut.u_tile_6.u_control.running,
    dut.u_tile_5.u_control.running, dut.u_tile_4.u_control.running, dut.u_tile_3.u_control.running,
    dut.u_tile_2.u_control.running, dut.u_tile_1.u_control.running, dut.u_tile_0.u_control.running
  };
`endif

  int errors = 0;
  int core_check_edge = -1;
  int axi_check_edge = -1;
  int decode_edge = -1;
  int known_from [CONTROLS];
  int unknown_reports [CONTROLS];

  task automatic report_error(string message);
    errors++;
    $display("ERROR at edge %0d: %s", edge_count, message);
  endtask

  // follow each control output in the middle of every cycle, noting the edge after which it stays known
  initial begin
    for (int k = 0; k < CONTROLS; k++) begin
      known_from[k] = -1;
      unknown_reports[k] = 0;
    end
  end

  function automatic int check_edge(int index);
    if (index >= AXI_CONTROLS_FIRST && index <= AXI_CONTROLS_LAST) return axi_check_edge;
    return core_check_edge;
  endfunction

  always @(negedge clk) begin
    for (int k = 0; k < CONTROLS; k++) begin
      if (control_unknown[k]) begin
        known_from[k] = -1;
        if (check_edge(k) >= 0 && edge_count >= check_edge(k)) begin
          if (unknown_reports[k] < REPORT_LIMIT) begin
            report_error($sformatf("%s is unknown", control_name(k)));
          end else begin
            errors++;
          end
          unknown_reports[k]++;
        end
      end else if (known_from[k] < 0) begin
        known_from[k] = edge_count;
      end
    end
  end

  // cor_valid only with the decode, at the specified latency
  always @(negedge clk) begin
    if (decode_edge >= 0 && cor_valid === 1'b1 && edge_count != decode_edge + LATENCY - 1) begin
      report_error($sformatf("cor_valid high after edge n + %0d, expected only after n + %0d",
                             edge_count - decode_edge, LATENCY - 1));
    end
  end

  task automatic wait_edges(int count);
    if (count > 0) begin
      repeat (count) @(posedge clk);
      #DRIVE_DELAY;
    end
  endtask

`ifdef GATE_LEVEL
  localparam int AXI_TIMEOUT = 16;
  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] PRIOR_ADDRESS = 8'h0C;
  localparam logic [7:0] SHIFT_ADDRESS = 8'h10;
  localparam logic [7:0] WIN_ADDRESS = 8'h40;
  localparam logic [7:0] LANE_FAIL_ADDRESS = 8'h70;
  localparam logic [7:0] DECODES_ADDRESS = 8'hA0;
  localparam logic [7:0] FAILURES_ADDRESS = 8'hA4;
  localparam logic [7:0] OVERRUNS_ADDRESS = 8'hA8;
  localparam logic [7:0] LANE_ENABLE_ADDRESS = 8'hAC;

  // The reads take about a hundred cycles, so errors of the output monitors are kept apart from theirs.
  int read_errors = 0;

  task automatic report_read_error(string message);
    read_errors++;
    report_error(message);
  endtask

  // read one register through the AXI4-Lite port, with RREADY held high
  // The address is taken at an aclk edge, which is the clk edge after a cycle with axi_phase high.
  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    int cycles;
    bit taken;

    data = 'x;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    taken = 0;
    for (cycles = 0; cycles < AXI_TIMEOUT && !taken; cycles++) begin
      @(negedge clk);
      taken = axi_phase === 1'b1 && s_axi_arready === 1'b1;
      wait_edges(1);
    end
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    if (!taken) begin
      report_read_error($sformatf("read of 0x%02h not taken within %0d cycles", address, AXI_TIMEOUT));
      return;
    end
    for (cycles = 0; cycles < AXI_TIMEOUT; cycles++) begin
      @(negedge clk);
      if (axi_phase === 1'b1 && s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        if (s_axi_rresp !== 2'b00) begin
          report_read_error($sformatf("read of 0x%02h answered RRESP %b", address, s_axi_rresp));
        end
        wait_edges(1);
        return;
      end
      wait_edges(1);
    end
    report_read_error($sformatf("no R response to the read of 0x%02h within %0d cycles", address, AXI_TIMEOUT));
  endtask

  task automatic check_core_registers();
    if (tile_start !== '0 || tile_done !== '0) begin
      report_error($sformatf("tile pins not idle after the core reset: start %b, done %b", tile_start, tile_done));
    end else begin
      $display("reset_xcheck: tile pins after the core reset: start 0, done 0");
    end
  endtask

  task automatic check_axi_registers();
    logic [31:0] value;
    logic [31:0] identification;
    int errors_before;

    errors_before = read_errors;
    read_register(ID_ADDRESS, identification);
    read_register(PRIOR_ADDRESS, value);
    if (value !== 32'd4) begin
      report_read_error($sformatf("PRIOR reads 0x%h after the AXI4-Lite reset, expected 4", value));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(SHIFT_ADDRESS + 8'(4 * lane), value);
      if (value !== {25'd0, 3'(lane % 6), 4'(lane)}) begin
        report_read_error($sformatf("SHIFT_%0d reads 0x%h after the AXI4-Lite reset, expected %0d, %0d", lane,
                                    value, lane, lane % 6));
      end
    end

    // LANE_ENABLE exists from revision 1 and is reset by rst_n
    if ($isunknown(identification)) begin
      report_read_error($sformatf("ID reads 0x%h", identification));
    end else if (identification[31:24] != 8'd0) begin
      read_register(LANE_ENABLE_ADDRESS, value);
      if (value !== 32'hFFF) begin
        report_read_error($sformatf("LANE_ENABLE reads 0x%h after the core reset, expected 0xfff", value));
      end else if (read_errors == errors_before) begin
        $display("reset_xcheck: read after the resets: ID %h, PRIOR 4, SHIFT_k (k, k mod 6), LANE_ENABLE fff",
                 identification);
      end
    end else if (read_errors == errors_before) begin
      $display("reset_xcheck: read after the resets: ID %h (no LANE_ENABLE), PRIOR 4, SHIFT_k (k, k mod 6)",
               identification);
    end
  endtask

  // every counter is known after the decode, and the decode is counted once
  task automatic check_counters();
    logic [31:0] decodes;
    logic [31:0] failures;
    logic [31:0] overruns;
    logic [31:0] value;
    logic [31:0] wins;
    int errors_before;

    errors_before = read_errors;
    wins = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(WIN_ADDRESS + 8'(4 * lane), value);
      if ($isunknown(value)) report_read_error($sformatf("WIN_%0d reads 0x%h", lane, value));
      wins += value;
      read_register(LANE_FAIL_ADDRESS + 8'(4 * lane), value);
      if ($isunknown(value)) report_read_error($sformatf("LANE_FAIL_%0d reads 0x%h", lane, value));
    end
    read_register(DECODES_ADDRESS, decodes);
    read_register(FAILURES_ADDRESS, failures);
    read_register(OVERRUNS_ADDRESS, overruns);
    if (decodes !== 32'd1 || failures !== 32'd0 || overruns !== 32'd0 || wins !== 32'd1) begin
      report_read_error($sformatf("after the decode DECODES %0d, FAILURES %0d, OVERRUNS %0d, WIN_k sum %0d, %s",
                                  decodes, failures, overruns, wins, "expected 1, 0, 0, 1"));
    end else if (read_errors == errors_before) begin
      $display("reset_xcheck: counters after the decode: DECODES 1, FAILURES 0, OVERRUNS 0, WIN_k sum 1, %s",
               "LANE_FAIL_k known");
    end
  endtask
`else
  task automatic check_core_registers();
    logic [31:0] lane_counts;
    int errors_before;

    errors_before = errors;
    lane_counts = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_counts |= dut.u_counters.win_count[lane] | dut.u_counters.lane_fail_count[lane];
    end
    if (lane_counts !== '0 || dut.u_counters.decode_count !== '0 || dut.u_counters.failure_count !== '0
        || dut.u_counters.overrun_count !== '0) begin
      report_error("a counter is not 0 after the core reset");
    end
    if (tile_running !== '0 || dut.lane_done !== '0) begin
      report_error($sformatf("tile control not idle after the core reset: running %b, done %b", tile_running,
                             dut.lane_done));
    end
    if (errors == errors_before) begin
      $display("reset_xcheck: behind core clock gates: counters 0, tiles idle");
    end
  endtask

  task automatic check_axi_registers();
    int errors_before;

    errors_before = errors;
    for (int lane = 0; lane < LANES; lane++) begin
      if (dut.u_register_file.shift_x[lane] !== 4'(lane) || dut.u_register_file.shift_y[lane] !== 3'(lane % 6)) begin
        report_error($sformatf("SHIFT_%0d is %0d, %0d after the AXI4-Lite reset, expected %0d, %0d", lane,
                               dut.u_register_file.shift_x[lane], dut.u_register_file.shift_y[lane], lane,
                               lane % 6));
      end
    end
    if ($isunknown(dut.u_register_file.prior)) begin
      report_error("PRIOR is unknown after the AXI4-Lite reset");
    end
    if (errors == errors_before) begin
      $display("reset_xcheck: behind the register gate: PRIOR %0d, SHIFT_k (k, k mod 6)",
               dut.u_register_file.prior);
    end
  endtask
`endif

  initial begin
    int assert_edge;
    int core_release_edge;
    int axi_release_edge;
    int result_edge;
    int power_up_edges;

    // hold every input known, resets released
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    syn_valid = 1'b0;
    syn_bits = '0;
    syn_tag = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    $display("reset_xcheck: clk %0d ps, rst_n low %0d cycles, axi_rst_n low %0d cycles, latency %0d cycles",
             PERIOD, CORE_RESET_CYCLES, AXI_RESET_CYCLES, LATENCY);
    $write("reset_xcheck: control outputs checked:");
    for (int k = 0; k < CONTROLS; k++) $write(" %s", control_name(k));
    $display("");

    // run from unknown registers, with the resets released or asserted from the start
    if (!$value$plusargs("power_up_edges=%d", power_up_edges)) begin
      power_up_edges = POWER_UP_EDGES;
    end
    if (power_up_edges > 0) begin
      wait_edges(power_up_edges);
      $write("reset_xcheck: %0d edges from power-up with both resets released, unknown:", edge_count);
      for (int k = 0; k < CONTROLS; k++) if (control_unknown[k]) $write(" %s", control_name(k));
      $display("");
    end else begin
      #1;
    end

    // assert both resets together, each for its minimum time
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    assert_edge = edge_count;
    core_release_edge = assert_edge + CORE_RESET_CYCLES + 1;
    axi_release_edge = assert_edge + AXI_RESET_CYCLES + 1;
    core_check_edge = core_release_edge + SETTLE_EDGES;
    axi_check_edge = axi_release_edge + SETTLE_EDGES;
    $display("reset_xcheck: both resets asserted after edge %0d", assert_edge);

    #(CORE_RESET_CYCLES * PERIOD) rst_n = 1'b1;
    $display("reset_xcheck: rst_n released after edge %0d, first sampled high at edge %0d", edge_count,
             core_release_edge);
    #((AXI_RESET_CYCLES - CORE_RESET_CYCLES) * PERIOD) axi_rst_n = 1'b1;
    $display("reset_xcheck: axi_rst_n released after edge %0d, first sampled high at edge %0d", edge_count,
             axi_release_edge);
    $display("reset_xcheck: core outputs checked from edge %0d, AXI4-Lite outputs from edge %0d",
             core_check_edge, axi_check_edge);

    // look behind the core clock gates, then present the syndrome at the first edge that must accept it
    wait_edges(core_check_edge - 1 - edge_count);
    check_core_registers();
    syn_valid = 1'b1;
    syn_bits = SYNDROME;
    syn_tag = DECODE_TAG;
    wait_edges(1);
    decode_edge = edge_count;
    syn_valid = 1'b0;
    syn_bits = '0;
    syn_tag = '0;
    $display("reset_xcheck: syndrome sampled at edge n = %0d, cor_valid expected after edge n + %0d", decode_edge,
             LATENCY - 1);

    // look behind the register gate once the AXI4-Lite reset has acted
    wait_edges(axi_check_edge - edge_count);
    check_axi_registers();

    // the correction comes after edge n + 3456/N + 9 and is sampled at edge n + 3456/N + 10
    result_edge = decode_edge + LATENCY - 1;
`ifdef GATE_LEVEL
    if (edge_count >= result_edge) report_error("the register reads ran past the correction");
`endif
    wait_edges(result_edge - edge_count);
    @(negedge clk);
    if (cor_valid !== 1'b1) begin
      report_error($sformatf("cor_valid is %b after edge n + %0d", cor_valid, LATENCY - 1));
    end
    if ($isunknown(cor_bits) || $isunknown(cor_weight) || $isunknown(cor_fail) || $isunknown(cor_tag)) begin
      report_error($sformatf("unknown result: cor_bits %h, cor_weight %h, cor_fail %b, cor_tag %h", cor_bits,
                             cor_weight, cor_fail, cor_tag));
    end else if (cor_bits !== QUBITS'(1) << ERROR_QUBIT || cor_weight !== 8'd1 || cor_fail !== 1'b0
                 || cor_tag !== DECODE_TAG) begin
      report_error($sformatf("result cor_bits %h, cor_weight %0d, cor_fail %b, cor_tag %h, expected qubit %0d alone, weight 1, fail 0, tag %h",
                             cor_bits, cor_weight, cor_fail, cor_tag, ERROR_QUBIT, DECODE_TAG));
    end else begin
      $display("reset_xcheck: correction at latency %0d: qubit %0d, weight %0d, fail %b, tag %h, all known",
               LATENCY, ERROR_QUBIT, cor_weight, cor_fail, cor_tag);
    end

    // let cor_valid fall and the counters take the result
    wait_edges(TAIL_EDGES);
`ifdef GATE_LEVEL
    check_counters();
`else
    if (dut.u_counters.decode_count !== 32'd1) begin
      report_error($sformatf("DECODES is %0d after the decode, expected 1", dut.u_counters.decode_count));
    end
`endif

    // summarize
    for (int k = 0; k < CONTROLS; k++) begin
      if (known_from[k] < 0) begin
        $display("reset_xcheck: %-13s unknown at the end", control_name(k));
      end else begin
        $display("reset_xcheck: %-13s known from edge %0d (reset asserted after edge %0d)", control_name(k),
                 known_from[k], assert_edge);
      end
    end
    if (errors == 0) begin
      $display("reset_xcheck: PASS after %0d edges", edge_count);
    end else begin
      $display("reset_xcheck: FAIL with %0d errors after %0d edges", errors, edge_count);
    end
    $finish;
  end

endmodule
