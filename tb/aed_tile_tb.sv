// Decoder tile testbench

// clock edges passed by the tile's clock gates, counted by tb/aed_tile_gate_probe.sv where it is built in
package aed_tile_gate_count;
  int unsigned gates = 0;
  int unsigned edges = 0;
endpackage

module aed_tile_tb;

  import aed_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  `include "tile_vectors.svh"

  localparam int LATENCY = 3456 / CHECK_UNITS + 3;
  localparam int INTERVAL = 3456 / CHECK_UNITS + 8;
  localparam int BUSY_LAST = LATENCY - 1;
  localparam int RESET_CYCLES = 8;
  localparam int RESET_SETTLE = 2;
  localparam int RESET_TO_START = 11;
  localparam int ERROR_LIMIT = 8;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int NEVER = 1 << 30;

  typedef struct packed {
    logic [3:0]   prior;
    logic [3:0]   shift_y;
    logic [3:0]   shift_x;
    logic [71:0]  syndrome;
    logic [3:0]   consistent;
    logic [7:0]   weight;
    logic [143:0] correction;
  } vector_t;

  // Design ports
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   start = 1'b0;
  logic [CHECKS-1:0]      syn_bits = '0;
  logic [3:0]             shift_x = '0;
  logic [2:0]             shift_y = '0;
  logic [3:0]             prior = '0;
  logic                   test_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [5:0]             scan_in = '0;
  wire                    done;
  wire                    consistent;
  wire  [WEIGHT_BITS-1:0] weight;
  wire  [QUBITS-1:0]      corr;
  wire  [5:0]             scan_out;

  aed_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .syn_bits   (syn_bits),
    .shift_x    (shift_x),
    .shift_y    (shift_y),
    .prior      (prior),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .done       (done),
    .consistent (consistent),
    .weight     (weight),
    .corr       (corr),
    .scan_out   (scan_out)
  );

  // Run settings
  string test_name = "workload";
  real   period_ns = 0.943;
  int    period_ps;
  int    seed = 1;

  // Expected outputs
  int                     edge_number = 0;
  int                     judge_from = NEVER;
  int                     hold_from = NEVER;
  int                     optional_done_edge = -1;
  int                     optional_index = 0;
  bit                     undefined_until_done = 0;
  bit                     outputs_defined = 1;
  bit                     pending = 0;
  int                     pending_index = 0;
  int                     start_edge = 0;
  int                     done_edge = 0;
  bit                     held_known = 0;
  logic                   held_consistent = 1'b0;
  logic [WEIGHT_BITS-1:0] held_weight = '0;
  logic [QUBITS-1:0]      held_corr = '0;

  // Tallies
  int    error_count = 0;
  string first_error = "";
  int    decodes = 0;
  int    ignored_starts = 0;
  int    abandoned = 0;
  bit    concluded = 0;
  int    latency_seen = 0;
  int    interval_min = NEVER;
  int    last_start_edge = -1;

  // Idle tile
  bit    idle_gate = 0;
  bit    idle_watch = 0;
  bit    busy_seen = 0;
  bit    reset_seen = 1;
  int    idle_edges = 0;

  function automatic vector_t vector(int index);
    return vector_t'(TILE_VECTORS[index]);
  endfunction

  task automatic conclude();
    concluded = 1;
    if (error_count == 0) $finish;
    else begin
      $display("BENCH FAIL test=%s: %0d errors, first at %s", test_name, error_count, first_error);
      $fatal(1, "tile bench failed");
    end
  endtask

  // Verdict last, after the simulator's own $finish line
  final begin
    if (concluded && error_count == 0) begin
      if (test_name == "workload") begin
        $display("FIGURE latency_cycles %0d", latency_seen);
        $display("FIGURE decode_interval_cycles %0d", interval_min);
        $display("FIGURE check_units %0d", CHECK_UNITS);
      end
      $display("SUMMARY test %s, %0d cycles: %0d decodes checked, %0d starts ignored while busy, %0d abandoned",
               test_name, edge_number, decodes, ignored_starts, abandoned);
      if (idle_watch)
        $display("SUMMARY idle gate: %0d idle edges with no gated edge, %0d clock gates watched", idle_edges,
                 aed_tile_gate_count::gates);
      $display("BENCH PASS");
    end else if (!concluded) $display("BENCH FAIL test=%s: the simulation ended before the test finished", test_name);
  end

  task automatic error(string text);
    string line;
    line = $sformatf("edge %0d: %s", edge_number, text);
    if (error_count == 0) first_error = line;
    error_count++;
    $display("ERROR %s", line);
    if (error_count >= ERROR_LIMIT) conclude();
  endtask

  // Output checks, once a cycle after the clock edge
  // scan_out is left unjudged, because the final netlist drives it from the scan chains.
  task automatic check_outputs();
    vector_t expected;

    if (edge_number < judge_from) return;

    // decode due at this edge
    if (pending && edge_number == done_edge) begin
      expected = vector(pending_index);
      if (done !== 1'b1) error($sformatf("done low %0d edges after start, vector %0d", LATENCY, pending_index));
      if (consistent !== expected.consistent[0])
        error($sformatf("vector %0d: consistent %b, model %b", pending_index, consistent, expected.consistent[0]));
      if (weight !== WEIGHT_BITS'(expected.weight))
        error($sformatf("vector %0d: weight %0d, model %0d", pending_index, weight, expected.weight));
      if (corr !== expected.correction)
        error($sformatf("vector %0d: corr differs from the model in bits %h", pending_index,
                        corr ^ expected.correction));
      held_consistent = expected.consistent[0];
      held_weight = WEIGHT_BITS'(expected.weight);
      held_corr = expected.correction;
      held_known = 1;
      outputs_defined = 1;
      latency_seen = edge_number - start_edge;
      pending = 0;
      decodes++;
      $display("decode %0d: vector %0d, shift (%0d, %0d), prior %0d, consistent %0d, weight %0d, done at edge %0d",
               decodes, pending_index, expected.shift_x, expected.shift_y, expected.prior, expected.consistent[0],
               expected.weight, edge_number);
      return;
    end

    // decode that ends at the edge which first samples the reset
    if (edge_number == optional_done_edge && done === 1'b1) begin
      expected = vector(optional_index);
      if ({consistent, weight, corr} !== {expected.consistent[0], WEIGHT_BITS'(expected.weight),
                                           expected.correction})
        error($sformatf("vector %0d: done at the reset edge with a result that differs from the model",
                        optional_index));
      else $display("vector %0d: done at the edge that first samples the reset, result matches the model",
                    optional_index);
      return;
    end

    if (done !== 1'b0) begin
      if (edge_number < hold_from) error("done high during a reset");
      else if (pending)
        error($sformatf("done high %0d edges after start, expected at %0d", edge_number - start_edge, LATENCY));
      else if (!outputs_defined) error("done high after a reset with no decode in flight");
      else error("done high with no decode in flight");
    end

    // Outputs are judged between decodes only, and not while a reset settles
    if (edge_number < hold_from || !outputs_defined) return;

    // take the outputs that a reset leaves as the values to hold
    if (!held_known) begin
      held_consistent = consistent;
      held_weight = weight;
      held_corr = corr;
      held_known = 1;
    end

    if (consistent !== held_consistent) error($sformatf("consistent changed to %b between decodes", consistent));
    if (weight !== held_weight) error($sformatf("weight changed from %0d to %0d between decodes", held_weight, weight));
    if (corr !== held_corr) error($sformatf("corr changed between decodes in bits %h", corr ^ held_corr));
  endtask

  // Advance one clock edge and check the outputs at the falling edge
  // An idle tile (not busy, no start at its pins and not in reset) must pass no edge through any of its clock
  // gates, so that only the input stage sees the clock. Busy and reset are followed from the pins and done.
  task automatic cycle();
    bit idle;
    bit busy_next;
    int unsigned gated_before;
    idle = idle_watch && start !== 1'b1 && !reset_seen && !busy_seen;
    busy_next = !reset_seen && ((start === 1'b1 && !busy_seen) || (busy_seen && done !== 1'b1));
    busy_seen = busy_next;
    reset_seen = rst_n !== 1'b1;
    gated_before = aed_tile_gate_count::edges;
    @(posedge clk);
    edge_number++;
    @(negedge clk);
    if (idle) begin
      idle_edges++;
      if (aed_tile_gate_count::edges != gated_before)
        error($sformatf("%0d gated clock edges while the tile is idle", aed_tile_gate_count::edges - gated_before));
    end
    check_outputs();
  endtask

  // Drive legal random values on the data pins, with start low
  task automatic scramble_pins();
    start = 1'b0;
    syn_bits = {$urandom, $urandom, $urandom};
    shift_x = 4'($urandom_range(11, 0));
    shift_y = 3'($urandom_range(5, 0));
    prior = 4'($urandom_range(15, 0));
  endtask

  task automatic drive_vector(int index);
    vector_t data;
    data = vector(index);
    start = 1'b1;
    syn_bits = data.syndrome;
    shift_x = data.shift_x;
    shift_y = data.shift_y[2:0];
    prior = data.prior;
  endtask

  task automatic idle_until(int edge_wanted);
    while (edge_number < edge_wanted) begin
      scramble_pins();
      cycle();
    end
  endtask

  // Start a decode sampled at the given edge
  task automatic launch_at(int edge_wanted, int index);
    idle_until(edge_wanted - 1);
    if (pending) begin
      $display("BENCH FAIL test=%s: bench started vector %0d with a decode in flight", test_name, index);
      $fatal(1, "bench sequencing");
    end
    drive_vector(index);
    pending = 1;
    pending_index = index;
    start_edge = edge_number + 1;
    done_edge = start_edge + LATENCY;
    if (last_start_edge >= 0 && start_edge - last_start_edge < interval_min)
      interval_min = start_edge - last_start_edge;
    last_start_edge = start_edge;
    cycle();
    scramble_pins();
  endtask

  // Send a start that the tile must ignore
  task automatic intrude(int index);
    drive_vector(index);
    ignored_starts++;
    cycle();
    scramble_pins();
  endtask

  task automatic finish_decode();
    if (pending) idle_until(done_edge);
  endtask

  // Hold rst_n low for a number of edges
  // The tile holds its reset in a register, so the reset acts at the edge after the first that samples rst_n
  // low. A done at that first edge is therefore allowed. The plan leaves corr, consistent and weight undefined
  // from a reset to the next done. Run reset_hold judges exactly that. The other runs also require them to
  // hold from two edges after the release, which the RTL does.
  task automatic reset_tile(int edges, bit power_up = 0);
    int first_edge;
    first_edge = edge_number + 1;
    rst_n = 1'b0;
    optional_done_edge = -1;
    if (pending) begin
      if (done_edge == first_edge) begin
        optional_done_edge = first_edge;
        optional_index = pending_index;
      end
      pending = 0;
      abandoned++;
      $display("reset at edge %0d for %0d edges, %0d edges after the start of vector %0d", first_edge, edges,
               first_edge - start_edge, pending_index);
    end
    held_known = 0;
    if (undefined_until_done) outputs_defined = 0;
    last_start_edge = -1;
    judge_from = power_up ? first_edge + 1 : first_edge;
    hold_from = first_edge + edges + RESET_SETTLE;
    repeat (edges) begin
      scramble_pins();
      cycle();
    end
    rst_n = 1'b1;
  endtask

  // Runs

  task automatic run_sequence(int first, int count, int gap_step);
    int next;
    next = edge_number + 2;
    for (int k = 0; k < count; k++) begin
      launch_at(next, first + k);
      next = start_edge + INTERVAL + (gap_step == 0 ? 0 : (k % 4) * gap_step);
    end
    finish_decode();
  endtask

  // Decode at the top's peak rate throughout, since this run gives the tile's power
  task automatic run_workload();
    run_sequence(WORKLOAD_FIRST, WORKLOAD_COUNT, 0);
    idle_until(edge_number + 40);
  endtask

  // Keep start low for as long as the workload runs, with the data pins moving, since this run gives the
  // power of a lane that LANE_ENABLE takes out
  task automatic run_idle();
    idle_until(edge_number + WORKLOAD_COUNT * INTERVAL + 40);
  endtask

  task automatic run_gaps();
    run_sequence(WORKLOAD_FIRST, WORKLOAD_COUNT / 2, 0);

    // long idle with the pins moving
    idle_until(edge_number + 3 * INTERVAL);

    run_sequence(WORKLOAD_FIRST + WORKLOAD_COUNT / 2, WORKLOAD_COUNT - WORKLOAD_COUNT / 2, 13);
    idle_until(edge_number + 40);
  endtask

  function automatic bit intrudes(int pair, int offset);
    case (pair % 12)
      0: return offset == 1;
      1: return offset == 2;
      2: return offset == 3;
      3: return offset == 4;
      4: return offset == 5 || offset == 6;
      5: return 1'b1;
      6: return offset == BUSY_LAST;
      7: return offset == BUSY_LAST - 1;
      8: return offset % 4 == 0;
      9: return offset == LATENCY / 2;
      10: return offset % 97 == 0;
      default: return offset >= BUSY_LAST - 8;
    endcase
  endfunction

  task automatic run_busy();
    int next;
    next = edge_number + 2;
    for (int pair = 0; pair < BUSY_COUNT / 2; pair++) begin
      int first;
      int second;
      first = BUSY_FIRST + 2 * pair;
      second = first + 1;
      launch_at(next, first);
      for (int offset = 1; offset <= BUSY_LAST; offset++) begin
        if (intrudes(pair, offset)) intrude(second);
        else begin
          scramble_pins();
          cycle();
        end
      end
      next = start_edge + INTERVAL;

      // Decode the ignored data on every second pair, back to back
      if (pair % 2 == 0) begin
        launch_at(next, second);
        next = start_edge + INTERVAL;
      end
    end
    finish_decode();
    idle_until(edge_number + 20);
  endtask

  // Edge of a decode at which the reset is first sampled. At LATENCY - 4 the tile takes the reset as the last
  // layer's write-back cycle begins, and at LATENCY - 3 with the last write-back.
  function automatic int reset_offset(int pair);
    case (pair)
      0: return 1;
      1: return 2;
      2: return 3;
      3: return 4;
      4: return 5;
      5: return 6;
      6: return 9;
      7: return 41;
      8: return 100;
      9: return LATENCY / 2;
      10: return LATENCY - 4;
      11: return LATENCY - 3;
      12: return LATENCY - 2;
      13: return LATENCY - 1;
      14: return LATENCY;
      default: return 17;
    endcase
  endfunction

  // The tile registers rst_n once, so a reset of a single cycle is sampled like a long one.
  function automatic int reset_length(int pair);
    return pair == 11 ? 1 : RESET_CYCLES + (pair % 3) * 5;
  endfunction

  task automatic run_reset();
    int next;

    // Idle after the power-up reset for longer than a decode
    idle_until(edge_number + 2 * INTERVAL);

    next = edge_number + 2;
    for (int pair = 0; pair < RESET_COUNT / 2; pair++) begin
      int first;
      int second;
      int release_edge;
      int gap;
      first = RESET_FIRST + 2 * pair;
      second = first + 1;
      launch_at(next, first);
      idle_until(start_edge + reset_offset(pair) - 1);
      reset_tile(reset_length(pair));
      release_edge = edge_number + 1;
      gap = pair % 5 == 2 ? 2 * INTERVAL : RESET_TO_START + (pair % 4) * 7;
      launch_at(release_edge + gap, second);
      next = start_edge + INTERVAL;

      // Reset an idle tile that holds a result, every fourth pair
      if (pair % 4 == 3) begin
        finish_decode();
        idle_until(edge_number + 5);
        reset_tile(RESET_CYCLES);
        next = edge_number + 1 + RESET_TO_START;
      end
    end
    finish_decode();

    // Reset in the cycle that done is high
    reset_tile(RESET_CYCLES);
    launch_at(edge_number + 1 + RESET_TO_START, RESET_FIRST);
    finish_decode();
    reset_tile(RESET_CYCLES);
    launch_at(edge_number + 1 + RESET_TO_START, RESET_FIRST + 1);
    finish_decode();
    idle_until(edge_number + 20);
  endtask

  // Reset held through a decode, first sampled at hold_start and last seen by the tile at hold_end, both counted
  // from the start. The ends lie around the decode's last write-back, where a control that counted on through
  // the reset would stop in one of its final states and finish early after the next start.
  function automatic int hold_start(int pair);
    case (pair)
      0: return 1;
      1: return 2;
      2: return 3;
      3: return 5;
      4: return 9;
      5: return 41;
      6: return 100;
      7: return LATENCY / 2;
      8: return LATENCY - 12;
      9: return LATENCY - 8;
      10: return LATENCY - 4;
      11: return LATENCY - 3;
      12: return LATENCY - 2;
      13: return LATENCY - 1;
      14: return LATENCY;
      default: return 17;
    endcase
  endfunction

  function automatic int hold_end(int pair);
    case (pair)
      0: return LATENCY - 3;
      1: return LATENCY - 4;
      2: return LATENCY - 5;
      3: return LATENCY - 2;
      4: return LATENCY - 1;
      5: return LATENCY;
      6: return LATENCY + 1;
      7: return LATENCY + 2;
      8: return LATENCY + 3;
      9: return LATENCY + 4;
      10: return LATENCY + 8;
      11: return LATENCY + 16;
      12: return 2 * LATENCY;
      13: return 2 * LATENCY + 7;
      14: return LATENCY + 40;
      default: return 3 * LATENCY;
    endcase
  endfunction

  task automatic run_reset_hold();
    int next;

    next = edge_number + 2;
    for (int pair = 0; pair < RESET_COUNT / 2; pair++) begin
      int first;
      int second;
      int release_edge;
      int gap;
      first = RESET_FIRST + 2 * pair;
      second = first + 1;
      launch_at(next, first);
      idle_until(start_edge + hold_start(pair) - 1);
      reset_tile(hold_end(pair) - hold_start(pair));
      release_edge = edge_number + 1;
      gap = pair % 5 == 2 ? 2 * INTERVAL : RESET_TO_START + (pair % 4) * 7;
      launch_at(release_edge + gap, second);
      next = start_edge + INTERVAL;
    end
    finish_decode();
    idle_until(edge_number + 20);
  endtask

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #(period_ps - period_ps / 2) clk = 1'b1;
      #(period_ps / 2) clk = 1'b0;
    end
  end

  // Watchdog
  initial begin
    #1;
    #(longint'(WATCHDOG_CYCLES) * period_ps);
    $display("BENCH FAIL test=%s: watchdog after %0d cycles, %0d decodes checked", test_name, WATCHDOG_CYCLES,
             decodes);
    $fatal(1, "watchdog");
  end

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    idle_gate = $test$plusargs("idle_gate");
    void'($urandom(seed));
    $display("aed_tile_tb: test %s, CHECK_UNITS %0d, latency %0d, interval %0d", test_name, CHECK_UNITS, LATENCY,
             INTERVAL);

    if (VECTOR_CHECK_UNITS != CHECK_UNITS) begin
      $display("BENCH FAIL test=%s: vectors are for CHECK_UNITS = %0d, the RTL has %0d", test_name,
               VECTOR_CHECK_UNITS, CHECK_UNITS);
      $fatal(1, "vectors out of date");
    end

    // Power-up reset
    undefined_until_done = test_name == "reset_hold";
    @(negedge clk);
    reset_tile(RESET_CYCLES, 1);

    // Watch the clock gates once the power-up reset has cleared the busy flag.
    if (idle_gate && aed_tile_gate_count::gates == 0) begin
      $display("BENCH FAIL test=%s: +idle_gate given, but no clock gate probe is built in", test_name);
      $fatal(1, "no clock gate probe");
    end
    idle_watch = idle_gate;
    idle_until(edge_number + RESET_TO_START - 1);

    case (test_name)
      "workload": run_workload();
      "gaps": run_gaps();
      "consistency": run_sequence(CONSISTENCY_FIRST, CONSISTENCY_COUNT, 0);
      "shifts": run_sequence(SHIFTS_FIRST, SHIFTS_COUNT, 0);
      "priors": run_sequence(PRIORS_FIRST, PRIORS_COUNT, 0);
      "busy": run_busy();
      "reset": run_reset();
      "reset_hold": run_reset_hold();
      "idle": run_idle();
      default: begin
        $display("BENCH FAIL test=%s: no such test", test_name);
        $fatal(1, "unknown test");
      end
    endcase

    if (pending) error("bench ended with a decode in flight");
    conclude();
  end

endmodule
