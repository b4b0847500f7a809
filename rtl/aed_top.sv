// Mantaro-AED top

module aed_top import aed_pkg::*; (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       axi_rst_n,
  input  logic                       syn_valid,
  input  logic [CHECKS-1:0]          syn_bits,
  input  logic [7:0]                 syn_tag,
  output logic                       cor_valid,
  output logic [QUBITS-1:0]          cor_bits,
  output logic [WEIGHT_BITS-1:0]     cor_weight,
  output logic [7:0]                 cor_tag,
  output logic                       cor_fail,
  output logic                       axi_phase,
  input  logic [7:0]                 s_axi_awaddr,
  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [31:0]                s_axi_wdata,
  input  logic [3:0]                 s_axi_wstrb,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  output logic [1:0]                 s_axi_bresp,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  input  logic [7:0]                 s_axi_araddr,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  output logic [31:0]                s_axi_rdata,
  output logic [1:0]                 s_axi_rresp,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int COLUMNS = LANES / 2;

  logic                                   aclk;
  logic                                   core_reset;
  logic                                   core_reset_copy;
  logic                                   axi_reset;
  logic [COLUMNS-1:0]                     tile_reset_n;
  logic [COLUMNS-1:0]                     column_start;
  logic [COLUMNS-1:0][CHECKS-1:0]         column_syndrome;
  logic [COLUMNS-1:0][3:0]                column_prior;
  logic [LANES-1:0][3:0]                  lane_shift_x;
  logic [LANES-1:0][2:0]                  lane_shift_y;
  logic [LANES-1:0]                       lane_done;
  logic [LANES-1:0]                       lane_consistent;
  logic [LANES-1:0][WEIGHT_BITS-1:0]      lane_weight;
  logic [LANES-1:0][QUBITS-1:0]           lane_correction;
  logic [3:0]                             prior;
  logic [LANES-1:0][3:0]                  shift_x;
  logic [LANES-1:0][2:0]                  shift_y;
  logic [7:0]                             decode_tag;
  logic                                   overrun;
  logic                                   busy;
  logic                                   result_valid;
  logic                                   result_fail;
  logic [LANES-1:0]                       result_winner;
  logic                                   write_enable;
  logic                                   write_error;
  logic [31:0]                            read_data;
  logic                                   read_error;
  logic                                   clear_pending;
  logic [LANES-1:0][31:0]                 win_count;
  logic [LANES-1:0][31:0]                 lane_fail_count;
  logic [31:0]                            decode_count;
  logic [31:0]                            failure_count;
  logic [31:0]                            overrun_count;

  // Leave the last chain of each tile open until stitching connects it to scan_out.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0][TILE_SCAN_CHAINS-1:0] tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // generate aclk and the resets
  aed_clock_reset u_clock_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .test_mode    (test_mode),
    .aclk         (aclk),
    .axi_phase    (axi_phase),
    .core_reset   (core_reset),
    .core_reset_copy (core_reset_copy),
    .axi_reset    (axi_reset),
    .tile_reset_n (tile_reset_n)
  );

  // accept and broadcast syndromes
  aed_syndrome_input u_syndrome_input (
    .clk             (clk),
    .core_reset      (core_reset),
    .syn_valid       (syn_valid),
    .syn_bits        (syn_bits),
    .syn_tag         (syn_tag),
    .prior           (prior),
    .shift_x         (shift_x),
    .shift_y         (shift_y),
    .column_start    (column_start),
    .column_syndrome (column_syndrome),
    .column_prior    (column_prior),
    .lane_shift_x    (lane_shift_x),
    .lane_shift_y    (lane_shift_y),
    .decode_tag      (decode_tag),
    .overrun         (overrun),
    .busy            (busy)
  );

  // decode in twelve lanes, lane 2k in the lower and lane 2k + 1 in the upper row of column k
  // Top scan chain k threads the six chains of tile k in series.
  aed_tile u_tile_0 (
    .clk        (clk),
    .rst_n      (tile_reset_n[0]),
    .start      (column_start[0]),
    .syn_bits   (column_syndrome[0]),
    .shift_x    (lane_shift_x[0]),
    .shift_y    (lane_shift_y[0]),
    .prior      (column_prior[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[0][TILE_SCAN_CHAINS-2:0], scan_in[0]}),
    .done       (lane_done[0]),
    .consistent (lane_consistent[0]),
    .weight     (lane_weight[0]),
    .corr       (lane_correction[0]),
    .scan_out   (tile_scan_out[0])
  );

  aed_tile u_tile_1 (
    .clk        (clk),
    .rst_n      (tile_reset_n[0]),
    .start      (column_start[0]),
    .syn_bits   (column_syndrome[0]),
    .shift_x    (lane_shift_x[1]),
    .shift_y    (lane_shift_y[1]),
    .prior      (column_prior[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[1][TILE_SCAN_CHAINS-2:0], scan_in[1]}),
    .done       (lane_done[1]),
    .consistent (lane_consistent[1]),
    .weight     (lane_weight[1]),
    .corr       (lane_correction[1]),
    .scan_out   (tile_scan_out[1])
  );

  aed_tile u_tile_2 (
    .clk        (clk),
    .rst_n      (tile_reset_n[1]),
    .start      (column_start[1]),
    .syn_bits   (column_syndrome[1]),
    .shift_x    (lane_shift_x[2]),
    .shift_y    (lane_shift_y[2]),
    .prior      (column_prior[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[2][TILE_SCAN_CHAINS-2:0], scan_in[2]}),
    .done       (lane_done[2]),
    .consistent (lane_consistent[2]),
    .weight     (lane_weight[2]),
    .corr       (lane_correction[2]),
    .scan_out   (tile_scan_out[2])
  );

  aed_tile u_tile_3 (
    .clk        (clk),
    .rst_n      (tile_reset_n[1]),
    .start      (column_start[1]),
    .syn_bits   (column_syndrome[1]),
    .shift_x    (lane_shift_x[3]),
    .shift_y    (lane_shift_y[3]),
    .prior      (column_prior[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[3][TILE_SCAN_CHAINS-2:0], scan_in[3]}),
    .done       (lane_done[3]),
    .consistent (lane_consistent[3]),
    .weight     (lane_weight[3]),
    .corr       (lane_correction[3]),
    .scan_out   (tile_scan_out[3])
  );

  aed_tile u_tile_4 (
    .clk        (clk),
    .rst_n      (tile_reset_n[2]),
    .start      (column_start[2]),
    .syn_bits   (column_syndrome[2]),
    .shift_x    (lane_shift_x[4]),
    .shift_y    (lane_shift_y[4]),
    .prior      (column_prior[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[4][TILE_SCAN_CHAINS-2:0], scan_in[4]}),
    .done       (lane_done[4]),
    .consistent (lane_consistent[4]),
    .weight     (lane_weight[4]),
    .corr       (lane_correction[4]),
    .scan_out   (tile_scan_out[4])
  );

  aed_tile u_tile_5 (
    .clk        (clk),
    .rst_n      (tile_reset_n[2]),
    .start      (column_start[2]),
    .syn_bits   (column_syndrome[2]),
    .shift_x    (lane_shift_x[5]),
    .shift_y    (lane_shift_y[5]),
    .prior      (column_prior[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[5][TILE_SCAN_CHAINS-2:0], scan_in[5]}),
    .done       (lane_done[5]),
    .consistent (lane_consistent[5]),
    .weight     (lane_weight[5]),
    .corr       (lane_correction[5]),
    .scan_out   (tile_scan_out[5])
  );

  aed_tile u_tile_6 (
    .clk        (clk),
    .rst_n      (tile_reset_n[3]),
    .start      (column_start[3]),
    .syn_bits   (column_syndrome[3]),
    .shift_x    (lane_shift_x[6]),
    .shift_y    (lane_shift_y[6]),
    .prior      (column_prior[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[6][TILE_SCAN_CHAINS-2:0], scan_in[6]}),
    .done       (lane_done[6]),
    .consistent (lane_consistent[6]),
    .weight     (lane_weight[6]),
    .corr       (lane_correction[6]),
    .scan_out   (tile_scan_out[6])
  );

  aed_tile u_tile_7 (
    .clk        (clk),
    .rst_n      (tile_reset_n[3]),
    .start      (column_start[3]),
    .syn_bits   (column_syndrome[3]),
    .shift_x    (lane_shift_x[7]),
    .shift_y    (lane_shift_y[7]),
    .prior      (column_prior[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[7][TILE_SCAN_CHAINS-2:0], scan_in[7]}),
    .done       (lane_done[7]),
    .consistent (lane_consistent[7]),
    .weight     (lane_weight[7]),
    .corr       (lane_correction[7]),
    .scan_out   (tile_scan_out[7])
  );

  aed_tile u_tile_8 (
    .clk        (clk),
    .rst_n      (tile_reset_n[4]),
    .start      (column_start[4]),
    .syn_bits   (column_syndrome[4]),
    .shift_x    (lane_shift_x[8]),
    .shift_y    (lane_shift_y[8]),
    .prior      (column_prior[4]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[8][TILE_SCAN_CHAINS-2:0], scan_in[8]}),
    .done       (lane_done[8]),
    .consistent (lane_consistent[8]),
    .weight     (lane_weight[8]),
    .corr       (lane_correction[8]),
    .scan_out   (tile_scan_out[8])
  );

  aed_tile u_tile_9 (
    .clk        (clk),
    .rst_n      (tile_reset_n[4]),
    .start      (column_start[4]),
    .syn_bits   (column_syndrome[4]),
    .shift_x    (lane_shift_x[9]),
    .shift_y    (lane_shift_y[9]),
    .prior      (column_prior[4]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[9][TILE_SCAN_CHAINS-2:0], scan_in[9]}),
    .done       (lane_done[9]),
    .consistent (lane_consistent[9]),
    .weight     (lane_weight[9]),
    .corr       (lane_correction[9]),
    .scan_out   (tile_scan_out[9])
  );

  aed_tile u_tile_10 (
    .clk        (clk),
    .rst_n      (tile_reset_n[5]),
    .start      (column_start[5]),
    .syn_bits   (column_syndrome[5]),
    .shift_x    (lane_shift_x[10]),
    .shift_y    (lane_shift_y[10]),
    .prior      (column_prior[5]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[10][TILE_SCAN_CHAINS-2:0], scan_in[10]}),
    .done       (lane_done[10]),
    .consistent (lane_consistent[10]),
    .weight     (lane_weight[10]),
    .corr       (lane_correction[10]),
    .scan_out   (tile_scan_out[10])
  );

  aed_tile u_tile_11 (
    .clk        (clk),
    .rst_n      (tile_reset_n[5]),
    .start      (column_start[5]),
    .syn_bits   (column_syndrome[5]),
    .shift_x    (lane_shift_x[11]),
    .shift_y    (lane_shift_y[11]),
    .prior      (column_prior[5]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_out[11][TILE_SCAN_CHAINS-2:0], scan_in[11]}),
    .done       (lane_done[11]),
    .consistent (lane_consistent[11]),
    .weight     (lane_weight[11]),
    .corr       (lane_correction[11]),
    .scan_out   (tile_scan_out[11])
  );

  // tie the scan outputs low until stitching
  assign scan_out = '0;

  // select the correction
  aed_selector u_selector (
    .clk             (clk),
    .core_reset      (core_reset),
    .lane_done       (lane_done),
    .lane_consistent (lane_consistent),
    .lane_weight     (lane_weight),
    .lane_correction (lane_correction),
    .decode_tag      (decode_tag),
    .result_valid    (result_valid),
    .result_fail     (result_fail),
    .result_winner   (result_winner),
    .cor_valid       (cor_valid),
    .cor_bits        (cor_bits),
    .cor_weight      (cor_weight),
    .cor_tag         (cor_tag),
    .cor_fail        (cor_fail)
  );

  // serve the AXI4-Lite handshakes
  aed_axi_slave u_axi_slave (
    .aclk          (aclk),
    .axi_reset     (axi_reset),
    .core_reset    (core_reset),
    .core_reset_copy (core_reset_copy),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .write_enable  (write_enable),
    .write_error   (write_error),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  // hold the registers
  aed_register_file u_register_file (
    .aclk            (aclk),
    .axi_reset       (axi_reset),
    .scan_en         (scan_en),
    .write_enable    (write_enable),
    .write_address   (s_axi_awaddr),
    .write_data      (s_axi_wdata),
    .write_strobe    (s_axi_wstrb),
    .read_address    (s_axi_araddr),
    .write_error     (write_error),
    .read_data       (read_data),
    .read_error      (read_error),
    .busy            (busy),
    .win_count       (win_count),
    .lane_fail_count (lane_fail_count),
    .decode_count    (decode_count),
    .failure_count   (failure_count),
    .overrun_count   (overrun_count),
    .prior           (prior),
    .shift_x         (shift_x),
    .shift_y         (shift_y),
    .clear_pending   (clear_pending)
  );

  // count results and overruns
  aed_counters u_counters (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .clear_pending   (clear_pending),
    .axi_phase       (axi_phase),
    .result_valid    (result_valid),
    .result_fail     (result_fail),
    .result_winner   (result_winner),
    .lane_consistent (lane_consistent),
    .overrun         (overrun),
    .win_count       (win_count),
    .lane_fail_count (lane_fail_count),
    .decode_count    (decode_count),
    .failure_count   (failure_count),
    .overrun_count   (overrun_count)
  );

endmodule
