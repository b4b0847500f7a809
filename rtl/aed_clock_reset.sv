// Clocks and resets

module aed_clock_reset import aed_pkg::*; #(
  localparam int COLUMNS = LANES / 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               axi_rst_n,
  input  logic               test_mode,
  output logic               aclk,
  output logic               axi_phase,
  output logic               core_reset,
  output logic               core_reset_copy,
  output logic               axi_reset,
  output logic [COLUMNS-1:0] tile_reset_n
);

  logic core_retimed_n;
  logic core_reset_n;
  logic core_reset_previous;
  logic aclk_enable;
  logic aclk_enable_next;
  logic axi_reset_n;
  /* verilator lint_off UNUSEDSIGNAL */
  logic axi_retimed_n;
  /* verilator lint_on UNUSEDSIGNAL */

  // synchronize the core reset
  aed_reset_sync u_core_reset_sync (
    .clk                  (clk),
    .reset_n              (rst_n),
    .retimed_reset_n      (core_retimed_n),
    .synchronized_reset_n (core_reset_n)
  );

  assign core_reset = !core_reset_n;

  // copy the synchronized core reset for the AXI4-Lite ready ports
  // The copy takes the same input as the synchronizer's last stage, so it asserts and releases at the same
  // edges. It drives only the ready outputs and handshakes, which it reaches within one clk cycle less the port
  // budget, and it can stand beside them, away from the core reset's other loads.
  (* keep *)
  always_ff @(posedge clk) begin
    core_reset_copy <= !core_retimed_n;
  end

  always_ff @(posedge clk) begin
    core_reset_previous <= core_reset;
  end

  // toggle the aclk enable
  // The enable is forced low only at the edges of the core reset, never by its level, so that aclk keeps
  // running through the reset and a forced low can only stretch an aclk period to three clk cycles.
  assign aclk_enable_next = (core_reset == core_reset_previous) && !aclk_enable;

  (* keep *)
  always_ff @(posedge clk) begin
    aclk_enable <= aclk_enable_next;
  end

  // gate clk into aclk
  aed_clock_gate u_aclk_gate (
    .clk         (clk),
    .enable      (aclk_enable),
    .test_enable (test_mode),
    .gated_clk   (aclk)
  );

  // mark the aclk phase for the master
  // Keep this copy apart from the enable, which stays outside the scan chains.
  (* keep *)
  always_ff @(posedge clk) begin
    axi_phase <= aclk_enable_next;
  end

  // synchronize the AXI4-Lite reset on aclk
  aed_reset_sync u_axi_reset_sync (
    .clk                  (aclk),
    .reset_n              (axi_rst_n),
    .retimed_reset_n      (axi_retimed_n),
    .synchronized_reset_n (axi_reset_n)
  );

  assign axi_reset = !axi_reset_n;

  // register the tile resets, one copy per column next to its two tiles
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    (* keep *)
    always_ff @(posedge clk) begin
      tile_reset_n[column] <= core_reset_n;
    end
  end

endmodule
