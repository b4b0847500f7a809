// Clock gate probe

// The probe is bound to the kit's clock gate cell because the cell is all that keeps its name in the mutated
// netlist, where the RTL's nets are gone. Sign-off forbids a bind in the design's own bench, so only the idle
// gate bench builds this file.
module aed_tile_gate_probe (
  input logic gated_clk
);
  initial aed_tile_gate_count::gates++;

  always @(posedge gated_clk) aed_tile_gate_count::edges++;
endmodule

bind ICGx2_ASAP7_75t_L aed_tile_gate_probe u_gate_probe (.gated_clk(GCLK));
