// Reset, handshake and tag points of the plan

module aed_plan_points_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import aed_pkg::*;

  localparam int PERIOD = 1000;
  localparam int DRIVE_DELAY = 100;
  localparam int PIN_DELAY = 300;
  localparam logic [7:0] PRIOR_ADDRESS = 8'h0C;
  localparam logic [3:0] PRIOR_RESET = 4'd4;

  // bounds of the waits, in clk cycles
  localparam int ACLK_BOUND = 3;
  localparam int REQUEST_MARGIN = 20;
  localparam int TAIL_BOUND = 32;
  localparam int RESPONSE_WINDOW = 12;
  localparam int AXI_LOW_CYCLES = 12;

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

  // clock
  initial clk = 1'b0;

  always begin
    #(PERIOD / 2) clk = 1'b1;
    #(PERIOD / 2) clk = 1'b0;
  end

  // number the clk edges and note the pin levels they sample
  int edge_number = 0;
  logic sampled_rst_n;
  logic sampled_axi_rst_n;

  always @(posedge clk) begin
    edge_number = edge_number + 1;
    sampled_rst_n = rst_n;
    sampled_axi_rst_n = axi_rst_n;
  end

  int aclk_count = 0;

  always @(posedge dut.aclk) aclk_count = aclk_count + 1;

  // state after each edge, taken mid-cycle
  logic        aclk_edge;
  int          last_aclk_count = 0;
  logic        previous_write_offer;
  logic        previous_read_offer;
  logic        previous_b_offer;
  logic        previous_r_offer;
  logic        write_handshake;
  logic        read_handshake;
  logic        b_handshake;
  logic        r_handshake;
  logic [1:0]  previous_bresp;
  logic [1:0]  previous_rresp;
  logic [31:0] previous_rdata;
  logic [1:0]  sampled_bresp;
  logic [1:0]  sampled_rresp;
  logic [31:0] sampled_rdata;
  logic        tracing = 1'b0;
  int          base_edge = 0;
  string       base_name = "F";
  int          errors = 0;
  string       point = "power-up resets";

  // what each edge saw since the point began
  int          recorded_aclk_edges [$];
  logic        recorded_axi_levels [$];
  int          write_ready_edges [$];
  int          read_ready_edges [$];
  int          write_handshake_edges [$];
  int          read_handshake_edges [$];

  logic [5:0]  tile_reset_q;
  logic [11:0] tile_reset_all;

  assign tile_reset_all = {
    dut.u_tile_11.u_input.reset_q, dut.u_tile_10.u_input.reset_q, dut.u_tile_9.u_input.reset_q,
    dut.u_tile_8.u_input.reset_q, dut.u_tile_7.u_input.reset_q, dut.u_tile_6.u_input.reset_q,
    dut.u_tile_5.u_input.reset_q, dut.u_tile_4.u_input.reset_q, dut.u_tile_3.u_input.reset_q,
    dut.u_tile_2.u_input.reset_q, dut.u_tile_1.u_input.reset_q, dut.u_tile_0.u_input.reset_q
  };

  initial begin
    previous_write_offer = 1'b0;
    previous_read_offer = 1'b0;
    previous_b_offer = 1'b0;
    previous_r_offer = 1'b0;
    previous_bresp = '0;
    previous_rresp = '0;
    previous_rdata = '0;
  end

  always @(negedge clk) begin
    aclk_edge = (aclk_count != last_aclk_count);
    last_aclk_count = aclk_count;
    write_handshake = aclk_edge && previous_write_offer;
    read_handshake = aclk_edge && previous_read_offer;
    b_handshake = aclk_edge && previous_b_offer;
    r_handshake = aclk_edge && previous_r_offer;
    sampled_bresp = previous_bresp;
    sampled_rresp = previous_rresp;
    sampled_rdata = previous_rdata;
    if (aclk_edge) begin
      recorded_aclk_edges.push_back(edge_number);
      recorded_axi_levels.push_back(sampled_axi_rst_n);
    end
    if (s_axi_awready) write_ready_edges.push_back(edge_number + 1);
    if (s_axi_arready) read_ready_edges.push_back(edge_number + 1);
    previous_write_offer = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
    previous_read_offer = s_axi_arready && s_axi_arvalid;
    previous_b_offer = s_axi_bvalid && s_axi_bready;
    previous_r_offer = s_axi_rvalid && s_axi_rready;
    previous_bresp = s_axi_bresp;
    previous_rresp = s_axi_rresp;
    previous_rdata = s_axi_rdata;
    note_marks();
    if (tracing) begin
      $display("  %s%s  rst_n %b  axi_rst_n %b  core_reset %b  tile_reset_n %b  tile reset %b  aclk %s  axi_reset %b  awv %b wv %b awrdy %b%s  bvalid %b%s  arv %b arrdy %b%s  rvalid %b%s  prior %0d",
               base_name, signed_text(edge_number - base_edge), sampled_rst_n, sampled_axi_rst_n, dut.core_reset, dut.tile_reset_n, tile_reset_all,
               aclk_edge ? "edge" : "    ", dut.axi_reset, s_axi_awvalid, s_axi_wvalid, s_axi_awready,
               write_handshake ? " WRITE-HS" : "         ", s_axi_bvalid, b_handshake ? " B-HS" : "     ",
               s_axi_arvalid, s_axi_arready, read_handshake ? " READ-HS" : "        ", s_axi_rvalid,
               r_handshake ? " R-HS" : "     ", dut.prior);
    end
  end

  function automatic string signed_text(int value);
    return (value < 0) ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
    #DRIVE_DELAY;
  endtask

  // end the run when a wait overruns its bound
  task automatic missed_bound(string what, int bound);
    $display("ERROR: %s: %s not seen within %0d clk cycles", point, what, bound);
    $display("");
    $display("plan points: FAIL, bound missed in %s, %0d checks failed before it", point, errors);
    $finish;
  endtask

  // one more clk cycle of a bounded wait
  task automatic wait_cycle(string what, int bound, inout int waited);
    if (waited >= bound) missed_bound(what, bound);
    @(negedge clk);
    waited++;
  endtask

  // wait until just after an aclk edge
  // An aclk period is three clk cycles at most, even where the core reset stretches it.
  task automatic wait_aclk_edge();
    int count_before;
    int waited;
    count_before = aclk_count;
    waited = 0;
    do begin
      if (waited >= ACLK_BOUND) missed_bound("aclk edge", ACLK_BOUND);
      @(posedge clk);
      #DRIVE_DELAY;
      waited++;
    end while (aclk_count == count_before);
  endtask

  task automatic check(bit condition, string message);
    if (condition) begin
      $display("CHECK ok: %s", message);
    end else begin
      errors++;
      $display("CHECK FAILED: %s", message);
    end
  endtask

  function automatic int count_between(int edges [$], int first, int last);
    int count = 0;
    foreach (edges[k]) if (edges[k] >= first && edges[k] <= last) count++;
    return count;
  endfunction

  function automatic bit is_aclk_edge(int number);
    foreach (recorded_aclk_edges[k]) if (recorded_aclk_edges[k] == number) return 1'b1;
    return 1'b0;
  endfunction

  // the first recorded aclk edge from index start that sampled axi_rst_n at level, -1 when none
  function automatic int aclk_index(logic level, int start);
    if (start < 0) return -1;
    for (int k = start; k < recorded_aclk_edges.size(); k++) if (recorded_axi_levels[k] == level) return k;
    return -1;
  endfunction

  // the count-th aclk edge from the recorded one at first_index, -1 when not recorded
  function automatic int aclk_edge_at(int first_index, int count);
    if (first_index < 0 || first_index + count - 1 >= recorded_aclk_edges.size()) return -1;
    return recorded_aclk_edges[first_index + count - 1];
  endfunction

  // watch the resets and handshakes relative to F, E1, A1 and B1
  int f_edge;
  int e1_edge;
  int core_reset_rise;
  int core_reset_fall;
  int tile_reset_rise;
  int tile_reset_fall;
  int column_reset_rise;
  int column_reset_fall;
  int write_handshake_edge;
  int b_handshake_edge;
  int read_handshake_edge;
  int r_handshake_edge;
  logic [1:0] b_response;
  logic [1:0] r_response;
  logic [31:0] r_data;
  logic previous_core_reset = 1'b0;
  logic [11:0] previous_tile_reset = '0;
  logic [5:0] previous_column_reset_n = '1;
  logic previous_sampled_rst_n = 1'b1;

  task automatic clear_marks();
    f_edge = -1;
    e1_edge = -1;
    core_reset_rise = -1;
    core_reset_fall = -1;
    tile_reset_rise = -1;
    tile_reset_fall = -1;
    column_reset_rise = -1;
    column_reset_fall = -1;
    write_handshake_edge = -1;
    b_handshake_edge = -1;
    read_handshake_edge = -1;
    r_handshake_edge = -1;
    b_response = 'x;
    r_response = 'x;
    r_data = 'x;
    recorded_aclk_edges.delete();
    recorded_axi_levels.delete();
    write_ready_edges.delete();
    read_ready_edges.delete();
    write_handshake_edges.delete();
    read_handshake_edges.delete();
  endtask

  task automatic note_marks();
    if (previous_sampled_rst_n && !sampled_rst_n && f_edge < 0) f_edge = edge_number;
    if (!previous_sampled_rst_n && sampled_rst_n && f_edge >= 0 && e1_edge < 0) e1_edge = edge_number;
    previous_sampled_rst_n = sampled_rst_n;
    if (!previous_core_reset && dut.core_reset) core_reset_rise = edge_number;
    if (previous_core_reset && !dut.core_reset) core_reset_fall = edge_number;
    previous_core_reset = dut.core_reset;
    if (previous_column_reset_n == '1 && dut.tile_reset_n == '0) column_reset_rise = edge_number;
    if (previous_column_reset_n == '0 && dut.tile_reset_n == '1) column_reset_fall = edge_number;
    previous_column_reset_n = dut.tile_reset_n;
    if (previous_tile_reset == '0 && tile_reset_all == '1) tile_reset_rise = edge_number;
    if (previous_tile_reset == '1 && tile_reset_all == '0) tile_reset_fall = edge_number;
    previous_tile_reset = tile_reset_all;
    if (write_handshake && write_handshake_edge < 0) write_handshake_edge = edge_number;
    if (b_handshake && b_handshake_edge < 0) begin
      b_handshake_edge = edge_number;
      b_response = sampled_bresp;
    end
    if (read_handshake && read_handshake_edge < 0) read_handshake_edge = edge_number;
    if (r_handshake && r_handshake_edge < 0) begin
      r_handshake_edge = edge_number;
      r_response = sampled_rresp;
      r_data = sampled_rdata;
    end
    if (write_handshake) write_handshake_edges.push_back(edge_number);
    if (read_handshake) read_handshake_edges.push_back(edge_number);
  endtask

  function automatic string relative(int edge_value, int reference, string name);
    if (edge_value < 0) return "none";
    return {name, signed_text(edge_value - reference)};
  endfunction

  // a write of the prior, offered just after an aclk edge, against rst_n falling offset cycles later
  task automatic reset_during_write(int offset, int low_cycles, logic [3:0] value);
    int waited;

    $display("");
    $display("== write request presented just after aclk edge T0, rst_n falling %0d clk cycles later, low for %0d cycles",
             offset, low_cycles);
    if (offset >= 0) point = $sformatf("rst_n %0d clk cycle%s into a write", offset + 1, (offset > 0) ? "s" : "");
    else point = $sformatf("rst_n before a write, low for %0d cycles", low_cycles);
    clear_marks();
    wait_aclk_edge();
    if (offset < 0) begin
      #(PIN_DELAY - DRIVE_DELAY);
      rst_n = 1'b0;
      wait_aclk_edge();
    end
    base_edge = edge_number;
    base_name = "T0";
    tracing = 1'b1;
    s_axi_awaddr = PRIOR_ADDRESS;
    s_axi_wdata = {28'd0, value};
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    if (offset > 0) wait_edges(offset);
    if (offset >= 0) begin
      #(PIN_DELAY - DRIVE_DELAY);
      rst_n = 1'b0;
    end
    fork
      begin
        waited = 0;
        while (write_handshake_edge < 0) wait_cycle("write handshake", low_cycles + REQUEST_MARGIN, waited);
        @(posedge clk);
        #DRIVE_DELAY;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      begin
        repeat (low_cycles) @(posedge clk);
        #PIN_DELAY;
        rst_n = 1'b1;
      end
    join
    waited = 0;
    while (b_handshake_edge < 0 || e1_edge < 0 || edge_number < e1_edge + 12) begin
      wait_cycle("B handshake and edge E1 + 12", TAIL_BOUND, waited);
    end
    wait_edges(1);
    tracing = 1'b0;
    $display("   F = T0%s, E1 = T0%s", signed_text(f_edge - base_edge), signed_text(e1_edge - base_edge));
    $display("   core_reset high from %s to %s (last acting edge %s)", relative(core_reset_rise, f_edge, "F"),
             relative(core_reset_fall, e1_edge, "E1"), relative(core_reset_fall, e1_edge, "E1"));
    $display("   column tile_reset_n low from %s to %s", relative(column_reset_rise, f_edge, "F"),
             relative(column_reset_fall, e1_edge, "E1"));
    $display("   tile reset high in all twelve tiles from %s to %s (last acting edge %s)",
             relative(tile_reset_rise, f_edge, "F"), relative(tile_reset_fall, e1_edge, "E1"),
             relative(tile_reset_fall, e1_edge, "E1"));
    $display("   write handshake at %s (%s), B handshake at %s with BRESP %b, prior now %0d",
             relative(write_handshake_edge, f_edge, "F"), relative(write_handshake_edge, e1_edge, "E1"),
             relative(b_handshake_edge, f_edge, "F"), b_response, dut.prior);
    if (offset >= 0) begin
      $display("   write ready seen at edges %s, write handshakes at %s",
               edge_list(write_ready_edges, f_edge, "F"), edge_list(write_handshake_edges, f_edge, "F"));
    end
  endtask

  function automatic string edge_list(int edges [$], int reference, string name);
    string text = "";
    if (edges.size() == 0) return "none";
    foreach (edges[k]) text = {text, (k == 0) ? "" : " ", relative(edges[k], reference, name)};
    return text;
  endfunction

  // E1 + 8 when an aclk edge falls at E1 + 3, E1 + 6 otherwise
  function automatic int write_due_edge();
    return is_aclk_edge(e1_edge + 3) ? e1_edge + 8 : e1_edge + 6;
  endfunction

  // a request that met the core reset: none inside it, then one at the due edge with its response
  task automatic check_write_after_reset(logic [3:0] value);
    int due;

    due = write_due_edge();
    check(count_between(write_handshake_edges, f_edge + 2, e1_edge + 3) == 0,
          "no write handshake while the core reset holds, F + 2 to E1 + 3");
    check(write_handshake_edge == due,
          $sformatf("the write waits and completes after the reset at E1 + %0d", due - e1_edge));
    check(b_handshake_edge > write_handshake_edge && b_response == 2'b00 && dut.prior == value,
          "its B response follows with OKAY and the write is taken");
  endtask

  // a syndrome with its tag, sampled at the edge that the call ends after
  task automatic send_syndrome(logic [7:0] tag);
    syn_valid = 1'b1;
    syn_bits = '0;
    syn_tag = tag;
    @(posedge clk);
    #DRIVE_DELAY;
    syn_valid = 1'b0;
  endtask

  // the tag outputs around two decodes at the peak rate
  int tag_changes_without_valid;
  int tag_edges_checked;

  task automatic tag_at_peak_rate();
    int first_edge;
    logic [7:0] previous_tag;
    int valid_edges [$];
    logic [7:0] valid_tags [$];

    $display("");
    $display("== cor_tag with three syndromes sampled %0d edges apart (tags 11, 22, 33)", DECODE_INTERVAL);
    tag_changes_without_valid = 0;
    tag_edges_checked = 0;
    first_edge = edge_number + 1;
    fork
      begin
        send_syndrome(8'h11);
        wait_edges(DECODE_INTERVAL - 1);
        send_syndrome(8'h22);
        wait_edges(DECODE_INTERVAL - 1);
        send_syndrome(8'h33);
      end
      begin
        previous_tag = cor_tag;
        repeat (3 * DECODE_INTERVAL + 8) begin
          @(negedge clk);
          if (cor_valid === 1'b1) begin
            valid_edges.push_back(edge_number);
            valid_tags.push_back(cor_tag);
          end
          if (cor_tag !== previous_tag && cor_valid !== 1'b1) tag_changes_without_valid++;
          if ((edge_number - first_edge) % DECODE_INTERVAL >= DECODE_INTERVAL - 1
              || (edge_number - first_edge) % DECODE_INTERVAL <= 3) begin
            $display("  n%s  cor_valid %b  cor_tag %h  decode_tag %h  accept %b", signed_text(edge_number - first_edge),
                     cor_valid, cor_tag, dut.decode_tag, dut.u_syndrome_input.accept);
          end
          tag_edges_checked++;
          previous_tag = cor_tag;
        end
      end
    join
    $display("   syndromes sampled at n, n + %0d and n + %0d", DECODE_INTERVAL, 2 * DECODE_INTERVAL);
    foreach (valid_edges[k]) begin
      $display("   cor_valid high after edge n + %0d with cor_tag %h", valid_edges[k] - first_edge, valid_tags[k]);
    end
    $display("   cor_tag changed at %0d edges while cor_valid stayed low", tag_changes_without_valid);
    check(valid_edges.size() == 3, "three corrections returned");
    if (valid_edges.size() == 3) begin
      check(valid_edges[0] - first_edge == LATENCY - 1 && valid_tags[0] == 8'h11,
            "first correction after n + 297 with tag 11");
      check(valid_edges[1] - first_edge == DECODE_INTERVAL + LATENCY - 1 && valid_tags[1] == 8'h22,
            "second correction after n + 593 with tag 22");
      check(valid_edges[2] - first_edge == 2 * DECODE_INTERVAL + LATENCY - 1 && valid_tags[2] == 8'h33,
            "third correction after n + 889 with tag 33");
    end
  endtask

  // an AXI4-Lite reset with a read request waiting through it
  task automatic axi_reset_with_read(int low_cycles);
    int aclk_edges [$];
    int a1;
    int b1;
    int rise;
    int fall;
    int handshake;
    int waited;
    logic previous_level;
    logic previous_axi_reset;

    $display("");
    $display("== axi_rst_n low for %0d clk cycles with a read request waiting", low_cycles);
    point = $sformatf("axi_rst_n low for %0d cycles with a read waiting", low_cycles);
    clear_marks();
    a1 = -1;
    b1 = -1;
    rise = -1;
    fall = -1;
    handshake = -1;
    wait_aclk_edge();
    base_edge = edge_number;
    base_name = "T0";
    tracing = 1'b1;
    #(PIN_DELAY - DRIVE_DELAY);
    axi_rst_n = 1'b0;
    fork
      begin
        repeat (low_cycles) @(posedge clk);
        #PIN_DELAY;
        axi_rst_n = 1'b1;
      end
      begin
        wait_edges(6);
        s_axi_araddr = PRIOR_ADDRESS;
        s_axi_arvalid = 1'b1;
        s_axi_rready = 1'b1;
      end
      begin
        previous_level = 1'b1;
        previous_axi_reset = 1'b0;
        waited = 0;
        while (read_handshake_edge < 0 || !s_axi_arvalid) begin
          if (!s_axi_arvalid) read_handshake_edge = -1;
          wait_cycle("read handshake", low_cycles + REQUEST_MARGIN, waited);
          #1;
          if (previous_axi_reset != dut.axi_reset) begin
            if (dut.axi_reset) rise = edge_number;
            else fall = edge_number;
          end
          previous_axi_reset = dut.axi_reset;
          if (aclk_edge) begin
            aclk_edges.push_back(edge_number);
            if (!sampled_axi_rst_n && previous_level && a1 < 0) a1 = aclk_edges.size();
            if (sampled_axi_rst_n && !previous_level && b1 < 0) b1 = aclk_edges.size();
            previous_level = sampled_axi_rst_n;
            if (edge_number == rise) rise = -aclk_edges.size();
            if (edge_number == fall) fall = -aclk_edges.size();
          end
        end
        handshake = aclk_edges.size();
      end
    join
    @(posedge clk);
    #DRIVE_DELAY;
    s_axi_arvalid = 1'b0;
    wait_edges(2);
    tracing = 1'b0;
    $display("   A1 = T0%s, B1 = T0%s", signed_text(aclk_edges[a1 - 1] - base_edge), signed_text(aclk_edges[b1 - 1] - base_edge));
    $display("   axi_reset rises at aclk edge A%0d, so it first acts at A%0d, and falls at aclk edge B%0d, which is the last edge at which it acts",
             -rise - a1 + 1, -rise - a1 + 2, -fall - b1 + 1);
    $display("   the waiting read completes at aclk edge B%0d", handshake - b1 + 1);
    check(-rise - a1 + 2 == 3 && -fall - b1 + 1 == 4 && handshake - b1 + 1 == 6,
          "axi_reset acts from A3 to B4 and the waiting read completes at B6");
  endtask


  // a read whose ready the slave raises at A2, as axi_reset takes hold
  task automatic axi_reset_before_read();
    int waited;
    int a1_index;
    int b1_index;
    int a1;
    int a2;
    int a3;
    int b1;
    int b4;
    int b6;

    $display("");
    $display("== axi_rst_n falling before aclk edge A1 = T0, read request presented just after T0, low for %0d cycles",
             AXI_LOW_CYCLES);
    point = "axi_rst_n before a read";
    clear_marks();
    wait_aclk_edge();
    #(PIN_DELAY - DRIVE_DELAY);
    axi_rst_n = 1'b0;
    wait_aclk_edge();
    base_edge = edge_number;
    base_name = "T0";
    tracing = 1'b1;
    s_axi_araddr = PRIOR_ADDRESS;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    fork
      begin
        repeat (AXI_LOW_CYCLES) @(posedge clk);
        #PIN_DELAY;
        axi_rst_n = 1'b1;
      end
      begin
        waited = 0;
        while (read_handshake_edge < 0) wait_cycle("read handshake", AXI_LOW_CYCLES + REQUEST_MARGIN, waited);
        @(posedge clk);
        #DRIVE_DELAY;
        s_axi_arvalid = 1'b0;
      end
    join

    // watch past B6 whenever the handshake came
    waited = 0;
    while (aclk_edge_at(aclk_index(1'b1, aclk_index(1'b0, 0)), 6) < 0) begin
      wait_cycle("aclk edge B6", REQUEST_MARGIN, waited);
    end
    repeat (RESPONSE_WINDOW) @(negedge clk);
    wait_edges(1);
    tracing = 1'b0;

    // name the aclk edges around the reset
    a1_index = aclk_index(1'b0, 0);
    b1_index = aclk_index(1'b1, a1_index);
    a1 = aclk_edge_at(a1_index, 1);
    a2 = aclk_edge_at(a1_index, 2);
    a3 = aclk_edge_at(a1_index, 3);
    b1 = aclk_edge_at(b1_index, 1);
    b4 = aclk_edge_at(b1_index, 4);
    b6 = aclk_edge_at(b1_index, 6);
    $display("   A1 = %s, A3 = %s, B1 = %s, B4 = %s, B6 = %s", relative(a1, base_edge, "T0"),
             relative(a3, base_edge, "T0"), relative(b1, base_edge, "T0"), relative(b4, base_edge, "T0"),
             relative(b6, base_edge, "T0"));
    $display("   read ready seen at edges %s", edge_list(read_ready_edges, base_edge, "T0"));
    $display("   read handshake at %s, R handshake at %s with RRESP %b and data %0h",
             relative(read_handshake_edge, base_edge, "T0"), relative(r_handshake_edge, base_edge, "T0"),
             r_response, r_data);

    check(a1 == base_edge, "axi_rst_n first sampled low at aclk edge T0, which is A1");
    check(a2 >= 0 && b4 >= 0 && count_between(read_ready_edges, a2 + 1, b4) == 0,
          "ready raised at A2 is withdrawn at once, and no ready is shown until B4");
    check(a3 >= 0 && b4 >= 0 && count_between(read_handshake_edges, a3, b4) == 0,
          "no read handshake while axi_reset holds, A3 to B4");
    check(b6 >= 0 && read_handshake_edge == b6, "the read waits and completes after the reset at B6");
    check(r_handshake_edge > read_handshake_edge && r_response == 2'b00 && r_data == {28'd0, PRIOR_RESET},
          "its R response follows with OKAY and PRIOR's reset value");
  endtask

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    syn_valid = 1'b0;
    syn_bits = '0;
    syn_tag = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clear_marks();

    // bring up both resets
    $display("plan points: power-up resets");
    wait_edges(12);
    #(PIN_DELAY - DRIVE_DELAY);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_edges(30);

    // ready raised just before the core reset
    reset_during_write(0, 8, 4'd9);
    check(is_aclk_edge(f_edge + 1) && !is_aclk_edge(f_edge + 2) && !is_aclk_edge(f_edge + 3)
          && is_aclk_edge(f_edge + 4), "aclk edge at F + 1 and the next at F + 4");
    check(count_between(write_ready_edges, f_edge + 1, e1_edge + 3) == 0,
          "ready raised at F + 1 is withdrawn at once, and no ready is shown until E1 + 3");
    check_write_after_reset(4'd9);
    check(core_reset_rise - f_edge == 1 && core_reset_fall - e1_edge == 3, "core_reset high from F + 1 until E1 + 3");
    check(column_reset_rise - f_edge == 2 && column_reset_fall - e1_edge == 4,
          "column tile_reset_n low from F + 2 until E1 + 4");
    check(tile_reset_rise - f_edge == 3 && tile_reset_fall - e1_edge == 5,
          "tile reset high from F + 3 until E1 + 5, two edges after core_reset");
    wait_edges(30);
    reset_during_write(1, 9, 4'd7);
    check(is_aclk_edge(f_edge) && count_between(write_ready_edges, f_edge + 1, f_edge + 1) == 1
          && count_between(write_ready_edges, f_edge + 2, e1_edge + 3) == 0,
          "ready raised at F is withdrawn at F + 1, before the next aclk edge, and no ready is shown until E1 + 3");
    check_write_after_reset(4'd7);
    check(tile_reset_rise - core_reset_rise == 2 && tile_reset_fall - core_reset_fall == 2,
          "tile reset follows core_reset by two edges at both ends");

    // request presented after the reset took hold, four release phases
    for (int low_cycles = 8; low_cycles <= 11; low_cycles++) begin
      wait_edges(30);
      reset_during_write(-1, low_cycles, 4'(low_cycles - 6));
      check(write_handshake_edge - e1_edge >= 4 && dut.prior == 4'(low_cycles - 6),
            "request presented in the reset waits for its end and is taken");
      $display("   waiting write completes at E1%s", signed_text(write_handshake_edge - e1_edge));
    end

    // the tag pipeline at the peak rate
    wait_edges(20);
    point = "cor_tag at the peak rate";
    tag_at_peak_rate();
    check(tag_changes_without_valid > 0, "cor_tag reloads at edges without a correction");

    // the AXI4-Lite reset end, both phases
    wait_edges(10);
    axi_reset_with_read(10);
    wait_edges(10);
    axi_reset_with_read(11);
    wait_edges(10);
    axi_reset_before_read();

    $display("");
    if (errors == 0) $display("plan points: PASS");
    else $display("plan points: FAIL, %0d checks failed", errors);
    $finish;
  end

endmodule
